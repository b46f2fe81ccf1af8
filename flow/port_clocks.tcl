# Port registers' clock arrival

# Sign-off holds every register on a port path within 0.5 ns of its clock's mean arrival at the
# registers, at every corner, and the port budgets of func.sdc count from that mean. The session
# must have the constraints read, the clocks propagated and parasitics set.

# Data ports of a clock: inputs and outputs, clocks, resets and scan controls aside
proc port_clock_data_ports {clock_name} {
    set skip {core_clk fabric_clk core_rst_n fabric_rst_n scan_mode scan_en}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $skip} {
            lappend inputs $port
        }
    }
    return [list $inputs [all_outputs]]
}

# Clock pins of the registers of clock_name that a path from an input or to an output of that clock meets
proc port_register_pins {clock_name} {
    lassign [port_clock_data_ports $clock_name] inputs outputs
    set pins {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[get_name [get_property $path endpoint_clock]] ne $clock_name} continue
        set endpoint [get_property $path endpoint]
        set instance [get_property $endpoint full_name]
        set instance [string range $instance 0 [expr {[string last / $instance] - 1}]]
        dict set pins $instance 1
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        set clock [get_property $path startpoint_clock]
        if {$clock eq "" || [get_name $clock] ne $clock_name} continue
        set instance [get_property $start full_name]
        set instance [string range $instance 0 [expr {[string last / $instance] - 1}]]
        dict set pins $instance 1
    }
    set result {}
    foreach instance [dict keys $pins] {
        set cell [get_cells -quiet $instance]
        if {![llength $cell] || [string match *clkp* [get_property $cell ref_name]]} continue
        set pin [get_pins -quiet $instance/CLK]
        if {[llength $pin]} {
            lappend result $pin
        }
    }
    return $result
}

# Clock arrival in ns at a register's clock pin at each corner, as {corner ns}: midway between the early
# and the late arrival of the rising edge, from the clock-arrival helpers that func.sdc sources
proc port_clock_arrivals {pin clock_name} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock_name]} {
        error "[get_full_name $pin] has no arrival of $clock_name"
    }
    return [dict map {corner seconds} [dict get $arrivals $clock_name] {expr {$seconds * 1e9}}]
}

# Print, for each corner, the mean, the range of the port registers and those beyond margin ns
proc report_port_clocks {clock_name corners margin {file ""}} {
    set pins [port_register_pins $clock_name]
    set lines {}
    foreach corner $corners {
        set mean [mean_clock_arrival $clock_name $corner]
        set over 0
        set low Inf
        set high -Inf
        foreach pin $pins {
            set arrival [dict get [port_clock_arrivals $pin $clock_name] $corner]
            set low [expr {min($low, $arrival - $mean)}]
            set high [expr {max($high, $arrival - $mean)}]
            if {abs($arrival - $mean) > $margin} {
                incr over
                lappend lines [format "  %-6s %+.3f ns %s" $corner [expr {$arrival - $mean}] [get_full_name $pin]]
            }
        }
        set line [format "%s at the %s corner: mean arrival %.3f ns, %d port registers from %+.3f to %+.3f ns of it, %d beyond %.2f ns" \
                      $clock_name $corner $mean [llength $pins] $low $high $over $margin]
        puts $line
        set lines [linsert $lines 0 $line]
    }
    if {$file ne ""} {
        set out [open $file w]
        puts $out [join $lines \n]
        close $out
    }
    return $pins
}
