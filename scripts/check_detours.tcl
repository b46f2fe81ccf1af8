# Nets that jump a macro

# Load the database
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    error "set CHECK_DB to a placed .odb that exists"
}
read_db $::env(CHECK_DB)
puts "Checking $::env(CHECK_DB)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the macro boxes
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $macros]} {
    error "no macro in $::env(CHECK_DB)"
}

# A pin of a standard cell, as a point
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Two points on opposite sides of a macro: apart across its width within its height, or across its
# height within its width. Such a net must go round the macro, at least half its shorter side.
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

# Check every net that joins two buffers or inverters
set nets 0
set jumps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} $master]} continue
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    incr nets
    set from [pin_point $driver]
    foreach sink $sinks {
        set to [pin_point $sink]
        foreach macro $macros {
            if {[opposite $from $to $macro]} {
                lappend jumps [list [$net getName] [lindex $macro 0] \
                    [expr {([lindex $from 0] + 0.0) / $dbu}] [expr {([lindex $from 1] + 0.0) / $dbu}] \
                    [expr {([lindex $to 0] + 0.0) / $dbu}] [expr {([lindex $to 1] + 0.0) / $dbu}]]
                break
            }
        }
    }
}

# Report them
foreach jump [lrange $jumps 0 19] {
    lassign $jump net macro x1 y1 x2 y2
    puts [format "JUMP %s over %s: (%.1f, %.1f) to (%.1f, %.1f) um" $net $macro $x1 $y1 $x2 $y2]
}
puts "[llength $jumps] of $nets buffer-to-buffer nets have their pins on opposite sides of a macro"
if {[llength $jumps]} {
    error "detour check failed: [llength $jumps] nets in $::env(CHECK_DB)"
}
puts "Detour check passed"
