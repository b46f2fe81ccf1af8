# Layout and density pictures
read_db $::env(PICTURE_DB)
set folder [file dirname $::env(PICTURE_DB)]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Show cells, macros and pins, without the power grid and signal wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 800 $folder/layout.png

# Add the placement density map
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
save_image -area $area -width 800 $folder/density.png
puts "Wrote $folder/layout.png and $folder/density.png"

# Show the signal wires of a routed database
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    save_image -area $area -width 1600 $folder/routed.png
    save_image -area $area -width 900 $folder/routed_small.png
    puts "Wrote $folder/routed.png and $folder/routed_small.png"
}
