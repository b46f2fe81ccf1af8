# Floorplan and scan check

# Load the placed database, or a DEF with the kit's and the macros' LEFs
# Stage folder of the revision being built
set build_dir [expr {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" ? $::env(BUILD_DIR) : "build/rev_a"}]

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    error "set CHECK_DB to a placed .odb or .def that exists"
}
set design_file $::env(CHECK_DB)
# Stage of the database: global (global placement, as CI checks it) or placed (after detailed placement)
if {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ni {global placed}} {
    error "set CHECK_STAGE to global or placed, the stage of $design_file"
}
set stage $::env(CHECK_STAGE)
# Open items: a fault whose key and figure stand in a row of this list is open, not passed
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {![file exists $pending_file]} {
    error "the pending list $pending_file does not exist"
}
set pending [dict create]
set pending_channel [open $pending_file]
foreach line [split [read $pending_channel] \n] {
    if {[regexp {^([^#\s]\S*)\s+(.*)$} $line -> key text]} {
        dict set pending $key $text
    }
}
close $pending_channel
puts "Checking $design_file at stage $stage"
if {[file extension $design_file] eq ".def"} {
    set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach lef [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*_1rw1r_32x*_8.lef] {
        read_lef $lef
    }
    read_def $design_file
} else {
    read_db $design_file
}
source flow/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set failures {}
set open_items {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# A fault is open when the pending list's row under key gives, once, the figure that the check reads
# after a phrase that names what was read (for example "revision A at global placement 33.6%"); a
# figure that stands elsewhere in the row, for another revision or stage or as a band limit, holds
# nothing, and any other row fails
proc open_or_fail {key phrase figure message} {
    if {![dict exists $::pending $key]} {
        fail $message
        return
    }
    regsub -all {[^A-Za-z0-9 ]} $phrase {\\&} phrase_pattern
    set given {}
    foreach {whole value} [regexp -all -inline "\\m${phrase_pattern} (\[0-9\]+(?:\\.\[0-9\]+)?%)" [dict get $::pending $key]] {
        lappend given $value
    }
    if {[llength $given] == 0} {
        fail "$message, and pending row $key does not give \"$phrase $figure\""
    } elseif {[llength $given] > 1} {
        fail "$message, and pending row $key gives [llength $given] figures after \"$phrase\" ([join $given {, }])"
    } elseif {[lindex $given 0] ne $figure} {
        fail "$message, and pending row $key gives \"$phrase [lindex $given 0]\", not $figure"
    } else {
        lappend ::open_items $key
        puts "OPEN $message (pending row $key: \"$phrase $figure\")"
    }
}

proc pass {message} {
    puts "ok   $message"
}

# Pass a section when it added no failure
proc section_done {first message} {
    if {[llength $::failures] == $first} {
        pass $message
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Utilization by region against the limit, and of the block against the target
puts "Checking utilization"
file mkdir $build_dir/check
set worst [report_regions $build_dir/check/[file rootname [file tail $design_file]].regions.rpt]
if {$worst > $region_limit_pct} {
    fail [format "a region is %.1f%% full, above the %.0f%% limit" $worst $region_limit_pct]
} else {
    pass [format "every region at or below %.0f%% (highest %.1f%%)" $region_limit_pct $worst]
}
# The block at this stage: the routed layout must meet the target within a point after the growth
# that the run records measure from this stage, so the stage's figure must lie in the band between
# (target - 1) / highest growth and (target + 1) / lowest growth
lassign [dict get $utilization_growth $stage] growth_low growth_high
set band_low [expr {($utilization_target_pct - 1.0) / $growth_high}]
set band_high [expr {($utilization_target_pct + 1.0) / $growth_low}]
set utilization_figure [format "%.1f%%" $block_utilization_pct]
set utilization_message [format "block utilization %s at stage %s, band %.1f%% to %.1f%% for the %.0f%% target (growth %.3f to %.3f to the routed layout)" \
    $utilization_figure $stage $band_low $band_high $utilization_target_pct $growth_low $growth_high]
if {$block_utilization_pct < $band_low || $block_utilization_pct > $band_high} {
    open_or_fail floorplan_utilization "revision $revision [dict get {global {at global placement} placed {after detailed placement}} $stage]" \
        $utilization_figure $utilization_message
} else {
    pass $utilization_message
}

# Macros: unrotated, with a keep-out over the halo, no rows and no cells inside it
puts "Checking macros and halos"
set first [llength $failures]
set macros [block_macros]
if {[llength $macros] != 9} {
    fail "expected nine SRAM macros, found [llength $macros]"
}
foreach inst $macros {
    set name [$inst getName]
    # The four unrotated orientations (plan, section Floorplan)
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "$name is placed [$inst getOrient]; only R0, MX, MY and R180 are allowed"
    }
    set halo [halo_box $inst]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[microns [$box xMin]] <= [lindex $halo 0] + 0.01 && [microns [$box yMin]] <= [lindex $halo 1] + 0.01
            && [microns [$box xMax]] >= [lindex $halo 2] - 0.01 && [microns [$box yMax]] >= [lindex $halo 3] - 0.01} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "$name has no placement blockage over its $region_halo um halo"
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[overlap_area $halo [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]] > 0} {
            fail "row [$row getName] reaches into the halo of $name"
            break
        }
    }
}

# Judge cells in halos only once placement is legal: global placement still overlaps the keep-outs
set legal [expr {![catch {tee -variable placement_log -quiet {check_placement}}]}]
if {$stage eq "placed" && !$legal} {
    fail "the placement is not legal at stage placed"
}
if {$legal} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set cell [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        foreach macro $macros {
            if {[overlap_area $cell [halo_box $macro]] > 0} {
                fail "[$inst getName] lies in the halo of [$macro getName]"
            }
        }
    }
} else {
    puts "     placement is not legalized yet, so cells in halos are left to the detailed placement"
}
section_done $first "[llength $macros] macros unrotated, each with its keep-out[expr {$legal ? " and no cell in its halo" : ""}]"

# Pins: south in the hand-off order, west and east low on their edges, none north
puts "Checking pins"
set first [llength $failures]
set south_order {}
set order_file [open flow/south_pin_order.txt]
foreach line [split [read $order_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend south_order $line
    }
}
close $order_file
set east_pins {frame_strobe irq}
# Below two thirds of revision B's height, which is also below two thirds of revision A's: revision B
# is 1,614.34 um high, revision A less the north strip of an eighth of its free area (plan, section
# Floorplan), and a revision B database is itself that height
set revision_b_strip [expr {$revision eq "B" ? 0.0 : $die_height - 1614.34}]
set side_limit [expr {2.0 / 3.0 * ($die_height - $revision_b_strip)}]
puts [format "     west and east pins must lie below %.1f um (revision B strip %.1f um)" $side_limit $revision_b_strip]
set previous_x -1
set south_seen 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port $name has no pin"
        continue
    }
    if {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } else {
        set side inside
    }
    if {[lsearch -exact $south_order $name] >= 0} {
        set expected south
    } elseif {$name in $east_pins} {
        set expected east
    } else {
        set expected west
    }
    if {$side ne $expected} {
        fail "port $name is on the $side edge, not the $expected edge"
        continue
    }
    if {$side in {west east} && [microns [$box yMax]] > $side_limit} {
        fail [format "port %s lies at %.1f um, above %.1f um" $name [microns [$box yMax]] $side_limit]
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 5} {
                fail "port $name has a pin above met4"
            }
        }
    }
}
foreach name $south_order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "south pin $name of the hand-off order is not a port"
        continue
    }
    set x [[$bterm getBBox] xMin]
    if {$x <= $previous_x} {
        fail "south pin $name breaks the hand-off order"
    }
    set previous_x $x
    incr south_seen
}
section_done $first "every port on its edge, $south_seen south pins in the hand-off order"

# Signal routing layers: met1 to met4
puts "Checking routing layers"
set top_level [$block getMaxRoutingLayer]
set top_layer [[ord::get_db_tech] findRoutingLayer $top_level]
if {$top_layer eq "NULL" || [$top_layer getName] ne "met4" || [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName] ne "met1"} {
    fail "signal routing layers are not met1 to met4 (top level $top_level)"
} else {
    pass "signals route on met1 to met4"
}

# Scan ports and six chains of equal length
puts "Checking scan"
foreach port {scan_in scan_out} {
    set count 0
    for {set bit 0} {$bit < 6} {incr bit} {
        if {[$block findBTerm "$port\[$bit\]"] ne "NULL"} {
            incr count
        }
    }
    if {$count != 6} {
        fail "expected six $port ports, found $count"
    }
}
# Nets reached from a net through buffers that repair inserted
proc buffered_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue] && [llength $found] < 64} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![string match *__buf_* [$master getName]] && ![string match *__clkbuf_* [$master getName]]} continue
            set output [[$iterm getInst] findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
                lappend found [$output getNet]
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

# Next chain element behind a net: a scan data pin or a lockup latch's data pin
proc next_in_chain {net} {
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* [[[$iterm getInst] getMaster] getName]])} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}

set flops {}
set stitched 0
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd ne "NULL"} {
        lappend flops $inst
        if {[$scd getNet] ne "NULL"} {
            incr stitched
        }
    }
}
if {![llength $flops]} {
    fail "no scan flip-flops"
} elseif {$stitched == 0} {
    # Global placement stitches the chains, so every checked stage has them
    fail "[llength $flops] scan flip-flops, and the chains are not stitched"
} else {
    set lengths {}
    for {set chain 0} {$chain < 6} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set latches 0
        set last ""
        set ahead_of_latch ""
        while {$net ne "NULL" && $length <= [llength $flops]} {
            set next [next_in_chain $net]
            if {$next eq ""} break
            if {[string match *dlxtn* [[$next getMaster] getName]]} {
                incr latches
                set ahead_of_latch $last
            } else {
                incr length
                set last $next
            }
            set net [[$next findITerm Q] getNet]
        }
        set end_port [[$block findBTerm "scan_out\[$chain\]"] getNet]
        if {$net eq "NULL" || $end_port ni [buffered_nets $net]} {
            fail "chain $chain does not end on scan_out\[$chain\]"
        }
        foreach register [list $last $ahead_of_latch] {
            if {$register ne "" && [string match *sync.stage1* [string map {\\ {}} [$register getName]]]} {
                fail "chain $chain has a synchronizer first stage at an end or ahead of its lockup latch: [$register getName]"
            }
        }
        if {$chain == 5 && $latches != 1} {
            fail "chain 5 has $latches lockup latches, not one"
        }
        lappend lengths $length
    }
    set total [tcl::mathop::+ {*}$lengths]
    if {$total != [llength $flops]} {
        fail "the chains hold $total of [llength $flops] scan flip-flops"
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fail "chain lengths differ: $lengths"
    } else {
        pass "six chains of $lengths flip-flops"
    }
}

if {[llength $failures]} {
    error "floorplan check failed: [llength $failures] faults in $design_file"
}
if {[llength $open_items]} {
    puts "Floorplan check open: [llength $open_items] faults on the pending list ([join $open_items {, }]), none other, in $design_file"
} else {
    puts "Floorplan check passed: $design_file"
}
