# Global placement at the real clock, timing-driven

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
read_constraints
set_kit_parasitics

# The second run starts from the first, with the chains stitched
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
if {$::env(STAGE) ne "place_initial"} {
    lappend options -incremental
}
global_placement {*}$options

# Cells added in placement take their supplies too
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
check_placed_design [expr {$::env(STAGE) ne "place_initial"}]
if {$::env(STAGE) ne "place_initial"} {
    check_spares
}

write_checkpoint_files $::env(STAGE)
write_verilog $::env(BUILD_DIR)/$::env(STAGE)/$::env(BLOCK)_$::env(STAGE).v
