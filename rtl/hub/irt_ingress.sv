// Ingress stream: ingress register, slice hash and steer register.
module irt_ingress (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      port_open,
  input  logic                      ing_valid,
  output logic                      ing_ready,
  input  logic [irt_pkg::MSG_W-1:0] ing_msg,
  output logic [7:0]                head_request,
  output logic                      head_backlog,
  output logic [7:0]                backlog_request,
  input  logic                      head_grant,
  output logic [7:0]                steer_valid,
  output logic [irt_pkg::MSG_W-1:0] steer_msg
);

  logic                      register_ready;
  logic                      held_valid;
  logic [irt_pkg::MSG_W-1:0] held_msg;
  // Only the slice bits of the hash are used here, the slice folds its own device index.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [irt_pkg::MSG_W-1:0] skid_msg;
  logic [9:0]                hash;
  logic [9:0]                skid_hash;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]                slice_select;
  logic [7:0]                steer_valid_q;
  logic [irt_pkg::MSG_W-1:0] steer_msg_q;
  logic                      steer_clk;

  // INGRESS REGISTER
  // The valid is masked with the port gate so that nothing is taken in the
  // cycles between the reset pin's fall and the tree's leaf reset.
  irt_skid_register #(
    .WIDTH (irt_pkg::MSG_W)
  ) u_ingress_register (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ing_valid & port_open),
    .in_ready  (register_ready),
    .in_data   (ing_msg),
    .out_valid (held_valid),
    .out_ready (head_grant),
    .out_data  (held_msg),
    .skid_data (skid_msg)
  );

  assign ing_ready = register_ready & port_open;

  // The skid entry is full exactly when a message is held and ready is low.
  assign head_backlog = held_valid & ~register_ready;

  // SLICE SELECT
  assign hash = irt_pkg::requester_hash(held_msg[63:48]);
  assign slice_select = 8'b0000_0001 << hash[2:0];
  assign head_request = held_valid ? slice_select : 8'b0;

  // The credit check compares the skid entry's slice with the other stream's head.
  assign skid_hash = irt_pkg::requester_hash(skid_msg[63:48]);
  assign backlog_request = head_backlog ? (8'b0000_0001 << skid_hash[2:0]) : 8'b0;

  // STEER REGISTER
  irt_clock_gate u_steer_gate (
    .clk         (clk),
    .enable      (head_grant),
    .test_enable (scan_en),
    .gated_clk   (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    steer_msg_q <= held_msg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid_q <= 8'b0;
    end else begin
      steer_valid_q <= head_grant ? slice_select : 8'b0;
    end
  end

  assign steer_valid = steer_valid_q;
  assign steer_msg = steer_msg_q;

endmodule
