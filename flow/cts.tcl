# Clock trees of narrows_ame

# Stage folder of the revision being built
set build_dir [expr {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" ? $::env(BUILD_DIR) : "build/rev_a"}]

read_db $build_dir/place/placed.odb
set stage_corners {slow fast}
source flow/common.tcl
read_constraints constraints/flow.sdc

# Estimate wires on the channel layers, route clocks on met3 and met4
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal met1-met4 -clock met3-met4

# Keep repair away from probe, power-domain, tri-state, latch, enable and clock-gate cells
set_dont_use [get_lib_cells {*/*probe* */*lpflow* */*einv* */*ebuf* */*dlclkp* */*dlx* */*dlr* */*edfx* */*sedf* */*fill* */*tap* */*decap*}]

# DETAIL_PADDING sites on each side of every cell in each legalization (0 by default; run a30 tried 1)
if {[info exists ::env(DETAIL_PADDING)] && $::env(DETAIL_PADDING) > 0} {
    set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
}
# Keep tie cells one site clear of their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0's npc stands 0.16 um inside its left edge over part of its height, so that a neighbour whose
# npc runs to the shared edge leaves a gap under the kit's 0.27 um (npc.2, run a27f's one DRC marker):
# keep one site clear on its left (scripts/check_npc_edges.py finds the masters in the kit's layouts)
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

file mkdir $build_dir/cts/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]
set start [clock seconds]

# Split a list of {iterm x y} into groups of at most size entries and at most span across
proc split_sinks {sinks size span} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set count [expr {int(ceil([llength $sinks] / double($size)))}]
    if {$width + $height > $span} {
        set count [expr {max($count, 2)}]
    }
    if {$count < 2} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set cut [expr {round([llength $sorted] * ($count / 2) / double($count))}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
                [split_sinks [lrange $sorted $cut end] $size $span]]
}

# Split each clock gate into copies that drive at most 8 registers within 80 um, placed among them
# A slot's gate drives registers all over its cluster, and the tree below it cannot be balanced against the
# main tree. Each copy takes the place of a leaf buffer instead. The copies share the gate's enable and scan
# enable nets, whose fanout repair_design buffers below.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
    }
}
set gated_nets {}
foreach gate $clock_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        puts "Clock gate [$gate getName] drives nothing and is left alone"
        continue
    }
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {![llength $sinks]} {
        puts "Clock gate [$gate getName] drives no register and is left alone"
        continue
    }
    set copy 0
    foreach group [split_sinks $sinks 8 [expr {80 * $dbu}]] {
        set x [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        if {$copy == 0} {
            set inst $gate
            set net $gated_net
            $inst swapMaster $gate_master
        } else {
            set inst [odb::dbInst_create $block $gate_master [$gate getName]_$copy]
            set net [odb::dbNet_create $block [$gated_net getName]_$copy]
            $net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$inst findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        $inst setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend gated_nets $net
        incr copy
    }
}
puts "Split [llength $clock_gates] clock gates into [llength $gated_nets]"

# Leave the gated nets unbuffered
foreach net $gated_nets {
    cts::set_skip_clock_nets $net
}

# Drive the core clock from a buffer at its west pin
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clkbuf_pin_core_clk]
set pin_net [odb::dbNet_create $block core_clk_pin]
$pin_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $pin_net
}
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm X] connect $pin_net
$pin_buffer setLocation [expr {[[$block getCoreArea] xMin] + 2 * $dbu}] [expr {[$pin_box yMin] - 1360}]
$pin_buffer setPlacementStatus PLACED

# Build the trees without non-default rules, which stop later repair (ODB-0445) and global routing (GRT-0183),
# and without dummy loads, whose cell the tree builder fails to find in the database with two corners read (CTS-0118)
# Build one tree for registers, SRAMs and clock gates alike (-no_insertion_delay). Otherwise the builder puts
# the SRAMs and clock gates on a shallow tree of their own and lines it up with the register tree by chains of
# delay buffers across the macros, which left the fetch slots 0.6 ns late and the pipeline slots 0.9 ns early.
# Clock pins that the tree must reach
set clock_sinks {}
foreach iterm [$pin_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend clock_sinks $iterm
    }
}

clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load \
    -no_insertion_delay
puts [format "Clock trees built in %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

# Hang any clock pin that the tree builder left unconnected on the nearest leaf buffer
# On run a26's placement the builder dropped the clock pin of one gate copy (of 701) from its tree, which
# left two registers unclocked; the cause inside the builder was not found.
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [string match *core_clk* [$inst getName]]} {
        lappend leaf_buffers $inst
    }
}
set rehung 0
foreach iterm $clock_sinks {
    if {[$iterm getNet] ne "NULL"} continue
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set best 0
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "The tree builder left [[$iterm getInst] getName] unclocked and built no leaf buffer"
    }
    $iterm connect [[$nearest findITerm X] getNet]
    puts "The tree builder left [[$iterm getInst] getName]/[[$iterm getMTerm] getName] unconnected; hung on [$nearest getName], [expr {$best / $dbu}] um away"
    incr rehung
}
puts "Clock pins hung on a leaf after the tree: $rehung"

# Instance that drives a net, or an empty string where a port drives it or nothing does
proc driver_inst {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        return ""
    }
    return [$output getInst]
}

# Centre of an instance pin's instance in database units
proc pin_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# True for a core clock tree buffer or delay cell, by the names that the builder and this stage give them
proc tree_cell {inst} {
    set name [$inst getName]
    return [expr {([string match clkbuf_* $name] || [string match clkdly_* $name]) && [string match *core_clk* $name]}]
}

# Give each register or SRAM clock pin that the builder left on a branch net a leaf buffer of its own
# On run a26's placement the builder hung one multiplier register on a branch net 440 um from its driver, where
# its clock pin saw 0.46 ns of slew. The new leaf stands beside the branch driver and drives the long wire.
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set own_leaves 0
foreach inst [$block getInsts] {
    if {![tree_cell $inst]} continue
    set net [[$inst getFirstOutput] getNet]
    set branch 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[tree_cell $load]} {
            set branch 1
        } elseif {![string match *__sdlclkp_* [[$load getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {!$branch} continue
    foreach iterm $sinks {
        set leaf [odb::dbInst_create $block $leaf_master clkbuf_leaf_own_${own_leaves}_core_clk]
        set leaf_net [odb::dbNet_create $block clknet_leaf_own_${own_leaves}_core_clk]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $leaf_net
        $iterm disconnect
        $iterm connect $leaf_net
        $leaf setLocation {*}[$inst getLocation]
        $leaf setPlacementStatus PLACED
        puts "Gave [[$iterm getInst] getName]/[[$iterm getMTerm] getName] its own leaf on [$inst getName]'s branch"
        incr own_leaves
    }
}
puts "Clock pins given their own leaf: $own_leaves"

# Move each clock gate from its leaf buffer to the leaf's input net, so that the gate works as a leaf
set moved 0
foreach net $gated_nets {
    set gate_clock [[[$net getFirstOutput] getInst] findITerm CLK]
    set leaf [driver_inst [$gate_clock getNet]]
    if {$leaf eq "" || ![string match clkbuf_leaf_* [$leaf getName]]} continue
    set upper_net [[$leaf findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $upper_net
    incr moved
    set leaf_net [[$leaf findITerm X] getNet]
    if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
}
puts "Moved $moved clock gates up to their leaves' input nets"

# Share each branch net that drives leaves among copies of its driver, each with at most 12 loads within 300 um
# The raised gates add up to 92 loads to a branch net that the builder sized for 6 to 24 leaf buffers, which
# gave the fetch gates 1.0 ns of slew in run c1. A copy of the driver stands beside it on the same input net,
# so its loads stay at the leaves' depth and the net above gains no wire. Copies placed among their loads
# instead spread the nets above to 800 um, with 0.42 ns of slew (run c2 trials). A driver that stands more than
# 100 um off its own group is moved to it (the gain loader's gates were 500 um from theirs in run c2 trials).
proc leaf_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match *__sdlclkp_* [[$load getMaster] getName]]} {
            return 1
        }
        if {[tree_cell $load]} {
            foreach leaf_iterm [[[$load getFirstOutput] getNet] getITerms] {
                if {[$leaf_iterm isInputSignal] && ![tree_cell [$leaf_iterm getInst]]} {
                    return 1
                }
            }
        }
    }
    return 0
}
set clones 0
set moved_drivers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match *core_clk* [$inst getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {![leaf_parent $net]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[pin_xy $iterm]]
        }
    }
    set groups [split_sinks $loads 12 [expr {300 * $dbu}]]

    # Keep the group nearest the driver on it, and move the driver to that group's centre when it stands off
    lassign [pin_xy [$inst getFirstOutput]] driver_x driver_y
    set kept ""
    set best 0
    foreach group $groups {
        set x [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
        set y [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$kept eq "" || $distance < $best} {
            set kept $group
            set best $distance
            set kept_x $x
            set kept_y $y
        }
    }
    if {$best > 100 * $dbu} {
        $inst setLocation [expr {round($kept_x) - [[$inst getMaster] getWidth] / 2}] \
            [expr {round($kept_y) - [[$inst getMaster] getHeight] / 2}]
        incr moved_drivers
    }
    if {[llength $groups] < 2} continue

    # Give each other group a copy of the driver beside it
    set input_net [[$inst findITerm A] getNet]
    foreach group $groups {
        if {$group eq $kept} continue
        set clone [odb::dbInst_create $block [$inst getMaster] clkbuf_clone_${clones}_core_clk]
        set clone_net [odb::dbNet_create $block clknet_clone_${clones}_core_clk]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect $input_net
        [$clone findITerm X] connect $clone_net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation {*}[$inst getLocation]
        $clone setPlacementStatus PLACED
        incr clones
    }
    puts "Shared [llength $loads] loads of [$inst getName] among [llength $groups] drivers"
}
puts "Branch drivers copied: $clones, moved to their leaves: $moved_drivers"

# Fix the tree's cells in place once legalized
# Balancing legalizes every round, and cells that stay movable drift along the full rows beside the centre
# column's macros (up to 180 um in run c1) after they have been measured.
proc fix_tree_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[tree_cell $inst] || [string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}
detailed_placement -max_displacement {1500 400}
fix_tree_cells

# Clock input of a buffer or a clock gate
proc clock_input {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    return $input
}

# Clock arrival at the slow corner at an instance's output
proc clock_arrival {inst} {
    set output [$inst getFirstOutput]
    return [get_property [sta::find_pin [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
}

# Clock arrival at the slow corner at an instance pin
proc pin_arrival {iterm} {
    return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Mean clock arrival at the slow corner at the loads of an instance
proc sink_arrival {inst} {
    set total 0.0
    set count 0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set total [expr {$total + [pin_arrival $iterm]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# Worst slew at the slow corner at the loads of an instance
proc load_slew {inst} {
    set slew 0.0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
    }
    return $slew
}

# Collect the leaves: clock gates and the buffers that drive registers or SRAMs
set leaves {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
        lappend leaves $inst
    } elseif {[string match clkbuf_* [$inst getName]] && [string match *core_clk* [$inst getName]]} {
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {[$iterm isInputSignal] && ![tree_cell [$iterm getInst]]
                && ![string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
}

# Free area in bins of 20 um, with macros, their halos and hard blockages taken as full
set bin_size [expr {20 * $dbu}]
proc bin_key {x y} {
    return "[expr {$x / $::bin_size}],[expr {$y / $::bin_size}]"
}
proc fill_bins {x_min y_min x_max y_max} {
    for {set i [expr {$x_min / $::bin_size}]} {$i <= $x_max / $::bin_size} {incr i} {
        for {set j [expr {$y_min / $::bin_size}]} {$j <= $y_max / $::bin_size} {incr j} {
            dict set ::free_area $i,$j 0.0
        }
    }
}
set free_area {}
set core [$block getCoreArea]
for {set i [expr {[$core xMin] / $bin_size}]} {$i < [$core xMax] / $bin_size} {incr i} {
    for {set j [expr {[$core yMin] / $bin_size}]} {$j < [$core yMax] / $bin_size} {incr j} {
        dict set free_area $i,$j [expr {double($bin_size) * $bin_size}]
    }
}
set halo [expr {10 * $dbu}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        fill_bins [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        continue
    }
    set key [bin_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[dict exists $free_area $key]} {
        dict set free_area $key [expr {[dict get $free_area $key] - double([$box getDX]) * [$box getDY]}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    fill_bins [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# CTS_ROOM_RESERVE (0 by default): the part of a bin that must stay free when delay cells and their leaf
# move into it (run a31 tried 0.3); with 0, a bin needs room for twice their area
set room_reserve [expr {[info exists ::env(CTS_ROOM_RESERVE)] ? $::env(CTS_ROOM_RESERVE) : 0}]
# CTS_SPOT_RESERVE (0 by default): the same, only for the bins whose centres lie in SPOT_WINDOWS (um),
# where run a29's router stalled; run a32 tries 0.4 there and none elsewhere
set spot_reserve [expr {[info exists ::env(CTS_SPOT_RESERVE)] ? $::env(CTS_SPOT_RESERVE) : 0}]
set spot_bins {}
if {$spot_reserve > 0} {
    set spot_windows [expr {[info exists ::env(SPOT_WINDOWS)] ? $::env(SPOT_WINDOWS) : {}}]
    foreach {x1 y1 x2 y2} $spot_windows {
        dict for {key free} $free_area {
            lassign [split $key ,] i j
            set center_x [expr {($i + 0.5) * $bin_size / double($dbu)}]
            set center_y [expr {($j + 0.5) * $bin_size / double($dbu)}]
            if {$center_x >= $x1 && $center_x <= $x2 && $center_y >= $y1 && $center_y <= $y2} {
                dict set spot_bins $key 1
            }
        }
    }
    puts "[dict size $spot_bins] bins of 20 um keep $spot_reserve of their area free for the tree's cells"
}
# Centre of the nearest bin within reach bins that has room for twice the given area, or nothing
proc find_room {x y area reach} {
    set best ""
    set best_distance 0
    set i0 [expr {$x / $::bin_size}]
    set j0 [expr {$y / $::bin_size}]
    for {set i [expr {$i0 - $reach}]} {$i <= $i0 + $reach} {incr i} {
        for {set j [expr {$j0 - $reach}]} {$j <= $j0 + $reach} {incr j} {
            if {![dict exists $::free_area $i,$j]} continue
            if {[dict exists $::spot_bins $i,$j]} {
                # Keep spot_reserve of a spot's bin free after the cells go in
                if {[dict get $::free_area $i,$j] - $area < $::spot_reserve * $::bin_size * $::bin_size} continue
            } elseif {$::room_reserve > 0} {
                # Keep room_reserve of the bin free after the cells go in
                if {[dict get $::free_area $i,$j] - $area < $::room_reserve * $::bin_size * $::bin_size} continue
            } elseif {[dict get $::free_area $i,$j] < 2 * $area} {
                continue
            }
            set center_x [expr {$i * $::bin_size + $::bin_size / 2}]
            set center_y [expr {$j * $::bin_size + $::bin_size / 2}]
            set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $center_x $center_y $i,$j]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best center_x center_y key
    dict set ::free_area $key [expr {[dict get $::free_area $key] - $area}]
    if {[bin_key $x $y] eq $key} {
        return [list $x $y]
    }
    return [list $center_x $center_y]
}

# Kind of a leaf, clock gate or buffer
proc leaf_kind {leaf} {
    return [expr {[string match *__sdlclkp_* [[$leaf getMaster] getName]] ? "gate" : "buffer"}]
}

# Delay cells in front of a leaf, from the branch net down
proc delay_chain {leaf} {
    set chain {}
    set driver [driver_inst [[clock_input $leaf] getNet]]
    while {$driver ne "" && [string match clkdly_* [$driver getName]]} {
        set chain [linsert $chain 0 $driver]
        set driver [driver_inst [[$driver findITerm A] getNet]]
    }
    return $chain
}

# Delay the early leaves to the latest one with a short chain of delay cells in front of each
# Each chain's delay is taken as the median that it added in front of the leaves of the previous round, delay
# cells and slower leaf input together, because a delay cell's slow output edge also slows the leaf. In run c1
# fixed figures overshot by up to 0.4 ns. No single cell of the kit delays by 0.56 to 0.87 ns, so two-cell
# chains fill that range.
set chains {
    {sky130_fd_sc_hd__clkbuf_2} 0.20
    {sky130_fd_sc_hd__dlymetal6s2s_1} 0.26
    {sky130_fd_sc_hd__clkdlybuf4s18_2} 0.35
    {sky130_fd_sc_hd__clkdlybuf4s15_2} 0.37
    {sky130_fd_sc_hd__dlymetal6s4s_1} 0.42
    {sky130_fd_sc_hd__dlygate4sd1_1} 0.45
    {sky130_fd_sc_hd__clkdlybuf4s25_2} 0.50
    {sky130_fd_sc_hd__clkdlybuf4s25_1} 0.53
    {sky130_fd_sc_hd__dlymetal6s6s_1} 0.55
    {sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkbuf_2} 0.60
    {sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__dlymetal6s2s_1} 0.66
    {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2} 0.73
    {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__dlymetal6s2s_1} 0.79
    {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_2} 0.85
    {sky130_fd_sc_hd__clkdlybuf4s50_1} 0.90
    {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkbuf_2} 1.10
    {sky130_fd_sc_hd__dlygate4sd3_1} 1.19
    {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlymetal6s4s_1} 1.31
    {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1} 1.43
}
set chain_delays [dict create buffer $chains gate $chains]
set smaller {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2
}
set larger [lreverse $smaller]
estimate_parasitics -placement
set own_delay {}
set arrivals {}
set leaf_report [open $build_dir/cts/reports/leaves.rpt w]
puts $leaf_report [format "%-60s %-28s %8s %8s %9s" leaf master x_um y_um arrival]
foreach leaf $leaves {
    set arrival [sink_arrival $leaf]
    lappend arrivals $arrival
    dict set own_delay $leaf [expr {$arrival - [pin_arrival [clock_input $leaf]]}]
    lassign [$leaf getLocation] x y
    puts $leaf_report [format "%-60s %-28s %8.1f %8.1f %9.3f" [$leaf getName] [[$leaf getMaster] getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] $arrival]
}
close $leaf_report
set target [tcl::mathfunc::max {*}$arrivals]
puts [format "Leaves before balancing: %d, sinks from %.3f to %.3f ns" [llength $leaves] [tcl::mathfunc::min {*}$arrivals] $target]
set strong_chains {
    {sky130_fd_sc_hd__clkbuf_8} 0.21
    {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8} 0.42
    {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8} 0.63
}
dict for {leaf_kind table} $chain_delays {
    dict set chain_delays $leaf_kind [dict merge $table $strong_chains]
}
set cramped {}
set tolerance 0.04
set delays 0
set moved_leaves 0
set change_count {}
for {set round 1} {$round <= 8} {incr round} {

    # Measure what each chain added in front of its leaf, apart for gates and buffers, because a chain in
    # front of a clock gate adds up to 0.06 ns less than in front of a buffer (run c3)
    set added {}
    foreach leaf $leaves {
        set chain [delay_chain $leaf]
        if {![llength $chain]} continue
        dict lappend added [list [leaf_kind $leaf] [lmap cell $chain {[$cell getMaster] getName}]] \
            [expr {[sink_arrival $leaf] - [pin_arrival [[lindex $chain 0] findITerm A]] - [dict get $own_delay $leaf]}]
    }
    foreach {key values} $added {
        lassign $key leaf_kind kind
        if {[llength $values] >= 3 && [dict exists $chain_delays $leaf_kind $kind]} {
            dict set chain_delays $leaf_kind $kind [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
        }
    }

    # Choose one change for each leaf outside the tolerance, at most six for a leaf over all rounds
    set changes {}
    foreach leaf $leaves {
        set gap [expr {$target - [sink_arrival $leaf]}]
        set master [[$leaf getMaster] getName]
        if {[dict exists $larger $master] && [load_slew $leaf] > 0.16} {
            lappend changes [list resize $leaf [dict get $larger $master]]
            continue
        }
        if {abs($gap) <= $tolerance} continue
        if {[dict exists $change_count $leaf] && [dict get $change_count $leaf] >= 6} continue
        dict incr change_count $leaf
        set chain [delay_chain $leaf]
        set kind [lmap cell $chain {[$cell getMaster] getName}]
        set chains [dict get $chain_delays [leaf_kind $leaf]]
        set strong [dict exists $cramped $leaf]
        set chains [dict filter $chains script {option delay} {expr {($option in [dict keys $strong_chains]) == $strong}}]
        set need $gap
        if {[llength $kind]} {
            if {![dict exists $chains $kind]} {
                # A chain that this stage no longer offers is rebuilt from nothing
                set need [expr {$gap + [sink_arrival $leaf] - [pin_arrival [[lindex $chain 0] findITerm A]] - [dict get $own_delay $leaf]}]
            } else {
                set need [expr {[dict get $chains $kind] + $gap}]
            }
        }
        # Prefer a chain of the present length, which is resized in place, unless another lands 0.05 ns nearer
        set chosen {}
        set error [expr {abs($need) + ([llength $kind] ? 0.05 : 0.0)}]
        foreach {option delay} $chains {
            set option_error [expr {abs($delay - $need) + ([llength $kind] && [llength $option] != [llength $kind] ? 0.05 : 0.0)}]
            if {$option_error < $error} {
                set chosen $option
                set error $option_error
            }
        }
        if {$chosen eq $kind || $error >= abs($gap) - 0.01} {
            # Take a gap below the shortest chain up with a smaller leaf, and a late leaf with a larger one
            if {$gap > 0 && [dict exists $smaller $master] && [load_slew $leaf] < 0.11} {
                lappend changes [list resize $leaf [dict get $smaller $master]]
            } elseif {$gap < 0 && [dict exists $larger $master]} {
                lappend changes [list resize $leaf [dict get $larger $master]]
            }
            continue
        }
        lappend changes [list chain $leaf $chosen [expr {[llength $chosen] ? [dict get $chains $chosen] : 0.0}]]
    }

    # Apply the changes, letting the legalizer move only new and resized cells
    foreach change $changes {
        lassign $change action inst cells
        if {$action eq "resize"} {
            $inst setPlacementStatus PLACED
            $inst swapMaster [[ord::get_db] findMaster $cells]
            continue
        }
        set input [clock_input $inst]
        set chain [delay_chain $inst]

        # Resize a chain of the same length in place, because a rebuilt one lands elsewhere in a full row
        if {[llength $chain] == [llength $cells]} {
            foreach cell $chain master $cells {
                if {[[$cell getMaster] getName] ne $master} {
                    $cell setPlacementStatus PLACED
                    $cell swapMaster [[ord::get_db] findMaster $master]
                }
            }
            continue
        }
        if {[llength $chain]} {
            set branch_net [[[lindex $chain 0] findITerm A] getNet]
            $input disconnect
            $input connect $branch_net
            foreach cell $chain {
                set cell_net [[$cell findITerm X] getNet]
                [$cell findITerm A] disconnect
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $cell_net
            }
        }

        # Place the chain beside its leaf, and move both to the nearest bin with room where the leaf has none
        # A weak delay cell that the legalizer pushed 100 to 200 um along a full row beside the centre column's
        # macros delayed its leaf by up to 1.7 ns instead of 0.5 ns (run c2 trials). The leaf drives the longer
        # wire instead.
        set area 0.0
        foreach cell [concat $cells [list [[$inst getMaster] getName]]] {
            set master [[ord::get_db] findMaster $cell]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        lassign [$inst getLocation] leaf_x leaf_y
        set room [list $leaf_x $leaf_y]
        if {[llength $cells]} {
            set room [find_room $leaf_x $leaf_y $area 8]
        }
        if {$room eq ""} {
            # Take a leaf in the full rows beside the centre column's row channel into the nearest channel
            set room [find_room $leaf_x $leaf_y $area 20]
        }
        if {$room eq ""} {
            # Build a leaf without room nearby from clock buffers, which drive the long wires to wherever the
            # legalizer puts them
            dict set cramped $inst 1
            set cells [lindex $strong_chains [expr {2 * min(2, max(0, round([lindex $change 3] / 0.21) - 1))}]]
        } elseif {[lindex $room 0] != $leaf_x || [lindex $room 1] != $leaf_y} {
            $inst setPlacementStatus PLACED
            $inst setLocation {*}$room
            incr moved_leaves
        }
        foreach cell $cells {
            set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkdly_${delays}_core_clk]
            set net [odb::dbNet_create $block clkdlynet_${delays}_core_clk]
            $net setSigType CLOCK
            [$delay_cell findITerm A] connect [$input getNet]
            [$delay_cell findITerm X] connect $net
            $input disconnect
            $input connect $net
            $delay_cell setLocation {*}[$inst getLocation]
            $delay_cell setPlacementStatus PLACED
            incr delays
        }
    }
    if {[llength $changes]} {
        detailed_placement -max_displacement {1500 400}
        fix_tree_cells
    }
    estimate_parasitics -placement
    set arrivals [lmap leaf $leaves {sink_arrival $leaf}]
    puts [format "Balancing round %d: %d changes, sinks from %.3f to %.3f ns against %.3f ns" $round \
        [llength $changes] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
    if {![llength $changes]} break
}
puts "Leaves moved to room for their delay cells: $moved_leaves"
foreach leaf_kind {buffer gate} {
    puts "Delay chains before a $leaf_kind: [join [lmap {kind delay} [dict get $chain_delays $leaf_kind] {format {%s %.3f} [join [lmap cell $kind {string range $cell 17 end}] +] $delay}] {, }]"
}

# Legalize the delay cells, then fix the trees' cells in place
# Repair fills the register rows along the center column's macros, and legalization after it moved leaf
# buffers and their delay cells there by up to 150 um, which made those registers 0.7 ns late.
detailed_placement -max_displacement {1500 400}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]] || [string match clkdly_* [$inst getName]]
        || [string match *__sdlclkp_* $master]} {
        $inst setPlacementStatus FIRM
    }
}
set tree_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "Clock trees added $tree_buffers cells"

# Read the constraints again, so that port budgets count from the propagated mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Before timing repair"
report_corners $build_dir/cts/reports/tree.rpt

# Stop here for a quick look at the tree when CTS_TREE_ONLY is set
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY) eq "1"} {
    write_db $build_dir/cts/tree.odb
    puts "Stopped after the tree (CTS_TREE_ONLY), tree written to $build_dir/cts/tree.odb"
    exit
}

# Repair slew, capacitance and fanout with the trees in place
repair_design

# Repair setup, then hold with 50 ps to spare in both modes at every corner
# Setup repair stops after 2,000 moves, because a netlist that misses the period by nanoseconds keeps
# it busy for hours once the worst path stops improving.
set start [clock seconds]
repair_timing -setup -max_iterations 2000 -verbose
puts [format "Setup repair took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
set start [clock seconds]
source flow/hold.tcl
repair_hold_in_both_modes -out $build_dir/cts/hold
puts [format "Hold repair took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

# Move buffers whose nets jump a macro beside it, then legalize the repair
source flow/detours.tcl
legalize_without_jumps
optimize_mirroring
check_placement -verbose
check_supplies
write_db $build_dir/cts/cts.odb

# Report timing at both corners
estimate_parasitics -placement
puts "After timing repair"
report_corners $build_dir/cts/reports/corners.rpt
report_cts -out_file $build_dir/cts/reports/cts.rpt
set timing_report $build_dir/cts/reports/timing.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew capacitance fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_unit_slack $build_dir/cts/reports/units.rpt
puts "Clock trees and repair added [expr {[llength [$block getInsts]] - $cells_before}] cells, $tree_buffers of them in the trees"
report_design_area
