// Translation slice: input queue, lookup pipeline, pending queue, miss path, walk and registers.
module irt_slice
  import irt_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic [2:0]                   slice_id,
  input  logic [1:0]                   in_valid,
  input  logic [MSG_W-1:0]             in_msg0,
  input  logic [MSG_W-1:0]             in_msg1,
  output logic                         in_credit,
  output logic [1:0]                   dlv_valid,
  output logic [DLV_W-1:0]             dlv_data0,
  output logic [DLV_W-1:0]             dlv_data1,
  input  logic [1:0]                   dlv_credit,
  output logic [1:0]                   cpl_valid,
  output logic [CPL_W-1:0]             cpl_data0,
  output logic [CPL_W-1:0]             cpl_data1,
  input  logic [1:0]                   cpl_credit,
  output logic                         ar_valid,
  output logic [SECTOR_ADDR_W-1:0]     ar_addr,
  output logic [PQ_INDEX_W-1:0]        ar_entry,
  input  logic                         ar_credit,
  input  logic                         fill_valid,
  input  logic [ARID_W-1:0]            fill_id,
  input  logic [1:0]                   fill_resp,
  input  logic [255:0]                 fill_data,
  input  logic                         cfg_valid,
  input  logic [2:0]                   cfg_slice,
  input  logic                         cfg_write,
  input  logic [CFG_ADDR_W-1:0]        cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_rsp_valid,
  output logic                         cfg_rsp_error,
  output logic [31:0]                  cfg_rsp_data,
  input  logic                         scan_en,
  input  logic                         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // SCAN
  // The chains are stitched by location in the layout, so the RTL leaves scan_in open and
  // ties scan_out low.
  assign scan_out = '0;

  // SLICE NUMBER
  // slice_id is tied at the top. It is registered at entry, so that the compares with captured
  // fill IDs and with configuration requests, which enable clock gates, start at a register
  // instead of at an input with 40% of the cycle left.
  logic [2:0] slice_number;

  always_ff @(posedge core_clk) begin
    slice_number <= slice_id;
  end

  // RESET
  // The slice's reset register is the last of the core reset tree's three registers, so
  // that the 1,024 valid bits and the other synchronous resets get a whole cycle from it
  // instead of the part of the cycle that the spine leaves to an input.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // INPUT QUEUE
  logic             head_valid;
  logic             head_stream;
  logic [MSG_W-1:0] head_msg;
  logic             pop;

  irt_input_queue input_queue (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_msg0     (in_msg0),
    .in_msg1     (in_msg1),
    .in_credit   (in_credit),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_stream (head_stream),
    .head_msg    (head_msg)
  );

  // STAGE 5
  logic [$clog2(DLV_OQ_DEPTH+1)-1:0] dlv_count0;
  logic [$clog2(DLV_OQ_DEPTH+1)-1:0] dlv_count1;
  logic [$clog2(CPL_OQ_DEPTH+1)-1:0] cpl_count0;
  logic [$clog2(CPL_OQ_DEPTH+1)-1:0] cpl_count1;
  logic [$clog2(PQ_DEPTH+1)-1:0]     pending_count;
  logic [1:0]                        dlv_room;
  logic [1:0]                        cpl_room;

  logic                              beat_valid;
  logic [3:0]                        install_write;
  logic [3:0][7:0]                   install_set;
  logic [3:0][63:0]                  install_word;
  logic [5:0]                        install_base;
  logic [15:0]                       install_lines;
  logic                              writeback_valid;
  logic [3:0]                        writeback_way;
  logic [7:0]                        writeback_set;
  logic [63:0]                       writeback_word;
  logic                              walk_active;
  logic [7:0]                        walk_set;
  logic                              walk_read;
  logic                              table_request_valid;
  logic                              table_request_write;
  logic [6:0]                        table_request_address;
  logic [63:0]                       table_request_data;
  logic                              command_issue;
  logic                              command_remove;
  logic [6:0]                        command_device;
  logic [9:0]                        command_arrival;
  logic                              table_clear_valid;
  logic [6:0]                        table_clear_address;
  logic [63:0]                       table_clear_data;

  logic                              table_enable;
  logic                              table_write;
  logic [6:0]                        table_address;
  logic [63:0]                       table_write_data;
  logic [63:0]                       table_read_data;
  logic [3:0]                        way_enable;
  logic [3:0]                        way_write;
  logic [3:0][7:0]                   way_address;
  logic [3:0][63:0]                  way_write_data;
  logic [3:0][63:0]                  way_read_data;

  logic                              stage6_lookup;
  logic                              stage6_command;
  logic                              stage6_remove;
  logic                              stage6_stream;
  logic [6:0]                        stage6_device;
  logic [7:0]                        stage6_set;
  logic [7:0]                        head_set;
  logic [15:0]                       stage6_requester;
  logic [15:0]                       stage6_tag;
  logic [9:0]                        stage6_event;
  logic                              stage6_event_high;

  logic                              stage7_lookup;
  logic                              stage7_command;
  logic                              stage7_remove;
  logic                              stage7_stream;
  logic [6:0]                        stage7_device;
  logic [7:0]                        stage7_set;
  logic [15:0]                       stage7_requester;
  logic [15:0]                       stage7_tag;
  logic [9:0]                        stage7_event;
  logic [2:0]                        stage7_status;
  logic                              stage7_hit;
  logic [PAYLOAD_W-1:0]              stage7_hit_payload;
  logic [3:0]                        stage7_single_way;
  logic [63:0]                       stage7_single_word;
  logic [5:0]                        stage7_single_syndrome;
  logic [3:0]                        stage7_double_ways;
  logic                              stage7_beat_taken;
  logic                              stage7_beat_ok;
  logic [PAYLOAD_W-1:0]              stage7_beat_payload;
  logic [63:0]                       stage7_table;

  irt_lookup_issue lookup_issue (
    .clk                   (core_clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .head_valid            (head_valid),
    .head_stream           (head_stream),
    .head_msg              (head_msg),
    .pop                   (pop),
    .dlv_count0            (dlv_count0),
    .dlv_count1            (dlv_count1),
    .cpl_count0            (cpl_count0),
    .cpl_count1            (cpl_count1),
    .pending_count         (pending_count),
    .dlv_room              (dlv_room),
    .cpl_room              (cpl_room),
    .beat_valid            (beat_valid),
    .install_write         (install_write),
    .install_set           (install_set),
    .install_word          (install_word),
    .writeback_valid       (writeback_valid),
    .writeback_way         (writeback_way),
    .writeback_set         (writeback_set),
    .writeback_word        (writeback_word),
    .walk_active           (walk_active),
    .walk_set              (walk_set),
    .walk_read             (walk_read),
    .table_request_valid   (table_request_valid),
    .table_request_write   (table_request_write),
    .table_request_address (table_request_address),
    .table_request_data    (table_request_data),
    .command_issue         (command_issue),
    .command_remove        (command_remove),
    .command_device        (command_device),
    .table_clear_valid     (table_clear_valid),
    .table_clear_address   (table_clear_address),
    .table_clear_data      (table_clear_data),
    .stage7_lookup         (stage7_lookup),
    .stage7_stream         (stage7_stream),
    .stage7_command        (stage7_command),
    .table_enable          (table_enable),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .way_enable            (way_enable),
    .way_write             (way_write),
    .way_address           (way_address),
    .way_write_data        (way_write_data),
    .head_set              (head_set),
    .stage6_lookup         (stage6_lookup),
    .stage6_command        (stage6_command),
    .stage6_remove         (stage6_remove),
    .stage6_stream         (stage6_stream),
    .stage6_device         (stage6_device),
    .stage6_set            (stage6_set),
    .stage6_requester      (stage6_requester),
    .stage6_tag            (stage6_tag),
    .stage6_event          (stage6_event),
    .stage6_event_high     (stage6_event_high)
  );

  // SRAMS
  irt_sram_128x64 device_table (
    .clk          (core_clk),
    .chip_enable  (table_enable),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (table_read_data)
  );

  for (genvar way = 0; way < 4; way++) begin : g_way
    irt_sram_256x64 leaf_way (
      .clk          (core_clk),
      .chip_enable  (way_enable[way]),
      .write_enable (way_write[way]),
      .address      (way_address[way]),
      .write_data   (way_write_data[way]),
      .read_data    (way_read_data[way])
    );
  end

  // VALID BITS
  logic [3:0]  line_valid;
  logic [5:0]  view_base;
  logic [15:0] view_lines;
  logic [3:0]  lookup_clear_ways;
  logic [7:0]  lookup_clear_set;
  logic [3:0]  walk_clear_ways;
  logic [7:0]  walk_clear_set;

  irt_valid_bits valid_bits (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .lookup_set        (head_set),
    .lookup_valid      (line_valid),
    .view_base         (view_base),
    .view_lines        (view_lines),
    .install_base      (install_base),
    .install_lines     (install_lines),
    .lookup_clear_set  (lookup_clear_set),
    .lookup_clear_ways (lookup_clear_ways),
    .walk_clear_set    (walk_clear_set),
    .walk_clear_ways   (walk_clear_ways)
  );

  // STAGE 6
  logic [127:0]                 removal;
  logic                         beat_give;
  logic                         beat_fail;
  logic [PQ_INDEX_W-1:0]        beat_entry;
  logic [6:0]                   beat_device;
  logic [7:0]                   beat_sector;
  logic [3:0]                   beat_word_ok;
  logic [3:0][PAYLOAD_W-1:0]    beat_payload;
  logic [3:0]                   way_clean;
  logic [3:0][6:0]              way_device;

  irt_lookup_compare lookup_compare (
    .clk                 (core_clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .stage6_lookup       (stage6_lookup),
    .stage6_command      (stage6_command),
    .stage6_remove       (stage6_remove),
    .stage6_stream       (stage6_stream),
    .stage6_device       (stage6_device),
    .stage6_set          (stage6_set),
    .stage6_requester    (stage6_requester),
    .stage6_tag          (stage6_tag),
    .stage6_event        (stage6_event),
    .stage6_event_high   (stage6_event_high),
    .table_read_data     (table_read_data),
    .way_read_data       (way_read_data),
    .line_valid          (line_valid),
    .removal             (removal),
    .beat_give           (beat_give),
    .beat_device         (beat_device),
    .beat_sector         (beat_sector),
    .beat_word_ok        (beat_word_ok),
    .beat_payload        (beat_payload),
    .writeback_valid     (writeback_valid),
    .writeback_way       (writeback_way),
    .writeback_set       (writeback_set),
    .way_clean           (way_clean),
    .way_device          (way_device),
    .stage7_lookup       (stage7_lookup),
    .stage7_command      (stage7_command),
    .stage7_remove       (stage7_remove),
    .stage7_stream       (stage7_stream),
    .stage7_device       (stage7_device),
    .stage7_set          (stage7_set),
    .stage7_requester    (stage7_requester),
    .stage7_tag          (stage7_tag),
    .stage7_event        (stage7_event),
    .stage7_status       (stage7_status),
    .stage7_hit             (stage7_hit),
    .stage7_hit_payload     (stage7_hit_payload),
    .stage7_single_way      (stage7_single_way),
    .stage7_single_word     (stage7_single_word),
    .stage7_single_syndrome (stage7_single_syndrome),
    .stage7_double_ways     (stage7_double_ways),
    .stage7_beat_taken   (stage7_beat_taken),
    .stage7_beat_ok      (stage7_beat_ok),
    .stage7_beat_payload (stage7_beat_payload),
    .stage7_table        (stage7_table)
  );

  // STAGE 7
  logic                 hold;
  logic                 pending_write;
  logic                 pending_ready;
  logic [2:0]           pending_status;
  logic [PAYLOAD_W-1:0] pending_data;
  logic [1:0]           stage7_dlv_write;
  logic [DLV_W-1:0]     stage7_dlv_data;
  logic [1:0]           stage7_cpl_write;
  logic [CPL_W-1:0]     stage7_cpl_data;
  logic                 ecc_corrected;
  logic [2:0]           ecc_double;
  logic                 command_effect;

  irt_result_stage result_stage (
    .clk                 (core_clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .stage7_lookup       (stage7_lookup),
    .stage7_command      (stage7_command),
    .stage7_remove       (stage7_remove),
    .stage7_stream       (stage7_stream),
    .stage7_device       (stage7_device),
    .stage7_set          (stage7_set),
    .stage7_requester    (stage7_requester),
    .stage7_tag          (stage7_tag),
    .stage7_event        (stage7_event),
    .stage7_status       (stage7_status),
    .stage7_hit             (stage7_hit),
    .stage7_hit_payload     (stage7_hit_payload),
    .stage7_single_way      (stage7_single_way),
    .stage7_single_word     (stage7_single_word),
    .stage7_single_syndrome (stage7_single_syndrome),
    .stage7_double_ways     (stage7_double_ways),
    .stage7_beat_taken   (stage7_beat_taken),
    .stage7_beat_ok      (stage7_beat_ok),
    .stage7_beat_payload (stage7_beat_payload),
    .stage7_table        (stage7_table),
    .beat_give           (beat_give),
    .beat_device         (beat_device),
    .beat_sector         (beat_sector),
    .beat_word_ok        (beat_word_ok),
    .beat_payload        (beat_payload),
    .hold                (hold),
    .pending_write       (pending_write),
    .pending_ready       (pending_ready),
    .pending_status      (pending_status),
    .pending_data        (pending_data),
    .dlv_write           (stage7_dlv_write),
    .dlv_data            (stage7_dlv_data),
    .cpl_write           (stage7_cpl_write),
    .cpl_data            (stage7_cpl_data),
    .writeback_valid     (writeback_valid),
    .writeback_way       (writeback_way),
    .writeback_set       (writeback_set),
    .writeback_word      (writeback_word),
    .clear_ways          (lookup_clear_ways),
    .clear_set           (lookup_clear_set),
    .ecc_corrected       (ecc_corrected),
    .ecc_double          (ecc_double),
    .command_effect      (command_effect),
    .table_clear_valid   (table_clear_valid),
    .table_clear_address (table_clear_address),
    .table_clear_data    (table_clear_data)
  );

  // PENDING QUEUE
  logic [PQ_DEPTH-1:0]                need_read;
  logic [PQ_DEPTH-1:0][6:0]           entry_device;
  logic [PQ_DEPTH-1:0][7:0]           entry_sector;
  logic [PQ_DEPTH-1:0][PAYLOAD_W-1:0] entry_data;
  logic                               move_valid;
  logic [PQ_INDEX_W-1:0]              move_entry;
  logic [PQ_INDEX_W-1:0]              move_read;
  logic [1:0]                         leave_dlv_valid;
  logic [DLV_W-1:0]                   leave_dlv_data;
  logic [1:0]                         leave_cpl_valid;
  logic [CPL_W-1:0]                   leave_cpl_data;

  irt_pending_queue pending_queue (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .compare_device  (stage7_device),
    .hold            (hold),
    .write_valid     (pending_write),
    .write_ready     (pending_ready),
    .write_status    (pending_status),
    .write_data      (pending_data),
    .write_requester (stage7_requester),
    .write_tag       (stage7_tag),
    .write_event     (stage7_event),
    .write_stream    (stage7_stream),
    .command_effect  (command_effect),
    .command_remove  (stage7_remove),
    .beat_give       (beat_give),
    .beat_fail       (beat_fail),
    .beat_entry      (beat_entry),
    .beat_word_ok    (beat_word_ok),
    .beat_payload    (beat_payload),
    .need_read       (need_read),
    .entry_device    (entry_device),
    .entry_sector    (entry_sector),
    .entry_data      (entry_data),
    .move_valid      (move_valid),
    .move_entry      (move_entry),
    .move_read       (move_read),
    .dlv_room        (dlv_room),
    .cpl_room        (cpl_room),
    .leave_block     (command_effect),
    .leave_dlv_valid (leave_dlv_valid),
    .leave_dlv_data  (leave_dlv_data),
    .leave_cpl_valid (leave_cpl_valid),
    .leave_cpl_data  (leave_cpl_data),
    .count           (pending_count)
  );

  // MISS PATH
  logic [PQ_INDEX_W-1:0] capture_entry;
  logic                  capture_record_live;
  logic [6:0]            capture_record_device;
  logic [7:0]            capture_record_sector;
  logic [9:0]            capture_record_max_event;

  irt_miss_handler miss_handler (
    .clk                      (core_clk),
    .rst_n                    (reset_n),
    .scan_en                  (scan_en),
    .need_read                (need_read),
    .entry_device             (entry_device),
    .entry_sector             (entry_sector),
    .entry_data               (entry_data),
    .move_valid               (move_valid),
    .move_entry               (move_entry),
    .move_read                (move_read),
    .capture_entry            (capture_entry),
    .capture_record_live      (capture_record_live),
    .capture_record_device    (capture_record_device),
    .capture_record_sector    (capture_record_sector),
    .capture_record_max_event (capture_record_max_event),
    .beat_valid               (beat_valid),
    .beat_entry               (beat_entry),
    .command_effect           (command_effect),
    .command_device           (stage7_device),
    .ar_valid                 (ar_valid),
    .ar_addr                  (ar_addr),
    .ar_entry                 (ar_entry),
    .ar_credit                (ar_credit)
  );

  logic inject_armed;
  logic inject_double;
  logic [5:0] inject_first;
  logic [5:0] inject_second;
  logic inject_used;

  irt_fill_install fill_install (
    .clk                      (core_clk),
    .rst_n                    (reset_n),
    .scan_en                  (scan_en),
    .slice_id                 (slice_number),
    .fill_valid               (fill_valid),
    .fill_id                  (fill_id),
    .fill_resp                (fill_resp),
    .fill_data                (fill_data),
    .capture_entry            (capture_entry),
    .capture_record_live      (capture_record_live),
    .capture_record_device    (capture_record_device),
    .capture_record_sector    (capture_record_sector),
    .capture_record_max_event (capture_record_max_event),
    .command_effect           (command_effect),
    .command_device           (stage7_device),
    .view_base                (view_base),
    .view_lines               (view_lines),
    .walk_active              (walk_active),
    .inject_armed             (inject_armed),
    .inject_double            (inject_double),
    .inject_first             (inject_first),
    .inject_second            (inject_second),
    .inject_used              (inject_used),
    .beat_valid               (beat_valid),
    .beat_entry               (beat_entry),
    .beat_give                (beat_give),
    .beat_fail                (beat_fail),
    .beat_device              (beat_device),
    .beat_sector              (beat_sector),
    .beat_word_ok             (beat_word_ok),
    .beat_payload             (beat_payload),
    .install_write            (install_write),
    .install_set              (install_set),
    .install_word             (install_word),
    .install_base             (install_base),
    .install_lines            (install_lines)
  );

  // WALK
  logic [9:0]  cycle_count;
  logic        walk_room;
  logic [4:0]  scrub_count;
  logic [15:0] scrub_length;

  irt_scrub_engine scrub_engine (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .join_valid    (command_effect),
    .join_device   (stage7_device),
    .join_arrival  (command_arrival),
    .walk_active   (walk_active),
    .walk_set      (walk_set),
    .walk_read     (walk_read),
    .way_clean     (way_clean),
    .way_device    (way_device),
    .clear_set     (walk_clear_set),
    .clear_ways    (walk_clear_ways),
    .cycle_count   (cycle_count),
    .room          (walk_room),
    .command_count (scrub_count),
    .last_length   (scrub_length)
  );

  // CONFIGURATION STOP
  irt_config_stop config_stop (
    .clk                   (core_clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .slice_id              (slice_number),
    .cfg_valid             (cfg_valid),
    .cfg_slice             (cfg_slice),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_rsp_valid         (cfg_rsp_valid),
    .cfg_rsp_error         (cfg_rsp_error),
    .cfg_rsp_data          (cfg_rsp_data),
    .table_request_valid   (table_request_valid),
    .table_request_write   (table_request_write),
    .table_request_address (table_request_address),
    .table_request_data    (table_request_data),
    .table_read_data       (table_read_data),
    .command_issue         (command_issue),
    .command_remove        (command_remove),
    .command_device        (command_device),
    .command_arrival       (command_arrival),
    .command_effect        (command_effect),
    .removal               (removal),
    .walk_room             (walk_room),
    .cycle_count           (cycle_count),
    .scrub_count           (scrub_count),
    .scrub_length          (scrub_length),
    .ecc_corrected         (ecc_corrected),
    .ecc_double            (ecc_double),
    .inject_armed          (inject_armed),
    .inject_double         (inject_double),
    .inject_first          (inject_first),
    .inject_second         (inject_second),
    .inject_used           (inject_used)
  );

  // OUTPUT QUEUES
  // The pending queue's entry is the older of the two writes.
  irt_output_queue #(.WIDTH(DLV_W), .DEPTH(DLV_OQ_DEPTH), .CREDITS(RET_DEPTH)) dlv_queue0 (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .first_valid  (leave_dlv_valid[0]),
    .first_data   (leave_dlv_data),
    .second_valid (stage7_dlv_write[0]),
    .second_data  (stage7_dlv_data),
    .credit       (dlv_credit[0]),
    .out_valid    (dlv_valid[0]),
    .out_data     (dlv_data0),
    .count        (dlv_count0)
  );

  irt_output_queue #(.WIDTH(DLV_W), .DEPTH(DLV_OQ_DEPTH), .CREDITS(RET_DEPTH)) dlv_queue1 (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .first_valid  (leave_dlv_valid[1]),
    .first_data   (leave_dlv_data),
    .second_valid (stage7_dlv_write[1]),
    .second_data  (stage7_dlv_data),
    .credit       (dlv_credit[1]),
    .out_valid    (dlv_valid[1]),
    .out_data     (dlv_data1),
    .count        (dlv_count1)
  );

  irt_output_queue #(.WIDTH(CPL_W), .DEPTH(CPL_OQ_DEPTH), .CREDITS(RET_DEPTH)) cpl_queue0 (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .first_valid  (leave_cpl_valid[0]),
    .first_data   (leave_cpl_data),
    .second_valid (stage7_cpl_write[0]),
    .second_data  (stage7_cpl_data),
    .credit       (cpl_credit[0]),
    .out_valid    (cpl_valid[0]),
    .out_data     (cpl_data0),
    .count        (cpl_count0)
  );

  irt_output_queue #(.WIDTH(CPL_W), .DEPTH(CPL_OQ_DEPTH), .CREDITS(RET_DEPTH)) cpl_queue1 (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .first_valid  (leave_cpl_valid[1]),
    .first_data   (leave_cpl_data),
    .second_valid (stage7_cpl_write[1]),
    .second_data  (stage7_cpl_data),
    .credit       (cpl_credit[1]),
    .out_valid    (cpl_valid[1]),
    .out_data     (cpl_data1),
    .count        (cpl_count1)
  );

endmodule
