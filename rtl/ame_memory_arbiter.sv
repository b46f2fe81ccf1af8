// Memory port 0 arbiter
module ame_memory_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // Register access
  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [1:0]  mem_target,
  input  logic [10:0] mem_index,
  input  logic [31:0] mem_write_data,
  output logic        mem_done,
  output logic [31:0] mem_read_data,

  // Engine use of the command list
  input  logic        command_read,
  input  logic [7:0]  command_address,
  output logic        command_waiting,

  // Engine use of the coefficients
  input  logic        coeff_read,
  input  logic [8:0]  coeff_address,
  output logic        coeff_waiting,

  // Resampler read that port 1 takes at the next edge
  input  logic        coeff_read_next,
  input  logic [8:0]  coeff_address_next,

  // Engine use of the contexts
  input  logic [2:0]  context_hold,
  input  logic [2:1]  context_access,
  input  logic        context_engine_write,
  input  logic [8:0]  context_engine_address,
  input  logic [31:0] context1_engine_data,
  input  logic [31:0] context2_engine_data,
  output logic        context_waiting,
  output logic        context_register_write,
  output logic [5:0]  context_register_voice,
  output logic [4:0]  context_register_word,
  output logic        gain_access_busy,

  // Register link to the gain loader, which owns context macro 0
  output logic        gain_link_request_valid,
  output logic [1:0]  gain_link_request_data,
  input  logic        gain_link_response_valid,
  input  logic [1:0]  gain_link_response_data,

  // Macro pins
  output logic        command_list_csb0,
  output logic        command_list_web0,
  output logic [7:0]  command_list_addr0,
  output logic [31:0] command_list_din0,
  input  logic [31:0] command_list_dout0_q,

  output logic        coeff_csb0,
  output logic        coeff_web0,
  output logic [8:0]  coeff_addr0,
  output logic [31:0] coeff_din0,
  input  logic [31:0] coeff_dout0_q,

  output logic        context1_csb0,
  output logic        context1_web0,
  output logic [8:0]  context1_addr0,
  output logic [31:0] context1_din0,
  input  logic [31:0] context1_dout0_q,

  output logic        context2_csb0,
  output logic        context2_web0,
  output logic [8:0]  context2_addr0,
  output logic [31:0] context2_din0,
  input  logic [31:0] context2_dout0_q
);

  localparam logic [1:0] TARGET_COMMAND = 2'd0;
  localparam logic [1:0] TARGET_COEFF   = 2'd1;

  localparam logic [2:0] SOURCE_COMMAND  = 3'd0;
  localparam logic [2:0] SOURCE_COEFF    = 3'd1;
  localparam logic [2:0] SOURCE_CONTEXT0 = 3'd2;
  localparam logic [2:0] SOURCE_CONTEXT1 = 3'd3;

  logic       access_armed;
  logic [1:0] access_flight;
  logic       access_cancelled;
  logic [2:0] access_source;

  logic       target_command;
  logic       target_coeff;
  logic       target_context;
  logic [1:0] context_macro;
  logic       context_port_free;
  logic       coeff_conflict;
  logic       access_pending;

  logic       command_grant;
  logic       coeff_grant;
  logic       context_grant;
  logic       access_grant;
  logic       link_grant;
  logic       link_busy;
  logic       link_done;
  logic [2:0] context_register_select;
  logic [8:0] context_register_address;

  // Decode the register target
  assign target_command = mem_target == TARGET_COMMAND;
  assign target_coeff   = mem_target == TARGET_COEFF;
  assign target_context = !target_command && !target_coeff;
  assign context_macro  = mem_index[4:3];

  assign context_register_address = {mem_index[10:5], mem_index[2:0]};

  // A new access needs mem_request to have been low since the last one, so
  // that a request still held in the cycle after mem_done is not carried out twice.
  assign access_pending = mem_request && access_armed;

  assign command_waiting = access_pending && target_command;
  assign coeff_waiting   = access_pending && target_coeff;
  assign context_waiting = access_pending && target_context;

  // Find the free port
  always_comb begin
    context_register_select = 3'b000;
    context_port_free       = 1'b0;
    if (context_macro == 2'd0) begin
      context_register_select = 3'b001;
      context_port_free       = !context_hold[0];
    end else if (context_macro == 2'd1) begin
      context_register_select = 3'b010;
      context_port_free       = !context_hold[1];
    end else begin
      context_register_select = 3'b100;
      context_port_free       = !context_hold[2];
    end
  end

  // Hold a coefficient write while port 1 may read the same word at the same
  // edge. Address bits 7 to 2 of a sample's first word come late in the cycle
  // from the resampler's phase, so the compare leaves them out. A write to any
  // word that shares bits 8, 1 and 0 with the read therefore waits one cycle.
  assign coeff_conflict = mem_write && coeff_read_next
                       && (coeff_address_next[8] == mem_index[8])
                       && (coeff_address_next[1:0] == mem_index[1:0]);

  assign command_grant = command_waiting && !command_read;
  assign coeff_grant   = coeff_waiting && !coeff_read && !coeff_conflict;
  assign context_grant = context_waiting && context_port_free;
  assign access_grant  = command_grant || coeff_grant || context_grant;

  // Report register writes for the dirty masks
  assign context_register_write = context_grant && mem_write;
  assign context_register_voice = mem_index[10:5];
  assign context_register_word  = mem_index[4:0];

  // Track the register access in flight
  // A link access can outlast a fabric reset that drops its request, and the
  // next request may already be up when it ends. A request that fell since the
  // grant therefore rearms the arbiter as a low request does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_armed     <= 1'b1;
      access_flight    <= 2'b00;
      access_cancelled <= 1'b0;
      mem_done         <= 1'b0;
    end else begin
      access_flight <= {access_flight[0], access_grant && !link_grant};
      mem_done      <= (access_flight[1] || link_done) && mem_request && !access_cancelled;

      if (access_grant) begin
        access_armed <= 1'b0;
      end else if ((!mem_request || access_cancelled) && access_flight == 2'b00 && !link_busy && !mem_done) begin
        access_armed <= 1'b1;
      end

      if (access_grant) begin
        access_cancelled <= 1'b0;
      end else if (!mem_request) begin
        access_cancelled <= 1'b1;
      end
    end
  end

  // Remember where the read data comes from
  always_ff @(posedge clk) begin
    if (command_grant) begin
      access_source <= SOURCE_COMMAND;
    end else if (coeff_grant) begin
      access_source <= SOURCE_COEFF;
    end else if (context_grant) begin
      access_source <= SOURCE_CONTEXT0 + 3'(context_macro);
    end
  end

  // Select the read data
  logic [31:0] link_read_data;

  always_comb begin
    if (access_source == SOURCE_COMMAND) begin
      mem_read_data = command_list_dout0_q;
    end else if (access_source == SOURCE_COEFF) begin
      mem_read_data = coeff_dout0_q;
    end else if (access_source == SOURCE_CONTEXT0) begin
      mem_read_data = link_read_data;
    end else if (access_source == SOURCE_CONTEXT1) begin
      mem_read_data = context1_dout0_q;
    end else begin
      mem_read_data = context2_dout0_q;
    end
  end

  // Command list port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_list_csb0 <= 1'b1;
      command_list_web0 <= 1'b1;
    end else begin
      command_list_csb0 <= !(command_read || command_grant);
      command_list_web0 <= !(command_grant && mem_write);
    end
  end

  always_ff @(posedge clk) begin
    if (command_read) begin
      command_list_addr0 <= command_address;
    end else if (command_grant) begin
      command_list_addr0 <= mem_index[7:0];
      command_list_din0  <= mem_write_data;
    end
  end

  // Coefficient port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coeff_csb0 <= 1'b1;
      coeff_web0 <= 1'b1;
    end else begin
      coeff_csb0 <= !(coeff_read || coeff_grant);
      coeff_web0 <= !(coeff_grant && mem_write);
    end
  end

  // Load the register address and data while the access waits, not on its
  // grant. The port is deselected until the grant, so the early load is
  // harmless and keeps the grant logic off the 41 enables.
  always_ff @(posedge clk) begin
    if (coeff_read) begin
      coeff_addr0 <= coeff_address;
    end else if (coeff_waiting) begin
      coeff_addr0 <= mem_index[8:0];
    end
    if (coeff_waiting) begin
      coeff_din0 <= mem_write_data;
    end
  end

  // Context ports
  logic [2:0] context_register_grant;

  assign context_register_grant = context_grant ? context_register_select : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context1_csb0 <= 1'b1;
      context1_web0 <= 1'b1;
      context2_csb0 <= 1'b1;
      context2_web0 <= 1'b1;
    end else begin
      context1_csb0 <= !(context_access[1] || context_register_grant[1]);
      context1_web0 <= !((context_access[1] && context_engine_write) || (context_register_grant[1] && mem_write));
      context2_csb0 <= !(context_access[2] || context_register_grant[2]);
      context2_web0 <= !((context_access[2] && context_engine_write) || (context_register_grant[2] && mem_write));
    end
  end

  // Load the register address and data while the access waits, as on the
  // coefficient port. The port stays deselected until the grant, and the
  // grant logic stays off the 41 enables beside each macro, a wire of about
  // 1,000 um from the bridge (run a21: -1.21 ns into context2_din0).
  logic [2:0] context_register_load;

  assign context_register_load = context_waiting ? context_register_select : 3'b000;

  // Take the engine's address and data on every cycle that the engine holds
  // the port, not only on its accesses, so that the late store mask stays off
  // the enables too (run a24: -1.17 ns from store_count through the mask).
  // The port is selected only on an access, and no register access is
  // granted while the engine holds it.
  always_ff @(posedge clk) begin
    if (context_hold[1]) begin
      context1_addr0 <= context_engine_address;
      context1_din0  <= context1_engine_data;
    end else if (context_register_load[1]) begin
      context1_addr0 <= context_register_address;
      context1_din0  <= mem_write_data;
    end

    if (context_hold[2]) begin
      context2_addr0 <= context_engine_address;
      context2_din0  <= context2_engine_data;
    end else if (context_register_load[2]) begin
      context2_addr0 <= context_register_address;
      context2_din0  <= mem_write_data;
    end
  end

  // Send a context macro 0 access to the gain loader
  // Two bits per beat, most significant first: the write flag and address
  // bit 8, then the rest of the address, then the data of a write.
  logic [4:0]  link_beats;
  logic [39:0] link_shift;

  assign link_grant = context_register_grant[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_link_request_valid <= 1'b0;
      link_beats              <= 5'd0;
    end else begin
      gain_link_request_valid <= link_grant || link_beats != 5'd0;
      if (link_grant) begin
        link_beats <= mem_write ? 5'd20 : 5'd4;
      end else if (link_beats != 5'd0) begin
        link_beats <= link_beats - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_grant) begin
      gain_link_request_data <= {mem_write, context_register_address[8]};
      link_shift             <= {context_register_address[7:0], mem_write_data};
    end else begin
      gain_link_request_data <= link_shift[39:38];
      link_shift             <= {link_shift[37:0], 2'b00};
    end
  end

  // Collect the answer: one beat for a write, 16 for a read
  logic       link_write;
  logic       response_valid;
  logic [1:0] response_beat;
  logic [3:0] response_count;

  assign link_done = response_valid && (link_write || response_count == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_count <= 4'd0;
      link_busy      <= 1'b0;
    end else begin
      response_valid <= gain_link_response_valid;
      if (link_done) begin
        response_count <= 4'd0;
      end else if (response_valid) begin
        response_count <= response_count + 4'd1;
      end
      if (link_grant) begin
        link_busy <= 1'b1;
      end else if (link_done) begin
        link_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    response_beat <= gain_link_response_data;
    if (link_grant) begin
      link_write <= mem_write;
    end
    if (response_valid) begin
      link_read_data <= {link_read_data[29:0], response_beat};
    end
  end

  assign gain_access_busy = link_busy;

  // Engine and register access never meet on one port
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) (context_access & ~context_hold[2:1]) == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) !(access_grant && (access_flight != 2'b00 || link_busy)));
  assert property (@(posedge clk) disable iff (!rst_n) !(response_valid && !link_busy));
  assert property (@(posedge clk) disable iff (!rst_n) !(coeff_grant && mem_write && coeff_read_next && coeff_address_next == mem_index[8:0]));
  // verilator lint_on SYNCASYNCNET

endmodule
