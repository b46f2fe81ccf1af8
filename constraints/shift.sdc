# Scan shift mode

# Clocks: the tester drives both clock pins with one 25 MHz waveform, so they are timed together
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.37 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]

# Hold scan on
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# Hold both resets inactive, because the tester keeps them high through the shift and scan_mode passes them straight to every flip-flop
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

source [file join [file dirname [info script]] common.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set fabric_clock [at_mean_arrival fabric_clk]

# AHB-Lite
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_clock -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0 $fabric_outputs

# Core ports
set core_inputs [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data[*] fetch_rsp_voice[*] mix_out_ready frame_strobe}]
set core_outputs [get_ports {fetch_req_valid fetch_req_addr[*] fetch_rsp_ready mix_out_valid mix_out_data[*] irq}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Scan chains: chain 5 opens in the fabric domain, every chain ends in the core domain
set_input_delay {*}$fabric_clock -max 10.0 [get_ports {scan_in[5]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[5]}]
set_input_delay {*}$core_clock -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Crossings between the clocks
# Both clocks share one waveform here, so the functional crossings get setup and hold checks that
# func.sdc leaves out. scan_en keeps every receiving flip-flop on its scan input, so only their
# functional D pins are excepted. The lockup latch's path and the chains stay timed.
set request_sync_input [get_pins {u_register_bridge.u_request_sync.stage1*/D}]
set request_field_inputs [get_pins {u_register_bridge.core_address*/D u_register_bridge.core_write*/D}]
set acknowledge_sync_input [get_pins {u_register_bridge.u_acknowledge_sync.stage1*/D}]
set ahb_response_registers [get_fanin -to $fabric_outputs -startpoints_only -only_cells]
set response_inputs [get_pins -of_objects $ahb_response_registers -filter "lib_pin_name == D"]
set ready_sync_input [get_pins {u_register_bridge.u_ready_sync.stage1*/D}]

# Stop unless scan_en holds each of these flip-flops on its scan input
foreach pin [concat $request_sync_input $request_field_inputs $acknowledge_sync_input $response_inputs $ready_sync_input] {
    set enable [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == SCE"]
    if {![llength $enable] || [sta::pin_sim_logic_value $enable] ne "1"} {
        error "scan_en does not hold [get_full_name $pin] off in shift mode, so its hold check must stay"
    }
}

# Leave the bridge's request into its synchronizer without a hold check, because scan_en holds the synchronizer on its scan input
set_false_path -hold -from [get_clocks fabric_clk] -to $request_sync_input
# Leave the request fields into the core without a hold check, because scan_en holds their core registers on their scan inputs
set_false_path -hold -from [get_clocks fabric_clk] -to $request_field_inputs
# Leave the acknowledge into its synchronizer without a hold check, because scan_en holds the synchronizer on its scan input
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_sync_input
# Leave the response into the AHB slave's registers without a hold check, because scan_en holds them on their scan inputs
set_false_path -hold -from [get_clocks core_clk] -to $response_inputs
# Leave the core-ready flag into its synchronizer without a hold check, because scan_en holds the synchronizer on its scan input
set_false_path -hold -from [get_clocks core_clk] -to $ready_sync_input
