# Useful skew on a routed database: later clocks for the early leaves that capture failing setup paths
#
# On run a33's routed layout sign-off's worst path, u_core.u_pipeline.u_equalizer.mean[20] to
# table_slope[13] (-0.538 ns at the slow corner), lost 0.67 ns to the skew between the tree's halves:
# its capture leaf, clknet_leaf_508, arrived at 3.80 ns and its launch leaf at 4.47 ns. The ECO's
# repair stopped at -0.195 ns on that endpoint in its own estimate. Paths launched from the registers
# of leaf 508 had 7.1 ns of setup slack and paths into them 1.39 ns of hold slack at the fast corner.
#
# Every core clock leaf (a clkbuf_* tree cell that drives register or SRAM clock pins) that clocks a
# failing setup endpoint, and whose driver is fed by one of the clock-tree stage's delay cells
# (clkdly_*), gets that delay cell swapped for a slower master of the same list that the stage's
# balancing uses. Masters are tried from the present one upward, each measured by the static timer
# with the parasitics that the caller loaded (the swapped cell's own nets keep their extraction), and
# the first that reaches the needed delay is kept, else the slowest that passes all of:
#  - the leaf's mean clock arrival stays within `over_latest` ns (0.1) above the latest leaf's mean
#    arrival before the step, so that the tree's insertion delay and its spread grow by 0.1 ns at most
#    (run a33's routed tree had 0.211 ns of skew and 0.284 ns of insertion delay left under the
#    plan's budgets in the target check)
#  - paths launched from the leaf's registers keep `launch_margin` ns of setup slack
#  - paths into the leaf's registers keep `hold_margin` ns of hold slack at every loaded corner
# Where the slowest single master falls short of the need, a second delay cell goes between the
# delay cell and the leaf, beside the leaf, chosen the same way. Nothing else changes, and the
# swapped and added cells are left PLACED for the caller's legalization. The report lists each leaf, its delay cell's masters and the figures.

# Mean clock arrival at the loads of an instance, from the static timer (worst corner)
proc skew_load_arrival {inst} {
    set total 0.0
    set count 0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# Driving instance of a net, or "" when none
proc skew_net_driver {net} {
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Worst slack of a list of paths, or a large number when there is none
proc skew_worst_slack {paths} {
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set ::skew_cells 0
proc delay_capture_leaves {report {launch_margin 0.3} {hold_margin 0.08} {need_margin 0.1} {over_latest 0.1}} {
    set block [ord::get_db_block]
    set masters {
        sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__clkdlybuf4s18_2
        sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlygate4sd1_1
        sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__dlymetal6s6s_1
        sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd3_1
    }
    # Leaves: tree cells whose output net has a load that is not a tree cell
    set leaves {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] || ![string match *core_clk* $name]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [[$iterm getInst] getName]
            if {!([string match clkbuf_* $load] || [string match clkdly_* $load] || [string match ANTENNA_* $load])} {
                lappend leaves $inst
                break
            }
        }
    }
    set latest 0.0
    foreach leaf $leaves {
        set latest [expr {max($latest, [skew_load_arrival $leaf])}]
    }
    # Failing setup endpoints, grouped by the leaf that clocks them
    set failing [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
    set needs [dict create]
    foreach path $failing {
        set inst [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]
        set clock_pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock_pin $iterm
                break
            }
        }
        if {$clock_pin eq ""} continue
        set leaf [skew_net_driver [$clock_pin getNet]]
        if {$leaf eq ""} continue
        set slack [get_property $path slack]
        if {![dict exists $needs [$leaf getName]] || $slack < [dict get $needs [$leaf getName]]} {
            dict set needs [$leaf getName] $slack
        }
    }
    set lines {}
    set swapped 0
    foreach {leaf_name worst} [lsort -stride 2 -index 1 -real $needs] {
        set leaf [$block findInst $leaf_name]
        if {![string match clkbuf_* $leaf_name] || ![string match *core_clk* $leaf_name]} {
            lappend lines [format "%-36s worst %7.3f ns: not a tree leaf, left" $leaf_name $worst]
            continue
        }
        set cell [skew_net_driver [[$leaf findITerm A] getNet]]
        if {$cell eq "" || ![string match clkdly_* [$cell getName]]} {
            lappend lines [format "%-36s worst %7.3f ns: no delay cell above, left" $leaf_name $worst]
            continue
        }
        set original [[$cell getMaster] getName]
        set start [lsearch -exact $masters $original]
        if {$start < 0} {
            lappend lines [format "%-36s worst %7.3f ns: delay cell %s (%s) not in the list, left" $leaf_name $worst [$cell getName] $original]
            continue
        }
        # The leaf's loads as timer objects, found through its net (instance names hold brackets)
        set leaf_net [get_nets -of_objects [sta::find_pin $leaf_name/X]]
        set cells {}
        foreach pin [get_pins -of_objects $leaf_net -filter direction==input] {
            set load [get_cells -of_objects $pin]
            if {![string match ANTENNA_* [get_full_name $load]]} {
                lappend cells $load
            }
        }
        set need [expr {-$worst + $need_margin}]
        set arrival [skew_load_arrival $leaf]
        set launch [skew_worst_slack [find_timing_paths -from $cells -path_delay max -group_path_count 1]]
        set hold [skew_worst_slack [find_timing_paths -to $cells -path_delay min -group_path_count 1]]
        set kept $original
        set kept_figures [list 0.0 $launch $hold]
        foreach master [lrange $masters [expr {$start + 1}] end] {
            replace_cell [$cell getName] [lindex [get_lib_cells */$master] 0]
            set delay [expr {[skew_load_arrival $leaf] - $arrival}]
            set new_launch [skew_worst_slack [find_timing_paths -from $cells -path_delay max -group_path_count 1]]
            set new_hold [skew_worst_slack [find_timing_paths -to $cells -path_delay min -group_path_count 1]]
            if {$arrival + $delay > $latest + $over_latest || $new_launch < $launch_margin || $new_hold < min($hold_margin, $hold)} {
                break
            }
            set kept $master
            set kept_figures [list $delay $new_launch $new_hold]
            if {$delay >= $need} break
        }
        replace_cell [$cell getName] [lindex [get_lib_cells */$kept] 0]
        # Short of the need, a second delay cell between the delay cell and the leaf, as in the
        # clock-tree stage's two-cell chains: no single master lies between 0.55 and 0.90 ns
        set added ""
        if {[lindex $kept_figures 0] < $need} {
            set chain_net [[$leaf findITerm A] getNet]
            set trial [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters 0]] clkdly_skew_${::skew_cells}_core_clk]
            set trial_net [odb::dbNet_create $block clkdlynet_skew_${::skew_cells}_core_clk]
            $trial_net setSigType CLOCK
            [$leaf findITerm A] disconnect
            [$trial findITerm A] connect $chain_net
            [$trial findITerm X] connect $trial_net
            [$leaf findITerm A] connect $trial_net
            $trial setLocation {*}[$leaf getLocation]
            $trial setPlacementStatus PLACED
            set best ""
            foreach master [lrange $masters 0 5] {
                replace_cell [$trial getName] [lindex [get_lib_cells */$master] 0]
                set delay [expr {[skew_load_arrival $leaf] - $arrival}]
                set new_launch [skew_worst_slack [find_timing_paths -from $cells -path_delay max -group_path_count 1]]
                set new_hold [skew_worst_slack [find_timing_paths -to $cells -path_delay min -group_path_count 1]]
                if {$arrival + $delay > $latest + $over_latest || $new_launch < $launch_margin || $new_hold < min($hold_margin, $hold)} {
                    break
                }
                if {$delay > [lindex $kept_figures 0]} {
                    set best $master
                    set kept_figures [list $delay $new_launch $new_hold]
                }
                if {$delay >= $need} break
            }
            if {$best eq ""} {
                [$leaf findITerm A] disconnect
                [$trial findITerm A] disconnect
                [$trial findITerm X] disconnect
                odb::dbInst_destroy $trial
                odb::dbNet_destroy $trial_net
                [$leaf findITerm A] connect $chain_net
            } else {
                replace_cell [$trial getName] [lindex [get_lib_cells */$best] 0]
                set added $trial
                incr ::skew_cells
            }
        }
        lassign $kept_figures delay new_launch new_hold
        if {$kept ne $original} {
            $cell setPlacementStatus PLACED
            incr swapped
        }
        if {$added ne ""} {
            set kept "$kept+[string range [[$added getMaster] getName] 17 end]"
            incr swapped
        }
        lappend lines [format "%-36s worst %7.3f ns, arrival %.3f ns: %s %s -> %s, +%.3f ns (needed %.3f); launch-side setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" \
            $leaf_name $worst $arrival [$cell getName] [string range $original 17 end] [string range $kept 17 end] \
            $delay $need $launch $new_launch $hold $new_hold]
    }
    set handle [open $report w]
    puts $handle [format "Leaves that clock failing setup endpoints: %d; delay cells swapped: %d; latest leaf arrival %.3f ns" \
        [dict size $needs] $swapped $latest]
    foreach line $lines {
        puts $handle $line
    }
    close $handle
    puts "Useful skew: [dict size $needs] leaves clock failing setup endpoints; $swapped delay cells swapped ($report)"
    return $swapped
}
