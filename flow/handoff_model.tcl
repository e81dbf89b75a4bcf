# Timing model of vdb_top in one mode at one corner, in a session with that corner alone

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNERS)
set mode $::env(MODEL_MODE)
read_db $::env(FINAL_DB)
read_spef $::env(MODEL_SPEF)

# Mode constraints without a driving cell on the clock ports, since its
# delay would enter every arc of the model. The top drives the clocks.
set constraints $::env(HANDOFF_WORK)/constraints_${mode}_$corner
file mkdir $constraints
foreach file [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
    file copy -force $file $constraints
}
set electrical $constraints/$::env(BLOCK)_electrical.sdc
set handle [open $electrical]
set text [read $handle]
close $handle
set pattern {(set_driving_cell [^\n]*)\[all_inputs\]}
if {[regsub -all $pattern $text {\1[all_inputs -no_clocks]} text] != 1} {
    error "no single set_driving_cell on all inputs in $electrical"
}
set handle [open $electrical w]
puts -nonewline $handle $text
close $handle

# Mode constraints after the clock tree
set ::clock_tree_built 1
read_constraints $constraints/$::env(BLOCK)_$mode.sdc
report_scene_slacks "$corner corner, $mode mode, [file tail $::env(MODEL_SPEF)]"
puts "mean clock arrival: [join [lmap clock [all_clocks] {
    format "%s %.3f ns" [get_name $clock] [mean_clock_arrival [get_name $clock]]
}] {, }]"

write_timing_model -library_name $::env(DESIGN_NAME)_${mode}_$corner -cell_name $::env(DESIGN_NAME) $::env(MODEL_LIB)
