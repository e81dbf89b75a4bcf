# Spare cells for metal-only fixes: clusters of one template, spread in
# proportion to the logic of the first global placement and fixed there

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_DB)
read_constraints

# A build without spares, for measuring their cost, passes the database
# through with an empty record
file mkdir $::env(BUILD_DIR)/spares
if {$::env(SPARE_CLUSTERS) == 0} {
    close [open $::env(BUILD_DIR)/spares/spares.txt w]
    puts "spares: none placed"
    write_checkpoint_files spares
    exit
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Logic of the first placement, with each flop's domain. Buffers that
# the placer added are left out.
set pixel_flops [dict create]
foreach cell [all_registers -clock clk_pix -edge_triggered -cells] {
    dict set pixel_flops [sta::sta_to_db_inst $cell] 1
}
set logic {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [$inst getSourceType] eq "TIMING" || [string match sg13g2_tie* $master]} {
        continue
    }
    set domain ""
    if {[is_flop $master]} {
        set domain [expr {[dict exists $pixel_flops $inst] ? "pixel" : "core"}]
    }
    lassign [$inst getLocation] x y
    lappend logic [list $x $y $domain]
}

# Regions of equal logic. Each cut runs across the axis along which the
# region's logic spreads more, at the share of its cells that the clusters
# on each side take.
proc variance {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [expr {[tcl::mathop::+ {*}[lmap value $values { expr {($value - $mean) ** 2} }]] / [llength $values]}]
}

proc split_region {cells box count} {
    if {$count == 1} {
        return [list [list $box $cells]]
    }
    lassign $box x0 y0 x1 y1
    set axis [expr {[variance [lmap cell $cells { lindex $cell 0 }]] >= [variance [lmap cell $cells { lindex $cell 1 }]] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $cells]
    set first [expr {$count / 2}]
    set cut [expr {round(double([llength $sorted]) * $first / $count)}]
    set low [lrange $sorted 0 [expr {$cut - 1}]]
    set high [lrange $sorted $cut end]
    set at [expr {([lindex $low end $axis] + [lindex $high 0 $axis]) / 2}]
    if {$axis == 0} {
        set low_box [list $x0 $y0 $at $y1]
        set high_box [list $at $y0 $x1 $y1]
    } else {
        set low_box [list $x0 $y0 $x1 $at]
        set high_box [list $x0 $at $x1 $y1]
    }
    return [concat [split_region $low $low_box $first] [split_region $high $high_box [expr {$count - $first}]]]
}

set regions [split_region $logic [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $::env(SPARE_CLUSTERS)]

# Rows by height, as segments between the macros and their halos
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $rows]]

# Every blockage and macro stays clear, partial blockages too, since they
# hold room for the SRAM buses
set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Template, widest cells first, packed into rows of about equal width
set template {}
foreach {master_name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend template [list [$master getWidth] $master_name]
    }
}
set inputs 0
foreach entry $template {
    incr inputs [llength [tied_inputs [$db findMaster [lindex $entry 1]]]]
}
set tie_master [$db findMaster sg13g2_tielo]
set fanout $::env(SPARE_TIE_FANOUT)
set ties [expr {($inputs + $fanout - 1) / $fanout}]
for {set index 0} {$index < $ties} {incr index} {
    lappend template [list [$tie_master getWidth] sg13g2_tielo]
}

set row_count $::env(SPARE_ROWS)
set widths [lrepeat $row_count 0]
set packed [lrepeat $row_count {}]
foreach entry [lsort -integer -decreasing -index 0 $template] {
    lassign $entry width master_name
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset packed $row [concat [lindex $packed $row] [list $master_name]]
    lset widths $row [expr {[lindex $widths $row] + $width}]
}
set cluster_width [tcl::mathfunc::max {*}$widths]
set cluster_height [expr {$row_count * $row_height}]

# Nearest free place: every row of the cluster on a row segment, clear of
# obstacles and of the clusters placed before
proc free_at {x row_index} {
    global rows row_ys row_count row_height cluster_width obstacles
    if {$row_index < 0 || $row_index + $row_count > [llength $row_ys]} {
        return 0
    }
    set y [lindex $row_ys $row_index]
    for {set offset 0} {$offset < $row_count} {incr offset} {
        set row_y [lindex $row_ys [expr {$row_index + $offset}]]
        if {$row_y != $y + $offset * $row_height} {
            return 0
        }
        set covered 0
        foreach segment [dict get $rows $row_y] {
            lassign $segment left right
            if {$x >= $left && $x + $cluster_width <= $right} {
                set covered 1
            }
        }
        if {!$covered} {
            return 0
        }
    }
    set top [expr {$y + $row_count * $row_height}]
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $cluster_width > $x0 && $y < $y1 && $top > $y0} {
            return 0
        }
    }
    return 1
}

# Candidate steps around a spot, nearest first: rows up and down, and
# four sites a step along them
set reach [expr {150 * $dbu}]
set step [expr {4 * $site_width}]
set steps {}
for {set rows_off [expr {-$reach / $row_height}]} {$rows_off <= $reach / $row_height} {incr rows_off} {
    for {set x_off [expr {-$reach / $step}]} {$x_off <= $reach / $step} {incr x_off} {
        set distance [expr {hypot($rows_off * $row_height, $x_off * $step)}]
        lappend steps [list $distance $rows_off [expr {$x_off * $step}]]
    }
}
set steps [lsort -real -index 0 $steps]

proc snap {x} {
    global core site_width
    return [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
}

# Spot and domain of each cluster. The spot is the centroid of the region's
# logic. Pixel flops go to every cluster whose region's flops are mostly
# pixel, and to at least the pixel domain's share of the clusters, taken in
# order of pixel share, so that the spare flops keep the pixel share of the
# flops that the chain plan depends on.
set spots {}
set all_pixel 0
set all_flops 0
foreach region $regions {
    lassign $region box cells
    set sum_x 0
    set sum_y 0
    set core_count 0
    set pixel_count 0
    foreach cell $cells {
        lassign $cell x y domain
        incr sum_x $x
        incr sum_y $y
        if {$domain eq "core"} {
            incr core_count
        } elseif {$domain eq "pixel"} {
            incr pixel_count
        }
    }
    set share [expr {double($pixel_count) / max(1, $core_count + $pixel_count)}]
    lappend spots [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] $core_count $pixel_count $share]
    incr all_pixel $pixel_count
    incr all_flops [expr {$core_count + $pixel_count}]
}
set mostly_pixel 0
set ranked {}
foreach spot $spots {
    if {[lindex $spot 4] > 0.5} {
        incr mostly_pixel
    }
    lappend ranked [list [llength $ranked] [lindex $spot 4]]
}
set pixel_clusters [expr {max($mostly_pixel, round(double([llength $spots]) * $all_pixel / $all_flops))}]
set pixel_indices [lmap entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$pixel_clusters - 1}]] { lindex $entry 0 }]
puts [format "spares: pixel flops in %d clusters (%d mostly pixel, pixel share %.2f%% of %d flops)" \
    $pixel_clusters $mostly_pixel [expr {100.0 * $all_pixel / $all_flops}] $all_flops]

# Clock root and synchronized reset of each domain
set scan_enable [[$block findBTerm scan_en] getNet]
set domain_nets [dict create]
foreach {domain clock_root reset_root} {core u_core_root_a.u_mux u_core_reset.u_bypass pixel u_pix_root.u_mux u_pix_reset.u_bypass} {
    foreach root [list $clock_root $reset_root] {
        set inst [$block findInst $root]
        if {$inst eq "NULL" || [set net [[$inst findITerm X] getNet]] eq "NULL"} {
            error "no output net at $root"
        }
        dict lappend domain_nets $domain $net
    }
}

set record [open $::env(BUILD_DIR)/spares/spares.txt w]
puts [format "%-8s %-6s %21s %21s %7s %11s %19s %7s" cluster domain "region x (um)" "region y (um)" cells "flops c/p" "place (um)" "offset"]
set number 0
set kept {}
foreach region $regions spot $spots {
    lassign $region box cells
    lassign $spot center_x center_y core_count pixel_count share
    set domain [expr {$number in $pixel_indices ? "pixel" : "core"}]

    # Legal place nearest the spot, the cluster centred on it
    set start_x [snap [expr {$center_x - $cluster_width / 2}]]
    set start_row 0
    foreach y $row_ys {
        if {$y + $cluster_height / 2 > $center_y} {
            break
        }
        incr start_row
    }
    set found 0
    foreach candidate $steps {
        lassign $candidate distance rows_off x_off
        set x [expr {$start_x + $x_off}]
        set row_index [expr {$start_row + $rows_off}]
        if {[free_at $x $row_index]} {
            set found 1
            break
        }
    }
    if {!$found} {
        error "no free place within [expr {$reach / $dbu}] um of the spot of cluster $number"
    }
    set left $x
    set bottom [lindex $row_ys $row_index]
    lappend obstacles [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $cluster_height}]]

    puts $record [format "cluster %02d %s %.3f %.3f" $number $domain [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]

    # Cells row by row, named by kind and number within the cluster
    set name_prefix [format "spare_c%02d" $number]
    set kind_count [dict create]
    set placed {}
    set tie_cells {}
    for {set offset 0} {$offset < $row_count} {incr offset} {
        set y [expr {$bottom + $offset * $row_height}]
        set orient [lindex [lindex [dict get $rows $y] 0] 2]
        set x $left
        foreach master_name [lindex $packed $offset] {
            set kind [expr {$master_name eq "sg13g2_tielo" ? "tie" : [regsub {^sg13g2_(.*)_\d+$} $master_name {\1}]}]
            dict incr kind_count $kind
            set name ${name_prefix}_${kind}_[expr {[dict get $kind_count $kind] - 1}]
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {$kind eq "tie"} {
                lappend tie_cells $inst
            } else {
                lappend placed $inst
            }
            puts $record [format "  %s %s %.3f %.3f %s" $name $master_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
            incr x [[$inst getMaster] getWidth]
        }
    }

    # Tie nets in the order of the cells, at most the fanout limit each.
    # Gates, tie cells and tie nets are kept from repair, while flops stay
    # free for the tree builder and take their domain's clock, reset and
    # scan enable. A net may not share a cell's name in the Verilog
    # netlist, so each tie net is named after its tie cell with _net added.
    lassign [dict get $domain_nets $domain] clock_net reset_net
    set tie_pins {}
    foreach inst $placed {
        set master_name [[$inst getMaster] getName]
        foreach pin [tied_inputs [$inst getMaster]] {
            lappend tie_pins [$inst findITerm $pin]
        }
        if {[is_flop $master_name]} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm RESET_B] connect $reset_net
            [$inst findITerm SCE] connect $scan_enable
        } else {
            lappend kept $inst
        }
    }
    foreach tie $tie_cells {
        set net [odb::dbNet_create $block [$tie getName]_net]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $tie_pins 0 [expr {$fanout - 1}]] {
            $iterm connect $net
        }
        set tie_pins [lrange $tie_pins $fanout end]
        lappend kept $tie $net
    }

    lassign $box x0 y0 x1 y1
    puts [format "%-8s %-6s %9.1f to %9.1f %9.1f to %9.1f %7d %5d/%-5d %8.1f %9.1f %6.1f" \
        [format "c%02d" $number] $domain [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [llength $cells] $core_count $pixel_count \
        [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {hypot($left + $cluster_width / 2 - $center_x, $bottom + $cluster_height / 2 - $center_y) / $dbu}]]
    incr number
}
close $record
puts [format "spares: %d clusters of %d cells and %d tie cells, %.2f x %.2f um each" \
    $number [expr {[llength $template] - $ties}] $ties [expr {$cluster_width / double($dbu)}] [expr {$cluster_height / double($dbu)}]]

# Supplies first, since a dont_touch cell takes no new connection
global_connect
foreach object $kept {
    $object setDoNotTouch 1
}
write_checkpoint_files spares
