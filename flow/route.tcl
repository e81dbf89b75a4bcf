# Global route, antenna repair, fill and detailed route on Metal2 to Metal5

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
read_mode_constraints
reread_mode_constraints
set_kit_parasitics
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(BUILD_DIR)/route
file mkdir $report_dir

# Global route, which stops on overflow
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT_UPPER)
global_route -verbose -congestion_report_file $report_dir/congestion.rpt
write_guides $report_dir/guides.txt

# Demand in front of each SRAM pin edge, over the halo and the bus blockage,
# from the guides: wire per layer against the tracks that global routing had
proc sram_edge_demand {guides depth} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set bands {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set band [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
        } else {
            set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
        }
        lappend bands [$inst getName] $band
    }
    set handle [open $guides]
    array set wire {}
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 5} continue
        lassign $line x0 y0 x1 y1 layer
        foreach {name band} $bands {
            lassign $band bx0 by0 bx1 by1
            set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
            set dy [expr {min($y1, $by1) - max($y0, $by0)}]
            if {$dx <= 0 || $dy <= 0} continue
            set along [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? $dx : $dy}]
            set key $name,$layer
            set wire($key) [expr {[info exists wire($key)] ? $wire($key) + $along : $along}]
        }
    }
    close $handle
    puts "Global route wire in front of the SRAM pin edges, [expr {$depth / [$block getDbUnitsPerMicron]}] um deep, over its tracks"
    puts [format "  %-32s %8s %8s %8s %8s" macro Metal2 Metal3 Metal4 Metal5]
    foreach {name band} $bands {
        lassign $band bx0 by0 bx1 by1
        set row {}
        foreach layer {Metal2 Metal3 Metal4 Metal5} {
            set routing [$tech findLayer $layer]
            set pitch [expr {[$routing getDirection] eq "HORIZONTAL" ? [$routing getPitchY] : [$routing getPitchX]}]
            set across [expr {[$routing getDirection] eq "HORIZONTAL" ? $by1 - $by0 : $bx1 - $bx0}]
            set length [expr {[$routing getDirection] eq "HORIZONTAL" ? $bx1 - $bx0 : $by1 - $by0}]
            set tracks [expr {double($across) / $pitch * $length}]
            set used [expr {[info exists wire($name,$layer)] ? $wire($name,$layer) : 0}]
            lappend row [format "%7.1f%%" [expr {100.0 * $used / $tracks}]]
        }
        puts [format "  %-32s %8s %8s %8s %8s" $name {*}$row]
    }
}
sram_edge_demand $report_dir/guides.txt [expr {50 * $dbu}]

# Timing on global routes, hold padded again for the wires
estimate_parasitics -global_routing
report_scene_slacks "global route"
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
pad_macro_hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scene_slacks "global route, repaired"

# Antennas, then fill cells without decaps, and supplies for the new cells
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement
filler_placement $::env(FILL_CELLS)
global_connect

# Detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $report_dir/drc.rpt
set handle [open $report_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
set faults [check_wiring]
puts "route: $violations router violations, $antennas antenna violations, $faults wiring faults"
check_spares

# Extraction drops the router's patches, so the database is written first
write_checkpoint_files route
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_scene_slacks "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
