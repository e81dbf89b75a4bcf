# Static IR drop of vdb_top fed from its TopMetal2 taps, in shift with random scan data or as a functional estimate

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

set mode [setting IR_MODE shift]
set limit_pct [setting IR_LIMIT_PCT 2.0]
set taps_used [setting IR_TAPS 6]
set out [setting IR_OUT $::env(BUILD_DIR)/check/ir_$mode]
set sdc [file join [file dirname $::env(SDC_FILE)] $::env(BLOCK)_$mode.sdc]
file mkdir $out

# The functional figure is a vectorless estimate at 1.25 times its power.
# Sign-off judges the bench's real workload, so it is printed, not judged.
if {$mode eq "func"} {
    set scale 1.25
    set item "estimate ir-func"
} else {
    set scale 1.0
    set item ir-shift
}

# Layout, typical libraries, constraints and parasitics
foreach file [list $::env(IR_DEF) $::env(IR_SPEF) $sdc {*}$::env(IR_LIB_FILES)] {
    if {![file readable $file]} {
        puts "FAIL $item: $file is missing"
        exit 1
    }
}
foreach lib $::env(IR_LIB_FILES) {
    read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(IR_DEF)
read_sdc $sdc
read_spef $::env(IR_SPEF)
set_propagated_clock [all_clocks]
puts "$item: $::env(IR_DEF), [file tail $sdc], [join [lmap lib $::env(IR_LIB_FILES) {file tail $lib}] {, }], $::env(IR_SPEF)"

# Random data, each flop toggling with probability one half in each cycle
# of its clock. The power engine ignores case analysis, so the mode pins and
# resets get their static values here as well, or the SRAM enables and the
# root muxes would be counted as switching.
proc flops_of {cells} {
    return [lmap cell $cells { expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? [continue] : $cell} }]
}
set flops [flops_of [all_registers -cells -edge_triggered]]
set toggled 0
foreach clock [all_clocks] {
    set period [get_property $clock period]
    set members [flops_of [all_registers -cells -edge_triggered -clock $clock]]
    set_power_activity -pins [get_pins -of_objects $members -filter "direction == output"] -density [expr {0.5 / $period}] -duty 0.5
    incr toggled [llength $members]
    puts "$item: [get_name $clock] [format %.3f $period] ns, [llength $members] flops at 0.5 toggles per cycle"
}
verdict [expr {$toggled == [llength $flops]}] $item "$toggled of [llength $flops] flops toggle on a clock"

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set held [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
set_power_activity -input_ports $held -density 0 -duty 0.5
set_power_activity -input_ports [get_ports {rst_core_n rst_pix_n}] -density 0 -duty 1
set_power_activity -input_ports [get_ports mbist_en] -density 0 -duty 0
if {$mode eq "shift"} {
    set_power_activity -input_ports [get_ports {test_mode scan_en}] -density 0 -duty 1
    set_power_activity -input_ports [get_ports {scan_in[*]}] -density [expr {0.5 / [get_property [get_clocks scan_clk] period]}] -duty 0.5
} else {
    set_power_activity -input_ports [get_ports {test_mode scan_en scan_in[*]}] -density 0 -duty 0
    set_power_activity -input_ports [get_ports {adc_sample[*]}] -density [expr {0.5 / [get_property [get_clocks clk_core] period]}] -duty 0.5
}

# In test mode the wrapper holds every SRAM enable low, so only clock pin
# and leakage power remain
set macros [get_cells -hierarchical -filter "ref_name == $::env(MACRO_MASTER)"]
set enables [get_pins -of_objects $macros -filter "lib_pin_name =~ *MEN || lib_pin_name =~ *BIST_EN"]
set active [lmap pin $enables { expr {[lindex [get_property $pin activity] 0] > 0 || [lindex [get_property $pin activity] 1] > 0 ? $pin : [continue]} }]
if {$mode eq "shift"} {
    verdict [expr {[llength $active] == 0}] $item "[llength $active] of [llength $enables] SRAM enable pins active[expr {[llength $active] ? ", such as [get_full_name [lindex $active 0]]" : ""}]"
} else {
    puts "$item: [llength $active] of [llength $enables] SRAM enable pins active"
}

# Power
report_power -digits 4
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
set macro_power [tcl::mathop::+ 0.0 {*}[lmap cell $macros { lindex [sta::instance_power $cell [sta::cmd_scene]] 3 }]]
puts [format "%s: power %.2f mW (internal %.2f, switching %.2f, leakage %.3f), SRAMs %.3f mW%s" $item \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$macro_power * 1e3}] \
    [expr {$scale != 1.0 ? [format ", %.2f mW at %.2f times" [expr {$total * $scale * 1e3}] $scale] : ""}]]
verdict [expr {$total > 0}] $item "power found"

# Feeds are the TopMetal2 pins that the grid script cuts into the ring, each
# on its net's own TopMetal2 wires. The drop is judged from these alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [[ord::get_db_tech] findLayer TopMetal2]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set all_taps {}
set sources {}
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set taps {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $top} continue
                lappend taps [list [expr {[$box yMin] > $middle ? "north" : "south"}] [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}] [expr {max([$box getDX], [$box getDY])}]]
            }
        }
    }
    set taps [lsort -index 0 [lsort -integer -index 1 $taps]]
    set on_wires 0
    foreach tap $taps {
        lassign $tap edge x y size
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $top
                    && $x >= [$wire xMin] && $x <= [$wire xMax] && $y >= [$wire yMin] && $y <= [$wire yMax]} {
                    incr on_wires
                    break
                }
            }
        }
    }
    set north [llength [lsearch -all -index 0 $taps north]]
    set south [llength [lsearch -all -index 0 $taps south]]
    verdict [expr {$north == 3 && $south == 3 && $on_wires == [llength $taps]}] $item \
        "$rail has $north north and $south south TopMetal2 taps (3 and 3), $on_wires on its own wires"
    dict set all_taps $rail $taps
    dict set sources $rail [lrange $taps 0 [expr {$taps_used - 1}]]
}

# Taps as sign-off takes them, where the configuration lists them
set config signoff/$::env(BLOCK).toml
if {[file readable $config]} {
    set channel [open $config]
    set text [read $channel]
    close $channel
    if {[regexp {\[power\.sources\](.*?)(?:\n\[|$)} $text -> table]} {
        set agree 1
        foreach rail {VDD VSS} {
            set listed [regexp -all -inline {"TopMetal2",\s*([-\d.]+),\s*([-\d.]+)} [lindex [regexp -inline "$rail\\s*=(\[^=\]*)" $table] 1]]
            set listed [lsort [lmap {match x y} $listed { format "%.2f %.2f" $x $y }]]
            set taps [lsort [lmap tap [dict get $all_taps $rail] { format "%.2f %.2f" [expr {[lindex $tap 1] / double($dbu)}] [expr {[lindex $tap 2] / double($dbu)}] }]]
            if {$listed ne $taps} {
                set agree 0
            }
        }
        verdict $agree $item "taps [expr {$agree ? "agree" : "disagree"}] with \[power.sources\] of $config"
    }
}

# The instance pin at the worst voltage in the grid analysis' listing
proc worst_pin {file ground} {
    set channel [open $file]
    gets $channel
    set worst {}
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        if {![llength $worst] || ($ground ? $volts > [lindex $worst 3] : $volts < [lindex $worst 3])} {
            set worst [list [string map {\\ {}} $inst] $x $y $volts]
        }
    }
    close $channel
    return $worst
}

# Drop per rail, each tap a voltage source of its size on its centre
set channel [open [lindex $::env(IR_LIB_FILES) 0]]
regexp {nom_voltage\s*:\s*([\d.]+)} [read $channel] -> supply
close $channel
set limit_mv [expr {$limit_pct / 100.0 * $supply * 1e3}]
foreach rail {VDD VSS} {
    set taps [dict get $sources $rail]
    set level [expr {$rail eq "VDD" ? $supply : 0.0}]
    set file $out/$rail.vsrc
    set channel [open $file w]
    foreach tap $taps {
        lassign $tap edge x y size
        puts $channel [format "%.3f,%.3f,%.3f,%.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$size / double($dbu)}] $level]
    }
    close $channel

    # The report command runs the body in a scope of its own and hands back
    # an error as its result, so the command goes in whole
    set message [with_output_to_variable report [list analyze_power_grid -net $rail -vsrc $file \
        -voltage_file $out/$rail.voltage.csv -error_file $out/$rail.errors.txt]]
    set channel [open $out/$rail.report.txt w]
    puts $channel $report$message
    close $channel
    if {![regexp {Worstcase IR drop:\s*(\S+)} $report -> worst] || ![regexp {Average IR drop\s*:\s*(\S+)} $report -> average]} {
        verdict 0 $item "$rail: the grid analysis gave no drop ($message)"
        continue
    }
    set open [regexp -all {PSM-00(38|39)} $report]
    verdict [expr {$open == 0}] $item "$rail: $open unconnected shapes or instances"

    set worst_mv [expr {$worst * $scale * 1e3}]
    set percent [expr {$worst_mv / ($supply * 1e3) * 100.0}]
    lassign [worst_pin $out/$rail.voltage.csv [expr {$rail eq "VSS"}]] inst x y
    set text [format "%s worst drop %.2f mV, %.2f%% of %.2f V (limit %.2f%%, %.1f mV), average %.2f mV, from %d taps%s, worst at %s (%.0f, %.0f um)" \
        $rail $worst_mv $percent $supply $limit_pct $limit_mv [expr {$average * $scale * 1e3}] [llength $taps] \
        [expr {$scale != 1.0 ? " at $scale times the power" : ""}] $inst $x $y]
    if {$mode eq "shift"} {
        verdict [expr {$worst_mv <= $limit_mv}] $item $text
    } else {
        puts "[expr {$worst_mv <= $limit_mv ? "PASS" : "FAIL"}] (estimate, not judged) $item: $text"
    }
}

puts "$item check: $failures failed"
exit [expr {$failures ? 1 : 0}]
