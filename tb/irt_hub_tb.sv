`timescale 1ns / 1ps

module irt_hub_tb;

  import irt_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam logic [5:0] BENCH_STOP = 6'd1;
  localparam logic [1:0] KIND_RESERVED = 2'b00;
  localparam logic [1:0] KIND_READ = 2'b01;
  localparam logic [1:0] KIND_WRITE = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;
  localparam logic [1:0] RING_DONE = 2'b00;
  localparam logic [1:0] RING_ERROR = 2'b01;
  localparam logic [1:0] RESP_EXOKAY = 2'b01;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam int READY_DLV = 0;
  localparam int READY_CPL = 2;
  localparam int READY_AR = 4;
  localparam int READY_RING = 5;

  // CLOCKS AND RESETS
  real core_period_ns = 1.111;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    longint high_ps;
    longint low_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.111;
    high_ps = longint'(core_period_ns * 500.0);
    low_ps = longint'(core_period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // The ring clock starts 3.3 ns late so that its edges never line up with the core clock's.
  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // DESIGN PORTS
  logic [1:0] ing_valid = 2'b00;
  logic [63:0] ing_msg [2] = '{64'd0, 64'd0};
  wire [1:0] ing_ready;
  wire [1:0] cpl_valid;
  logic [1:0] cpl_ready = 2'b00;
  wire [34:0] cpl_data [2];
  wire [1:0] dlv_valid;
  logic [1:0] dlv_ready = 2'b00;
  wire [63:0] dlv_data [2];
  wire axi_arvalid;
  logic axi_arready = 1'b0;
  wire [ARID_W-1:0] axi_arid;
  wire [49:0] axi_araddr;
  logic axi_rvalid = 1'b0;
  wire axi_rready;
  logic [ARID_W-1:0] axi_rid = '0;
  logic [255:0] axi_rdata = 256'd0;
  logic [1:0] axi_rresp = 2'b00;
  logic axi_rlast = 1'b0;
  logic ring_in_valid = 1'b0;
  wire ring_in_ready;
  logic [31:0] ring_in_data = 32'd0;
  wire ring_out_valid;
  logic ring_out_ready = 1'b0;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [HUB_SCAN_CHAINS - 1:0] scan_in = '0;
  wire [HUB_SCAN_CHAINS - 1:0] scan_out;

  irt_hub dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_msg(ing_msg[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_msg(ing_msg[1]),
    .cpl0_valid(cpl_valid[0]),
    .cpl0_ready(cpl_ready[0]),
    .cpl0_data(cpl_data[0]),
    .cpl1_valid(cpl_valid[1]),
    .cpl1_ready(cpl_ready[1]),
    .cpl1_data(cpl_data[1]),
    .dlv0_valid(dlv_valid[0]),
    .dlv0_ready(dlv_ready[0]),
    .dlv0_data(dlv_data[0]),
    .dlv1_valid(dlv_valid[1]),
    .dlv1_ready(dlv_ready[1]),
    .dlv1_data(dlv_data[1]),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "";
  int mismatches = 0;
  string first_mismatch = "";
  longint results = 0;
  longint accepted_total = 0;
  longint message_sequence = 0;
  longint dropped_by_reset = 0;
  bit reset_checks = 1'b0;

  bit too_many_mismatches = 1'b0;

  // At 400 mismatches a process beside the watchdog ends the run. Calling finish_run from here
  // would make mismatch recursive through the table order check, which Verilator's split C++
  // output cannot compile.
  function automatic void mismatch(string what);
    mismatches++;
    if (mismatches == 1) first_mismatch = what;
    if (mismatches <= 40) $display("MISMATCH %s cycle %0d: %s", test_name, cycle, what);
    if (mismatches == 400) too_many_mismatches = 1'b1;
  endfunction

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // SLOTS, REQUESTERS AND ADDRESSES
  // A slot is the folded requester ID {device index, slice}.
  function automatic int slot(int slice, int index);
    return ((index & 127) << 3) | (slice & 7);
  endfunction

  function automatic int owner_variant(int h);
    return (h * 37 + 11) & 63;
  endfunction

  function automatic logic [15:0] requester_of(int h, int variant);
    logic [5:0] high;
    logic [9:0] folded;
    high = variant[5:0];
    folded = h[9:0];
    return {high, folded ^ {high, high[5:2]}};
  endfunction

  function automatic logic [15:0] owner(int h);
    return requester_of(h, owner_variant(h));
  endfunction

  function automatic logic [15:0] stranger(int h);
    return requester_of(h, owner_variant(h) ^ 5);
  endfunction

  function automatic logic [36:0] leaf_base_of(int h);
    return {h[9:0], 17'h0B5E3, h[9:0]};
  endfunction

  function automatic longint leaf_address(int h, int event_id);
    return longint'({leaf_base_of(h), event_id[9:0], 3'b000});
  endfunction

  function automatic longint sector_of(int h, int event_id);
    return leaf_address(h, event_id) >> 5;
  endfunction

  function automatic logic [63:0] make_entry(int h, logic [15:0] requester, int max_event, bit enable);
    return {leaf_base_of(h), max_event[9:0], requester, enable};
  endfunction

  function automatic logic [15:0] table_address(int h, bit high);
    return {1'b0, h[2:0], 3'b000, 1'b0, h[9:3], high};
  endfunction

  function automatic logic [15:0] slice_register(int slice, logic [8:0] register);
    return {1'b0, slice[2:0], 3'b000, register};
  endfunction

  // HOST MEMORY IMAGE
  typedef struct {
    logic [63:0] value;
    longint since;
  } leaf_version_t;

  leaf_version_t leaf_history [longint][$];
  int base_owner [longint];

  function automatic logic [63:0] default_leaf(longint address);
    logic [63:0] mix;
    mix = address * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 32);
    return {1'b1, 15'd0, mix[47:0]};
  endfunction

  function automatic logic [63:0] leaf_now(longint address);
    if (leaf_history.exists(address) && leaf_history[address].size() > 0) return leaf_history[address][leaf_history[address].size() - 1].value;
    return default_leaf(address);
  endfunction

  function automatic void set_leaf(longint address, logic [63:0] value);
    leaf_version_t version;
    version.value = value;
    version.since = cycle;
    leaf_history[address].push_back(version);
  endfunction

  function automatic void renew_leaves(int h, int first_event, int count);
    for (int e = first_event; e < first_event + count; e++) begin
      logic [63:0] value;
      value = leaf_now(leaf_address(h, e));
      set_leaf(leaf_address(h, e), {1'b1, 15'd0, value[47:0] ^ 48'h5A5A_0F0F_3C3C ^ 48'(cycle)});
    end
  endfunction

  function automatic bit leaf_usable(logic [63:0] leaf);
    return leaf[63] && (leaf[62:48] == 15'd0);
  endfunction

  // DEVICE TABLE SHADOW
  // Every table state a message may have seen is kept with the cycle its write was sent and the
  // cycle its ring response was seen.
  typedef struct {
    logic [63:0] entry;
    bit removed;
    bit unknown;
    longint sent;
    longint answered;
  } table_version_t;

  table_version_t table_history [int][$];
  longint leaf_floor [int];

  function automatic void push_table(int h, logic [63:0] entry, bit removed, bit unknown);
    table_version_t version;
    version.entry = entry;
    version.removed = removed;
    version.unknown = unknown;
    version.sent = cycle;
    version.answered = NEVER;
    table_history[h].push_back(version);
  endfunction

  function automatic void answer_table(int h);
    table_history[h][table_history[h].size() - 1].answered = cycle;
  endfunction

  function automatic logic [63:0] entry_now(int h);
    return table_history[h][table_history[h].size() - 1].entry;
  endfunction

  // SCOREBOARD
  typedef struct {
    bit stream;
    logic [15:0] requester;
    logic [31:0] event_id;
    logic [15:0] tag;
    longint accepted;
    longint seq;
    longint floor;
    bit expect_hit;
    bit timed;
  } record_t;

  record_t outstanding [int];
  bit tag_busy [int];
  longint result_cycle [int];
  logic [63:0] result_word [int];
  bit result_delivered [int];
  longint accept_cycle_of [int];
  longint last_seq [int];
  longint error_beats [longint][$];
  bit expect_hits = 1'b0;
  bit time_hits = 1'b0;
  int latency_worst = 0;
  int latency_samples = 0;
  longint results_by_bus [4] = '{0, 0, 0, 0};
  logic [15:0] next_tag = 16'd1;

  // table versions that each result allows, by arrival
  int seen_versions [longint][$];
  record_t seen_record [longint];
  string seen_result [longint];
  bit table_order_checked = 1'b0;

  // DIRECTED CASE STATE
  typedef struct {
    bit stream;
    bit completion;
    int key;
    logic [63:0] word;
  } case_expect_t;

  bit case_mode = 1'b0;
  logic [255:0] case_sector [longint];
  logic [1:0] case_resp [longint];
  case_expect_t case_expected [int];
  int case_order [int][$];
  int case_results = 0;

  task automatic case_result(int stream, bit delivered, logic [63:0] word);
    logic [15:0] tag;
    case_expect_t expected;
    int key;
    tag = delivered ? word[63:48] : word[15:0];
    if (!case_expected.exists(int'(tag))) begin
      mismatch($sformatf("%s%0d shows %h, which the case does not expect", delivered ? "dlv" : "cpl", stream, word));
      return;
    end
    expected = case_expected[int'(tag)];
    case_expected.delete(int'(tag));
    case_results++;
    if (int'(expected.stream) != stream || expected.completion == delivered) begin
      mismatch($sformatf("%s%0d shows tag %h, expected on %s%0d", delivered ? "dlv" : "cpl", stream, tag, expected.completion ? "cpl" : "dlv", expected.stream));
      return;
    end
    if (delivered ? (word != expected.word) : (word[34:0] != expected.word[34:0])) mismatch($sformatf("%s%0d shows %h, the case expects %h", delivered ? "dlv" : "cpl", stream, word, expected.word));
    key = (stream * 2 + int'(delivered)) * 1024 + expected.key;
    if (case_order[key].size() == 0 || case_order[key][0] != int'(tag)) mismatch($sformatf("tag %h left ahead of an older result of order key %0d", tag, expected.key));
    foreach (case_order[key][i]) begin
      if (case_order[key][i] == int'(tag)) begin
        case_order[key].delete(i);
        break;
      end
    end
  endtask

  function automatic logic [2:0] table_status(table_version_t version, logic [15:0] requester, logic [31:0] event_id);
    if (version.removed) return STATUS_REMOVED;
    if (!version.entry[0]) return STATUS_DISABLED;
    if (version.entry[16:1] != requester) return STATUS_FOREIGN;
    if (event_id > {22'd0, version.entry[26:17]}) return STATUS_LIMIT;
    return 3'd0;
  endfunction

  function automatic bit leaf_outcome_allowed(longint address, longint floor, bit delivered, logic [47:0] payload, logic [2:0] status);
    leaf_version_t versions [$];
    leaf_version_t first;
    first.value = default_leaf(address);
    first.since = 0;
    versions.push_back(first);
    if (leaf_history.exists(address)) begin
      leaf_version_t stored [$];
      stored = leaf_history[address];
      foreach (stored[i]) versions.push_back(stored[i]);
    end
    for (int i = 0; i < versions.size(); i++) begin
      longint ends;
      ends = (i + 1 < versions.size()) ? versions[i + 1].since : NEVER;
      if (ends <= floor) continue;
      if (versions[i].since > cycle) continue;
      if (leaf_usable(versions[i].value)) begin
        if (delivered && payload == versions[i].value[47:0]) return 1'b1;
      end else begin
        if (!delivered && status == STATUS_NOT_PRESENT) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A beat that failed may answer every message that was in the hub when it passed.
  function automatic bit read_error_allowed(longint sector, longint accepted);
    longint beats [$];
    if (!error_beats.exists(sector)) return 1'b0;
    beats = error_beats[sector];
    foreach (beats[i]) begin
      if (accepted <= beats[i] + 8) return 1'b1;
    end
    return 1'b0;
  endfunction

  typedef int index_list_t [$];

  // Table versions of the message's slot under which its result is allowed.
  function automatic index_list_t allowed_versions(record_t record, bit delivered, logic [47:0] payload, logic [2:0] status);
    index_list_t allowed;
    int h;
    h = int'(requester_hash(record.requester));
    if (!table_history.exists(h)) return allowed;
    for (int i = 0; i < table_history[h].size(); i++) begin
      table_version_t version;
      logic [2:0] code;
      longint address;
      version = table_history[h][i];
      if (version.sent > cycle) continue;
      if (i + 1 < table_history[h].size() && table_history[h][i + 1].answered <= record.accepted) continue;
      if (version.unknown) begin
        allowed.push_back(i);
        continue;
      end
      code = table_status(version, record.requester, record.event_id);
      if (code != 3'd0) begin
        if (!delivered && status == code) allowed.push_back(i);
        continue;
      end
      address = longint'({version.entry[63:27], record.event_id[9:0], 3'b000});
      if (leaf_outcome_allowed(address, record.floor, delivered, payload, status)) allowed.push_back(i);
      else if (!delivered && status == STATUS_READ_ERROR && read_error_allowed(address >> 5, record.accepted)) allowed.push_back(i);
    end
    return allowed;
  endfunction

  function automatic string expected_text(record_t record);
    int h;
    table_version_t version;
    logic [2:0] code;
    logic [63:0] leaf;
    h = int'(requester_hash(record.requester));
    if (!table_history.exists(h)) return "an unmapped slot";
    version = table_history[h][table_history[h].size() - 1];
    if (version.unknown) return "anything";
    code = table_status(version, record.requester, record.event_id);
    if (code != 3'd0) return $sformatf("completion status %0d", code);
    leaf = leaf_now(longint'({version.entry[63:27], record.event_id[9:0], 3'b000}));
    if (!leaf_usable(leaf)) return $sformatf("completion status %0d", STATUS_NOT_PRESENT);
    return $sformatf("delivery %h", {record.tag, leaf[47:0]});
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("tag %h stream %0d requester %h event %0d slot %0d accepted %0d", record.tag, record.stream,
                     record.requester, record.event_id, requester_hash(record.requester), record.accepted);
  endfunction

  task automatic accept_message(int stream, logic [63:0] message);
    record_t record;
    int h;
    if (case_mode) begin
      accepted_total++;
      return;
    end
    record.stream = stream[0];
    record.requester = message[63:48];
    record.event_id = message[47:16];
    record.tag = message[15:0];
    record.accepted = cycle;
    record.seq = message_sequence;
    message_sequence++;
    h = int'(requester_hash(record.requester));
    record.floor = leaf_floor.exists(h) ? leaf_floor[h] : 0;
    record.expect_hit = expect_hits;
    record.timed = time_hits;
    if (outstanding.exists(int'(record.tag))) mismatch($sformatf("tag %h accepted twice", record.tag));
    outstanding[int'(record.tag)] = record;
    accept_cycle_of[int'(record.tag)] = cycle;
    accepted_total++;
  endtask

  task automatic check_result(int stream, bit delivered, logic [63:0] word);
    logic [15:0] tag;
    record_t record;
    int h;
    int key;
    string bus;
    index_list_t versions;
    tag = delivered ? word[63:48] : word[15:0];
    bus = $sformatf("%s%0d", delivered ? "dlv" : "cpl", stream);
    results++;
    results_by_bus[stream * 2 + int'(delivered)]++;
    if (case_mode) begin
      case_result(stream, delivered, word);
      return;
    end
    if (!outstanding.exists(int'(tag))) begin
      mismatch($sformatf("%s shows %h with tag %h that no outstanding message has", bus, word, tag));
      return;
    end
    record = outstanding[int'(tag)];
    h = int'(requester_hash(record.requester));
    if (int'(record.stream) != stream) mismatch($sformatf("%s shows the result of %s", bus, record_text(record)));
    if (!delivered && word[31:16] != record.requester) mismatch($sformatf("%s requester %h for %s", bus, word[31:16], record_text(record)));
    versions = allowed_versions(record, delivered, word[47:0], word[34:32]);
    if (versions.size() == 0) begin
      if (delivered) mismatch($sformatf("%s delivery %h for %s, expected %s", bus, word, record_text(record), expected_text(record)));
      else mismatch($sformatf("%s status %0d for %s, expected %s", bus, word[34:32], record_text(record), expected_text(record)));
    end else begin
      seen_versions[record.seq] = versions;
      seen_record[record.seq] = record;
      seen_result[record.seq] = $sformatf("%s in cycle %0d", delivered ? $sformatf("delivery on %s", bus) : $sformatf("status %0d on %s", word[34:32], bus), cycle);
    end
    key = ((stream * 2) + int'(delivered)) * 1024 + h;
    if (last_seq.exists(key) && last_seq[key] > record.seq) mismatch($sformatf("%s order: %s left after a younger message of its device", bus, record_text(record)));
    last_seq[key] = record.seq;
    if (record.expect_hit && !delivered) mismatch($sformatf("%s completion in a hit window for %s", bus, record_text(record)));
    if (record.timed && delivered) begin
      latency_samples++;
      if (int'(cycle - record.accepted) > latency_worst) latency_worst = int'(cycle - record.accepted);
    end
    result_cycle[int'(tag)] = cycle;
    result_word[int'(tag)] = word;
    result_delivered[int'(tag)] = delivered;
    outstanding.delete(int'(tag));
    tag_busy.delete(int'(tag));
  endtask

  // TABLE ORDER
  // A device's messages reach its slice in arrival order over both streams, so the table versions
  // that their results show never go back with arrival. The four buses stall independently and
  // the pins keep no order across streams, so the rule is checked on the results when the run
  // ends. Each result takes the earliest version it allows that is not older than the version
  // taken by the device's previous message.
  task automatic check_table_order();
    int taken [int];
    longint taken_by [int];
    table_order_checked = 1'b1;
    foreach (seen_versions[seq]) begin
      record_t record;
      index_list_t versions;
      int h;
      int pick;
      int floor;
      record = seen_record[seq];
      versions = seen_versions[seq];
      h = int'(requester_hash(record.requester));
      floor = taken.exists(h) ? taken[h] : 0;
      pick = -1;
      foreach (versions[k]) begin
        if (versions[k] >= floor && (pick < 0 || versions[k] < pick)) pick = versions[k];
      end
      if (pick < 0) begin
        mismatch($sformatf("table order: %s (%s) shows table version %0d of its slot, older than version %0d shown by the older %s (%s)",
                           record_text(record), seen_result[seq], versions[versions.size() - 1], floor,
                           record_text(seen_record[taken_by[h]]), seen_result[taken_by[h]]));
      end else begin
        if (!taken.exists(h) || pick > taken[h]) taken_by[h] = seq;
        taken[h] = pick;
      end
    end
    $display("NOTE table order: %0d results of %0d slots checked across both streams", seen_versions.size(), taken.size());
  endtask

  // STREAM DRIVERS
  typedef struct {
    int h;
    int event_id;
    int variant;
  } key_t;

  logic [63:0] ing_queue0 [$];
  logic [63:0] ing_queue1 [$];
  key_t generator_keys [$];
  bit [1:0] generator_on = 2'b00;
  bit [1:0] ing_block = 2'b00;
  bit [1:0] ing_have = 2'b00;
  logic [63:0] ing_current [2] = '{64'd0, 64'd0};
  int ing_gap_percent = 0;

  function automatic logic [15:0] allocate_tag();
    while (tag_busy.exists(int'(next_tag)) || next_tag == 16'd0) next_tag = next_tag + 16'd1;
    tag_busy[int'(next_tag)] = 1'b1;
    result_cycle.delete(int'(next_tag));
    allocate_tag = next_tag;
    next_tag = next_tag + 16'd1;
  endfunction

  function automatic logic [63:0] make_message(logic [15:0] requester, logic [31:0] event_id);
    return {requester, event_id, allocate_tag()};
  endfunction

  function automatic logic [15:0] send_raw(int stream, logic [15:0] requester, logic [31:0] event_id);
    logic [63:0] message;
    message = make_message(requester, event_id);
    if (stream == 0) ing_queue0.push_back(message);
    else ing_queue1.push_back(message);
    return message[15:0];
  endfunction

  function automatic logic [15:0] send(int stream, int h, int event_id);
    return send_raw(stream, owner(h), event_id);
  endfunction

  function automatic int queued(int stream);
    return (stream == 0) ? ing_queue0.size() : ing_queue1.size();
  endfunction

  function automatic void next_message(int stream);
    key_t key;
    if (stream == 0 && ing_queue0.size() > 0) begin
      ing_current[0] = ing_queue0.pop_front();
      ing_have[0] = 1'b1;
    end else if (stream == 1 && ing_queue1.size() > 0) begin
      ing_current[1] = ing_queue1.pop_front();
      ing_have[1] = 1'b1;
    end else if (generator_on[stream] && generator_keys.size() > 0) begin
      key = generator_keys[random_below(generator_keys.size())];
      ing_current[stream] = make_message(requester_of(key.h, key.variant), key.event_id);
      ing_have[stream] = 1'b1;
    end
  endfunction

  // Start a message at once, between clock edges, for the first cycle after a reset.
  function automatic logic [15:0] offer_now(int stream, int h, int event_id);
    logic [63:0] message;
    message = make_message(owner(h), event_id);
    ing_current[stream] = message;
    ing_have[stream] = 1'b1;
    ing_block[stream] = 1'b0;
    ing_valid[stream] = 1'b1;
    ing_msg[stream] = message;
    return message[15:0];
  endfunction

  // READY PATTERNS
  int low_left [6] = '{0, 0, 0, 0, 0, 0};
  int ready_percent = 0;
  int ready_burst = 12;
  bit [1:0] dlv_hold = 2'b00;
  bit [1:0] cpl_hold = 2'b00;
  bit ar_hold = 1'b0;
  bit ring_out_hold = 1'b0;

  function automatic bit burst_ready(int index);
    if (low_left[index] > 0) begin
      low_left[index]--;
      return 1'b0;
    end
    if (ready_percent != 0 && random_below(100) < ready_percent) begin
      low_left[index] = random_range(0, ready_burst - 1);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // AXI READ MEMORY
  typedef struct {
    logic [ARID_W-1:0] id;
    logic [44:0] sector;
    logic [255:0] data;
    longint ready_at;
    logic [1:0] resp;
    bit last;
  } read_t;

  typedef struct {
    logic [1:0] resp;
    bit last;
  } response_t;

  read_t memory_reads [$];
  bit id_busy [int];
  int latency_low = 4;
  int latency_high = 12;
  bit beat_random_order = 1'b1;
  int sector_latency [longint][$];
  response_t sector_response [longint][$];
  int ar_count [longint];
  longint beat_cycle [longint];
  longint ar_cycle [longint];
  int ar_total = 0;
  int beats_total = 0;
  bit forbid_reads = 1'b0;
  bit beat_on = 1'b0;
  read_t beat;
  bit rready_seen = 1'b0;

  function automatic int reads_of(longint sector);
    return ar_count.exists(sector) ? ar_count[sector] : 0;
  endfunction

  function automatic int reads_waiting(int slice);
    int count;
    count = 0;
    foreach (memory_reads[i]) if (memory_reads[i].id[ARID_W-1:PQ_INDEX_W] == slice[2:0]) count++;
    if (beat_on && beat.id[ARID_W-1:PQ_INDEX_W] == slice[2:0]) count++;
    return count;
  endfunction

  task automatic memory_request(logic [ARID_W-1:0] id, logic [49:0] address);
    read_t read;
    longint sector;
    longint base;
    int latency;
    sector = longint'(address[49:5]);
    base = longint'(address[49:13]);
    ar_total++;
    ar_count[sector] = reads_of(sector) + 1;
    ar_cycle[sector] = cycle;
    if (address[4:0] != 5'd0) mismatch($sformatf("read address %h is not sector aligned", address));
    if (id_busy.exists(int'(id))) mismatch($sformatf("ARID %h reused before its beat returned", id));
    if (case_mode) ;
    else if (!base_owner.exists(base)) mismatch($sformatf("read of %h outside every mapped leaf table", address));
    else if (base_owner[base][2:0] != id[ARID_W-1:PQ_INDEX_W]) mismatch($sformatf("read of slot %0d's table under ARID %h", base_owner[base], id));
    if (forbid_reads) mismatch($sformatf("read of %h (ARID %h) in a window of hits", address, id));
    read.id = id;
    read.sector = address[49:5];
    for (int k = 0; k < 4; k++) read.data[64 * k +: 64] = leaf_now(longint'({address[49:5], k[1:0], 3'b000}));
    if (case_mode) read.data = case_sector.exists(sector) ? case_sector[sector] : {4{64'hBAD0_BAD0_BAD0_BAD0}};
    if (sector_latency.exists(sector) && sector_latency[sector].size() > 0) latency = sector_latency[sector].pop_front();
    else latency = random_range(latency_low, latency_high);
    read.ready_at = cycle + latency;
    read.resp = RESP_OKAY;
    read.last = 1'b1;
    if (sector_response.exists(sector) && sector_response[sector].size() > 0) begin
      response_t response;
      response = sector_response[sector].pop_front();
      read.resp = response.resp;
      read.last = response.last;
    end
    if (case_mode) begin
      read.resp = case_sector.exists(sector) ? case_resp[sector] : RESP_DECERR;
      read.last = 1'b1;
    end
    id_busy[int'(id)] = 1'b1;
    memory_reads.push_back(read);
  endtask

  task automatic memory_beat_done();
    longint sector;
    sector = longint'(beat.sector);
    beat_on = 1'b0;
    beats_total++;
    id_busy.delete(int'(beat.id));
    beat_cycle[sector] = cycle;
    if (beat.resp != RESP_OKAY || !beat.last) error_beats[sector].push_back(cycle);
  endtask

  function automatic void memory_pick();
    int ready [$];
    int pick;
    foreach (memory_reads[i]) if (memory_reads[i].ready_at <= cycle) ready.push_back(i);
    if (ready.size() == 0) return;
    pick = beat_random_order ? ready[random_below(ready.size())] : ready[0];
    beat = memory_reads[pick];
    memory_reads.delete(pick);
    beat_on = 1'b1;
  endfunction

  // OUTPUT HOLD
  // A stalled output word must stay valid and unchanged until it is transferred.
  bit [1:0] dlv_stalled = 2'b00;
  bit [1:0] cpl_stalled = 2'b00;
  bit ar_stalled = 1'b0;
  bit ring_out_stalled = 1'b0;
  logic [63:0] dlv_held [2] = '{64'd0, 64'd0};
  logic [34:0] cpl_held [2] = '{35'd0, 35'd0};
  logic [ARID_W+49:0] ar_held = '0;
  logic [31:0] ring_out_held = 32'd0;

  task automatic check_core_holds();
    for (int s = 0; s < 2; s++) begin
      if (dlv_stalled[s] && (!dlv_valid[s] || dlv_data[s] != dlv_held[s])) mismatch($sformatf("dlv%0d dropped or changed %h before its transfer", s, dlv_held[s]));
      if (cpl_stalled[s] && (!cpl_valid[s] || cpl_data[s] != cpl_held[s])) mismatch($sformatf("cpl%0d dropped or changed %h before its transfer", s, cpl_held[s]));
      dlv_stalled[s] = core_rst_n && dlv_valid[s] && !dlv_ready[s];
      cpl_stalled[s] = core_rst_n && cpl_valid[s] && !cpl_ready[s];
      dlv_held[s] = dlv_data[s];
      cpl_held[s] = cpl_data[s];
    end
    if (ar_stalled && (!axi_arvalid || {axi_arid, axi_araddr} != ar_held)) mismatch($sformatf("AR request %h dropped or changed before its transfer", ar_held));
    ar_stalled = core_rst_n && axi_arvalid && !axi_arready;
    ar_held = {axi_arid, axi_araddr};
  endtask

  // CORE CLOCK PROCESS
  task automatic check_core_closed();
    if (ing_ready != 2'b00) mismatch($sformatf("ing ready %b while core_rst_n is low", ing_ready));
    if (dlv_valid != 2'b00) mismatch($sformatf("dlv valid %b while core_rst_n is low", dlv_valid));
    if (cpl_valid != 2'b00) mismatch($sformatf("cpl valid %b while core_rst_n is low", cpl_valid));
    if (axi_arvalid) mismatch("axi_arvalid high while core_rst_n is low");
    if (axi_rready) mismatch("axi_rready high while core_rst_n is low");
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n && reset_checks) check_core_closed();
    check_core_holds();

    // Functional timing treats scan_in as false on the strength of this check.
    if (scan_en !== 1'b0 || test_mode !== 1'b0)
      mismatch($sformatf("scan_en %b test_mode %b in a functional run", scan_en, test_mode));

    // handshakes
    for (int s = 0; s < 2; s++) begin
      if (ing_valid[s] && ing_ready[s]) begin
        accept_message(s, ing_msg[s]);
        ing_have[s] = 1'b0;
      end
      if (dlv_valid[s] && dlv_ready[s]) check_result(s, 1'b1, dlv_data[s]);
      if (cpl_valid[s] && cpl_ready[s]) check_result(s, 1'b0, {29'd0, cpl_data[s]});
    end
    if (axi_arvalid && axi_arready) memory_request(axi_arid, axi_araddr);
    if (axi_rvalid && axi_rready) memory_beat_done();
    if (core_rst_n && axi_rready) rready_seen = 1'b1;
    if (core_rst_n && rready_seen && !axi_rready) mismatch("axi_rready fell while the core is out of reset");

    // ingress
    for (int s = 0; s < 2; s++) begin
      if (!ing_have[s]) next_message(s);
      if (ing_have[s] && !ing_block[s] && (ing_valid[s] || ing_gap_percent == 0 || random_below(100) >= ing_gap_percent)) begin
        ing_valid[s] <= 1'b1;
        ing_msg[s] <= ing_current[s];
      end else begin
        ing_valid[s] <= 1'b0;
      end
    end

    // readies
    for (int s = 0; s < 2; s++) begin
      dlv_ready[s] <= burst_ready(READY_DLV + s) && !dlv_hold[s];
      cpl_ready[s] <= burst_ready(READY_CPL + s) && !cpl_hold[s];
    end
    axi_arready <= burst_ready(READY_AR) && !ar_hold;

    // read beats
    if (!beat_on && core_rst_n) memory_pick();
    axi_rvalid <= beat_on;
    axi_rid <= beat.id;
    axi_rdata <= beat.data;
    axi_rresp <= beat.resp;
    axi_rlast <= beat.last;
  end

  // REGISTER RING
  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    int id;
    bit for_hub;
  } packet_t;

  typedef struct {
    int id;
    logic [15:0] address;
  } pending_t;

  packet_t ring_tx [$];
  packet_t ring_pass [$];
  pending_t ring_pending [$];
  bit ring_done [int];
  bit ring_lost [int];
  logic [1:0] ring_status [int];
  logic [31:0] ring_data [int];
  longint ring_sent_cycle [int];
  int ring_window = 1;
  int ring_next_id = 1;
  bit ring_tx_busy = 1'b0;
  bit ring_tx_second = 1'b0;
  packet_t ring_tx_packet;
  bit ring_rx_second = 1'b0;
  logic [31:0] ring_rx_header = 32'd0;
  bit ring_hold = 1'b0;
  int pass_total = 0;
  bit ring_capture = 1'b0;
  packet_t ring_captured [$];

  function automatic logic [31:0] ring_header(logic [1:0] kind, logic [5:0] destination, logic [5:0] source, logic [1:0] status, logic [15:0] address);
    return {kind, destination, source, status, address};
  endfunction

  task automatic ring_receive(logic [31:0] word);
    logic [31:0] header;
    int found;
    if (!ring_rx_second) begin
      ring_rx_header = word;
      ring_rx_second = 1'b1;
      return;
    end
    ring_rx_second = 1'b0;
    header = ring_rx_header;
    if (ring_capture) begin
      packet_t packet;
      packet.header = header;
      packet.data = word;
      packet.id = 0;
      packet.for_hub = 1'b0;
      ring_captured.push_back(packet);
    end else if (header[31:30] == KIND_RESPONSE && header[29:24] == BENCH_STOP && header[23:18] == RING_STOP_ID) begin
      found = -1;
      foreach (ring_pending[i]) begin
        if (found < 0 && ring_pending[i].address == header[15:0]) found = i;
      end
      if (found < 0) begin
        mismatch($sformatf("ring response %h %h answers no request", header, word));
        return;
      end
      if (found > 0) mismatch($sformatf("ring response for %h overtook the request for %h", header[15:0], ring_pending[0].address));
      if (header[17:16] != RING_DONE && header[17:16] != RING_ERROR) mismatch($sformatf("ring response status %b", header[17:16]));
      ring_done[ring_pending[found].id] = 1'b1;
      ring_status[ring_pending[found].id] = header[17:16];
      ring_data[ring_pending[found].id] = word;
      ring_pending.delete(found);
    end else if (ring_pass.size() > 0 && ring_pass[0].header == header && ring_pass[0].data == word) begin
      void'(ring_pass.pop_front());
      pass_total++;
    end else begin
      mismatch($sformatf("ring_out packet %h %h matches neither a response nor the next passing packet", header, word));
    end
  endtask

  task automatic ring_accepted();
    pending_t pending;
    if (!ring_tx_second) begin
      if (ring_capture) ;
      else if (ring_tx_packet.for_hub) begin
        pending.id = ring_tx_packet.id;
        pending.address = ring_tx_packet.header[15:0];
        ring_pending.push_back(pending);
      end else begin
        ring_pass.push_back(ring_tx_packet);
      end
      ring_tx_second = 1'b1;
    end else begin
      ring_sent_cycle[ring_tx_packet.id] = cycle;
      ring_tx_busy = 1'b0;
      ring_tx_second = 1'b0;
    end
  endtask

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n && reset_checks) begin
      if (ring_in_ready) mismatch("ring_in_ready high while ring_rst_n is low");
      if (ring_out_valid) mismatch("ring_out_valid high while ring_rst_n is low");
    end
    if (ring_out_stalled && (!ring_out_valid || ring_out_data != ring_out_held)) mismatch($sformatf("ring_out dropped or changed %h before its transfer", ring_out_held));
    ring_out_stalled = ring_rst_n && ring_out_valid && !ring_out_ready;
    ring_out_held = ring_out_data;
    if (ring_out_valid && ring_out_ready) ring_receive(ring_out_data);
    if (ring_in_valid && ring_in_ready) ring_accepted();
    if (!ring_tx_busy && !ring_hold && ring_tx.size() > 0 && (!ring_tx[0].for_hub || ring_pending.size() < ring_window)) begin
      ring_tx_packet = ring_tx.pop_front();
      ring_tx_busy = 1'b1;
      ring_tx_second = 1'b0;
    end
    ring_in_valid <= ring_tx_busy;
    ring_in_data <= ring_tx_second ? ring_tx_packet.data : ring_tx_packet.header;
    ring_out_ready <= burst_ready(READY_RING) && !ring_out_hold;
  end

  function automatic int ring_post(logic [1:0] kind, logic [15:0] address, logic [31:0] data);
    packet_t packet;
    packet.header = ring_header(kind, RING_STOP_ID, BENCH_STOP, 2'b00, address);
    packet.data = data;
    packet.id = ring_next_id;
    packet.for_hub = 1'b1;
    ring_next_id++;
    ring_tx.push_back(packet);
    return packet.id;
  endfunction

  function automatic int ring_post_raw(logic [31:0] header, logic [31:0] data, bit for_hub);
    packet_t packet;
    packet.header = header;
    packet.data = data;
    packet.id = ring_next_id;
    packet.for_hub = for_hub;
    ring_next_id++;
    ring_tx.push_back(packet);
    return packet.id;
  endfunction

  // Present a packet at once, between clock edges, for the first ring cycle after a reset.
  function automatic int ring_offer_now(logic [1:0] kind, logic [15:0] address, logic [31:0] data);
    ring_tx_packet.header = ring_header(kind, RING_STOP_ID, BENCH_STOP, 2'b00, address);
    ring_tx_packet.data = data;
    ring_tx_packet.id = ring_next_id;
    ring_tx_packet.for_hub = 1'b1;
    ring_next_id++;
    ring_tx_busy = 1'b1;
    ring_tx_second = 1'b0;
    ring_hold = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = ring_tx_packet.header;
    return ring_tx_packet.id;
  endfunction

  task automatic ring_wait(int id, int limit, output logic [1:0] status, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!ring_done.exists(id) && !ring_lost.exists(id) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    status = 2'b11;
    data = 32'd0;
    if (ring_done.exists(id)) begin
      status = ring_status[id];
      data = ring_data[id];
    end else if (!ring_lost.exists(id)) begin
      mismatch($sformatf("ring request %0d has no response after %0d cycles", id, limit));
    end
  endtask

  task automatic register_access(logic [1:0] kind, logic [15:0] address, logic [31:0] data, logic [1:0] expected, output logic [31:0] read_data);
    logic [1:0] status;
    int id;
    id = ring_post(kind, address, data);
    ring_wait(id, 6000, status, read_data);
    if (status != expected && status != 2'b11) mismatch($sformatf("ring %s of %h answered with status %b, expected %b", kind == KIND_WRITE ? "write" : "read", address, status, expected));
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(KIND_WRITE, address, data, RING_DONE, ignored);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    register_access(KIND_READ, address, 32'd0, RING_DONE, data);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) != (expected & mask)) mismatch($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // TABLE WRITES AND COMMANDS
  task automatic write_entries(int slots [$], logic [63:0] entries [$]);
    int ids [$];
    logic [1:0] status;
    logic [31:0] data;
    foreach (slots[i]) begin
      base_owner[longint'(leaf_base_of(slots[i]))] = slots[i];
      ids.push_back(ring_post(KIND_WRITE, table_address(slots[i], 1'b0), entries[i][31:0]));
      push_table(slots[i], entries[i], 1'b0, 1'b0);
      ids.push_back(ring_post(KIND_WRITE, table_address(slots[i], 1'b1), entries[i][63:32]));
    end
    foreach (ids[i]) begin
      ring_wait(ids[i], 200000, status, data);
      if (status != RING_DONE) mismatch($sformatf("table write %0d answered with status %b", i, status));
    end
    foreach (slots[i]) answer_table(slots[i]);
  endtask

  task automatic write_entry(int h, logic [63:0] entry);
    int slots [$];
    logic [63:0] entries [$];
    slots.push_back(h);
    entries.push_back(entry);
    write_entries(slots, entries);
  endtask

  task automatic map_devices(int slots [$], int max_event);
    logic [63:0] entries [$];
    int window;
    window = ring_window;
    ring_window = 4;
    foreach (slots[i]) entries.push_back(make_entry(slots[i], owner(slots[i]), max_event, 1'b1));
    write_entries(slots, entries);
    ring_window = window;
  endtask

  task automatic map_device(int h, int max_event);
    int slots [$];
    slots.push_back(h);
    map_devices(slots, max_event);
  endtask

  longint command_word_cycle = 0;

  task automatic send_command(int h, logic [1:0] op);
    logic [63:0] entry;
    logic [31:0] ignored;
    logic [1:0] status;
    int id;
    if (op == COMMAND_REMOVE) begin
      entry = entry_now(h);
      entry[0] = 1'b0;
      push_table(h, entry, 1'b1, 1'b0);
    end
    id = ring_post(KIND_WRITE, slice_register(h & 7, REG_COMMAND), {22'd0, op, 1'b0, h[9:3]});
    ring_wait(id, 6000, status, ignored);
    command_word_cycle = ring_sent_cycle.exists(id) ? ring_sent_cycle[id] : cycle;
    if (status != RING_DONE) mismatch($sformatf("command %b for slot %0d answered with status %b", op, h, status));
    if (op == COMMAND_REMOVE) answer_table(h);
    leaf_floor[h] = cycle;
  endtask

  int scrub_worst = 0;
  int scrub_samples = 0;

  // SCRUB_LENGTH counts from the command's arrival in the slice, 3 cycles after the request FIFO's
  // pop. The time from ring_in to the pop cannot be seen at the pins.
  task automatic note_scrub_length(int slice, string what);
    logic [31:0] length;
    register_read(slice_register(slice, REG_SCRUB_LENGTH), length);
    scrub_samples++;
    if (int'(length[15:0]) + 3 > scrub_worst) scrub_worst = int'(length[15:0]) + 3;
    $display("NOTE %s: SCRUB_LENGTH of slice %0d reads %0d", what, slice, length[15:0]);
    if (length[31:16] != 16'd0) mismatch($sformatf("SCRUB_LENGTH bits [31:16] read %h", length[31:16]));
    if (length[15:0] > 16'd263) mismatch($sformatf("%s: SCRUB_LENGTH %0d exceeds the 263 cycles from arrival in the slice", what, length[15:0]));
    if (length[15:0] < 16'd256) mismatch($sformatf("%s: SCRUB_LENGTH %0d is shorter than a walk over 256 sets", what, length[15:0]));
  endtask

  task automatic wait_walk(int slice, int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_read(slice_register(slice, REG_SCRUB_STATUS), status);
      polls++;
    end while (status[4:0] != 5'd0 && polls < limit);
    if (status[4:0] != 5'd0) mismatch($sformatf("walk of slice %0d still holds %0d commands", slice, status[4:0]));
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit busy();
    return ing_queue0.size() > 0 || ing_queue1.size() > 0 || ing_have != 2'b00 || outstanding.size() > 0;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (busy() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (busy()) begin
      int shown;
      shown = 0;
      mismatch($sformatf("%0d messages still without a result after %0d cycles (%0d queued)", outstanding.size(), limit, queued(0) + queued(1)));
      foreach (outstanding[t]) begin
        if (shown < 8) $display("NOTE waiting: %s", record_text(outstanding[t]));
        shown++;
      end
    end
  endtask

  task automatic wait_result(logic [15:0] tag, int limit);
    int waited;
    waited = 0;
    while (!result_cycle.exists(int'(tag)) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!result_cycle.exists(int'(tag))) mismatch($sformatf("no result for tag %h after %0d cycles", tag, limit));
  endtask

  function automatic bit delivered_value(logic [15:0] tag, logic [47:0] payload);
    return result_cycle.exists(int'(tag)) && result_delivered[int'(tag)] && result_word[int'(tag)][47:0] == payload;
  endfunction

  task automatic expect_status(logic [15:0] tag, logic [2:0] status, string what);
    if (!result_cycle.exists(int'(tag))) mismatch($sformatf("%s: no result for tag %h", what, tag));
    else if (result_delivered[int'(tag)]) mismatch($sformatf("%s: tag %h delivered %h, expected completion status %0d", what, tag, result_word[int'(tag)], status));
    else if (result_word[int'(tag)][34:32] != status) mismatch($sformatf("%s: tag %h completed with status %0d, expected %0d", what, tag, result_word[int'(tag)][34:32], status));
  endtask

  task automatic expect_delivery(logic [15:0] tag, longint address, string what);
    logic [63:0] leaf;
    leaf = leaf_now(address);
    if (!result_cycle.exists(int'(tag))) mismatch($sformatf("%s: no result for tag %h", what, tag));
    else if (!result_delivered[int'(tag)]) mismatch($sformatf("%s: tag %h completed with status %0d, expected a delivery", what, tag, result_word[int'(tag)][34:32]));
    else if (result_word[int'(tag)][47:0] != leaf[47:0]) mismatch($sformatf("%s: tag %h delivered payload %h, expected the current leaf %h", what, tag, result_word[int'(tag)][47:0], leaf[47:0]));
  endtask

  task automatic expect_reads(longint sector, int count, string what);
    if (reads_of(sector) != count) mismatch($sformatf("%s: %0d reads of sector %h, expected %0d", what, reads_of(sector), sector, count));
  endtask

  // Requests that the next reads of a sector answer after a set latency or with a set response.
  function automatic void plan_latency(longint sector, int latency);
    sector_latency[sector].push_back(latency);
  endfunction

  function automatic void plan_response(longint sector, logic [1:0] resp, bit last);
    response_t response;
    response.resp = resp;
    response.last = last;
    sector_response[sector].push_back(response);
  endfunction

  // Raise the leaf floor of every outstanding message of a slot, for messages that must read their
  // leaf again after a command.
  function automatic void raise_floor(int h, longint floor);
    foreach (outstanding[t]) begin
      if (int'(requester_hash(outstanding[t].requester)) == h && outstanding[t].floor < floor) outstanding[t].floor = floor;
    end
  endfunction

  // Warm a device's sectors one message per sector, so that each sector is read once.
  task automatic warm(int slots [$], int events);
    for (int e = 0; e < events; e += 4) begin
      foreach (slots[i]) void'(send(i % 2, slots[i], e));
    end
    drain(20000);
  endtask

  // RESETS
  task automatic core_reset_fall();
    core_rst_n = 1'b0;
    dlv_stalled = 2'b00;
    cpl_stalled = 2'b00;
    ar_stalled = 1'b0;
    dropped_by_reset += outstanding.size();
    foreach (outstanding[t]) tag_busy.delete(t);
    outstanding.delete();
    memory_reads.delete();
    id_busy.delete();
    beat_on = 1'b0;
    axi_rvalid = 1'b0;
    rready_seen = 1'b0;
    foreach (table_history[h]) begin
      push_table(h, entry_now(h), 1'b0, 1'b0);
      answer_table(h);
      leaf_floor[h] = cycle;
    end
  endtask

  task automatic ring_reset_fall();
    ring_rst_n = 1'b0;
    ring_out_stalled = 1'b0;
    foreach (ring_pending[i]) ring_lost[ring_pending[i].id] = 1'b1;
    ring_pending.delete();
    ring_pass.delete();
    ring_rx_second = 1'b0;
    ring_hold = 1'b1;
    if (ring_tx_busy) begin
      if (ring_tx_packet.for_hub) ring_lost[ring_tx_packet.id] = 1'b1;
      ring_tx_busy = 1'b0;
      ring_tx_second = 1'b0;
    end
    ring_in_valid = 1'b0;
  endtask

  task automatic start_run();
    wait_cycles(24);
    @(posedge core_clk);
    #0.3;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    begin
      int waited;
      waited = 0;
      while (ing_ready != 2'b11 && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (ing_ready != 2'b11) mismatch("ing ready never rose after reset");
    end
    reset_checks = 1'b1;
  endtask

  task automatic finish_run(string reason);
    if (!table_order_checked) check_table_order();
    $display("NOTE %s: %0d messages accepted, %0d results, %0d reads, %0d beats, %0d ring packets passed, %0d dropped by resets",
             test_name, accepted_total, results, ar_total, beats_total, pass_total, dropped_by_reset);
    $display("FIGURE cycles %0d", cycle);
    if (reason != "") begin
      $display("BENCH FAIL %s", reason);
    end else if (mismatches != 0) begin
      $display("BENCH FAIL %0d mismatches, first: %s", mismatches, first_mismatch);
    end else if (results == 0) begin
      $display("BENCH FAIL no result was checked");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int slots [$];
    longint start_count;
    longint start_cycle;
    real rate;
    for (int s = 0; s < 8; s++) for (int d = 0; d < 10; d++) slots.push_back(slot(s, d * 11 + s));
    map_devices(slots, 7);
    warm(slots, 8);
    foreach (slots[i]) for (int e = 0; e < 8; e++) generator_keys.push_back('{slots[i], e, owner_variant(slots[i])});
    forbid_reads = 1'b1;
    expect_hits = 1'b1;
    generator_on = 2'b11;
    wait_cycles(64);
    start_count = accepted_total;
    start_cycle = cycle;
    wait_cycles(1600);
    rate = real'(accepted_total - start_count) / real'(cycle - start_cycle);
    generator_on = 2'b00;
    drain(4000);
    forbid_reads = 1'b0;
    expect_hits = 1'b0;
    $display("FIGURE hit_msgs_per_cycle %.3f", rate);
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    int slots [$];
    logic [15:0] tag;
    for (int s = 0; s < 8; s++) begin
      slots.push_back(slot(s, 3 + s));
      slots.push_back(slot(s, 90 - s));
    end
    map_devices(slots, 7);
    warm(slots, 8);
    forbid_reads = 1'b1;
    expect_hits = 1'b1;
    time_hits = 1'b1;
    for (int i = 0; i < 96; i++) begin
      tag = send(i % 2, slots[random_below(slots.size())], random_below(8));
      wait_result(tag, 200);
      wait_cycles(random_range(1, 4));
    end
    time_hits = 1'b0;
    forbid_reads = 1'b0;
    expect_hits = 1'b0;
    $display("FIGURE hit_latency_cycles %0d", latency_worst);
    if (latency_samples == 0) mismatch("no hit latency was measured");
    if (latency_worst > 10) mismatch($sformatf("worst hit latency %0d cycles exceeds 10", latency_worst));
  endtask

  // TEST: MISSES
  task automatic test_misses();
    int p;
    int q;
    int slots [$];
    int sweep [$];
    logic [15:0] tag;
    int gp;
    int gq;
    int event_q;
    longint s1;

    // partial eviction and refetch
    p = slot(5, 20);
    q = slot(5, 45);
    map_device(p, 1023);
    map_device(q, 1023);
    gp = 20;
    gq = 45;
    event_q = ((gp ^ gq) & 63) << 2;
    s1 = sector_of(p, 0);
    for (int k = 0; k < 2; k++) set_leaf(leaf_address(q, event_q + k), 64'h0000_1111_2222_3333);
    for (int i = 0; i < 4; i++) begin
      tag = send(0, p, 256 * i);
      wait_result(tag, 400);
    end
    tag = send(1, q, event_q + 2);
    wait_result(tag, 400);
    tag = send(1, q, event_q + 0);
    wait_result(tag, 400);
    expect_status(tag, STATUS_NOT_PRESENT, "absent leaf next to present ones");
    wait_cycles(10);
    tag = send(0, p, 1);
    wait_result(tag, 400);
    expect_reads(s1, 1, "sector entry 1 kept after a partial eviction");
    tag = send(0, p, 2);
    wait_result(tag, 400);
    expect_reads(s1, 2, "sector entry 2 refetched after a partial eviction");
    tag = send(1, p, 3);
    wait_result(tag, 400);
    expect_reads(s1, 2, "sector entry 3 installed by the refetch");
    drain(2000);

    // fill race sweep
    for (int s = 0; s < 8; s++) slots.push_back(slot(s, 60 + s));
    map_devices(slots, 1023);
    for (int latency = 1; latency <= 40; latency++) sweep.push_back(latency);
    sweep.push_back(64);
    sweep.push_back(150);
    sweep.push_back(400);
    foreach (sweep[i]) begin
      int h;
      int group;
      longint sector;
      h = slots[i % 8];
      group = 8 + i;
      sector = sector_of(h, 4 * group);
      plan_latency(sector, sweep[i]);
      for (int c = 0; c < sweep[i] + 24; c++) begin
        if (c < 24 || c > sweep[i] - 12 || c % 16 == 0) void'(send(c % 2, h, 4 * group + (c % 4)));
        wait_cycles(1);
      end
      drain(4000);
      if (reads_of(sector) > 1) $display("NOTE misses: latency %0d read one sector %0d times", sweep[i], reads_of(sector));
    end

    // two events of one sector in one cycle
    begin
      longint sector;
      sector = sector_of(slots[3], 4 * 100);
      plan_latency(sector, 30);
      void'(send(0, slots[3], 4 * 100));
      void'(send(1, slots[3], 4 * 100 + 1));
      drain(400);
      expect_reads(sector, 1, "two events of one sector in one cycle");
    end

    // per device order across sectors of different latency
    for (int round = 0; round < 6; round++) begin
      int h;
      h = slots[round];
      plan_latency(sector_of(h, 4 * (120 + round)), 90);
      plan_latency(sector_of(h, 4 * (130 + round)), 2);
      plan_latency(sector_of(h, 4 * (140 + round)), 45);
      void'(send(0, h, 4 * (120 + round)));
      void'(send(0, h, 4 * (130 + round)));
      void'(send(1, h, 4 * (140 + round)));
      void'(send(0, h, 4 * (120 + round) + 1));
      void'(send(1, h, 4 * (130 + round) + 2));
      void'(send(0, h, 4 * (140 + round) + 3));
      void'(send(1, h, 4 * 8 + round));
      void'(send(0, h, 4 * (120 + round) + 2));
    end
    drain(2000);

    // out of order beats over all slices
    latency_low = 1;
    latency_high = 60;
    beat_random_order = 1'b1;
    foreach (slots[i]) for (int e = 0; e < 256; e++) generator_keys.push_back('{slots[i], 512 + e, owner_variant(slots[i])});
    ing_gap_percent = 30;
    generator_on = 2'b11;
    wait_cycles(1500);
    generator_on = 2'b00;
    drain(6000);
    ing_gap_percent = 0;

    // 64 devices of 16 events fill the 1,024 lines of slice 7 exactly, so a warm cache hits
    begin
      int full [$];
      latency_low = 4;
      latency_high = 12;
      fresh_core();
      for (int d = 0; d < 64; d++) full.push_back(slot(7, d));
      map_devices(full, 15);
      warm(full, 16);
      forbid_reads = 1'b1;
      expect_hits = 1'b1;
      foreach (full[i]) for (int e = 0; e < 16; e++) void'(send(e % 2, full[i], e));
      drain(4000);
      forbid_reads = 1'b0;
      expect_hits = 1'b0;

      // a walk clears its own device's lines, not those of a device whose command has ended
      send_command(full[5], COMMAND_INVALIDATE);
      wait_walk(7, 100);
      for (int e = 0; e < 16; e += 4) void'(send(e % 8 / 4, full[5], e));
      drain(1000);
      send_command(full[40], COMMAND_INVALIDATE);
      wait_walk(7, 100);
      forbid_reads = 1'b1;
      expect_hits = 1'b1;
      foreach (full[i]) if (i != 40) for (int e = 0; e < 16; e++) void'(send(e % 2, full[i], e));
      drain(4000);
      forbid_reads = 1'b0;
      expect_hits = 1'b0;
    end

    // beat swept over the second message of its sector (DR-1)
    begin
      int d;
      int reread;
      d = slot(2, 77);
      map_device(d, 1023);
      reread = 0;
      for (int offset = 8; offset < 36; offset++) begin
        longint sector;
        logic [15:0] tags [2];
        sector = sector_of(d, 4 * (8 + offset));
        plan_latency(sector, 16);
        tags[0] = send(0, d, 4 * (8 + offset));
        wait_cycles(offset);
        tags[1] = send(1, d, 4 * (8 + offset) + 1);
        drain(400);
        // A second message written to the pending queue in the cycle before the beat cannot join the
        // passing read and reads the sector again. Only one offset of the sweep may do so.
        if (reads_of(sector) == 2) reread++;
        else expect_reads(sector, 1, $sformatf("second message %0d cycles after the first", offset));
        for (int k = 0; k < 2; k++) expect_delivery(tags[k], leaf_address(d, 4 * (8 + offset) + k), "DR-1");
      end
      $display("NOTE misses: %0d offsets of the DR-1 sweep read the sector twice", reread);
      if (reread > 1) mismatch($sformatf("%0d offsets of the DR-1 sweep read the sector twice, at most one may", reread));
    end

    // rotation of an install that writes one line
    // Sector base 55 of device index 5 uses sets 220 to 223. Only entry 3 of the second sector
    // is present, so the rotation is decided by set 223 alone.
    begin
      int r;
      longint first;
      logic [15:0] tag;
      fresh_core();
      r = slot(3, 5);
      map_device(r, 1023);
      first = sector_of(r, 200);
      for (int e = 456; e < 459; e++) set_leaf(leaf_address(r, e), {1'b0, 15'd0, 48'h0});
      tag = send(0, r, 200);
      wait_result(tag, 400);
      tag = send(0, r, 459);
      wait_result(tag, 400);
      expect_delivery(tag, leaf_address(r, 459), "single line install");
      for (int e = 200; e < 204; e++) begin
        tag = send(e % 2, r, e);
        wait_result(tag, 400);
      end
      expect_reads(first, 1, "install of one line moved to the way that overwrites nothing");
    end

    // limit kept with the read record, for the read of pending entry 4
    begin
      int filler;
      int m;
      longint sector;
      logic [15:0] tag;
      filler = slot(6, 30);
      m = slot(6, 31);
      map_device(filler, 1023);
      map_device(m, 1);
      for (int k = 0; k < 4; k++) begin
        plan_latency(sector_of(filler, 64 + 4 * k), 300);
        void'(send(0, filler, 64 + 4 * k));
      end
      wait_cycles(20);
      sector = sector_of(m, 0);
      tag = send(1, m, 0);
      wait_result(tag, 400);
      write_entry(m, make_entry(m, owner(m), 3, 1'b1));
      tag = send(1, m, 2);
      wait_result(tag, 400);
      expect_delivery(tag, leaf_address(m, 2), "event above the old limit");
      expect_reads(sector, 2, "line above the limit of the read was not installed");
      drain(1000);
    end
  endtask

  // MESSAGES BEHIND A HELD STREAM
  function automatic bit was_accepted(logic [15:0] tag);
    return outstanding.exists(int'(tag)) || result_cycle.exists(int'(tag));
  endfunction

  function automatic string result_text(logic [15:0] tag);
    if (!result_cycle.exists(int'(tag))) return "no result";
    if (result_delivered[int'(tag)]) return $sformatf("delivered in cycle %0d", result_cycle[int'(tag)]);
    return $sformatf("status %0d in cycle %0d", result_word[int'(tag)][34:32], result_cycle[int'(tag)]);
  endfunction

  task automatic wait_accepted(logic [15:0] tag, int limit);
    int waited;
    waited = 0;
    while (!was_accepted(tag) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  // Slice 4 is kept busy by the walk of another device's invalidate (form 0) or by eight misses
  // of W whose reads memory holds (form 1). Stream 1 uses up slice 4's credits and holds one more
  // message of W at its head, so message A of X (slice 1) waits in stream 1's skid entry while
  // X's younger message B arrives on stream 0. X is hot-removed before slice 4 frees.
  task automatic held_stream_order(int form);
    int w;
    int v;
    int x;
    int slots [$];
    int warmed [$];
    logic [15:0] older;
    logic [15:0] younger;
    logic [15:0] tag;
    int fed;
    int waited;
    w = slot(4, 20 + form);
    v = slot(4, 30 + form);
    x = slot(1, 40 + form);
    slots = {w, v, x};
    map_devices(slots, 127);
    warmed = {w, x};
    warm(warmed, 8);

    // slice 4 busy
    if (form == 0) begin
      send_command(v, COMMAND_INVALIDATE);
    end else begin
      for (int m = 0; m < PQ_DEPTH; m++) begin
        plan_latency(sector_of(w, 64 + 4 * m), 900);
        void'(send(1, w, 64 + 4 * m));
      end
      waited = 0;
      while (reads_waiting(4) < PQ_DEPTH && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
      if (reads_waiting(4) != PQ_DEPTH) mismatch($sformatf("held stream, form %0d: %0d reads of slice 4 held, expected %0d", form, reads_waiting(4), PQ_DEPTH));
    end

    // W held at stream 1's head, A behind it in the skid entry
    // Each message of W is followed by an A. While W still finds a credit of slice 4, that A
    // follows it to slice 1 and the pair is sent again. Once W waits at the head, A stays in
    // the skid entry and ing1_ready is low.
    fed = 0;
    do begin
      tag = send(1, w, fed % 8);
      fed++;
      wait_accepted(tag, 20);
      wait_cycles(2);
      older = send(1, x, 3);
      wait_accepted(older, 20);
      wait_cycles(4);
    end while (ing_ready[1] && fed < 24);
    if (ing_ready[1]) mismatch($sformatf("held stream, form %0d: ing1_ready still high after %0d messages of W, each followed by A", form, fed));

    // the younger B on stream 0
    younger = send(0, x, 3);
    wait_accepted(younger, 20);
    if (!was_accepted(older) || !was_accepted(younger) || ing_ready[1])
      mismatch($sformatf("held stream, form %0d: A accepted %0b, B accepted %0b, ing1_ready %0b; the case is not reached",
                         form, was_accepted(older), was_accepted(younger), ing_ready[1]));
    wait_cycles(20);
    send_command(x, COMMAND_REMOVE);
    if (result_cycle.exists(int'(older))) mismatch($sformatf("held stream, form %0d: A left before the hot-remove was answered; the case is not reached", form));

    // slice 4 frees, then A and B reach slice 1
    drain(3000);
    $display("NOTE order: held stream, form %0d, %0d messages of W on stream 1, A accepted in cycle %0d and %s, B accepted in cycle %0d and %s",
             form, fed, accept_cycle_of[int'(older)], result_text(older), accept_cycle_of[int'(younger)], result_text(younger));
    if (result_cycle.exists(int'(older)) && result_cycle.exists(int'(younger))) begin
      bit older_removed;
      bit younger_removed;
      older_removed = !result_delivered[int'(older)] && result_word[int'(older)][34:32] == STATUS_REMOVED;
      younger_removed = !result_delivered[int'(younger)] && result_word[int'(younger)][34:32] == STATUS_REMOVED;
      if (older_removed && !younger_removed)
        mismatch($sformatf("held stream, form %0d: A of slot %0d (stream 1, accepted in cycle %0d) got REMOVED in cycle %0d, the younger B (stream 0, accepted in cycle %0d) was %s",
                           form, x, accept_cycle_of[int'(older)], result_cycle[int'(older)], accept_cycle_of[int'(younger)], result_text(younger)));
      else if (older_removed != younger_removed || (!older_removed && !(result_delivered[int'(older)] && result_delivered[int'(younger)])))
        mismatch($sformatf("held stream, form %0d: A %s and B %s, expected both delivered or both REMOVED", form, result_text(older), result_text(younger)));
    end
    wait_walk(1, 100);
    wait_walk(4, 100);
    write_entry(x, make_entry(x, owner(x), 127, 1'b1));
  endtask

  // TEST: ORDER
  task automatic test_order();
    int x;
    int y;
    int z;
    int slots [$];
    logic [15:0] older;
    logic [15:0] younger;
    x = slot(2, 17);
    y = slot(3, 29);
    z = slot(6, 51);
    slots.push_back(x);
    slots.push_back(y);
    slots.push_back(z);
    map_devices(slots, 63);
    warm(slots, 16);

    // one bus stalled under traffic of one device on both streams
    latency_low = 10;
    latency_high = 60;
    for (int round = 0; round < 2; round++) begin
      dlv_hold[round] = 1'b1;
      for (int i = 0; i < 120; i++) begin
        int stream;
        stream = random_below(2);
        void'(send(stream, x, (random_below(3) == 0) ? 16 + random_below(48) : random_below(16)));
        if (i % 2 == 1) wait_cycles(1);
      end
      wait_cycles(40);
      dlv_hold[round] = 1'b0;
      drain(4000);
      wait_cycles(20);
    end

    // a hit behind the other stream's miss waits for the beat
    plan_latency(sector_of(y, 32), 60);
    older = send(0, y, 32);
    wait_cycles(3);
    younger = send(1, y, 1);
    drain(600);
    if (result_cycle.exists(int'(younger)) && beat_cycle.exists(sector_of(y, 32)) && result_cycle[int'(younger)] <= beat_cycle[sector_of(y, 32)])
      mismatch($sformatf("stream 1 hit delivered in cycle %0d before the beat of the older stream 0 miss in cycle %0d",
                         result_cycle[int'(younger)], beat_cycle[sector_of(y, 32)]));

    // both streams in one cycle: stream 0 is older
    plan_latency(sector_of(z, 36), 60);
    older = send(0, z, 2);
    younger = send(1, z, 36);
    drain(600);
    if (accept_cycle_of[int'(older)] != accept_cycle_of[int'(younger)]) $display("NOTE order: the pair was accepted in cycles %0d and %0d", accept_cycle_of[int'(older)], accept_cycle_of[int'(younger)]);
    else if (result_cycle[int'(older)] >= beat_cycle[sector_of(z, 36)]) mismatch("stream 0 hit waited behind a stream 1 miss accepted in the same cycle");
    plan_latency(sector_of(z, 40), 60);
    older = send(0, z, 40);
    younger = send(1, z, 3);
    drain(600);
    if (accept_cycle_of[int'(older)] != accept_cycle_of[int'(younger)]) $display("NOTE order: the pair was accepted in cycles %0d and %0d", accept_cycle_of[int'(older)], accept_cycle_of[int'(younger)]);
    else if (result_cycle[int'(younger)] <= beat_cycle[sector_of(z, 40)]) mismatch("stream 1 hit passed a stream 0 miss of its device accepted in the same cycle");

    // completions and deliveries of one device keep order per bus
    cpl_hold = 2'b01;
    for (int i = 0; i < 40; i++) begin
      void'(send(i % 2, x, random_below(3) == 0 ? 100 + i : random_below(16)));
      if (i % 4 == 0) void'(send_raw(i % 2, stranger(x), 1));
    end
    wait_cycles(50);
    cpl_hold = 2'b00;
    drain(2000);

    // a device's messages on both streams, stream 1 held for a busy slice
    latency_low = 4;
    latency_high = 12;
    for (int form = 0; form < 2; form++) held_stream_order(form);
  endtask

  // TEST: HOT-REMOVE
  task automatic test_hotremove();
    int a;
    int b;
    int c0;
    int c1;
    int probe;
    int victim;
    int slots [$];
    longint walk_start;
    longint resume;
    longint last_delivery;
    longint first_answer;
    logic [31:0] status;

    a = slot(7, 10);
    b = slot(7, 11);
    c0 = slot(7, 12);
    c1 = slot(7, 13);
    probe = slot(7, 14);
    victim = slot(7, 15);
    slots = {a, b, c0, c1, probe, victim};
    map_devices(slots, 255);
    begin
      int probes [$];
      probes.push_back(probe);
      warm(probes, 8);
    end

    // every pending entry waiting on a read, one more miss at the input
    latency_low = 1500;
    latency_high = 1600;
    dlv_hold[0] = 1'b1;
    for (int m = 0; m < PQ_DEPTH; m++) void'(send(0, slots[m % 4], 16 * (m / 4) + 8));
    begin
      int waited;
      waited = 0;
      while (reads_waiting(7) < PQ_DEPTH && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      if (reads_waiting(7) != PQ_DEPTH) mismatch($sformatf("%0d reads outstanding for slice 7, expected all %0d pending entries", reads_waiting(7), PQ_DEPTH));
    end
    latency_low = 4;
    latency_high = 12;
    void'(send(0, c1, 200));
    for (int i = 0; i < 12; i++) void'(send(1, probe, i % 8));
    for (int i = 0; i < 6; i++) void'(send(0, a, 4 + i % 4));
    wait_cycles(30);
    renew_leaves(a, 0, 64);

    // first removal with delivery stalled, second during the walk
    send_command(a, COMMAND_REMOVE);
    first_answer = cycle;
    for (int i = 0; i < 4; i++) void'(send(1, a, 8 + i));
    send_command(b, COMMAND_REMOVE);
    if (cycle - first_answer > 200) mismatch($sformatf("second removal answered %0d cycles after the first; it did not meet the walk", cycle - first_answer));
    register_read(slice_register(7, REG_SCRUB_STATUS), status);
    if (status[4:0] != 5'd2 && status[4:0] != 5'd1) mismatch($sformatf("SCRUB_STATUS %0d with two removals in the walk", status[4:0]));
    begin
      int polls;
      polls = 0;
      do begin
        register_read(slice_register(7, REG_SCRUB_STATUS), status);
        polls++;
      end while (status[4:0] == 5'd2 && polls < 200);
      if (status[4:0] == 5'd1) note_scrub_length(7, "first removal");
    end
    wait_walk(7, 200);
    note_scrub_length(7, "second removal");
    expect_register(table_address(a, 1'b0), 32'h1, 32'h0, "removed device's enable");

    // re-enable before the stale beats return
    if (reads_waiting(7) == 0) mismatch("the stale beats returned before the re-enable; the case is not reached");
    write_entry(a, make_entry(a, owner(a), 255, 1'b1));
    for (int i = 0; i < 8; i++) void'(send(1, a, 8 + i));
    dlv_hold[0] = 1'b0;
    drain(6000);
    for (int i = 0; i < 8; i++) void'(send(i % 2, a, 4 * i + 1));
    for (int i = 0; i < 4; i++) void'(send(i % 2, b, i));
    drain(3000);
    write_entry(b, make_entry(b, owner(b), 255, 1'b1));
    for (int i = 0; i < 4; i++) void'(send(i % 2, b, 8 + i));
    drain(3000);

    // walk length seen from the pins: lookups of the slice stop for the walk
    generator_keys.delete();
    for (int e = 0; e < 8; e++) generator_keys.push_back('{probe, e, owner_variant(probe)});
    generator_on = 2'b10;
    wait_cycles(100);
    send_command(victim, COMMAND_INVALIDATE);
    walk_start = command_word_cycle;
    last_delivery = cycle;
    resume = 0;
    begin
      longint seen;
      seen = results_by_bus[3];
      while (resume == 0 && cycle < walk_start + 1000) begin
        wait_cycles(1);
        if (results_by_bus[3] != seen) begin
          if (cycle - last_delivery > 100) resume = cycle;
          last_delivery = cycle;
          seen = results_by_bus[3];
        end
      end
    end
    generator_on = 2'b00;
    drain(2000);
    wait_walk(7, 200);
    begin
      logic [31:0] length;
      register_read(slice_register(7, REG_SCRUB_LENGTH), length);
      note_scrub_length(7, "invalidate under probes");
      if (resume == 0) mismatch("probe deliveries never stopped and resumed around the walk");
      else begin
        $display("NOTE hotremove: %0d cycles from the command's last ring word to the first delivery after the walk", resume - walk_start);
        if (resume - walk_start > 320) mismatch($sformatf("walk bound from the pins: %0d cycles from the command word to resumed deliveries", resume - walk_start));
        if (resume - walk_start < longint'(length[15:0])) mismatch($sformatf("deliveries resumed %0d cycles after the command word, before the SCRUB_LENGTH of %0d", resume - walk_start, length[15:0]));
      end
    end

    // stale beat after a removal and a re-enable (DR-3, re-enable form)
    begin
      int d;
      longint sector;
      logic [15:0] absent;
      logic [15:0] tag;
      d = slot(6, 21);
      map_device(d, 127);
      sector = sector_of(d, 12);
      set_leaf(leaf_address(d, 12), {1'b0, 15'd0, 48'h0});
      plan_latency(sector, 900);
      absent = send(0, d, 12);
      wait_cycles(30);
      renew_leaves(d, 13, 1);
      send_command(d, COMMAND_REMOVE);
      wait_walk(6, 100);
      write_entry(d, make_entry(d, owner(d), 127, 1'b1));
      wait_result(absent, 400);
      expect_status(absent, STATUS_REMOVED, "DR-3 waiting miss of a removed device");
      if (beat_cycle.exists(sector)) mismatch("DR-3: the old beat returned before the re-enable; the case is not reached");
      while (!beat_cycle.exists(sector) && reads_waiting(6) > 0) wait_cycles(10);
      wait_cycles(20);
      tag = send(1, d, 13);
      wait_result(tag, 400);
      expect_delivery(tag, leaf_address(d, 13), "DR-3 after a re-enable and the old beat");
      expect_reads(sector, 2, "DR-3 the old beat installed nothing");
    end

    $display("FIGURE scrub_cycles %0d", scrub_worst);
    if (scrub_samples == 0) mismatch("no SCRUB_LENGTH was read");
  endtask

  // CACHE SWEEP
  function automatic int cache_set(int h, int event_id);
    logic [6:0] index;
    logic [5:0] spread;
    index = h[9:3];
    spread = index[5:0] ^ {index[6], 5'b00000};
    return int'({event_id[7:2] ^ spread, event_id[1:0]});
  endfunction

  // One device per slice with all 1,024 events fills every line of an empty cache. After the
  // invalidate the leaves are absent, so each key must complete with NOT_PRESENT from a new read.
  // The absent leaves also keep the reads from installing a copy that a later key of the sector
  // would hit in a lower way than its old line.
  task automatic sweep_cache(int slices [$]);
    int slots [$];
    logic [15:0] tags [$];
    int refetched;

    foreach (slices[i]) slots.push_back(slot(slices[i], 120 + slices[i]));
    map_devices(slots, 1023);
    warm(slots, 1024);

    // every line holds its own key
    forbid_reads = 1'b1;
    expect_hits = 1'b1;
    for (int e = 0; e < 1024; e++) foreach (slots[i]) void'(send((i + e / 4) % 2, slots[i], e));
    drain(20000);
    forbid_reads = 1'b0;
    expect_hits = 1'b0;

    // absent leaves, then the invalidate
    foreach (slots[i]) for (int e = 0; e < 1024; e++) set_leaf(leaf_address(slots[i], e), {1'b0, 15'd0, 48'h0});
    foreach (slots[i]) send_command(slots[i], COMMAND_INVALIDATE);
    foreach (slices[i]) wait_walk(slices[i], 100);

    // every key misses
    for (int e = 0; e < 1024; e++) foreach (slots[i]) tags.push_back(send((i + e / 4) % 2, slots[i], e));
    drain(40000);
    foreach (tags[k]) begin
      int h;
      int e;
      h = slots[k % slots.size()];
      e = k / slots.size();
      if (!result_cycle.exists(int'(tags[k])) || result_delivered[int'(tags[k])] || result_word[int'(tags[k])][34:32] != STATUS_NOT_PRESENT)
        mismatch($sformatf("sweep: slice %0d set %0d, event %0d of slot %0d was not read again after the invalidate", h & 7, cache_set(h, e), e, h));
    end
    refetched = 0;
    foreach (slots[i]) begin
      for (int e = 0; e < 1024; e += 4) begin
        if (reads_of(sector_of(slots[i], e)) >= 2) refetched++;
        else mismatch($sformatf("sweep: sector of event %0d of slot %0d not read after the invalidate", e, slots[i]));
      end
    end
    $display("NOTE invalidate: %0d lines of %0d slices filled and cleared, %0d sectors read again", 1024 * slots.size(), slots.size(), refetched);
  endtask

  // TEST: INVALIDATE
  task automatic test_invalidate();
    int x;
    int y;
    int z;
    int slots [$];
    logic [15:0] first;
    logic [15:0] held;
    logic [15:0] tag;
    longint sector;
    x = slot(1, 33);
    y = slot(4, 66);
    z = slot(6, 99);
    slots = {x, y, z};
    map_devices(slots, 127);
    warm(slots, 16);

    // a read in flight, its stale beat late
    sector = sector_of(x, 64);
    plan_latency(sector, 300);
    plan_latency(sector, 20);
    first = send(0, x, 64);
    wait_cycles(40);
    expect_reads(sector, 1, "miss before the invalidate");
    renew_leaves(x, 64, 4);
    raise_floor(x, cycle);
    send_command(x, COMMAND_INVALIDATE);
    wait_result(first, 500);
    expect_delivery(first, leaf_address(x, 64), "waiting miss after an invalidate");
    expect_reads(sector, 2, "waiting miss reads again after an invalidate");
    wait_walk(1, 100);
    wait_cycles(300);
    for (int e = 64; e < 68; e++) begin
      tag = send(e % 2, x, e);
      wait_result(tag, 400);
      expect_delivery(tag, leaf_address(x, e), "after the stale beat");
    end

    // a held payload behind a long miss
    sector = sector_of(y, 80);
    plan_latency(sector, 400);
    first = send(0, y, 80);
    wait_cycles(20);
    held = send(0, y, 5);
    wait_cycles(30);
    if (result_cycle.exists(int'(held))) mismatch("the hit behind a waiting miss of its device left first");
    renew_leaves(y, 0, 16);
    renew_leaves(y, 80, 4);
    raise_floor(y, cycle);
    send_command(y, COMMAND_INVALIDATE);
    wait_result(held, 1200);
    expect_delivery(first, leaf_address(y, 80), "long miss across an invalidate");
    expect_delivery(held, leaf_address(y, 5), "held payload across an invalidate");
    wait_walk(4, 100);

    // held payloads behind long misses in every slice
    begin
      int holders [$];
      logic [15:0] firsts [$];
      logic [15:0] helds [$];
      logic [15:0] limits [$];
      logic [15:0] foreigns [$];
      for (int s = 0; s < 8; s++) holders.push_back(slot(s, 70 + s));
      map_devices(holders, 127);
      warm(holders, 56);
      foreach (holders[i]) begin
        plan_latency(sector_of(holders[i], 96), 1000);
        firsts.push_back(send(i % 2, holders[i], 96));
      end
      wait_cycles(20);
      for (int k = 0; k < 12; k++) foreach (holders[i]) helds.push_back(send((i + k) % 2, holders[i], 5 * k));
      foreach (holders[i]) begin
        limits.push_back(send(i % 2, holders[i], 200));
        foreigns.push_back(send_raw(i % 2, stranger(holders[i]), 3));
      end
      wait_cycles(60);
      foreach (holders[i]) begin
        for (int k = 0; k < 12; k++) if (result_cycle.exists(int'(helds[8 * k + i]))) mismatch($sformatf("slice %0d: a hit behind a waiting miss of its device left first", i));
        if (beat_cycle.exists(sector_of(holders[i], 96))) mismatch($sformatf("slice %0d: the long miss returned before the invalidate; the case is not reached", i));
        renew_leaves(holders[i], 0, 56);
        renew_leaves(holders[i], 96, 4);
        raise_floor(holders[i], cycle);
        send_command(holders[i], COMMAND_INVALIDATE);
      end
      drain(3000);
      foreach (holders[i]) begin
        expect_delivery(firsts[i], leaf_address(holders[i], 96), $sformatf("slice %0d: long miss across an invalidate", i));
        for (int k = 0; k < 12; k++) expect_delivery(helds[8 * k + i], leaf_address(holders[i], 5 * k), $sformatf("slice %0d: held payload across an invalidate", i));
        expect_status(limits[i], STATUS_LIMIT, $sformatf("slice %0d: held LIMIT completion across an invalidate", i));
        expect_status(foreigns[i], STATUS_FOREIGN, $sformatf("slice %0d: held FOREIGN completion across an invalidate", i));
      end
      for (int s = 0; s < 8; s++) wait_walk(s, 100);
    end

    // leaf changed in memory under a cached line
    renew_leaves(z, 0, 16);
    for (int e = 0; e < 16; e++) void'(send(e % 2, z, e));
    drain(800);
    send_command(z, COMMAND_INVALIDATE);
    for (int e = 0; e < 16; e++) begin
      tag = send(e % 2, z, e);
      wait_result(tag, 800);
      expect_delivery(tag, leaf_address(z, e), "after an invalidate");
    end
    wait_walk(6, 100);

    // invalidate while the device streams
    generator_keys.delete();
    for (int e = 0; e < 16; e++) generator_keys.push_back('{y, e, owner_variant(y)});
    ing_gap_percent = 50;
    generator_on = 2'b11;
    wait_cycles(100);
    renew_leaves(y, 0, 16);
    send_command(y, COMMAND_INVALIDATE);
    wait_cycles(400);
    generator_on = 2'b00;
    ing_gap_percent = 0;
    drain(2000);

    // held NOT_PRESENT made present
    begin
      int n;
      logic [15:0] blocker;
      logic [15:0] absent;
      n = slot(2, 90);
      map_device(n, 127);
      set_leaf(leaf_address(n, 9), {1'b0, 15'd0, 48'h0});
      plan_latency(sector_of(n, 40), 500);
      blocker = send(0, n, 40);
      wait_cycles(10);
      absent = send(1, n, 9);
      wait_cycles(60);
      expect_reads(sector_of(n, 9), 1, "absent leaf read behind a long miss");
      if (result_cycle.exists(int'(absent))) mismatch("the NOT_PRESENT entry left ahead of the older miss of its device");
      set_leaf(leaf_address(n, 9), {1'b1, 15'd0, 48'h9A00_1234_5678});
      raise_floor(n, cycle);
      send_command(n, COMMAND_INVALIDATE);
      wait_result(absent, 1200);
      expect_delivery(blocker, leaf_address(n, 40), "long miss ahead of a held NOT_PRESENT");
      expect_delivery(absent, leaf_address(n, 9), "held NOT_PRESENT across an invalidate");
      expect_reads(sector_of(n, 9), 2, "held NOT_PRESENT reads its leaf again");
      wait_walk(2, 100);
    end

    // stale beat against a rewritten leaf (DR-3, install and join forms)
    begin
      int d;
      longint sector;
      logic [15:0] absent;
      logic [15:0] joiner;
      logic [15:0] tag;
      d = slot(3, 91);
      map_device(d, 127);
      sector = sector_of(d, 12);
      set_leaf(leaf_address(d, 12), {1'b0, 15'd0, 48'h0});
      plan_latency(sector, 1600);
      absent = send(0, d, 12);
      wait_cycles(30);
      expect_reads(sector, 1, "DR-3 first read");
      renew_leaves(d, 13, 1);
      raise_floor(d, cycle);
      send_command(d, COMMAND_INVALIDATE);
      wait_walk(3, 100);
      if (reads_waiting(3) == 0) mismatch("DR-3: the old beat returned before the second message; the case is not reached");
      joiner = send(1, d, 13);
      wait_result(absent, 2500);
      wait_result(joiner, 2500);
      expect_status(absent, STATUS_NOT_PRESENT, "DR-3 first message after the old beat");
      expect_delivery(joiner, leaf_address(d, 13), "DR-3 message after the invalidate");
      if (reads_of(sector) < 2) mismatch("DR-3: no read of the sector after the invalidate");
      while (reads_waiting(3) > 0) wait_cycles(10);
      for (int e = 12; e < 16; e++) begin
        tag = send(e % 2, d, e);
        wait_result(tag, 400);
      end
      expect_delivery(tag, leaf_address(d, 15), "DR-3 after the old beat");
    end

    // held errors of every pending entry across an invalidate
    // Entry 0 holds the long miss in the first round and an error in the second, so every
    // entry of slice 1 holds LIMIT, FOREIGN or READ_ERROR once when the command takes effect.
    begin
      int h;
      int other;
      logic [15:0] first;
      logic [15:0] tags [$];
      logic [2:0] codes [$];
      h = slot(1, 50);
      other = slot(1, 51);
      map_device(h, 127);
      map_device(other, 127);
      for (int round = 0; round < 2; round++) begin
        tags.delete();
        codes.delete();
        if (round == 0) begin
          plan_latency(sector_of(h, 100), 700);
          first = send(0, h, 100);
        end else begin
          logic [15:0] early;
          plan_latency(sector_of(other, 100), 30);
          early = send(0, other, 100);
          wait_cycles(2);
          plan_latency(sector_of(h, 104), 700);
          first = send(0, h, 104);
          wait_result(early, 400);
        end
        wait_cycles(12);
        for (int k = 1; k < 16; k++) begin
          int kind;
          kind = (k + round) % 3;
          if (kind == 0) begin
            tags.push_back(send(0, h, 200 + k));
            codes.push_back(STATUS_LIMIT);
          end else if (kind == 1) begin
            tags.push_back(send_raw(0, stranger(h), k));
            codes.push_back(STATUS_FOREIGN);
          end else begin
            plan_response(sector_of(h, 4 * k + 60 * round), RESP_SLVERR, 1'b1);
            plan_latency(sector_of(h, 4 * k + 60 * round), 5);
            tags.push_back(send(0, h, 4 * k + 60 * round));
            codes.push_back(STATUS_READ_ERROR);
          end
          if (round == 1 && k == 3) break;
        end
        wait_cycles(80);
        if (beat_cycle.exists(sector_of(h, 100 + 4 * round))) mismatch("the long miss returned before the invalidate; the case is not reached");
        foreach (tags[i]) if (result_cycle.exists(int'(tags[i]))) mismatch($sformatf("held error %0d left ahead of the older miss of its device", i));
        send_command(h, COMMAND_INVALIDATE);
        wait_result(first, 1500);
        drain(1000);
        expect_delivery(first, leaf_address(h, 100 + 4 * round), "long miss ahead of held errors");
        foreach (tags[i]) expect_status(tags[i], codes[i], $sformatf("held error %0d of round %0d across an invalidate", i, round));
        wait_walk(1, 100);
      end
    end

    // every line of every slice cleared
    // A core reset empties the cache first, because lines left by the cases above would take
    // ways from the sweep's device.
    begin
      int slices [$];
      fresh_core();
      for (int s = 0; s < 8; s++) slices.push_back(s);
      sweep_cache(slices);
    end
  endtask

  // TEST: ERRORS
  task automatic test_errors();
    int x;
    int w;
    int d;
    int f;
    int slots [$];
    logic [15:0] tag;
    longint sector;
    x = slot(0, 7);
    w = slot(3, 70);
    d = slot(5, 12);
    f = slot(2, 40);
    slots = {x, w, f};
    map_devices(slots, 7);
    write_entry(d, make_entry(d, owner(d), 7, 1'b0));
    write_entry(w, make_entry(w, owner(w), 1023, 1'b1));

    // limits
    tag = send(0, x, 7);
    wait_result(tag, 400);
    expect_delivery(tag, leaf_address(x, 7), "event at max_event");
    tag = send(1, x, 8);
    wait_result(tag, 400);
    expect_status(tag, STATUS_LIMIT, "event above max_event");
    tag = send(0, w, 1023);
    wait_result(tag, 400);
    expect_delivery(tag, leaf_address(w, 1023), "event 1023 with max_event 1023");
    tag = send(1, w, 1023);
    wait_result(tag, 400);
    expect_delivery(tag, leaf_address(w, 1023), "event 1023 again, from the cache");
    tag = send(0, w, 32'h0000_0400 | 5);
    wait_result(tag, 400);
    expect_status(tag, STATUS_LIMIT, "event bit 10 set");
    tag = send(1, w, 32'h8000_0003);
    wait_result(tag, 400);
    expect_status(tag, STATUS_LIMIT, "event bit 31 set");
    tag = send(0, w, 32'h0012_0001);
    wait_result(tag, 400);
    expect_status(tag, STATUS_LIMIT, "event bits 17 and 20 set");

    // limit lowered after caching
    begin
      int warm_slots [$];
      warm_slots.push_back(x);
      warm(warm_slots, 8);
    end
    write_entry(x, make_entry(x, owner(x), 3, 1'b1));
    for (int e = 0; e < 8; e++) begin
      tag = send(e % 2, x, e);
      wait_result(tag, 400);
      if (e <= 3) expect_delivery(tag, leaf_address(x, e), "cached event under the lowered limit");
      else expect_status(tag, STATUS_LIMIT, "cached event above the lowered limit");
    end
    expect_reads(sector_of(x, 4), 1, "cached events above the lowered limit read nothing");

    // disabled, foreign, and the order of the checks
    tag = send(0, d, 1);
    wait_result(tag, 400);
    expect_status(tag, STATUS_DISABLED, "disabled device");
    tag = send_raw(1, stranger(d), 9);
    wait_result(tag, 400);
    expect_status(tag, STATUS_DISABLED, "foreign requester of a disabled device");
    tag = send_raw(0, stranger(f), 2);
    wait_result(tag, 400);
    expect_status(tag, STATUS_FOREIGN, "foreign requester");
    tag = send_raw(1, stranger(f), 200);
    wait_result(tag, 400);
    expect_status(tag, STATUS_FOREIGN, "foreign requester above the limit");
    tag = send(0, f, 2);
    wait_result(tag, 400);
    expect_delivery(tag, leaf_address(f, 2), "owner after a foreign requester");

    // failed reads: SLVERR, DECERR, EXOKAY, RLAST low, each read again later
    for (int kind = 0; kind < 4; kind++) begin
      logic [15:0] second;
      sector = sector_of(w, 40 + 4 * kind);
      if (kind == 0) plan_response(sector, RESP_SLVERR, 1'b1);
      else if (kind == 1) plan_response(sector, RESP_DECERR, 1'b1);
      else if (kind == 2) plan_response(sector, RESP_EXOKAY, 1'b1);
      else plan_response(sector, RESP_OKAY, 1'b0);
      plan_latency(sector, 25);
      tag = send(0, w, 40 + 4 * kind);
      second = send(1, w, 40 + 4 * kind + 3);
      wait_result(second, 400);
      expect_status(tag, STATUS_READ_ERROR, "message of a failed read");
      expect_status(second, STATUS_READ_ERROR, "joined message of a failed read");
      wait_cycles(20);
      tag = send(0, w, 40 + 4 * kind + 1);
      wait_result(tag, 400);
      expect_delivery(tag, leaf_address(w, 40 + 4 * kind + 1), "sector after a failed read");
      expect_reads(sector, 2, "sector after a failed read is read again");
    end

    // absent and reserved leaves are never installed
    set_leaf(leaf_address(w, 65), {1'b0, 15'd0, 48'h1234_5678_9ABC});
    set_leaf(leaf_address(w, 66), {1'b1, 15'h0004, 48'h0FED_CBA9_8765});
    set_leaf(leaf_address(w, 67), {1'b0, 15'h7FFF, 48'hFFFF_FFFF_FFFF});
    sector = sector_of(w, 64);
    tag = send(0, w, 64);
    wait_result(tag, 400);
    expect_delivery(tag, leaf_address(w, 64), "present leaf beside absent ones");
    for (int round = 0; round < 2; round++) begin
      tag = send(1, w, 65);
      wait_result(tag, 400);
      expect_status(tag, STATUS_NOT_PRESENT, "absent leaf");
      tag = send(0, w, 66);
      wait_result(tag, 400);
      expect_status(tag, STATUS_NOT_PRESENT, "reserved bit leaf");
      tag = send(1, w, 67);
      wait_result(tag, 400);
      expect_status(tag, STATUS_NOT_PRESENT, "absent leaf with reserved bits");
      tag = send(0, w, 64);
      wait_result(tag, 400);
      expect_delivery(tag, leaf_address(w, 64), "present leaf from the cache");
    end
    expect_reads(sector, 7, "absent and reserved leaves read again on every message");

    // mixed errors on both streams
    latency_low = 2;
    latency_high = 40;
    generator_keys.delete();
    for (int e = 0; e < 12; e++) generator_keys.push_back('{x, e, owner_variant(x)});
    for (int e = 60; e < 72; e++) generator_keys.push_back('{w, e, owner_variant(w)});
    generator_keys.push_back('{d, 1, owner_variant(d)});
    generator_keys.push_back('{f, 1, owner_variant(f) ^ 5});
    generator_keys.push_back('{f, 3, owner_variant(f)});
    ing_gap_percent = 40;
    generator_on = 2'b11;
    wait_cycles(800);
    generator_on = 2'b00;
    ing_gap_percent = 0;
    drain(2000);
  endtask

  // TEST: ECC
  task automatic test_ecc();
    int p;
    int q;
    int r;
    int slots [$];
    logic [15:0] tag;
    longint sector;
    p = slot(4, 8);
    q = slot(4, 9);
    r = slot(4, 77);
    slots = {p, q, r};
    map_devices(slots, 255);
    register_write(slice_register(4, REG_ECC_COUNT), 32'd0);
    expect_register(slice_register(4, REG_ECC_COUNT), 32'hFFFF_FFFF, 32'd0, "ECC_COUNT after a clear");

    // single-bit error
    register_write(slice_register(4, REG_ERROR_INJECT), {18'd0, 6'd0, 6'd10, 1'b0, 1'b1});
    expect_register(slice_register(4, REG_ERROR_INJECT), 32'h3FFF, {18'd0, 6'd0, 6'd10, 1'b0, 1'b1}, "ERROR_INJECT armed");
    sector = sector_of(p, 0);
    tag = send(0, p, 0);
    wait_result(tag, 400);
    expect_delivery(tag, leaf_address(p, 0), "message of the injected install");
    expect_register(slice_register(4, REG_ERROR_INJECT), 32'h1, 32'h0, "ERROR_INJECT after its install");
    tag = send(1, p, 1);
    wait_result(tag, 400);
    expect_delivery(tag, leaf_address(p, 1), "line with a single-bit error");
    expect_reads(sector, 2, "a single-bit error takes the miss path");
    expect_register(slice_register(4, REG_ECC_COUNT), 32'hFFFF_FFFF, 32'h0000_0001, "one corrected error");
    tag = send(0, p, 1);
    wait_result(tag, 400);
    expect_delivery(tag, leaf_address(p, 1), "corrected line");
    expect_reads(sector, 2, "the corrected line hits");
    register_write(slice_register(4, REG_ECC_COUNT), 32'h1234_5678);
    expect_register(slice_register(4, REG_ECC_COUNT), 32'hFFFF_FFFF, 32'd0, "ECC_COUNT cleared by a write");

    // double-bit error
    register_write(slice_register(4, REG_ERROR_INJECT), {18'd0, 6'd40, 6'd3, 1'b1, 1'b1});
    sector = sector_of(p, 4);
    tag = send(0, p, 4);
    wait_result(tag, 400);
    expect_delivery(tag, leaf_address(p, 4), "message of the double-bit install");
    tag = send(1, p, 5);
    wait_result(tag, 400);
    expect_delivery(tag, leaf_address(p, 5), "line with a double-bit error");
    expect_reads(sector, 2, "a double-bit error takes the miss path");
    expect_register(slice_register(4, REG_ECC_COUNT), 32'hFFFF_FFFF, 32'h0001_0000, "one double-bit error");
    tag = send(0, p, 5);
    wait_result(tag, 400);
    expect_delivery(tag, leaf_address(p, 5), "line read again after a double-bit error");
    expect_reads(sector, 2, "the line read again hits");

    // tag error before a hot-remove
    register_write(slice_register(4, REG_ERROR_INJECT), {18'd0, 6'd0, 6'd60, 1'b0, 1'b1});
    sector = sector_of(q, 0);
    tag = send(0, q, 0);
    wait_result(tag, 400);
    renew_leaves(q, 0, 4);
    send_command(q, COMMAND_REMOVE);
    wait_walk(4, 100);
    write_entry(q, make_entry(q, owner(q), 255, 1'b1));
    for (int round = 0; round < 2; round++) begin
      for (int e = 1; e < 4; e++) begin
        tag = send(round, q, e);
        wait_result(tag, 400);
        expect_delivery(tag, leaf_address(q, e), "line with a tag error after a hot-remove");
      end
    end
    if (reads_of(sector) < 2) mismatch("the line with a tag error survived a hot-remove");

    // tag error before an invalidate
    register_write(slice_register(4, REG_ERROR_INJECT), {18'd0, 6'd0, 6'd57, 1'b0, 1'b1});
    sector = sector_of(r, 8);
    tag = send(1, r, 8);
    wait_result(tag, 400);
    renew_leaves(r, 8, 4);
    send_command(r, COMMAND_INVALIDATE);
    wait_walk(4, 100);
    for (int round = 0; round < 2; round++) begin
      for (int e = 9; e < 12; e++) begin
        tag = send(round, r, e);
        wait_result(tag, 400);
        expect_delivery(tag, leaf_address(r, e), "line with a tag error after an invalidate");
      end
    end
    if (reads_of(sector) < 2) mismatch("the line with a tag error survived an invalidate");

    // errors in every bit position of the check bits and the parity
    register_write(slice_register(4, REG_ECC_COUNT), 32'd0);
    for (int i = 0; i < 8; i++) begin
      int bit_index;
      bit_index = (i == 0) ? 0 : (i == 7) ? 63 : (1 << (i - 1));
      register_write(slice_register(4, REG_ERROR_INJECT), {18'd0, 6'd0, bit_index[5:0], 1'b0, 1'b1});
      tag = send(0, p, 16 + 4 * i);
      wait_result(tag, 400);
      tag = send(1, p, 16 + 4 * i + 1);
      wait_result(tag, 400);
      expect_delivery(tag, leaf_address(p, 16 + 4 * i + 1), $sformatf("line with an error in word bit %0d", bit_index));
      tag = send(0, p, 16 + 4 * i + 1);
      wait_result(tag, 400);
      expect_delivery(tag, leaf_address(p, 16 + 4 * i + 1), $sformatf("corrected line for word bit %0d", bit_index));
    end
    expect_register(slice_register(4, REG_ECC_COUNT), 32'hFFFF_FFFF, 32'h0000_0008, "eight corrected errors");

    // every word bit in every slice, from a clean cache
    fresh_core();
    slots.delete();
    for (int s = 0; s < 8; s++) slots.push_back(slot(s, 90 + s));
    map_devices(slots, 1023);
    for (int position = 0; position < 64; position++) begin
      int ids [$];
      logic [1:0] status;
      logic [31:0] data;
      ring_window = 4;
      for (int s = 0; s < 8; s++) ids.push_back(ring_post(KIND_WRITE, slice_register(s, REG_ERROR_INJECT), {18'd0, 6'd0, 6'(position), 1'b0, 1'b1}));
      foreach (ids[i]) begin
        ring_wait(ids[i], 4000, status, data);
        if (status != RING_DONE) mismatch($sformatf("ERROR_INJECT write for word bit %0d answered with status %b", position, status));
      end
      ring_window = 1;
      for (int round = 0; round < 3; round++) begin
        foreach (slots[i]) void'(send((i + round) % 2, slots[i], 4 * position + (round == 0 ? 0 : 1)));
        drain(400);
      end
      foreach (slots[i]) expect_reads(sector_of(slots[i], 4 * position), 2, $sformatf("corrected line for word bit %0d", position));
    end
    for (int s = 0; s < 8; s++) expect_register(slice_register(s, REG_ECC_COUNT), 32'hFFFF_FFFF, 32'h0000_0040, "one correction for each word bit");
  endtask

  // TEST: RESETS
  task automatic test_resets();
    int slots [$];
    logic [15:0] tag0;
    int id;
    int late_id;
    logic [1:0] status;
    logic [31:0] data;
    for (int s = 0; s < 8; s++) slots.push_back(slot(s, 40 + s));
    map_devices(slots, 63);
    warm(slots, 8);

    // core reset in mid-traffic
    latency_low = 30;
    latency_high = 90;
    generator_keys.delete();
    foreach (slots[i]) for (int e = 0; e < 64; e++) generator_keys.push_back('{slots[i], e, owner_variant(slots[i])});
    generator_on = 2'b11;
    wait_cycles(300);
    if (memory_reads.size() == 0) mismatch("no read outstanding when the core reset falls; the case is not reached");
    id = ring_post(KIND_READ, table_address(slots[2], 1'b0), 32'd0);
    while (!ring_sent_cycle.exists(id)) wait_cycles(1);
    wait_cycles(2);
    #0.3;
    generator_on = 2'b00;
    ing_block = 2'b01;
    core_reset_fall();
    #0.2;
    check_core_closed();
    ring_wait(id, 4000, status, data);
    if (status != RING_ERROR) mismatch($sformatf("ring read lost in the core reset answered with status %b", status));
    late_id = ring_post(KIND_READ, table_address(slots[3], 1'b0), 32'd0);
    void'(ring_post_raw(ring_header(KIND_WRITE, 6'd9, 6'd2, 2'b00, 16'h0123), 32'hCAFE_0001, 1'b0));
    ring_wait(late_id, 4000, status, data);
    if (status != RING_ERROR) mismatch($sformatf("ring read during the core reset answered with status %b", status));
    wait_cycles(40);
    if (ring_pass.size() != 0) mismatch("ring packet for another stop did not pass during the core reset");
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    tag0 = offer_now(0, slots[5], 3);
    id = ring_offer_now(KIND_READ, table_address(slots[1], 1'b1), 32'd0);
    ring_wait(id, 4000, status, data);
    $display("NOTE resets: ring read offered as the core left reset answered with status %b", status);
    wait_result(tag0, 2000);
    drain(2000);
    generator_on = 2'b11;
    wait_cycles(400);
    generator_on = 2'b00;
    drain(3000);

    // state that a core reset clears
    register_write(slice_register(2, REG_ERROR_INJECT), 32'h0000_0A29);
    send_command(slots[2], COMMAND_REMOVE);
    register_write(table_address(slots[4], 1'b0), 32'h1234_5677);
    wait_walk(2, 100);
    tag0 = send(0, slots[2], 1);
    wait_result(tag0, 400);
    expect_status(tag0, STATUS_REMOVED, "removed device before the core reset");
    @(posedge core_clk);
    #0.3;
    core_reset_fall();
    wait_cycles(20);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    wait_cycles(40);
    for (int s = 0; s < 8; s++) begin
      expect_register(slice_register(s, REG_ERROR_INJECT), 32'hFFFF_FFFF, 32'd0, "ERROR_INJECT after a core reset");
      expect_register(slice_register(s, REG_ECC_COUNT), 32'hFFFF_FFFF, 32'd0, "ECC_COUNT after a core reset");
      expect_register(slice_register(s, REG_SCRUB_STATUS), 32'hFFFF_FFFF, 32'd0, "SCRUB_STATUS after a core reset");
      expect_register(slice_register(s, REG_SCRUB_LENGTH), 32'hFFFF_FFFF, 32'd0, "SCRUB_LENGTH after a core reset");
    end
    tag0 = send(0, slots[2], 1);
    wait_result(tag0, 400);
    expect_status(tag0, STATUS_DISABLED, "removed device after a core reset");
    begin
      logic [63:0] entry;
      entry = entry_now(slots[4]);
      entry[31:0] = 32'd0;
      push_table(slots[4], entry, 1'b0, 1'b0);
      register_write(table_address(slots[4], 1'b1), entry[63:32]);
      answer_table(slots[4]);
      expect_register(table_address(slots[4], 1'b0), 32'hFFFF_FFFF, 32'd0, "low half held across a core reset");
      tag0 = send(1, slots[4], 1);
      wait_result(tag0, 400);
      expect_status(tag0, STATUS_DISABLED, "entry stored with a cleared low half");
    end
    map_devices(slots, 63);

    // ring reset in mid-traffic
    generator_on = 2'b11;
    wait_cycles(100);
    id = ring_post(KIND_READ, table_address(slots[4], 1'b1), 32'd0);
    while (!ring_sent_cycle.exists(id)) wait_cycles(1);
    @(posedge ring_clk);
    #2.0;
    ring_reset_fall();
    #0.2;
    if (ring_in_ready) mismatch("ring_in_ready high after ring_rst_n fell");
    if (ring_out_valid) mismatch("ring_out_valid high after ring_rst_n fell");
    wait_cycles(200);
    @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1'b1;
    id = ring_offer_now(KIND_READ, table_address(slots[6], 1'b0), 32'd0);
    ring_wait(id, 4000, status, data);
    if (status != RING_DONE) mismatch($sformatf("ring read offered as the ring stop left reset answered with status %b", status));
    else begin
      logic [63:0] entry;
      entry = entry_now(slots[6]);
      if (data != entry[31:0]) mismatch($sformatf("ring read after the ring reset returned %h, expected %h", data, entry[31:0]));
    end
    wait_cycles(300);
    generator_on = 2'b00;
    drain(3000);

    // both resets, then traffic and ring again
    #0.3;
    core_reset_fall();
    ring_reset_fall();
    wait_cycles(30);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_hold = 1'b0;
    ing_block = 2'b00;
    map_devices(slots, 63);
    for (int i = 0; i < 64; i++) void'(send(i % 2, slots[i % 8], i));
    drain(3000);

    // a second core reset while the crossings release the first
    for (int gap = 2; gap < 32; gap += 3) begin
      int early;
      logic [63:0] entry;
      @(posedge core_clk);
      #0.3;
      core_reset_fall();
      wait_cycles(20);
      @(posedge core_clk);
      #0.3;
      core_rst_n = 1'b1;
      early = ring_post(KIND_READ, table_address(slots[gap % 8], 1'b0), 32'd0);
      wait_cycles(gap);
      @(posedge core_clk);
      #0.3;
      core_reset_fall();
      wait_cycles(20);
      @(posedge core_clk);
      #0.3;
      core_rst_n = 1'b1;
      ring_wait(early, 4000, status, data);
      entry = entry_now(slots[gap % 8]);
      if (status == RING_DONE && data != entry[31:0]) mismatch($sformatf("ring read across two core resets returned %h, expected %h", data, entry[31:0]));
      wait_cycles(40);
      entry = entry_now(slots[(gap + 1) % 8]);
      id = ring_post(KIND_READ, table_address(slots[(gap + 1) % 8], 1'b1), 32'd0);
      ring_wait(id, 4000, status, data);
      if (status != RING_DONE) mismatch($sformatf("ring read after two core resets %0d cycles apart answered with status %b", gap, status));
      else if (data != entry[63:32]) mismatch($sformatf("ring read after two core resets returned %h, expected %h", data, entry[63:32]));
      tag0 = send(gap % 2, slots[gap % 8], gap);
      wait_result(tag0, 400);
    end

    // ring reset between ring_clk edges just after a write's last word at ring_in
    drain(2000);
    for (int after = 0; after < 3; after++) begin
      for (int step = 0; step < 7; step++) begin
        ring_reset_after_write(0, slots[3], after, 0.6 + 1.45 * real'(step));
        ring_reset_after_write(1, slots[5], after, 0.6 + 1.45 * real'(step));
      end
    end
  endtask

  // The pin falls `delay` ns into the ring_clk cycle that starts `after` edges past the edge at
  // which the write's last word is accepted at ring_in, never on an edge. The stop offers the
  // write to the request FIFO in the first of these cycles unless it is still busy, so the sweep
  // covers the offer without looking inside. Form 0 writes a table entry's high half, form 1 a
  // hot-remove. The write must take effect whole or not at all, and its answer is dropped.
  task automatic ring_reset_after_write(int form, int h, int after, real delay);
    logic [63:0] previous;
    logic [63:0] written;
    logic [63:0] stored;
    logic [31:0] data;
    logic [15:0] tag;
    int id;
    int waited;
    bit taken;
    string request_name;
    request_name = "table write";
    if (form == 1) request_name = "hot-remove";
    previous = entry_now(h);
    written = make_entry(h, owner(h), 20 + int'(delay), 1'b1);
    if (form == 0) begin
      register_write(table_address(h, 1'b0), written[31:0]);
      id = ring_post(KIND_WRITE, table_address(h, 1'b1), written[63:32]);
    end else begin
      written = previous;
      written[0] = 1'b0;
      id = ring_post(KIND_WRITE, slice_register(h & 7, REG_COMMAND), {22'd0, COMMAND_REMOVE, 1'b0, h[9:3]});
    end

    // last word at ring_in
    waited = 0;
    do begin
      @(posedge ring_clk);
      #0.1;
      waited++;
    end while (!ring_sent_cycle.exists(id) && waited < 100);
    if (!ring_sent_cycle.exists(id)) begin
      mismatch($sformatf("ring reset, form %0d: the last word of request %0d was never accepted at ring_in", form, id));
      return;
    end
    repeat (after) begin
      @(posedge ring_clk);
      #0.1;
    end
    #(delay - 0.1);
    ring_reset_fall();
    #0.2;
    if (ring_in_ready) mismatch("ring_in_ready high after ring_rst_n fell between ring_clk edges");
    if (ring_out_valid) mismatch("ring_out_valid high after ring_rst_n fell between ring_clk edges");
    repeat (4) @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1'b1;
    ring_hold = 1'b0;

    // read back
    // The first read goes to another address, so that an answer of the lost write would match no
    // request.
    if (form == 1) wait_walk(h & 7, 100);
    register_read(table_address(h, 1'b0), data);
    stored[31:0] = data;
    register_read(table_address(h, 1'b1), data);
    stored[63:32] = data;
    taken = stored == written;
    if (!taken && stored != previous)
      mismatch($sformatf("ring reset %.2f ns into ring cycle %0d after the last word, form %0d: entry of slot %0d reads %h, neither %h before nor %h written",
                         delay, after, form, h, stored, previous, written));
    $display("NOTE resets: ring reset %.2f ns into ring cycle %0d after the last word of a %s: %s",
             delay, after, request_name, taken ? "taken whole" : "not taken");

    // a message sees the entry that was read back
    if (taken) begin
      push_table(h, written, form == 1, 1'b0);
      answer_table(h);
      leaf_floor[h] = cycle;
    end
    tag = send(form, h, 21);
    wait_result(tag, 400);
    if (form == 1 && taken) expect_status(tag, STATUS_REMOVED, "hot-remove taken under a ring reset");
    write_entry(h, make_entry(h, owner(h), 63, 1'b1));
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    int slots [$];
    int ring_ids [$];
    logic [31:0] ring_expected [$];
    for (int s = 0; s < 8; s++) begin
      slots.push_back(slot(s, 2 * s + 1));
      slots.push_back(slot(s, 100 + s));
    end
    map_devices(slots, 95);
    latency_low = 1;
    latency_high = 50;
    generator_keys.delete();
    foreach (slots[i]) begin
      for (int e = 0; e < 24; e++) generator_keys.push_back('{slots[i], e, owner_variant(slots[i])});
      generator_keys.push_back('{slots[i], 96 + i, owner_variant(slots[i])});
      generator_keys.push_back('{slots[i], 2, owner_variant(slots[i]) ^ 5});
    end
    for (int i = 0; i < 6; i++) set_leaf(leaf_address(slots[i], 20 + i), {1'b0, 15'd0, 48'h0});
    ready_percent = 12;
    ready_burst = 14;
    ing_gap_percent = 10;
    generator_on = 2'b11;
    for (int i = 0; i < 40; i++) begin
      if (i % 3 == 0) void'(ring_post_raw(ring_header(KIND_READ, 6'd7, 6'd3, 2'b00, 16'(i)), 32'(i), 1'b0));
      else begin
        logic [63:0] entry;
        entry = entry_now(slots[i % 16]);
        ring_ids.push_back(ring_post(KIND_READ, table_address(slots[i % 16], i[0]), 32'd0));
        ring_expected.push_back(i[0] ? entry[63:32] : entry[31:0]);
      end
      wait_cycles(60);
    end
    generator_on = 2'b00;
    drain(6000);
    foreach (ring_ids[i]) begin
      logic [1:0] status;
      logic [31:0] data;
      ring_wait(ring_ids[i], 2000, status, data);
      if (status != RING_DONE) mismatch($sformatf("background ring read %0d answered with status %b", i, status));
      else if (data != ring_expected[i]) mismatch($sformatf("background ring read %0d returned %h, expected %h", i, data, ring_expected[i]));
    end
    ready_percent = 0;
    ing_gap_percent = 0;
    wait_cycles(200);
    if (ring_pass.size() != 0) mismatch($sformatf("%0d passing ring packets never came out", ring_pass.size()));

    // completions stalled, one slice and one stream at a time
    for (int s = 0; s < 8; s++) begin
      generator_keys.delete();
      foreach (slots[i]) begin
        if (slots[i] % 8 != s) continue;
        generator_keys.push_back('{slots[i], 96 + i, owner_variant(slots[i])});
        generator_keys.push_back('{slots[i], 2, owner_variant(slots[i]) ^ 5});
      end
      for (int stream = 0; stream < 2; stream++) begin
        cpl_hold = 2'b11;
        generator_on = 2'b01 << stream;
        wait_cycles(40);
        generator_on = 2'b00;
        wait_cycles(10);
        cpl_hold = 2'b00;
        drain(1000);
      end
    end

    // every entry of a slice's completion queues filled behind a stalled bus
    for (int stream = 0; stream < 2; stream++) begin
      int h;
      h = slots[9];
      cpl_hold = 2'b11;
      for (int i = 0; i < 14; i++) begin
        if (i % 2 == 0) void'(send_raw(stream, stranger(h), i));
        else void'(send(stream, h, 200 + i));
      end
      wait_cycles(80);
      cpl_hold = 2'b00;
      drain(1000);
    end

    // deliveries stalled, one slice and one stream at a time
    for (int s = 0; s < 8; s++) begin
      generator_keys.delete();
      foreach (slots[i]) if (slots[i] % 8 == s) for (int e = 0; e < 24; e++) generator_keys.push_back('{slots[i], e, owner_variant(slots[i])});
      for (int stream = 0; stream < 2; stream++) begin
        dlv_hold = 2'b11;
        generator_on = 2'b01 << stream;
        wait_cycles(40);
        generator_on = 2'b00;
        wait_cycles(10);
        dlv_hold = 2'b00;
        drain(1000);
      end
    end

    // a burst of held entries leaving beside a stream of hits, one slice per stream
    // A held entry and a hit that leave in one cycle write two entries of the delivery queue,
    // and each hit behind the burst writes one. One more hit in each round moves the next
    // round's pairs to the entries of the other parity.
    warm(slots, 16);
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < 8; s++) begin
        for (int stream = 0; stream < 2; stream++) begin
          int held;
          int hitter;
          held = slots[2 * ((s + 4 * stream) % 8)];
          hitter = slots[2 * ((s + 4 * stream) % 8) + 1];
          plan_latency(sector_of(held, 48 + 8 * round + 4 * stream), 20 + 3 * s + 5 * round);
          void'(send(stream, held, 48 + 8 * round + 4 * stream));
          for (int k = 0; k < 5; k++) void'(send(stream, held, 2 * k + round));
          for (int k = 0; k < 50 + round; k++) void'(send(stream, hitter, k % 16));
        end
        drain(1000);
      end
    end

    // deliveries stalled in every slice while misses leave beside hits
    begin
      int missers [$];
      for (int s = 0; s < 8; s++) missers.push_back(slot(s, 50 + s));
      map_devices(missers, 1023);
      generator_keys.delete();
      foreach (missers[i]) for (int e = 0; e < 256; e++) generator_keys.push_back('{missers[i], 4 * e + (e % 4), owner_variant(missers[i])});
      for (int copy = 0; copy < 4; copy++) foreach (slots[i]) for (int e = 0; e < 16; e++) generator_keys.push_back('{slots[i], e, owner_variant(slots[i])});
      latency_low = 20;
      latency_high = 80;
      ready_percent = 30;
      ready_burst = 6;
      generator_on = 2'b11;
      wait_cycles(3000);
      generator_on = 2'b00;
      drain(4000);
      ready_percent = 0;
    end
  endtask

  // TEST: ONE SLICE
  task automatic test_one_slice();
    int slots [$];
    longint start_count;
    longint start_cycle;
    real rate;
    real worst;
    for (int s = 0; s < 8; s++) for (int d = 0; d < 4; d++) slots.push_back(slot(s, 29 * d + 1));
    map_devices(slots, 7);
    warm(slots, 8);
    forbid_reads = 1'b1;
    expect_hits = 1'b1;

    // each slice alone on both streams
    worst = 2.0;
    for (int s = 0; s < 8; s++) begin
      generator_keys.delete();
      foreach (slots[i]) if (slots[i] % 8 == s) for (int e = 0; e < 8; e++) generator_keys.push_back('{slots[i], e, owner_variant(slots[i])});
      generator_on = 2'b11;
      wait_cycles(40);
      start_count = accepted_total;
      start_cycle = cycle;
      wait_cycles(400);
      rate = real'(accepted_total - start_count) / real'(cycle - start_cycle);
      generator_on = 2'b00;
      drain(3000);
      if (rate < worst) worst = rate;
      if (rate < 0.95) mismatch($sformatf("slice %0d alone sustains %.3f messages per cycle on two streams, expected one", s, rate));
    end

    // each stream alone into each slice, deliveries and then LIMIT completions
    // Events above max_event 7 complete with LIMIT and read nothing. A single stream meets no
    // queueing, so its deliveries keep the hit latency limit as well.
    latency_worst = 0;
    latency_samples = 0;
    for (int s = 0; s < 8; s++) begin
      for (int stream = 0; stream < 2; stream++) begin
        for (int limit = 0; limit < 2; limit++) begin
          string traffic;
          traffic = "deliveries";
          if (limit) traffic = "LIMIT completions";
          generator_keys.delete();
          foreach (slots[i]) if (slots[i] % 8 == s) for (int e = 0; e < 8; e++) generator_keys.push_back('{slots[i], 8 * limit + e, owner_variant(slots[i])});
          expect_hits = limit == 0;
          time_hits = limit == 0;
          generator_on = 2'b01 << stream;
          wait_cycles(40);
          start_count = accepted_total;
          start_cycle = cycle;
          wait_cycles(400);
          rate = real'(accepted_total - start_count) / real'(cycle - start_cycle);
          generator_on = 2'b00;
          drain(3000);
          time_hits = 1'b0;
          if (rate < worst) worst = rate;
          if (rate < 0.99) mismatch($sformatf("slice %0d alone sustains %.3f messages per cycle from stream %0d alone with %s, expected one",
                                             s, rate, stream, traffic));
        end
      end
    end
    $display("FIGURE one_slice_msgs_per_cycle %.3f", worst);
    $display("NOTE one_slice: worst hit latency of a single stream %0d cycles over %0d deliveries", latency_worst, latency_samples);
    if (latency_samples == 0) mismatch("no hit latency was measured on a single stream");
    if (latency_worst > 10) mismatch($sformatf("worst hit latency of a single stream into one slice %0d cycles exceeds 10", latency_worst));
    forbid_reads = 1'b0;
    expect_hits = 1'b0;

    // one device only, with misses
    latency_low = 5;
    latency_high = 30;
    generator_keys.delete();
    for (int e = 0; e < 64; e++) generator_keys.push_back('{slots[4], e, owner_variant(slots[4])});
    write_entry(slots[4], make_entry(slots[4], owner(slots[4]), 63, 1'b1));
    generator_on = 2'b11;
    wait_cycles(600);
    generator_on = 2'b00;
    drain(3000);
  endtask

  // DIRECTED CASES
  localparam int CASE_RECORDS = 2048;
  logic [319:0] case_records [CASE_RECORDS];

  task automatic replay_case(string name);
    string path;
    int file;
    logic [63:0] messages0 [$];
    logic [63:0] messages1 [$];
    path = {"tests/cases/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      mismatch($sformatf("directed case %s cannot be read", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < CASE_RECORDS; i++) case_records[i] = 320'd0;
    $readmemh(path, case_records);
    case_mode = 1'b1;
    ring_capture = 1'b1;
    case_sector.delete();
    case_resp.delete();
    for (int i = 0; i < CASE_RECORDS; i++) begin
      logic [7:0] kind;
      logic [55:0] field_a;
      logic [255:0] field_b;
      kind = case_records[i][319:312];
      field_a = case_records[i][311:256];
      field_b = case_records[i][255:0];
      if (kind == 8'h00) begin
        $display("NOTE directed: case %s ends at record %0d after %0d results", name, i, case_results);
        break;
      end
      case (kind)
        8'h01: begin
          logic [319:0] expect_record;
          packet_t answer;
          int waited;
          void'(ring_post_raw(field_b[63:32], field_b[31:0], 1'b0));
          waited = 0;
          while (ring_captured.size() == 0 && waited < 6000) begin
            @(posedge core_clk);
            waited++;
          end
          expect_record = (i + 1 < CASE_RECORDS) ? case_records[i + 1] : 320'd0;
          if (expect_record[319:312] != 8'h02) mismatch($sformatf("case %s record %0d: a RING record without RING_EXPECT", name, i));
          else if (ring_captured.size() == 0) mismatch($sformatf("case %s record %0d: no packet on ring_out for %h %h", name, i, field_b[63:32], field_b[31:0]));
          else begin
            answer = ring_captured.pop_front();
            if (answer.header != expect_record[63:32] || (answer.data & expect_record[287:256]) != (expect_record[31:0] & expect_record[287:256]))
              mismatch($sformatf("case %s record %0d: ring_out %h %h, expected %h %h under mask %h", name, i, answer.header, answer.data,
                                 expect_record[63:32], expect_record[31:0], expect_record[287:256]));
          end
          i++;
        end
        8'h03: begin
          case_sector[longint'(field_a[44:0])] = field_b;
          case_resp[longint'(field_a[44:0])] = field_a[49:48];
        end
        8'h04: begin
          if (field_a[0]) messages1.push_back(field_b[63:0]);
          else messages0.push_back(field_b[63:0]);
        end
        8'h05: begin
          case_expect_t expected;
          logic [15:0] tag;
          expected.stream = field_a[0];
          expected.completion = field_a[4];
          expected.key = int'(field_a[41:32]);
          expected.word = field_b[63:0];
          tag = field_a[4] ? field_b[15:0] : field_b[63:48];
          case_expected[int'(tag)] = expected;
          case_order[(int'(field_a[0]) * 2 + int'(!field_a[4])) * 1024 + expected.key].push_back(int'(tag));
        end
        8'h06: begin
          int waited;
          foreach (messages0[m]) ing_queue0.push_back(messages0[m]);
          foreach (messages1[m]) ing_queue1.push_back(messages1[m]);
          messages0.delete();
          messages1.delete();
          waited = 0;
          while ((case_expected.size() > 0 || ing_queue0.size() > 0 || ing_queue1.size() > 0 || ing_have != 2'b00) && waited < 6000) begin
            @(posedge core_clk);
            waited++;
          end
          if (case_expected.size() > 0) mismatch($sformatf("case %s record %0d: %0d expected results missing at a WAIT", name, i, case_expected.size()));
          case_expected.delete();
          case_order.delete();
          wait_cycles(20);
        end
        default: mismatch($sformatf("case %s record %0d: unknown kind %h", name, i, kind));
      endcase
    end
    if (ring_captured.size() != 0) mismatch($sformatf("case %s: %0d packets on ring_out that the case does not expect", name, ring_captured.size()));
    case_mode = 1'b0;
    ring_capture = 1'b0;
  endtask

  // Each case starts from a core reset, which clears the cache, removal bits, held halves and registers.
  task automatic fresh_core();
    @(posedge core_clk);
    #0.3;
    core_reset_fall();
    wait_cycles(20);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    wait_cycles(40);
  endtask

  // TEST: DIRECTED
  task automatic test_directed();
    int h;
    int slots [$];
    logic [31:0] data;
    logic [63:0] entry;
    logic [1:0] status;
    int id;
    // cases from the reference model
    replay_case("directed_basic");
    fresh_core();

    for (int s = 0; s < 8; s++) slots.push_back(slot(s, 11 * s + 3));
    map_devices(slots, 15);

    // table read back
    foreach (slots[i]) begin
      entry = entry_now(slots[i]);
      expect_register(table_address(slots[i], 1'b0), 32'hFFFF_FFFF, entry[31:0], "table low half");
      expect_register(table_address(slots[i], 1'b1), 32'hFFFF_FFFF, entry[63:32], "table high half");
    end

    // a low half alone changes nothing, and reads return the stored entry
    h = slots[2];
    register_write(table_address(h, 1'b0), 32'h0000_0000);
    entry = entry_now(h);
    expect_register(table_address(h, 1'b0), 32'hFFFF_FFFF, entry[31:0], "stored low half under a held one");
    for (int e = 0; e < 4; e++) void'(send(e % 2, h, e));
    drain(600);

    // a high half stores the slice's most recent low half, whatever its address
    begin
      int other;
      other = slot(2, 120);
      base_owner[longint'(leaf_base_of(other))] = other;
      entry = make_entry(other, owner(other), 12, 1'b1);
      register_write(table_address(other, 1'b0), 32'hFFFF_FFFF);
      register_write(table_address(h, 1'b0), entry[31:0]);
      push_table(other, entry, 1'b0, 1'b0);
      register_write(table_address(other, 1'b1), entry[63:32]);
      answer_table(other);
      expect_register(table_address(other, 1'b0), 32'hFFFF_FFFF, entry[31:0], "low half held from another entry's address");
      for (int e = 10; e < 15; e++) void'(send(e % 2, other, e));
      drain(600);
    end

    // register map
    // Every slice answers its own ERROR_INJECT; the full map is checked on three slices.
    for (int s = 0; s < 8; s++) register_write(slice_register(s, REG_ERROR_INJECT), 32'h0000_0004 * (s + 1));
    for (int s = 0; s < 8; s++) expect_register(slice_register(s, REG_ERROR_INJECT), 32'hFFFF_FFFF, 32'h0000_0004 * (s + 1), "ERROR_INJECT of each slice");
    for (int k = 0; k < 3; k++) begin
      int s;
      s = (k == 0) ? 0 : (k == 1) ? 3 : 7;
      register_access(KIND_READ, slice_register(s, 9'h105), 32'd0, RING_ERROR, data);
      register_access(KIND_WRITE, slice_register(s, 9'h1FF), 32'd1, RING_ERROR, data);
      register_access(KIND_READ, slice_register(s, 9'h100) | 16'h0200, 32'd0, RING_ERROR, data);
      register_access(KIND_READ, slice_register(s, REG_COMMAND), 32'd0, RING_DONE, data);
      if (data != 32'd0) mismatch($sformatf("COMMAND of slice %0d reads %h", s, data));
      expect_register(slice_register(s, REG_SCRUB_STATUS), 32'hFFFF_FFFF, 32'd0, "idle SCRUB_STATUS");
      register_access(KIND_READ, 16'h8000 | slice_register(s, REG_SCRUB_STATUS), 32'd0, RING_ERROR, data);
      register_access(KIND_WRITE, slice_register(s, REG_COMMAND), {22'd0, 2'b00, 1'b0, 7'd5}, RING_ERROR, data);
      register_access(KIND_WRITE, slice_register(s, REG_COMMAND), {22'd0, 2'b11, 1'b0, 7'd5}, RING_ERROR, data);
      register_access(KIND_WRITE, slice_register(s, REG_SCRUB_STATUS), 32'd3, RING_ERROR, data);
      register_access(KIND_WRITE, slice_register(s, REG_SCRUB_LENGTH), 32'd3, RING_ERROR, data);
      register_write(slice_register(s, REG_ERROR_INJECT), 32'hFFFF_2A54);
      expect_register(slice_register(s, REG_ERROR_INJECT), 32'hFFFF_FFFF, 32'h0000_2A54, "ERROR_INJECT read back");
      register_write(slice_register(s, REG_ERROR_INJECT), 32'h0000_15A8);
      expect_register(slice_register(s, REG_ERROR_INJECT), 32'hFFFF_FFFF, 32'h0000_15A8, "ERROR_INJECT read back");
      register_write(slice_register(s, REG_ERROR_INJECT), 32'h0000_0000);
      register_write(slice_register(s, REG_ECC_COUNT), 32'd0);
      expect_register(slice_register(s, REG_ECC_COUNT), 32'hFFFF_FFFF, 32'd0, "ECC_COUNT after a write");
    end
    register_access(KIND_READ, 16'hF123, 32'd0, RING_ERROR, data);
    register_access(KIND_WRITE, 16'h8000, 32'd5, RING_ERROR, data);

    // reserved kind and a response addressed to the hub
    id = ring_post_raw(ring_header(KIND_RESERVED, RING_STOP_ID, BENCH_STOP, 2'b00, table_address(slots[0], 1'b0)), 32'd0, 1'b1);
    ring_wait(id, 4000, status, data);
    if (status != RING_ERROR) mismatch($sformatf("reserved kind answered with status %b", status));
    id = ring_post_raw(ring_header(KIND_RESPONSE, RING_STOP_ID, BENCH_STOP, 2'b00, table_address(slots[0], 1'b1)), 32'd0, 1'b1);
    ring_wait(id, 4000, status, data);
    if (status != RING_ERROR) mismatch($sformatf("response addressed to the hub answered with status %b", status));

    // packets for other stops pass unchanged
    for (int stop = 0; stop < 64; stop += 3) begin
      if (stop != 5) void'(ring_post_raw(ring_header(2'(stop), 6'(stop), 6'(63 - stop), 2'(stop >> 2), 16'(stop * 977)), 32'(stop * 32'h0101_0357), 1'b0));
    end
    ring_window = 3;
    for (int i = 0; i < 12; i++) begin
      void'(ring_post(KIND_READ, table_address(slots[i % 8], i[0]), 32'd0));
      void'(ring_post_raw(ring_header(KIND_RESPONSE, 6'd1, 6'd4, 2'b01, 16'(i)), 32'(i), 1'b0));
    end
    begin
      int waited;
      waited = 0;
      while ((ring_pass.size() != 0 || ring_pending.size() != 0 || ring_tx.size() != 0 || ring_tx_busy) && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
    end
    ring_window = 1;
    if (ring_pass.size() != 0) mismatch($sformatf("%0d passing ring packets never came out", ring_pass.size()));
    if (ring_pending.size() != 0) mismatch($sformatf("%0d ring requests never answered", ring_pending.size()));

    // table writes and commands on idle slices
    foreach (slots[i]) begin
      write_entry(slots[i], make_entry(slots[i], owner(slots[i]), 3 + i, 1'b1));
      for (int e = 0; e < 12; e++) void'(send(e % 2, slots[i], e));
    end
    drain(2000);
    foreach (slots[i]) send_command(slots[i], i[0] ? COMMAND_REMOVE : COMMAND_INVALIDATE);
    for (int e = 0; e < 4; e++) void'(send(e % 2, slots[1], e));
    for (int s = 0; s < 8; s++) begin
      wait_walk(s, 100);
      note_scrub_length(s, "command on an idle slice");
    end
    drain(1000);
    for (int i = 1; i < 8; i += 2) write_entry(slots[i], make_entry(slots[i], owner(slots[i]), 15, 1'b1));
    for (int e = 0; e < 8; e++) foreach (slots[i]) void'(send(e % 2, slots[i], e));
    drain(1000);

    // every entry of slice 0's command FIFO, then a walk after the last one
    // After a core reset the FIFO starts at entry 0, so the sixteenth command sits in entry 15.
    begin
      int last;
      fresh_core();
      last = slot(0, 60);
      map_device(last, 15);
      for (int k = 0; k < 15; k++) begin
        send_command(slots[0], COMMAND_INVALIDATE);
        wait_walk(0, 100);
        note_scrub_length(0, $sformatf("command %0d through the FIFO", k));
      end
      send_command(last, COMMAND_INVALIDATE);
      wait_walk(0, 100);
      note_scrub_length(0, "command 15 through the FIFO");
      begin
        int lasts [$];
        lasts.push_back(last);
        warm(lasts, 16);
      end
      send_command(slots[0], COMMAND_INVALIDATE);
      wait_walk(0, 100);
      note_scrub_length(0, "command 16 through the FIFO");
      forbid_reads = 1'b1;
      expect_hits = 1'b1;
      for (int e = 0; e < 16; e++) void'(send(e % 2, last, e));
      drain(1000);
      forbid_reads = 1'b0;
      expect_hits = 1'b0;
    end
  endtask

  // TEST SELECTION
  initial begin
    longint seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    start_run();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "misses": test_misses();
      "order": test_order();
      "hotremove": test_hotremove();
      "invalidate": test_invalidate();
      "errors": test_errors();
      "ecc": test_ecc();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "one_slice": test_one_slice();
      "directed": test_directed();
      default: finish_run($sformatf("unknown test %s", test_name));
    endcase
    drain(4000);
    finish_run("");
  end

  // WATCHDOG
  initial begin
    #100000.0;
    finish_run("watchdog: the run did not finish within 100 us");
  end

  initial begin
    wait (too_many_mismatches);
    finish_run("too many mismatches");
  end

endmodule
