# Insertion delay and skew of vdb_top's clock roots, and its SRAM clock pins, in one mode at one corner

set failures 0
proc verdict {ok item text} {
    if {!$ok} {
        incr ::failures
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set mode [setting CLOCK_MODE func]
set corner [setting CLOCK_CORNER slow]
set skew_limit [expr {[setting CLOCK_SKEW_PS 300] / 1000.0}]
set fault [setting CLOCK_FAULT ""]
set sdc [file join [file dirname $::env(SDC_FILE)] $::env(BLOCK)_$mode.sdc]
set libs $::env([string toupper $corner]_LIB_FILES)
set scene $mode/$corner

# Layout, the corner's libraries, constraints and parasitics
foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $sdc {*}$libs] {
    if {![file readable $file]} {
        puts "FAIL clocks $scene: $file is missing"
        exit 1
    }
}
foreach lib $libs {
    read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)
puts "clocks $scene: $::env(CLOCK_DEF), [file tail $sdc], [join [lmap lib $libs {file tail $lib}] {, }], $::env(CLOCK_SPEF)"

# Sinks of each root, traced through the tree's buffers, inverters and
# clock gates from the output of the root's mux
proc output_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc trace_root {inst} {
    set flops {}
    set macros {}
    set others {}
    set buffers {}
    set todo [list [output_net $inst X]]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$load getMaster] isBlock]} {
                lappend macros $iterm
            } elseif {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
                lappend flops $iterm
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend buffers $load
                lappend todo [output_net $load [expr {[string match *inv* $master] ? "Y" : "X"}]]
            } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK"} {
                lappend todo [output_net $load GCLK]
            } elseif {![regexp {^sg13g2_antenna} $master]} {
                lappend others "[$load getName]/$pin"
            }
        }
    }
    return [list $flops $macros $others $buffers]
}

set block [ord::get_db_block]
set roots {core_a u_core_root_a core_b u_core_root_b pixel u_pix_root}

# A removed leaf buffer of the group A tree leaves its flops unclocked,
# which the check must catch
if {$fault eq "buffer"} {
    lassign [trace_root [$block findInst [dict get $roots core_a].u_mux]] flops macros others buffers
    foreach name [lsort [lmap buffer $buffers { $buffer getName }]] {
        set buffer [$block findInst $name]
        set net [output_net $buffer [expr {[string match *inv* [[$buffer getMaster] getName]] ? "Y" : "X"}]]
        set driven [llength [lmap iterm [$net getITerms] { expr {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]]
        if {$driven} {
            puts "clocks $scene: fault, clock buffer [$buffer getName] removed from a copy in memory, $driven flops behind it"
            odb::dbInst_destroy $buffer
            break
        }
    }
}

read_sdc $sdc
read_spef $::env(CLOCK_SPEF)
set_propagated_clock [all_clocks]

set sink_root {}
set root_macros {}
foreach {root name} $roots {
    set inst [$block findInst $name.u_mux]
    if {$inst eq "NULL"} {
        verdict 0 "clocks $scene" "root $name.u_mux not found"
        continue
    }
    lassign [trace_root $inst] flops macros others
    foreach iterm $flops {
        dict set sink_root $iterm $root
    }
    dict set root_macros $root $macros
    verdict [expr {[llength $others] == 0}] "clocks $scene" \
        "$root tree reaches [llength $flops] flops, [llength $macros] SRAM pins and [llength $others] other pins[expr {[llength $others] ? ", such as [lindex $others 0]" : ""}]"
}

# Latency at a sink, midway between early and late as sign-off takes it,
# from the clock edge that makes the pin rise
proc latencies {pin} {
    set found {}
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    foreach {match clock mark early late} [regexp -all -inline -line {^\((\S+) ([v^])\) r (\S+):(\S+)} $text] {
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        set edge [sta::time_sta_ui [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]]
        dict set found $clock [expr {($early + $late) / 2.0 - $edge}]
    }
    return $found
}

set flop_count 0
set root_latency {}
set unclocked {}
set macro_cells {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict set macro_cells $inst [get_cells -of_objects $pin]
        continue
    }
    incr flop_count
    if {![dict exists $sink_root $iterm]} {
        lappend unclocked "[string map {\\ {}} [$inst getName]] (no root)"
        continue
    }
    set found [latencies $pin]
    if {[dict size $found] != 1} {
        lappend unclocked "[string map {\\ {}} [$inst getName]] ([dict size $found] clocks)"
        continue
    }
    dict lappend root_latency [dict get $sink_root $iterm] [list $inst {*}$found]
}
verdict [expr {[llength $unclocked] == 0}] "clocks $scene" \
    "[expr {$flop_count - [llength $unclocked]}] of $flop_count flops on a root with one clock[expr {[llength $unclocked] ? ", not [lindex $unclocked 0]" : ""}]"

# Every flop must lie within the sign-off window of its clock's mean, the
# larger of 2% of the period and 300 ps, since any of them may end a port
# path. The skew bound is 300 ps, the least window of the three clocks, so a
# tree within it holds every flop inside the window whatever the clock.
proc judge_group {label members} {
    upvar #0 root_latency root_latency scene scene skew_limit skew_limit
    set times {}
    set clocks {}
    foreach root $members {
        if {![dict exists $root_latency $root]} continue
        foreach entry [dict get $root_latency $root] {
            lassign $entry inst clock time
            lappend times $time
            dict set clocks $clock 1
        }
    }
    if {[llength $times] == 0 || [dict size $clocks] != 1} {
        verdict 0 "skew $scene $label" "[llength $times] flops on [dict size $clocks] clocks"
        return
    }
    set clock [dict keys $clocks]
    set period [get_property [get_clocks $clock] period]
    set window [expr {max(0.02 * $period, 0.300)}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    verdict [expr {$high - $mean <= $window && $mean - $low <= $window}] "insertion $scene $label" [format \
        "%s, %d flops, %.3f to %.3f ns (mean %.3f), every flop within %.3f ns of the mean (window %.3f)" \
        $clock [llength $times] $low $high $mean [expr {max($high - $mean, $mean - $low)}] $window]
    verdict [expr {$skew <= $skew_limit}] "skew $scene $label" [format "%s, %.3f ns at the flops (bound %.3f)" $clock $skew $skew_limit]
}

foreach {root name} $roots {
    judge_group $root [list $root]
}
if {$mode eq "shift"} {
    judge_group "group B (core_b, pixel)" {core_b pixel}
} else {
    judge_group "clk_core (core_a, core_b)" {core_a core_b}
}

# Each SRAM clock pin must lie within the larger of 3% of the period and
# 500 ps of the mean of the flops on its clock that launch into its port or
# capture from it
if {$mode ne "func"} {
    puts "clocks $scene: SRAM clock pins not judged, since the wrapper holds every macro idle in test mode"
} else {
    set flop_latency {}
    dict for {root entries} $root_latency {
        foreach entry $entries {
            lassign $entry inst clock time
            dict set flop_latency [$inst getName] [list $clock $time]
        }
    }
    set offsets {}
    dict for {root iterms} $root_macros {
        foreach iterm $iterms {
            set macro [$iterm getInst]
            set cell [dict get $macro_cells $macro]
            set clock_pin [[$iterm getMTerm] getName]
            set found [latencies [get_pins -of_objects $cell -filter "lib_pin_name == $clock_pin"]]
            if {[dict size $found] != 1} {
                verdict 0 "sram $scene $clock_pin" "[$macro getName]/$clock_pin has [dict size $found] clocks"
                continue
            }
            lassign $found clock time
            set port [string range $clock_pin 0 end-3]
            set inputs {}
            set outputs {}
            foreach other [get_pins -of_objects $cell] {
                set other_name [get_property $other lib_pin_name]
                if {$other_name eq $clock_pin || ![string match $port* $other_name]
                    || ($port in {A_ B_} && [string match ${port}BIST_* $other_name])} continue
                if {[get_property $other direction] eq "input"} {
                    lappend inputs $other
                } else {
                    lappend outputs $other
                }
            }
            set related {}
            if {[llength $inputs]} {
                lappend related {*}[get_fanin -to $inputs -flat -startpoints_only -only_cells]
            }
            if {[llength $outputs]} {
                lappend related {*}[get_fanout -from $outputs -flat -endpoints_only -only_cells]
            }
            set times {}
            foreach name [lsort -unique [lmap cell $related { [sta::sta_to_db_inst $cell] getName }]] {
                if {[dict exists $flop_latency $name] && [lindex [dict get $flop_latency $name] 0] eq $clock} {
                    lappend times [lindex [dict get $flop_latency $name] 1]
                }
            }
            set period [get_property [get_clocks $clock] period]
            set window [expr {max(0.03 * $period, 0.500)}]
            if {![llength $times]} {
                dict lappend offsets $clock_pin [list [string map {\\ {}} [$macro getName]] 0 0 $window $clock]
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict lappend offsets $clock_pin [list [string map {\\ {}} [$macro getName]] [expr {$time - $mean}] [llength $times] $window $clock]
        }
    }
    foreach clock_pin [lsort [dict keys $offsets]] {
        set entries [dict get $offsets $clock_pin]
        set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $entries { list [expr {abs([lindex $entry 1])}] {*}$entry }]] 0]
        lassign $worst size macro offset count window clock
        set bad [lmap entry $entries { expr {abs([lindex $entry 1]) > [lindex $entry 3] || [lindex $entry 2] == 0 ? [lindex $entry 0] : [continue]} }]
        verdict [expr {[llength $bad] == 0}] "sram $scene $clock_pin" [format \
            "%s, %d pins, worst %s at %+.3f ns from the mean of its %d flops (window %.3f)%s" $clock [llength $entries] \
            $macro $offset $count $window [expr {[llength $bad] ? ", outside: [join $bad {, }]" : ""}]]
    }
}

puts "clocks $scene check: $failures failed"
exit [expr {$failures ? 1 : 0}]
