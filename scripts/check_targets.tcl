# Utilization, pin and clock-tree targets

# Stage folder of the revision being built
set build_dir [expr {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" ? $::env(BUILD_DIR) : "build/rev_a"}]

# Clock-tree budgets of the plan at the slow corner, in ns: insertion delay, skew
set tree_budgets {core_clk {4.5 0.6} fabric_clk {2.0 0.3}}

set_thread_count 4

# Load the slow and fast corners, then the routed database or a DEF with the kit's and the macros' LEFs
set design_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/route/routed.odb"}]
if {![file exists $design_file]} {
    error "$design_file does not exist: set CHECK_DB to a routed .odb or a .def"
}
puts "Checking $design_file"
define_corners slow fast
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty -corner slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty -corner slow build/views/$master.lib
    read_liberty -corner fast build/views/$master.lib
}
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
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

# Free area: the core less the SRAMs and their halos. Pick the SRAMs by name, because the kit's
# sky130_ef_sc_hd__decap_12 also has a block LEF.
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set free [box_area $core_box]
set macro_count 0
foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        set free [expr {$free - [overlap_area [halo_box $inst] $core_box]}]
        incr macro_count
    }
}
if {$macro_count != 9} {
    fail "expected nine SRAM macros, found $macro_count"
}

# Utilization: every standard cell but fill and decap over the free area
puts "Checking utilization"
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[counted_cell $inst]} {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
set utilization [expr {100.0 * $cell_area / $free}]
set summary [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 free), target %.0f%%" \
    $utilization $cell_area $free $utilization_target_pct]
# A point either side of the target is the plan's tolerance for the area that repair adds
if {abs($utilization - $utilization_target_pct) > 1.0} {
    fail $summary
} else {
    pass $summary
}

# Pins: south in the hand-off file, frame_strobe and irq east, the rest west, none north
puts "Checking pins"
set south_pins {}
set order_file [open flow/south_pin_order.txt]
foreach line [split [read $order_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend south_pins $line
    }
}
close $order_file
set east_pins {frame_strobe irq}

# West and east pins below two thirds of the height of revision A, and of revision B, which loses a north strip
# of an eighth of revision A's geometric free area: 86.91 um, to the outline height of 1,614.34 um that the
# specification gives revision B (this check's own free area, 1,869,791 um2 on revision A, excludes the
# halos and gave 85.9 um, a limit 0.7 um too high)
# A revision B layout is itself the shorter outline, so both limits are two thirds of its height
set revision_b_height 1614.34
set strip [expr {$revision eq "B" ? 0.0 : $die_height - $revision_b_height}]
set limit_a [expr {2.0 / 3.0 * $die_height}]
set limit_b [expr {2.0 / 3.0 * ($die_height - $strip)}]
puts [format "     west and east pins below %.1f um (revision A) and %.1f um (revision B, strip %.1f um)" \
    $limit_a $limit_b $strip]
set counts [dict create south 0 west 0 east 0 north 0]
set highest 0.0
set first $failures
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port $name has no pin"
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } else {
        fail "port $name lies inside the die"
        continue
    }
    dict incr counts $side
    if {$name in $south_pins} {
        set expected south
    } elseif {$name in $east_pins} {
        set expected east
    } else {
        set expected west
    }
    if {$side ne $expected} {
        fail "port $name is on the $side edge, not the $expected edge"
    }
    if {$side in {west east}} {
        set height [expr {([$box yMax] - [$die yMin]) / double($dbu)}]
        set highest [expr {max($highest, $height)}]
        if {$height > $limit_a} {
            fail [format "port %s reaches %.1f um, above two thirds of revision A" $name $height]
        } elseif {$height > $limit_b} {
            fail [format "port %s reaches %.1f um, above two thirds of revision B" $name $height]
        }
    }
}
if {$failures == $first} {
    pass [format "%d south, %d west, %d east and no north pins; west and east pins reach %.1f um at most" \
        [dict get $counts south] [dict get $counts west] [dict get $counts east] $highest]
}

# Clock trees: propagated, with parasitics extracted from the wires or estimated from placement
puts "Checking clock trees"
foreach clock_port {core_clk fabric_clk} {
    if {[$block findBTerm $clock_port] eq "NULL"} {
        error "port $clock_port is missing, so the clock trees cannot be measured ($failures faults before)"
    }
}
# Mark the tree as built, so that the SDC counts the port budgets from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set routed 0
foreach clock_port {core_clk fabric_clk} {
    set net [[$block findBTerm $clock_port] getNet]
    if {[llength [$net getITerms]] > 16} {
        fail "$clock_port drives [llength [$net getITerms]] pins straight from its port, so it has no tree"
    }
    if {[$net getWire] ne "NULL"} {
        set routed 1
    }
}
if {$routed} {
    file mkdir $build_dir/check
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
    write_spef $build_dir/check/targets.spef
    read_spef $build_dir/check/targets.spef
    puts "     parasitics extracted from the routed wires"
} else {
    estimate_parasitics -placement
    puts "     parasitics estimated from placement, since the clock nets have no wires"
}

# Measure the tree without the derates, which would add about a tenth of the latency to the skew
unset_timing_derate
foreach clock {core_clk fabric_clk} {
    foreach corner {slow fast} {
        tee -variable latency_report -quiet [list report_clock_latency -scenes $corner -clocks $clock -digits 3]
        set rising [split [regsub {fall -> fall.*} $latency_report {}] \n]
        set latency_line [lsearch -inline -regexp $rising {^\s*[-0-9.]+\s+[-0-9.]+\s+latency$}]
        set skew_line [lsearch -inline -regexp $rising {^\s*[-0-9.]+\s+skew$}]
        if {$latency_line eq "" || $skew_line eq ""} {
            puts $latency_report
            error "no rising-edge latency for $clock at the $corner corner in the report above"
        }
        lassign $latency_line earliest latest
        set skew [lindex $skew_line 0]
        set summary [format "%s at the %s corner: insertion delay %.3f to %.3f ns, skew %.3f ns" \
            $clock $corner $earliest $latest $skew]
        lassign [dict get $tree_budgets $clock] insertion_budget_ns skew_budget_ns
        set misses {}
        if {$corner eq "slow" && $latest > $insertion_budget_ns} {
            lappend misses "insertion delay above $insertion_budget_ns ns"
        }
        if {$skew > $skew_budget_ns} {
            lappend misses "skew above $skew_budget_ns ns"
        }
        if {[llength $misses]} {
            fail "$summary; [join $misses {, }]"
        } else {
            pass $summary
        }
    }
}

# Clock-path slew has no target of its own: the SDC limits every net with one design-wide max transition
foreach sdc [glob constraints/*.sdc] {
    set sdc_file [open $sdc]
    set text [read $sdc_file]
    close $sdc_file
    if {[regexp {set_max_transition[^\n]*-clock_path} $text]} {
        fail "$sdc limits clock-path slew, which this check does not measure"
    }
}
puts "     clock-path slew: no target, since the SDC sets only a design-wide max transition"

if {$failures} {
    error "target check failed: $failures faults in $design_file"
}
puts "Target check passed: $design_file"
