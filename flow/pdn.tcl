# Power grid: followpins, straps and ring on the top metals, Metal5 over the
# SRAM supply pins, fed at three taps per rail on each long edge

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies, the SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) -core_offsets $::env(PDN_RING_OFFSET)
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) \
    -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(PDN_STRAP_WIDTH) \
    -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the Metal4 supply pins, tied to TopMetal1
define_pdn_grid -name sram_grid -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(PDN_MACRO_STRAP_WIDTH) \
    -pitch $::env(PDN_MACRO_STRAP_PITCH) -offset [expr {$::env(PDN_MACRO_STRAP_PITCH) / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Feeds: three taps per rail on the TopMetal2 ring along the north edge and
# three along the south edge, so the drop is judged from these alone
set core [$block getCoreArea]
set tap_width [expr {round($::env(PDN_TAP_WIDTH) * $dbu)}]
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set north {}
    set south {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $topmetal2} {
                continue
            }
            if {[$wire xMax] - [$wire xMin] < [$core dx]} {
                continue
            }
            if {[$wire yMin] >= [$core yMax]} {
                set north [list [$wire yMin] [$wire yMax]]
            } elseif {[$wire yMax] <= [$core yMin]} {
                set south [list [$wire yMin] [$wire yMax]]
            }
        }
    }
    if {$north eq {} || $south eq {}} {
        error "no TopMetal2 ring of $name on the north and south edges"
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $name]
    }
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    $net setSpecial
    foreach span [list $north $south] {
        foreach share {1 3 5} {
            set center [expr {[$core xMin] + [$core dx] * $share / 6}]
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $topmetal2 [expr {$center - $tap_width / 2}] [lindex $span 0] \
                [expr {$center + $tap_width / 2}] [lindex $span 1]
            $pin setPlacementStatus FIRM
        }
    }
}

# Every supply pin on its net
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lindex $open 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint_files pdn
