# One mode's constraints timed on the hand-off netlist, against the project's

set tolerance 0.0005

foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SDC_SPEF)

# A stand-alone file reads nothing from outside
set sdc $::env(SDC_CHECKED)
set standalone [expr {[info exists ::env(SDC_REFERENCE)] && $::env(SDC_REFERENCE) ne ""}]
if {$standalone} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {[regexp -line {^[^#]*(\msource\M|/opt/|info script|at_mean_arrival)} $text line]} {
        error "$sdc is not stand-alone: $line"
    }
    # Deliberate fault: the first late clock arrival moves by 0.1 ns
    if {[info exists ::env(SDC_FAULT)] && $::env(SDC_FAULT) eq "offset"} {
        if {![regexp -line {^set (\w+_late) ([0-9.]+)$} $text line name value]} {
            error "$sdc has no late clock arrival to move"
        }
        set moved [format "set %s %.6f" $name [expr {$value + 0.1}]]
        puts "check_sdc: deliberate fault, '$line' read as '$moved'"
        regsub -line {^set \w+_late [0-9.]+$} $text $moved text
        set sdc [file rootname $::env(SDC_SUMMARY)]_fault.sdc
        set handle [open $sdc w]
        puts -nonewline $handle $text
        close $handle
    }
}

# Constraints; any message fails
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    error "$sdc: $result"
}
if {[string trim $messages] ne ""} {
    error "$sdc reads with messages"
}

# Summary: worst slack, worst slack at each endpoint of a port path, and the
# setup check, one item a line
set summary {}
foreach side {max min} check {setup hold} {
    lappend summary [format "worst %s %.6f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    foreach {kind filter} [list input [list -from [all_inputs]] output [list -to [all_outputs]]] {
        set ends [find_timing_paths {*}$filter -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            lappend summary [format "%s %s %s %.6f" $kind $check [get_full_name [get_property $end endpoint]] \
                [get_property $end slack]]
        }
    }
}
sta::redirect_string_begin
check_setup -verbose
foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string trim $line] ne ""} {
        lappend summary "check_setup [string trim $line]"
    }
}
set handle [open $::env(SDC_SUMMARY) w]
puts $handle [join [lsort $summary] "\n"]
close $handle
puts "check_sdc: [llength $summary] items in $::env(SDC_SUMMARY)"
puts [join [lsearch -all -inline $summary "worst *"] "\n"]
if {!$standalone} {
    exit 0
}

# Comparison with the project constraints
proc items {lines} {
    set found {}
    foreach line $lines {
        if {[regexp {^(.*) (-?[0-9.]+)$} $line -> key value] && ![string match check_setup* $line]} {
            dict set found $key $value
        } else {
            dict set found $line ""
        }
    }
    return $found
}
set handle [open $::env(SDC_REFERENCE)]
set reference [items [split [string trim [read $handle]] "\n"]]
close $handle
set own [items $summary]
set faults {}
set largest 0.0
dict for {key value} $reference {
    if {![dict exists $own $key]} {
        lappend faults "only the project constraints have '$key $value'"
        continue
    }
    set other [dict get $own $key]
    if {$value ne "" && abs($value - $other) > $tolerance} {
        lappend faults "$key: $other ns, project $value ns"
    }
    if {$value ne ""} {
        set largest [expr {max($largest, abs($value - $other))}]
    }
}
dict for {key value} $own {
    if {![dict exists $reference $key]} {
        lappend faults "only the stand-alone file has '$key $value'"
    }
}
foreach fault [lrange $faults 0 9] {
    puts "check_sdc: $fault"
}
set verdict [expr {[llength $faults] ? "FAIL, [llength $faults] items differ" : "PASS"}]
puts [format "check_sdc: %s against %s, %d items, largest difference %.6f ns" $verdict $::env(SDC_REFERENCE) \
    [dict size $reference] $largest]
if {[llength $faults]} {
    exit 1
}
