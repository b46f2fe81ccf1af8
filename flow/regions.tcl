# Floorplan regions of narrows_ame

set region_halo 10.0
set region_limit_pct 60.0
set utilization_target_pct 42.0

# SRAM instances of the block
proc block_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# Box of an instance grown by the halo, in microns
proc halo_box {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set halo $::region_halo
    return [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# Channels between the macro halos: name and box in microns, clipped to the core
proc floorplan_regions {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lassign [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
        [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] core_x1 core_y1 core_x2 core_y2

    # Group the macros into rows, south first
    set rows {}
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [block_macros]] {
        set box [halo_box $inst]
        if {[llength $rows] && [lindex $box 1] < [dict get [lindex $rows end] top]} {
            set row [lindex $rows end]
            dict lappend row boxes $box
            dict set row bottom [expr {min([dict get $row bottom], [lindex $box 1])}]
            dict set row top [expr {max([dict get $row top], [lindex $box 3])}]
            lset rows end $row
        } else {
            lappend rows [dict create boxes [list $box] bottom [lindex $box 1] top [lindex $box 3]]
        }
    }
    if {[llength $rows] != 3} {
        error "expected three macro rows, found [llength $rows]"
    }

    # Horizontal channels across the whole core
    set row_names {south middle north}
    set regions {}
    set edges [list $core_y1]
    foreach row $rows {
        lappend edges [dict get $row bottom] [dict get $row top]
    }
    lappend edges $core_y2
    foreach name {south_band channel_south channel_north north_strip} {bottom top} $edges {
        if {$top - $bottom > 0} {
            lappend regions $name [list $core_x1 [expr {max($bottom, $core_y1)}] $core_x2 [expr {min($top, $core_y2)}]]
        }
    }

    # Vertical channels beside the macros of each row
    foreach row $rows row_name $row_names {
        set boxes [lsort -real -index 0 [dict get $row boxes]]
        set lefts [list $core_x1]
        set rights {}
        foreach box $boxes {
            lappend rights [lindex $box 0]
            lappend lefts [lindex $box 2]
        }
        lappend rights $core_x2
        foreach name {west west_center center_east east} left $lefts right $rights {
            if {$name eq "" || $right - $left <= 0} continue
            lappend regions ${name}_$row_name [list $left [expr {max([dict get $row bottom], $core_y1)}] \
                $right [expr {min([dict get $row top], $core_y2)}]]
        }
    }
    return $regions
}

proc box_area {box} {
    lassign $box x1 y1 x2 y2
    return [expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
}

proc overlap_area {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [box_area [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]]
}

# Core area less the macros and their halos, in square microns
proc free_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
        [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
    set area [box_area $core_box]
    foreach inst [block_macros] {
        set area [expr {$area - [overlap_area [halo_box $inst] $core_box]}]
    }
    return $area
}

# Standard cells that count for utilization: every cell but fill and decap
proc counted_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        return 0
    }
    return [expr {![string match *decap* [$master getName]] && ![string match *fill* [$master getName]]}]
}

# Cell area of each region, by the cell's centre; cells outside every region count as other
proc region_cell_area {regions} {
    set areas [dict create other 0.0]
    foreach {name box} $regions {
        dict set areas $name 0.0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![counted_cell $inst]} continue
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set home other
        foreach {name region} $regions {
            lassign $region x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set home $name
                break
            }
        }
        dict set areas $home [expr {[dict get $areas $home] + $area}]
    }
    return $areas
}

# Write the utilization of each region and of the block; return the highest region figure
proc report_regions {file} {
    set regions [floorplan_regions]
    set areas [region_cell_area $regions]
    set out [open $file w]
    puts $out [format "%-22s %12s %12s %8s" region area_um2 cells_um2 util_pct]
    set worst 0.0
    set counted 0.0
    foreach {name box} $regions {
        set area [box_area $box]
        set cells [dict get $areas $name]
        set counted [expr {$counted + $area}]
        set pct [expr {$area > 0 ? 100.0 * $cells / $area : 0.0}]
        set worst [expr {max($worst, $pct)}]
        puts $out [format "%-22s %12.0f %12.0f %8.1f" $name $area $cells $pct]
    }
    set free [free_area]
    set other_area [expr {$free - $counted}]
    puts $out [format "%-22s %12.0f %12.0f %8s" other $other_area [dict get $areas other] -]
    set total 0.0
    dict for {name cells} $areas {
        set total [expr {$total + $cells}]
    }
    set block_pct [expr {100.0 * $total / $free}]
    puts $out [format "%-22s %12.0f %12.0f %8.1f" block $free $total $block_pct]
    puts $out [format "Utilization %.1f%% against the %.0f%% target; highest region %.1f%% against the %.0f%% limit" \
        $block_pct $::utilization_target_pct $worst $::region_limit_pct]
    close $out
    puts [format "Utilization %.1f%% (target %.0f%%), highest region %.1f%% (limit %.0f%%), in %s" \
        $block_pct $::utilization_target_pct $worst $::region_limit_pct $file]
    return $worst
}

# Value of an environment variable, or a default when it is unset or empty
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Partial placement blockages, at most max_density percent full, over the row channels between the
# halos of the center macro column; returns the blockages made (none at 100%)
proc center_channel_blockages {max_density} {
    if {$max_density >= 100} {
        return {}
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set third [expr {([$core xMax] - [$core xMin]) / 3.0 / $dbu}]
    set core_left [expr {[$core xMin] / double($dbu)}]
    set left ""
    set right ""
    foreach inst [block_macros] {
        lassign [halo_box $inst] x1 y1 x2 y2
        set center [expr {($x1 + $x2) / 2.0}]
        if {$center < $core_left + $third || $center > $core_left + 2 * $third} continue
        set left [expr {$left eq "" ? $x1 : min($left, $x1)}]
        set right [expr {$right eq "" ? $x2 : max($right, $x2)}]
    }
    if {$left eq ""} {
        error "no macro in the center column"
    }
    set regions [floorplan_regions]
    set made {}
    foreach name {south_band channel_south channel_north} {
        if {![dict exists $regions $name]} {
            error "the floorplan has no region $name"
        }
        lassign [dict get $regions $name] x1 y1 x2 y2
        set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($y2 * $dbu)}]]
        $blockage setMaxDensity $max_density
        lappend made $blockage
        puts [format "Placement blockage at %s%% over %s from %.1f to %.1f um" $max_density $name $left $right]
    }
    return $made
}
