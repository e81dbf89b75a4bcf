# Libraries, wire parasitics, constraints and the scan flop map, for every stage

# Up to placement the slow corner alone. From the clock tree on, the make file
# names the corners in CORNERS, and each mode is timed at each of them.
if {[info exists ::env(CORNERS)]} {
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty $lib
        }
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

proc read_kit_lefs {} {
    foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
}

proc set_kit_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Every flop of the kit has a scan twin of the same drive and outputs
proc scan_twin {master_name} {
    if {![regexp {^sg13g2_df(rbpq?_[12])$} $master_name -> kind]} {
        return ""
    }
    return sg13g2_sdf$kind
}

proc is_flop {master_name} {
    return [regexp {^sg13g2_s?df} $master_name]
}

proc write_checkpoint_files {stage} {
    set folder $::env(BUILD_DIR)/$stage
    file mkdir $folder
    write_db $folder/$::env(BLOCK)_$stage.odb
    write_def $folder/$::env(BLOCK)_$stage.def
}

# A constraint that names nothing stops the flow
proc read_constraints {{file ""} {mode ""}} {
    if {$file eq ""} {
        set file $::env(SDC_FILE)
    }
    set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
    with_output_to_variable messages { read_sdc {*}$options $file }
    puts -nonewline $messages
    set unmatched [regexp -all -line {not found|does nothing|matches nothing} $messages]
    if {$unmatched} {
        error "$unmatched constraints in $file name nothing"
    }
}

proc mode_constraints {mode} {
    return [file join [file dirname $::env(SDC_FILE)] $::env(BLOCK)_$mode.sdc]
}

# Every mode of MODES with a scene at each corner. The first mode takes the
# place of the default one.
proc read_mode_constraints {} {
    foreach mode $::env(MODES) {
        read_constraints [mode_constraints $mode] $mode
    }
    foreach mode $::env(MODES) {
        foreach corner $::env(CORNERS) {
            define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
        }
    }
}

# Port budgets follow the tree: once it stands, the arrival procedure that every SDC
# sources takes the mean clock arrival at the registers as the reference
proc reread_mode_constraints {} {
    set ::clock_tree_built 1
    foreach mode $::env(MODES) {
        read_constraints [mode_constraints $mode] $mode
    }
}

# Hold repair pads the SRAM inputs more than the other endpoints, since
# their hold times of 0.3 to 1.0 ns move most from estimated to extracted
# wires. A pin's uncertainty replaces the clock's 50 ps, so it is set to the
# 50 ps plus the extra margin, in every mode.
proc pad_macro_hold {} {
    set extra [expr {$::env(MACRO_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
            foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
                lappend pins [get_pins "[$inst getName]/$name"]
            }
        }
    }
    foreach mode $::env(MODES) {
        set_mode $mode
        set_clock_uncertainty -hold [expr {0.050 + $extra}] $pins
    }
    set_mode [lindex $::env(MODES) 0]
}

# Worst setup and hold slack and their sums, scene by scene, in ns
proc report_scene_slacks {title} {
    puts $title
    puts [format "  %-14s %10s %10s %10s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach scene [sta::scenes] {
        set row {}
        foreach side {max min} {
            lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "  %-14s %10.3f %10.3f %10.3f %10.3f" [$scene name] {*}$row]
    }
}

# Input bits that no register keeps, such as the top bits of the register
# port's write data, drive nothing. With several modes loaded the timer
# lists them as endpoints.
proc unused_input {name} {
    set port [[ord::get_db_block] findBTerm $name]
    return [expr {$port ne "NULL" && [$port getIoType] eq "INPUT"
        && ([$port getNet] eq "NULL" || [[$port getNet] getITermCount] == 0)}]
}

# Every endpoint constrained, every supply pin on its net, macros in place.
# Before stitching, the scan data pins are still open.
proc check_placed_design {stitched} {
    with_output_to_variable messages { check_setup -unconstrained_endpoints -verbose }
    puts -nonewline $messages
    set endpoints [regexp -all -inline -line {^\s+(\S+)$} $messages]
    set unconstrained [lmap {line endpoint} $endpoints {
        expr {(!$stitched && [string match */SCD $endpoint]) || [unused_input $endpoint] ? [continue] : $endpoint}
    }]
    if {[llength $unconstrained]} {
        error "[llength $unconstrained] unconstrained endpoints under $::env(SDC_FILE), such as [lindex $unconstrained 0]"
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
                || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
                || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
                error "macro [$inst getName] is not fixed inside the core"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, such as [lindex $open 0]"
    }
}

# Inputs of a spare cell that its tie net holds low: every input of a
# gate, and a flop's data input
proc tied_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
            && (![is_flop [$master getName]] || [$mterm getName] eq "D")} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Spare cells keep the master, place and orientation that the spares stage
# recorded, gates and tie nets their dont_touch, and tie nets stay within
# the fanout limit. An unused spare gate has its output open and each tied
# input on a tie net of its own cluster. After a metal-only ECO, the spares
# that it used (used_file, a list of names) have every input driven and
# their output read.
proc check_spares {{used_file ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set used [dict create]
    if {$used_file ne ""} {
        set handle [open $used_file]
        foreach name [read $handle] {
            dict set used $name 0
        }
        close $handle
    }

    set handle [open $::env(BUILD_DIR)/spares/spares.txt]
    set checked 0
    set faults {}
    while {[gets $handle line] >= 0} {
        if {[lindex $line 0] eq "cluster"} {
            continue
        }
        lassign $line name master x y orient
        incr checked
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name removed"
            continue
        }
        set place [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "$name is [[$inst getMaster] getName]"
        }
        if {[$inst getLocation] ne $place || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "$name moved to [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
        }
        if {![is_flop $master] && ![$inst isDoNotTouch]} {
            lappend faults "$name lost its dont_touch"
        }
        set cluster [lindex [split $name _] 1]
        if {[string match *_tie_* $name]} {
            set net [$block findNet ${name}_net]
            if {$net eq "NULL" || ![$net isDoNotTouch] || [$net getITermCount] - 1 > $::env(SPARE_TIE_FANOUT)} {
                lappend faults "tie net ${name}_net lost, free or over the fanout limit"
            }
            continue
        }

        # Used spares
        if {[dict exists $used $name]} {
            dict set used $name 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm getSigType] ne "SIGNAL"} {
                    continue
                } elseif {[$iterm isInputSignal] && ($net eq "NULL" || [$net getFirstOutput] eq "NULL")} {
                    lappend faults "$name/[[$iterm getMTerm] getName] is not driven"
                } elseif {[$iterm isOutputSignal] && ($net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2)} {
                    lappend faults "$name/[[$iterm getMTerm] getName] drives nothing"
                }
            }
            continue
        }

        # Unused spares
        foreach pin [tied_inputs [$inst getMaster]] {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || ![string match spare_${cluster}_tie_*_net [$net getName]]} {
                lappend faults "$name/$pin is off its cluster's tie nets"
            }
        }
        if {![is_flop $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend faults "$name is unused but drives [[$iterm getNet] getName]"
                }
            }
        }
    }
    close $handle
    dict for {name seen} $used {
        if {!$seen} {
            lappend faults "used spare $name is not in the spares record"
        }
    }
    if {$checked == 0 && $::env(SPARE_CLUSTERS) == 0 && $used_file eq ""} {
        puts "spares: none in this build"
        return
    }
    if {$checked == 0 || [llength $faults]} {
        error "spares: [llength $faults] faults in $checked cells with [dict size $used] used, such as [lindex $faults 0]"
    }
    puts "spares: $checked cells at their recorded places, [dict size $used] used and connected, the others tied within their clusters"
}
