// Engine core
module ame_core #(
  parameter int MULTIPLIERS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_strobe,

  // Sample fetch ports
  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic [23:0] fetch_req_addr,
  input  logic        fetch_rsp_valid,
  output logic        fetch_rsp_ready,
  input  logic [31:0] fetch_rsp_data,
  input  logic [5:0]  fetch_rsp_voice,

  // Mix output port
  output logic        mix_out_valid,
  input  logic        mix_out_ready,
  output logic [95:0] mix_out_data,

  // Registers
  input  logic        enable,
  input  logic [15:0] ramp_step,
  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [1:0]  mem_target,
  input  logic [10:0] mem_index,
  input  logic [31:0] mem_write_data,
  output logic        mem_done,
  output logic [31:0] mem_read_data,
  output logic        busy,
  output logic        banks_clear,
  output logic        event_frame_done,
  output logic        event_overrun,
  output logic        event_tag_error,
  output logic        event_stray_response,
  output logic        event_command_error,

  // Mix banks
  output logic        mix_bank0_csb0,
  output logic        mix_bank0_web0,
  output logic [8:0]  mix_bank0_addr0,
  output logic [31:0] mix_bank0_din0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] mix_bank0_dout0_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        mix_bank0_csb1,
  output logic [8:0]  mix_bank0_addr1,
  input  logic [31:0] mix_bank0_dout1_q,

  output logic        mix_bank1_csb0,
  output logic        mix_bank1_web0,
  output logic [8:0]  mix_bank1_addr0,
  output logic [31:0] mix_bank1_din0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] mix_bank1_dout0_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        mix_bank1_csb1,
  output logic [8:0]  mix_bank1_addr1,
  input  logic [31:0] mix_bank1_dout1_q,

  output logic        mix_bank2_csb0,
  output logic        mix_bank2_web0,
  output logic [8:0]  mix_bank2_addr0,
  output logic [31:0] mix_bank2_din0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] mix_bank2_dout0_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        mix_bank2_csb1,
  output logic [8:0]  mix_bank2_addr1,
  input  logic [31:0] mix_bank2_dout1_q,

  output logic        mix_bank3_csb0,
  output logic        mix_bank3_web0,
  output logic [8:0]  mix_bank3_addr0,
  output logic [31:0] mix_bank3_din0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] mix_bank3_dout0_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        mix_bank3_csb1,
  output logic [8:0]  mix_bank3_addr1,
  input  logic [31:0] mix_bank3_dout1_q,

  // Contexts
  output logic        context0_csb0,
  output logic        context0_web0,
  output logic [8:0]  context0_addr0,
  output logic [31:0] context0_din0,
  input  logic [31:0] context0_dout0_q,

  output logic        context1_csb0,
  output logic        context1_web0,
  output logic [8:0]  context1_addr0,
  output logic [31:0] context1_din0,
  input  logic [31:0] context1_dout0_q,

  output logic        context2_csb0,
  output logic        context2_web0,
  output logic [8:0]  context2_addr0,
  output logic [31:0] context2_din0,
  input  logic [31:0] context2_dout0_q,

  // Coefficients
  output logic        coeff_csb0,
  output logic        coeff_web0,
  output logic [8:0]  coeff_addr0,
  output logic [31:0] coeff_din0,
  input  logic [31:0] coeff_dout0_q,
  output logic        coeff_csb1,
  output logic [8:0]  coeff_addr1,
  input  logic [31:0] coeff_dout1_q,

  // Command list
  output logic        command_list_csb0,
  output logic        command_list_web0,
  output logic [7:0]  command_list_addr0,
  output logic [31:0] command_list_din0,
  input  logic [31:0] command_list_dout0_q
);

  // Sequencer and arbiter
  logic         command_read;
  logic [7:0]   command_address;
  logic         command_waiting;
  logic         coeff_read;
  logic [8:0]   coeff_address;
  logic         coeff_waiting;
  logic         coeff_read_next;
  logic [8:0]   coeff_address_next;
  logic [2:0]   context_hold;
  logic [2:1]   context_access;
  logic         context_engine_write;
  logic [8:0]   context_engine_address;
  logic [31:0]  context1_engine_data;
  logic [31:0]  context2_engine_data;
  logic         context_waiting;
  logic         context_register_write;
  logic [5:0]   context_register_voice;
  logic [4:0]   context_register_word;
  logic         gain_access_busy;

  // Voice side to the gain loader
  logic         gain_load;
  logic [5:0]   gain_load_voice;
  logic         gain_load_slot;
  logic         gain_link_request_valid;
  logic [1:0]   gain_link_request_data;
  logic         gain_link_response_valid;
  logic [1:0]   gain_link_response_data;

  // Gain loader to the sends
  logic [1:0][7:0][31:0] slot_send_words;
  logic [1:0]            slot_loading;

  // Sequencer and pipeline
  logic         context_write;
  logic         context_slot;
  logic [4:0]   context_word;
  logic [31:0]  context_data;
  logic         preset_write;
  logic         preset_slot;
  logic [3:0]   preset_word;
  logic [31:0]  preset_data;
  logic         voice_start;
  logic         voice_start_slot;
  logic         voice_start_write;
  logic         voice_done;
  logic         voice_done_slot;
  logic [447:0] voice_state;
  logic         pipeline_idle;

  // Sequencer, fetch and drain
  logic         range_valid;
  logic [5:0]   range_voice;
  logic [17:0]  range_first_pair;
  logic [8:0]   range_pair_count;
  logic         range_drop_low;
  logic         range_drop_high;
  logic         range_taken;
  logic         drain_pending;
  logic         drain_start;
  logic         drain_zero;
  logic         drain_done;

  // Sample stream and bank reads
  logic [3:0]   samples_available;
  logic [63:0]  samples;
  logic [2:0]   samples_taken;
  logic         drain_read;
  logic [8:0]   drain_address;

  ame_sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .frame_strobe           (frame_strobe),
    .enable                 (enable),
    .busy                   (busy),
    .banks_clear            (banks_clear),
    .event_frame_done       (event_frame_done),
    .event_overrun          (event_overrun),
    .event_command_error    (event_command_error),
    .command_read           (command_read),
    .command_address        (command_address),
    .command_waiting        (command_waiting),
    .command_list_dout0_q   (command_list_dout0_q),
    .context_hold           (context_hold),
    .context_access         (context_access),
    .context_engine_write   (context_engine_write),
    .context_engine_address (context_engine_address),
    .context1_engine_data   (context1_engine_data),
    .context2_engine_data   (context2_engine_data),
    .context_waiting        (context_waiting),
    .context_register_write (context_register_write),
    .context_register_voice (context_register_voice),
    .context_register_word  (context_register_word),
    .gain_access_busy       (gain_access_busy),
    .context1_dout0_q       (context1_dout0_q),
    .context2_dout0_q       (context2_dout0_q),
    .coeff_read             (coeff_read),
    .coeff_address          (coeff_address),
    .coeff_waiting          (coeff_waiting),
    .coeff_dout0_q          (coeff_dout0_q),
    .gain_load              (gain_load),
    .gain_load_voice        (gain_load_voice),
    .gain_load_slot         (gain_load_slot),
    .context_write          (context_write),
    .context_slot           (context_slot),
    .context_word           (context_word),
    .context_data           (context_data),
    .preset_write           (preset_write),
    .preset_slot            (preset_slot),
    .preset_word            (preset_word),
    .preset_data            (preset_data),
    .voice_start            (voice_start),
    .voice_start_slot       (voice_start_slot),
    .voice_start_write      (voice_start_write),
    .voice_done             (voice_done),
    .voice_done_slot        (voice_done_slot),
    .voice_state            (voice_state),
    .pipeline_idle          (pipeline_idle),
    .range_valid            (range_valid),
    .range_voice            (range_voice),
    .range_first_pair       (range_first_pair),
    .range_pair_count       (range_pair_count),
    .range_drop_low         (range_drop_low),
    .range_drop_high        (range_drop_high),
    .range_taken            (range_taken),
    .drain_pending          (drain_pending),
    .drain_start            (drain_start),
    .drain_zero             (drain_zero),
    .drain_done             (drain_done)
  );

  ame_memory_arbiter u_memory_arbiter (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .mem_request            (mem_request),
    .mem_write              (mem_write),
    .mem_target             (mem_target),
    .mem_index              (mem_index),
    .mem_write_data         (mem_write_data),
    .mem_done               (mem_done),
    .mem_read_data          (mem_read_data),
    .command_read           (command_read),
    .command_address        (command_address),
    .command_waiting        (command_waiting),
    .coeff_read             (coeff_read),
    .coeff_address          (coeff_address),
    .coeff_waiting          (coeff_waiting),
    .coeff_read_next        (coeff_read_next),
    .coeff_address_next     (coeff_address_next),
    .context_hold           (context_hold),
    .context_access         (context_access),
    .context_engine_write   (context_engine_write),
    .context_engine_address (context_engine_address),
    .context1_engine_data   (context1_engine_data),
    .context2_engine_data   (context2_engine_data),
    .context_waiting        (context_waiting),
    .context_register_write (context_register_write),
    .context_register_voice (context_register_voice),
    .context_register_word  (context_register_word),
    .gain_access_busy       (gain_access_busy),
    .gain_link_request_valid  (gain_link_request_valid),
    .gain_link_request_data   (gain_link_request_data),
    .gain_link_response_valid (gain_link_response_valid),
    .gain_link_response_data  (gain_link_response_data),
    .command_list_csb0      (command_list_csb0),
    .command_list_web0      (command_list_web0),
    .command_list_addr0     (command_list_addr0),
    .command_list_din0      (command_list_din0),
    .command_list_dout0_q   (command_list_dout0_q),
    .coeff_csb0             (coeff_csb0),
    .coeff_web0             (coeff_web0),
    .coeff_addr0            (coeff_addr0),
    .coeff_din0             (coeff_din0),
    .coeff_dout0_q          (coeff_dout0_q),
    .context1_csb0          (context1_csb0),
    .context1_web0          (context1_web0),
    .context1_addr0         (context1_addr0),
    .context1_din0          (context1_din0),
    .context1_dout0_q       (context1_dout0_q),
    .context2_csb0          (context2_csb0),
    .context2_web0          (context2_web0),
    .context2_addr0         (context2_addr0),
    .context2_din0          (context2_din0),
    .context2_dout0_q       (context2_dout0_q)
  );

  ame_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .fetch_req_valid      (fetch_req_valid),
    .fetch_req_ready      (fetch_req_ready),
    .fetch_req_addr       (fetch_req_addr),
    .fetch_rsp_valid      (fetch_rsp_valid),
    .fetch_rsp_ready      (fetch_rsp_ready),
    .fetch_rsp_data       (fetch_rsp_data),
    .fetch_rsp_voice      (fetch_rsp_voice),
    .range_valid          (range_valid),
    .range_voice          (range_voice),
    .range_first_pair     (range_first_pair),
    .range_pair_count     (range_pair_count),
    .range_drop_low       (range_drop_low),
    .range_drop_high      (range_drop_high),
    .range_taken          (range_taken),
    .drain_pending        (drain_pending),
    .samples_available    (samples_available),
    .samples              (samples),
    .samples_taken        (samples_taken),
    .event_tag_error      (event_tag_error),
    .event_stray_response (event_stray_response)
  );

  ame_gain_loader u_gain_loader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .gain_load           (gain_load),
    .gain_load_voice     (gain_load_voice),
    .gain_load_slot      (gain_load_slot),
    .link_request_valid  (gain_link_request_valid),
    .link_request_data   (gain_link_request_data),
    .link_response_valid (gain_link_response_valid),
    .link_response_data  (gain_link_response_data),
    .slot_send_words     (slot_send_words),
    .slot_loading        (slot_loading),
    .context0_csb0       (context0_csb0),
    .context0_web0       (context0_web0),
    .context0_addr0      (context0_addr0),
    .context0_din0       (context0_din0),
    .context0_dout0_q    (context0_dout0_q)
  );

  ame_mix_output u_mix_output (
    .clk               (clk),
    .rst_n             (rst_n),
    .drain_start       (drain_start),
    .drain_zero        (drain_zero),
    .drain_done        (drain_done),
    .drain_read        (drain_read),
    .drain_address     (drain_address),
    .mix_bank0_dout1_q (mix_bank0_dout1_q),
    .mix_bank1_dout1_q (mix_bank1_dout1_q),
    .mix_bank2_dout1_q (mix_bank2_dout1_q),
    .mix_bank3_dout1_q (mix_bank3_dout1_q),
    .mix_out_valid     (mix_out_valid),
    .mix_out_ready     (mix_out_ready),
    .mix_out_data      (mix_out_data)
  );

  ame_pipeline #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_pipeline (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .context_write      (context_write),
    .context_slot       (context_slot),
    .context_word       (context_word),
    .context_data       (context_data),
    .preset_write       (preset_write),
    .preset_slot        (preset_slot),
    .preset_word        (preset_word),
    .preset_data        (preset_data),
    .voice_start        (voice_start),
    .voice_start_slot   (voice_start_slot),
    .voice_start_write  (voice_start_write),
    .samples_available  (samples_available),
    .samples            (samples),
    .samples_taken      (samples_taken),
    .ramp_step          (ramp_step),
    .slot_send_words    (slot_send_words),
    .slot_loading       (slot_loading),
    .drain_read         (drain_read),
    .drain_address      (drain_address),
    .voice_done         (voice_done),
    .voice_done_slot    (voice_done_slot),
    .voice_state        (voice_state),
    .pipeline_idle      (pipeline_idle),
    .coeff_csb1         (coeff_csb1),
    .coeff_addr1        (coeff_addr1),
    .coeff_read_next    (coeff_read_next),
    .coeff_address_next (coeff_address_next),
    .coeff_dout1_q      (coeff_dout1_q),
    .mix_bank0_csb0     (mix_bank0_csb0),
    .mix_bank0_web0     (mix_bank0_web0),
    .mix_bank0_addr0    (mix_bank0_addr0),
    .mix_bank0_din0     (mix_bank0_din0),
    .mix_bank0_csb1     (mix_bank0_csb1),
    .mix_bank0_addr1    (mix_bank0_addr1),
    .mix_bank0_dout1_q  (mix_bank0_dout1_q),
    .mix_bank1_csb0     (mix_bank1_csb0),
    .mix_bank1_web0     (mix_bank1_web0),
    .mix_bank1_addr0    (mix_bank1_addr0),
    .mix_bank1_din0     (mix_bank1_din0),
    .mix_bank1_csb1     (mix_bank1_csb1),
    .mix_bank1_addr1    (mix_bank1_addr1),
    .mix_bank1_dout1_q  (mix_bank1_dout1_q),
    .mix_bank2_csb0     (mix_bank2_csb0),
    .mix_bank2_web0     (mix_bank2_web0),
    .mix_bank2_addr0    (mix_bank2_addr0),
    .mix_bank2_din0     (mix_bank2_din0),
    .mix_bank2_csb1     (mix_bank2_csb1),
    .mix_bank2_addr1    (mix_bank2_addr1),
    .mix_bank2_dout1_q  (mix_bank2_dout1_q),
    .mix_bank3_csb0     (mix_bank3_csb0),
    .mix_bank3_web0     (mix_bank3_web0),
    .mix_bank3_addr0    (mix_bank3_addr0),
    .mix_bank3_din0     (mix_bank3_din0),
    .mix_bank3_csb1     (mix_bank3_csb1),
    .mix_bank3_addr1    (mix_bank3_addr1),
    .mix_bank3_dout1_q  (mix_bank3_dout1_q)
  );

endmodule
