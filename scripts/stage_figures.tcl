# Cell area, slack by scene and a vectorless power estimate of one stage

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(INPUT_DB)
read_mode_constraints
reread_mode_constraints
set_kit_parasitics
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
estimate_parasitics -placement

report_scene_slacks "stage $::env(INPUT_DB)"
report_design_area

# Inputs toggle at 0.1 a cycle and registers pass it on, so this power
# is an estimate for comparing layouts, not the workload's
set_mode func
set_power_activity -input -activity 0.1
report_power -scene func_slow
