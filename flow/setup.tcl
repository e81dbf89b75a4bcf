# Libraries, wire parasitics and the scan flop map, for every stage

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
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
proc read_constraints {} {
    with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
    puts -nonewline $messages
    set unmatched [regexp -all -line {not found|does nothing|matches nothing} $messages]
    if {$unmatched} {
        error "$unmatched constraints in $::env(SDC_FILE) name nothing"
    }
}

# Every endpoint constrained, every supply pin on its net, macros in place.
# Before stitching, the scan data pins are still open.
proc check_placed_design {stitched} {
    with_output_to_variable messages { check_setup -unconstrained_endpoints -verbose }
    puts -nonewline $messages
    set endpoints [regexp -all -inline -line {^\s+(\S+)$} $messages]
    set unconstrained [lmap {line endpoint} $endpoints {
        expr {!$stitched && [string match */SCD $endpoint] ? [continue] : $endpoint}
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
