# Capture mode

# Scan clock selected at every root, functional paths captured, memory BIST
# off. Group B captures on the falling scan edge, so paths between the groups
# are half-cycle paths of 20 ns and need no exception.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] vdb_test.sdc]
