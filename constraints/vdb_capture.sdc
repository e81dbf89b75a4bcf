# Capture mode

# Scan clock selected at every root, functional paths captured, memory BIST
# off. Group B captures on the falling scan edge, so paths between the groups
# are half-cycle paths of 20 ns and need no exception.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] vdb_test.sdc]

# Scan enable
# The tester lowers scan_en for the capture cycle and raises it for the next
# shift within its 10 ns window after a rising scan edge, so scan_en is a
# tester input here and not a constant. Its delay counts from the rising
# edge, and the timer checks it at the next edge of each group: rising for
# group A, falling for group B.
set_input_delay {*}$scan_clock -max 10.0 [get_ports scan_en]
set_input_delay {*}$scan_clock -min 0.0 [get_ports scan_en]
