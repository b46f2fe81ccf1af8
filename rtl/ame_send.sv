// Send and mix-bank accumulate
module ame_send
  import ame_schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 7,
  localparam int W = window_cycles(MULTIPLIERS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sample_enter,
  input  logic                    pending_slot,
  input  logic                    pending_write,
  input  logic [6:0]              pending_index,

  input  logic [1:0][3:0][15:0]   slot_send_gain,
  input  logic [1:0]              slot_loading,
  input  logic [23:0]             z_next,

  input  logic                    drain_read,
  input  logic [8:0]              drain_address,

  output logic                    csb0,
  output logic                    web0,
  output logic [8:0]              addr0,
  output logic [31:0]             din0,
  output logic                    csb1,
  output logic [8:0]              addr1,
  input  logic [31:0]             dout1_q
);

  // Count the window beside the bank, apart from the pipeline's own count
  logic [W-1:0] window_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_phase <= W'(1);
    end else begin
      window_phase <= {window_phase[W-2:0], window_phase[W-1]};
    end
  end

  localparam int Z_TIME = event_time(MULTIPLIERS, EVENT_Z);
  localparam int SEND_TIME = event_time(MULTIPLIERS, EVENT_SEND);
  localparam int SEND_STAGE = SEND_TIME / W;

  // Channel 4j + b of bank b is sent in cycle j of the send window. Its read
  // address is loaded one cycle earlier and its sum two cycles later.
  function automatic int read_cycle(int channel_row);
    return (SEND_TIME + channel_row - 1) % W;
  endfunction

  function automatic int read_stage(int channel_row);
    return (SEND_TIME + channel_row - 1) / W;
  endfunction

  function automatic int write_cycle(int channel_row);
    return (SEND_TIME + channel_row + 2) % W;
  endfunction

  function automatic int write_stage(int channel_row);
    return (SEND_TIME + channel_row + 2) / W;
  endfunction

  // Own sample tags, one stage per window, up to the last write
  // Every send unit has its own copy, kept apart in synthesis, so that only
  // the tag inputs cross from the voice side.
  localparam int TAG_DEPTH = write_stage(3) + 1;

  (* keep *) logic [TAG_DEPTH-1:0]      tag_valid;
  (* keep *) logic [TAG_DEPTH-1:0]      tag_slot;
  (* keep *) logic [TAG_DEPTH-1:0]      tag_write;
  (* keep *) logic [TAG_DEPTH-1:0][6:0] tag_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (window_phase[W - 1]) begin
      tag_valid <= {tag_valid[TAG_DEPTH-2:0], sample_enter};
    end
  end

  always_ff @(posedge clk) begin
    if (window_phase[W - 1]) begin
      tag_slot  <= {tag_slot[TAG_DEPTH-2:0], pending_slot};
      tag_write <= {tag_write[TAG_DEPTH-2:0], pending_write};
      tag_index <= {tag_index[TAG_DEPTH-2:0], pending_index};
    end
  end

  // Send multiplier, idle in the cycles after the fourth at W = 5 and 6
  logic [15:0] send_gain;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [39:0] send_product;
  // verilator lint_on UNUSEDSIGNAL

  // Select the gain a cycle ahead into a register, so that no slot multiplexer stands in front of the multiplier
  // Row 0 is chosen in the last cycle of the window before, when its sample's tag is still one stage back.
  logic [15:0] send_gain_next;

  always_comb begin
    send_gain_next = 16'd0;
    if (window_phase[W - 1]) begin
      send_gain_next = slot_send_gain[tag_slot[SEND_STAGE - 1]][0];
    end
    for (int row = 1; row < 4; row++) begin
      if (window_phase[row - 1]) begin
        send_gain_next = slot_send_gain[tag_slot[SEND_STAGE]][row];
      end
    end
  end

  always_ff @(posedge clk) begin
    send_gain <= send_gain_next;
  end

  // Register z beside the multiplier, in the same cycle as the filter and
  // volume unit would. Every send unit has its own copy.
  (* keep *) logic [23:0] z;

  always_ff @(posedge clk) begin
    if (window_phase[Z_TIME % W]) begin
      z <= z_next;
    end
  end

  ame_multiplier u_send_multiplier (
    .clk       (clk),
    .operand_a (z),
    .operand_b (send_gain),
    .product   (send_product)
  );

  // Accumulator read
  logic       read_request;
  logic [8:0] read_address;

  always_comb begin
    read_request = 1'b0;
    read_address = addr1;
    for (int row = 0; row < 4; row++) begin
      if (window_phase[read_cycle(row)]) begin
        read_request = tag_valid[read_stage(row)] && !tag_write[read_stage(row)];
        read_address = {2'(row), tag_index[read_stage(row)]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb1 <= 1'b1;
    end else begin
      csb1 <= !(drain_read || read_request);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      addr1 <= drain_address;
    end else begin
      addr1 <= read_address;
    end
  end

  // Saturating add, or a plain write for the first voice after a drain
  logic signed [24:0] send_value;
  logic signed [32:0] sum;
  logic               write_request;
  logic [8:0]         write_address;
  logic [31:0]        write_data;

  assign send_value = send_product[39:15];
  assign sum = 33'($signed(dout1_q)) + 33'(send_value);

  always_comb begin
    write_request = 1'b0;
    write_address = addr0;
    write_data    = 32'(send_value);
    for (int row = 0; row < 4; row++) begin
      if (window_phase[write_cycle(row)]) begin
        write_request = tag_valid[write_stage(row)];
        write_address = {2'(row), tag_index[write_stage(row)]};
        if (!tag_write[write_stage(row)]) begin
          if (sum > 33'sh07FFFFFFF) begin
            write_data = 32'h7FFFFFFF;
          end else if (sum < -33'sh080000000) begin
            write_data = 32'h80000000;
          end else begin
            write_data = sum[31:0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0 <= 1'b1;
      web0 <= 1'b1;
    end else begin
      // The macro must never see a write and a read of one word at one edge
      assert (csb0 || csb1 || addr0 != addr1)
        else $error("mix bank write and read of word %0d in one cycle", addr0);
      assert (!(drain_read && read_request))
        else $error("drain read while a voice is in the pipeline");
      csb0 <= !write_request;
      web0 <= !write_request;
    end
  end

  always_ff @(posedge clk) begin
    addr0 <= write_address;
    din0  <= write_data;
  end

  // Check that the loader never writes a gain slot that a sample still reads
  // Samples up to the send stage select their gains from the slot registers.
  // verilator lint_off SYNCASYNCNET
  for (genvar stage = 0; stage <= SEND_STAGE; stage++) begin : g_gain_check
    assert property (@(posedge clk) disable iff (!rst_n) !(tag_valid[stage] && slot_loading[tag_slot[stage]]))
      else $error("gain slot %0d written while a sample at stage %0d reads it", tag_slot[stage], stage);
  end
  // verilator lint_on SYNCASYNCNET

endmodule
