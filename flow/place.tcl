# Placement of narrows_ame

# Stage folder of the revision being built
set build_dir [expr {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" ? $::env(BUILD_DIR) : "build/rev_a"}]

set step $::env(PLACE_STEP)
if {$step eq "global"} {
    read_db $build_dir/pdn/pdn.odb
} else {
    read_db $build_dir/place/global.odb
}
source flow/common.tcl
source flow/regions.tcl
source flow/scan.tcl
if {$step eq "global"} {
    read_constraints constraints/func.sdc
} else {
    read_constraints constraints/flow.sdc
}

# Estimate wires on the channel layers, route signals on met1 to met4 only
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal met1-met4 -clock met3-met4

# Keep repair away from probe, power-domain, tri-state, latch, enable and clock-gate cells
set_dont_use [get_lib_cells {*/*probe* */*lpflow* */*einv* */*ebuf* */*dlclkp* */*dlx* */*dlr* */*edfx* */*sedf* */*fill* */*tap* */*decap*}]

# DETAIL_PADDING sites on each side of every cell in each legalization (0 by default; run a30 tried 1)
if {[env_or DETAIL_PADDING 0]} {
    set_placement_padding -global -left [env_or DETAIL_PADDING 0] -right [env_or DETAIL_PADDING 0]
}
# Keep tie cells one site clear of their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0's npc stands 0.16 um inside its left edge over part of its height, so that a neighbour whose
# npc runs to the shared edge leaves a gap under the kit's 0.27 um (npc.2, run a27f's one DRC marker):
# keep one site clear on its left (scripts/check_npc_edges.py finds the masters in the kit's layouts)
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

file mkdir $build_dir/place/reports

if {$step eq "global"} {
    # Place timing-driven at a density above the design's own (0.60 with padding), so that connected
    # cells can gather, yet low enough that no region passes 60% of real cell area.
    # At 0.55 the placer had to spread every unit evenly over the channels (run record First placement).
    # Keep the placer's trial buffering virtual, so that only repair_design adds buffers, and reweight
    # nets once, late, because each reweighting rebuffers every net of the design.
    # CI places without timing (PLACE_TIMING=0) to stay near its time budget, since its checks do not
    # depend on where timing pulls the cells.
    set density [env_or PLACE_DENSITY 0.65]
    set placer_args [list -density $density -pad_left 1 -pad_right 1]
    if {![info exists ::env(PLACE_TIMING)] || $::env(PLACE_TIMING)} {
        lappend placer_args -timing_driven -keep_resize_below_overflow 0 -timing_driven_net_reweight_overflow {30}
    }
    if {[env_or PLACE_ROUTABILITY 0]} {
        lappend placer_args -routability_driven
    }

    # SPOT_WINDOWS (empty by default): boxes in um, x1 y1 x2 y2 each, where SPOT_DENSITY (percent) caps
    # the global placer's density with partial blockages, which are dropped after it with the others.
    # Run a29's detailed route stalled in two such spots, whose rows were 87% and 98% full after the
    # clock trees (record "Runs a29 and b05"); run a32 tries it.
    set spot_windows [env_or SPOT_WINDOWS {}]
    if {[llength $spot_windows] % 4} {
        error "SPOT_WINDOWS needs four numbers a box: $spot_windows"
    }
    if {[env_or SPOT_DENSITY 0] > 0} {
        foreach {x1 y1 x2 y2} $spot_windows {
            create_blockage -region [list $x1 $y1 $x2 $y2] -max_density [env_or SPOT_DENSITY 0]
            puts "Spot window $x1 $y1 $x2 $y2 capped at [env_or SPOT_DENSITY 0]% for global placement"
        }
    }

    global_placement {*}$placer_args

    # Drop the partial blockages over the west row channels, which bind the global placer only;
    # legalization counts the taps under them as out of their rows (2,124 in run b02)
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
            odb::dbBlockage_destroy $blockage
        }
    }

    # With PLACE_CAPTURE_LIMIT set (um; revision A's default 150, from run a33, off for revision B),
    # move each SRAM capture register that global placement left farther than that from its dout pin
    # to the macro edge beside it, before the chains are stitched by place, so that repair buffers the
    # register's output net, which has a whole period, instead of the half-period net from the pin
    # (record "Runs a32-eco1 and b06"; run a33's routed setup in the flow's extraction, -0.320 ns on
    # 17 endpoints, against run a32's -0.701 ns on 39)
    if {[env_or PLACE_CAPTURE_LIMIT ""] ne ""} {
        source flow/capture.tcl
        move_capture_registers [env_or PLACE_CAPTURE_LIMIT ""] $::region_halo \
            $build_dir/place/reports/capture.rpt
    }

    # Stitch the scan chains by placement and drive the scan enables
    stitch_scan_chains
    connect_scan_enable
    check_supplies -floorplanning
    write_db $build_dir/place/global.odb
    report_regions $build_dir/place/reports/global_regions.rpt
    exit
}

# Buffer every port, the scan controls too, which case analysis hides from buffer_ports
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {scan_mode scan_en} {
    set net [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_4 \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Repair slew, capacitance and fanout, then setup within 1,000 moves with estimated wires
estimate_parasitics -placement
repair_design
repair_timing -setup -max_iterations 1000

# Move buffers whose nets jump a macro beside it, where their wires will run, and legalize, reaching
# far enough to take cells out of the center column's blocked row channels, where global placement
# and wire buffers leave some (136 cells failed at the default reach in run a19)
source flow/detours.tcl
legalize_without_jumps
optimize_mirroring
check_placement -verbose
check_supplies
write_db $build_dir/place/placed.odb

# Report timing at the slow corner
estimate_parasitics -placement
set timing_report $build_dir/place/reports/timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_slack $build_dir/place/reports/slack.rpt
report_unit_slack $build_dir/place/reports/units.rpt
report_regions $build_dir/place/reports/regions.rpt
report_design_area
