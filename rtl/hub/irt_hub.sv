// Top level of the interrupt remap hub: spine units between two rows of four slices.
module irt_hub (
  input  logic                             core_clk,
  input  logic                             ring_clk,
  input  logic                             core_rst_n,
  input  logic                             ring_rst_n,

  input  logic                             ing0_valid,
  output logic                             ing0_ready,
  input  logic [irt_pkg::MSG_W-1:0]        ing0_msg,
  input  logic                             ing1_valid,
  output logic                             ing1_ready,
  input  logic [irt_pkg::MSG_W-1:0]        ing1_msg,

  output logic                             cpl0_valid,
  input  logic                             cpl0_ready,
  output logic [irt_pkg::CPL_W-1:0]        cpl0_data,
  output logic                             cpl1_valid,
  input  logic                             cpl1_ready,
  output logic [irt_pkg::CPL_W-1:0]        cpl1_data,

  output logic                             dlv0_valid,
  input  logic                             dlv0_ready,
  output logic [irt_pkg::DLV_W-1:0]        dlv0_data,
  output logic                             dlv1_valid,
  input  logic                             dlv1_ready,
  output logic [irt_pkg::DLV_W-1:0]        dlv1_data,

  output logic                             axi_arvalid,
  input  logic                             axi_arready,
  output logic [irt_pkg::ARID_W-1:0]       axi_arid,
  output logic [irt_pkg::ARADDR_W-1:0]     axi_araddr,
  input  logic                             axi_rvalid,
  output logic                             axi_rready,
  input  logic [irt_pkg::ARID_W-1:0]       axi_rid,
  input  logic [255:0]                     axi_rdata,
  input  logic [1:0]                       axi_rresp,
  input  logic                             axi_rlast,

  input  logic                             ring_in_valid,
  output logic                             ring_in_ready,
  input  logic [31:0]                      ring_in_data,
  output logic                             ring_out_valid,
  input  logic                             ring_out_ready,
  output logic [31:0]                      ring_out_data,

  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [irt_pkg::HUB_SCAN_CHAINS-1:0] scan_in,
  output logic [irt_pkg::HUB_SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICE_CHAINS = irt_pkg::SLICE_SCAN_CHAINS;
  localparam int TOP_CHAINS = irt_pkg::HUB_SCAN_CHAINS - 8 * SLICE_CHAINS;

  // RESETS
  logic                                  core_open;
  logic                                  ring_open;
  logic                                  ring_reset_n;
  logic [7:0]                            slice_reset_n;
  logic                                  west_reset_n;
  logic                                  centre_reset_n;
  logic                                  east_reset_n;

  // INGRESS AND SPINE
  logic                                  accept0;
  logic [7:0]                            request0;
  logic [7:0]                            request1;
  logic                                  backlog0;
  logic                                  backlog1;
  logic [7:0]                            backlog_request0;
  logic [7:0]                            backlog_request1;
  logic                                  grant0;
  logic                                  grant1;
  logic [7:0]                            steer0_valid;
  logic [7:0]                            steer1_valid;
  logic [irt_pkg::MSG_W-1:0]             steer0_msg;
  logic [irt_pkg::MSG_W-1:0]             steer1_msg;
  logic [7:0][1:0]                       spine_valid;
  logic [7:0][irt_pkg::MSG_W-1:0]        spine_msg0;
  logic [7:0][irt_pkg::MSG_W-1:0]        spine_msg1;
  logic [7:0]                            in_credit;
  logic [7:0]                            credit_return;

  // RETURN BUSES
  logic [7:0]                            slice_dlv0_valid;
  logic [7:0]                            slice_dlv1_valid;
  logic [7:0][irt_pkg::DLV_W-1:0]        slice_dlv0_data;
  logic [7:0][irt_pkg::DLV_W-1:0]        slice_dlv1_data;
  logic [7:0]                            dlv0_credit;
  logic [7:0]                            dlv1_credit;
  logic [7:0]                            slice_cpl0_valid;
  logic [7:0]                            slice_cpl1_valid;
  logic [7:0][irt_pkg::CPL_W-1:0]        slice_cpl0_data;
  logic [7:0][irt_pkg::CPL_W-1:0]        slice_cpl1_data;
  logic [7:0]                            cpl0_credit;
  logic [7:0]                            cpl1_credit;

  // MEMORY READS
  logic [7:0]                            ar_valid;
  logic [7:0][irt_pkg::SECTOR_ADDR_W-1:0] ar_addr;
  logic [7:0][irt_pkg::PQ_INDEX_W-1:0]   ar_entry;
  logic [7:0]                            ar_credit;
  logic                                  fill_valid;
  logic [irt_pkg::ARID_W-1:0]            fill_id;
  logic [1:0]                            fill_resp;
  logic [255:0]                          fill_data;

  // REGISTER RING
  logic                                  request_valid;
  logic                                  request_ready;
  logic                                  request_held;
  logic                                  request_write;
  logic [15:0]                           request_address;
  logic [31:0]                           request_wdata;
  logic                                  response_valid;
  logic                                  response_ready;
  logic                                  response_held;
  logic                                  response_error;
  logic [31:0]                           response_data;
  logic                                  cfg_valid;
  logic [2:0]                            cfg_slice;
  logic                                  cfg_write;
  logic [irt_pkg::CFG_ADDR_W-1:0]        cfg_addr;
  logic [31:0]                           cfg_wdata;
  logic [7:0]                            cfg_rsp_valid;
  logic [7:0]                            cfg_rsp_error;
  logic [7:0][31:0]                      cfg_rsp_data;

  // The top's own chains are stitched in the layout, so their inputs have no
  // load in the RTL and their outputs are tied low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0]                 top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[irt_pkg::HUB_SCAN_CHAINS-1:8*SLICE_CHAINS];
  assign scan_out[irt_pkg::HUB_SCAN_CHAINS-1:8*SLICE_CHAINS] = '0;

  // RESET TREE
  irt_reset_tree u_reset_tree (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .core_open      (core_open),
    .ring_open      (ring_open),
    .ring_reset_n   (ring_reset_n),
    .slice_reset_n  (slice_reset_n),
    .west_reset_n   (west_reset_n),
    .centre_reset_n (centre_reset_n),
    .east_reset_n   (east_reset_n)
  );

  // INGRESS
  irt_ingress u_ingress0 (
    .clk              (core_clk),
    .rst_n            (west_reset_n),
    .scan_en          (scan_en),
    .port_open        (core_open),
    .ing_valid        (ing0_valid),
    .ing_ready        (ing0_ready),
    .ing_msg          (ing0_msg),
    .head_request     (request0),
    .head_backlog     (backlog0),
    .backlog_request  (backlog_request0),
    .head_grant       (grant0),
    .steer_valid      (steer0_valid),
    .steer_msg        (steer0_msg)
  );

  irt_ingress u_ingress1 (
    .clk              (core_clk),
    .rst_n            (west_reset_n),
    .scan_en          (scan_en),
    .port_open        (core_open),
    .ing_valid        (ing1_valid),
    .ing_ready        (ing1_ready),
    .ing_msg          (ing1_msg),
    .head_request     (request1),
    .head_backlog     (backlog1),
    .backlog_request  (backlog_request1),
    .head_grant       (grant1),
    .steer_valid      (steer1_valid),
    .steer_msg        (steer1_msg)
  );

  assign accept0 = ing0_valid & ing0_ready;

  irt_credit_pool u_credit_pool (
    .clk              (core_clk),
    .rst_n            (west_reset_n),
    .accept0          (accept0),
    .request0         (request0),
    .request1         (request1),
    .backlog0         (backlog0),
    .backlog1         (backlog1),
    .backlog_request0 (backlog_request0),
    .backlog_request1 (backlog_request1),
    .credit_return    (credit_return),
    .grant0           (grant0),
    .grant1           (grant1)
  );

  // SPINE STAGES
  for (genvar s = 0; s < 8; s++) begin : gen_spine
    irt_spine_stage u_spine_stage (
      .clk           (core_clk),
      .rst_n         (slice_reset_n[s]),
      .scan_en       (scan_en),
      .steer_valid   ({steer1_valid[s], steer0_valid[s]}),
      .steer_msg0    (steer0_msg),
      .steer_msg1    (steer1_msg),
      .in_valid      (spine_valid[s]),
      .in_msg0       (spine_msg0[s]),
      .in_msg1       (spine_msg1[s]),
      .in_credit     (in_credit[s]),
      .credit_return (credit_return[s])
    );
  end

  // DELIVERY MERGES
  irt_return_merge #(
    .WIDTH (irt_pkg::DLV_W)
  ) u_delivery0 (
    .clk          (core_clk),
    .rst_n        (centre_reset_n),
    .scan_en      (scan_en),
    .port_open    (core_open),
    .slice_valid  (slice_dlv0_valid),
    .slice_data   (slice_dlv0_data),
    .slice_credit (dlv0_credit),
    .out_valid    (dlv0_valid),
    .out_ready    (dlv0_ready),
    .out_data     (dlv0_data)
  );

  irt_return_merge #(
    .WIDTH (irt_pkg::DLV_W)
  ) u_delivery1 (
    .clk          (core_clk),
    .rst_n        (centre_reset_n),
    .scan_en      (scan_en),
    .port_open    (core_open),
    .slice_valid  (slice_dlv1_valid),
    .slice_data   (slice_dlv1_data),
    .slice_credit (dlv1_credit),
    .out_valid    (dlv1_valid),
    .out_ready    (dlv1_ready),
    .out_data     (dlv1_data)
  );

  // COMPLETION MERGES
  irt_return_merge #(
    .WIDTH (irt_pkg::CPL_W)
  ) u_completion0 (
    .clk          (core_clk),
    .rst_n        (west_reset_n),
    .scan_en      (scan_en),
    .port_open    (core_open),
    .slice_valid  (slice_cpl0_valid),
    .slice_data   (slice_cpl0_data),
    .slice_credit (cpl0_credit),
    .out_valid    (cpl0_valid),
    .out_ready    (cpl0_ready),
    .out_data     (cpl0_data)
  );

  irt_return_merge #(
    .WIDTH (irt_pkg::CPL_W)
  ) u_completion1 (
    .clk          (core_clk),
    .rst_n        (west_reset_n),
    .scan_en      (scan_en),
    .port_open    (core_open),
    .slice_valid  (slice_cpl1_valid),
    .slice_data   (slice_cpl1_data),
    .slice_credit (cpl1_credit),
    .out_valid    (cpl1_valid),
    .out_ready    (cpl1_ready),
    .out_data     (cpl1_data)
  );

  // AXI READ PORT
  irt_axi_read u_axi_read (
    .clk         (core_clk),
    .rst_n       (centre_reset_n),
    .scan_en     (scan_en),
    .port_open   (core_open),
    .ar_valid    (ar_valid),
    .ar_addr     (ar_addr),
    .ar_entry    (ar_entry),
    .ar_credit   (ar_credit),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .fill_valid  (fill_valid),
    .fill_id     (fill_id),
    .fill_resp   (fill_resp),
    .fill_data   (fill_data)
  );

  // REGISTER RING
  irt_ring_stop u_ring_stop (
    .clk             (ring_clk),
    .rst_n           (ring_reset_n),
    .port_open       (ring_open),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_held    (request_held),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_held   (response_held),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  irt_ring_bridge u_ring_bridge (
    .core_clk        (core_clk),
    .core_rst_n      (east_reset_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_held    (request_held),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_held   (response_held),
    .response_error  (response_error),
    .response_data   (response_data),
    .cfg_valid       (cfg_valid),
    .cfg_slice       (cfg_slice),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_error   (cfg_rsp_error),
    .cfg_rsp_data    (cfg_rsp_data)
  );

  // SLICES
  // Slices 0 to 3 form the bottom row from west to east, slices 4 to 7 the top row.
  irt_slice u_slice0 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[0]),
    .slice_id      (3'd0),
    .in_valid      (spine_valid[0]),
    .in_msg0       (spine_msg0[0]),
    .in_msg1       (spine_msg1[0]),
    .in_credit     (in_credit[0]),
    .dlv_valid     ({slice_dlv1_valid[0], slice_dlv0_valid[0]}),
    .dlv_data0     (slice_dlv0_data[0]),
    .dlv_data1     (slice_dlv1_data[0]),
    .dlv_credit    ({dlv1_credit[0], dlv0_credit[0]}),
    .cpl_valid     ({slice_cpl1_valid[0], slice_cpl0_valid[0]}),
    .cpl_data0     (slice_cpl0_data[0]),
    .cpl_data1     (slice_cpl1_data[0]),
    .cpl_credit    ({cpl1_credit[0], cpl0_credit[0]}),
    .ar_valid      (ar_valid[0]),
    .ar_addr       (ar_addr[0]),
    .ar_entry      (ar_entry[0]),
    .ar_credit     (ar_credit[0]),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_resp     (fill_resp),
    .fill_data     (fill_data),
    .cfg_valid     (cfg_valid),
    .cfg_slice     (cfg_slice),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[0]),
    .cfg_rsp_error (cfg_rsp_error[0]),
    .cfg_rsp_data  (cfg_rsp_data[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  irt_slice u_slice1 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[1]),
    .slice_id      (3'd1),
    .in_valid      (spine_valid[1]),
    .in_msg0       (spine_msg0[1]),
    .in_msg1       (spine_msg1[1]),
    .in_credit     (in_credit[1]),
    .dlv_valid     ({slice_dlv1_valid[1], slice_dlv0_valid[1]}),
    .dlv_data0     (slice_dlv0_data[1]),
    .dlv_data1     (slice_dlv1_data[1]),
    .dlv_credit    ({dlv1_credit[1], dlv0_credit[1]}),
    .cpl_valid     ({slice_cpl1_valid[1], slice_cpl0_valid[1]}),
    .cpl_data0     (slice_cpl0_data[1]),
    .cpl_data1     (slice_cpl1_data[1]),
    .cpl_credit    ({cpl1_credit[1], cpl0_credit[1]}),
    .ar_valid      (ar_valid[1]),
    .ar_addr       (ar_addr[1]),
    .ar_entry      (ar_entry[1]),
    .ar_credit     (ar_credit[1]),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_resp     (fill_resp),
    .fill_data     (fill_data),
    .cfg_valid     (cfg_valid),
    .cfg_slice     (cfg_slice),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[1]),
    .cfg_rsp_error (cfg_rsp_error[1]),
    .cfg_rsp_data  (cfg_rsp_data[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  irt_slice u_slice2 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[2]),
    .slice_id      (3'd2),
    .in_valid      (spine_valid[2]),
    .in_msg0       (spine_msg0[2]),
    .in_msg1       (spine_msg1[2]),
    .in_credit     (in_credit[2]),
    .dlv_valid     ({slice_dlv1_valid[2], slice_dlv0_valid[2]}),
    .dlv_data0     (slice_dlv0_data[2]),
    .dlv_data1     (slice_dlv1_data[2]),
    .dlv_credit    ({dlv1_credit[2], dlv0_credit[2]}),
    .cpl_valid     ({slice_cpl1_valid[2], slice_cpl0_valid[2]}),
    .cpl_data0     (slice_cpl0_data[2]),
    .cpl_data1     (slice_cpl1_data[2]),
    .cpl_credit    ({cpl1_credit[2], cpl0_credit[2]}),
    .ar_valid      (ar_valid[2]),
    .ar_addr       (ar_addr[2]),
    .ar_entry      (ar_entry[2]),
    .ar_credit     (ar_credit[2]),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_resp     (fill_resp),
    .fill_data     (fill_data),
    .cfg_valid     (cfg_valid),
    .cfg_slice     (cfg_slice),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[2]),
    .cfg_rsp_error (cfg_rsp_error[2]),
    .cfg_rsp_data  (cfg_rsp_data[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  irt_slice u_slice3 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[3]),
    .slice_id      (3'd3),
    .in_valid      (spine_valid[3]),
    .in_msg0       (spine_msg0[3]),
    .in_msg1       (spine_msg1[3]),
    .in_credit     (in_credit[3]),
    .dlv_valid     ({slice_dlv1_valid[3], slice_dlv0_valid[3]}),
    .dlv_data0     (slice_dlv0_data[3]),
    .dlv_data1     (slice_dlv1_data[3]),
    .dlv_credit    ({dlv1_credit[3], dlv0_credit[3]}),
    .cpl_valid     ({slice_cpl1_valid[3], slice_cpl0_valid[3]}),
    .cpl_data0     (slice_cpl0_data[3]),
    .cpl_data1     (slice_cpl1_data[3]),
    .cpl_credit    ({cpl1_credit[3], cpl0_credit[3]}),
    .ar_valid      (ar_valid[3]),
    .ar_addr       (ar_addr[3]),
    .ar_entry      (ar_entry[3]),
    .ar_credit     (ar_credit[3]),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_resp     (fill_resp),
    .fill_data     (fill_data),
    .cfg_valid     (cfg_valid),
    .cfg_slice     (cfg_slice),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[3]),
    .cfg_rsp_error (cfg_rsp_error[3]),
    .cfg_rsp_data  (cfg_rsp_data[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  irt_slice u_slice4 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[4]),
    .slice_id      (3'd4),
    .in_valid      (spine_valid[4]),
    .in_msg0       (spine_msg0[4]),
    .in_msg1       (spine_msg1[4]),
    .in_credit     (in_credit[4]),
    .dlv_valid     ({slice_dlv1_valid[4], slice_dlv0_valid[4]}),
    .dlv_data0     (slice_dlv0_data[4]),
    .dlv_data1     (slice_dlv1_data[4]),
    .dlv_credit    ({dlv1_credit[4], dlv0_credit[4]}),
    .cpl_valid     ({slice_cpl1_valid[4], slice_cpl0_valid[4]}),
    .cpl_data0     (slice_cpl0_data[4]),
    .cpl_data1     (slice_cpl1_data[4]),
    .cpl_credit    ({cpl1_credit[4], cpl0_credit[4]}),
    .ar_valid      (ar_valid[4]),
    .ar_addr       (ar_addr[4]),
    .ar_entry      (ar_entry[4]),
    .ar_credit     (ar_credit[4]),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_resp     (fill_resp),
    .fill_data     (fill_data),
    .cfg_valid     (cfg_valid),
    .cfg_slice     (cfg_slice),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[4]),
    .cfg_rsp_error (cfg_rsp_error[4]),
    .cfg_rsp_data  (cfg_rsp_data[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  irt_slice u_slice5 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[5]),
    .slice_id      (3'd5),
    .in_valid      (spine_valid[5]),
    .in_msg0       (spine_msg0[5]),
    .in_msg1       (spine_msg1[5]),
    .in_credit     (in_credit[5]),
    .dlv_valid     ({slice_dlv1_valid[5], slice_dlv0_valid[5]}),
    .dlv_data0     (slice_dlv0_data[5]),
    .dlv_data1     (slice_dlv1_data[5]),
    .dlv_credit    ({dlv1_credit[5], dlv0_credit[5]}),
    .cpl_valid     ({slice_cpl1_valid[5], slice_cpl0_valid[5]}),
    .cpl_data0     (slice_cpl0_data[5]),
    .cpl_data1     (slice_cpl1_data[5]),
    .cpl_credit    ({cpl1_credit[5], cpl0_credit[5]}),
    .ar_valid      (ar_valid[5]),
    .ar_addr       (ar_addr[5]),
    .ar_entry      (ar_entry[5]),
    .ar_credit     (ar_credit[5]),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_resp     (fill_resp),
    .fill_data     (fill_data),
    .cfg_valid     (cfg_valid),
    .cfg_slice     (cfg_slice),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[5]),
    .cfg_rsp_error (cfg_rsp_error[5]),
    .cfg_rsp_data  (cfg_rsp_data[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  irt_slice u_slice6 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[6]),
    .slice_id      (3'd6),
    .in_valid      (spine_valid[6]),
    .in_msg0       (spine_msg0[6]),
    .in_msg1       (spine_msg1[6]),
    .in_credit     (in_credit[6]),
    .dlv_valid     ({slice_dlv1_valid[6], slice_dlv0_valid[6]}),
    .dlv_data0     (slice_dlv0_data[6]),
    .dlv_data1     (slice_dlv1_data[6]),
    .dlv_credit    ({dlv1_credit[6], dlv0_credit[6]}),
    .cpl_valid     ({slice_cpl1_valid[6], slice_cpl0_valid[6]}),
    .cpl_data0     (slice_cpl0_data[6]),
    .cpl_data1     (slice_cpl1_data[6]),
    .cpl_credit    ({cpl1_credit[6], cpl0_credit[6]}),
    .ar_valid      (ar_valid[6]),
    .ar_addr       (ar_addr[6]),
    .ar_entry      (ar_entry[6]),
    .ar_credit     (ar_credit[6]),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_resp     (fill_resp),
    .fill_data     (fill_data),
    .cfg_valid     (cfg_valid),
    .cfg_slice     (cfg_slice),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[6]),
    .cfg_rsp_error (cfg_rsp_error[6]),
    .cfg_rsp_data  (cfg_rsp_data[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  irt_slice u_slice7 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_reset_n[7]),
    .slice_id      (3'd7),
    .in_valid      (spine_valid[7]),
    .in_msg0       (spine_msg0[7]),
    .in_msg1       (spine_msg1[7]),
    .in_credit     (in_credit[7]),
    .dlv_valid     ({slice_dlv1_valid[7], slice_dlv0_valid[7]}),
    .dlv_data0     (slice_dlv0_data[7]),
    .dlv_data1     (slice_dlv1_data[7]),
    .dlv_credit    ({dlv1_credit[7], dlv0_credit[7]}),
    .cpl_valid     ({slice_cpl1_valid[7], slice_cpl0_valid[7]}),
    .cpl_data0     (slice_cpl0_data[7]),
    .cpl_data1     (slice_cpl1_data[7]),
    .cpl_credit    ({cpl1_credit[7], cpl0_credit[7]}),
    .ar_valid      (ar_valid[7]),
    .ar_addr       (ar_addr[7]),
    .ar_entry      (ar_entry[7]),
    .ar_credit     (ar_credit[7]),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_resp     (fill_resp),
    .fill_data     (fill_data),
    .cfg_valid     (cfg_valid),
    .cfg_slice     (cfg_slice),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[7]),
    .cfg_rsp_error (cfg_rsp_error[7]),
    .cfg_rsp_data  (cfg_rsp_data[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

endmodule
