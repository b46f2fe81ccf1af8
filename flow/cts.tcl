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

# Keep tie cells one site clear of their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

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
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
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
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load \
    -no_insertion_delay
puts [format "Clock trees built in %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

# Move each clock gate from its leaf buffer to the leaf's input net, so that the gate works as a leaf
set moved 0
foreach net $gated_nets {
    set gate_clock [[[$net getFirstOutput] getInst] findITerm CLK]
    set leaf [[[$gate_clock getNet] getFirstOutput] getInst]
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    $gate_clock disconnect
    $gate_clock connect [[$leaf findITerm A] getNet]
    incr moved
    set leaf_net [[$leaf findITerm X] getNet]
    if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
}
puts "Moved $moved clock gates up to their leaves' input nets"

# Legalize the tree's buffers
detailed_placement -max_displacement {1500 400}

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

# Delay the core clock's early leaves (clock gates and the buffers that drive registers or SRAMs) to the
# latest one: a delay cell in front for a large gap, a smaller leaf cell for a small one, and a step back for
# a leaf that ends late
# Each round changes every leaf from one timing update, so a step can overshoot and is taken back in the next
# round. A smaller leaf cell is taken back when the slew at its loads exceeds 0.16 ns at the slow corner, which
# keeps the pins it drives under 0.15 ns at the typical corner on the global routes as well.
set leaves {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
        lappend leaves $inst
    } elseif {[string match clkbuf_* [$inst getName]] && [string match *core_clk* [$inst getName]]} {
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {[$iterm isInputSignal] && ![string match *__clkbuf_* [[[$iterm getInst] getMaster] getName]]
                && ![string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
}
set delay_cells {
    sky130_fd_sc_hd__clkbuf_2 0.31
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.50
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.65
    sky130_fd_sc_hd__clkdlybuf4s50_1 1.00
}
set smaller {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2
}
set larger [lreverse $smaller]
estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[lmap leaf $leaves {clock_arrival $leaf}]]
set delays 0
for {set round 1} {$round <= 6} {incr round} {
    set changes {}
    foreach leaf $leaves {
        set gap [expr {$target - [clock_arrival $leaf]}]
        set master [[$leaf getMaster] getName]
        set driver [[[[clock_input $leaf] getNet] getFirstOutput] getInst]
        if {[dict exists $larger $master] && [load_slew $leaf] > 0.16} {
            lappend changes [list resize $leaf [dict get $larger $master]]
        } elseif {$gap >= 0.31} {
            foreach {cell delay} $delay_cells {
                if {$delay <= $gap} {
                    set chosen $cell
                }
            }
            lappend changes [list insert $leaf $chosen]
        } elseif {$gap >= 0.05 && [dict exists $smaller $master] && [load_slew $leaf] < 0.11} {
            lappend changes [list resize $leaf [dict get $smaller $master]]
        } elseif {$gap < -0.03 && [string match clkdly_* [$driver getName]]} {
            set cells [dict keys $delay_cells]
            set index [lsearch -exact $cells [[$driver getMaster] getName]]
            if {$index > 0} {
                lappend changes [list resize $driver [lindex $cells [expr {$index - 1}]]]
            } else {
                lappend changes [list remove $driver {}]
            }
        } elseif {$gap < -0.03 && [dict exists $larger $master]} {
            lappend changes [list resize $leaf [dict get $larger $master]]
        }
    }
    foreach change $changes {
        lassign $change action inst cell
        if {$action eq "resize"} {
            $inst swapMaster [[ord::get_db] findMaster $cell]
        } elseif {$action eq "insert"} {
            set input [clock_input $inst]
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
        } else {
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst findITerm X] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
        }
    }
    estimate_parasitics -placement
    set arrivals [lmap leaf $leaves {clock_arrival $leaf}]
    puts [format "Balancing round %d: %d changes, leaves from %.3f to %.3f ns against %.3f ns" $round \
        [llength $changes] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
    if {![llength $changes]} break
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
