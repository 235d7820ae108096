// AXI4 read port: per-slice AR queues and arbiter, and the R input register broadcast as fills.
module irt_axi_read (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    port_open,

  input  logic [7:0]                              ar_valid,
  input  logic [7:0][irt_pkg::SECTOR_ADDR_W-1:0]  ar_addr,
  input  logic [7:0][irt_pkg::PQ_INDEX_W-1:0]     ar_entry,
  output logic [7:0]                              ar_credit,

  output logic                                    axi_arvalid,
  input  logic                                    axi_arready,
  output logic [irt_pkg::ARID_W-1:0]              axi_arid,
  output logic [irt_pkg::ARADDR_W-1:0]            axi_araddr,

  input  logic                                    axi_rvalid,
  output logic                                    axi_rready,
  input  logic [irt_pkg::ARID_W-1:0]              axi_rid,
  input  logic [255:0]                            axi_rdata,
  input  logic [1:0]                              axi_rresp,
  input  logic                                    axi_rlast,

  output logic                                    fill_valid,
  output logic [irt_pkg::ARID_W-1:0]              fill_id,
  output logic [1:0]                              fill_resp,
  output logic [255:0]                            fill_data
);

  localparam int REQUEST_W = irt_pkg::SECTOR_ADDR_W + irt_pkg::PQ_INDEX_W;

  logic [7:0]                             queue_valid;
  logic [7:0][REQUEST_W-1:0]              queue_data;
  logic [7:0]                             grant;
  logic [7:0]                             pop;
  logic                                   take;
  logic                                   handshake;
  logic                                   output_free;
  logic                                   output_load;
  logic                                   skid_load;
  logic                                   skid_valid_q;
  logic [irt_pkg::ARID_W-1:0]             skid_arid_q;
  logic [irt_pkg::SECTOR_ADDR_W-1:0]      skid_sector_q;
  logic                                   skid_clk;
  logic [REQUEST_W-1:0]                   pick_data;
  logic [2:0]                             pick_slice;
  logic                                   arvalid_q;
  logic [irt_pkg::ARID_W-1:0]             arid_q;
  logic [irt_pkg::SECTOR_ADDR_W-1:0]      sector_q;
  logic                                   address_clk;
  logic                                   rready_q;
  logic                                   beat;
  logic                                   fill_valid_q;
  logic [irt_pkg::ARID_W-1:0]             fill_id_q;
  logic [1:0]                             fill_resp_q;
  logic [255:0]                           fill_data_q;
  logic                                   fill_clk;

  // AR QUEUES
  for (genvar s = 0; s < 8; s++) begin : gen_queue
    irt_credit_queue #(
      .WIDTH (REQUEST_W),
      .DEPTH (irt_pkg::AR_QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_valid (ar_valid[s]),
      .write_data  ({ar_addr[s], ar_entry[s]}),
      .read_valid  (queue_valid[s]),
      .read_data   (queue_data[s]),
      .read_pop    (pop[s]),
      .credit      (ar_credit[s])
    );
  end

  // AR ARBITER
  irt_round_robin #(
    .COUNT (8)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (queue_valid),
    .advance (take),
    .grant   (grant)
  );

  // A request leaves its queue whenever the skid register is empty, so that axi_arready
  // reaches only the output and skid registers and not the queues and the arbiter.
  assign take = ~skid_valid_q & (queue_valid != 8'b0);
  assign pop = take ? grant : 8'b0;

  always_comb begin
    pick_data = '0;
    pick_slice = 3'd0;
    for (int s = 0; s < 8; s++) begin
      pick_data = pick_data | (queue_data[s] & {REQUEST_W{grant[s]}});
      pick_slice = pick_slice | (3'(s) & {3{grant[s]}});
    end
  end

  // AR OUTPUT AND SKID REGISTERS
  // The output register holds its request until the handshake. A request taken while the
  // output register is held waits in the skid register, which hands it on first, so the
  // order of the queues' pops is the order on the port.
  assign handshake = arvalid_q & port_open & axi_arready;
  assign output_free = ~arvalid_q | handshake;
  assign output_load = output_free & (skid_valid_q | take);
  assign skid_load = take & ~output_free;

  irt_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_arid_q <= {pick_slice, pick_data[irt_pkg::PQ_INDEX_W-1:0]};
    skid_sector_q <= pick_data[REQUEST_W-1:irt_pkg::PQ_INDEX_W];
  end

  irt_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (skid_valid_q) begin
      arid_q <= skid_arid_q;
      sector_q <= skid_sector_q;
    end else begin
      arid_q <= {pick_slice, pick_data[irt_pkg::PQ_INDEX_W-1:0]};
      sector_q <= pick_data[REQUEST_W-1:irt_pkg::PQ_INDEX_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (output_free) begin
        arvalid_q <= skid_valid_q | take;
      end
      skid_valid_q <= skid_valid_q ? ~output_free : skid_load;
    end
  end

  // Every read is one aligned 32-byte sector, so the low address bits are zero.
  assign axi_arvalid = arvalid_q & port_open;
  assign axi_arid = arid_q;
  assign axi_araddr = {sector_q, 5'b00000};

  // R INPUT REGISTER
  // A beat without RLAST is passed on as SLVERR.
  assign beat = axi_rvalid & axi_rready;

  irt_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_id_q <= axi_rid;
    fill_resp_q <= axi_rlast ? axi_rresp : irt_pkg::RESP_SLVERR;
    fill_data_q <= axi_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      fill_valid_q <= beat;
    end
  end

  assign axi_rready = rready_q & port_open;
  assign fill_valid = fill_valid_q;
  assign fill_id = fill_id_q;
  assign fill_resp = fill_resp_q;
  assign fill_data = fill_data_q;

endmodule
