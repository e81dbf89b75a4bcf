# Shift mode

# Scan clock selected at every root, chains shifting, memory BIST off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] vdb_test.sdc]
