# Floorplan of narrows_ame

# Read the kit, the macros and the netlist
# Stage folder of the revision being built
set build_dir [expr {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" ? $::env(BUILD_DIR) : "build/rev_a"}]

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob build/views/*.lef]] {
    read_lef $lef
}
source flow/common.tcl
read_verilog build/synth/$design.v
link_design $design
read_constraints constraints/func.sdc

# Outline and channel heights of each revision, core 10 um inside the die
# Revision A was frozen at 42% of the routed cell area of run a15 (Narrows-AME plan, Floorplan). Revision B
# takes its 86.91 um strip from the south band (30 um), the north strip and the two row channels.
set revision [expr {[info exists ::env(REVISION)] && $::env(REVISION) ne "" ? $::env(REVISION) : "A"}]
# west_flush names the macros that stand flush with their column's west edge instead of its east edge.
set outlines {
    A {height 1701.25 south_band 100 channel_south 110 channel_north 140 west_flush {}}
    B {height 1614.34 south_band 80 channel_south 74 channel_north 118 west_flush {u_command_list}}
}
if {![dict exists $outlines $revision]} {
    error "unknown revision $revision"
}
set outline [dict get $outlines $revision]
set die_width 2722.0
set die_height [dict get $outline height]
set core_margin 10.0
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set site_width 0.46
set row_height 2.72
set macro_halo 10.0

# Columns and rows of macros around the voice channel (west) and the mix channel (east), snapped down
# to the site and row grid. Widths and heights are those of the channels between the halos.
set column_width 683.1
set row_span 416.54
# The west strip carries the nets of u_coeff's port 0, whose control pins face it, and at 11 um it held
# most of run a20's global-route overflow. The channel above the middle row carries two data edges
# into the voice channel's corner, so it takes 10 um from the south band.
set west_strip 35.0
set voice_channel 431.0
set mix_channel 115.0
proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}
set column_left [list [snap [expr {$core_left + $west_strip + $macro_halo}] $core_left $site_width]]
lappend column_left [snap [expr {[lindex $column_left 0] + $column_width + 2 * $macro_halo + $voice_channel}] $core_left $site_width]
lappend column_left [snap [expr {[lindex $column_left 1] + $column_width + 2 * $macro_halo + $mix_channel}] $core_left $site_width]
set row_bottom [list [snap [expr {$core_bottom + [dict get $outline south_band] + $macro_halo}] $core_bottom $row_height]]
lappend row_bottom [snap [expr {[lindex $row_bottom 0] + $row_span + 2 * $macro_halo + [dict get $outline channel_south]}] $core_bottom $row_height]
lappend row_bottom [snap [expr {[lindex $row_bottom 1] + $row_span + 2 * $macro_halo + [dict get $outline channel_north]}] $core_bottom $row_height]

# Move each row and column to the nearest grid place whose macro edges cut the global router's 6.9 um
# cells near their outer side. An edge deep inside a cell leaves that cell with no capacity on the
# macro's blocked layers, and the pins along it overflowed (run record a11).
proc align_to_gcells {value origin pitch span low high far_low far_high} {
    set gcell 6.9
    set best ""
    for {set step -20} {$step <= 20} {incr step} {
        set candidate [expr {$origin + (round(($value - $origin) / $pitch) + $step) * $pitch}]
        set near [expr {fmod($candidate, $gcell)}]
        set far [expr {fmod($candidate + $span, $gcell)}]
        if {$near < $low || $near > $high || $far < $far_low || $far > $far_high} continue
        if {$best eq "" || abs($candidate - $value) < abs($best - $value)} {
            set best $candidate
        }
    }
    if {$best eq ""} {
        error "no grid place near $value keeps the macro edges near the outer side of a routing cell"
    }
    return $best
}
set column_left [lmap x $column_left {align_to_gcells $x $core_left $site_width $column_width 2.5 4.5 2.5 4.5}]
set row_bottom [lmap y $row_bottom {align_to_gcells $y $core_bottom $row_height $row_span 4.8 6.7 0.2 2.3}]
puts "Revision $revision: columns at [join $column_left {, }] um, rows at [join $row_bottom {, }] um"

# Macro plan: wrapper instance, row (south first), column (west first), orientation
# The voice cluster holds the west column and u_context2, the mix cluster the east column and the two
# center banks. In the macro's own view port 0 has its control pins on the west edge and port 1 on the
# east edge, so MY turns port 0 east. Every port 0 then faces its cluster's channel, u_coeff's read
# port faces the voice channel, and the center banks' port 1 controls face the voice channel.
set macro_plan {
    u_command_list  0 0 MY
    u_mix_bank0     0 1 MY
    u_mix_bank1     0 2 R0
    u_coeff         1 0 R0
    u_mix_bank3     1 1 MY
    u_mix_bank2     1 2 R0
    u_context1      2 0 MY
    u_context2      2 1 R0
    u_context0      2 2 R0
}

# Find each SRAM by its master and its wrapper's name
proc find_macro {block wrapper masters} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] ni $masters} continue
        if {[string map {\\ {}} [$inst getName]] eq "$wrapper.u_macro"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM in $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

# Box of a wrapper's SRAM in microns
proc macro_box {wrapper} {
    set box [[find_macro [ord::get_db_block] $wrapper $::sram_masters] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Place the macros on the site and row grid, each flush with its column's east edge, or west edge
# where the outline says so. u_command_list is narrower than its column (479.78 um of 683.1 um). Flush
# east, it leaves a pocket of about 200 um between the west strip and its own west edge, which the
# macro cuts off from the voice channel: in revision B the placer filled that pocket with voice logic
# (46% of its area at global placement in run b04, 35% in run b03), whose nets crossed the macro
# on met4 and ran through the 80 um south band, where 23,980 of global-route overflow stood (run b04).
# Flush west, the pocket joins the voice channel. Its port 1, on the west edge, is tied off.
set macros {}
foreach {wrapper row column orientation} $macro_plan {
    set inst [find_macro $block $wrapper $sram_masters]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$wrapper in [dict get $outline west_flush]} {
        set x [lindex $column_left $column]
    } else {
        set x [expr {[lindex $column_left $column] + $column_width - $width}]
    }
    set y [lindex $row_bottom $row]
    set x [snap $x $core_left $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    lappend macros $inst
}

# Check that the macros are legal: inside the core, apart, unrotated, on the grid
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [lindex $core_box 0] || [$box yMin] < [lindex $core_box 1]
        || [$box xMax] > [lindex $core_box 2] || [$box yMax] > [lindex $core_box 3]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "[$inst getName] has orientation [$inst getOrient]; only R0 and MY are allowed"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Keep cells out of a 10 um halo around each macro, and drop the rows of the edge strips, which are
# narrower than the 14 um that tapcell needs to tap a row
foreach inst $macros {
    set box [$inst getBBox]
    set halo_box [list \
        [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    create_blockage -region $halo_box -inst [$inst getName]
}
# Keep the row channels of the center column free for the nets that cross it, but for one row of
# capture and write registers along each macro edge. These blockages are hard and cut the rows, so
# they hold through repair and legalization as well as global placement, and no tap lands in them.
set center_boxes [lmap wrapper {u_mix_bank0 u_mix_bank3 u_context2} {macro_box $wrapper}]
set center_blocks {}
set center_west [expr {[lindex [lindex $center_boxes 0] 0] - $macro_halo}]
set center_east [expr {[lindex [lindex $center_boxes 0] 2] + $macro_halo}]
foreach lower [lrange $center_boxes 0 1] upper [lrange $center_boxes 1 2] {
    set bottom [expr {[snap [expr {[lindex $lower 3] + $macro_halo - 1e-3}] $core_bottom $row_height] + 2 * $row_height}]
    set top [expr {[snap [expr {[lindex $upper 1] - $macro_halo}] $core_bottom $row_height] - $row_height}]
    create_blockage -region [list $center_west $bottom $center_east $top]
    lappend center_blocks [list $center_west $bottom $center_east $top]
    puts [format "Center channel blockage from %.2f to %.2f um" $bottom $top]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Keep the west column's row channels at most 40% full in global placement, so that the voice logic
# stays in the voice channel and these channels keep their tracks for the data edges of u_coeff and
# u_context1 that turn into it. The placer had filled them to 52% in revision A and 69% in revision
# B, where the global route overflowed (runs a22 and b01).
set west_boxes [lmap wrapper {u_command_list u_coeff u_context1} {macro_box $wrapper}]
set west_left [expr {[lindex [lindex $west_boxes 1] 0] - $macro_halo}]
set west_right [expr {[lindex [lindex $west_boxes 1] 2] + $macro_halo}]
foreach lower [lrange $west_boxes 0 1] upper [lrange $west_boxes 1 2] {
    create_blockage -region [list $west_left [expr {[lindex $lower 3] + $macro_halo}] $west_right \
        [expr {[lindex $upper 1] - $macro_halo}]] -max_density 40
}

# Cut the rows under the center blockages too, which cut_rows leaves whole
set cut_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach blocked $center_blocks {
        lassign [lmap value $blocked {expr {round($value * $dbu)}}] x1 y1 x2 y2
        if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_y [$box yMin]
        set pieces {}
        if {[$box xMin] < $x1} {
            lappend pieces [list [$box xMin] [expr {($x1 - [$box xMin]) / $site_width}]]
        }
        if {[$box xMax] > $x2} {
            set start [expr {[$box xMin] + int(ceil(($x2 - [$box xMin]) / double($site_width))) * $site_width}]
            lappend pieces [list $start [expr {([$box xMax] - $start) / $site_width}]]
        }
        odb::dbRow_destroy $row
        set part 0
        foreach piece $pieces {
            lassign $piece start sites
            if {$sites > 0} {
                odb::dbRow_create $block ${name}_[incr part] $site $start $row_y $orient HORIZONTAL $sites $site_width
            }
        }
        incr cut_count
        break
    }
}
puts "Cut $cut_count rows under the center blockages"

# Insert well taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Read the south pin order, one interface a group
set groups {}
set group {}
set order_file [open flow/south_pin_order.txt]
foreach line [split [read $order_file] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match "#*" $line]} {
        if {[llength $group]} {
            lappend groups $group
            set group {}
        }
        continue
    }
    lappend group $line
}
close $order_file
lappend groups $group

# Put each south group beside the logic that it serves, in the hub's order: AHB-Lite under the command
# list and the registers, the fetch ports under the voice channel's south end, and the mix output packed
# at five met2 pitches around the mix channel, so that it does not share the band under u_mix_bank1
# with that macro's data edge.
set voice_west [expr {[lindex [macro_box u_coeff] 2] + $macro_halo}]
set voice_east [expr {[lindex [macro_box u_mix_bank3] 0] - $macro_halo}]
set mix_west [expr {[lindex [macro_box u_mix_bank3] 2] + $macro_halo}]
set mix_east [expr {[lindex [macro_box u_mix_bank2] 0] - $macro_halo}]
# (revision A only: revision B takes its pins from revision A's pin file below)
set command_box [macro_box u_command_list]
set group_places [list \
    [expr {([lindex $command_box 0] + $voice_west) / 2.0}] 11 \
    [expr {$voice_west + 0.3 * ($voice_east - $voice_west)}] 11 \
    [expr {$voice_west + 0.7 * ($voice_east - $voice_west)}] 9 \
    [expr {($mix_west + $mix_east) / 2.0}] 5]
if {[llength $groups] != 4} {
    error "the south pin order has [llength $groups] groups, not four"
}
# Revision A computes the pins; revision B places them at revision A's coordinates, read from the pin
# file that revision A's floorplan writes (name, layer and rectangle in database units), so that the
# south, west and east pins of both are the same by construction, not by a second computation
set pin_file [expr {[info exists ::env(PIN_FILE)] && $::env(PIN_FILE) ne "" ? $::env(PIN_FILE) : "build/rev_a/floorplan/pins.csv"}]
if {$revision eq "A"} {
    set previous_east 0.0
    set south_pins {}
    foreach group $groups {centre pitches} $group_places {
        set pitch [expr {$pitches * 0.46}]
        set span [expr {([llength $group] - 1) * $pitch}]
        set x [expr {0.23 + round(($centre - $span / 2.0 - 0.23) / 0.46) * 0.46}]
        if {$x < $previous_east + 2 * $pitch} {
            error [format "south pin group of [lindex $group 0] would start at %.2f um, west of the group before it" $x]
        }
        foreach name $group {
            if {[$block findBTerm $name] eq "NULL"} {
                error "south pin $name is not a port of $design"
            }
            place_pin -pin_name $name -layer met2 -location [list $x 1.0] -pin_size {0.28 2.0}
            lappend south_pins $name $x
            set previous_east $x
            set x [expr {$x + $pitch}]
        }
    }

    # Put the west and east pins beside the south band, whose height revision B keeps above 80 um, so that
    # both revisions have them at the same coordinates and well below two thirds of either height
    set side_pitch [expr {5 * 0.68}]
    set side_middle 52.0
    set west_pins {
        scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
        scan_mode scan_en core_rst_n core_clk fabric_clk fabric_rst_n
        scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    }
    set east_pins {frame_strobe irq}
    foreach {side pins} [list west $west_pins east $east_pins] {
        set x [expr {$side eq "west" ? 1.0 : $die_width - 1.0}]
        set y [expr {0.34 + round(($side_middle - ([llength $pins] - 1) * $side_pitch / 2) / 0.68) * 0.68}]
        foreach name $pins {
            place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size {2.0 0.3}
            set y [expr {$y + $side_pitch}]
        }
    }
} else {
    if {![file exists $pin_file]} {
        error "revision B needs revision A's pin file $pin_file (make floorplan REVISION=A)"
    }
    set pin_input [open $pin_file]
    set header [gets $pin_input]
    if {$header ne "name,layer,x_min,y_min,x_max,y_max"} {
        error "$pin_file: unexpected header '$header'"
    }
    set placed_count 0
    while {[gets $pin_input line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            error "$pin_file: unparsed line '$line'"
        }
        lassign $fields name layer x_min y_min x_max y_max
        if {[$block findBTerm $name] eq "NULL"} {
            error "$pin_file: $name is not a port of $design"
        }
        set centre [list [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]]
        set size [list [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}]]
        place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
        set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x_min $y_min $x_max $y_max]} {
            error "$name was placed at [$box xMin] [$box yMin] [$box xMax] [$box yMax], not at $x_min $y_min $x_max $y_max"
        }
        incr placed_count
    }
    close $pin_input
    puts "Placed $placed_count pins at revision A's coordinates from $pin_file"
}

# Every port must now have a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

# Revision A writes its pins for revision B
if {$revision eq "A"} {
    file mkdir [file dirname $pin_file]
    set pin_output [open $pin_file w]
    puts $pin_output "name,layer,x_min,y_min,x_max,y_max"
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $pin_output [join [list [$bterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
            }
        }
    }
    close $pin_output
}

# Remove the buffer trees that synthesis built without positions, so that repair buffers each net
# where its cells are placed (chains of buf_2 at fanout 10 cost up to 3.2 ns of run a20's worst path)
remove_buffers

# Give each constant its own tie cell
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO

# Replace flip-flops by their scan twins; chains and scan enables are connected after global placement
scan_replace

# Save the database and reports
set out_dir [expr {[info exists ::env(FLOORPLAN_DIR)] && $::env(FLOORPLAN_DIR) ne "" ? $::env(FLOORPLAN_DIR) : "$build_dir/floorplan"}]
file mkdir $out_dir/reports
set report [open $out_dir/reports/macros.rpt w]
puts $report [format "%-28s %-36s %10s %10s %6s" instance master x_um y_um orient]
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "%-28s %-36s %10.2f %10.2f %6s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
close $report
report_design_area
write_db $out_dir/floorplan.odb
