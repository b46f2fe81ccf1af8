# Antenna repair on routed layouts of narrows_ame, for the finishing and ECO stages

# Insert diodes on the nets over the antenna rule, and drop those that cannot be legalized
# In runs a26 and a27, 36 and 69 diodes found no site within reach of their pins, beside the SRAMs and
# in the full rows along the center column, and legalization stopped the stage (DPL-0036). Those nets
# stay over the rule and are counted by the report after routing. One pass only, as the router's
# routes are the source (GRT-0121): five passes put 4,341 diodes on 870 nets of run a26.
# On the global routes (legalize_all 1) cells that still overlap after that, such as a repair buffer
# that the diodes' legalization could not place (wire26018 in run a29), are legalized again; on routed
# layouts that would move cells under their routes, so the stage stops instead.
# Close the gaps in the diodes' numbering (ANTENNA_1 to ANTENNA_N) before repair_antennas, which
# names its next diode after the count of diodes in the design: with ANTENNA_6 and ANTENNA_8 dropped
# by an earlier DRT-1231 retry, run a36's 4,411 diodes ran to ANTENNA_4413, and repair_antennas
# crashed in setDiodeLoc (signal 11 in dbInst::getBBox) in run a36 and again in a fresh session of
# run a40, most likely on the name ANTENNA_4412 that it could not create. The highest numbers move
# into the gaps.
proc close_diode_gaps {} {
    set block [ord::get_db_block]
    set numbers {}
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
            dict set numbers $number $inst
        }
    }
    set count [dict size $numbers]
    set high [lsort -integer -decreasing [lmap number [dict keys $numbers] {
        expr {$number > $count ? $number : [continue]}
    }]]
    set moved 0
    for {set number 1} {$number <= $count} {incr number} {
        if {[dict exists $numbers $number]} continue
        set inst [dict get $numbers [lindex $high $moved]]
        if {![$inst rename ANTENNA_$number]} {
            error "could not rename [$inst getName] to ANTENNA_$number"
        }
        incr moved
    }
    if {$moved != [llength $high]} {
        error "diode numbering: $moved gaps for [llength $high] diodes above ANTENNA_$count"
    }
    puts "Diodes: $count, numbered 1 to $count ($moved renamed into gaps)"
}

proc insert_diodes {report {iterations 1} {legalize_all 0}} {
    close_diode_gaps
    if {![catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations $iterations -ratio_margin 30} message]} {
        return 0
    }
    puts "repair_antennas stopped: $message"

    # Route the diodes' nets again from new global routes
    # The failed legalization also ends repair_antennas before it routes the diodes, and the
    # router, which sees no violation on these nets, left every diode pin of run a27 unconnected.
    set block [ord::get_db_block]
    set diode_nets {}
    foreach inst [$block getInsts] {
        if {[string match ANTENNA_* [$inst getName]]} {
            set net [[$inst findITerm DIODE] getNet]
            if {$net ne "NULL"} {
                dict set diode_nets [$net getName] 1
            }
        }
    }
    set ::diode_nets [dict keys $diode_nets]
    # repair_antennas can also stop in its own incremental global routing (GRT-0232 in run b05, with
    # every diode legalized): check_placement then passes and writes no report, and no diode is dropped
    file delete -force $report
    catch {check_placement -verbose -report_file $report}
    set names {}
    if {[file exists $report]} {
        set handle [open $report]
        set names [lsort -unique [regexp -all -inline {ANTENNA_[0-9]+} [read $handle]]]
        close $handle
    }
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
    }
    puts "Dropped [llength $names] diodes that could not be legalized"

    # Drop diodes that abut a tie cell, whose one-site padding repair's legalization does not keep
    set site 460
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            lappend ties [$inst getBBox]
        }
    }
    set abutting 0
    foreach inst [$block getInsts] {
        if {![string match ANTENNA_* [$inst getName]]} continue
        set box [$inst getBBox]
        foreach tie $ties {
            if {[$box yMin] == [$tie yMin] && [$box xMax] > [$tie xMin] - $site && [$box xMin] < [$tie xMax] + $site} {
                foreach iterm [$inst getITerms] {
                    $iterm disconnect
                }
                odb::dbInst_destroy $inst
                incr abutting
                break
            }
        }
    }
    puts "Dropped $abutting diodes beside tie cells"

    # Drop diodes that still overlap a cell
    # The report names only one cell of an overlapping pair, which in run b03 was a clock buffer and
    # not the diode on it, so the pairs are read from the verbose listing.
    for {set pass 1} {$pass <= 3} {incr pass} {
        tee -variable listing -quiet {catch {check_placement -verbose}}
        set overlapping [lsort -unique [regexp -all -inline {ANTENNA_[0-9]+} \
            [join [regexp -all -inline -line {^.* overlaps .*$} $listing] \n]]]
        if {![llength $overlapping]} break
        foreach name $overlapping {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
        }
        puts "Dropped [llength $overlapping] diodes that overlap a cell"
    }
    # Drop diodes that break a padded cell's padding (one site beside conb_1 and on the left of
    # and2_0): in run a33-eco3 the first antenna round's final check failed with DPL-0011 on _099225_
    # and ended the ECO. The check's listing names the padded cell; the diodes on its row within one
    # site of it go.
    for {set pass 1} {$pass <= 3} {incr pass} {
        tee -variable listing -quiet {catch {check_placement -verbose}}
        if {![regexp {Padding check failed} $listing]} break
        set padded {}
        set in_padding 0
        foreach line [split $listing \n] {
            if {[regexp {Padding check failed} $line]} {
                set in_padding 1
                continue
            }
            if {$in_padding && [regexp {^\s+(\S+)\s*$} $line -> name]} {
                lappend padded $name
            } elseif {$in_padding} {
                set in_padding 0
            }
        }
        set dropped 0
        foreach name $padded {
            set cell [$block findInst $name]
            if {$cell eq "NULL"} continue
            if {[string match ANTENNA_* $name]} {
                foreach iterm [$cell getITerms] {
                    $iterm disconnect
                }
                odb::dbInst_destroy $cell
                incr dropped
                continue
            }
            set box [$cell getBBox]
            foreach inst [$block getInsts] {
                if {![string match ANTENNA_* [$inst getName]]} continue
                set diode [$inst getBBox]
                if {[$diode yMin] == [$box yMin] && [$diode xMax] > [$box xMin] - $site && [$diode xMin] < [$box xMax] + $site} {
                    foreach iterm [$inst getITerms] {
                        $iterm disconnect
                    }
                    odb::dbInst_destroy $inst
                    incr dropped
                }
            }
        }
        puts "Dropped $dropped diodes beside [llength $padded] cells whose padding they broke"
        if {!$dropped} break
    }
    if {$legalize_all && [catch {check_placement}]} {
        puts "Cells other than diodes still overlap: legalizing again"
        detailed_placement -max_displacement {1500 400}
    }
    check_placement -verbose

    global_route -start_incremental
    set rerouted 0
    foreach name $::diode_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[string match ANTENNA_* [[$iterm getInst] getName]]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    global_route -end_incremental -allow_congestion
    puts "Removed the wires of $rerouted nets with diodes, for the router to route again"
    return [expr {[llength $names] + $abutting}]
}

# Settle the placement after a legalization that left overlaps: drop diodes that overlap a cell, and
# legalize again where two other cells overlap, three times at most; then check_placement must pass.
# In run a29 the flop u_mix_bank1.dout1_q[30], resized by the repair after the diodes, still overlapped
# ANTENNA_1918 after legalization. For layouts without detailed routes only.
proc settle_placement {} {
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= 3} {incr pass} {
        if {![catch {check_placement}]} break
        tee -variable listing -quiet {catch {check_placement -verbose}}
        set pairs [regexp -all -inline -line {^.* overlaps .*$} $listing]
        set diodes [lsort -unique [regexp -all -inline {ANTENNA_[0-9]+} [join $pairs \n]]]
        foreach name $diodes {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
        }
        puts "Settling the placement: dropped [llength $diodes] diodes that overlap a cell"
        detailed_placement -max_displacement {1500 400}
    }
    check_placement -verbose
}

# Route in detail after diodes, and mend a pin that the new diodes left without an access point
# The antenna round of run b06's finishing stage stopped with DRT-1231 on the RESET_B pin of
# u_core.u_mix_output.mix_out_data[7], a register beside diodes that the round had just placed, which
# ended the stage. Here such a stop drops the diodes within 3 um of that cell, destroys the wires of the
# cell's nets and of those diodes' nets, and routes again, three times at most; the dropped diodes'
# nets stay in the antenna report after routing. Any other error stops the stage as before.
# The ECO's detailed route of a later round, which starts from a routed database read in a session of
# its own, stops the same way on untouched nets: runs a35 and a36 stopped on the CLK pin of the clock
# gate u_slot_gate.u_gate_192, the pin that also stopped run a33-eco3's resumed antenna round. The ECO
# therefore routes through this procedure too, with ROUTE_ACCESS_TRIES (6) tries.
proc detailed_route_after_diodes {args} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tries [env_or ROUTE_ACCESS_TRIES 6]
    for {set try 1} {$try <= $tries} {incr try} {
        if {![catch {tee -variable listing [list detailed_route {*}$args]} message]} {
            return
        }
        if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $listing -> name pin]} {
            error $message
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 on $name/$pin, a cell that the database does not hold"
        }
        set box [$inst getBBox]
        set reach [expr {3 * $dbu}]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] 1
            }
        }
        # ::route_keep_diodes (set by the ECO) keeps the diodes and destroys only their nets' wires: in
        # run a36 the next repair_antennas crashed in setDiodeLoc (signal 11) after two were dropped here
        set dropped 0
        foreach other [$block getInsts] {
            if {![string match ANTENNA_* [$other getName]]} continue
            set obox [$other getBBox]
            if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach ||
                [$obox yMax] < [$box yMin] - $reach || [$obox yMin] > [$box yMax] + $reach} continue
            set diode_net [[$other findITerm DIODE] getNet]
            if {$diode_net ne "NULL"} {
                dict set nets [$diode_net getName] 1
            }
            if {[info exists ::route_keep_diodes] && $::route_keep_diodes} continue
            foreach iterm [$other getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $other
            incr dropped
        }
        set destroyed 0
        foreach net_name [dict keys $nets] {
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        puts "Detailed routing stopped with DRT-1231 on $name/$pin (try $try): dropped $dropped diodes\
            within 3 um of it and destroyed the wires of $destroyed nets; routing again"
    }
    error "DRT-1231 still stops detailed routing after $tries tries"
}

# Route in detail on a routed database whose changed nets alone lost their wires, in passes: after each
# pass but the last, every signal net with a wire within ROUTE_UNROUTE_WINDOW um (2) of one of the
# router's remaining violations loses its wires (flow/window_nets.py), and the next pass routes them in
# detail on the global routes that the database keeps for them as guides. The commands are the trial's:
# an incremental global route around the unrouting, which reroutes none of those nets (their pins
# are unchanged; on run a36's database it took seconds, and 70,183 of 70,440 signal nets had guides). Pass p is bounded to
# the p-th number of ROUTE_PASS_ITERATIONS ("6 20"; the last number serves later passes), and the last
# pass is unbounded. In run a36 one pass over 715 changed nets stalled at 2,118 violations from its
# 10th to its 64th iteration, 1,842 of them met1 shorts between a changed net and an unchanged net's
# wire, which the router keeps as it is; unrouting only the nets named in the violations (run a37)
# ended the next pass at 2,164. With the 7,022 nets within 2 um of a36's violations unrouted and
# routed again globally, the trial's detailed route reached no violation at its 14th iteration
# (record "Runs a35 to a37 and b07 to b08"). The report is the -output_drc file of the arguments;
# power nets are never unrouted.
proc detailed_route_in_passes {passes report args} {
    set block [ord::get_db_block]
    set bounds [env_or ROUTE_PASS_ITERATIONS {6 20}]
    set window [env_or ROUTE_UNROUTE_WINDOW 2]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set bound {}
        if {$pass < $passes} {
            set bound [list -droute_end_iter [lindex $bounds [expr {min($pass, [llength $bounds]) - 1}]]]
        }
        file delete -force $report
        detailed_route_after_diodes {*}$args {*}$bound -output_drc $report
        set text ""
        if {[file exists $report]} {
            set handle [open $report]
            set text [read $handle]
            close $handle
        }
        set violations [regexp -all -line {^\s*violation type:} $text]
        puts "Detailed route pass $pass of $passes ended with $violations violations"
        if {!$violations || $pass == $passes} {
            return $violations
        }
        # The nets near the violations, found on a copy of the database
        set stem [file rootname $report]_pass$pass
        write_db $stem.odb
        puts [exec -ignorestderr openroad -python flow/window_nets.py $stem.odb $report $window $stem.nets]
        file delete -force $stem.odb
        set handle [open $stem.nets]
        set names [split [string trim [read $handle]] \n]
        close $handle
        global_route -start_incremental
        set destroyed 0
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        puts "Destroyed the wires of $destroyed nets within $window um of those violations; routing them again"
        global_route -end_incremental -allow_congestion
    }
}
