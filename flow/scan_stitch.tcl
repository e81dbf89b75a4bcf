# Scan chains by location, after the first global placement. Core flops
# are split into group A (west) and group B (east) so that four group A
# chains and three group B chains come out whole, group B takes its clock
# from u_core_root_b, and the pixel domain forms one chain.

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin {inst name} {
    return [$inst findITerm $name]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock roots
foreach root {u_core_root_a u_core_root_b u_pix_root} {
    set mux [$block findInst $root.u_mux]
    if {$mux eq "NULL"} {
        error "no clock root $root.u_mux"
    }
    set root_net($root) [[pin $mux X] getNet]
    if {$root_net($root) eq "NULL"} {
        set root_net($root) [odb::dbNet_create $block $root.clk_out]
        [pin $mux X] connect $root_net($root)
    }
    set root_of_net([$root_net($root) getName]) $root
}

# Each flop's root, and the cell at the root's output that carries its
# clock (the flop itself, a clock gate or a buffer)
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set head $inst
    set net [[pin $inst CLK] getNet]
    set root ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[info exists root_of_net([$net getName])]} {
            set root $root_of_net([$net getName])
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set head [$driver getInst]
        set input [expr {[string match *gcp* [[$head getMaster] getName]] ? "CLK" : "A"}]
        set net [[pin $head $input] getNet]
    }
    if {$root eq ""} {
        error "[$inst getName] reaches no clock root"
    }
    lappend flops $inst
    set flop_root($inst) $root
    set flop_head($inst) $head
}

# Group A and B by location. A unit is everything behind one cell at the
# root, so a clock gate and its flops always share a group. Units are taken
# from the west into group A until it holds its share of whole chains.
set chains_a $::env(SCAN_CHAINS_A)
set chains_b $::env(SCAN_CHAINS_B)
set units {}
foreach inst $flops {
    if {$flop_root($inst) ne "u_core_root_a"} {
        continue
    }
    set head $flop_head($inst)
    if {![info exists unit_flops($head)]} {
        lappend units $head
    }
    lappend unit_flops($head) $inst
}
set core_count [llength [lmap inst $flops { expr {$flop_root($inst) eq "u_core_root_a" ? $inst : [continue]} }]]
set target_a [expr {round(double($core_count) * $chains_a / ($chains_a + $chains_b))}]
set ranked {}
foreach head $units {
    set sum 0
    foreach inst $unit_flops($head) {
        incr sum [lindex [center $inst] 0]
    }
    lappend ranked [list [expr {$sum / [llength $unit_flops($head)]}] $head]
}
set group_a {}
set group_b {}
set moved 0
foreach entry [lsort -integer -index 0 $ranked] {
    set head [lindex $entry 1]
    if {[llength $group_a] + [llength $unit_flops($head)] <= $target_a} {
        lappend group_a {*}$unit_flops($head)
        continue
    }
    lappend group_b {*}$unit_flops($head)
    set clock [pin $head CLK]
    if {$clock eq "NULL"} {
        set clock [pin $head A]
    }
    $clock disconnect
    $clock connect $root_net(u_core_root_b)
    incr moved
}
set group_pixel [lmap inst $flops { expr {$flop_root($inst) eq "u_pix_root" ? $inst : [continue]} }]
puts "scan_stitch: group A [llength $group_a], group B [llength $group_b] ($moved clock pins moved), pixel [llength $group_pixel]"

# Chains of one group: bands of equal count from west to east, each walked
# in stripes from north to south, turning at the ends of each stripe
proc split_chains {cells count stripe} {
    set sorted [lsort -integer -index 1 [lmap inst $cells { list $inst {*}[center $inst] }]]
    set total [llength $sorted]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        set band [lrange $sorted $start [expr {$start + $size - 1}]]
        incr start $size
        set keyed {}
        foreach entry $band {
            lassign $entry inst x y
            set row [expr {-($y / $stripe)}]
            set along [expr {($row % 2) ? -$x : $x}]
            lappend keyed [list $row $along $inst]
        }
        lappend chains [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    }
    return $chains
}

set stripe [expr {50 * $dbu}]
set chains [concat [split_chains $group_a $chains_a $stripe] [split_chains $group_b $chains_b $stripe] \
    [split_chains $group_pixel $::env(SCAN_CHAINS_PIXEL) $stripe]]
set chain_groups [concat [lrepeat $chains_a "core A"] [lrepeat $chains_b "core B"] [lrepeat $::env(SCAN_CHAINS_PIXEL) "pixel B"]]

# A synchronizer's first stage may carry a chain on, but never ends one,
# since its output would then reach a port
proc first_stage {inst} {
    return [regexp {(^|\.)stage1(\$|$)} [$inst getName]]
}

set fixed {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $chain $index]]} {incr index -1} {}
    if {$index < 0} {
        error "a chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
    lappend fixed $chain
}
set chains $fixed

# Stitch: scan_in to the first flop, Q to the next SCD, and the last Q to
# scan_out through a gate that holds the output low outside test mode
set test_mode [port_net test_mode]
set and_master [$db findMaster sg13g2_and2_1]
set report [open $::env(BUILD_DIR)/scan_stitch/chains.txt w]
set index 0
foreach chain $chains group $chain_groups {
    set net [port_net scan_in\[$index\]]
    foreach inst $chain {
        set scan_data [pin $inst SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[pin $inst Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan_q]
            [pin $inst Q] connect $net
        }
    }

    set out_net [port_net scan_out\[$index\]]
    set tie [driver_of $out_net]
    if {$tie ne ""} {
        if {![string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
            error "scan_out\[$index\] is driven by [[$tie getInst] getName], not a tie cell"
        }
        odb::dbInst_destroy [$tie getInst]
    }
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
    [pin $gate A] connect $net
    [pin $gate B] connect $test_mode
    [pin $gate X] connect $out_net
    $gate setLocation {*}[center [lindex $chain end]]
    $gate setPlacementStatus PLACED

    puts $report "chain $index scan_in\[$index\] scan_out\[$index\] $group [llength $chain]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
    incr index
}
close $report

set lengths [lmap chain $chains { llength $chain }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan_stitch: chain lengths %s, spread %.2f%% (limit %s%%)" $lengths \
    [expr {100.0 * ($longest - $shortest) / $shortest}] $::env(SCAN_BALANCE_PCT)]

global_connect
write_checkpoint_files scan_stitch
