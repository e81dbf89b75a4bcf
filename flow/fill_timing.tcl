# Slack of the final layout without and with the metal fill of the GDS

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
read_mode_constraints
reread_mode_constraints
set_kit_parasitics

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set folder $::env(FILL_TIMING_DIR)

# Extracts every net exactly and returns the capacitance of each net in pF,
# read back from the SPEF that it writes
proc extract_net_caps {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing -exact
    write_spef $spef
    set names [dict create]
    set caps [dict create]
    set handle [open $spef]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*D_NET (\S+) (\S+)} $line -> net cap]} {
            dict set caps [expr {[dict exists $names $net] ? [dict get $names $net] : $net}] $cap
        } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
            dict set names $index $name
        }
    }
    close $handle
    if {[dict size $caps] == 0} {
        error "fill-timing: no net capacitance in $spef"
    }
    return $caps
}

proc total_cap {caps} {
    return [tcl::mathop::+ {*}[dict values $caps]]
}

proc scene_slacks {} {
    set slacks [dict create]
    foreach scene [sta::scenes] {
        foreach side {max min} {
            dict set slacks [$scene name] $side wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            dict set slacks [$scene name] $side tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
    }
    return $slacks
}

# Without fill
set caps_before [extract_net_caps $folder/$::env(BLOCK)_no_fill.spef]
report_scene_slacks "final, extracted without fill"
set slacks_before [scene_slacks]

# Fill rectangles
set rectangles [dict create]
set handle [open $::env(FILL_RECTANGLES)]
while {[gets $handle line] >= 0} {
    dict lappend rectangles [lindex $line 0] [lrange $line 1 end]
}
close $handle

# Fill goes in as special wires of a ground net of its own. The extraction
# counts them as grounded metal, which bounds the load of floating fill from
# above. Fill objects (dbFill) are counted as well, but added only about
# half as much capacitance on the fills tried, by a model that the
# extraction does not document.
set fill_net [odb::dbNet_create $block metal_fill]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]

# Each layer's fill is extracted as it is added, so that every layer that has
# fill must be seen to load the nets
set layer_rows {}
set caps_layer $caps_before
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set boxes [expr {[dict exists $rectangles $layer] ? [dict get $rectangles $layer] : {}}]
    if {[info exists ::env(FILL_TIMING_FAULT)] && $::env(FILL_TIMING_FAULT) eq "unseen"} {
        set boxes {}
    }
    set tech_layer [$tech findLayer $layer]
    set area 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbSBox_create $fill_wire $tech_layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] FILLWIRE
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    set caps_after [extract_net_caps $folder/$::env(BLOCK)_fill.spef]
    lappend layer_rows [list $layer [llength $boxes] $area [expr {[total_cap $caps_after] - [total_cap $caps_layer]}]]
    set caps_layer $caps_after
}
report_scene_slacks "final, extracted with the fill on Metal1 to Metal5 grounded"
set slacks_after [scene_slacks]

# Capacitance rise, in all and on the net that gained most
set total_before [total_cap $caps_before]
set total_after [total_cap $caps_after]
set raised 0
set most_net ""
set most_rise 0.0
dict for {net cap} $caps_before {
    set rise [expr {[dict get $caps_after $net] - $cap}]
    if {$rise > 0} {
        incr raised
    }
    if {$rise > $most_rise} {
        set most_rise $rise
        set most_net $net
    }
}

# Table of slack by scene. FILL_SLACK_MIN_NS raises the bar above zero.
set slack_min [expr {[info exists ::env(FILL_SLACK_MIN_NS)] && $::env(FILL_SLACK_MIN_NS) ne "" ? $::env(FILL_SLACK_MIN_NS) : 0.0}]
set table [open $folder/fill_timing.txt w]
puts $table "Worst slack and total negative slack (ns) of $::env(INPUT_DB)"
puts $table "without and with the Metal1 to Metal5 fill of $::env(FILL_GDS), taken as grounded"
puts $table ""
puts $table [format "%-14s %9s %9s %7s   %9s %9s %7s   %9s %9s" scene "setup" "with fill" change "hold" "with fill" change \
    "setup TNS" "hold TNS"]
set missed {}
foreach scene [dict keys $slacks_before] {
    set row [list $scene]
    foreach side {max min} {
        set before [dict get $slacks_before $scene $side wns]
        set after [dict get $slacks_after $scene $side wns]
        lappend row $before $after [expr {$after - $before}]
        if {$after < $slack_min} {
            lappend missed "[expr {$side eq "max" ? "setup" : "hold"}] $scene [format %.3f $after]"
        }
    }
    lappend row [dict get $slacks_after $scene max tns] [dict get $slacks_after $scene min tns]
    puts $table [format "%-14s %9.3f %9.3f %+7.3f   %9.3f %9.3f %+7.3f   %9.3f %9.3f" {*}$row]
}
puts $table ""
puts $table [format "%-8s %10s %12s %14s" layer rectangles "area (um2)" "added C (pF)"]
foreach row $layer_rows {
    puts $table [format "%-8s %10d %12.0f %+14.3f" {*}$row]
}
puts $table ""
puts $table [format "Total net capacitance %.3f pF without fill, %.3f pF with fill (%+.2f%%)." $total_before $total_after \
    [expr {100.0 * ($total_after - $total_before) / $total_before}]]
puts $table "$raised of [dict size $caps_before] nets gained capacitance."
if {$most_net ne ""} {
    puts $table [format "Largest rise %s: %.2f fF to %.2f fF." $most_net [expr {1000 * [dict get $caps_before $most_net]}] \
        [expr {1000 * [dict get $caps_after $most_net]}]]
}
close $table

# Checks: every scene timed, fill seen on every layer that has it, slack kept
set scenes [expr {[llength $::env(MODES)] * [llength $::env(CORNERS)]}]
set status 0
if {[dict size $slacks_before] != $scenes || [dict size $slacks_after] != $scenes} {
    puts "FAIL fill-timing: [dict size $slacks_after] scenes timed, $scenes expected"
    set status 1
}
set unseen [lmap row $layer_rows {expr {[lindex $row 1] > 0 && [lindex $row 3] <= 0 ? [lindex $row 0] : [continue]}}]
if {$total_after <= $total_before || [llength $unseen]} {
    puts [format "FAIL fill-timing: the extraction did not see the fill (%.3f pF without, %.3f pF with%s)" \
        $total_before $total_after [expr {[llength $unseen] ? ", nothing added on $unseen" : ""}]]
    set status 1
}
if {[llength $missed]} {
    puts "FAIL fill-timing: [llength $missed] slacks with fill below $slack_min ns, such as [lindex $missed 0] ns"
    set status 1
}
if {$status} {
    exit 1
}
puts [format "PASS fill-timing: every slack with fill at least %s ns, %d nets gained %.3f pF" $slack_min $raised \
    [expr {$total_after - $total_before}]]
