# Legal placement, clock trees from the three roots, then setup and hold
# repair in every mode at both corners

source [file join [file dirname [info script]] setup.tcl]

# Repair gives every tied pin a tie cell of its own, and most tied pins are
# the unused SRAM inputs, four tied high and two tied low in every bit slice
# of a few microns. Pins of one master and one owner that lie within span
# microns of each other share a tie cell, up to limit pins, and the shared
# nets are marked so that later repairs leave them whole. The spares' tie
# cells are dont_touch and stay as they are.
proc share_tie_cells {limit span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] || [$inst isDoNotTouch]} {
            continue
        }
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} {
            continue
        }
        set load [lindex $loads 0]
        set owner [$load getInst]
        set key [list $master [expr {[[$owner getMaster] isBlock] ? [$owner getName] : ""}]]
        lassign [$load getAvgXY] found x y
        dict lappend pins $key [list $x $y $inst $load]
    }

    # Groups along x, then y
    set removed 0
    dict for {key entries} $pins {
        set groups {}
        set group {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
            set members [concat $group [list $entry]]
            set xs [lmap member $members { lindex $member 0 }]
            set ys [lmap member $members { lindex $member 1 }]
            set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {[llength $group] && ([llength $group] == $limit || $extent > $span * $dbu)} {
                lappend groups $group
                set group {}
            }
            lappend group $entry
        }
        lappend groups $group

        # The middle pin's tie cell stays
        foreach group $groups {
            if {[llength $group] < 2} {
                continue
            }
            lassign [lindex $group [expr {[llength $group] / 2}]] x y kept_inst kept_load
            set kept_net [$kept_load getNet]
            foreach entry $group {
                lassign $entry x y inst load
                if {$inst eq $kept_inst} {
                    continue
                }
                set net [$load getNet]
                $load disconnect
                $load connect $kept_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
            set_dont_touch [get_nets [$kept_net getName]]
        }
    }
    puts "share_tie_cells: $removed tie cells removed"
}

read_db $::env(INPUT_DB)
read_mode_constraints
set_kit_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# A buffer at every port, then legal rows. The test pins are held constant
# in every mode, so their nets are buffered only when asked for.
buffer_ports
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design -case_ports
share_tie_cells 8 40
detailed_placement
report_scene_slacks "placed, ideal clocks"

# Clock trees. Each root mux output gets its own tree, the BIST clock gate
# of the pixel root is balanced against its registers, and the SRAM clock
# pins are sinks like the flops.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones
report_cts

# Port budgets count from the tree's mean arrival from here on
reread_mode_constraints
estimate_parasitics -placement

# Group B shifts on the falling edge of scan_clk through two roots, core B
# and pixel. The pixel trunk runs out to the east edge, so its flops clock
# later, and the two trees are built apart. Delay cells on the scan leg of
# the core B root, which functional mode does not use, bring the means of
# the two trees within 100 ps of each other at the slow corner.
proc shift_latency {root} {
    set sinks [dict create]
    set todo [list [[[[ord::get_db_block] findInst $root.u_mux] findITerm X] getNet]]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend todo [[[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            } elseif {[is_flop $master]} {
                dict set sinks $iterm 1
            }
        }
    }
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![dict exists $sinks [sta::sta_to_db_pin $pin]]} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 4 -scene shift_slow $pin]
        if {[regexp -line {^\(scan_clk v\) r (\S+):(\S+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2.0 - 20.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "no flop found behind $root"
    }
    return [expr {$total / $count}]
}
set block [ord::get_db_block]
set scan_leg [[$block findInst u_core_root_b.u_mux] findITerm A1]
for {set step 0} {1} {incr step} {
    set gap [expr {[shift_latency u_pix_root] - [shift_latency u_core_root_b]}]
    puts [format "group B: pixel tree %.3f ns after the core B tree at the slow corner" $gap]
    if {$gap <= 0.1} {
        break
    }
    if {$step == 4} {
        error "group B trees still [format %.3f $gap] ns apart after $step delay cells"
    }
    set cell [expr {$gap > 0.5 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.3 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1")}]
    lassign [$scan_leg getAvgXY] found x y
    set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins u_core_root_b.u_mux/A1] \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name group_b_delay -net_name group_b_scan]
    $delay setDoNotTouch 1
    estimate_parasitics -placement
}
report_scene_slacks "tree built, before repair"

# Design rules, setup, then hold with its margin
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
pad_macro_hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
report_scene_slacks "tree built, repaired"

report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# The shift enable reaches every scan flop and clock gate through buffers
# alone. Capture times scan_en as a tester input, so hold repair may put
# delay cells into the tree, and those count as buffers.
proc buffer_tree_leaves {port limit} {
    set todo [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set leaves {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] > $limit} {
            error "[$net getName] of the $port tree drives [llength $loads] pins"
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
                lappend todo [[lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getNet]
            } else {
                lappend leaves $iterm
            }
        }
    }
    return $leaves
}
set flops 0
set gates 0
foreach iterm [buffer_tree_leaves scan_en $::env(CTS_CLUSTER_SIZE)] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "SCE"} {
        error "scan_en reaches [[$iterm getInst] getName] ($master), which is no scan flop or clock gate"
    }
    if {[string match sg13g2_sdf* $master]} {
        incr flops
    } else {
        incr gates
    }
}
set scan_flops [llength [lmap inst [[ord::get_db_block] getInsts] { expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
if {$flops != $scan_flops} {
    error "scan_en reaches $flops of $scan_flops scan flops"
}
puts "scan_en: $flops scan flops and $gates clock gates behind a buffer tree"

check_placement
global_connect
set_mode [lindex $::env(MODES) 0]
check_placed_design 1
check_spares

write_checkpoint_files cts
