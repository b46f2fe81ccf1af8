# Capture registers of the SRAMs' read data, moved to the macro edge (a trial in the ECO and in global placement)
#
# An SRAM's dout pins launch on the falling clock edge, so the path from a dout pin to its capture
# register has half a period (6.1 ns at 82 MHz, less 0.95 ns of clock-to-output at the slow corner).
# Run a32's placement put some capture registers beside the logic that reads them instead of beside
# the macro: u_context2.dout0_q[17] stood 1,104 um from its pin, behind 21 wire buffers, and missed
# setup by 0.699 ns in sign-off's timing of the routed layout; the ECO's repair could not mend it
# (-0.323 ns), since it moves no register. Moving the register to the pin turns that wire into the
# register's output net, which has a whole period, and which the ECO's repair then buffers.
#
# move_capture_registers takes every macro output pin whose net, followed through buffers, ends at
# exactly one register data pin D (antenna diodes aside) farther than limit_um from the pin, and no
# other cell. It removes the buffers and diodes of that net, so that the pin drives the register
# alone, and places the register just outside the macro's halo beside the pin, PLACED, for the ECO's
# legalization to settle, and drops the wires of the nets that it changed. It returns the number of
# registers moved. It runs before the incremental global routing starts: with that running,
# remove_buffers stopped on a removed buffer's routes (GRT-0703).

proc capture_is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc capture_is_diode {inst} {
    return [string match *__diode_* [[$inst getMaster] getName]]
}

proc capture_is_register {inst} {
    return [regexp {__s?df[a-z]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc move_capture_registers {limit_um halo_um report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [open $report w]
    puts $out "macro pin, register, distance before (um), buffers and diodes removed"
    set moved 0
    set skipped 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            # Follow the net through buffers
            set buffers {}
            set diodes {}
            set registers {}
            set others 0
            set nets [list $net]
            while {[llength $nets]} {
                set nets [lassign $nets current]
                foreach sink [$current getITerms] {
                    if {![$sink isInputSignal]} continue
                    set inst [$sink getInst]
                    if {[capture_is_diode $inst]} {
                        lappend diodes $inst
                    } elseif {[capture_is_buffer $inst]} {
                        lappend buffers $inst
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend nets [$output getNet]
                            }
                        }
                    } elseif {[capture_is_register $inst] && [[$sink getMTerm] getName] eq "D"} {
                        lappend registers $inst
                    } else {
                        incr others
                    }
                }
            }
            if {[llength $registers] != 1 || $others} continue
            set register [lindex $registers 0]
            set pin [$iterm getBBox]
            set px [$pin xCenter]
            set py [$pin yCenter]
            lassign [$register getLocation] rx ry
            set distance [expr {(abs($rx - $px) + abs($ry - $py)) / double($dbu)}]
            if {$distance <= $limit_um} continue
            if {[$register getPlacementStatus] eq "LOCKED"} {
                incr skipped
                continue
            }
            # Side of the macro that the pin stands on, and a place just outside the halo there
            set halo [expr {round($halo_um * $dbu)}]
            set width [[$register getMaster] getWidth]
            set height [[$register getMaster] getHeight]
            set x [expr {$px - $width / 2}]
            set y [expr {$py - $height / 2}]
            if {$py >= [$box yMax] - $dbu} {
                set y [expr {[$box yMax] + $halo}]
            } elseif {$py <= [$box yMin] + $dbu} {
                set y [expr {[$box yMin] - $halo - $height}]
            } elseif {$px <= [$box xMin] + $dbu} {
                set x [expr {[$box xMin] - $halo - $width}]
            } else {
                set x [expr {[$box xMax] + $halo}]
            }
            set names [lmap buffer $buffers {$buffer getName}]
            if {[llength $names]} {
                # remove_buffers strips every buffer when it gets no name it knows: count what it removed
                set before [llength [$block getInsts]]
                remove_buffers {*}$names
                set removed [expr {$before - [llength [$block getInsts]]}]
                if {$removed != [llength $names]} {
                    close $out
                    error "remove_buffers removed $removed cells for the [llength $names] buffers of [$macro getName]/[[$iterm getMTerm] getName]"
                }
            }
            foreach diode $diodes {
                odb::dbInst_destroy $diode
            }
            $register setPlacementStatus PLACED
            $register setLocation $x $y
            # Drop the old wires of the pin's net and of the register's nets, to be routed again
            foreach wired [concat [list $iterm] [$register getITerms]] {
                set wired_net [$wired getNet]
                if {$wired_net ne "NULL" && ![$wired_net isSpecial] && [$wired_net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$wired_net getWire]
                }
            }
            puts $out [format "%s/%s, %s, %.0f, %d and %d" [$macro getName] [[$iterm getMTerm] getName] \
                [$register getName] $distance [llength $names] [llength $diodes]]
            incr moved
        }
    }
    close $out
    puts "Moved $moved capture registers farther than $limit_um um to their macro pins ($skipped locked ones left)"
    return $moved
}
