// Pipeline register with a skid entry, so that in_ready comes straight from a flip-flop.
module irt_skid_register #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [WIDTH-1:0] skid_data          // the entry behind out_data, valid while in_ready is low
);

  logic             ready_q;
  logic             main_valid_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] main_q;
  logic [WIDTH-1:0] skid_q;
  logic             accept;
  logic             main_move;
  logic             main_load;
  logic             skid_load;
  logic             skid_next;
  logic             main_clk;
  logic             skid_clk;

  // HANDSHAKES
  assign accept = in_valid & ready_q;
  assign main_move = ~main_valid_q | out_ready;
  assign main_load = main_move & (skid_valid_q | accept);
  assign skid_load = ~main_move & accept;
  assign skid_next = ~main_move & (skid_valid_q | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= ~skid_next;
      skid_valid_q <= skid_next;
      if (main_move) begin
        main_valid_q <= skid_valid_q | accept;
      end
    end
  end

  // DATA BANKS
  irt_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  irt_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= skid_valid_q ? skid_q : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid_q;
  assign out_data = main_q;
  assign skid_data = skid_q;

endmodule
