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
