# Buffer pairs that jump a macro

# Macro boxes in database units
proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# A pin as a point; an instance's centre when the pin has no shape
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Two points on opposite sides of a macro: apart across its width within its height, or across its
# height within its width. A wire between them must go round the macro.
proc opposite {a b macro} {
    lassign $a ax ay
    lassign $b bx by
    lassign $macro name x1 y1 x2 y2
    set across_x [expr {($ax <= $x1 && $bx >= $x2) || ($bx <= $x1 && $ax >= $x2)}]
    set across_y [expr {($ay <= $y1 && $by >= $y2) || ($by <= $y1 && $ay >= $y2)}]
    set within_y [expr {$ay > $y1 && $ay < $y2 && $by > $y1 && $by < $y2}]
    set within_x [expr {$ax > $x1 && $ax < $x2 && $bx > $x1 && $bx < $x2}]
    return [expr {($across_x && $within_y) || ($across_y && $within_x)}]
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]
}

# Every buffer-to-buffer net whose driver and a sink lie on opposite sides of a macro: a list of
# net, sink buffer and macro box
proc find_jumps {} {
    set macros [macro_boxes]
    set jumps {}
    set ::buffer_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![is_buffer [$iterm getInst]]} continue
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || ![llength $sinks]} continue
        incr ::buffer_nets
        set from [pin_point $driver]
        foreach sink $sinks {
            foreach macro $macros {
                if {[opposite $from [pin_point $sink] $macro]} {
                    lappend jumps [list $net [$sink getInst] $macro $from]
                    break
                }
            }
        }
    }
    return $jumps
}

# Move the sink buffer of every jump beside the macro, into the channel on the nearer side, level
# with the macro's edge that faces the sink's own loads. The net then goes round the macro, as the
# router would take it, and the buffers stand where the wire runs. Legalization follows.
proc move_jumping_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {round(15.0 * $dbu)}]
    set moved 0
    foreach jump [find_jumps] {
        lassign $jump net sink macro from
        lassign $macro name x1 y1 x2 y2
        lassign [pin_point [$sink findITerm A]] sx sy
        lassign $from fx fy
        if {($fy <= $y1 && $sy >= $y2) || ($sy <= $y1 && $fy >= $y2)} {
            # Across the height: go round the short side that faces the block's middle, where the
            # cluster channels are, or the nearer side in the center column
            set third [expr {[[$block getDieArea] dx] / 3}]
            if {$x2 < $third} {
                set x [expr {$x2 + $step}]
            } elseif {$x1 > 2 * $third} {
                set x [expr {$x1 - $step}]
            } else {
                set x [expr {$sx - $x1 < $x2 - $sx ? $x1 - $step : $x2 + $step}]
            }
            set y [expr {$sy >= $y2 ? $y2 - $step : $y1 + $step}]
        } else {
            # Across the width: go round the nearer long side, near the sink's end
            set y [expr {$sy - $y1 < $y2 - $sy ? $y1 - $step : $y2 + $step}]
            set x [expr {$sx >= $x2 ? $x2 - $step : $x1 + $step}]
        }
        $sink setLocation [expr {max([[$block getCoreArea] xMin], $x)}] [expr {max([[$block getCoreArea] yMin], $y)}]
        $sink setPlacementStatus PLACED
        incr moved
    }
    puts "Moved $moved buffers beside the macros that their nets jumped"
    return $moved
}

# Move and legalize until no buffer pair jumps a macro, three rounds at most, since legalization can
# put a moved buffer back across its macro
proc legalize_without_jumps {} {
    for {set round 1} {$round <= 3} {incr round} {
        set moved [move_jumping_buffers]
        detailed_placement -max_displacement {1500 400}
        if {!$moved} break
    }
    set left [llength [find_jumps]]
    puts "After legalization $left buffer-to-buffer nets jump a macro"
    return $left
}
