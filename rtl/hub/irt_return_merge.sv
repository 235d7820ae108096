// Return bus of one stream: per-slice return queues, round-robin pick and output register.
module irt_return_merge #(
  parameter int WIDTH = irt_pkg::DLV_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  port_open,
  input  logic [7:0]            slice_valid,
  input  logic [7:0][WIDTH-1:0] slice_data,
  output logic [7:0]            slice_credit,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data
);

  logic [7:0]            queue_valid;
  logic [7:0][WIDTH-1:0] queue_data;
  logic [7:0]            grant;
  logic [7:0]            pop;
  logic                  output_ready;
  logic                  take;
  logic [WIDTH-1:0]      pick_data;
  logic                  register_valid;
  // The skid entry is looked at only by the ingress streams' credit check.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0]      skid_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  // RETURN QUEUES
  for (genvar s = 0; s < 8; s++) begin : gen_queue
    irt_credit_queue #(
      .WIDTH (WIDTH),
      .DEPTH (irt_pkg::RET_DEPTH)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_valid (slice_valid[s]),
      .write_data  (slice_data[s]),
      .read_valid  (queue_valid[s]),
      .read_data   (queue_data[s]),
      .read_pop    (pop[s]),
      .credit      (slice_credit[s])
    );
  end

  // PICK
  irt_round_robin #(
    .COUNT (8)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (queue_valid),
    .advance (take),
    .grant   (grant)
  );

  assign take = output_ready & (queue_valid != 8'b0);
  assign pop = take ? grant : 8'b0;

  always_comb begin
    pick_data = '0;
    for (int s = 0; s < 8; s++) begin
      pick_data = pick_data | (queue_data[s] & {WIDTH{grant[s]}});
    end
  end

  // OUTPUT REGISTER
  // The pick waits only for the registered skid state, so out_ready reaches
  // nothing but the output and skid registers.
  irt_skid_register #(
    .WIDTH (WIDTH)
  ) u_output_register (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (queue_valid != 8'b0),
    .in_ready  (output_ready),
    .in_data   (pick_data),
    .out_valid (register_valid),
    .out_ready (out_ready & port_open),
    .out_data  (out_data),
    .skid_data (skid_entry)
  );

  assign out_valid = register_valid & port_open;

endmodule
