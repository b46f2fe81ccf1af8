// Miter of the ramp target load
module mutant_ramp_target
  import ame_schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 5,
  parameter bit HOLD_VOLUME = 1'b1,
  parameter bit INVARIANTS = 1'b1,
  localparam int W = window_cycles(MULTIPLIERS),
  localparam int DEPTH = pipeline_depth(MULTIPLIERS)
) (
  input logic               clk,
  input logic [W-1:0]       window_phase,
  input logic [DEPTH-1:0]   tag_valid,
  input logic [DEPTH-1:0]   tag_slot,
  input logic [DEPTH-1:0]   tag_first,
  input logic [DEPTH-1:0]   tag_last,
  input logic [1:0][15:0]   slot_lowpass_coefficient,
  input logic [1:0][15:0]   slot_volume,
  input logic [1:0][15:0]   slot_gain,
  input logic [1:0][23:0]   slot_lowpass,
  input logic [15:0]        ramp_step,
  input logic [23:0]        c
);

  localparam int RAMP_TIME = event_time(MULTIPLIERS, EVENT_RAMP);
  localparam int RAMP_STAGE = RAMP_TIME / W;
  localparam int RAMP_SOURCE_TIME = RAMP_TIME - 1;
  localparam int RAMP_SOURCE_STAGE = RAMP_SOURCE_TIME / W;

  // Design and mutant on the same inputs
  logic [23:0] original_z_next;
  logic [15:0] original_stored_gain;
  logic [23:0] original_stored_lowpass;
  logic [23:0] mutant_z_next;
  logic [15:0] mutant_stored_gain;
  logic [23:0] mutant_stored_lowpass;

  ame_filter_volume #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_original (
    .clk                      (clk),
    .window_phase             (window_phase),
    .tag_valid                (tag_valid),
    .tag_slot                 (tag_slot),
    .tag_first                (tag_first),
    .tag_last                 (tag_last),
    .slot_lowpass_coefficient (slot_lowpass_coefficient),
    .slot_volume              (slot_volume),
    .slot_gain                (slot_gain),
    .slot_lowpass             (slot_lowpass),
    .ramp_step                (ramp_step),
    .c                        (c),
    .z_next                   (original_z_next),
    .stored_gain              (original_stored_gain),
    .stored_lowpass           (original_stored_lowpass)
  );

  ame_filter_volume_mutant #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_mutant (
    .clk                      (clk),
    .window_phase             (window_phase),
    .tag_valid                (tag_valid),
    .tag_slot                 (tag_slot),
    .tag_first                (tag_first),
    .tag_last                 (tag_last),
    .slot_lowpass_coefficient (slot_lowpass_coefficient),
    .slot_volume              (slot_volume),
    .slot_gain                (slot_gain),
    .slot_lowpass             (slot_lowpass),
    .ramp_step                (ramp_step),
    .c                        (c),
    .z_next                   (mutant_z_next),
    .stored_gain              (mutant_stored_gain),
    .stored_lowpass           (mutant_stored_lowpass)
  );

  // Previous cycle's inputs
  logic               started = 1'b0;
  logic [W-1:0]       last_phase;
  logic [DEPTH-1:0]   last_tag_valid;
  logic [DEPTH-1:0]   last_tag_slot;
  logic [15:0]        last_volume;
  logic [15:0]        volume;
  logic               restart;

  assign volume = slot_volume[tag_slot[RAMP_SOURCE_STAGE]];
  assign restart = window_phase == W'(1) && tag_valid == '0;

  always_ff @(posedge clk) begin
    started        <= 1'b1;
    last_phase     <= window_phase;
    last_tag_valid <= tag_valid;
    last_tag_slot  <= tag_slot;
    last_volume    <= volume;
  end

  // Start both copies from one state, with the window as a reset leaves it.
  // The registers have no reset, so any state that the two share is allowed.
  always_comb begin
    if (!started) begin
      assume (restart);
      assume (u_original.difference == u_mutant.difference);
      assume (u_original.coefficient == u_mutant.coefficient);
      assume (u_original.u_lowpass_multiplier.partial_low == u_mutant.u_lowpass_multiplier.partial_low);
      assume (u_original.u_lowpass_multiplier.partial_high == u_mutant.u_lowpass_multiplier.partial_high);
      assume (u_original.u_lowpass_multiplier.product == u_mutant.u_lowpass_multiplier.product);
      assume (u_original.update_lowpass_source == u_mutant.update_lowpass_source);
      assume (u_original.lowpass == u_mutant.lowpass);
      assume (u_original.volume_lowpass == u_mutant.volume_lowpass);
      assume (u_original.stored_lowpass == u_mutant.stored_lowpass);
      assume (u_original.gain_source == u_mutant.gain_source);
      assume (u_original.target == u_mutant.target);
      assume (u_original.gain == u_mutant.gain);
      assume (u_original.volume_gain == u_mutant.volume_gain);
      assume (u_original.stored_gain == u_mutant.stored_gain);
      assume (u_original.u_volume_multiplier.partial_low == u_mutant.u_volume_multiplier.partial_low);
      assume (u_original.u_volume_multiplier.partial_high == u_mutant.u_volume_multiplier.partial_high);
      assume (u_original.u_volume_multiplier.product == u_mutant.u_volume_multiplier.product);
    end
  end

  // Environment of the pipeline, each one asserted there as well
  always_comb begin
    if (started) begin
      assume (restart || window_phase == {last_phase[W-2:0], last_phase[W-1]});
      assume (last_phase[W-1] || tag_slot == last_tag_slot);
      assume (last_phase[W-1] || tag_valid == last_tag_valid || restart);
      if (HOLD_VOLUME) begin
        assume (!(window_phase[RAMP_SOURCE_TIME % W] && tag_valid[RAMP_SOURCE_STAGE]) || volume == last_volume);
      end
    end
  end

  // Outputs agree in every cycle
  always_comb begin
    assert (original_z_next == mutant_z_next);
    assert (original_stored_gain == mutant_stored_gain);
    assert (original_stored_lowpass == mutant_stored_lowpass);
  end

  // Show a bad copy reaching a port, in cover mode only
  always_comb begin
    cover (original_stored_gain != mutant_stored_gain);
  end

  // Strengthen the induction: one phase at a time, equal registers, and
  // equal targets wherever the gain register takes them
  always_comb begin
    if (INVARIANTS) begin
      assert (window_phase != '0 && (window_phase & (window_phase - 1'b1)) == '0);
      assert (u_original.difference == u_mutant.difference);
      assert (u_original.coefficient == u_mutant.coefficient);
      assert (u_original.u_lowpass_multiplier.partial_low == u_mutant.u_lowpass_multiplier.partial_low);
      assert (u_original.u_lowpass_multiplier.partial_high == u_mutant.u_lowpass_multiplier.partial_high);
      assert (u_original.u_lowpass_multiplier.product == u_mutant.u_lowpass_multiplier.product);
      assert (u_original.update_lowpass_source == u_mutant.update_lowpass_source);
      assert (u_original.lowpass == u_mutant.lowpass);
      assert (u_original.volume_lowpass == u_mutant.volume_lowpass);
      assert (u_original.gain_source == u_mutant.gain_source);
      assert (u_original.gain == u_mutant.gain);
      assert (u_original.volume_gain == u_mutant.volume_gain);
      assert (u_original.u_volume_multiplier.partial_low == u_mutant.u_volume_multiplier.partial_low);
      assert (u_original.u_volume_multiplier.partial_high == u_mutant.u_volume_multiplier.partial_high);
      assert (u_original.u_volume_multiplier.product == u_mutant.u_volume_multiplier.product);
      assert (!(window_phase[RAMP_TIME % W] && tag_valid[RAMP_STAGE]) || u_original.target == u_mutant.target);
    end
  end

endmodule
