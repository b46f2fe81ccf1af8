// Frame sequencer
module ame_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // Frame control and status
  input  logic         frame_strobe,
  input  logic         enable,
  output logic         busy,
  output logic         banks_clear,
  output logic         event_frame_done,
  output logic         event_overrun,
  output logic         event_command_error,

  // Command list reads
  output logic         command_read,
  output logic [7:0]   command_address,
  input  logic         command_waiting,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  command_list_dout0_q,
  /* verilator lint_on UNUSEDSIGNAL */

  // Context loads and stores
  output logic [2:0]   context_hold,
  output logic [2:1]   context_access,
  output logic         context_engine_write,
  output logic [8:0]   context_engine_address,
  output logic [31:0]  context1_engine_data,
  output logic [31:0]  context2_engine_data,
  input  logic         context_waiting,
  input  logic         context_register_write,
  input  logic [5:0]   context_register_voice,
  input  logic [4:0]   context_register_word,
  input  logic         gain_access_busy,
  input  logic [31:0]  context1_dout0_q,
  input  logic [31:0]  context2_dout0_q,

  // Preset loads
  output logic         coeff_read,
  output logic [8:0]   coeff_address,
  input  logic         coeff_waiting,
  input  logic [31:0]  coeff_dout0_q,

  // Send gain load
  output logic         gain_load,
  output logic [5:0]   gain_load_voice,
  output logic         gain_load_slot,

  // Voice pipeline
  output logic         context_write,
  output logic         context_slot,
  output logic [4:0]   context_word,
  output logic [31:0]  context_data,
  output logic         preset_write,
  output logic         preset_slot,
  output logic [3:0]   preset_word,
  output logic [31:0]  preset_data,
  output logic         voice_start,
  output logic         voice_start_slot,
  output logic         voice_start_write,
  input  logic         voice_done,
  input  logic         voice_done_slot,
  input  logic [447:0] voice_state,
  input  logic         pipeline_idle,

  // Fetch range of the loaded voice
  output logic         range_valid,
  output logic [5:0]   range_voice,
  output logic [17:0]  range_first_pair,
  output logic [8:0]   range_pair_count,
  output logic         range_drop_low,
  output logic         range_drop_high,
  input  logic         range_taken,

  // Drain
  output logic         drain_pending,
  output logic         drain_start,
  output logic         drain_zero,
  input  logic         drain_done
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_ENTRY,
    WALK_SLOT,
    WALK_LOAD,
    WALK_START,
    WALK_DRAIN,
    WALK_END
  } walk_state_t;

  localparam logic [1:0] COMMAND_VOICE    = 2'd0;
  localparam logic [1:0] COMMAND_DRAIN    = 2'd1;
  localparam logic [1:0] COMMAND_RESERVED = 2'd3;

  localparam logic [14:0] STEP_MINIMUM = 15'd1024;
  localparam logic [14:0] STEP_MAXIMUM = 15'd16384;

  walk_state_t walk_state;
  logic [7:0]  entry;
  logic [2:0]  entry_flight;
  logic [5:0]  load_voice;
  logic [5:0]  voices_left;

  logic        strobe_current;
  logic        strobe_previous;
  logic        enable_previous;
  logic        busy_previous;
  logic        strobe_rise;
  logic        frame_start;

  logic [1:0]  slot_busy;
  logic [5:0]  slot_voice [2];
  logic [13:0] slot_mask  [2];
  logic        next_slot;

  logic        load_go;
  logic        load_active;
  logic [3:0]  load_count;
  logic [2:0]  context_flight;
  logic [4:0]  context_flight_word [3];
  logic        load_complete;

  logic        preset_ready;
  logic        preset_active;
  logic        preset_outstanding;
  logic        preset_go;
  logic [3:0]  preset_index;
  logic [3:0]  preset_count;
  logic [2:0]  preset_flight;
  logic [3:0]  preset_flight_word [3];

  logic [14:0] pitch_step;
  logic [18:0] position;
  logic [11:0] fraction;
  logic        position_captured;
  logic [9:0]  consumed;
  logic        range_waiting;
  logic        first_odd;
  logic        last_even;

  logic        store_pending;
  logic        store_active;
  logic        store_go;
  logic [2:0]  store_count;
  logic [3:0]  store_low_word;
  logic [3:0]  store_high_word;
  logic [5:0]  store_voice;
  logic [13:0] store_mask;
  logic [3:0]  register_offset;
  logic [13:0] register_bit;

  logic        start_go;
  logic        drain_go;
  logic        end_go;
  logic        next_entry;
  logic        entry_decode;
  logic [1:0]  entry_command;

  // Detect the frame strobe edge
  // The edge is seen one cycle after it reaches the port, so it is judged
  // against the enable and busy values of the cycle in which it arrived.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_current  <= 1'b0;
      strobe_previous <= 1'b0;
      enable_previous <= 1'b0;
      busy_previous   <= 1'b0;
    end else begin
      strobe_current  <= frame_strobe;
      strobe_previous <= strobe_current;
      enable_previous <= enable;
      busy_previous   <= busy;
    end
  end

  assign strobe_rise = strobe_current && !strobe_previous && enable_previous;
  assign frame_start = strobe_rise && !busy_previous;

  // Walk conditions
  assign command_read    = walk_state == WALK_READ && !command_waiting;
  assign command_address = entry;
  assign entry_decode    = walk_state == WALK_ENTRY && entry_flight[2];
  assign entry_command   = command_list_dout0_q[31:30];

  // A load also waits until a register access on the gain link is answered. A
  // gain write granted before the load is then in memory before the loader
  // reads it, and done before the voice's first fetch request.
  assign load_go = walk_state == WALK_SLOT
                && !slot_busy[next_slot]
                && !(slot_busy[!next_slot] && slot_voice[!next_slot] == load_voice)
                && !store_pending
                && !context_waiting
                && !gain_access_busy;

  assign load_complete = !load_active
                      && context_flight == 3'b000
                      && !preset_outstanding
                      && !range_waiting;

  assign start_go   = walk_state == WALK_START && !drain_pending;
  assign drain_go   = walk_state == WALK_DRAIN && slot_busy == 2'b00 && pipeline_idle && !drain_pending;
  assign end_go     = walk_state == WALK_END && slot_busy == 2'b00 && !store_pending && !drain_pending;
  assign next_entry = start_go || drain_go;

  // Walk the command list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state   <= WALK_IDLE;
      entry        <= 8'd0;
      entry_flight <= 3'b000;
      busy         <= 1'b0;
    end else begin
      entry_flight <= {entry_flight[1:0], command_read};

      case (walk_state)
        WALK_IDLE: begin
          if (frame_start) begin
            busy       <= 1'b1;
            entry      <= 8'd0;
            walk_state <= WALK_READ;
          end
        end

        WALK_READ: begin
          if (command_read) begin
            walk_state <= WALK_ENTRY;
          end
        end

        WALK_ENTRY: begin
          if (entry_decode) begin
            if (entry_command == COMMAND_VOICE) begin
              walk_state <= WALK_SLOT;
            end else if (entry_command == COMMAND_DRAIN) begin
              walk_state <= WALK_DRAIN;
            end else begin
              walk_state <= WALK_END;
            end
          end
        end

        WALK_SLOT: begin
          if (load_go) begin
            walk_state <= WALK_LOAD;
          end
        end

        WALK_LOAD: begin
          if (load_complete) begin
            walk_state <= WALK_START;
          end
        end

        WALK_START,
        WALK_DRAIN: begin
          if (next_entry) begin
            if (walk_state == WALK_START && voices_left != 6'd0) begin
              walk_state <= WALK_SLOT;
            end else if (entry == 8'd255) begin
              walk_state <= WALK_END;
            end else begin
              entry      <= entry + 8'd1;
              walk_state <= WALK_READ;
            end
          end
        end

        WALK_END: begin
          if (end_go) begin
            busy       <= 1'b0;
            walk_state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // Step through the voices of a VOICE entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_voice  <= 6'd0;
      voices_left <= 6'd0;
    end else if (entry_decode) begin
      load_voice  <= command_list_dout0_q[5:0];
      voices_left <= command_list_dout0_q[13:8];
    end else if (start_go && voices_left != 6'd0) begin
      load_voice  <= load_voice + 6'd1;
      voices_left <= voices_left - 6'd1;
    end
  end

  // Raise the frame events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_frame_done    <= 1'b0;
      event_overrun       <= 1'b0;
      event_command_error <= 1'b0;
    end else begin
      event_frame_done    <= end_go;
      event_overrun       <= strobe_rise && busy_previous;
      event_command_error <= entry_decode && entry_command == COMMAND_RESERVED;
    end
  end

  // Mark a state word written by a register access
  assign register_offset = 4'(context_register_word - 5'd10);

  always_comb begin
    register_bit = 14'd0;
    if (context_register_write && context_register_word >= 5'd10) begin
      register_bit[register_offset] = 1'b1;
    end
  end

  // Slots and dirty masks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
      next_slot <= 1'b0;
    end else begin
      if (load_go) begin
        slot_busy[next_slot] <= 1'b1;
      end
      if (voice_done) begin
        slot_busy[voice_done_slot] <= 1'b0;
      end
      if (start_go) begin
        next_slot <= !next_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (load_go && next_slot == slot[0]) begin
        slot_voice[slot] <= load_voice;
        slot_mask[slot]  <= 14'd0;
      end else if (slot_busy[slot] && slot_voice[slot] == context_register_voice) begin
        slot_mask[slot] <= slot_mask[slot] | register_bit;
      end
    end
  end

  // Read words 8 to 23 from context macros 1 and 2, one after the other
  // Macro 1 goes first so that the step, preset and position words (8 and 10)
  // arrive early and the preset load and the fetch range can start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active    <= 1'b0;
      load_count     <= 4'd0;
      context_flight <= 3'b000;
    end else begin
      context_flight <= {context_flight[1:0], load_active};
      if (load_go) begin
        load_active <= 1'b1;
        load_count  <= 4'd0;
      end else if (load_active) begin
        load_count <= load_count + 4'd1;
        if (load_count == 4'd15) begin
          load_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    context_flight_word[0] <= 5'd8 + 5'(load_count);
    context_flight_word[1] <= context_flight_word[0];
    context_flight_word[2] <= context_flight_word[1];
  end

  // Forward context words to the slot
  assign context_write = context_flight[2];
  assign context_word  = context_flight_word[2];
  assign context_slot  = next_slot;

  assign context_data = context_word[4] ? context2_dout0_q : context1_dout0_q;

  // Tell the gain loader which voice and slot to load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_load <= 1'b0;
    end else begin
      gain_load <= load_go;
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      gain_load_voice <= load_voice;
      gain_load_slot  <= next_slot;
    end
  end

  // Drive the context ports
  // A load holds the ports of macros 1 and 2 for its 16 cycles, so that no
  // register write can land between its first and last word. It also holds
  // register access to macro 0, which keeps the gain link quiet while the gain
  // loader reads words 0 to 7.
  always_comb begin
    context_hold           = 3'b000;
    context_access         = 2'b00;
    context_engine_write   = 1'b0;
    context_engine_address = {store_voice, store_count};
    if (load_active) begin
      context_hold           = 3'b111;
      context_access         = load_count[3] ? 2'b10 : 2'b01;
      context_engine_address = {load_voice, load_count[2:0]};
    end else if (store_active) begin
      context_hold         = 3'b110;
      context_access[1]    = store_count >= 3'd2 && !store_mask[store_low_word];
      context_access[2]    = !store_mask[store_high_word];
      context_engine_write = 1'b1;
    end
  end

  // Words 10 to 15 go to context macro 1 from store cycle 2, words 16 to 23 to macro 2
  assign store_low_word  = {1'b0, store_count - 3'd2};
  assign store_high_word = 4'd6 + {1'b0, store_count};

  // Select each store word a cycle ahead into a register beside the voice state, so that the path to
  // the write data registers at the macros, about 1,000 um away, is wire only (run a23: -0.96 ns from
  // store_count through the word multiplexer into context2_din0)
  logic [2:0]  store_count_next;
  logic [31:0] store_data1;
  logic [31:0] store_data2;

  assign store_count_next = store_go ? 3'd0 : store_count + 3'd1;

  always_ff @(posedge clk) begin
    if ((store_go || store_active) && store_count_next >= 3'd2) begin
      store_data1 <= voice_state[({1'b0, store_count_next} - 4'd2) * 32 +: 32];
    end
    if (store_go || store_active) begin
      store_data2 <= voice_state[(4'd6 + {1'b0, store_count_next}) * 32 +: 32];
    end
  end

  assign context1_engine_data = store_data1;
  assign context2_engine_data = store_data2;

  // Capture the pitch step, preset and source position
  always_ff @(posedge clk) begin
    if (context_write && context_word == 5'd8) begin
      if (context_data[15:0] < 16'(STEP_MINIMUM)) begin
        pitch_step <= STEP_MINIMUM;
      end else if (context_data[15:0] > 16'(STEP_MAXIMUM)) begin
        pitch_step <= STEP_MAXIMUM;
      end else begin
        pitch_step <= context_data[14:0];
      end
      preset_index <= context_data[19:16];
    end

    if (context_write && context_word == 5'd10) begin
      position <= context_data[30:12];
      fraction <= context_data[11:0];
    end
  end

  // Read the preset once its index is known
  assign preset_go  = preset_ready && !coeff_waiting;
  assign coeff_read = preset_active;

  assign coeff_address = {1'b1, preset_index, preset_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preset_ready       <= 1'b0;
      preset_active      <= 1'b0;
      preset_outstanding <= 1'b0;
      preset_count       <= 4'd0;
      preset_flight      <= 3'b000;
    end else begin
      preset_flight <= {preset_flight[1:0], preset_active};

      if (load_go) begin
        preset_outstanding <= 1'b1;
      end else if (preset_write && preset_word == 4'd15) begin
        preset_outstanding <= 1'b0;
      end

      if (context_write && context_word == 5'd8) begin
        preset_ready <= 1'b1;
      end else if (preset_go) begin
        preset_ready <= 1'b0;
      end

      if (preset_go) begin
        preset_active <= 1'b1;
        preset_count  <= 4'd0;
      end else if (preset_active) begin
        preset_count <= preset_count + 4'd1;
        if (preset_count == 4'd15) begin
          preset_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    preset_flight_word[0] <= preset_count;
    preset_flight_word[1] <= preset_flight_word[0];
    preset_flight_word[2] <= preset_flight_word[1];
  end

  assign preset_write = preset_flight[2];
  assign preset_word  = preset_flight_word[2];
  assign preset_slot  = next_slot;
  assign preset_data  = coeff_dout0_q;

  // Work out the source pairs that the voice consumes
  assign first_odd = !position[0];
  assign last_even = position[0] == consumed[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_captured <= 1'b0;
      range_waiting     <= 1'b0;
      range_valid       <= 1'b0;
    end else begin
      position_captured <= context_write && context_word == 5'd10;

      if (position_captured) begin
        range_waiting <= 1'b1;
      end else if (!range_valid) begin
        range_waiting <= 1'b0;
      end

      if (range_waiting && !range_valid) begin
        range_valid <= 1'b1;
      end else if (range_taken) begin
        range_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (position_captured) begin
      consumed <= 10'(({10'd0, fraction} + {pitch_step, 7'd0}) >> 12);
    end

    if (range_waiting && !range_valid) begin
      range_voice      <= load_voice;
      range_first_pair <= 18'((({1'b0, position} + 20'd1) >> 1));
      range_pair_count <= 9'(({1'b0, consumed} + 11'(first_odd) + 11'(last_even)) >> 1);
      range_drop_low   <= first_odd;
      range_drop_high  <= last_even;
    end
  end

  // Store the state words of a finished voice
  assign store_go = store_pending && !store_active && !load_active && !context_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_pending <= 1'b0;
      store_active  <= 1'b0;
      store_count   <= 3'd0;
    end else begin
      if (voice_done) begin
        store_pending <= 1'b1;
      end else if (store_active && store_count == 3'd7) begin
        store_pending <= 1'b0;
      end

      if (store_go) begin
        store_active <= 1'b1;
        store_count  <= 3'd0;
      end else if (store_active) begin
        store_count <= store_count + 3'd1;
        if (store_count == 3'd7) begin
          store_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (voice_done) begin
      store_voice <= slot_voice[voice_done_slot];
      if (slot_voice[voice_done_slot] == context_register_voice) begin
        store_mask <= slot_mask[voice_done_slot] | register_bit;
      end else begin
        store_mask <= slot_mask[voice_done_slot];
      end
    end else if (store_pending && store_voice == context_register_voice) begin
      store_mask <= store_mask | register_bit;
    end
  end

  // Start the voice and drains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voice_start   <= 1'b0;
      drain_start   <= 1'b0;
      drain_pending <= 1'b0;
      banks_clear   <= 1'b1;
    end else begin
      voice_start <= start_go;
      drain_start <= drain_go;

      if (drain_go) begin
        drain_pending <= 1'b1;
      end else if (drain_done) begin
        drain_pending <= 1'b0;
      end

      if (drain_done) begin
        banks_clear <= 1'b1;
      end else if (start_go) begin
        banks_clear <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_go) begin
      voice_start_slot  <= next_slot;
      voice_start_write <= banks_clear;
    end
    if (drain_go) begin
      drain_zero <= banks_clear;
    end
  end

  // Check the slot order and the store timing
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) !voice_done || slot_busy[voice_done_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) !(voice_done && store_pending));
  assert property (@(posedge clk) disable iff (!rst_n) !(load_active && store_active));
  assert property (@(posedge clk) disable iff (!rst_n) !(load_go && context_register_write));
  // verilator lint_on SYNCASYNCNET

endmodule
