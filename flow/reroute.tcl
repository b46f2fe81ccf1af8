# Route again in detail, in an OpenROAD session of its own, every net near a routed database's
# remaining detailed-router violations
#
# REROUTE_DB        the database (read, and written back unless REROUTE_OUT is set)
# REROUTE_REPORT    the router's -output_drc report of that database (read, and written back)
# REROUTE_OUT       the database to write (default REROUTE_DB)
# ROUTE_UNROUTE_WINDOW  um around each violation's box (2); ROUTE_THREADS (8)
# REROUTE_ITERATIONS    bound on the router's iterations (none by default)
#
# Every signal net with a wire or via within the window of a violation loses its wires
# (flow/window_nets.py), and the router routes them again on the global routes that the database
# keeps as their guides. The session routes once: in runs a36, a37 and a38 (record "Runs a35 to a37
# and b07 to b08" and the record of run a38), each detailed route that followed another detailed_route
# call in the same session (after a DRT-1231 stop or a routing pass) stalled near 2,157 violations, and
# run a38's second pass, after the same unrouting as here, ended at exactly the first pass's 2,157; the
# trial on a database read into a fresh session reached none. A DRT-1231 stop (a pin without access
# point) destroys the wires of that cell's nets, writes the database and exits with status 2, so
# that the caller starts a new session on it. Exit status 0: routed; the report holds what is left.
proc reroute_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "reroute.tcl needs $name"
    }
    return $default
}
set db_in [reroute_env REROUTE_DB]
set report [reroute_env REROUTE_REPORT]
set db_out [reroute_env REROUTE_OUT $db_in]
set window [reroute_env ROUTE_UNROUTE_WINDOW 2]
foreach path [list $db_in $report] {
    if {![file exists $path]} {
        error "reroute.tcl: $path does not exist"
    }
}
read_db $db_in
source flow/common.tcl
source $platform_dir/setRC.tcl
source flow/regions.tcl
set_routing_layers -signal met1-met4 -clock [env_or CLOCK_LAYERS met3-met4]
foreach layer {met1 met2 met3 met4} adjustment [env_or ROUTE_ADJUSTMENTS {0.15 0.15 0.1 0.1}] {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

set handle [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "The database's route has $violations violations in $report"
if {$violations} {
    set list_file [file rootname $report]_window.nets
    puts [exec -ignorestderr openroad -python flow/window_nets.py $db_in $report $window $list_file]
    set handle [open $list_file]
    set names [split [string trim [read $handle]] \n]
    close $handle
} else {
    set names {}
}
# The trial's commands: an incremental global route around the unrouting (it reroutes none of these
# nets, whose pins are unchanged)
global_route -start_incremental
set destroyed 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts "Destroyed the wires of $destroyed nets within $window um of those violations"
global_route -end_incremental -allow_congestion

set bound {}
if {[info exists ::env(REROUTE_ITERATIONS)] && $::env(REROUTE_ITERATIONS) ne ""} {
    set bound [list -droute_end_iter $::env(REROUTE_ITERATIONS)]
}
set_thread_count [env_or ROUTE_THREADS 8]
set start [clock seconds]
set scratch [file rootname $report]_reroute.rpt
file delete -force $scratch
if {[catch {tee -variable listing [list detailed_route {*}$bound -output_drc $scratch \
        -drc_report_iter_step 2 -verbose 1]} message]} {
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
    set cleared 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    write_db $db_out
    puts "Detailed routing stopped with DRT-1231 on $name/$pin: destroyed the wires of $cleared nets\
        of that cell and wrote $db_out for a new session"
    exit 2
}
puts [format "Detailed routing took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
write_db $db_out
file rename -force $scratch $report
set handle [open $report]
set left [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "Rerouted route left $left violations (report $report)"
