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
set cells_before [llength [$block getInsts]]
set start [clock seconds]

# Take the SRAM clock pins off the clock ports' nets
# The tree builder would give the macros a shallow tree of their own and clock them well ahead of the
# registers, so each pin is hung on a register leaf after the tree is built.
set clock_nets {}
foreach port {core_clk fabric_clk} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net in $clock_nets} {
            lappend sram_clock_pins [list $iterm [[lindex [$net getBTerms] 0] getName]]
            $iterm disconnect
        }
    }
}
puts "Took [llength $sram_clock_pins] SRAM clock pins off the tree"

# Build the trees without non-default rules, which stop later repair (ODB-0445) and global routing (GRT-0183),
# and without dummy loads, whose cell the tree builder fails to find in the database with two corners read (CTS-0118)
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load
puts [format "Clock trees built in %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

# Port that a clock buffer's tree starts from, through buffers only
proc buffer_root {inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set inst [$other getInst]
            }
        }
        if {$inst eq ""} {
            return ""
        }
    }
    return ""
}

# Collect the leaf buffers of the ungated trees with their locations
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set root [buffer_root $inst]
    if {$root ne ""} {
        set box [$inst getBBox]
        lappend leaves [list $inst $root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {![llength $leaves]} {
    error "the tree builder left no leaf buffer named clkbuf_leaf_*"
}

# Hang each SRAM clock pin on the nearest leaf net of its own clock
set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_clock_pins {
    lassign $entry iterm port
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance Inf
    foreach leaf $leaves {
        lassign $leaf inst root leaf_x leaf_y
        if {$root ne $port} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer of $port for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect [[$best findITerm X] getNet]
    puts [format "Hung %s/%s on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Legalize the tree's buffers
detailed_placement -max_displacement {1500 400}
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
