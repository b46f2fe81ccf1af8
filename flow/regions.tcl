# Floorplan regions of narrows_ame

set region_halo 10.0
set region_limit_pct 60.0
set revision [expr {[info exists ::env(REVISION)] && $::env(REVISION) ne "" ? $::env(REVISION) : "A"}]
set utilization_target_pct [expr {$revision eq "B" ? 48.0 : 42.0}]
# Growth of the counted cell area from a stage to the routed layout, lowest and highest that the run
# records measure (plan, section Floorplan): the floorplan check holds a stage's utilization to the band
# from which that growth reaches the target within its point
set utilization_growth {global {1.314 1.363} placed {1.102 1.125}}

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

# Parts of the free core area, by cluster: a list of cluster, part name and box in microns. The
# voice cluster holds the west strip, the voice channel and the west column's bands; the mix cluster
# the mix channel, the east strip and the east column's bands; the center column's bands carry the
# nets between the clusters.
proc floorplan_parts {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lassign [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
        [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] core_x1 core_y1 core_x2 core_y2

    # Group the halo boxes into columns (west first) and rows (south first)
    set boxes [lmap inst [block_macros] {halo_box $inst}]
    if {[llength $boxes] != 9} {
        error "expected nine macros, found [llength $boxes]"
    }
    # A box joins the column whose span it overlaps, so that a macro flush with either edge of its
    # column counts in it
    set columns {}
    foreach box [lsort -real -index 0 $boxes] {
        if {[llength $columns] && [lindex $box 0] < [dict get [lindex $columns end] right]} {
            set column [lindex $columns end]
            dict set column left [expr {min([dict get $column left], [lindex $box 0])}]
            dict set column right [expr {max([dict get $column right], [lindex $box 2])}]
            dict lappend column boxes $box
            lset columns end $column
        } else {
            lappend columns [dict create left [lindex $box 0] right [lindex $box 2] boxes [list $box]]
        }
    }
    set rows {}
    foreach box [lsort -real -index 1 $boxes] {
        if {[llength $rows] && [lindex $box 1] - [dict get [lindex $rows end] bottom] < 1.0} {
            set row [lindex $rows end]
            dict set row top [expr {max([dict get $row top], [lindex $box 3])}]
            lset rows end $row
            continue
        }
        lappend rows [dict create bottom [lindex $box 1] top [lindex $box 3]]
    }
    if {[llength $columns] != 3 || [llength $rows] != 3} {
        error "expected three macro columns and three rows, found [llength $columns] and [llength $rows]"
    }

    # Bands between the rows, and the strips and channels between the columns
    set band_edges [list $core_y1]
    foreach row $rows {
        lappend band_edges [dict get $row bottom] [dict get $row top]
    }
    lappend band_edges $core_y2
    set bands {}
    foreach name {south_band channel_south channel_north north_strip} {bottom top} $band_edges {
        lappend bands $name $bottom $top
    }
    lassign [lmap column $columns {dict get $column left}] west_left center_left east_left
    lassign [lmap column $columns {dict get $column right}] west_right center_right east_right
    set parts [list \
        voice west_strip [list $core_x1 $core_y1 $west_left $core_y2] \
        voice voice_channel [list $west_right $core_y1 $center_left $core_y2] \
        mix mix_channel [list $center_right $core_y1 $east_left $core_y2] \
        mix east_strip [list $east_right $core_y1 $core_x2 $core_y2]]
    foreach {band bottom top} $bands {
        if {$top - $bottom <= 0} continue
        lappend parts voice west_$band [list $west_left $bottom $west_right $top]
        lappend parts center center_$band [list $center_left $bottom $center_right $top]
        lappend parts mix east_$band [list $east_left $bottom $east_right $top]
    }

    # Free room beside and above a macro smaller than its column and row
    foreach column $columns cluster {voice center mix} side {west center east} {
        foreach box [lsort -real -index 1 [dict get $column boxes]] row $rows row_name {south middle north} {
            if {[lindex $box 0] - [dict get $column left] > 1.0} {
                lappend parts $cluster ${side}_beside_$row_name [list [dict get $column left] [lindex $box 1] [lindex $box 0] [lindex $box 3]]
            }
            if {[dict get $column right] - [lindex $box 2] > 1.0} {
                lappend parts $cluster ${side}_beside_east_$row_name [list [lindex $box 2] [lindex $box 1] [dict get $column right] [lindex $box 3]]
            }
            if {[dict get $row top] - [lindex $box 3] > 1.0} {
                lappend parts $cluster ${side}_above_$row_name [list [dict get $column left] [lindex $box 3] [dict get $column right] [dict get $row top]]
            }
        }
    }
    return $parts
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

# Cell area of each part, by the cell's centre; cells outside every part count as other
proc part_cell_area {parts} {
    set areas [dict create other 0.0]
    foreach {cluster name box} $parts {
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
        foreach {cluster name part} $parts {
            lassign $part x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set home $name
                break
            }
        }
        dict set areas $home [expr {[dict get $areas $home] + $area}]
    }
    return $areas
}

# Write the utilization of each cluster, its parts and the block; return the highest cluster figure
proc report_regions {file} {
    set parts [floorplan_parts]
    set areas [part_cell_area $parts]
    set out [open $file w]
    puts $out [format "%-24s %-8s %12s %12s %8s" part cluster area_um2 cells_um2 util_pct]
    set clusters [dict create]
    set counted 0.0
    foreach {cluster name box} $parts {
        set area [box_area $box]
        set cells [dict get $areas $name]
        set counted [expr {$counted + $area}]
        dict set clusters $cluster [lmap a [expr {[dict exists $clusters $cluster] ? [dict get $clusters $cluster] : {0.0 0.0}}] b [list $area $cells] {expr {$a + $b}}]
        puts $out [format "%-24s %-8s %12.0f %12.0f %8.1f" $name $cluster $area $cells [expr {$area > 0 ? 100.0 * $cells / $area : 0.0}]]
    }
    set worst 0.0
    dict for {cluster sums} $clusters {
        lassign $sums area cells
        set pct [expr {100.0 * $cells / $area}]
        if {$cluster ne "center"} {
            set worst [expr {max($worst, $pct)}]
        }
        puts $out [format "%-24s %-8s %12.0f %12.0f %8.1f" "cluster $cluster" $cluster $area $cells $pct]
    }
    set free [free_area]
    puts $out [format "%-24s %-8s %12.0f %12.0f %8s" other - [expr {$free - $counted}] [dict get $areas other] -]
    set total 0.0
    dict for {name cells} $areas {
        set total [expr {$total + $cells}]
    }
    set block_pct [expr {100.0 * $total / $free}]
    set ::block_utilization_pct $block_pct
    puts $out [format "%-24s %-8s %12.0f %12.0f %8.1f" block - $free $total $block_pct]
    puts $out [format "Utilization %.1f%% against the %.0f%% target; highest cluster %.1f%% against the %.0f%% limit" \
        $block_pct $::utilization_target_pct $worst $::region_limit_pct]
    close $out
    puts [format "Utilization %.1f%% (target %.0f%%), highest cluster %.1f%% (limit %.0f%%), in %s" \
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
