# Final database, DEF and netlist, the GDS with the kit's layouts, and a picture

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
read_mode_constraints
reread_mode_constraints
set_kit_parasitics

# A metal-only ECO finishes its own database under its stage name
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "final"}]
set folder $::env(BUILD_DIR)/$stage
set name $folder/$::env(BLOCK)_$stage

# Every cell on its supplies, legal, and wired without opens
global_connect
check_placement
set faults [check_wiring]
if {$faults} {
    error "$faults wiring faults in the final layout"
}
check_spares [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
report_design_area

# Extraction drops the router's patches, so the database is written first
write_checkpoint_files $stage
write_verilog -remove_cells [list {*}$::env(FILL_CELLS)] $name.v

# GDS and picture, by KLayout
set kit_gds [list $::env(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $::env(KIT_DIR)/sg13g2_sram/gds/$::env(MACRO_MASTER).gds]
exec klayout -zz -rd def_file=$name.def \
    -rd lef_files=[join [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]] \
    -rd gds_files=[join $kit_gds] -rd map_file=$::env(PLATFORM_DIR)/sg13g2.map -rd top=$::env(DESIGN_NAME) \
    -rd out_gds=$name.gds -rd out_png=$folder/$::env(BLOCK)_layout.png \
    -rd layer_properties=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
    -r [file join [file dirname [info script]] stream.py] >@ stdout 2>@ stderr

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_scene_slacks "$stage, extracted"
write_spef $name.spef
