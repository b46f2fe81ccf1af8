# Clock leaf nets whose loads stand far from their driver, mended on a placed or routed database
#
# Run a33's routed layout missed sign-off's clock-pin slew (150 ps at the typical corner) on 7 register
# clock pins, all on one leaf net, clknet_leaf_479_core_clk_pin: its clkbuf_16 stood at x 1156 um and its
# 7 registers at x 1473 to 1883 um (830 um of net span, 227 ps at u_core.u_pipeline.g_send[0].u_send.csb1).
# Here every core clock leaf net (one with a register or SRAM clock pin) driven by a tree cell whose
# load stands farther than `limit` um from the driver has its loads split into groups of at most 12
# within `span` um (the clock-tree stage's split_sinks), and each group but the one nearest the driver
# gets a copy of the driver, placed beside the driver on the same input net, as the clock-tree stage
# places its copies: the long wire then runs on the copy's own net to its group alone, and the net above
# gains one input pin and no wire. Antenna diodes stay on the driver's net. New cells are left PLACED
# for the caller's legalization.
#
# The first version (commit 06ef42a, run a33-eco1) placed the copies among their loads and moved the
# driver: on clknet_leaf_491 the copies hung 400 um of new wire on the net of the delay cell
# clkdly_1176_core_clk (clkdlybuf4s25_2) above the leaf driver, whose slew rose to 1.78 ns, and the
# ECO's layout read core_clk skew 2.501 ns and hold -1.124 ns at the slow corner.

# Pin position of an instance: the centre of its box
proc leaf_pin_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_split {sinks size span} {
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
    return [concat [leaf_split [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
                [leaf_split [lrange $sorted $cut end] $size $span]]
}

proc mend_far_clock_leaves {limit span report {apply 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit_dbu [expr {$limit * $dbu}]
    set copies 0
    set mended 0
    set lines {}
    # Take the list of nets first, since copies add nets
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    foreach net $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && ![string match ANTENNA_* [[$iterm getInst] getName]]} {
                lappend loads [list $iterm {*}[leaf_pin_xy $iterm]]
            }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set inst [$driver getInst]
        set name [$inst getName]
        if {!([string match clkbuf_* $name] || [string match clkdly_* $name]) || ![string match *core_clk* $name]} continue
        # Leaf nets only, those with a register or SRAM clock pin among their loads: the trunk's and the
        # branches' nets span the die by design, and sign-off judges the slew at the registers' pins
        set leaf 0
        foreach load $loads {
            set load_name [[[lindex $load 0] getInst] getName]
            if {!([string match clkbuf_* $load_name] || [string match clkdly_* $load_name])} {
                set leaf 1
                break
            }
        }
        if {!$leaf} continue
        lassign [leaf_pin_xy $driver] driver_x driver_y
        set farthest 0
        foreach load $loads {
            set distance [expr {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}]
            set farthest [expr {max($farthest, $distance)}]
        }
        if {$farthest <= $limit_dbu} continue
        incr mended
        set groups [leaf_split $loads 12 [expr {$span * $dbu}]]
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
        lappend lines [format "%-40s %-36s %3d loads, farthest %6.1f um, %d groups" [$net getName] \
            [[$inst getMaster] getName] [llength $loads] [expr {$farthest / double($dbu)}] [llength $groups]]
        if {!$apply} continue
        if {[llength $groups] < 2} continue
        set input_net [[$inst findITerm A] getNet]
        foreach group $groups {
            if {$group eq $kept} continue
            set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_mend_${copies}_core_clk]
            set copy_net [odb::dbNet_create $block clknet_mend_${copies}_core_clk]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $input_net
            [$copy findITerm X] connect $copy_net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation {*}[$inst getLocation]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    set handle [open $report w]
    puts $handle "Core clock nets with a load farther than $limit um from their driver: $mended"
    foreach line $lines {
        puts $handle $line
    }
    close $handle
    puts "Clock leaf nets with a load beyond $limit um: $mended; copies added beside their drivers: $copies ($report)"
    return $mended
}

# Second form: the leaf and its delay cells moved back among their loads
#
# The copies beside their drivers leave the long wire in place: with placement estimates the worst
# slew of the 23 pins of the nets beyond 300 um on run a33's routed layout went only from 0.199 to
# 0.189 ns. The far leaf of run a33, clknet_leaf_479, stands where the clock-tree stage's balancing
# moved it to find room for its delay cell (clkdly_1163, a clkbuf_2), 317 to 756 um west of its
# loads, in the row channel between u_mix_bank0 and u_mix_bank3; the branch net above the delay cell
# (clknet_clone_76, clkbuf_16 at x 1160 um) already runs east past the loads to two other delay cells
# at x 1905 to 1928 um. Here every core clock leaf net (as above) whose farthest load stands more
# than `limit` um from its driver has its driver and the chain of delay cells above it moved to the
# centre of the loads' bounding box, when that centre lies within `reach` um of the bounding box of
# the branch net above the chain: the branch net then gains a short stub, the weak delay cell keeps
# its short net to the leaf, and the leaf's wire shrinks to its loads' own spread. A leaf whose branch
# net does not reach its loads is reported and left. Antenna diodes stay where they are. The moved
# cells are left PLACED for the caller's legalization.
proc move_far_clock_leaves {limit reach report {apply 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit_dbu [expr {$limit * $dbu}]
    set reach_dbu [expr {$reach * $dbu}]
    set moved 0
    set lines {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && ![string match ANTENNA_* [[$iterm getInst] getName]]} {
                lappend loads [list $iterm {*}[leaf_pin_xy $iterm]]
            }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set inst [$driver getInst]
        set name [$inst getName]
        if {![string match clkbuf_* $name] || ![string match *core_clk* $name]} continue
        set leaf 0
        foreach load $loads {
            set load_name [[[lindex $load 0] getInst] getName]
            if {!([string match clkbuf_* $load_name] || [string match clkdly_* $load_name])} {
                set leaf 1
                break
            }
        }
        if {!$leaf} continue
        lassign [leaf_pin_xy $driver] driver_x driver_y
        set farthest 0
        foreach load $loads {
            set distance [expr {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}]
            set farthest [expr {max($farthest, $distance)}]
        }
        if {$farthest <= $limit_dbu} continue
        set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
        set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
        set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
        set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
        # The chain of delay cells above the leaf, each driving only the next
        set chain {}
        set top $inst
        while 1 {
            set input_net [[$top findITerm A] getNet]
            set above ""
            set fanout 0
            foreach iterm [$input_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set above [$iterm getInst]
                } elseif {[$iterm isInputSignal] && ![string match ANTENNA_* [[$iterm getInst] getName]]} {
                    incr fanout
                }
            }
            if {$above eq "" || $fanout != 1 || ![string match clkdly_* [$above getName]]} break
            lappend chain $above
            set top $above
        }
        # The branch net above the chain, and the distance of the loads' centre from its pins' box
        set branch [[$top findITerm A] getNet]
        set bxs {}
        set bys {}
        foreach iterm [$branch getITerms] {
            if {[$iterm getInst] eq $top} continue
            lassign [leaf_pin_xy $iterm] px py
            lappend bxs $px
            lappend bys $py
        }
        set bxs [lsort -integer $bxs]
        set bys [lsort -integer $bys]
        set outside [expr {max(0, [lindex $bxs 0] - $x, $x - [lindex $bxs end]) + max(0, [lindex $bys 0] - $y, $y - [lindex $bys end])}]
        set line [format "%-34s %2d loads, farthest %6.1f um from the driver; centre (%.1f, %.1f) %5.1f um outside %s's box; %d delay cells above"             [$net getName] [llength $loads] [expr {$farthest / double($dbu)}] [expr {$x / double($dbu)}]             [expr {$y / double($dbu)}] [expr {$outside / double($dbu)}] [$branch getName] [llength $chain]]
        if {$outside > $reach_dbu} {
            lappend lines "$line: left"
            continue
        }
        lappend lines "$line: moved"
        if {!$apply} continue
        set offset 0
        foreach cell [concat [list $inst] $chain] {
            set master [$cell getMaster]
            $cell setPlacementStatus PLACED
            $cell setLocation [expr {$x - [$master getWidth] / 2 - $offset}] [expr {$y - [$master getHeight] / 2}]
            set offset [expr {$offset + [$master getWidth]}]
        }
        incr moved
    }
    set handle [open $report w]
    puts $handle "Core clock leaf nets with a load farther than $limit um from their driver: [llength $lines]; moved: $moved"
    foreach line $lines {
        puts $handle $line
    }
    close $handle
    puts "Clock leaf nets with a load beyond $limit um: [llength $lines]; moved among their loads: $moved ($report)"
    return $moved
}
