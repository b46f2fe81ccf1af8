# Routing of narrows_ame

# Stage folder of the revision being built
set build_dir [expr {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" ? $::env(BUILD_DIR) : "build/rev_a"}]

set step $::env(ROUTE_STEP)
if {$step eq "global"} {
    # Bring the port registers into sign-off's window and take registers off the tree's branch nets
    # first, in a session of its own (flow/port_clock_edits.tcl), so that the detailed routes include
    # it: in run a27f both were left to the ECO, whose routing did not end (port skew 0.591 ns and one
    # clock pin at 294 ps at sign-off).
    # ROUTE_RESUME=repaired starts again from the database saved after repair on the global routes
    set resume [expr {[info exists ::env(ROUTE_RESUME)] ? $::env(ROUTE_RESUME) : ""}]
    if {$resume eq "repaired"} {
        read_db $build_dir/route/global_repaired.odb
    } elseif {[expr {[info exists ::env(ROUTE_PORT_CLOCKS)] ? $::env(ROUTE_PORT_CLOCKS) : 1}]} {
        file mkdir $build_dir/route
        exec openroad -no_init -no_splash -exit -log $build_dir/route/port_clocks.log \
            flow/port_clock_edits.tcl >@ stdout 2>@ stderr
        read_db $build_dir/route/port_clocks.odb
    } else {
        read_db $build_dir/cts/cts.odb
    }
} else {
    read_db $build_dir/route/global.odb
}
set stage_corners {slow fast}
source flow/common.tcl
source flow/regions.tcl
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]

# Route signals on met1 to met4 and clocks on met3 and met4, leaving met5 to the grid
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock [env_or CLOCK_LAYERS met3-met4]

# Reserve part of the lower layers' tracks for the detailed router's pin access
# A reserve of 0.45 and 0.35 on met1 and met2 left 42,212 of overflow in the channels, and 0.25
# and 0.2 left 18,889 (run record a15). On the floorplan by data flow 0.25 and 0.2 left 702 and 0.15
# and 0.15 left 221, while 50 congestion iterations instead of 15 left 776 (run a22, record a19 to
# a23). These values apply here only, so that the placer never saw them.
foreach layer {met1 met2 met3 met4} adjustment [env_or ROUTE_ADJUSTMENTS {0.15 0.15 0.1 0.1}] {
    set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $build_dir/route/reports
set block [ord::get_db_block]

# DETAIL_PADDING sites on each side of every cell in each legalization (0 by default; run a30 tried 1)
if {[env_or DETAIL_PADDING 0]} {
    set_placement_padding -global -left [env_or DETAIL_PADDING 0] -right [env_or DETAIL_PADDING 0]
}
# Keep tie cells one site clear of their neighbours when diodes are legalized
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0's npc stands 0.16 um inside its left edge over part of its height, so that a neighbour whose
# npc runs to the shared edge leaves a gap under the kit's 0.27 um (npc.2, run a27f's one DRC marker):
# keep one site clear on its left (scripts/check_npc_edges.py finds the masters in the kit's layouts)
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

if {$step eq "global"} {
    # Route globally, and stop on any overflow
    set start [clock seconds]
    set router_args {}
    if {[env_or ROUTE_CUGR 0]} {
        lappend router_args -use_cugr
    }
    if {[catch {global_route {*}$router_args -congestion_iterations [env_or ROUTE_CONGESTION_ITERATIONS 15] -allow_congestion -congestion_report_file $build_dir/route/reports/congestion.rpt -verbose} message]} {
        puts "Global routing overflows; markers are in $build_dir/route/reports/congestion.rpt"
        error $message
    }
    puts [format "Global routing took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
    write_guides $build_dir/route/route.guide

    # Report timing on the global routes
    estimate_parasitics -global_routing
    puts "After global routing"
    report_corners $build_dir/route/reports/global.rpt

    # Repair again with the global routes' parasitics, so that buffers and sizes follow the routed
    # paths and not the placement's straight lines, and route each legalization incrementally
    # Repair inside one incremental window had not ended after 45 minutes in run a20, because every
    # change rerouted its nets at once; the resizer estimates changed nets itself between windows.
    set_dont_use [get_lib_cells {*/*probe* */*lpflow* */*einv* */*ebuf* */*dlclkp* */*dlx* */*dlr* */*edfx* */*sedf* */*fill* */*tap* */*decap*}]
    if {[env_or ROUTE_REPAIR 1] && $resume ne "repaired"} {
        set start [clock seconds]
        repair_design
        source flow/detours.tcl
        move_jumping_buffers
        global_route -start_incremental
        detailed_placement -max_displacement {1500 400}
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        repair_timing -setup -max_iterations 1000 -verbose
        repair_timing -hold -hold_margin 0.05 -verbose
        move_jumping_buffers
        global_route -start_incremental
        detailed_placement -max_displacement {1500 400}
        global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/route/reports/congestion_repair.rpt
        puts [format "Repair on the global routes took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
        estimate_parasitics -global_routing
        puts "After repair on the global routes"
        report_corners $build_dir/route/reports/global_repaired.rpt
        write_db $build_dir/route/global_repaired.odb
    }

    # Repair antennas on the global routes, before detailed routing
    # Run a27f left them to a round after detailed routing: its legalizer put diodes up to hundreds of
    # um from their pins, and 542 of sign-off's 2,467 slew misses were diode pins on nets that the
    # round had made long (ANTENNA_636 at 2.72 ns), with no repair after. Here repair_design and hold
    # repair see the diodes. At global routing of run a11 the diodes made the router route 23,263
    # nets again through its overflow; the floorplan by data flow routes without overflow.
    if {[env_or ROUTE_ANTENNAS 1]} {
        source flow/antenna.tcl
        source flow/padding.tcl
        set start [clock seconds]
        global_route -start_incremental
        if {[loosen_padded_cells sky130_fd_sc_hd__and2_0]} {
            detailed_placement -max_displacement {1500 400}
        }
        global_route -end_incremental -allow_congestion
        check_placement -verbose
        set antenna_before [check_antennas]
        puts "$antenna_before nets break the antenna rule on the global routes"
        insert_diodes $build_dir/route/reports/diodes_global.json [env_or ROUTE_ANTENNA_ITERATIONS 3] 1
        set antenna_after [check_antennas -report_file $build_dir/route/reports/antenna_global.rpt]
        puts "$antenna_after nets break the antenna rule on the global routes after diodes"
        puts [format "Antenna repair on the global routes took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
    }

    # Repair slew and capacitance again, for the diodes' load, and hold in func and shift mode at
    # the slow, typical and fast corners with the margin that the clock-tree stage uses: run a27f's
    # sign-off missed hold by 0.025 ns at the fast corner and 0.018 ns at the typical corner, which
    # the flow's two corners do not include. Both run in the hold repair's own session, with wires
    # estimated from the placement, because this session's estimator refuses repair_design after the
    # diode edits (EST-0104, run a29).
    if {[env_or ROUTE_REPAIR 1]} {
        source flow/hold.tcl
        global_route -start_incremental
        repair_hold_in_both_modes -out $build_dir/route/hold -design 1
        detailed_placement -max_displacement {1500 400}
        source flow/antenna.tcl
        settle_placement
        global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/route/reports/congestion_final.rpt
        estimate_parasitics -global_routing
        puts "After antenna and hold repair on the global routes"
        report_corners $build_dir/route/reports/global_final.rpt
    }
    write_guides $build_dir/route/route.guide
    write_db $build_dir/route/global.odb
    exit
}

# Bound the router's repair iterations when ROUTE_ITERATIONS is set, for a first layout in bounded time
set iteration_args {}
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
    set iteration_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}

# A marker report every second iteration shows where a route that stops converging is stuck
# (run a29's first detailed route held 216 violations from its 15th iteration on, with no report).
# Route in detail on eight threads, the only step that runs on more than four, and save the routes
# Antenna repair and fill follow in flow/finish.tcl, so that a failure there keeps the routes: the
# routing of run a27 took 131 minutes and was lost when antenna repair failed after it.
if {![grt::have_routes]} {
    error "$build_dir/route/global.odb holds no global routes"
}
set_thread_count [env_or ROUTE_THREADS 8]
set start [clock seconds]
detailed_route {*}$iteration_args \
    -output_drc $build_dir/route/reports/drc.rpt -drc_report_iter_step 2 -verbose 1
puts [format "Detailed routing took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
write_db $build_dir/route/detailed.odb
