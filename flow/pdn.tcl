# Power grid of narrows_ame

# Stage folder of the revision being built
set build_dir [expr {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" ? $::env(BUILD_DIR) : "build/rev_a"}]

read_db $build_dir/floorplan/floorplan.odb
source flow/common.tcl

# Connect cell and SRAM supplies
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern {.*u_macro} -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern {.*u_macro} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

# Build met1 rails, met4 straps in the channels and met5 straps over the whole block
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Reach each SRAM's met4 supply bars from the met5 straps
define_pdn_grid -name sram -macro -cells $sram_masters \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Fail on any supply that the grid does not reach
check_supplies -floorplanning

write_db $build_dir/pdn/pdn.odb
