# Hand-off views of narrows_ame

# Stage folder of the revision being built
set build_dir [expr {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" ? $::env(BUILD_DIR) : "build/rev_a"}]

set step $::env(VIEW_STEP)
set views_db $::env(VIEWS_DB)
set folder $build_dir/handoff

# Read one corner for its parasitics and timing model, and the slow corner otherwise
read_db $views_db
if {$step in {slow typical fast}} {
    set stage_corners $step
}
source flow/common.tcl
set ::clock_tree_built 1
file mkdir $folder

if {$step eq "common"} {
    # Write the abstract and the netlists
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
    write_verilog $folder/$design.v
    write_verilog -include_pwr_gnd $folder/${design}_power.v

    # Write the south pins from west to east, centres in microns
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_bottom [[$block getDieArea] yMin]
    set south {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box yMin] > $die_bottom} continue
                lappend south [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$bterm getName] [[$box getTechLayer] getName]]
            }
        }
    }
    set out [open $folder/${design}_south_pins.csv w]
    puts $out "order,port,layer,x_um,y_um"
    set order 0
    foreach pin [lsort -real -index 0 $south] {
        lassign $pin x y name layer
        puts $out [format "%d,%s,%s,%.3f,%.3f" [incr order] $name $layer $x $y]
    }
    close $out
    puts "Wrote the abstract, the netlists and $order south pins of $views_db to $folder"
    exit
}

if {$step in {func shift}} {
    # Write the mode's constraints as read after the tree, against the slow corner's parasitics
    # The port budgets refer to the register nearest the mean clock arrival, which the parasitics move.
    read_spef $folder/${design}__[dict get $corner_libraries slow].spef
    read_constraints constraints/$step.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 4 $folder/${design}__$step.sdc
    puts "Wrote the $step mode's constraints of $views_db to $folder/${design}__$step.sdc"
    exit
}

# Give each cut the resistance of sky130A's LEF, as sign-off does
# Neither the kit's technology LEF nor the extraction rules hold a via resistance.
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with sign-off's rules for the corner
set library [dict get $corner_libraries $step]
set rules [dict get {slow max typical nom fast min} $step]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $folder/${design}__$library.spef

# Read the parasitics back, and the constraints without the ports' driving cells
# write_timing_model would otherwise count each driver's delay into every arc of the model, and the
# top level would then see the block's hold better than flat timing does.
read_spef $folder/${design}__$library.spef
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Leave the clock source latency out of the model, which contains the tree's own latency
set_clock_latency -source 0 [all_clocks]

# Write the timing model of this corner
set model_file $folder/${design}__$library.lib
write_timing_model -library_name ${design}_$library -cell_name $design $model_file

# Give the model the outline's area
# write_timing_model gives the sum of the cells' areas and leaves out the attribute's semicolon.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set model [open $model_file]
set text [read $model]
close $model
if {![regsub {\n(\s*)area : [0-9.]+ *;?\s*\n} $text [format "\n\\1area : %.3f;\n" $outline_area] text]} {
    error "$model_file has no area attribute"
}
set model [open $model_file w]
puts -nonewline $model $text
close $model
puts "Wrote the $step corner's parasitics and timing model of $views_db to $folder"
