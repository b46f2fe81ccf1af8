# Antenna repair, fill and outputs of the routed narrows_ame

# Stage folder of the revision being built
set build_dir [expr {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" ? $::env(BUILD_DIR) : "build/rev_a"}]

read_db $build_dir/route/detailed.odb
set stage_corners {slow fast}
source flow/common.tcl
source flow/regions.tcl
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]

# Route signals on met1 to met4 and clocks on met3 and met4, with the routing stage's reserve
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock [env_or CLOCK_LAYERS met3-met4]
foreach layer {met1 met2 met3 met4} adjustment [env_or ROUTE_ADJUSTMENTS {0.15 0.15 0.1 0.1}] {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/route/reports
set block [ord::get_db_block]

# Keep tie cells one site clear of their neighbours when diodes are legalized
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0's npc stands 0.16 um inside its left edge over part of its height, so that a neighbour whose
# npc runs to the shared edge leaves a gap under the kit's 0.27 um (npc.2, run a27f's one DRC marker):
# keep one site clear on its left (scripts/check_npc_edges.py finds the masters in the kit's layouts)
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# Bound the router's repair iterations when ROUTE_ITERATIONS is set
set iteration_args {}
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
    set iteration_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}

source flow/antenna.tcl

# Repair antennas that the detailed routes left, and route again, once (ANTENNA_ROUNDS): the ECO's
# rounds repair the rest. Run a27f took 875 nets to 108 in one round (57 minutes with its routing).
set_thread_count [env_or ROUTE_THREADS 8]
for {set round 1} {$round <= [env_or ANTENNA_ROUNDS 1]} {incr round} {
    set violations [check_antennas]
    if {!$violations} break
    puts "Round $round: $violations nets break the antenna rule after detailed routing"
    insert_diodes $build_dir/route/reports/diodes_round$round.json
    detailed_route_after_diodes {*}$iteration_args \
        -output_drc $build_dir/route/reports/drc.rpt -verbose 1
}
set_thread_count 4

# Fill the rows and connect the fill's supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_supplies

# Save the database, the DEF and the netlists before extraction, which drops the router's patches
write_db $build_dir/route/routed.odb
write_def $build_dir/route/narrows_ame.def
write_verilog $build_dir/route/narrows_ame.v
write_verilog -include_pwr_gnd $build_dir/route/narrows_ame_power.v

# Count the router's markers and the antenna violations
set markers 0
if {[file exists $build_dir/route/reports/drc.rpt]} {
    set report [open $build_dir/route/reports/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "Detailed routing left $markers DRC markers"
check_antennas -report_file $build_dir/route/reports/antenna.rpt
report_wire_length -net * -detailed_route -summary

# Extract at each corner with the kit's rules and report timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route/narrows_ame.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route/narrows_ame.spef
}
puts "After detailed routing, extracted"
report_corners $build_dir/route/reports/corners.rpt

# Report the port registers' clock arrivals against the mean, which sign-off holds within 0.5 ns
source flow/port_clocks.tcl
report_port_clocks core_clk $stage_corners 0.4 $build_dir/route/reports/port_clocks.rpt
set timing_report $build_dir/route/reports/timing.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew capacitance fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area
