# Nets that jump a macro

# Load the database
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    error "set CHECK_DB to a placed .odb that exists"
}
read_db $::env(CHECK_DB)
puts "Checking $::env(CHECK_DB)"
source flow/detours.tcl

# Report the nets whose buffers stand on opposite sides of a macro
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set jumps [find_jumps]
foreach jump [lrange $jumps 0 19] {
    lassign $jump net sink macro from
    lassign [pin_point [$sink findITerm A]] x y
    puts [format "JUMP %s over %s: (%.1f, %.1f) to (%.1f, %.1f) um" [$net getName] [lindex $macro 0] \
        [expr {[lindex $from 0] / double($dbu)}] [expr {[lindex $from 1] / double($dbu)}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "[llength $jumps] of $::buffer_nets buffer-to-buffer nets have their pins on opposite sides of a macro"
if {[llength $jumps]} {
    error "detour check failed: [llength $jumps] nets in $::env(CHECK_DB)"
}
puts "Detour check passed"
