// Send gain loader
module ame_gain_loader (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Gain load from the sequencer
  input  logic                  gain_load,
  input  logic [5:0]            gain_load_voice,
  input  logic                  gain_load_slot,

  // Register link from the memory arbiter
  input  logic                  link_request_valid,
  input  logic [1:0]            link_request_data,
  output logic                  link_response_valid,
  output logic [1:0]            link_response_data,

  // Send gains of both slots
  output logic [1:0][7:0][31:0] slot_send_words,
  output logic [1:0]            slot_loading,

  // Context macro 0, port 0
  output logic                  context0_csb0,
  output logic                  context0_web0,
  output logic [8:0]            context0_addr0,
  output logic [31:0]           context0_din0,
  input  logic [31:0]           context0_dout0_q
);

  localparam logic [4:0] READ_LAST_BEAT  = 5'd4;
  localparam logic [4:0] WRITE_LAST_BEAT = 5'd20;

  // Register the load request and the link beside the macro
  logic       load_request;
  logic [5:0] load_voice;
  logic       load_slot;
  logic       request_valid;
  logic [1:0] request_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_request  <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      load_request  <= gain_load;
      request_valid <= link_request_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_voice   <= gain_load_voice;
    load_slot    <= gain_load_slot;
    request_beat <= link_request_data;
  end

  // Read words 0 to 7 of the voice, one per cycle
  logic       gain_active;
  logic [2:0] gain_word;
  logic [2:0] gain_flight;
  logic [2:0] gain_flight_word [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_active <= 1'b0;
      gain_word   <= 3'd0;
      gain_flight <= 3'b000;
    end else begin
      gain_flight <= {gain_flight[1:0], gain_active};
      if (load_request) begin
        gain_active <= 1'b1;
        gain_word   <= 3'd0;
      end else if (gain_active) begin
        gain_word <= gain_word + 3'd1;
        if (gain_word == 3'd7) begin
          gain_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    gain_flight_word[0] <= gain_word;
    gain_flight_word[1] <= gain_flight_word[0];
    gain_flight_word[2] <= gain_flight_word[1];
  end

  // Receive a register access, two bits per beat, most significant first
  // Beat 0 holds the write flag and address bit 8, beats 1 to 4 the rest of
  // the address and beats 5 to 20 the write data of a write.
  logic       request_write;
  logic [4:0] request_count;
  logic       request_last;

  assign request_last = request_valid
                     && (request_count == WRITE_LAST_BEAT || (request_count == READ_LAST_BEAT && !request_write));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count <= 5'd0;
    end else if (request_last) begin
      request_count <= 5'd0;
    end else if (request_valid) begin
      request_count <= request_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_count == 5'd0) begin
      request_write <= request_beat[1];
    end
  end

  // Drive the macro port
  // The link shifts its address into addr0 while the port is deselected, so
  // the access goes out in the cycle after its last beat. The write flag is
  // shifted out of the top on the way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context0_csb0 <= 1'b1;
      context0_web0 <= 1'b1;
    end else begin
      context0_csb0 <= !(gain_active || request_last);
      context0_web0 <= !(request_last && request_write);
    end
  end

  always_ff @(posedge clk) begin
    if (gain_active) begin
      context0_addr0 <= {load_voice, gain_word};
    end else if (request_valid && request_count <= READ_LAST_BEAT) begin
      context0_addr0 <= {context0_addr0[6:0], request_beat};
    end
    if (request_valid) begin
      context0_din0 <= {context0_din0[29:0], request_beat};
    end
  end

  // Answer a write with one beat and a read with its word in 16 beats
  logic [2:0]  read_flight;
  logic [3:0]  response_count;
  logic [31:0] response_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flight         <= 3'b000;
      response_count      <= 4'd0;
      link_response_valid <= 1'b0;
    end else begin
      read_flight <= {read_flight[1:0], request_last && !request_write};
      if (read_flight[2]) begin
        response_count      <= 4'd15;
        link_response_valid <= 1'b1;
      end else if (response_count != 4'd0) begin
        response_count      <= response_count - 4'd1;
        link_response_valid <= 1'b1;
      end else begin
        link_response_valid <= request_last && request_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_flight[2]) begin
      response_word <= context0_dout0_q;
    end else begin
      response_word <= {response_word[29:0], 2'b00};
    end
  end

  assign link_response_data = response_word[31:30];

  // Gain slots, each behind its own clock gate
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic             slot_write;
    logic             slot_clock;
    logic [7:0][31:0] words;

    assign slot_write = gain_flight[2] && (load_slot == 1'(s));

    ame_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    // The gate opens only for a slot write, so no enable is needed behind it
    always_ff @(posedge slot_clock) begin
      words[gain_flight_word[2]] <= context0_dout0_q;
    end

    assign slot_send_words[s] = words;
    assign slot_loading[s]    = slot_write;
  end

  // Check that a gain load and a register access never overlap
  // The arbiter holds the link while a load is active, and the sequencer
  // starts no load while an access is on the link, so each runs alone.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n)
    !(request_valid && request_count == 5'd0 && (load_request || gain_active || gain_flight != 3'b000)))
    else $error("register link transfer starts while a gain load is pending or active");
  assert property (@(posedge clk) disable iff (!rst_n)
    !(load_request && (request_valid || request_count != 5'd0 || read_flight != 3'b000 || link_response_valid)))
    else $error("gain load requested while a register link transfer is under way");
  // verilator lint_on SYNCASYNCNET

endmodule
