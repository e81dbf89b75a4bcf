# Clock arrivals of one mode at one corner on the final layout, for scripts/write_sdc.py

# This runs in openroad, not in the router, because the sign-off timer reads
# the constraints there and the arrival procedure that they source picks its
# reference register differently in each.

foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(SDC_DEF)
read_spef $::env(SDC_SPEF)

# Project constraints of the mode, after the clock tree
set ::clock_tree_built 1
set sdc $::env(SDC_PROJECT)
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    error "$sdc: $result"
}
if {[regexp -line {not found|does nothing|matches nothing|^\[?(Error|ERROR|Warning|WARNING)} $messages]} {
    error "$sdc reads with messages"
}

# Reference register of each clock and its rising-edge arrival, early and late
set out [open $::env(SDC_ARRIVALS) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$name has no reference register: is the clock tree missing?"
    }
    set pin [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set mean [mean_clock_arrival $name]
    puts $out [format "clock %s %s %.6f %.6f %.6f" $name [get_full_name $pin] $early $late $mean]
    puts [format "%s: reference %s, early %.6f ns, late %.6f ns, mean of the registers %.6f ns" \
        $name [get_full_name $pin] $early $late $mean]
}
close $out
