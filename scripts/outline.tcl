# Outline figures at RTL freeze

# Target utilization, aspect ratio and core margin of the plan
# Stage folder of the revision being built
set build_dir [expr {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" ? $::env(BUILD_DIR) : "build/rev_a"}]

set target_utilization 0.42
set aspect 1.6
set core_margin 10.0

set design_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/route/routed.odb"}]
if {![file exists $design_file]} {
    error "$design_file does not exist: set CHECK_DB to a routed .odb"
}
read_db $design_file
source flow/regions.tcl

# Cell area as the plan defines it, and the free area of this outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    if {![counted_cell $inst]} continue
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [$box getDX] / double($dbu) * [$box getDY] / double($dbu)}]
    incr cells
}
if {$cells == 0} {
    error "$design_file holds no standard cells"
}
set free [free_area]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set blocked [expr {$core_area - $free}]

# Outline whose free area holds the cells at the target, with the macros and halos unchanged:
# (1.6 h - 20) (h - 20) - blocked = cells / 0.42
set needed [expr {$cell_area / $target_utilization}]
set a $aspect
set b [expr {-2 * $core_margin * ($aspect + 1)}]
set c [expr {4 * $core_margin * $core_margin - $blocked - $needed}]
set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set width [expr {$aspect * $height}]

# Revision B gives up one eighth of revision A's free area as a strip along the north edge
set strip [expr {$needed / 8.0 / ($width - 2 * $core_margin)}]

puts [format "Layout %s: %d standard cells, %.0f um2 (fill and decap left out)" $design_file $cells $cell_area]
puts [format "This outline: %.2f x %.2f um, free area %.0f um2, utilization %.1f%%" \
    $die_width $die_height $free [expr {100.0 * $cell_area / $free}]]
puts [format "Outline at %.0f%% and %.1f to 1: %.1f x %.1f um, die area %.0f um2, free area %.0f um2" \
    [expr {100 * $target_utilization}] $aspect $width $height [expr {$width * $height}] $needed]
puts [format "Revision B: north strip %.1f um, outline %.1f x %.1f um, die area %.0f um2" \
    $strip $width [expr {$height - $strip}] [expr {$width * ($height - $strip)}]]
