# Port slacks of vdb_top in one mode at one corner: VIEW_ROLE=flat times the
# final netlist with its parasitics, VIEW_ROLE=model times a wrapper that
# holds the block as a cell of its LEF and Liberty and compares the two

set failures 0
proc verdict {ok item text} {
    if {!$ok} {
        incr ::failures
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
}

set role $::env(VIEW_ROLE)
set corner "$::env(VIEW_MODE) $::env(VIEW_CORNER)"
set table $::env(VIEW_TABLE)
foreach file [list {*}$::env(VIEW_LEFS) {*}$::env(VIEW_LIBS) $::env(VIEW_SDC)] {
    if {![file readable $file]} {
        puts "FAIL timing-views $corner: $file is missing"
        exit 1
    }
}
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# Design: the final netlist, or a wrapper with the same ports around the block
if {$role eq "flat"} {
    read_verilog $::env(VIEW_NETLIST)
    link_design $::env(DESIGN_NAME)
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
} else {
    set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
    set ports {}
    set buses {}
    set directions {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
            dict set directions $bus $direction
        } else {
            dict set directions $name $direction
        }
        lappend ports $name
    }
    set wrapper $::env(VIEW_WRAPPER)
    set handle [open $wrapper w]
    puts $handle "module $::env(DESIGN_NAME)_wrapper ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        set range [expr {[dict exists $buses $name] ? "\[[tcl::mathfunc::max {*}[dict get $buses $name]]:0\] " : ""}]
        puts $handle "  $direction $range$name;"
    }
    puts $handle "  $::env(DESIGN_NAME) u_block ([join [lmap name [dict keys $directions] {format .%s(%s) $name $name}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design $::env(DESIGN_NAME)_wrapper

    # The model's pins are the LEF's, with the same directions
    set cell [get_lib_cells */$::env(DESIGN_NAME)]
    set model_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
    set model_pins [lmap pin $model_pins {
        expr {$pin in {VDD VSS} || [lsearch -glob $model_pins "$pin\\\[*"] >= 0 ? [continue] : $pin}
    }]
    set lef_pins [lsort [lsearch -all -inline -not -regexp $ports {^(VDD|VSS)$}]]
    set missing [lmap pin $lef_pins {expr {$pin in $model_pins ? [continue] : $pin}}]
    set extra [lmap pin $model_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    verdict [expr {![llength $missing] && ![llength $extra]}] "pins $corner" \
        "[llength $lef_pins] LEF signal pins, [llength $model_pins] model pins, missing [llength $missing] [lrange $missing 0 2], extra [llength $extra] [lrange $extra 0 2]"
}
puts "timing-views $corner $role: [join [lmap file $::env(VIEW_LIBS) {file tail $file}] {, }]"

# The mode's own constraints, which the model was written from
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts "timing-views $corner: constraints $::env(VIEW_SDC)"

# Worst setup and hold slack of each port, with the clock of its budget: an
# input's delay or an output's delay. Unbudgeted ports get "-".
proc port_row {port} {
    set row {}
    set input [expr {[get_property $port direction] eq "input"}]
    foreach side {max min} {
        set paths [expr {$input ? [find_timing_paths -from $port -path_delay $side]
                                : [find_timing_paths -to $port -path_delay $side]}]
        if {![llength $paths]} {
            lappend row - -
            continue
        }
        set path [lindex $paths 0]
        set clock [get_property $path [expr {$input ? "startpoint_clock" : "endpoint_clock"}]]
        lappend row [format %.4f [get_property $path slack]] [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
    }
    return $row
}

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set rows {}
suppress_message STA 1010
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $clock_ports} continue
    dict set rows [get_full_name $port] [list [get_property $port direction] {*}[port_row $port]]
}

# The flat run writes its table with the arrival at the reference register
# that its budgets count from, late for setup and early for hold
if {$role eq "flat"} {
    set handle [open $table w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach key [array names ::clock_arrival::chosen $name,*] {
            set pin $::clock_arrival::chosen($key)
            puts $handle "reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]"
        }
    }
    dict for {port row} $rows {
        puts $handle "port $port $row"
    }
    close $handle
    puts "timing-views $corner flat: [dict size $rows] ports -> $table"
    exit 0
}

# The wrapper's budgets count from the clock edge at its ports, so each of
# its slacks is moved by the flat run's reference arrival before comparing
set handle [open $table]
set flat {}
set reference {}
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        reference { dict set reference [lindex $line 1] [lrange $line 2 3] }
        port { dict set flat [lindex $line 1] [lrange $line 2 end] }
    }
}
close $handle
set tolerance [expr {$::env(VIEW_TOLERANCE_PS) / 1000.0}]
dict for {clock arrivals} $reference {
    puts "timing-views $corner: $clock reference arrival [format %.3f [lindex $arrivals 0]] ns late, [format %.3f [lindex $arrivals 1]] ns early"
}

set compared 0
set largest 0.0
set unbudgeted {}
set worst {}
set resets {}
set reset_checks {}
dict for {port flat_row} $flat {
    if {![dict exists $rows $port]} {
        verdict 0 "port $port" "not in the wrapper"
        continue
    }
    set model_row [dict get $rows $port]
    set input [expr {[lindex $flat_row 0] eq "input"}]
    foreach side {setup hold} index {1 3} {
        lassign [lrange $flat_row $index [expr {$index + 1}]] flat_slack flat_clock
        lassign [lrange $model_row $index [expr {$index + 1}]] model_slack model_clock
        if {$flat_clock eq "-" && $model_clock eq "-"} {
            if {$flat_slack ne "-" && $port ni $unbudgeted} {
                lappend unbudgeted $port
            }
            continue
        }
        if {$flat_clock ne $model_clock || $model_slack eq "-" || $flat_slack eq "-"} {
            verdict 0 "port $port" "$side: flat $flat_slack ($flat_clock), model $model_slack ($model_clock)"
            continue
        }
        lassign [dict get $reference $flat_clock] late early
        set arrival [expr {$side eq "setup" ? $late : $early}]
        set moved [expr {$input == ($side eq "setup") ? $model_slack - $arrival : $model_slack + $arrival}]
        set difference [expr {$moved - $flat_slack}]
        incr compared
        set largest [expr {max($largest, abs($difference))}]
        if {[string match rst_* $port]} {
            dict incr reset_checks $port
            lappend resets "$port $side [format %+.1f [expr {$difference * 1000}]] ps (flat [format %.3f $flat_slack] ns)"
        }
        set key "[expr {$input ? "input" : "output"}] $side"
        if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
            dict set worst $key [list $difference $port $flat_slack $moved]
        }
        if {abs($difference) > $tolerance} {
            verdict 0 "port $port" "$side slack flat [format %.3f $flat_slack] ns, model [format %.3f $moved] ns"
        }
    }
}
dict for {key entry} $worst {
    lassign $entry difference port flat_slack moved
    puts "timing-views $corner: $key worst difference [format %+.1f [expr {$difference * 1000}]] ps at $port\
        (flat [format %.3f $flat_slack] ns, model [format %.3f $moved] ns)"
}
if {[llength $resets]} {
    puts "timing-views $corner: reset pins [join $resets {, }]"
}

# Both reset pins are timed alike on both sides in every mode, as recovery
# and removal against a clock, or they would drop out unseen
foreach port {rst_core_n rst_pix_n} {
    set checks [expr {[dict exists $reset_checks $port] ? [dict get $reset_checks $port] : 0}]
    if {$checks != 2} {
        verdict 0 "timing-views $corner" "$port compared on $checks of its 2 sides"
    }
}

# A timed port without a budget would drop out of the comparison unseen
if {[llength $unbudgeted]} {
    verdict 0 "timing-views $corner" "timed without a port budget: [join $unbudgeted {, }]"
}
verdict [expr {$compared > 0 && !$failures}] "timing-views $corner" \
    "$compared port checks compared, largest difference [format %.1f [expr {$largest * 1000}]] ps,\
    tolerance $::env(VIEW_TOLERANCE_PS) ps"
exit [expr {$failures ? 1 : 0}]
