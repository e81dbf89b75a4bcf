# Clocks, port budgets and crossings of the functional and BIST modes

set constraints [file dirname [info script]]

# Clocks
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_pix -period 12.121 [get_ports clk_pix]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.364 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_pix}]

source [file join $constraints vdb_electrical.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set pixel_clock [at_mean_arrival clk_pix]

# ADC bus
set adc_inputs [get_ports {adc_sample[*] adc_hsync adc_vsync}]
set_input_delay {*}$core_clock -max 4.35 $adc_inputs
set_input_delay {*}$core_clock -min 0.0 $adc_inputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core_clock -max 3.9 $register_inputs
set_input_delay {*}$core_clock -min 0.0 $register_inputs
set_output_delay {*}$core_clock -max 3.9 $register_outputs
set_output_delay {*}$core_clock -min 0.0 $register_outputs

# Pixel output and BIST status
set pixel_outputs [get_ports {pix_data[*] pix_hsync pix_vsync pix_de pix_field mbist_done mbist_fail}]
set_output_delay {*}$pixel_clock -max 4.85 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_outputs

# Scan outputs are gated low outside test mode
set_output_delay {*}$core_clock -max 3.9 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Outside test mode each reset pin reaches only the two flops of its
# synchronizer, so its release is timed there as recovery and removal against
# the pin's own clock. Like the other ports it gets half a period of that
# clock from the mean arrival (8.695 / 2 and 12.121 / 2 ns), and it must not
# come before the edge. The assertion is asynchronous and needs no check.
set_input_delay {*}$core_clock -max 4.35 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$pixel_clock -max 6.06 [get_ports rst_pix_n]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports rst_pix_n]

# The two clocks are asynchronous. Every crossing is a synchronizer or data
# held stable behind a synchronized request, so each path is bounded to the
# shorter period and its hold check is dropped.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
