# Timing ECO of narrows_ame

# Stage folder of the revision being built
set build_dir [expr {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" ? $::env(BUILD_DIR) : "build/rev_a"}]

# Round of the ECO: round 1 starts from the routed database and each later round from the round
# before it, with the parasitics that that round extracted, so that the last repair sees the routes
# of the first. Each round writes eco/roundN.odb and its DEF, netlists and SPEF.
set eco_round [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "" ? $::env(ECO_ROUND) : 1}]
set eco_dir $build_dir/eco
set eco_stem $eco_dir/round$eco_round
set reports $eco_dir/reports/round$eco_round
if {$eco_round == 1} {
    set eco_input $build_dir/route/routed.odb
} else {
    set eco_input $eco_dir/round[expr {$eco_round - 1}].odb
}
# ECO_RESUME=detailed starts the round again from its whole detailed route (roundN_detailed.odb),
# at its antenna rounds, after a stop in them: run a33-eco3's first antenna round ended with DPL-0011
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "detailed"}]
if {$resume} {
    set eco_input ${eco_stem}_detailed.odb
    # The router's report of that route (written with it, or by flow/reroute.tcl) stands for the
    # session's own until the session routes
    if {[file exists ${eco_stem}_detailed.rpt]} {
        file mkdir $reports
        file copy -force ${eco_stem}_detailed.rpt $reports/drc.rpt
    }
}
read_db $eco_input
set stage_corners {slow fast}
source flow/common.tcl
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
source flow/regions.tcl
set_routing_layers -signal met1-met4 -clock [env_or CLOCK_LAYERS met3-met4]
foreach layer {met1 met2 met3 met4} adjustment [env_or ROUTE_ADJUSTMENTS {0.15 0.15 0.1 0.1}] {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Keep repair away from probe, power-domain, tri-state, latch, enable and clock-gate cells
set_dont_use [get_lib_cells {*/*probe* */*lpflow* */*einv* */*ebuf* */*dlclkp* */*dlx* */*dlr* */*edfx* */*sedf* */*fill* */*tap* */*decap*}]

# Keep tie cells one site clear of their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# and2_0's npc stands 0.16 um inside its left edge over part of its height, so that a neighbour whose
# npc runs to the shared edge leaves a gap under the kit's 0.27 um (npc.2, run a27f's one DRC marker):
# keep one site clear on its left (scripts/check_npc_edges.py finds the masters in the kit's layouts)
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
source flow/antenna.tcl

file mkdir $reports
set block [ord::get_db_block]

if {!$resume} {
# Read sign-off's parasitics of each corner, else the routing stage's extraction, else estimate them
# Sign-off's files come from its parasitics check on the routed database (make's routed-parasitics
# step, folder signoff_routed) and count only when they are newer than that database. On run a32's
# routed layout sign-off read setup at -0.861 ns at the slow corner where the routing stage's own
# extraction read -0.701 ns, so the ECO repairs on sign-off's figures. The session itself must
# not extract before the database is written, because extraction drops the router's patches.
# A later round reads the extraction of the round before.
set parasitics [env_or ECO_PARASITICS $build_dir/signoff_routed/parasitics]
set spef_files [dict create slow $parasitics/ss_100C_1v60.spef fast $parasitics/ff_n40C_1v95.spef]
foreach spef [dict values $spef_files] {
    if {![file exists $spef] || [file mtime $spef] < [file mtime $eco_input]} {
        set spef_files [dict create slow $build_dir/route/$design.spef fast $build_dir/route/$design.spef]
        break
    }
}
# A later round reads sign-off's parasitics of the round before when ECO_PARASITICS names them and
# they are newer than that round's database, else that round's own extraction
if {$eco_round > 1} {
    set previous $eco_dir/round[expr {$eco_round - 1}].spef
    set own 1
    if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
        set own 0
        foreach spef [dict values $spef_files] {
            if {![file exists $spef] || [file mtime $spef] < [file mtime $eco_input]} {
                set own 1
            }
        }
    }
    if {$own} {
        set spef_files [dict create slow $previous fast $previous]
    }
}
if {[file exists [dict get $spef_files slow]]} {
    dict for {corner spef} $spef_files {
        puts "Reading $spef for the $corner corner"
        read_spef -corner $corner $spef
    }
} else {
    puts "No extracted parasitics; estimating them from the placement"
    estimate_parasitics -placement
}
puts "Before the ECO"
report_corners $reports/before.rpt

# Record each cell's master and place, and each net's pins, to find what the repair changes
proc layout_state {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Take the fill out and let the global router follow the edits
remove_fillers
lassign [layout_state $block] cells_before nets_before

# Trial, off by default: with CAPTURE_LIMIT set (um), move the SRAMs' capture registers that stand
# farther than that from their dout pin to the macro edge beside it (flow/capture.tcl), before the
# incremental routing starts. In a trial on run a32's routed layout (CAPTURE_LIMIT=150, 141
# registers) the repair's own estimate on sign-off's parasitics went from -0.345 to -0.110 ns at the
# slow corner, but the moved registers' output nets, now up to 1,250 um long, carry no parasitics
# in the repair (EST-0027) and stay unbuffered: estimated from the placement, setup was -1.969 ns on
# such a net. The rows along the macro edges were also full: the legalization moved registers up to
# 382 um, u_context2.dout0_q[30] to the macro's east side, and the scan input of each moved register
# still comes from its old neighbourhood. The trial is not used; the capture registers need room
# along the macro edges from placement on.
if {[env_or CAPTURE_LIMIT ""] ne ""} {
    source flow/capture.tcl
    move_capture_registers [env_or CAPTURE_LIMIT ""] $::region_halo $reports/capture.rpt
}

# Clock leaf nets whose loads stand farther than ECO_CLOCK_LEAF_LIMIT um from their driver (0, the
# default, leaves them; flow/clock_leaves.tcl). On run a33's routed layout one such net, 756 um from its
# clkbuf_16 to its farthest register, missed sign-off's clock-pin slew at the typical corner (227 ps,
# at most 150), which the ECO's repair does not touch. ECO_CLOCK_LEAF_FORM=move (the default) moves the
# leaf and its delay cells back among their loads where the branch net above already reaches them;
# ECO_CLOCK_LEAF_FORM=copy splits the loads among copies of the driver placed beside it. The copy
# form's first version, which placed the copies among their loads, broke the tree in run a33-eco1
# (skew 2.501 ns, hold -1.124 ns at the slow corner); with placement estimates its present version
# moved the worst slew of the 23 pins beyond 300 um only from 0.199 to 0.189 ns.
# The clock steps run in the first round only: later rounds keep the tree that the first one built
if {$eco_round == 1 && [env_or ECO_CLOCK_LEAF_LIMIT 0] > 0} {
    source flow/clock_leaves.tcl
    if {[env_or ECO_CLOCK_LEAF_FORM move] eq "copy"} {
        mend_far_clock_leaves [env_or ECO_CLOCK_LEAF_LIMIT 0] 300 $reports/clock_leaves.rpt
    } else {
        move_far_clock_leaves [env_or ECO_CLOCK_LEAF_LIMIT 0] 100 $reports/clock_leaves.rpt
    }
}

# Useful skew (ECO_USEFUL_SKEW=1; 0, the default, leaves the tree): the early leaves that capture
# failing setup paths get slower delay cells, within the latest leaf's arrival and with the launch
# side's setup and the capture side's hold kept (flow/useful_skew.tcl), before the repair
if {$eco_round == 1 && [env_or ECO_USEFUL_SKEW 0]} {
    source flow/useful_skew.tcl
    delay_capture_leaves $reports/useful_skew.rpt
}

global_route -start_incremental

# Bring the port registers back within sign-off's window of 0.5 ns around the mean clock arrival
# In run a27 the mix output's registers under two branches of the tree arrived up to 0.59 ns after
# the mean at the slow corner, while the others lay within -0.41 to +0.24 ns: their branch loses the
# buffer two levels above the leaves, which its loads then share with their other branches.
source flow/port_clocks.tcl
advance_late_port_registers core_clk slow 0.35
move_registers_off_branches 100

# Repair slew and capacitance, then setup within 1,000 moves, then hold with 50 ps to spare in both modes at every corner
# ECO_SLEW_MARGIN and ECO_CAP_MARGIN (percent, 0 by default) and ECO_SETUP_MARGIN (ns, 0) leave room
# for the nets that the repair changes, which it sizes on estimates from the placement (EST-0027): after
# run a33-eco3's round, sign-off read 1,129 pins over the slew limit at the slow corner and setup
# -0.847 ns where the repair had seen -0.087 ns.
set start [clock seconds]
repair_design -slew_margin [env_or ECO_SLEW_MARGIN 0] -cap_margin [env_or ECO_CAP_MARGIN 0]
repair_timing -setup -max_iterations 1000 -setup_margin [env_or ECO_SETUP_MARGIN 0] -verbose
source flow/hold.tcl
if {[file exists [dict get $spef_files slow]]} {
    repair_hold_in_both_modes -out $eco_dir/hold_round$eco_round -spef $spef_files
} else {
    repair_hold_in_both_modes -out $eco_dir/hold_round$eco_round
}
puts [format "Repair took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

# Legalize only new and resized cells, with every other cell locked where it is
# The routed database holds its cells FIRM, which the legalizer also keeps in place: in a trial on run
# a27's layout, 260 resized cells kept their places and overlapped their neighbours. Resized cells
# are therefore set PLACED, and the others get their status back afterwards.
# Cells that break their master's padding (placed before it was set) are set one site aside first,
# so that they move too, and their nets are routed again.
source flow/padding.tcl
loosen_padded_cells sky130_fd_sc_hd__and2_0
set held {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM LOCKED}} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend held [list $inst $status]
        $inst setPlacementStatus LOCKED
    } else {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement -max_displacement {1500 400}
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
lassign [layout_state $block] cells_after nets_after
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
dict for {name entry} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $entry} continue
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
# ECO_REROUTE=all (the first round's default) removes every signal net's wires and keeps the global routes as the
# detailed router's guides, so that the routing is a whole detailed route of the repaired netlist;
# ECO_REROUTE=changed removes only those of the changed nets. On run a27f's layout the changed nets
# alone (2,195 nets, 1,774 with wires) began at 45,195 router violations and stood at 6,001 after nine
# iterations and three hours. The router's report after two iterations listed 14,160 markers, shorts
# and spacing on met1 and met2 above all, and 8,317 of them lay more than 10 um from any new, resized
# or moved cell (record "Runs a29 and b04"). The whole detailed route of run a27 took 125 minutes to
# no violation.
# The other nets' wires go only after the incremental global routing, which routes every net whose
# wires are gone again one by one: with all of them gone it had not ended after 25 minutes.
# A later round (ECO_ROUND above 1) routes only the changed nets by default: its repair is small, and
# the unchanged nets keep the routes that sign-off's parasitics, which the repair read, were taken from.
set reroute [env_or ECO_REROUTE [expr {$eco_round == 1 ? "all" : "changed"}]]
proc remove_wires {block names} {
    set removed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    return $removed
}
set rewired [remove_wires $block [dict keys $touched]]
puts "The ECO changed [dict size $touched] nets; removed the wires of $rewired"

# Route the changed nets globally, then in detail
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
if {$reroute eq "all"} {
    set others [remove_wires $block [lmap net [$block getNets] {$net getName}]]
    puts "Removed the wires of the other $others nets, to route the whole netlist again on its global routes"
    # ECO_GLOBAL=full (the default) routes the whole repaired netlist globally again from scratch,
    # with the routing stage's congestion iterations, before the detailed route; ECO_GLOBAL=incremental
    # keeps the incremental global routes as guides. No ECO routed on the incremental guides has ended:
    # on run a32's layout the whole detailed route held 3,189 of its 4,088 markers at one channel mouth
    # (x 720-780, y 620-680 um) after nine iterations, where the ECO had placed no cell and where the
    # routing stage's own detailed route, on guides from a whole global route, had ended with none.
    if {[env_or ECO_GLOBAL full] eq "full"} {
        set start [clock seconds]
        global_route -congestion_iterations [env_or ROUTE_CONGESTION_ITERATIONS 15] -allow_congestion \
            -congestion_report_file $reports/congestion_full.rpt -verbose
        puts [format "Whole global route of the repaired netlist took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
        write_guides $eco_stem.guide
    }
}
}
# ECO_STOP=detailed ends the session after its routing, the main route or (resumed) the antenna
# rounds, with the database in roundN_detailed.odb and the router's report in roundN_detailed.rpt, so
# that flow/reroute.tcl can route what is left in a session of its own: a detailed route that follows
# another detailed_route call in one session stalled in runs a36 to a38.
proc keep_route_report {report copy} {
    if {[file exists $report]} {
        file copy -force $report $copy
    } else {
        set handle [open $copy w]
        close $handle
    }
}
proc stop_after_route {} {
    if {[env_or ECO_STOP {}] eq "detailed"} {
        puts "ECO_STOP=detailed: the session ends after its routing"
        exit 0
    }
}
# Bound the router's repair iterations when ROUTE_ITERATIONS is set, and write a marker report every
# second iteration, as the routing stage does
set iteration_args {}
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
    set iteration_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
set_thread_count [env_or ROUTE_THREADS 8]
set start [clock seconds]
# A round that routes only its changed nets routes in passes (ECO_ROUTE_PASSES, 3), each after the
# nets near the pass before's violations lost their wires and were routed globally again
# (detailed_route_in_passes in flow/antenna.tcl); a whole route takes one.
# Diodes stay where they are when a pin has no access point (see detailed_route_after_diodes).
set ::route_keep_diodes 1
set route_passes [env_or ECO_ROUTE_PASSES [expr {[info exists reroute] && $reroute eq "changed" ? 3 : 1}]]
if {!$resume} {
    detailed_route_in_passes $route_passes $reports/drc.rpt {*}$iteration_args \
        -drc_report_iter_step 2 -verbose 1
    # Keep the whole route before the antenna rounds, so that a stop in them loses no routing
    write_db ${eco_stem}_detailed.odb
    keep_route_report $reports/drc.rpt ${eco_stem}_detailed.rpt
    stop_after_route
}

# Repair antennas on the new routes, and route again, ECO_ANTENNA_ROUNDS times at most (2)
# Resumed in a session of its own (ECO_RESUME=detailed), run a33-eco3's first antenna round stopped
# twice with DRT-1231 on pins without access (a clock gate's CLK, a register's RESET_B with no diode
# within 3 um) and then stood at 6,502 violations from its 9th to its 64th iteration; with
# ECO_ANTENNA_ROUNDS=0 the resumed round finishes the whole detailed route as it is.
for {set round 1} {$round <= [env_or ECO_ANTENNA_ROUNDS 2]} {incr round} {
    set violations [check_antennas]
    if {!$violations} break
    puts "Round $round: $violations nets break the antenna rule after the ECO's routing"
    insert_diodes $reports/diodes_round$round.json
    detailed_route_in_passes $route_passes $reports/drc.rpt {*}$iteration_args -verbose 1
}
if {$resume && [env_or ECO_STOP {}] eq "detailed"} {
    write_db ${eco_stem}_detailed.odb
    keep_route_report $reports/drc.rpt ${eco_stem}_detailed.rpt
    stop_after_route
}
set_thread_count 4
puts [format "ECO routing took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

# Fill the rows and connect the supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_supplies

# Save the database, the DEF and the netlists before extraction
write_db $eco_stem.odb
write_def $eco_stem.def
write_verilog $eco_stem.v
write_verilog -include_pwr_gnd ${eco_stem}_power.v

# Report the router's markers, antennas and timing after the ECO
set markers 0
if {[file exists $reports/drc.rpt]} {
    set report [open $reports/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "The ECO's routing left $markers DRC markers"
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
puts "$antenna_nets nets break the antenna rule"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_stem.spef
foreach corner $stage_corners {
    read_spef -corner $corner $eco_stem.spef
}
puts "After the ECO, extracted"
report_corners $reports/after.rpt

# Report the port registers' clock arrivals against the mean, which sign-off holds within 0.5 ns
source flow/port_clocks.tcl
report_port_clocks core_clk $stage_corners 0.4 $reports/port_clocks.rpt
report_design_area
