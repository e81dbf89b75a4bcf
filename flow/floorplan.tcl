# Outline, SRAM strips, keep-outs, tracks and pins

source [file join [file dirname [info script]] setup.tcl]
read_kit_lefs
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Area at the start of placement, with every flop already a scan flop
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::env(MACRO_MASTER)} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $macros] != 12} {
    error "expected 12 $::env(MACRO_MASTER) macros, found [llength $macros]"
}

# Frozen outline, on whole sites and rows
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
foreach {value step} [list $core_width $site_width $core_height $row_height $margin_x $site_width $margin_y $row_height] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "outline figure $value is not a whole number of $step um steps"
    }
}
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM strips. Bank 0 lies along the north edge in R0 and bank 1 along the
# south edge in MX, so both pin edges face the logic. Lane 0 sits west of
# the pin channel and lane 1 east of it, channels 0 to 2 from west to east,
# and the two banks of each (channel, lane) pair stand one above the other.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set macro_master [$db findMaster $::env(MACRO_MASTER)]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set spacing $::env(MACRO_SPACING)
set channel $::env(MACRO_PIN_CHANNEL)
set strip_width [expr {6 * $macro_width + 4 * $spacing + $channel}]
set strip_left [expr {$core_left + round(($core_width - $strip_width) / 2.0 / $site_width) * $site_width}]
set channel_left [expr {$strip_left + 3 * $macro_width + 2 * $spacing}]

proc on_grid {value} {
    return [expr {round($value / 0.005) * 0.005}]
}

# The macro placer puts a macro on the rows, so the north strip goes down to
# the last row edge that leaves it inside the core
set north_bottom [expr {$core_bottom + floor(($core_top - $macro_height - $core_bottom) / $row_height) * $row_height}]

foreach inst $macros {
    if {![regexp {(\d+)} [$inst getName] -> index]} {
        error "no bank index in [$inst getName]"
    }
    set bank [expr {$index / 6}]
    set lane [expr {($index % 6) / 3}]
    set position [expr {$lane * 3 + $index % 3}]
    set x [expr {$strip_left + $position * ($macro_width + $spacing)}]
    if {$lane == 1} {
        set x [expr {$x + $channel - $spacing}]
    }
    if {$bank == 0} {
        place_macro -macro_name [$inst getName] -location [list [on_grid $x] [on_grid $north_bottom]] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list [on_grid $x] [on_grid $core_bottom]] -orientation MX
    }
    $inst setPlacementStatus FIRM
}

# Keep-outs. Rows go under the strips and in the gaps between macros, and
# for a hard halo in front of each pin edge. A partial blockage beyond the
# halo thins the cells there, so the interleaved write and read buses of
# each macro have room to reach their registers.
set halo $::env(MACRO_PIN_HALO)
set bus_depth $::env(MACRO_BUS_BLOCKAGE)
cut_rows -halo_width_x $spacing -halo_width_y $halo
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set edge [$box yMin]
        set halo_box [list [$box xMin] [expr {$edge - $halo * $dbu}] [$box xMax] $edge]
        set bus_box [list [$box xMin] [expr {$edge - ($halo + $bus_depth) * $dbu}] [$box xMax] [expr {$edge - $halo * $dbu}]]
    } else {
        set edge [$box yMax]
        set halo_box [list [$box xMin] $edge [$box xMax] [expr {$edge + $halo * $dbu}]]
        set bus_box [list [$box xMin] [expr {$edge + $halo * $dbu}] [$box xMax] [expr {$edge + ($halo + $bus_depth) * $dbu}]]
    }
    odb::dbBlockage_create $block {*}$halo_box
    set bus [odb::dbBlockage_create $block {*}$bus_box]
    $bus setMaxDensity $::env(MACRO_BUS_DENSITY)
}

# Pins: the ADC bus and its clock on the west, the pixel side on the east,
# register port, test and BIST on the north through the pin channel. They
# stand where release 1.3 put them (flow/pin_positions.tcl), so that a chip
# takes a new abstract of this outline unchanged.
source $::env(PIN_POSITIONS)
set frozen [dict create]
foreach pin $frozen_pins {
    lassign $pin name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin $name of $::env(PIN_POSITIONS) is no port of the netlist"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    dict set frozen $name 1
}

# Every signal port on its side, the north ones inside the pin channel
set die [$block getDieArea]
set channel_from [expr {round($channel_left * $dbu)}]
set channel_to [expr {round(($channel_left + $channel) * $dbu)}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $frozen $name]} {
        error "port $name has no position in $::env(PIN_POSITIONS)"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[string match adc_* $name] || $name eq "clk_core"} {
        set placed [expr {[$box xMin] == [$die xMin]}]
    } elseif {[string match pix_* $name] || $name in {clk_pix rst_pix_n}} {
        set placed [expr {[$box xMax] == [$die xMax]}]
    } else {
        set placed [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $channel_from && [$box xMax] <= $channel_to}]
    }
    if {!$placed} {
        error "pin $name is off its side"
    }
}

# Legal macros
foreach inst $macros {
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % 5} {
            error "[$inst getName] is off the manufacturing grid"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

write_checkpoint_files floorplan
