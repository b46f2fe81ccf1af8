# Functional mode

# Clocks
create_clock -name core_clk -period 12.195 [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.37 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set fabric_clock [at_mean_arrival fabric_clk]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_clock -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

# Sample fetch request and data
set fetch_inputs [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data[*] fetch_rsp_voice[*]}]
set fetch_outputs [get_ports {fetch_req_valid fetch_req_addr[*] fetch_rsp_ready}]
set_input_delay {*}$core_clock -max 4.9 $fetch_inputs
set_input_delay {*}$core_clock -min 0.0 $fetch_inputs
set_output_delay {*}$core_clock -max 4.9 $fetch_outputs
set_output_delay {*}$core_clock -min 0.0 $fetch_outputs

# Mix output
set_input_delay {*}$core_clock -max 5.5 [get_ports mix_out_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports mix_out_ready]
set_output_delay {*}$core_clock -max 5.5 [get_ports {mix_out_valid mix_out_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {mix_out_valid mix_out_data[*]}]

# Frame strobe and interrupt
set_input_delay {*}$core_clock -max 6.1 [get_ports frame_strobe]
set_input_delay {*}$core_clock -min 0.0 [get_ports frame_strobe]
set_output_delay {*}$core_clock -max 6.7 [get_ports irq]
set_output_delay {*}$core_clock -min 0.0 [get_ports irq]

# Scan ports, idle here: half a core period each side keeps them timed without binding placement
set_input_delay {*}$fabric_clock -max 6.1 [get_ports {scan_in[5]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[5]}]
set_input_delay {*}$core_clock -max 6.1 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_clock -max 6.1 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Bound the raw resets to one core period, because they release only through reset synchronizers
set_max_delay -ignore_clock_latency 12.195 -from [get_ports {core_rst_n fabric_rst_n}]
# Leave the raw resets without a hold check, because their release is resynchronized
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Register bridge
# Bound the request into its synchronizer to one core period, because it is a two-stage synchronizer input
set_max_delay -ignore_clock_latency 12.195 -from [get_clocks fabric_clk] -to [get_pins {u_register_bridge.u_request_sync.stage1*/D}]
# Leave the request synchronizer without a hold check, because its input is asynchronous
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins {u_register_bridge.u_request_sync.stage1*/D}]
# Bound the request fields to one core period, because they are held while the request is high and latched two core cycles after it
set_max_delay -ignore_clock_latency 12.195 -from [get_cells {u_register_bridge.request_address* u_register_bridge.request_write*}] -to [get_clocks core_clk]
# Leave the request fields without a hold check, because they are held stable while they are latched
set_false_path -hold -from [get_cells {u_register_bridge.request_address* u_register_bridge.request_write*}] -to [get_clocks core_clk]
# Bound the acknowledge into its synchronizer to one core period, because it is a two-stage synchronizer input
set_max_delay -ignore_clock_latency 12.195 -from [get_clocks core_clk] -to [get_pins {u_register_bridge.u_acknowledge_sync.stage1*/D}]
# Leave the acknowledge synchronizer without a hold check, because its input is asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_register_bridge.u_acknowledge_sync.stage1*/D}]
# Find the AHB slave's response registers as the registers behind its outputs
set ahb_response_registers [get_fanin -to $ahb_outputs -startpoints_only -only_cells]
# Bound the response into the AHB slave's registers to one core period, because it is held while the acknowledge is high and read two fabric cycles after it
set_max_delay -ignore_clock_latency 12.195 -from [get_clocks core_clk] -to $ahb_response_registers
# Leave the response without a hold check, because it is held stable while it is read
set_false_path -hold -from [get_clocks core_clk] -to $ahb_response_registers

# Core-ready flag
# Bound the flag into its synchronizer to one core period, because it is a two-stage synchronizer input
set_max_delay -ignore_clock_latency 12.195 -from [get_clocks core_clk] -to [get_pins {u_register_bridge.u_ready_sync.stage1*/D}]
# Leave the ready synchronizer without a hold check, because its input is asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_register_bridge.u_ready_sync.stage1*/D}]

# Scan lockup latch, present once the chains are stitched
if {[llength [get_cells -quiet scan_lockup_*]]} {
    # Bound the latch into the core domain to one core period, because scan_en holds this scan path off here
    set_max_delay -ignore_clock_latency 12.195 -from [get_cells scan_lockup_*] -to [get_clocks core_clk]
    # Leave the latch's scan path without a hold check, because scan_en holds it off in functional mode
    set_false_path -hold -from [get_cells scan_lockup_*] -to [get_clocks core_clk]
}
