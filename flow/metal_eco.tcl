# Metal-only ECO on the routed base: each patch gate takes a free spare of
# its kind near its loads, the replaced loads move to the patch, the logic
# left without loads is cut off, and only the nets whose pins changed are
# routed again

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
read_mode_constraints
reread_mode_constraints
set_kit_parasitics
source $::env(SPARE_GATES)

set started [clock seconds]
set block [ord::get_db_block]
set report_dir [file dirname $::env(OUTPUT_DB)]
file mkdir $report_dir

# Master, place and orientation of every cell, compared again at the end
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set places_before [cell_places]

# Free spares by kind: output open and every input on a net that a spare
# tie cell drives
proc spare_tie {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^spare_c\d+_tie_\d+$} [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_(.+)_\d+$} [$inst getName] -> kind] || $kind eq "tie"
        || [is_flop [[$inst getMaster] getName]]} {
        continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            set open [expr {$open && $net eq "NULL"}]
        } else {
            set open [expr {$open && [spare_tie $net]}]
        }
    }
    if {$open} {
        dict lappend free $kind $inst
    }
}
puts "metal_eco: free spares [join [lmap kind [lsort [dict keys $free]] { list [llength [dict get $free $kind]] $kind }] {, }]"

# Spare flops that take new registers: free (data input on a spare tie
# net), and keeping their clock, scan enable, scan input and chain output
if {![info exists eco_flops]} {
    set eco_flops {}
}
set flop_nets [dict create]
foreach flop $eco_flops {
    lassign $flop name register
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_c\d+_} $name] || ![is_flop [[$inst getMaster] getName]]} {
        error "metal_eco: $name is no spare flop of the base"
    }
    if {![spare_tie [[$inst findITerm D] getNet]]} {
        error "metal_eco: spare flop $name is not free"
    }
    dict set flop_nets $name [lmap pin {CLK SCE SCD Q} { [$inst findITerm $pin] getNet }]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where each patch net is read: the moved loads, and the patch gates
set readers [dict create]
foreach load $eco_loads {
    lassign $load name pin net
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "metal_eco: load $name/$pin is not in the base"
    }
    dict lappend readers $net [list inst $inst]
}
set gate_count [llength $eco_gates]
for {set index 0} {$index < $gate_count} {incr index} {
    foreach {pin net} [lindex $eco_gates $index 1] {
        dict lappend readers $net [list gate $index]
    }
}

# Spares from the outputs back: a gate goes once every reader of its output
# has a place, to the nearest free spare of its kind
set spare_of [dict create]
while {[dict size $spare_of] < $gate_count} {
    set progress 0
    for {set index 0} {$index < $gate_count} {incr index} {
        if {[dict exists $spare_of $index]} {
            continue
        }
        lassign [lindex $eco_gates $index] kind pins output_pin output
        set places {}
        foreach reader [expr {[dict exists $readers $output] ? [dict get $readers $output] : {}}] {
            lassign $reader type item
            if {$type eq "inst"} {
                lappend places [center $item]
            } elseif {[dict exists $spare_of $item]} {
                lappend places [center [dict get $spare_of $item]]
            } else {
                set places ""
                break
            }
        }
        if {$places eq ""} {
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
        if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
            error "metal_eco: no free spare $kind left for gate $index"
        }
        set best ""
        foreach spare [dict get $free $kind] {
            lassign [center $spare] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
        dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
        dict set spare_of $index $best
        set progress 1
    }
    if {!$progress} {
        error "metal_eco: the patch gates read each other in a loop"
    }
}

# Edits inside an incremental global route. Spares and tie nets are
# dont_touch, which the edit lifts for the moment of the change only. With
# no patch the routed base is kept as it is.
set edits [expr {[llength $eco_gates] + [llength $eco_loads]}]
if {$edits} {
    global_route -start_incremental
}
set touched [dict create]

# Nearest spare tie net with room, for an input that must be held low
proc nearest_tie {inst} {
    set block [ord::get_db_block]
    lassign [center $inst] x y
    set best ""
    foreach tie [$block getInsts] {
        if {![regexp {^spare_c\d+_tie_\d+$} [$tie getName]]} {
            continue
        }
        set net [$block findNet [$tie getName]_net]
        if {$net eq "NULL" || [$net getITermCount] - 1 >= $::env(SPARE_TIE_FANOUT)} {
            continue
        }
        lassign [center $tie] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal_eco: no spare tie net has room for the inputs of [$inst getName]"
    }
    return $best
}

proc patch_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            error "metal_eco: base net $name is missing"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc reconnect {iterm net} {
    global touched
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
        dict set touched [$old getName] 1
    }
    if {$net ne "NULL"} {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $held
        dict set touched [$net getName] 1
    }
    $inst setDoNotTouch $inst_held
}

set used [dict create]
set used_names {}
dict for {index spare} $spare_of {
    lassign [lindex $eco_gates $index] kind pins output_pin output
    # A spare input that the patch holds low stays on its own tie net
    foreach {pin name} $pins {
        if {$name ne "@tie"} {
            reconnect [$spare findITerm $pin] [patch_net $name]
        }
    }
    reconnect [$spare findITerm $output_pin] [patch_net $output]
    dict incr used $kind
    lappend used_names [$spare getName]
    puts "metal_eco: [$spare getName] ([[$spare getMaster] getName]) drives $output"
}

foreach flop $eco_flops {
    lassign $flop name register
    set spare [$block findInst $name]
    dict incr used [regsub {^sg13g2_(.*)_\d+$} [[$spare getMaster] getName] {\1}]
    lappend used_names $name
    puts "metal_eco: $name ([[$spare getMaster] getName]) takes the register $register"
}

set moved_loads [dict create]
set lost_loads {}
foreach load $eco_loads {
    lassign $load name pin net
    set iterm [[$block findInst $name] findITerm $pin]
    lappend lost_loads [$iterm getNet]
    reconnect $iterm [expr {$net eq "@tie" ? [nearest_tie [$block findInst $name]] : [patch_net $net]}]
    if {![dict exists $flop_nets $name]} {
        dict set moved_loads $name 1
    }
}

# Replaced logic: gates whose outputs no longer reach a load, followed back
# from the nets that lost loads. Cells that the flow holds (spares, clock
# tree, ties, flops, macros) are never taken.
proc live_loads {net dead} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $dead [[$iterm getInst] getName]]} {
            incr count
        }
    }
    return $count
}

proc replaceable {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$inst isDoNotTouch]
        && ![is_flop [$master getName]] && ![string match sg13g2_tie* [$master getName]]
        && ![string match sg13g2_slgcp* [$master getName]] && ![string match spare_* [$inst getName]]}]
}

set dead [dict create]
set queue $lost_loads
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [live_loads $net $dead]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $dead [$inst getName]] || ![replaceable $inst]} {
            continue
        }
        set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? [$term getNet] : [continue]} }]
        if {[llength [lmap output $outputs { expr {$output ne "NULL" && [live_loads $output $dead] ? 1 : [continue]} }]]} {
            continue
        }
        dict set dead [$inst getName] $inst
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                lappend queue [$term getNet]
            }
        }
    }
}

# Cut at the border of the replaced logic: each input that a live cell
# drives moves to the nearest spare tie net with room, so that no gate
# input is left open
set cut_inputs 0
dict for {name inst} $dead {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $dead [[$driver getInst] getName]]} {
            continue
        }
        reconnect $iterm [nearest_tie $inst]
        incr cut_inputs
    }
}
puts "metal_eco: [dict size $dead] replaced cells cut off, $cut_inputs of their inputs tied"

# Every input of a used spare is driven, and each spare flop keeps its
# clock and its place in the scan chain
foreach name $used_names {
    set spare [$block findInst $name]
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL")} {
            error "metal_eco: $name/[[$iterm getMTerm] getName] is not driven"
        }
    }
}
dict for {name nets} $flop_nets {
    set inst [$block findInst $name]
    if {[lmap pin {CLK SCE SCD Q} { [$inst findITerm $pin] getNet }] ne $nets} {
        error "metal_eco: spare flop $name lost its clock, scan enable or chain nets"
    }
}

set violations 0
if {$edits} {
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $report_dir/drc.rpt
    set handle [open $report_dir/drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
set faults [check_wiring]
puts "metal_eco: $violations router violations, $antennas antenna violations, $faults wiring faults"
if {$violations || $antennas || $faults} {
    error "metal_eco: the rerouted nets are not clean"
}
check_placement

# No cell added, removed, moved, turned or resized. ECO_FAULT=move shifts
# one used spare (a spare flop if the patch takes one, with no patch the
# first spare) by a site first, which this check must find.
if {[info exists ::env(ECO_FAULT)] && $::env(ECO_FAULT) eq "move"} {
    set spare [lindex [dict values $spare_of] 0]
    if {[dict size $flop_nets]} {
        set spare [$block findInst [lindex [dict keys $flop_nets] 0]]
    } elseif {$spare eq ""} {
        set spare [$block findInst spare_c00_inv_0]
    }
    lassign [$spare getLocation] x y
    $spare setPlacementStatus PLACED
    $spare setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    $spare setPlacementStatus FIRM
}
set places_after [cell_places]
set changed [lmap name [lsort -unique [concat [dict keys $places_before] [dict keys $places_after]]] {
    expr {[dict exists $places_before $name] && [dict exists $places_after $name]
          && [dict get $places_before $name] eq [dict get $places_after $name] ? [continue] : $name}
}]
if {[llength $changed]} {
    error "metal_eco: [llength $changed] cells added, removed, moved or resized, such as [lindex $changed 0]"
}

write_db $::env(OUTPUT_DB)
set handle [open $report_dir/spares_used.txt w]
puts $handle [join [lsort $used_names] \n]
close $handle
set handle [open $report_dir/nets_rerouted.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "metal_eco: [expr {[llength $used_names] + [dict size $moved_loads]}] cells reconnected\
([llength $used_names] spares, [dict size $moved_loads] loads), spares used\
[join [lmap kind [lsort [dict keys $used]] { list [dict get $used $kind] $kind }] {, }],\
[dict size $touched] nets rerouted, [expr {[clock seconds] - $started}] s"
