`timescale 1ns / 1ps

module irt_hub_probes
  import irt_pkg::*;
(
  input logic              core_clk,
  input logic              ring_clk,
  input logic              core_rst_n,
  input logic              ring_rst_n,
  input logic              ring_in_valid,
  input logic              ring_in_ready,
  input logic [31:0]       ring_in_data,
  input logic              ring_out_valid,
  input logic              ring_out_ready,
  input logic [31:0]       ring_out_data,

  input logic              stop_rst_n,              // u_ring_stop.rst_n
  input logic              request_write_rst_n,     // u_ring_bridge.u_request_fifo.write_rst_n
  input logic              response_read_rst_n,     // u_ring_bridge.u_response_fifo.read_rst_n
  input logic [1:0]        request_write_pointer,
  input logic [1:0]        response_read_pointer,

  input logic              request_pop,
  input logic              request_write,
  input logic [15:0]       request_address,
  input logic [31:0]       request_wdata,

  input logic [7:0]        walk_rst_n,
  input logic [7:0]        walk_join,
  input logic [7:0]        walk_complete,
  input logic [7:0][9:0]   walk_length
);

  localparam logic [1:0] KIND_WRITE = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;
  localparam int SCRUB_BOUND = 280;

  longint cycle = 0;
  int failures = 0;
  string first_failure = "";

  function automatic void fail(string what);
    failures++;
    if (failures == 1) first_failure = what;
    if (failures <= 20) $display("PROBE FAIL %s", what);
  endfunction

  always @(posedge core_clk) cycle = cycle + 1;

  // RING-SIDE RESET EDGES
  // Each reset must change in the time step of a ring_clk rising edge. The edge time is taken
  // before the design's registers update, so a reset driven by a ring_clk register passes.
  string reset_names [3] = '{"u_ring_stop.rst_n", "u_ring_bridge.u_request_fifo.write_rst_n",
                             "u_ring_bridge.u_response_fifo.read_rst_n"};
  realtime ring_edge = 0.0;
  int reset_changes [3] = '{0, 0, 0};
  int pin_falls_between_edges = 0;
  bit [2:0] low_in_cycle = 3'b000;
  bit [2:0] low_before = 3'b000;
  logic [1:0] request_pointer_last = 2'd0;
  logic [1:0] response_pointer_last = 2'd0;
  int pointer_checks = 0;
  int pointer_moves = 0;

  function automatic void reset_moved(int index, logic value);
    reset_changes[index]++;
    if (!value) low_in_cycle[index] = 1'b1;
    if ($realtime - ring_edge > 0.0005)
      fail($sformatf("%s went %b at %.3f ns, %.3f ns after the last ring_clk edge", reset_names[index], value, $realtime, $realtime - ring_edge));
  endfunction

  always @(stop_rst_n) reset_moved(0, stop_rst_n);
  always @(request_write_rst_n) reset_moved(1, request_write_rst_n);
  always @(response_read_rst_n) reset_moved(2, response_read_rst_n);

  always @(negedge ring_rst_n) begin
    if ($realtime - ring_edge > 0.0005) pin_falls_between_edges++;
  end

  // RING-SIDE POINTERS
  // At an edge the pointers still hold what the previous edge wrote. A pointer written at an
  // edge after a cycle in which its reset was low may only clear.
  always @(posedge ring_clk) begin
    if (low_before[1] && request_write_pointer != request_pointer_last && request_write_pointer != 2'd0)
      fail($sformatf("request FIFO write pointer moved from %0d to %0d at the ring_clk edge of %.3f ns with write_rst_n low in the cycle before it",
                     request_pointer_last, request_write_pointer, ring_edge));
    if (low_before[2] && response_read_pointer != response_pointer_last && response_read_pointer != 2'd0)
      fail($sformatf("response FIFO read pointer moved from %0d to %0d at the ring_clk edge of %.3f ns with read_rst_n low in the cycle before it",
                     response_pointer_last, response_read_pointer, ring_edge));
    if (low_before[2:1] != 2'b00) pointer_checks++;
    if (request_write_pointer != request_pointer_last || response_read_pointer != response_pointer_last) pointer_moves++;
    low_before = low_in_cycle | ~{response_read_rst_n, request_write_rst_n, stop_rst_n};
    low_in_cycle = 3'b000;
    request_pointer_last = request_write_pointer;
    response_pointer_last = response_read_pointer;
    ring_edge = $realtime;
  end

  // RING PACKETS FOR STOP 5
  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    longint last_word;
    longint start;
    longint pop;
  } packet_t;

  packet_t packets [int];
  int packet_count = 0;
  int unanswered [$];
  int unpopped [$];
  bit in_second = 1'b0;
  bit out_second = 1'b0;
  logic [31:0] in_header;
  longint last_answer = 0;

  function automatic bit is_command(logic [31:0] header, logic [31:0] data);
    return header[31:30] == KIND_WRITE && !header[15] && header[11:9] == 3'b000 && header[8:0] == REG_COMMAND
           && (data[9:8] == COMMAND_REMOVE || data[9:8] == COMMAND_INVALIDATE);
  endfunction

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // A lost answer leaves the start at the last answer seen before the reset.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      foreach (unanswered[i]) packets[unanswered[i]].start = later(packets[unanswered[i]].last_word, last_answer);
      unanswered.delete();
      in_second = 1'b0;
      out_second = 1'b0;
    end else begin
      if (ring_in_valid && ring_in_ready) begin
        if (!in_second) begin
          in_header = ring_in_data;
        end else if (in_header[29:24] == RING_STOP_ID) begin
          packet_t packet;
          packet.header = in_header;
          packet.data = ring_in_data;
          packet.last_word = cycle;
          packet.start = -1;
          packet.pop = -1;
          packets[packet_count] = packet;
          unanswered.push_back(packet_count);
          if (is_command(in_header, ring_in_data)) unpopped.push_back(packet_count);
          packet_count++;
        end
        in_second = !in_second;
      end
      if (ring_out_valid && ring_out_ready) begin
        if (!out_second && ring_out_data[31:30] == KIND_RESPONSE && ring_out_data[23:18] == RING_STOP_ID
            && unanswered.size() > 0 && ring_out_data[15:0] == packets[unanswered[0]].header[15:0]) begin
          packets[unanswered[0]].start = later(packets[unanswered[0]].last_word, last_answer);
          void'(unanswered.pop_front());
          last_answer = cycle;
        end
        out_second = !out_second;
      end
    end
  end

  // COMMANDS
  // One request is in the bridge at a time, so the command popped last is the one that joins
  // the walk next. A command lost in the request FIFO by a ring reset is never popped, and the
  // next pop of the same write is matched with the youngest copy.
  int in_flight = -1;
  int in_flight_slice = 0;
  int walk [8][$];
  int measured = 0;
  int worst = 0;

  always @(posedge core_clk) begin
    if (request_pop && request_write && is_command({KIND_WRITE, 14'd0, request_address}, request_wdata)) begin
      int found;
      found = -1;
      foreach (unpopped[i]) begin
        packet_t packet;
        packet = packets[unpopped[i]];
        if (packet.header[15:0] == request_address && packet.data == request_wdata) found = i;
      end
      if (found < 0) begin
        fail($sformatf("command %h to %h popped from the request FIFO in cycle %0d, never accepted at ring_in", request_wdata, request_address, cycle));
      end else begin
        in_flight = unpopped[found];
        in_flight_slice = int'(request_address[14:12]);
        packets[in_flight].pop = cycle;
        for (int i = 0; i <= found; i++) void'(unpopped.pop_front());
      end
    end

    for (int s = 0; s < 8; s++) begin
      if (!walk_rst_n[s]) begin
        walk[s].delete();
        if (in_flight >= 0 && in_flight_slice == s) in_flight = -1;
        continue;
      end
      if (walk_complete[s]) begin
        if (walk[s].size() == 0) fail($sformatf("walk of slice %0d completed a command in cycle %0d with none joined", s, cycle));
        else measure(s, walk[s].pop_front(), int'(walk_length[s]));
      end
      if (walk_join[s]) begin
        if (in_flight < 0 || in_flight_slice != s) fail($sformatf("slice %0d joined a command to its walk in cycle %0d with none popped for it", s, cycle));
        else walk[s].push_back(in_flight);
        in_flight = -1;
      end
    end
  end

  // The completion is the arrival in the slice, 3 cycles after the pop, plus SCRUB_LENGTH.
  function automatic void measure(int slice, int number, int length);
    packet_t packet;
    int cycles;
    packet = packets[number];
    if (packet.start < 0) packet.start = later(packet.last_word, last_answer);
    cycles = int'(packet.pop + 3 + length - packet.start);
    measured++;
    if (cycles > worst) worst = cycles;
    $display("PROBE command %h to slice %0d: start in cycle %0d (last word at ring_in %0d), pop %0d, SCRUB_LENGTH %0d, %0d cycles from ring_in",
             packet.data[9:0], slice, packet.start, packet.last_word, packet.pop, length, cycles);
    if (cycles > SCRUB_BOUND)
      fail($sformatf("command %h to slice %0d completes %0d cycles after its start at ring_in, more than %0d", packet.data[9:0], slice, cycles, SCRUB_BOUND));
    packets.delete(number);
  endfunction

  // VERDICT
  // +probe_sweep asks for ring_rst_n falls between edges, +probe_commands for measured commands.
  final begin
    string missing;
    missing = "";
    for (int i = 0; i < 3; i++) if (reset_changes[i] == 0) missing = {missing, " ", reset_names[i], " never changed;"};
    if (pointer_checks == 0) missing = {missing, " no pointer was checked after a cycle with its reset low;"};
    if (pointer_moves == 0) missing = {missing, " no ring-side pointer moved;"};
    if ($test$plusargs("probe_sweep") && pin_falls_between_edges == 0) missing = {missing, " ring_rst_n never fell between edges;"};
    if ($test$plusargs("probe_commands") && measured == 0) missing = {missing, " no command was measured;"};
    $display("PROBE ring-side resets: %0d, %0d and %0d changes, %0d pin falls between edges, %0d pointer checks after a low cycle, %0d pointer moves",
             reset_changes[0], reset_changes[1], reset_changes[2], pin_falls_between_edges, pointer_checks, pointer_moves);
    $display("PROBE commands measured %0d", measured);
    $display("PROBE scrub_cycles_from_ring_in %0d", worst);
    if (failures != 0) $display("PROBE FAIL %0d violations, first: %s", failures, first_failure);
    else if (missing != "") $display("PROBE FAIL checks did not fire:%s", missing);
    else $display("PROBE PASS");
  end

endmodule

bind irt_hub irt_hub_probes u_probes (
  .core_clk              (core_clk),
  .ring_clk              (ring_clk),
  .core_rst_n            (core_rst_n),
  .ring_rst_n            (ring_rst_n),
  .ring_in_valid         (ring_in_valid),
  .ring_in_ready         (ring_in_ready),
  .ring_in_data          (ring_in_data),
  .ring_out_valid        (ring_out_valid),
  .ring_out_ready        (ring_out_ready),
  .ring_out_data         (ring_out_data),
  .stop_rst_n            (u_ring_stop.rst_n),
  .request_write_rst_n   (u_ring_bridge.u_request_fifo.write_rst_n),
  .response_read_rst_n   (u_ring_bridge.u_response_fifo.read_rst_n),
  .request_write_pointer (u_ring_bridge.u_request_fifo.write_binary),
  .response_read_pointer (u_ring_bridge.u_response_fifo.read_binary),
  .request_pop           (u_ring_bridge.pop),
  .request_write         (u_ring_bridge.fifo_write),
  .request_address       (u_ring_bridge.fifo_address),
  .request_wdata         (u_ring_bridge.fifo_wdata),
  .walk_rst_n            ({u_slice7.reset_n, u_slice6.reset_n, u_slice5.reset_n, u_slice4.reset_n,
                           u_slice3.reset_n, u_slice2.reset_n, u_slice1.reset_n, u_slice0.reset_n}),
  .walk_join             ({u_slice7.command_effect, u_slice6.command_effect, u_slice5.command_effect, u_slice4.command_effect,
                           u_slice3.command_effect, u_slice2.command_effect, u_slice1.command_effect, u_slice0.command_effect}),
  .walk_complete         ({u_slice7.scrub_engine.complete, u_slice6.scrub_engine.complete,
                           u_slice5.scrub_engine.complete, u_slice4.scrub_engine.complete,
                           u_slice3.scrub_engine.complete, u_slice2.scrub_engine.complete,
                           u_slice1.scrub_engine.complete, u_slice0.scrub_engine.complete}),
  .walk_length           ({u_slice7.scrub_engine.elapsed, u_slice6.scrub_engine.elapsed,
                           u_slice5.scrub_engine.elapsed, u_slice4.scrub_engine.elapsed,
                           u_slice3.scrub_engine.elapsed, u_slice2.scrub_engine.elapsed,
                           u_slice1.scrub_engine.elapsed, u_slice0.scrub_engine.elapsed})
);
