// Reset synchronizers at the east end and the pipelined core reset tree.
module irt_reset_tree (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       core_open,
  output logic       ring_open,
  output logic       ring_reset_n,
  output logic [7:0] slice_reset_n,
  output logic       west_reset_n,
  output logic       centre_reset_n,
  output logic       east_reset_n
);

  // Leaves 0 to 2 reset the top's west, centre and east units. Each slice's leaf register
  // is its own reset register, inside the slice.
  localparam int LEAVES = 3;
  localparam logic [LEAVES-1:0] UNIT_EAST = 3'b110;
  localparam logic [7:0] SLICE_EAST = 8'b1100_1100;

  logic              core_synced;
  logic              ring_synced;
  logic              ring_q;
  logic              trunk_q;
  logic [1:0]        branch_q;
  logic [LEAVES-1:0] leaf_q;

  // SYNCHRONIZERS
  irt_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_synced)
  );

  irt_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_synced)
  );

  // CORE TREE
  // Trunk at the east end, one branch for each half of the spine, then one
  // leaf for each group of the top's units and one inside each slice. Every
  // leaf is three registers from the synchronizer, so all core logic leaves
  // reset in the same cycle. The port gate takes the synchronizer output itself, which
  // falls with the pin. The tree's registers are kept, because merging the
  // equal leaves would bring back one flip-flop driving the whole die.
  (* keep *)
  always_ff @(posedge core_clk) begin
    trunk_q <= core_synced;
  end

  for (genvar b = 0; b < 2; b++) begin : gen_branch
    (* keep *)
    always_ff @(posedge core_clk) begin
      branch_q[b] <= trunk_q;
    end
  end

  for (genvar l = 0; l < LEAVES; l++) begin : gen_leaf
    (* keep *)
    always_ff @(posedge core_clk) begin
      leaf_q[l] <= branch_q[UNIT_EAST[l]];
    end
  end

  // RING RESET
  // The ring side's logic takes its reset one register after the synchronizer, so that it is
  // asserted on a ring_clk edge, as the core tree's is on a core_clk edge. The port gate takes
  // the synchronizer output itself.
  (* keep *)
  always_ff @(posedge ring_clk) begin
    ring_q <= ring_synced;
  end

  assign ring_open = ring_synced;
  assign ring_reset_n = ring_q;

  assign core_open = core_synced;
  for (genvar s = 0; s < 8; s++) begin : gen_slice
    assign slice_reset_n[s] = branch_q[SLICE_EAST[s]];
  end

  assign west_reset_n = leaf_q[0];
  assign centre_reset_n = leaf_q[1];
  assign east_reset_n = leaf_q[2];

endmodule
