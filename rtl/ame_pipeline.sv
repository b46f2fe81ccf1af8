// Voice pipeline
module ame_pipeline
  import ame_schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 7
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          context_write,
  input  logic          context_slot,
  input  logic [4:0]    context_word,
  input  logic [31:0]   context_data,
  input  logic          preset_write,
  input  logic          preset_slot,
  input  logic [3:0]    preset_word,
  input  logic [31:0]   preset_data,

  input  logic          voice_start,
  input  logic          voice_start_slot,
  input  logic          voice_start_write,

  input  logic [3:0]    samples_available,
  input  logic [63:0]   samples,
  output logic [2:0]    samples_taken,
  input  logic [15:0]   ramp_step,

  input  logic [1:0][7:0][31:0] slot_send_words,
  input  logic [1:0]    slot_loading,

  input  logic          drain_read,
  input  logic [8:0]    drain_address,

  output logic          voice_done,
  output logic          voice_done_slot,
  output logic [447:0]  voice_state,
  output logic          pipeline_idle,

  output logic          coeff_csb1,
  output logic [8:0]    coeff_addr1,
  output logic          coeff_read_next,
  output logic [8:0]    coeff_address_next,
  input  logic [31:0]   coeff_dout1_q,

  output logic          mix_bank0_csb0,
  output logic          mix_bank0_web0,
  output logic [8:0]    mix_bank0_addr0,
  output logic [31:0]   mix_bank0_din0,
  output logic          mix_bank0_csb1,
  output logic [8:0]    mix_bank0_addr1,
  input  logic [31:0]   mix_bank0_dout1_q,

  output logic          mix_bank1_csb0,
  output logic          mix_bank1_web0,
  output logic [8:0]    mix_bank1_addr0,
  output logic [31:0]   mix_bank1_din0,
  output logic          mix_bank1_csb1,
  output logic [8:0]    mix_bank1_addr1,
  input  logic [31:0]   mix_bank1_dout1_q,

  output logic          mix_bank2_csb0,
  output logic          mix_bank2_web0,
  output logic [8:0]    mix_bank2_addr0,
  output logic [31:0]   mix_bank2_din0,
  output logic          mix_bank2_csb1,
  output logic [8:0]    mix_bank2_addr1,
  input  logic [31:0]   mix_bank2_dout1_q,

  output logic          mix_bank3_csb0,
  output logic          mix_bank3_web0,
  output logic [8:0]    mix_bank3_addr0,
  output logic [31:0]   mix_bank3_din0,
  output logic          mix_bank3_csb1,
  output logic [8:0]    mix_bank3_addr1,
  input  logic [31:0]   mix_bank3_dout1_q
);

  localparam int W = window_cycles(MULTIPLIERS);
  localparam int DEPTH = pipeline_depth(MULTIPLIERS);
  localparam int DONE_TIME = event_time(MULTIPLIERS, EVENT_SEND) + 6;

  // Context slots, each behind its own clock gate
  logic [1:0][15:0]       slot_step;
  logic [1:0][15:0]       slot_lowpass_coefficient;
  logic [1:0][15:0]       slot_volume;
  logic [1:0][30:0]       slot_position;
  logic [1:0][7:0][15:0]  slot_history;
  logic [1:0][15:0]       slot_gain;
  logic [1:0][5:0][31:0]  slot_biquad_state;
  logic [1:0][22:0]       slot_mean;
  logic [1:0][23:0]       slot_lowpass;
  logic [1:0][15:0][31:0] slot_preset;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_context_write;
    logic slot_preset_write;
    logic slot_clock;

    assign slot_context_write = context_write && (context_slot == 1'(s));
    assign slot_preset_write  = preset_write && (preset_slot == 1'(s));

    ame_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_context_write || slot_preset_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    logic [15:0]       step;
    logic [15:0]       lowpass_coefficient;
    logic [15:0]       volume;
    logic [30:0]       position;
    logic [7:0][15:0]  history;
    logic [15:0]       gain;
    logic [5:0][31:0]  biquad_state;
    logic [22:0]       mean;
    logic [23:0]       lowpass;
    logic [15:0][31:0] preset;

    always_ff @(posedge slot_clock) begin
      if (slot_context_write) begin
        case (context_word)
          5'd8: begin
            step <= context_data[15:0];
          end
          5'd9: begin
            lowpass_coefficient <= context_data[15:0];
            volume              <= context_data[31:16];
          end
          5'd10: begin
            position <= context_data[30:0];
          end
          5'd11, 5'd12, 5'd13, 5'd14: begin
            history[2 * (context_word - 5'd11)]     <= context_data[15:0];
            history[2 * (context_word - 5'd11) + 1] <= context_data[31:16];
          end
          5'd15: begin
            gain <= context_data[15:0];
          end
          5'd16, 5'd17, 5'd18, 5'd19, 5'd20, 5'd21: begin
            biquad_state[context_word - 5'd16] <= context_data;
          end
          5'd22: begin
            mean <= context_data[22:0];
          end
          default: begin
            lowpass <= context_data[23:0];
          end
        endcase
      end
      if (slot_preset_write) begin
        preset[preset_word] <= preset_data;
      end
    end

    assign slot_step[s]                = step;
    assign slot_lowpass_coefficient[s] = lowpass_coefficient;
    assign slot_volume[s]              = volume;
    assign slot_position[s]            = position;
    assign slot_history[s]             = history;
    assign slot_gain[s]                = gain;
    assign slot_biquad_state[s]        = biquad_state;
    assign slot_mean[s]                = mean;
    assign slot_lowpass[s]             = lowpass;
    assign slot_preset[s]              = preset;
  end

  // Window cycle, one-hot so that no unit decodes it
  logic [W-1:0] window_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_phase <= W'(1);
    end else begin
      window_phase <= {window_phase[W-2:0], window_phase[W-1]};
    end
  end

  // Give the resampler, the equalizer and the filter and volume unit their own copies
  // One shared register fanned out to every event of the pipeline through 7 ns of buffers (run a08).
  localparam int PHASE_RESAMPLER = 0;
  localparam int PHASE_EQUALIZER = 1;
  localparam int PHASE_FILTER = 2;

  (* keep *) logic [2:0][W-1:0] unit_phase;

  for (genvar unit = 0; unit < 3; unit++) begin : g_unit_phase
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_phase[unit] <= W'(1);
      end else begin
        unit_phase[unit] <= {unit_phase[unit][W-2:0], unit_phase[unit][W-1]};
      end
    end
  end

  // Started voices waiting for their first sample, oldest in entry 0
  logic [1:0] queue_count;
  logic [1:0] queue_slot;
  logic [1:0] queue_write;

  // Voice whose samples are entering
  logic       current_active;
  logic       current_slot;
  logic       current_write;
  logic [6:0] current_index;

  logic       pending_valid;
  logic       pending_first;
  logic       pending_last;
  logic       pending_slot;
  logic       pending_write;
  logic [6:0] pending_index;
  logic       sample_enter;

  // The sample index wraps to zero after a voice's last sample
  assign pending_valid = current_active || (queue_count != 2'd0);
  assign pending_first = !current_active;
  assign pending_slot  = current_active ? current_slot : queue_slot[0];
  assign pending_write = current_active ? current_write : queue_write[0];
  assign pending_index = current_index;
  assign pending_last  = (current_index == 7'd127);

  logic queue_pop;

  assign queue_pop = sample_enter && !current_active;

  // Two slots allow at most two started voices ahead of their first sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      assert (!(voice_start && queue_count == 2'd2 && !queue_pop))
        else $error("voice start with two voices waiting");
      if (voice_start && !queue_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (queue_pop && !voice_start) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // Push into the first free entry, counted after the pop
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_slot[0]  <= queue_slot[1];
      queue_write[0] <= queue_write[1];
    end
    if (voice_start) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue_slot[0]  <= voice_start_slot;
        queue_write[0] <= voice_start_write;
      end else begin
        queue_slot[1]  <= voice_start_slot;
        queue_write[1] <= voice_start_write;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_active <= 1'b0;
      current_index  <= 7'd0;
    end else if (sample_enter) begin
      current_active <= !pending_last;
      current_index  <= pending_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      current_slot  <= queue_slot[0];
      current_write <= queue_write[0];
    end
  end

  // Copy the current voice for the resampler's slot multiplexers
  // Copy 0 selects the step and position and copy 1 the history. A single current_active drove all of
  // them through 4 ns of buffers ahead of the phase advance (run a09).
  (* keep *) logic [1:0] resampler_active;
  (* keep *) logic [1:0] resampler_slot;
  logic [1:0]            resampler_pending_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resampler_active <= 2'b00;
    end else if (sample_enter) begin
      resampler_active <= {2{!pending_last}};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      resampler_slot <= {2{queue_slot[0]}};
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_resampler_slot
    assign resampler_pending_slot[copy] = resampler_active[copy] ? resampler_slot[copy] : queue_slot[0];
  end

  // Sample tags, one stage per window
  // The pipeline keeps its own copy for voice_done and the idle flag, and the
  // equalizer, the filter and volume unit and every send unit have another,
  // so that no tag register drives more than one unit across the die. The
  // keep attribute reaches the flip-flops in synthesis, which would otherwise
  // merge the copies.
  localparam int UNIT_EQUALIZER = 0;
  localparam int UNIT_FILTER = 1;

  (* keep *) logic [DEPTH-1:0] tag_valid;
  (* keep *) logic [DEPTH-1:0] tag_slot;
  (* keep *) logic [DEPTH-1:0] tag_last;

  (* keep *) logic [1:0][DEPTH-1:0] unit_tag_valid;
  (* keep *) logic [1:0][DEPTH-1:0] unit_tag_slot;
  (* keep *) logic [1:0][DEPTH-1:0] unit_tag_first;
  (* keep *) logic [1:0][DEPTH-1:0] unit_tag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (window_phase[W - 1]) begin
      tag_valid <= {tag_valid[DEPTH-2:0], sample_enter};
    end
  end

  always_ff @(posedge clk) begin
    if (window_phase[W - 1]) begin
      tag_slot <= {tag_slot[DEPTH-2:0], pending_slot};
      tag_last <= {tag_last[DEPTH-2:0], pending_last};
    end
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit_tag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_tag_valid[unit] <= '0;
      end else if (window_phase[W - 1]) begin
        unit_tag_valid[unit] <= {unit_tag_valid[unit][DEPTH-2:0], sample_enter};
      end
    end

    always_ff @(posedge clk) begin
      if (window_phase[W - 1]) begin
        unit_tag_slot[unit]  <= {unit_tag_slot[unit][DEPTH-2:0], pending_slot};
        unit_tag_first[unit] <= {unit_tag_first[unit][DEPTH-2:0], pending_first};
        unit_tag_last[unit]  <= {unit_tag_last[unit][DEPTH-2:0], pending_last};
      end
    end
  end

  // Resampler
  logic [7:0][23:0]   tap_operand_a;
  logic [7:0][15:0]   tap_operand_b;
  logic [23:0]        x;
  logic [30:0]        stored_position;
  logic [7:0][15:0]   stored_history;
  logic [PRODUCTS-1:0][39:0] product;

  ame_resampler #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_resampler (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .window_phase          (unit_phase[PHASE_RESAMPLER]),
    .pending_valid         (pending_valid),
    .pending_first         (!resampler_active[0]),
    .pending_first_history (!resampler_active[1]),
    .pending_last          (pending_last),
    .pending_step          (slot_step[resampler_pending_slot[0]]),
    .pending_position      (slot_position[resampler_pending_slot[0]]),
    .pending_history       (slot_history[resampler_pending_slot[1]]),
    .samples_available     (samples_available),
    .samples               (samples),
    .samples_taken         (samples_taken),
    .sample_enter          (sample_enter),
    .coeff_csb1            (coeff_csb1),
    .coeff_addr1           (coeff_addr1),
    .coeff_read_next       (coeff_read_next),
    .coeff_address_next    (coeff_address_next),
    .coeff_dout1_q         (coeff_dout1_q),
    .tap_operand_a         (tap_operand_a),
    .tap_operand_b         (tap_operand_b),
    .tap_product           (product[7:0]),
    .x                     (x),
    .stored_position       (stored_position),
    .stored_history        (stored_history)
  );

  // Equalizer and compressor
  logic [18:0][23:0]  equalizer_operand_a;
  logic [18:0][15:0]  equalizer_operand_b;
  logic [23:0]        c;
  logic [5:0][31:0]   stored_biquad_state;
  logic [22:0]        stored_mean;

  ame_equalizer #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_equalizer (
    .clk                 (clk),
    .window_phase        (unit_phase[PHASE_EQUALIZER]),
    .tag_valid           (unit_tag_valid[UNIT_EQUALIZER]),
    .tag_slot            (unit_tag_slot[UNIT_EQUALIZER]),
    .tag_first           (unit_tag_first[UNIT_EQUALIZER]),
    .tag_last            (unit_tag_last[UNIT_EQUALIZER]),
    .preset              (slot_preset),
    .slot_biquad_state   (slot_biquad_state),
    .slot_mean           (slot_mean),
    .x                   (x),
    .operand_a           (equalizer_operand_a),
    .operand_b           (equalizer_operand_b),
    .product             (product[PRODUCTS-1:8]),
    .c                   (c),
    .stored_biquad_state (stored_biquad_state),
    .stored_mean         (stored_mean)
  );

  // Shared multipliers
  ame_multiplier_array #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_multiplier_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .operand_a    ({equalizer_operand_a, tap_operand_a}),
    .operand_b    ({equalizer_operand_b, tap_operand_b}),
    .product      (product)
  );

  // Low-pass and ramped gain
  logic [23:0] z_next;
  logic [15:0] stored_gain;
  logic [23:0] stored_lowpass;

  ame_filter_volume #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_filter_volume (
    .clk                      (clk),
    .window_phase             (unit_phase[PHASE_FILTER]),
    .tag_valid                (unit_tag_valid[UNIT_FILTER]),
    .tag_slot                 (unit_tag_slot[UNIT_FILTER]),
    .tag_first                (unit_tag_first[UNIT_FILTER]),
    .tag_last                 (unit_tag_last[UNIT_FILTER]),
    .slot_lowpass_coefficient (slot_lowpass_coefficient),
    .slot_volume              (slot_volume),
    .slot_gain                (slot_gain),
    .slot_lowpass             (slot_lowpass),
    .ramp_step                (ramp_step),
    .c                        (c),
    .z_next                   (z_next),
    .stored_gain              (stored_gain),
    .stored_lowpass           (stored_lowpass)
  );

  // Check the window, the tags and the volume that the filter and volume unit's ramp relies on.
  // A core reset restarts the window at phase 0 with every tag invalid.
  localparam int RAMP_SOURCE_TIME = event_time(MULTIPLIERS, EVENT_RAMP) - 1;
  localparam int RAMP_SOURCE_STAGE = RAMP_SOURCE_TIME / W;

  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n)
    unit_phase[PHASE_FILTER] == {$past(unit_phase[PHASE_FILTER][W-2:0]), $past(unit_phase[PHASE_FILTER][W-1])}
    || (unit_phase[PHASE_FILTER] == W'(1) && unit_tag_valid[UNIT_FILTER] == '0));
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(unit_phase[PHASE_FILTER][W-1]) || unit_tag_slot[UNIT_FILTER] == $past(unit_tag_slot[UNIT_FILTER]));
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(unit_phase[PHASE_FILTER][W-1]) || unit_tag_valid[UNIT_FILTER] == $past(unit_tag_valid[UNIT_FILTER])
    || (unit_phase[PHASE_FILTER] == W'(1) && unit_tag_valid[UNIT_FILTER] == '0));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(unit_phase[PHASE_FILTER][RAMP_SOURCE_TIME % W] && unit_tag_valid[UNIT_FILTER][RAMP_SOURCE_STAGE])
    || slot_volume[unit_tag_slot[UNIT_FILTER][RAMP_SOURCE_STAGE]] == $past(slot_volume[unit_tag_slot[UNIT_FILTER][RAMP_SOURCE_STAGE]]));
  // verilator lint_on SYNCASYNCNET

  // Sends, one per mix bank
  logic [3:0]        bank_csb0;
  logic [3:0]        bank_web0;
  logic [3:0][8:0]   bank_addr0;
  logic [3:0][31:0]  bank_din0;
  logic [3:0]        bank_csb1;
  logic [3:0][8:0]   bank_addr1;
  logic [3:0][31:0]  bank_dout1_q;

  assign bank_dout1_q = {mix_bank3_dout1_q, mix_bank2_dout1_q, mix_bank1_dout1_q, mix_bank0_dout1_q};

  // Only the output sample and the tag inputs reach the sends from the voice side
  for (genvar b = 0; b < 4; b++) begin : g_send
    logic [1:0][3:0][15:0] send_gain;

    // Channel 4j + b has its gain in word 2j + b / 2, half b % 2
    for (genvar s = 0; s < 2; s++) begin : g_gain_slot
      for (genvar row = 0; row < 4; row++) begin : g_gain_row
        assign send_gain[s][row] = slot_send_words[s][2 * row + b / 2][16 * (b % 2) +: 16];
      end
    end

    ame_send #(
      .MULTIPLIERS (MULTIPLIERS)
    ) u_send (
      .clk            (clk),
      .rst_n          (rst_n),
      .sample_enter   (sample_enter),
      .pending_slot   (pending_slot),
      .pending_write  (pending_write),
      .pending_index  (pending_index),
      .slot_send_gain (send_gain),
      .slot_loading   (slot_loading),
      .z_next         (z_next),
      .drain_read     (drain_read),
      .drain_address  (drain_address),
      .csb0           (bank_csb0[b]),
      .web0           (bank_web0[b]),
      .addr0          (bank_addr0[b]),
      .din0           (bank_din0[b]),
      .csb1           (bank_csb1[b]),
      .addr1          (bank_addr1[b]),
      .dout1_q        (bank_dout1_q[b])
    );
  end

  assign mix_bank0_csb0  = bank_csb0[0];
  assign mix_bank0_web0  = bank_web0[0];
  assign mix_bank0_addr0 = bank_addr0[0];
  assign mix_bank0_din0  = bank_din0[0];
  assign mix_bank0_csb1  = bank_csb1[0];
  assign mix_bank0_addr1 = bank_addr1[0];
  assign mix_bank1_csb0  = bank_csb0[1];
  assign mix_bank1_web0  = bank_web0[1];
  assign mix_bank1_addr0 = bank_addr0[1];
  assign mix_bank1_din0  = bank_din0[1];
  assign mix_bank1_csb1  = bank_csb1[1];
  assign mix_bank1_addr1 = bank_addr1[1];
  assign mix_bank2_csb0  = bank_csb0[2];
  assign mix_bank2_web0  = bank_web0[2];
  assign mix_bank2_addr0 = bank_addr0[2];
  assign mix_bank2_din0  = bank_din0[2];
  assign mix_bank2_csb1  = bank_csb1[2];
  assign mix_bank2_addr1 = bank_addr1[2];
  assign mix_bank3_csb0  = bank_csb0[3];
  assign mix_bank3_web0  = bank_web0[3];
  assign mix_bank3_addr0 = bank_addr0[3];
  assign mix_bank3_din0  = bank_din0[3];
  assign mix_bank3_csb1  = bank_csb1[3];
  assign mix_bank3_addr1 = bank_addr1[3];

  // Voice done in the cycle after the macros take the last sample's last write
  logic voice_ends;

  assign voice_ends = window_phase[DONE_TIME % W]
                   && tag_valid[DONE_TIME / W]
                   && tag_last[DONE_TIME / W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voice_done      <= 1'b0;
      voice_done_slot <= 1'b0;
    end else begin
      voice_done <= voice_ends;
      if (voice_ends) begin
        voice_done_slot <= tag_slot[DONE_TIME / W];
      end
    end
  end

  // Stored state words 10 to 23, unlisted bits zero
  assign voice_state = {
    8'd0, stored_lowpass,
    9'd0, stored_mean,
    stored_biquad_state,
    16'd0, stored_gain,
    stored_history,
    1'b0, stored_position
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_idle <= 1'b1;
    end else begin
      pipeline_idle <= !(|tag_valid) && !current_active && (queue_count == 2'd0) && !voice_start;
    end
  end

endmodule
