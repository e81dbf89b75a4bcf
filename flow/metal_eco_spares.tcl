# Spares after a metal-only ECO: every cell of the spares record keeps its
# master, place, orientation and status, gates and tie nets keep their
# dont_touch, and tie nets stay within the fanout limit. The spares that
# the ECO used (a file of names) have every input driven and their output
# read. Every other spare gate still has its output open and each tied
# input on a tie net of its own cluster.
proc check_spares_after_eco {used_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set used [dict create]
    set handle [open $used_file]
    foreach name [read $handle] {
        dict set used $name 0
    }
    close $handle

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
    if {$checked == 0 || [dict size $used] == 0 || [llength $faults]} {
        error "spares: [llength $faults] faults in $checked cells with [dict size $used] used, such as [lindex $faults 0]"
    }
    puts "spares: $checked cells at their recorded places, [dict size $used] used and connected, the others tied within their clusters"
}
