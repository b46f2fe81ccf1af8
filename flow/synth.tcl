# Synthesis of narrows_ame
yosys -import
package require json

set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set design [json::json2dict [read [open $design_file]]]
set top [dict get $design top]
set out build/synth
file mkdir $out

# Read the kit's cells and the macros as black boxes
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
yosys read_liberty -lib $cell_lib
foreach view [glob build/views/*.lib] {
    yosys read_liberty -lib $view
}

# Read the RTL
set include_args {}
foreach folder [dict get $design inc] {
    lappend include_args -I $folder
}
yosys read_slang --keep-hierarchy --top $top {*}$include_args {*}[dict get $design files]
yosys hierarchy -check -top $top

# Convert processes
yosys proc

# Map each array to one register a word
# Left to synth, the three writes of a delay line such as gain_flight_word share one port, and the
# memory is widened into a single word 0, so that words 1 and 2 lose their own names.
yosys memory_collect
yosys memory_map

# Keep the flip-flops of registers marked keep, so that their copies survive
# opt_merge. The attribute on a wire alone does not stop the merge. Registers
# with an asynchronous reset come from read_slang as $aldff cells.
yosys setattr -set keep 1 w:* a:keep %i %ci1:+\$dff,\$adff,\$aldff\[Q\] t:\$dff t:\$adff t:\$aldff %u %i
yosys select -assert-min 1 a:keep c:* %i

# Split the kept flip-flops into single bits
# A kept register whose bits all load one value (resampler_active) is still one cell here, and the
# generic passes drop its equal bits, which left copy 1 a buffer of copy 0. simplemap keeps the attribute.
yosys simplemap a:keep t:\$dff t:\$adff t:\$aldff %u %i

# Drop assertions, which have no cells
yosys chformal -remove

# Build generic logic, flattened, with Booth multipliers
yosys synth -top $top -flatten -booth -run :fine

# Map adders to Kogge-Stone carry trees
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys synth -top $top -run fine:check -noabc

# Name each flip-flop after its register
# Rename before the purge, while each flip-flop still drives the register wire of its own module.
# The purge keeps one name for each net, often a parent's (tap_operand_a for the resampler's history).
# Split the nets after it, because a split bit would outrank an output port and cost the port a buffer.
yosys rename -wire t:*DFF*
yosys opt_clean -purge
yosys splitnets

# Cells kept out of synthesis
set dont_use {
    *probe* *lpflow* *fill* *tap* *decap* *diode* *conb*
    *dlclkp* *sdlclkp* *dlx* *dlr* *sdf* *sedf* *edfx* *einv* *ebuf*
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Map registers and logic at the slow corner
yosys dfflibmap -liberty $cell_lib {*}$dont_use_args
yosys opt
set period_ns [tcl::mathfunc::min {*}[lmap clock [dict get $design clocks] {dict get $clock period_ns}]]
set period_ps [expr {round($period_ns * 1000)}]

# Map for delay without restructuring, then size gates
# Rewriting (dc2, dch) turned the Kogge-Stone adders back into ripple chains: the multiplier's first
# stage took 14.4 ns at the slow corner that way and 7.5 ns with this script (run record First placement).
# The target is half the period, which leaves the other half for wires and setup after placement.
set abc_script $out/abc.script
set script [open $abc_script w]
puts $script "strash\n&get -n\n&nf -p {D}\n&put\nbuffer\nupsize {D}\ndnsize {D}"
close $script
set target_ps [expr {$period_ps / 2}]
yosys abc -D $target_ps -script $abc_script -liberty $cell_lib {*}$dont_use_args
yosys opt_clean -purge

# Tie constants and drive ports from cells
yosys setundef -zero
yosys hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
yosys insbuf -buf sky130_fd_sc_hd__buf_2 A X
yosys splitnets
yosys opt_clean -purge
yosys check

# Write the netlist and the size report
yosys tee -o $out/cells.rpt stat -liberty $cell_lib
yosys write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
