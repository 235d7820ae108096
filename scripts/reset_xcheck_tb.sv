// Four-state reset check of the hub: no control output is X or Z once reset has acted, and
// every scan output is low, as the RTL ties them until the chains are stitched in the layout.
`timescale 1ns / 1ps

module irt_hub_xcheck;

  localparam int RESET_CYCLES = 64;     // core cycles with both resets low
  localparam int SETTLE_CYCLES = 24;    // core cycles before the first sample
  localparam int RUN_CYCLES = 400;      // core cycles sampled after the release

  // CLOCKS
  // The ring clock starts 3.3 ns late so that its edges never meet the core clock's.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5555 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // PORTS
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  wire         ing0_ready;
  wire         ing1_ready;
  wire         cpl0_valid;
  wire         cpl1_valid;
  wire         dlv0_valid;
  wire         dlv1_valid;
  wire         axi_arvalid;
  wire         axi_rready;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire [irt_pkg::CPL_W-1:0]           cpl0_data;
  wire [irt_pkg::CPL_W-1:0]           cpl1_data;
  wire [irt_pkg::DLV_W-1:0]           dlv0_data;
  wire [irt_pkg::DLV_W-1:0]           dlv1_data;
  wire [irt_pkg::ARID_W-1:0]          axi_arid;
  wire [irt_pkg::ARADDR_W-1:0]        axi_araddr;
  wire [31:0]                         ring_out_data;
  wire [irt_pkg::HUB_SCAN_CHAINS-1:0] scan_out;

  irt_hub dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ing0_valid     (1'b0),
    .ing0_ready     (ing0_ready),
    .ing0_msg       ('0),
    .ing1_valid     (1'b0),
    .ing1_ready     (ing1_ready),
    .ing1_msg       ('0),
    .cpl0_valid     (cpl0_valid),
    .cpl0_ready     (1'b1),
    .cpl0_data      (cpl0_data),
    .cpl1_valid     (cpl1_valid),
    .cpl1_ready     (1'b1),
    .cpl1_data      (cpl1_data),
    .dlv0_valid     (dlv0_valid),
    .dlv0_ready     (1'b1),
    .dlv0_data      (dlv0_data),
    .dlv1_valid     (dlv1_valid),
    .dlv1_ready     (1'b1),
    .dlv1_data      (dlv1_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rid        ('0),
    .axi_rdata      ('0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // FAULT INJECTION
  // DROP_RESET names a reset net inside the hub that is held inactive, for the check's own test.
`ifdef DROP_RESET
  initial force dut.`DROP_RESET = 1'b1;
`endif

  // SAMPLING
  // Outputs are sampled at the falling edge of each clock, half a cycle after they change.
  // Rows 0 to 9 are the control outputs, which must be known. Rows 10 and 11 are the scan
  // outputs of the slices' chains and of the top's own chains, which must be low: X, Z
  // or 1 on any bit of the group counts.
  localparam int CONTROLS = 10;
  localparam int OUTPUTS = CONTROLS + 2;
  localparam int SLICE_SCAN = 8 * irt_pkg::SLICE_SCAN_CHAINS;
  localparam int HUB_SCAN = irt_pkg::HUB_SCAN_CHAINS;
  wire [CONTROLS-1:0] controls = {ring_out_valid, ring_in_ready, axi_rready, axi_arvalid,
                                  dlv1_valid, dlv0_valid, cpl1_valid, cpl0_valid,
                                  ing1_ready, ing0_ready};

  function automatic logic wrong(int row);
    if (row < CONTROLS) return $isunknown(controls[row]);
    if (row == CONTROLS) return scan_out[SLICE_SCAN-1:0] !== '0;
    return scan_out[HUB_SCAN-1:SLICE_SCAN] !== '0;
  endfunction

  logic  sampling = 1'b0;
  int    samples = 0;
  int    unknown [OUTPUTS];
  real   first_unknown_ns [OUTPUTS];
  string names [OUTPUTS];

  initial begin
    names[0] = "ing0_ready";
    names[1] = "ing1_ready";
    names[2] = "cpl0_valid";
    names[3] = "cpl1_valid";
    names[4] = "dlv0_valid";
    names[5] = "dlv1_valid";
    names[6] = "axi_arvalid";
    names[7] = "axi_rready";
    names[8] = "ring_in_ready";
    names[9] = "ring_out_valid";
    names[10] = $sformatf("scan_out[%0d:0]", SLICE_SCAN - 1);
    names[11] = $sformatf("scan_out[%0d:%0d]", HUB_SCAN - 1, SLICE_SCAN);
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_unknown_ns[i] = -1.0;
    end
  end

  task automatic sample();
    if (!sampling) return;
    samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (wrong(i)) begin
        if (unknown[i] == 0) first_unknown_ns[i] = $realtime;
        unknown[i]++;
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge ring_clk) sample();

  // SEQUENCE
  initial begin
    int failed;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    sampling = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    sampling = 1'b0;

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      string what;
      what = i < CONTROLS ? "X or Z" : "X, Z or 1";
      if (unknown[i] == 0) begin
        $display("%-16s %s in %0d of %0d samples, limit 0  PASS", names[i], what, unknown[i], samples);
      end
      else begin
        $display("%-16s %s in %0d of %0d samples, limit 0  FAIL (first at %.3f ns)", names[i], what,
                 unknown[i], samples, first_unknown_ns[i]);
        failed++;
      end
    end
    if (failed == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
