// Stage 5: SRAM slot choice, lookup issue with reservation, and the stage 6 register.
module irt_lookup_issue
  import irt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              test_mode,

  // input queue head
  input  logic                              head_valid,
  input  logic                              head_stream,
  input  logic [MSG_W-1:0]                  head_msg,
  output logic                              pop,

  // queue occupancy
  input  logic [$clog2(DLV_OQ_DEPTH+1)-1:0] dlv_count0,
  input  logic [$clog2(DLV_OQ_DEPTH+1)-1:0] dlv_count1,
  input  logic [$clog2(CPL_OQ_DEPTH+1)-1:0] cpl_count0,
  input  logic [$clog2(CPL_OQ_DEPTH+1)-1:0] cpl_count1,
  input  logic [$clog2(PQ_DEPTH+1)-1:0]     pending_count,
  output logic [1:0]                        dlv_room,         // a pending entry may leave into it
  output logic [1:0]                        cpl_room,

  // slot users
  input  logic                              beat_valid,
  input  logic [3:0]                        install_write,
  input  logic [3:0][7:0]                   install_set,
  input  logic [3:0][63:0]                  install_word,
  input  logic                              writeback_valid,
  input  logic [3:0]                        writeback_way,
  input  logic [7:0]                        writeback_set,
  input  logic [63:0]                       writeback_word,
  input  logic                              walk_active,
  input  logic [7:0]                        walk_set,
  output logic                              walk_read,
  input  logic                              table_request_valid,
  input  logic                              table_request_write,
  input  logic [6:0]                        table_request_address,
  input  logic [63:0]                       table_request_data,
  input  logic                              command_issue,
  input  logic                              command_remove,
  input  logic [6:0]                        command_device,
  input  logic                              table_clear_valid,   // hot-remove write in stage 7
  input  logic [6:0]                        table_clear_address,
  input  logic [63:0]                       table_clear_data,

  // stage 7 occupancy
  input  logic                              stage7_lookup,
  input  logic                              stage7_stream,
  input  logic                              stage7_command,

  // SRAM ports
  output logic                              table_enable,
  output logic                              table_write,
  output logic [6:0]                        table_address,
  output logic [63:0]                       table_write_data,
  output logic [3:0]                        way_enable,
  output logic [3:0]                        way_write,
  output logic [3:0][7:0]                   way_address,
  output logic [3:0][63:0]                  way_write_data,
  output logic [7:0]                        head_set,            // set of the message that a lookup takes

  // stage 6 register
  output logic                              stage6_lookup,
  output logic                              stage6_command,
  output logic                              stage6_remove,
  output logic                              stage6_stream,
  output logic [6:0]                        stage6_device,
  output logic [7:0]                        stage6_set,
  output logic [15:0]                       stage6_requester,
  output logic [15:0]                       stage6_tag,
  output logic [9:0]                        stage6_event,
  output logic                              stage6_event_high
);

  // HEAD MESSAGE
  logic [15:0] head_requester;
  logic [31:0] head_event;
  // Hash bits [2:0] name the slice, which the top has already used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  head_hash;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  head_device;

  assign head_requester = head_msg[63:48];
  assign head_event = head_msg[47:16];
  assign head_hash = requester_hash(head_requester);
  assign head_device = head_hash[9:3];
  assign head_set = cache_set(head_device, head_event[9:0]);

  // RESERVATION
  // Stage 7 always finds room: an issue keeps one place in the pending queue and in both
  // queues of its stream for itself, for every message in stages 6 and 7, and one more for a
  // pending entry leaving into the same queue in the same cycle.
  logic [1:0] in_flight0;
  logic [1:0] in_flight1;
  logic [1:0] in_flight;
  logic [1:0] dlv_issue_room;
  logic [1:0] cpl_issue_room;
  logic       pending_room;
  logic       room;

  assign in_flight0 = 2'(stage6_lookup && !stage6_stream) + 2'(stage7_lookup && !stage7_stream);
  assign in_flight1 = 2'(stage6_lookup && stage6_stream) + 2'(stage7_lookup && stage7_stream);
  assign in_flight = 2'(stage6_lookup) + 2'(stage7_lookup);

  // Four-bit sums keep these compares short, because they feed the leave choice.
  assign dlv_room[0] = 4'(dlv_count0) + 4'(in_flight0) <= 4'(DLV_OQ_DEPTH - 1);
  assign dlv_room[1] = 4'(dlv_count1) + 4'(in_flight1) <= 4'(DLV_OQ_DEPTH - 1);
  assign cpl_room[0] = 4'(cpl_count0) + 4'(in_flight0) <= 4'(CPL_OQ_DEPTH - 1);
  assign cpl_room[1] = 4'(cpl_count1) + 4'(in_flight1) <= 4'(CPL_OQ_DEPTH - 1);
  assign dlv_issue_room[0] = 4'(dlv_count0) + 4'(in_flight0) <= 4'(DLV_OQ_DEPTH - 2);
  assign dlv_issue_room[1] = 4'(dlv_count1) + 4'(in_flight1) <= 4'(DLV_OQ_DEPTH - 2);
  assign cpl_issue_room[0] = 4'(cpl_count0) + 4'(in_flight0) <= 4'(CPL_OQ_DEPTH - 2);
  assign cpl_issue_room[1] = 4'(cpl_count1) + 4'(in_flight1) <= 4'(CPL_OQ_DEPTH - 2);
  assign pending_room = 6'(pending_count) + 6'(in_flight) <= 6'(PQ_DEPTH - 1);
  assign room = pending_room && dlv_issue_room[head_stream] && cpl_issue_room[head_stream];

  // SLOTS
  // A command stops lookups from its issue until its walk ends. An own beat takes the lookup
  // slot even when it installs nothing, so that the lookups in stages 6 and 7 are the only
  // ones that can miss a sector the beat carries.
  logic       table_busy;
  logic       ways_busy;
  logic       command_ahead;
  logic [3:0] writeback_write;
  logic       lookup;
  logic       test_hold;

  assign table_busy = table_clear_valid || table_request_valid || command_issue;
  assign writeback_write = writeback_valid ? (writeback_way & ~install_write) : 4'b0000;
  assign walk_read = walk_active && (install_write == '0) && !writeback_valid;
  assign ways_busy = beat_valid || writeback_valid || walk_active;
  assign command_ahead = command_issue || stage6_command || stage7_command || walk_active;
  assign lookup = head_valid && room && !table_busy && !ways_busy && !command_ahead;
  assign pop = lookup;

  // Shifting scan patterns must neither write nor read the arrays.
  assign test_hold = test_mode && scan_en;

  // TABLE PORT
  always_comb begin
    table_write = 1'b0;
    table_address = head_device;
    table_write_data = table_request_data;
    if (table_clear_valid) begin
      table_write = 1'b1;
      table_address = table_clear_address;
      table_write_data = table_clear_data;
    end
    else if (table_request_valid) begin
      table_write = table_request_write;
      table_address = table_request_address;
    end
    else if (command_issue) begin
      table_address = command_device;
    end
  end

  assign table_enable = (table_busy || lookup) && !test_hold;

  // WAY PORTS
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_write[way] = 1'b0;
      way_address[way] = head_set;
      way_write_data[way] = writeback_word;
      if (install_write[way]) begin
        way_write[way] = 1'b1;
        way_address[way] = install_set[way];
        way_write_data[way] = install_word[way];
      end
      else if (writeback_write[way]) begin
        way_write[way] = 1'b1;
        way_address[way] = writeback_set;
      end
      else if (walk_read) begin
        way_address[way] = walk_set;
      end
      way_enable[way] = (install_write[way] || writeback_write[way] || walk_read || lookup) && !test_hold;
    end
  end

  // STAGE 6 REGISTER
  logic stage6_clk;

  irt_clock_gate stage6_gate (
    .clk         (clk),
    .enable      (lookup || command_issue),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_remove <= command_remove;
    stage6_stream <= head_stream;
    stage6_device <= command_issue ? command_device : head_device;
    stage6_set <= head_set;
    stage6_requester <= head_requester;
    stage6_tag <= head_msg[15:0];
    stage6_event <= head_event[9:0];
    stage6_event_high <= head_event[31:10] != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_lookup <= 1'b0;
      stage6_command <= 1'b0;
    end
    else begin
      stage6_lookup <= lookup;
      stage6_command <= command_issue;
    end
  end

endmodule
