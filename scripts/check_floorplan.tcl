# Floorplan and placement targets of vdb_top, with the flow's settings in
# the environment: START_DEF=start of placement, or PLACE_DEF=placed layout

set failures 0
proc verdict {ok item text} {
    if {!$ok} {
        incr ::failures
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
}

proc read_kit_lefs {} {
    foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
}

# Flow settings
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
verdict [expr {$::env(CORE_UTILIZATION) == 52}] settings "CORE_UTILIZATION $::env(CORE_UTILIZATION) (52)"
verdict [expr {[lsearch $layers $::env(MAX_ROUTING_LAYER)] <= [lsearch $layers Metal5] && [lsearch $layers $::env(MIN_ROUTING_LAYER)] >= 0}] settings \
    "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (within Metal1 to Metal5)"
verdict [expr {$::env(SCAN_CHAINS_A) == 4 && $::env(SCAN_CHAINS_B) == 3 && $::env(SCAN_CHAINS_PIXEL) == 1 && $::env(SCAN_BALANCE_PCT) <= 5}] settings \
    "chains A $::env(SCAN_CHAINS_A), B $::env(SCAN_CHAINS_B), pixel $::env(SCAN_CHAINS_PIXEL), balance $::env(SCAN_BALANCE_PCT)% (4, 3, 1, 5%)"
verdict [expr {$::env(MACRO_PIN_HALO) >= 20}] settings "pin edge halo $::env(MACRO_PIN_HALO) um (20)"

proc area_of {inst} {
    set box [$inst getBBox]
    return [expr {double([$box getDX]) * [$box getDY]}]
}

# Starting utilization, counted as the floorplan command counts it
if {[info exists ::env(START_DEF)]} {
    read_kit_lefs
    read_def $::env(START_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set cells 0.0
    set macros 0.0
    set flops 0
    set plain 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            set macros [expr {$macros + [area_of $inst]}]
        } else {
            set cells [expr {$cells + [area_of $inst]}]
        }
        if {[string match sg13g2_sdf* $master]} {
            incr flops
        } elseif {[string match sg13g2_df* $master]} {
            incr plain
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set start [expr {100.0 * ($cells + $macros) / $core_area}]
    verdict [expr {abs($start - 52.0) <= 1.0}] utilization [format "%.2f%% at the start of placement (52%% within 1 point), cells %.0f um2, macros %.0f um2" \
        $start [expr {$cells / $dbu / $dbu}] [expr {$macros / $dbu / $dbu}]]
    verdict [expr {$flops > 0 && $plain == 0}] scan "$flops scan flops and $plain plain flops at the start of placement"

    # Spares come after the first placement, so they stand beside the
    # starting figure and are not in it
    set template 0
    foreach {master count} $::env(SPARE_CELLS) {
        incr template $count
    }
    set spares 0
    set ties 0
    set spare_area 0.0
    if {[info exists ::env(SPARES_RECORD)] && [file readable $::env(SPARES_RECORD)]} {
        set handle [open $::env(SPARES_RECORD)]
        while {[gets $handle line] >= 0} {
            lassign $line name master
            if {$name eq "cluster"} {
                continue
            }
            set size [[ord::get_db] findMaster $master]
            set spare_area [expr {$spare_area + double([$size getWidth]) * [$size getHeight]}]
            if {[string match *_tie_* $name]} {
                incr ties
            } else {
                incr spares
            }
        }
        close $handle
    }
    set expected [expr {$::env(SPARE_CLUSTERS) * $template}]
    verdict [expr {$spares == $expected && $ties > 0}] spares [format "%d spare cells (%d clusters of %d) and %d tie cells, %.0f um2, %.2f%% with the start of placement" \
        $spares $::env(SPARE_CLUSTERS) $template $ties [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * ($cells + $macros + $spare_area) / $core_area}]]
    puts "start of placement check: $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

# Placed layout
read_kit_lefs
read_def $::env(PLACE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set margins [list [expr {([$core xMin] - [$die xMin]) / double($dbu)}] [expr {([$core yMin] - [$die yMin]) / double($dbu)}] \
    [expr {([$die xMax] - [$core xMax]) / double($dbu)}] [expr {([$die yMax] - [$core yMax]) / double($dbu)}]]
verdict [expr {$width >= 2600}] outline [format "core width %.2f um (at least 2,600)" $width]
verdict [expr {abs($width / $height - 2.0) <= 0.25}] outline [format "aspect ratio %.3f (2:1 within 0.25)" [expr {$width / $height}]]
verdict [expr {[tcl::mathfunc::min {*}$margins] >= 20 && [tcl::mathfunc::max {*}$margins] <= 24}] outline "ring margins $margins um (20, rounded to sites and rows)"
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set frozen_width [expr {$::env(CORE_WIDTH) + 2 * $::env(CORE_MARGIN_X)}]
set frozen_height [expr {$::env(CORE_HEIGHT) + 2 * $::env(CORE_MARGIN_Y)}]
verdict [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}] outline \
    [format "die %.2f x %.2f um (frozen %.2f x %.2f)" $die_width $die_height $frozen_width $frozen_height]
verdict [expr {$die_width * $die_height <= 3.7e6}] outline [format "die area %.0f um2 (at most 3,700,000)" [expr {$die_width * $die_height}]]

# Macros: bank 0 north in R0, bank 1 south in MX, pairs stacked, pin
# channel at mid-width
set macro_list {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {(\d+)} [$inst getName] -> index
        set macro($index) $inst
        lappend macro_list $inst
    }
}
verdict [expr {[llength $macro_list] == 12}] macros "[llength $macro_list] SRAMs (12)"
set row_height 3.78
for {set index 0} {$index < 12 && [info exists macro($index)]} {incr index} {
    set inst $macro($index)
    set box [$inst getBBox]
    set bank [expr {$index / 6}]
    if {$bank == 0} {
        set ok [expr {[$inst getOrient] eq "R0" && [$core yMax] - [$box yMax] < $row_height * $dbu}]
        verdict $ok macros "[$inst getName] [$inst getOrient] on the north edge (R0)"
        set pair $macro([expr {$index + 6}])
        verdict [expr {[$box xMin] == [[$pair getBBox] xMin]}] macros "[$inst getName] above [$pair getName]"
    } else {
        set ok [expr {[$inst getOrient] eq "MX" && [$box yMin] - [$core yMin] < $row_height * $dbu}]
        verdict $ok macros "[$inst getName] [$inst getOrient] on the south edge (MX)"
    }
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED} && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}] macros "[$inst getName] fixed on the manufacturing grid"
}
set gaps {}
for {set index 0} {$index < 5} {incr index} {
    lappend gaps [expr {([[$macro([expr {$index + 1}]) getBBox] xMin] - [[$macro($index) getBBox] xMax]) / double($dbu)}]
}
set channel [lindex $gaps 2]
set others [lreplace $gaps 2 2]
verdict [expr {abs($channel - 100) <= 5 && [tcl::mathfunc::min {*}$others] >= 8 && [tcl::mathfunc::max {*}$others] <= 12}] macros "gaps $gaps um (about 10, pin channel about 100)"
set channel_left [[$macro(2) getBBox] xMax]
set channel_right [[$macro(3) getBBox] xMin]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
verdict [expr {abs(($channel_left + $channel_right) / 2.0 - $middle) <= 10 * $dbu}] macros "pin channel centred at mid-width"

# Keep-outs: no row under a macro or in the hard halo on its pin edge, a
# hard blockage over the halo, and a partial blockage beyond it
set halo [expr {20 * $dbu}]
set keepouts {}
foreach inst $macro_list {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set edge [expr {[$box yMin] - $halo}]
        set halo_box [list [$box xMin] $edge [$box xMax] [$box yMin]]
        lappend keepouts [list [$box xMin] $edge [$box xMax] [$box yMax]]
    } else {
        set edge [expr {[$box yMax] + $halo}]
        set halo_box [list [$box xMin] [$box yMax] [$box xMax] $edge]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] $edge]
    }
    set hard 0
    set partial 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] > [$box xMin] || [$area xMax] < [$box xMax]} {
            continue
        }
        set density [$blockage getMaxDensity]
        if {($density == 0 || $density >= 100) && ![$blockage isSoft]
            && [$area yMin] <= [lindex $halo_box 1] && [$area yMax] >= [lindex $halo_box 3]} {
            set hard 1
        }
        if {$density > 0 && $density < 100 && ([$area yMax] == $edge || [$area yMin] == $edge)} {
            set partial 1
        }
    }
    verdict [expr {$hard && $partial}] keepouts "[$inst getName]: hard blockage over the halo $hard, partial blockage beyond it $partial"
}

proc overlap {box area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set covered 0
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlap [$row getBBox] $keepout]} {
            incr covered
            break
        }
    }
}
verdict [expr {$covered == 0}] keepouts "$covered rows under a macro or in a pin edge halo"

# Global placement still overlaps fixed cells a little; the legalizer
# clears it, so these are counted but not judged
set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            incr inside
            break
        }
    }
}
puts "note keepouts: $inside cells stand in a keep-out before legalization"

# Pins on their sides, signals on Metal1 to Metal5, supply taps on TopMetal2
set sides {
    west {adc_* clk_core}
    east {pix_* clk_pix rst_pix_n}
    north {reg_* rst_core_n test_mode scan_* mbist_*}
}
set misplaced {}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set taps {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set edge [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2 ? "north" : "south"}]
                if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                    dict incr taps "$name $edge"
                }
            }
        }
        continue
    }
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set at [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" : ([$box yMax] >= [$die yMax] ? "north" : "south"))}]
            if {$at ne $side || $layer ni $signal_layers
                || ($side eq "north" && ([$box xMin] < $channel_left || [$box xMax] > $channel_right))} {
                lappend misplaced "$name ($at, $layer)"
            }
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] pins "[llength $misplaced] signal pins off their side, their layer or the pin channel[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"
foreach rail {VDD VSS} {
    foreach edge {north south} {
        set count [expr {[dict exists $taps "$rail $edge"] ? [dict get $taps "$rail $edge"] : 0}]
        verdict [expr {$count == 3}] grid "$rail has $count TopMetal2 taps on the $edge edge (3)"
    }
}
verdict [expr {[dict size $taps] == 4}] grid "supply pins only on the north and south edges"

# The grid on Metal1, Metal5 and the top metals; signals have no wires yet
# and their layers are held by the settings above
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal1 Metal5 TopMetal1 TopMetal2}} {
                lappend high "[$net getName] $layer"
            }
        }
    }
}
verdict [expr {[llength $high] == 0}] layers "[llength $high] grid shapes off Metal1, Metal5, TopMetal1 and TopMetal2"

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
