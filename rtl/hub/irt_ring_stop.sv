// Register ring stop 5: pass-through of other stops' packets and answers to the hub's own.
module irt_ring_stop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,

  output logic        request_valid,
  input  logic        request_ready,
  input  logic        request_held,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  output logic        response_ready,
  input  logic        response_held,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] KIND_READ = 2'b01;
  localparam logic [1:0] KIND_WRITE = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;
  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_ERROR = 2'b01;
  localparam int SETTLE_CYCLES = 7;

  logic        input_ready;
  logic        word_valid;
  logic [31:0] word;
  logic        word_take;
  logic        header_valid_q;
  logic [31:0] header_q;
  logic [1:0]  kind;
  logic [5:0]  source;
  logic [15:0] address;
  logic        packet_valid;
  logic        for_hub;
  logic        is_request;
  logic        core_held;
  logic [2:0]  settle_q;
  logic        hub_free;
  logic        hub_take;
  logic        local_error;
  logic        outstanding_q;
  logic [5:0]  pending_source_q;
  logic [15:0] pending_address_q;
  logic        core_answer;
  logic        core_lost;
  logic        answer_valid_q;
  logic [31:0] answer_header_q;
  logic [31:0] answer_data_q;
  logic        output_ready;
  logic        output_free;
  logic        load_answer;
  logic        load_forward;
  logic        out_valid_q;
  logic        out_last_q;
  logic [31:0] out_word_q;
  logic [31:0] out_next_q;
  // The skid entry is looked at only by the ingress streams' credit check.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] skid_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  // INPUT SKID
  // rst_n is asserted on a clock edge. port_open falls with the reset pin and
  // gates both handshakes of the ports until then; what the registers take in
  // those cycles is cleared by rst_n and never reaches the request FIFO, whose
  // write side takes the same rst_n.
  irt_skid_register #(
    .WIDTH (32)
  ) u_input_register (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ring_in_valid & port_open),
    .in_ready  (input_ready),
    .in_data   (ring_in_data),
    .out_valid (word_valid),
    .out_ready (word_take),
    .out_data  (word),
    .skid_data (skid_entry)
  );

  assign ring_in_ready = input_ready & port_open;

  // PACKET ASSEMBLY
  // Word 0 waits in the header register, and the packet is handled as a
  // whole once word 1 is at the head of the skid.
  assign kind = header_q[31:30];
  assign source = header_q[23:18];
  assign address = header_q[15:0];
  assign packet_valid = header_valid_q & word_valid;
  assign for_hub = header_q[29:24] == irt_pkg::RING_STOP_ID;
  assign is_request = (kind == KIND_READ) | (kind == KIND_WRITE);
  assign word_take = header_valid_q ? (hub_take | load_forward) : word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid_q <= 1'b0;
    end else if (word_valid & ~header_valid_q) begin
      header_valid_q <= 1'b1;
    end else if (hub_take | load_forward) begin
      header_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid & ~header_valid_q) begin
      header_q <= word;
    end
  end

  // CORE STATE
  // Either crossing held means the core side is in reset. Right after the
  // stop's own reset the crossings take a few cycles to open, so requests
  // wait for them that long before they are refused.
  assign core_held = request_held | response_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 3'(SETTLE_CYCLES);
    end else if (!core_held) begin
      settle_q <= 3'd0;
    end else if (settle_q != 3'd0) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  // HUB PACKETS
  // One request is outstanding at a time. Other packets for stop 5, and
  // requests while the core is held, get an error answer at once.
  assign hub_free = packet_valid & for_hub & ~outstanding_q & ~answer_valid_q;
  assign local_error = ~is_request | core_held;
  assign request_valid = hub_free & is_request & ~core_held & (settle_q == 3'd0);
  assign hub_take = hub_free & (settle_q == 3'd0) & (local_error | request_ready);
  assign request_write = kind == KIND_WRITE;
  assign request_address = address;
  assign request_wdata = word;

  // The answer register is always free while a request is outstanding, so a
  // response never waits. One that arrives with nothing outstanding is dropped.
  assign core_answer = response_valid & outstanding_q;
  assign core_lost = outstanding_q & core_held;
  assign response_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 1'b0;
    end else if (hub_take & ~local_error) begin
      outstanding_q <= 1'b1;
    end else if (core_answer | core_lost) begin
      outstanding_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hub_take) begin
      pending_source_q <= source;
      pending_address_q <= address;
    end
  end

  // ANSWER REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= 1'b0;
    end else if ((hub_take & local_error) | core_answer | core_lost) begin
      answer_valid_q <= 1'b1;
    end else if (load_answer) begin
      answer_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hub_take & local_error) begin
      answer_header_q <= {KIND_RESPONSE, source, irt_pkg::RING_STOP_ID, STATUS_ERROR, address};
      answer_data_q <= 32'd0;
    end else if (core_answer) begin
      answer_header_q <= {KIND_RESPONSE, pending_source_q, irt_pkg::RING_STOP_ID,
                          response_error ? STATUS_ERROR : STATUS_DONE, pending_address_q};
      answer_data_q <= response_data;
    end else if (core_lost) begin
      answer_header_q <= {KIND_RESPONSE, pending_source_q, irt_pkg::RING_STOP_ID, STATUS_ERROR, pending_address_q};
      answer_data_q <= 32'd0;
    end
  end

  // OUTPUT
  // A packet is loaded whole and its two words leave back to back, answers
  // first.
  assign output_ready = ring_out_ready & port_open;
  assign output_free = ~out_valid_q | (output_ready & out_last_q);
  assign load_answer = output_free & answer_valid_q;
  assign load_forward = output_free & ~answer_valid_q & packet_valid & ~for_hub;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end else if (load_answer | load_forward) begin
      out_valid_q <= 1'b1;
      out_last_q <= 1'b0;
    end else if (out_valid_q & output_ready) begin
      out_valid_q <= ~out_last_q;
      out_last_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_answer) begin
      out_word_q <= answer_header_q;
      out_next_q <= answer_data_q;
    end else if (load_forward) begin
      out_word_q <= header_q;
      out_next_q <= word;
    end else if (out_valid_q & output_ready & ~out_last_q) begin
      out_word_q <= out_next_q;
    end
  end

  assign ring_out_valid = out_valid_q & port_open;
  assign ring_out_data = out_word_q;

endmodule
