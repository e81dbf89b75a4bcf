# Memory BIST mode

# Memory BIST runs on the functional clocks with the test pins held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] vdb_functional.sdc]
