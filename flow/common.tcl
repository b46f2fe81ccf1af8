# Common stage settings

# Pin the thread count so that runs repeat exactly
set_thread_count 4

set design narrows_ame
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Liberty files of the corners
set corner_libraries {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}

# Read the given corners, each with the macros' one typical view; a single corner is read unnamed
proc read_corners {corners} {
    set options {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set options [list -corner $corner]
        }
        read_liberty {*}$options $::cell_lib_dir/sky130_fd_sc_hd__[dict get $::corner_libraries $corner].lib
        foreach master $::sram_masters {
            read_liberty {*}$options build/views/$master.lib
        }
    }
}

# Read the slow corner, unless the stage names its corners first
if {![info exists stage_corners]} {
    set stage_corners slow
}
read_corners $stage_corners

# Fail on a constraint that matches nothing or an endpoint left unconstrained
proc read_constraints {sdc} {
    tee -variable sdc_log -quiet [list read_sdc $sdc]
    set unmatched [regexp -all -line -inline {^.*STA-\d+.*(not found|matched nothing|no .* match).*$} $sdc_log]
    if {[llength $unmatched]} {
        puts $sdc_log
        error "$sdc names objects that do not exist"
    }
    tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    set faults 0
    set unstitched 0
    set section ""
    foreach line [split $setup_log \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb section]} continue
        set pin [string trim $line]
        # Allow scan pins that wait for stitching after global placement
        if {[string match "unconstrained endpoint*" $section] && [regexp {/(SCD|SCE)$} $pin] && [unconnected $pin]} {
            incr unstitched
            continue
        }
        # Allow an unused SRAM read port whose clock is tied to a constant
        if {[string match "unclocked register/latch pin*" $section] && [tied_to_constant $pin]} {
            puts "Note: $pin is tied to a constant and has no clock"
            continue
        }
        puts "$section: $pin"
        incr faults
    }
    if {$unstitched} {
        puts "Note: $unstitched scan pins are not stitched yet"
    }
    if {$faults} {
        error "$sdc leaves $faults endpoints, registers or clocks unconstrained"
    }
    puts "Constraints $sdc: every name matched, every endpoint constrained"
}

# Instance pin of a name as the timer prints it
proc find_iterm {pin_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}

proc unconnected {pin_name} {
    set iterm [find_iterm $pin_name]
    return [expr {$iterm ne "NULL" && [$iterm getNet] eq "NULL"}]
}

# True when a pin's net is driven by a tie cell
proc tied_to_constant {pin_name} {
    set iterm [find_iterm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Setup WNS and TNS of each clock, from the endpoints' worst paths
proc report_clock_slack {file} {
    set out [open $file w]
    puts $out [format "%-12s %10s %12s %10s" clock wns_ns tns_ns failing]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set wns 0.0
        set tns 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
            set slack [get_property $path slack]
            set wns [expr {min($wns, $slack)}]
            set tns [expr {$tns + $slack}]
            incr failing
        }
        puts $out [format "%-12s %10.3f %12.3f %10d" $name $wns $tns $failing]
        puts [format "Clock %s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $name $wns $tns $failing]
    }
    set hold Inf
    foreach path [find_timing_paths -path_delay min -group_path_count 1] {
        set hold [expr {min($hold, [get_property $path slack])}]
    }
    puts $out [format "hold worst slack %.3f ns" $hold]
    puts [format "Hold worst slack %.3f ns" $hold]
    close $out
}

# Setup, hold, skew and latency of each clock at each corner, printed and written to a report
proc report_corners {file} {
    set out [open $file w]
    puts $out [format "%-6s %-12s %10s %12s %8s %10s" corner clock wns_ns tns_ns failing hold_ns]
    foreach corner $::stage_corners {
        foreach clock [get_clocks *] {
            set name [get_name $clock]
            set wns 0.0
            set tns 0.0
            set failing 0
            foreach path [find_timing_paths -scenes $corner -path_delay max -path_group $name \
                              -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
                set slack [get_property $path slack]
                set wns [expr {min($wns, $slack)}]
                set tns [expr {$tns + $slack}]
                incr failing
            }
            set hold Inf
            foreach path [find_timing_paths -scenes $corner -path_delay min -path_group $name -group_path_count 1] {
                set hold [expr {min($hold, [get_property $path slack])}]
            }
            puts $out [format "%-6s %-12s %10.3f %12.3f %8d %10.3f" $corner $name $wns $tns $failing $hold]
            puts [format "Corner %s, clock %s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints, hold %.3f ns" \
                      $corner $name $wns $tns $failing $hold]
        }
    }
    foreach corner $::stage_corners {
        foreach check {setup hold} {
            tee -variable skew -quiet [list report_clock_skew -$check -scenes $corner -digits 3]
            puts $out "\n$corner corner, $check skew\n$skew"
        }
        tee -variable latency -quiet [list report_clock_latency -scenes $corner -digits 3]
        puts $out "\n$corner corner, latency\n$latency"

        # Print the rising edge's latency range and skew of each clock
        set name ""
        foreach line [split $latency \n] {
            if {[regexp {^Clock (\S+)} $line -> name]} {
                set printed 0
            } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
                set range [list $early $late]
            } elseif {[regexp {^\s*([-0-9.]+)\s+skew$} $line -> value] && !$printed} {
                puts "Corner $corner, clock $name: latency [lindex $range 0] to [lindex $range 1] ns, skew $value ns"
                set printed 1
            }
        }
    }
    close $out
}

# Worst setup slack and failing endpoints of each unit, named by the endpoint's hierarchy
proc report_unit_slack {file} {
    set units {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slash [string last / $endpoint]
        if {$slash < 0} {
            set unit (ports)
        } else {
            set unit [join [lrange [split [string range $endpoint 0 [expr {$slash - 1}]] .] 0 end-1] .]
            if {$unit eq ""} {
                set unit (top)
            }
        }
        set slack [get_property $path slack]
        if {![dict exists $units $unit]} {
            dict set units $unit [list $slack 0 $endpoint]
        }
        lassign [dict get $units $unit] worst count worst_endpoint
        if {$slack < $worst} {
            set worst $slack
            set worst_endpoint $endpoint
        }
        dict set units $unit [list $worst [incr count] $worst_endpoint]
    }
    set out [open $file w]
    puts $out [format "%-40s %10s %8s  %s" unit wns_ns failing worst_endpoint]
    foreach {unit entry} [lsort -stride 2 -real -index {1 0} $units] {
        lassign $entry worst count endpoint
        puts $out [format "%-40s %10.3f %8d  %s" $unit $worst $count $endpoint]
    }
    close $out
}

# Fail on a supply pin left unconnected or a grid that check_power_grid rejects
proc check_supplies {args} {
    global_connect
    foreach net {VPWR VGND} {
        check_power_grid -net $net {*}$args
    }
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    puts "Every supply pin is connected and both grids pass check_power_grid"
}
