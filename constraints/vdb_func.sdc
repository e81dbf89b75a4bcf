# Functional mode

# Test pins and memory BIST are held off in normal operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] vdb_functional.sdc]
