# Last setup, hold and slew fixes on the routed database, rerouting only
# the nets that they touch

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
read_mode_constraints
reread_mode_constraints
set_kit_parasitics
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report_dir $::env(BUILD_DIR)/eco
file mkdir $report_dir

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_scene_slacks "routed, extracted"

# Where each net's pins stand, to find the nets that the fixes touch
proc pin_places {} {
    set places {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}

set existing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend existing [$inst getName]
    }
}
remove_fillers
set before [pin_places]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
pad_macro_hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells move
set locked [lmap name $existing { expr {[set inst [$block findInst $name]] eq "NULL" ? [continue] : $inst} }]
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set touched {}
dict for {name pins} [pin_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend touched $name
    }
}
global_route -end_incremental
puts "eco: [llength $touched] nets touched"

if {[llength $touched]} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $report_dir/drc.rpt
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "eco: [check_antennas] antenna violations, [check_wiring] wiring faults"
check_spares

# Extraction drops the router's patches, so the database is written first
write_checkpoint_files eco
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_scene_slacks "after the fixes, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
