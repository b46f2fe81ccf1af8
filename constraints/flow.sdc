# Flow constraints: functional mode with the scan enable left free
#
# Placement's repair, the clock-tree stage, routing and the ECO stage read this file. Sign-off reads
# func.sdc and shift.sdc, whose case analysis holds scan_en at one value; with that hold the timer
# sees neither the scan enable's tree nor the shift paths, so repair would leave the tree's slew and
# the shift paths' hold to chance (7,500 slew misses on the enable after the clock-tree stage of run
# a13). Here scan_en is a timed input, so that repair_design buffers its tree and repair_timing
# fixes hold on the scan inputs as well as on the functional ones.

source [file join [file dirname [info script]] func.sdc]

# Free the scan enable that func.sdc holds at 0, because this file serves repair only (see above)
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 2.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
# Leave the scan enable untimed into the fabric domain, because it changes only while both clocks are stopped between shift and capture
set_false_path -from [get_ports scan_en] -to [get_clocks fabric_clk]
