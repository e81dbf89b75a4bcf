# Scan clock and tester pins of the shift and capture modes

set constraints [file dirname [info script]]

# Clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

source [file join $constraints vdb_electrical.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# Tester pins, the resets among them since scan drives them directly
set tester_inputs [get_ports {adc_sample[*] adc_hsync adc_vsync reg_req reg_write reg_addr[*] reg_wdata[*] rst_core_n rst_pix_n scan_in[*]}]
set tester_outputs [all_outputs]
set_input_delay {*}$scan_clock -max 10.0 $tester_inputs
set_input_delay {*}$scan_clock -min 0.0 $tester_inputs
set_output_delay {*}$scan_clock -max 10.0 $tester_outputs
set_output_delay {*}$scan_clock -min 0.0 $tester_outputs
