# test_mode as a tester input, for the timing models of shift and capture

# The mode constraints hold test_mode at 1, which would leave the pin without
# arcs in a model, while the chip must still time its own path to the pin.
# The models therefore take it as one more tester input. It only changes with
# every clock low, so this window bounds it without being a tester event.

# Budget
# test_mode reaches the clock network ahead of the reference register, so
# with a reference pin the timer would wait on the pin's own arrival and never
# finish. The register's arrival is read as numbers while the pin is still
# held, as in the stand-alone constraints. A wrapper's budgets count from the
# clock pin.
set scan_late 0.0
set scan_early 0.0
if {[lsearch $scan_clock -reference_pin] >= 0} {
    set scan_late [get_property [lindex $scan_clock end] arrival_max_rise]
    set scan_early [get_property [lindex $scan_clock end] arrival_min_rise]
}
unset_case_analysis [get_ports test_mode]
set_input_delay -clock scan_clk -max [expr {10.0 + $scan_late}] [get_ports test_mode]
set_input_delay -clock scan_clk -min [expr {0.0 + $scan_early}] [get_ports test_mode]

# Clock roots
# The select arcs of the three roots are left out, since the pin never
# switches while a clock runs. A wrapper has no such cells.
set_disable_timing -from S -to X [get_cells -quiet {u_core_root_a.u_mux u_core_root_b.u_mux u_pix_root.u_mux}]
