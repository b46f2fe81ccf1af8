# Hand-off views of narrows_ame

# Stage folder of the revision being built
set build_dir [expr {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" ? $::env(BUILD_DIR) : "build/rev_a"}]

set step $::env(VIEW_STEP)
set views_db $::env(VIEWS_DB)
set folder $build_dir/handoff

# Read one corner for a timing model, and the slow corner otherwise
read_db $views_db
if {$step in {slow fast}} {
    set stage_corners $step
}
source flow/common.tcl
set ::clock_tree_built 1
file mkdir $folder

if {$step eq "common"} {
    # Write the abstract, the netlist and the constraints as read after the tree
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
    write_verilog $folder/$design.v
    write_verilog -include_pwr_gnd $folder/${design}_power.v
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 4 $folder/$design.sdc

    # Extract with the kit's rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $folder/$design.spef
    puts "Wrote the abstract, netlists, constraints and parasitics of $views_db to $folder"
    exit
}

# Read the constraints without the ports' driving cells
# write_timing_model would otherwise count each driver's delay into every arc of the model, and the
# top level would then see the block's hold better than flat timing does.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $folder/$design.spef

# Leave the clock source latency out of the model, which contains the tree's own latency
set_clock_latency -source 0 [all_clocks]

# Write the timing model of this corner
set library [dict get $corner_libraries $step]
write_timing_model -library_name ${design}_$library -cell_name $design $folder/${design}__$library.lib
puts "Wrote the $step corner's timing model of $views_db to $folder/${design}__$library.lib"
