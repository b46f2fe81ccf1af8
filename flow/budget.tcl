# Region budget of narrows_ame before placement

# Stage folder of the revision being built
set build_dir [expr {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" ? $::env(BUILD_DIR) : "build/rev_a"}]

set budget_db [expr {[info exists ::env(BUDGET_DB)] ? $::env(BUDGET_DB) : "$build_dir/floorplan/floorplan.odb"}]
set budget_report [expr {[info exists ::env(BUDGET_REPORT)] ? $::env(BUDGET_REPORT) : "$build_dir/floorplan/reports/budget.rpt"}]
read_db $budget_db
source flow/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area grows by repair, clock trees and hold buffers. Run a15 went from 590,027 um2 of logic on
# its floorplan (scan flip-flops and tie cells included, taps apart) to 767,775 um2 routed.
set repair_growth [expr {767775.0 / 590027.0}]

# Cluster of each unit, by the hierarchy of its cells; the longest matching prefix wins
set unit_clusters {
    u_                          voice
    u_core                      voice
    context1_                   voice
    context2_                   voice
    coeff_                      voice
    command_list_               voice
    context0_                   mix
    mix_bank                    mix
    mix_out                     mix
    u_core.slot_send_words      mix
    u_core.u_pipeline.g_send    mix
    u_core.u_pipeline.u_send    mix
    u_core.u_mix_output         mix
    u_core.u_gain_loader        mix
    u_gain_loader               mix
    u_context0                  mix
    u_mix_bank                  mix
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc cluster_of_name {name} {
    set best ""
    set best_length -1
    foreach {prefix cluster} $::unit_clusters {
        if {[string match $prefix* $name] && [string length $prefix] > $best_length} {
            set best $cluster
            set best_length [string length $prefix]
        }
    }
    return $best
}

proc is_tap {inst} {
    return [string match *tap* [[$inst getMaster] getName]]
}

# Give every unnamed cell the cluster that most of the cells it drives have, repeating until no cell
# changes, so that logic belongs with the registers it feeds; named cells keep their cluster
puts "Attributing cells to clusters"
set cluster_of [dict create]
set neighbours [dict create]
set unnamed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![counted_cell $inst] || [is_tap $inst]} continue
    set cluster [cluster_of_name [plain_name $inst]]
    if {$cluster ne ""} {
        dict set cluster_of $inst $cluster
        continue
    }
    lappend unnamed $inst
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$other isInputSignal] && ![[$neighbour getMaster] isBlock]} {
                lappend others $neighbour
            }
        }
    }
    dict set neighbours $inst $others
}
set named [dict size $cluster_of]
for {set pass 1} {$pass <= 60} {incr pass} {
    set changed 0
    foreach inst $unnamed {
        set votes [dict create voice 0 mix 0]
        foreach neighbour [dict get $neighbours $inst] {
            if {[dict exists $cluster_of $neighbour]} {
                dict incr votes [dict get $cluster_of $neighbour]
            }
        }
        if {[dict get $votes voice] + [dict get $votes mix] == 0} continue
        set cluster [expr {[dict get $votes mix] > [dict get $votes voice] ? "mix" : "voice"}]
        if {![dict exists $cluster_of $inst] || [dict get $cluster_of $inst] ne $cluster} {
            dict set cluster_of $inst $cluster
            incr changed
        }
    }
    puts "Pass $pass: $changed cells changed cluster"
    if {!$changed} break
}
puts "$named cells named, [dict size $cluster_of] attributed"

# Sum the logic area of each cluster
set logic_area [dict create voice 0.0 mix 0.0 unattributed 0.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![counted_cell $inst] || [is_tap $inst]} continue
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cluster [expr {[dict exists $cluster_of $inst] ? [dict get $cluster_of $inst] : "unattributed"}]
    dict set logic_area $cluster [expr {[dict get $logic_area $cluster] + $area}]
}

# Taps stand where the floorplan put them
set parts [floorplan_parts]
set tap_area [dict create voice 0.0 mix 0.0 center 0.0]
foreach inst [$block getInsts] {
    if {![is_tap $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach {cluster name part} $parts {
        lassign $part x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            dict set tap_area $cluster [expr {[dict get $tap_area $cluster] + [box_area [list 0 0 [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]]}]
            break
        }
    }
}

set report [open $budget_report w]
proc out {line} {
    puts $::report $line
    puts $line
}

set die [$block getDieArea]
out [format "Region budget of %s: die %.2f x %.2f um, free area %.0f um2" $budget_db \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [free_area]]
out [format "Logic area from the netlist (um2): voice %.0f, mix %.0f, unattributed %.0f; after repair x %.3f (run a15)" \
    [dict get $logic_area voice] [dict get $logic_area mix] [dict get $logic_area unattributed] $repair_growth]

# Cluster utilization after repair: the unattributed logic spread by cluster area
set cluster_area [dict create voice 0.0 mix 0.0 center 0.0]
foreach {cluster name part} $parts {
    dict set cluster_area $cluster [expr {[dict get $cluster_area $cluster] + [box_area $part]}]
}
set outer_area [expr {[dict get $cluster_area voice] + [dict get $cluster_area mix]}]
out ""
out [format "%-8s %12s %12s %12s %8s" cluster area_um2 logic_um2 taps_um2 util_pct]
set total 0.0
foreach cluster {voice mix center} {
    set area [dict get $cluster_area $cluster]
    set logic 0.0
    if {$cluster ne "center"} {
        set logic [expr {$repair_growth * ([dict get $logic_area $cluster] + [dict get $logic_area unattributed] * $area / $outer_area)}]
    }
    set taps [dict get $tap_area $cluster]
    set total [expr {$total + $logic + $taps}]
    set pct [expr {100.0 * ($logic + $taps) / $area}]
    set flag [expr {$pct > $region_limit_pct ? "  over the limit" : ""}]
    out [format "%-8s %12.0f %12.0f %12.0f %8.1f%s" $cluster $area $logic $taps $pct $flag]
}
out [format "%-8s %12.0f %12.0f %12s %8.1f" block [free_area] $total - [expr {100.0 * $total / [free_area]}]]

# Nets across each cut, with each cluster's logic at the middle of its channel and macro and port pins
# where they stand. A cut through the center column is crossed on horizontal tracks in the bands; a
# cut through a macro row is crossed on vertical tracks in the channels and strips.
proc part_box {name} {
    foreach {cluster part box} $::parts {
        if {$part eq $name} {
            return $box
        }
    }
    error "no part $name"
}
proc box_centre {box} {
    lassign $box x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}
set cluster_point [dict create voice [box_centre [part_box voice_channel]] mix [box_centre [part_box mix_channel]]]
lassign [part_box center_south_band] center_left - center_right -
set cuts [list [list column center [expr {($center_left + $center_right) / 2.0}] \
    {center_south_band center_channel_south center_channel_north center_north_strip}]]
foreach row {south middle north} band {south_band channel_south channel_north} next {channel_south channel_north north_strip} {
    set low [lindex [part_box west_$band] 3]
    set high [lindex [part_box west_$next] 1]
    lappend cuts [list row $row [expr {($low + $high) / 2.0}] {west_strip voice_channel mix_channel east_strip}]
}

set crossings [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] > 50} continue
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$iterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        } elseif {[dict exists $cluster_of $inst]} {
            lappend points [dict get $cluster_point [dict get $cluster_of $inst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set points [lsort -unique $points]
    if {[llength $points] < 2} continue
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach cut $cuts {
        lassign $cut kind name position channels
        set values [expr {$kind eq "row" ? $ys : $xs}]
        if {[tcl::mathfunc::min {*}$values] >= $position || [tcl::mathfunc::max {*}$values] <= $position} continue
        set nearest ""
        set distance Inf
        foreach channel $channels {
            lassign [box_centre [part_box $channel]] cx cy
            set gap [expr {$kind eq "row" ? abs($cx - $mean_x) : abs($cy - $mean_y)}]
            if {$gap < $distance} {
                set distance $gap
                set nearest $channel
            }
        }
        dict incr crossings "$name $nearest"
    }
}

# Tracks: met3 (0.68 um) across the center column, met2 (0.46 um) and met4 (0.92 um) across a row.
# Wires may cross the halos, which keep out only cells, so a channel's span includes them.
out ""
out [format "%-8s %-22s %8s %8s %8s" cut channel nets tracks use_pct]
foreach cut $cuts {
    lassign $cut kind name position channels
    set cut_nets 0
    set cut_tracks 0.0
    foreach channel $channels {
        lassign [part_box $channel] x1 y1 x2 y2
        if {$kind eq "row"} {
            set span [expr {$x2 - $x1 + ($channel in {voice_channel mix_channel} ? 2 * $region_halo : $region_halo)}]
            set tracks [expr {$span * (1.0 / 0.46 + 1.0 / 0.92)}]
        } else {
            set span [expr {$y2 - $y1 + ($channel in {center_channel_south center_channel_north} ? 2 * $region_halo : $region_halo)}]
            set tracks [expr {$span / 0.68}]
        }
        set nets [expr {[dict exists $crossings "$name $channel"] ? [dict get $crossings "$name $channel"] : 0}]
        set flag [expr {$nets > $tracks / 2.0 ? "  over half" : ""}]
        out [format "%-8s %-22s %8d %8.0f %8.1f%s" $name $channel $nets $tracks [expr {100.0 * $nets / $tracks}] $flag]
        set cut_nets [expr {$cut_nets + $nets}]
        set cut_tracks [expr {$cut_tracks + $tracks}]
    }
    out [format "%-8s %-22s %8d %8.0f %8.1f" $name "all channels" $cut_nets $cut_tracks [expr {100.0 * $cut_nets / $cut_tracks}]]
}
close $report
