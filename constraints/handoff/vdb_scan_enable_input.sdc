# scan_en as a tester input, for the timing model of capture

# The capture constraints hold scan_en at 0, but the pin falls 5 ns into the
# capture cycle and rises 5 ns into the next, like the other tester inputs.
# The capture model times it as one of them, so that it carries the enable
# arcs of both shift groups.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$scan_clock -max 10.0 [get_ports scan_en]
set_input_delay {*}$scan_clock -min 0.0 [get_ports scan_en]
