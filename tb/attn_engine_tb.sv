`timescale 1ns/1ps
// Self-checking testbench of attn_engine, run on one case file of tests/cases
module attn_engine_tb;

  import fp32_check::*;

  // case file layout, as gen_cases.py writes it
  localparam int MEMORY_WORDS = 65536;
  localparam int SECTION_TABLE = 1;
  localparam int SECTION_KEY_DIRECTORY = 2;
  localparam int SECTION_KEY_DATA = 3;
  localparam int SECTION_QUERY_DIRECTORY = 4;
  localparam int SECTION_QUERY_DATA = 5;
  localparam int SECTION_DESCRIPTOR = 6;
  localparam int SECTION_PAIR = 7;
  localparam int SECTION_BEAT = 8;
  localparam int SECTION_STAT = 9;
  localparam int SECTION_SCRIPT = 10;
  localparam int HEADER_WATCHDOG = 11;
  localparam int HEADER_FLAGS = 12;
  localparam int SECTION_TAG = 13;

  // script operations
  localparam int OP_END = 0;
  localparam int OP_DESC = 1;
  localparam int OP_WAIT_DONE = 2;
  localparam int OP_WAIT = 3;
  localparam int OP_RING_WRITE = 4;
  localparam int OP_RING_READ = 5;
  localparam int OP_CORE_RESET = 6;
  localparam int OP_RING_RESET = 7;
  localparam int OP_STAT_READY = 8;
  localparam int OP_FETCH = 9;
  localparam int OP_RING_TRAFFIC = 10;
  localparam int OP_RING_HOLD = 11;
  localparam int OP_RING_RELEASE = 12;
  localparam int OP_EXPECT_OVERLAP = 13;
  localparam int OP_WAIT_MARKED = 14;
  localparam int OP_SNAPSHOT_RACE = 15;
  localparam int OP_RESET_BOTH = 16;
  localparam int OP_RING_RESET_DESC = 17;
  localparam int OP_KEY_HOLD = 18;
  localparam int OP_KEY_DELAY = 19;
  localparam int OP_LAST_KEY = 20;
  localparam int OP_RING_FALL_DESC = 21;
  localparam int OP_RING_FALL_END = 22;
  localparam int OP_RING_FALL_STREAM = 23;
  localparam int OP_EXPECT_STREAMING = 24;
  localparam logic [31:0] RESET_NOW = 32'hFFFF_FFFF;

  // interface constants
  localparam logic [31:0] ENGINE_ID = 32'h4154_4E01;
  localparam logic [31:0] SCALE_RESET = 32'h3E38_AA3B;
  localparam int KIND_KEY = 0;
  localparam int KIND_QUERY = 1;
  localparam int KIND_TABLE = 2;

  // a pair's tag comes exactly this many cycles before its first P beat
  localparam int TAG_LEAD = 16;

  // ring sequencer operations
  localparam int RING_TRANSACTION = 0;
  localparam int RING_PULSE = 1;
  localparam int RING_HOLD = 2;
  localparam int RING_RELEASE = 3;
  localparam int RING_TIMED = 4;

  // The pipeline from a key's issue to its P beat is 20 cycles at 32 lanes and 22 at 16,
  // so desc_ready must rise inside this window before a descriptor's last P beat.
  localparam int READY_EARLIEST = 24;
  localparam int READY_LATEST = 12;

  // a changed scale lets the tiles drain before the next descriptor's first key
  localparam int DRAIN_GAP = 16;

  // At 16 lanes the engine takes a key beat every four cycles (Interface, section Fill
  // request and fill stream).
  localparam int BEAT_WAIT = (attn_pkg::LANES == 32) ? 2 : 3;
  localparam int TABLE_WAIT = 15;

  // fill_tready is low for exactly this many cycles after a beat is taken
  localparam int KEY_BUSY = (attn_pkg::LANES == 32) ? 1 : 3;
  localparam int QUERY_BUSY = 1;
  localparam int QUERY_SCALE_BUSY = 2;
  localparam int TABLE_BUSY = 15;

  localparam int STALL_LIMIT = 20000;
  localparam real RING_PERIOD = 4.012;
  localparam real RING_START = 1.37;

  // where ring_rst_n falls against a descriptor's last key
  localparam int FALL_AFTER_KEY = 0;
  localparam int FALL_BEFORE_APPLY = 1;
  localparam int FALL_BEFORE_KEY = 2;

  // where ring_rst_n falls against a descriptor's start handshake
  localparam int FALL_AFTER_APPLY = 0;
  localparam int FALL_AFTER_CLOSE = 1;

  // core cycles that ring_rst_n stays low after a planned fall
  localparam int FALL_HOLD = 16;

  // clocks and resets
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // ports
  logic fill_tvalid = 1'b0;
  logic fill_tready;
  logic [511:0] fill_tdata = '0;
  logic [63:0] fill_tuser = '0;
  logic fill_tlast = 1'b0;
  logic fill_req_valid;
  logic fill_req_ready = 1'b0;
  logic [1:0] fill_req_kind;
  logic [15:0] fill_req_index;
  logic [1:0] fill_req_seq;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic p_valid;
  logic [255:0] p_data;
  logic p_tag_valid;
  logic [12:0] p_tag_query_block;
  logic [15:0] p_tag_key_start;
  logic [7:0] p_tag_key_count;
  logic p_tag_first;
  logic p_tag_last;
  logic stat_valid;
  logic stat_ready = 1'b0;
  logic [63:0] stat_data;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  attn_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .fill_tdata     (fill_tdata),
    .fill_tuser     (fill_tuser),
    .fill_tlast     (fill_tlast),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_kind  (fill_req_kind),
    .fill_req_index (fill_req_index),
    .fill_req_seq   (fill_req_seq),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .p_valid        (p_valid),
    .p_data         (p_data),
    .p_tag_valid       (p_tag_valid),
    .p_tag_query_block (p_tag_query_block),
    .p_tag_key_start   (p_tag_key_start),
    .p_tag_key_count   (p_tag_key_count),
    .p_tag_first       (p_tag_first),
    .p_tag_last        (p_tag_last),
    .stat_valid     (stat_valid),
    .stat_ready     (stat_ready),
    .stat_data      (stat_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // case data
  logic [575:0] case_words [MEMORY_WORDS];
  string case_path;
  bit case_loaded = 1'b0;
  longint watchdog_cycles;
  bit print_figure;

  function automatic int section_base(input int section);
    return int'(case_words[section][31:0]);
  endfunction

  function automatic int section_count(input int section);
    return int'(case_words[section][63:32]);
  endfunction

  function automatic logic [575:0] descriptor(input int index);
    return case_words[section_base(SECTION_DESCRIPTOR) + index];
  endfunction

  function automatic int desc_seq(input int index);
    return int'(descriptor(index)[79:64]);
  endfunction

  function automatic int desc_beat_base(input int index);
    return int'(descriptor(index)[111:80]);
  endfunction

  function automatic int desc_beat_count(input int index);
    return int'(descriptor(index)[143:112]);
  endfunction

  function automatic int desc_stat_base(input int index);
    return int'(descriptor(index)[175:144]);
  endfunction

  function automatic int desc_stat_count(input int index);
    return int'(descriptor(index)[207:176]);
  endfunction

  function automatic int desc_pair_base(input int index);
    return int'(descriptor(index)[239:208]);
  endfunction

  function automatic int desc_pair_count(input int index);
    return int'(descriptor(index)[271:240]);
  endfunction

  function automatic bit desc_scale_change(input int index);
    return descriptor(index)[272];
  endfunction

  function automatic int desc_trailing_skipped(input int index);
    return int'(descriptor(index)[287:280]);
  endfunction

  function automatic int pair_block(input int index);
    return int'(case_words[section_base(SECTION_PAIR) + index][15:0]);
  endfunction

  // one tag a pair, in the order of the pair section
  function automatic logic [41:0] pair_tag(input int index);
    return case_words[section_base(SECTION_TAG) + index][41:0];
  endfunction

  // pseudo-random streams, one per process so that each stays repeatable
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  logic [31:0] fetch_random = 32'h1234_5678;
  logic [31:0] stat_random = 32'h9ABC_DEF1;
  logic [31:0] ring_random = 32'h2468_ACE1;
  logic [31:0] script_random = 32'h1357_9BDF;

  // cycle count and failure
  longint core_cycle = 0;
  bit failed = 1'b0;

  // only the first failure is reported, since $finish ends the run after this time step
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (core cycle %0d, %0t)", message, core_cycle, $time);
    end
    $finish;
  endtask

  // clocks: the ring clock runs slightly off 4 ns so that its phase to core_clk drifts
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #RING_START;
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  // bench state shared by the script and the monitors

  // descriptors
  int offered_desc = -1;
  bit first_cycle_offer = 1'b0;
  int accepted_count = 0;
  int request_desc = -1;
  int ready_watch = -1;
  bit ready_hold = 1'b0;
  longint accept_cycle = -1;
  longint ready_cycle [256];
  bit previous_end_known = 1'b0;
  longint previous_end_cycle = 0;

  // expected beats and statistics
  int beat_next = 0;
  int beat_end = 0;
  int stat_next = 0;
  int stat_end = 0;
  int stat_fill = 0;
  int beat_owner [$];
  logic [31:0] sum_expected [];
  bit sum_known [];
  logic [31:0] running_sum [8];
  int blocks_started = 0;
  int stats_taken = 0;
  longint last_p_cycle = -10;
  longint first_figure_cycle = -1;
  longint last_figure_cycle = -1;
  longint figure_beats = 0;
  longint beats_checked = 0;
  longint stats_checked = 0;
  real largest_weight [8];
  real weight_expected [];

  // P tags: expected in order, each due TAG_LEAD cycles before its pair's first beat
  int tag_next = 0;
  int tag_end = 0;
  longint tag_due [$];
  int tag_index [$];
  int pair_left = 0;
  logic [41:0] pair_current;
  bit tag_seen = 1'b0;
  logic [41:0] tag_held;
  longint tags_checked = 0;
  longint last_tag_cycle = -10;

  // sequence numbers: table-loading descriptors since the core reset, modulo 4
  int loads_taken = 0;
  int number_sequence [4];
  int desc_number [256];
  int overlap_requests = 0;
  int marked_beats = 0;
  bit serve_marked = 1'b0;

  // requests
  bit table_pending = 1'b0;
  int next_query = -1;
  int query_last = -1;
  int query_seq_len = 0;
  int pair_next = 0;
  int pair_end = 0;
  int held_last = -1;
  bit [511:0] held_other = '0;
  longint requests_checked = 0;
  bit request_waiting = 1'b0;
  logic [1:0] request_kind_held;
  logic [15:0] request_index_held;
  logic [1:0] request_seq_held;
  bit stat_waiting = 1'b0;
  logic [63:0] stat_data_held;

  // fetcher
  int fetch_latency = 20;
  int fetch_gap_percent = 0;
  int fetch_ready_percent = 100;
  int fetch_kind [$];
  int fetch_index [$];
  int fetch_seq [$];
  int fetch_number [$];
  longint fetch_time [$];
  bit serving = 1'b0;
  int serve_kind;
  int serve_index;
  int serve_number;
  int serve_base;
  int serve_beats;
  int serve_beat;
  int tready_low = 0;
  int tready_busy = 0;
  longint beats_owed = 0;
  bit after_table = 1'b0;
  bit trigger_armed = 1'b0;
  bit trigger_hit = 1'b0;
  int trigger_kind;
  int trigger_beat;

  // one key beat held back to place a descriptor's last key
  bit hold_armed = 1'b0;
  int hold_beat = 0;
  longint hold_release = -1;
  longint hold_reached = -1;
  longint hold_taken = -1;
  longint key_delay = -1;
  longint issue_reference = 0;

  // statistics port
  int stat_mode = 1;
  int stat_percent = 100;

  // core reset tracking
  int core_release = 0;
  bit core_checks = 1'b0;

  // ring
  typedef struct {
    int id;
    int kind;
    bit write;
    logic [7:0] hop;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] expect_value;
    logic [31:0] mask;
    int cycles;
  } ring_op_t;

  ring_op_t ring_queue [$];
  int ring_ops_queued = 0;
  int ring_ops_done = 0;
  bit ring_traffic = 1'b0;
  bit ring_held = 1'b0;
  logic [31:0] scale_shadow = SCALE_RESET;
  bit word_header = 1'b0;
  logic [31:0] word_expect = '0;
  logic [31:0] word_mask = '0;
  int word_id = 0;
  int ring_release = 0;
  bit ring_checks = 1'b0;
  longint ring_edges = 0;
  int ring_ends = 0;
  longint ring_end_cycle = -1;
  bit fall_pending = 1'b0;
  longint fall_edge = -1;
  longint fall_edge_cycle = -1;
  bit forward_expected = 1'b0;
  logic [31:0] forward_data;
  logic [31:0] forward_mask;
  int forward_id;
  longint ring_words_checked = 0;
  int landed_id = 0;

  // request order

  // A skipped pair must be served from a slot. The last requested block is always held, and
  // held_other lists the blocks that may be in the other slot.
  function automatic bit pair_from_slot(input int kb);
    if (kb == held_last) begin
      return 1'b1;
    end
    if (held_other[kb]) begin
      held_other = '0;
      held_other[kb] = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic finish_requests();
    if (request_desc < 0) begin
      return;
    end
    if (table_pending) begin
      fail($sformatf("descriptor %0d ended without its table request", request_desc));
    end
    if (next_query >= 0) begin
      fail($sformatf("descriptor %0d never requested query block %0d", request_desc, next_query));
    end
    while (pair_next < pair_end) begin
      if (!pair_from_slot(pair_block(pair_next))) begin
        fail($sformatf("descriptor %0d never requested key block %0d", request_desc, pair_block(pair_next)));
      end
      pair_next++;
    end
    request_desc = -1;
  endtask

  task automatic start_requests(input int index);
    logic [63:0] word;
    finish_requests();
    word = descriptor(index)[63:0];
    request_desc = index;
    table_pending = word[51];
    query_seq_len = int'(word[16:0]);
    query_last = int'(word[50:38]);
    next_query = int'(word[37:25]);
    if (8 * next_query >= query_seq_len) begin
      next_query = -1;
    end
    pair_next = desc_pair_base(index);
    pair_end = pair_next + desc_pair_count(index);
  endtask

  task automatic check_request(input int kind, input int index, input int number);
    requests_checked++;
    if (request_desc < 0) begin
      fail($sformatf("fill request kind %0d index %0d with no descriptor in progress", kind, index));
    end
    if (number != desc_number[request_desc]) begin
      fail($sformatf("fill request kind %0d index %0d carries sequence number %0d, expected %0d", kind, index,
                     number, desc_number[request_desc]));
    end
    if (kind == KIND_TABLE) begin
      if (!table_pending || index != 0) begin
        fail($sformatf("unexpected table request, index %0d", index));
      end
      table_pending = 1'b0;
      held_last = -1;
      held_other = '0;
      return;
    end
    if (table_pending) begin
      fail($sformatf("request kind %0d index %0d before the table request", kind, index));
    end
    if (kind == KIND_QUERY) begin
      if (index != next_query) begin
        fail($sformatf("query request for block %0d, expected %0d", index, next_query));
      end
      next_query++;
      if (next_query > query_last || 8 * next_query >= query_seq_len) begin
        next_query = -1;
      end
      return;
    end
    if (kind != KIND_KEY) begin
      fail($sformatf("fill request of unknown kind %0d", kind));
    end
    while (pair_next < pair_end && pair_block(pair_next) != index) begin
      if (!pair_from_slot(pair_block(pair_next))) begin
        fail($sformatf("key block %0d requested while block %0d before it was neither requested nor held",
                       index, pair_block(pair_next)));
      end
      pair_next++;
    end
    if (pair_next == pair_end) begin
      fail($sformatf("key block %0d requested but not needed next", index));
    end
    pair_next++;
    if (held_last >= 0) begin
      held_other[held_last] = 1'b1;
    end
    held_last = index;
  endtask

  // fetcher model: answers requests in order after fetch_latency cycles, reset with the core

  function automatic int find_record(input int kind, input int seq, input int index, output int beats);
    int directory;
    int data;
    if (kind == KIND_TABLE) begin
      beats = 16;
      return (seq < section_count(SECTION_TABLE) / 16) ? section_base(SECTION_TABLE) + 16 * seq : -1;
    end
    directory = (kind == KIND_KEY) ? SECTION_KEY_DIRECTORY : SECTION_QUERY_DIRECTORY;
    data = (kind == KIND_KEY) ? SECTION_KEY_DATA : SECTION_QUERY_DATA;
    beats = (kind == KIND_KEY) ? 128 : 8;
    for (int entry = 0; entry < section_count(directory); entry++) begin
      if (case_words[section_base(directory) + entry][31:0] == {16'(seq), 16'(index)}) begin
        return section_base(data) + beats * entry;
      end
    end
    return -1;
  endfunction

  task automatic reset_fetcher();
    fetch_kind.delete();
    fetch_index.delete();
    fetch_seq.delete();
    fetch_number.delete();
    fetch_time.delete();
    serving = 1'b0;
    tready_low = 0;
    after_table = 1'b0;
    tready_busy = 0;
    beats_owed = 0;
    hold_armed = 1'b0;
    hold_release = -1;
    hold_reached = -1;
    hold_taken = -1;
    key_delay = -1;
  endtask

  function automatic int busy_cycles(input int kind, input int beat);
    if (kind == KIND_TABLE) begin
      return TABLE_BUSY;
    end
    if (kind == KIND_QUERY) begin
      return (beat % 4 == 3) ? QUERY_SCALE_BUSY : QUERY_BUSY;
    end
    return KEY_BUSY;
  endfunction

  // sequences with records owed by the fetcher, counting one more request
  function automatic int sequences_owed(input int number);
    bit [3:0] owed;
    int count;
    owed = '0;
    owed[number] = 1'b1;
    if (serving) begin
      owed[serve_number] = 1'b1;
    end
    foreach (fetch_number[entry]) begin
      owed[fetch_number[entry]] = 1'b1;
    end
    count = 0;
    for (int index = 0; index < 4; index++) begin
      count += int'(owed[index]);
    end
    return count;
  endfunction

  // the fetcher still owes a record of another sequence
  function automatic bit records_of_other_sequence(input int number);
    if (serving && serve_number != number) begin
      return 1'b1;
    end
    foreach (fetch_number[entry]) begin
      if (fetch_number[entry] != number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic drive_fetcher();
    logic [575:0] word;
    logic [63:0] user;
    bit held;

    if (serving && fill_tvalid && fill_tready) begin
      if (hold_armed && serve_kind == KIND_KEY && serve_beat == hold_beat) begin
        hold_armed = 1'b0;
        hold_taken = core_cycle;
      end
      serve_beat++;
      if (trigger_armed && serve_kind == trigger_kind && serve_beat == trigger_beat) begin
        trigger_armed = 1'b0;
        trigger_hit = 1'b1;
      end
      if (serve_beat == serve_beats) begin
        serving = 1'b0;
      end
    end

    if (!serving && fetch_kind.size() > 0 && core_cycle >= fetch_time[0]) begin
      serve_kind = fetch_kind.pop_front();
      serve_index = fetch_index.pop_front();
      serve_number = fetch_number.pop_front();
      serve_base = find_record(serve_kind, fetch_seq.pop_front(), serve_index, serve_beats);
      void'(fetch_time.pop_front());
      if (serve_base < 0) begin
        fail($sformatf("the case has no record of kind %0d index %0d", serve_kind, serve_index));
      end
      serve_beat = 0;
      serving = 1'b1;
    end

    held = serving && hold_armed && serve_kind == KIND_KEY && serve_beat == hold_beat &&
           (hold_release < 0 || core_cycle < hold_release);
    if (held && hold_reached < 0) begin
      hold_reached = core_cycle;
    end

    if (fill_tvalid && !fill_tready) begin
      // the beat is held until it is taken
    end else if (serving && !held && (next_random(fetch_random) % 100) >= fetch_gap_percent) begin
      word = case_words[serve_base + serve_beat];
      user = word[575:512];
      serve_marked = user[63] || user[62];
      user[15:0] = 16'(serve_index) ^ {15'b0, user[63]};
      user[17:16] = 2'(serve_kind);
      user[63:62] = 2'(serve_number) ^ {1'b0, user[62]};
      fill_tvalid <= 1'b1;
      fill_tdata <= word[511:0];
      fill_tuser <= user;
      fill_tlast <= (serve_beat == serve_beats - 1);
    end else begin
      fill_tvalid <= 1'b0;
      fill_tdata <= {16{next_random(fetch_random)}};
      fill_tlast <= 1'b0;
    end

    fill_req_ready <= (next_random(fetch_random) % 100) < fetch_ready_percent;
  endtask

  // P beats and statistics

  task automatic core_reset_seen();
    finish_requests_on_reset();
    beat_next = beat_end;
    stat_next = stat_end;
    stat_fill = stat_end;
    beat_owner.delete();
    ready_watch = -1;
    ready_hold = 1'b0;
    previous_end_known = 1'b0;
    blocks_started = 0;
    stats_taken = 0;
    request_waiting = 1'b0;
    stat_waiting = 1'b0;
    held_last = -1;
    held_other = '0;
    reset_fetcher();
    tag_next = tag_end;
    tag_due.delete();
    tag_index.delete();
    pair_left = 0;
    tag_seen = 1'b0;
    loads_taken = 0;
  endtask

  // tag port: fields match the next expected pair, and hold between tags
  task automatic check_tag();
    logic [41:0] port;
    logic [41:0] expected;
    port = {p_tag_last, p_tag_first, p_tag_key_count, p_tag_key_start, 3'b000, p_tag_query_block};
    if (!p_tag_valid) begin
      if (tag_seen && port != tag_held) begin
        fail($sformatf("P tag fields changed from %011h to %011h with p_tag_valid low", tag_held, port));
      end
      return;
    end
    if (tag_next >= tag_end) begin
      fail($sformatf("P tag for query block %0d key %0d with no pair expected", p_tag_query_block, p_tag_key_start));
    end
    if (last_tag_cycle == core_cycle - 1) begin
      fail("P tags in consecutive cycles");
    end
    last_tag_cycle = core_cycle;
    expected = pair_tag(tag_next);
    if (port != expected) begin
      fail($sformatf("P tag %0d: query block %0d, keys %0d+%0d, first %b, last %b; expected %0d, %0d+%0d, %b, %b",
                     tag_next, p_tag_query_block, p_tag_key_start, p_tag_key_count, p_tag_first, p_tag_last,
                     expected[12:0], expected[31:16], expected[39:32], expected[40], expected[41]));
    end
    tag_due.push_back(core_cycle + TAG_LEAD);
    tag_index.push_back(tag_next);
    tag_next++;
    tag_seen = 1'b1;
    tag_held = port;
    tags_checked++;
  endtask

  task automatic finish_requests_on_reset();
    request_desc = -1;
    table_pending = 1'b0;
    next_query = -1;
    pair_next = 0;
    pair_end = 0;
  endtask

  task automatic accept_descriptor(input int index);
    if (beat_next == beat_end) begin
      beat_next = desc_beat_base(index);
    end else if (desc_beat_base(index) != beat_end) begin
      fail("case file: descriptor beats are not contiguous");
    end
    beat_end = desc_beat_base(index) + desc_beat_count(index);
    if (stat_fill == stat_end && stat_next == stat_end) begin
      stat_next = desc_stat_base(index);
      stat_fill = stat_next;
    end else if (desc_stat_base(index) != stat_end) begin
      fail("case file: descriptor statistics are not contiguous");
    end
    stat_end = desc_stat_base(index) + desc_stat_count(index);
    if (desc_beat_count(index) > 0) begin
      beat_owner.push_back(index);
    end
    if (descriptor(index)[51]) begin
      number_sequence[loads_taken % 4] = desc_seq(index);
      loads_taken++;
    end
    if (loads_taken == 0) begin
      fail($sformatf("descriptor %0d is the first after the core reset and does not load a table", index));
    end
    desc_number[index] = (loads_taken - 1) % 4;
    if (tag_next == tag_end) begin
      tag_next = desc_pair_base(index);
    end else if (desc_pair_base(index) != tag_end) begin
      fail("case file: descriptor pairs are not contiguous");
    end
    tag_end = desc_pair_base(index) + desc_pair_count(index);
    start_requests(index);
    ready_cycle[index] = -1;
    ready_watch = index;
    accept_cycle = core_cycle;
    accepted_count++;
  endtask

  task automatic check_beat();
    logic [575:0] word;
    logic [15:0] probability;
    logic [15:0] rescale;
    int owner;
    string fault;

    if (beat_next >= beat_end) begin
      fail("P beat with no beat expected");
    end
    if (last_p_cycle == core_cycle - 1) begin
      fail("P beats in consecutive cycles");
    end
    word = case_words[section_base(SECTION_BEAT) + beat_next];
    owner = beat_owner[0];

    for (int tile = 0; tile < 8; tile++) begin
      probability = p_data[16 * tile +: 16];
      rescale = p_data[16 * tile + 128 +: 16];
      if (!in_bounds(probability, word[16 * tile +: 16], word[256 + tile])) begin
        fail($sformatf("beat %0d tile %0d: P %04h outside %04h..%04h", beat_next, tile, probability,
                       word[16 * tile +: 16], word[16 * tile +: 16] + 16'(word[256 + tile])));
      end
      if (!in_bounds(rescale, word[16 * tile + 128 +: 16], word[264 + tile])) begin
        fail($sformatf("beat %0d tile %0d: rescale %04h outside %04h..%04h", beat_next, tile, rescale,
                       word[16 * tile + 128 +: 16], word[16 * tile + 128 +: 16] + 16'(word[264 + tile])));
      end
      fault = softmax_fault(probability, rescale);
      if (fault != "") begin
        fail($sformatf("beat %0d tile %0d: P %04h, rescale %04h: %s", beat_next, tile, probability, rescale, fault));
      end
    end

    // pairs: each opens with the tag due this cycle and holds exactly key_count beats
    if (pair_left == 0) begin
      if (tag_due.size() == 0 || tag_due[0] != core_cycle) begin
        fail($sformatf("P beat %0d opens a pair with no tag %0d cycles before it", beat_next, TAG_LEAD));
      end
      pair_current = pair_tag(tag_index[0]);
      pair_left = int'(pair_current[39:32]);
      void'(tag_due.pop_front());
      void'(tag_index.pop_front());
      if (pair_current[40] != word[272]) begin
        fail($sformatf("P beat %0d: tag first flag %b, but the beat %s a query block", beat_next, pair_current[40],
                       word[272] ? "starts" : "does not start"));
      end
    end else if (word[272]) begin
      fail($sformatf("P beat %0d starts a query block inside a pair of %0d keys", beat_next, pair_current[39:32]));
    end
    pair_left--;
    if (pair_left == 0 && pair_current[41] != word[273]) begin
      fail($sformatf("P beat %0d ends a pair whose tag last flag is %b, but it %s a query block", beat_next,
                     pair_current[41], word[273] ? "ends" : "does not end"));
    end
    if (pair_left > 0 && word[273]) begin
      fail($sformatf("P beat %0d ends a query block with %0d keys of its pair left", beat_next, pair_left));
    end

    // first key of a query block: eight free statistics entries, counting rows in the tiles
    if (word[272]) begin
      if (8 * blocks_started - stats_taken > 8) begin
        fail($sformatf("query block issued with %0d rows of statistics outstanding",
                       8 * blocks_started - stats_taken));
      end
      blocks_started++;
      for (int tile = 0; tile < 8; tile++) begin
        running_sum[tile] = 32'h0000_0000;
        largest_weight[tile] = 0.0;
      end
    end
    for (int tile = 0; tile < 8; tile++) begin
      running_sum[tile] = sum_update(running_sum[tile], p_data[16 * tile + 128 +: 16], p_data[16 * tile +: 16]);
      largest_weight[tile] = weight_update(largest_weight[tile], p_data[16 * tile +: 16],
                                           p_data[16 * tile + 128 +: 16]);
    end
    if (word[273]) begin
      for (int tile = 0; tile < 8; tile++) begin
        sum_expected[stat_fill + tile] = running_sum[tile];
        weight_expected[stat_fill + tile] = largest_weight[tile];
        sum_known[stat_fill + tile] = 1'b1;
      end
      stat_fill += 8;
    end

    if (beat_next == desc_beat_base(owner)) begin
      if (desc_scale_change(owner) && previous_end_known && core_cycle - previous_end_cycle < DRAIN_GAP) begin
        fail($sformatf("descriptor %0d has a new scale but its first P beat came %0d cycles after the last one",
                       owner, core_cycle - previous_end_cycle));
      end
    end
    if (beat_next == desc_beat_base(owner) + desc_beat_count(owner) - 1) begin
      if (ready_cycle[owner] < 0) begin
        if (desc_trailing_skipped(owner) == 0) begin
          fail($sformatf("desc_ready still low at the last P beat of descriptor %0d", owner));
        end
      end else begin
        if (ready_cycle[owner] < core_cycle - READY_EARLIEST) begin
          fail($sformatf("desc_ready rose %0d cycles before the last P beat of descriptor %0d",
                         core_cycle - ready_cycle[owner], owner));
        end
        if (ready_cycle[owner] > core_cycle - READY_LATEST + desc_trailing_skipped(owner)) begin
          fail($sformatf("desc_ready rose only %0d cycles before the last P beat of descriptor %0d",
                         core_cycle - ready_cycle[owner], owner));
        end
      end
      previous_end_known = 1'b1;
      previous_end_cycle = core_cycle;
      void'(beat_owner.pop_front());
    end

    if (first_figure_cycle < 0) begin
      first_figure_cycle = core_cycle;
    end
    last_figure_cycle = core_cycle;
    figure_beats++;
    beats_checked++;
    last_p_cycle = core_cycle;
    beat_next++;
  endtask

  task automatic check_statistics();
    logic [63:0] word;
    if (stat_next >= stat_end) begin
      fail($sformatf("statistics %016h with none expected", stat_data));
    end
    if (!sum_known[stat_next]) begin
      fail("statistics sent before the last P beat of their query block");
    end
    word = case_words[section_base(SECTION_STAT) + stat_next][63:0];
    if (stat_data[31:0] != word[31:0]) begin
      fail($sformatf("statistics %0d: m %08h, expected %08h", stat_next, stat_data[31:0], word[31:0]));
    end
    if (stat_data[63:32] != sum_expected[stat_next]) begin
      fail($sformatf("statistics %0d: l %08h, expected %08h from the values sent (model's own %08h)", stat_next,
                     stat_data[63:32], sum_expected[stat_next], word[63:32]));
    end

    // the sum is referred to 2^ceil(m), so the largest key weighs 2^(m - ceil(m))
    if (fp32_finite(stat_data[31:0])) begin
      if (!weight_matches(weight_expected[stat_next], stat_data[31:0])) begin
        fail($sformatf("statistics %0d: largest key weighs %f against 2^ceil(m), m %08h gives %f", stat_next,
                       weight_expected[stat_next], stat_data[31:0], reference_weight(stat_data[31:0])));
      end
      if (!sum_near(stat_data[63:32], word[63:32])) begin
        fail($sformatf("statistics %0d: l %08h is not within BF16 rounding of the model's %08h", stat_next,
                       stat_data[63:32], word[63:32]));
      end
    end
    stat_next++;
    stats_taken++;
    stats_checked++;
  endtask

  // core-domain monitor: samples every port on each rising edge

  always @(posedge core_clk) begin
    bit in_reset;
    bit first_cycle;
    logic [41:0] overdue;

    core_cycle++;
    in_reset = !core_rst_n || core_release < 2;
    first_cycle = core_rst_n && core_release == 2;
    core_release = !core_rst_n ? 0 : ((core_release < 3) ? core_release + 1 : core_release);

    if (case_loaded && core_cycle > watchdog_cycles) begin
      fail("watchdog");
    end

    if (!core_checks) begin
      // outputs are not judged before the first reset has acted
    end else if (in_reset) begin
      if (fill_tready || fill_req_valid || desc_ready || p_valid || stat_valid || p_tag_valid) begin
        fail($sformatf("port active during core reset: fill_tready %b fill_req_valid %b desc_ready %b p_valid %b stat_valid %b p_tag_valid %b",
                       fill_tready, fill_req_valid, desc_ready, p_valid, stat_valid, p_tag_valid));
      end
      core_reset_seen();
    end else begin
      if (first_cycle && !desc_ready) begin
        fail("desc_ready low in the first cycle after the core reset");
      end
      if (first_cycle_offer && first_cycle && !(desc_valid && desc_ready)) begin
        fail("descriptor not taken in the first cycle after the core reset");
      end

      // descriptors: once desc_ready is up it stays up until a descriptor is taken
      if (ready_hold && !desc_ready) begin
        fail("desc_ready fell with no descriptor taken");
      end
      if (first_cycle) begin
        ready_hold = 1'b1;
      end
      if (ready_watch >= 0 && ready_cycle[ready_watch] < 0 && desc_ready) begin
        ready_cycle[ready_watch] = core_cycle;
        ready_hold = 1'b1;
      end
      if (desc_valid && desc_ready) begin
        if (offered_desc < 0) begin
          fail("descriptor taken that was not offered");
        end
        accept_descriptor(offered_desc);
        offered_desc = -1;
        ready_hold = 1'b0;
      end

      // fill requests: held until taken, and in the order the descriptor needs them
      if (request_waiting && (!fill_req_valid || fill_req_kind != request_kind_held ||
                              fill_req_index != request_index_held || fill_req_seq != request_seq_held)) begin
        fail("fill request changed before it was taken");
      end
      if (fill_req_valid && request_desc < 0) begin
        fail("fill_req_valid with no descriptor in progress");
      end
      if (fill_req_valid && fill_req_ready) begin
        check_request(int'(fill_req_kind), int'(fill_req_index), int'(fill_req_seq));
        if (records_of_other_sequence(int'(fill_req_seq))) begin
          overlap_requests++;
        end
        if (sequences_owed(int'(fill_req_seq)) > 2) begin
          fail($sformatf("request for sequence %0d while records of two other sequences are owed", fill_req_seq));
        end
        fetch_kind.push_back(int'(fill_req_kind));
        fetch_index.push_back(int'(fill_req_index));
        fetch_seq.push_back(number_sequence[fill_req_seq]);
        fetch_number.push_back(int'(fill_req_seq));
        fetch_time.push_back(core_cycle + fetch_latency);
        beats_owed += (fill_req_kind == KIND_KEY) ? 128 : ((fill_req_kind == KIND_QUERY) ? 8 : 16);
      end
      request_waiting = fill_req_valid && !fill_req_ready;
      request_kind_held = fill_req_kind;
      request_index_held = fill_req_index;
      request_seq_held = fill_req_seq;

      // fill stream: waits of at most two cycles, or 15 for a table beat and the beat after it
      if (fill_tvalid && !fill_tready) begin
        tready_low++;
        if (tready_low > ((serve_kind == KIND_TABLE || after_table) ? TABLE_WAIT : BEAT_WAIT)) begin
          fail($sformatf("fill_tready low for %0d cycles under beat %0d of a kind %0d record, index %0d", tready_low,
                         serve_beat, serve_kind, serve_index));
        end
      end else begin
        tready_low = 0;
      end
      if (fill_tvalid && fill_tready) begin
        after_table = serve_kind == KIND_TABLE;
      end

      // the intake writes one beat at a time, and is ready whenever it owes a record and holds none
      if (tready_busy > 0) begin
        if (fill_tready) begin
          fail($sformatf("fill_tready high with the last beat still %0d cycles from written", tready_busy));
        end
        tready_busy--;
      end else if (beats_owed > 0 && !fill_tready) begin
        fail($sformatf("fill_tready low with %0d beats owed and no beat held", beats_owed));
      end
      if (fill_tvalid && fill_tready) begin
        tready_busy = busy_cycles(serve_kind, serve_beat);
        beats_owed--;
        marked_beats += int'(serve_marked);
      end

      // P port and its tags
      if (p_valid) begin
        check_beat();
      end
      if (tag_due.size() > 0 && tag_due[0] <= core_cycle) begin
        overdue = pair_tag(tag_index[0]);
        fail($sformatf("no P beat %0d cycles after the tag of query block %0d key %0d", TAG_LEAD, overdue[12:0],
                       overdue[31:16]));
      end
      check_tag();

      // statistics port
      if (stat_waiting && (!stat_valid || stat_data != stat_data_held)) begin
        fail("statistics changed before they were taken");
      end
      if (stat_valid && stat_next >= stat_end) begin
        fail($sformatf("stat_valid with no statistics owed, data %016h", stat_data));
      end
      if (stat_valid && stat_ready) begin
        check_statistics();
      end
      stat_waiting = stat_valid && !stat_ready;
      stat_data_held = stat_data;
    end

    // drive the fetcher and the statistics sink for the next cycle
    if (!core_rst_n) begin
      reset_fetcher();
      fill_tvalid <= 1'b0;
      fill_tlast <= 1'b0;
      fill_req_ready <= 1'b0;
    end else if (case_loaded) begin
      drive_fetcher();
    end
    case (stat_mode)
      0: stat_ready <= 1'b0;
      1: stat_ready <= 1'b1;
      default: stat_ready <= (next_random(stat_random) % 100) < stat_percent;
    endcase
  end

  // ring monitor: every taken word comes out one ring cycle later, headers with hop - 1

  always @(posedge ring_clk) begin
    bit in_reset;

    ring_edges++;
    in_reset = !ring_rst_n || ring_release < 2;
    ring_release = !ring_rst_n ? 0 : ((ring_release < 3) ? ring_release + 1 : ring_release);

    // the ring side leaves reset on the second ring edge after the pin rises
    if (in_reset && ring_release == 2) begin
      ring_end_cycle = core_cycle;
      ring_ends++;
    end

    // the ring side's reset flag rises on the first ring edge after the pin falls
    if (fall_pending) begin
      fall_pending = 1'b0;
      fall_edge = ring_edges;
      fall_edge_cycle = core_cycle;
    end

    if (!ring_checks) begin
      forward_expected = 1'b0;
    end else if (in_reset) begin
      if (ring_out_valid) begin
        fail("ring_out_valid during ring reset");
      end
      forward_expected = 1'b0;
    end else begin
      if (forward_expected) begin
        if (!ring_out_valid) begin
          fail($sformatf("ring word %08h not forwarded", forward_data));
        end
        if ((ring_out_data & forward_mask) != (forward_data & forward_mask)) begin
          fail($sformatf("ring word out %08h, expected %08h under mask %08h", ring_out_data, forward_data,
                         forward_mask));
        end
        ring_words_checked++;
        if (forward_id > 0) begin
          ring_ops_done = forward_id;
        end
      end else if (ring_out_valid) begin
        fail("ring_out_valid with no word to forward");
      end

      forward_expected = ring_in_valid;
      if (ring_in_valid && !word_header && word_id > 0) begin
        landed_id = word_id;
      end
      if (word_header) begin
        forward_data = {ring_in_data[31:24] - 8'd1, ring_in_data[23:0]};
        forward_mask = 32'hFFFF_FFFF;
        forward_id = 0;
      end else begin
        forward_data = word_expect;
        forward_mask = word_mask;
        forward_id = word_id;
      end
    end
  end

  // A short pulse on ring_rst_n may fit between two ring edges.
  always @(negedge ring_rst_n) begin
    ring_release = 0;
    fall_pending = 1'b1;
  end

  // ring sequencer: drives words at the falling edge of ring_clk

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = next_random(ring_random);
    word_header = 1'b0;
    word_id = 0;
  endtask

  task automatic ring_word(input logic [31:0] data, input bit header, input logic [31:0] expect_value,
                           input logic [31:0] mask, input int id);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    word_header = header;
    word_expect = expect_value;
    word_mask = mask;
    word_id = id;
  endtask

  // expected value of a targeted read, as the bench knows the registers
  function automatic logic [31:0] register_value(input logic [7:0] address, output logic [31:0] mask);
    mask = 32'hFFFF_FFFF;
    case (address)
      8'h00: return ENGINE_ID;
      8'h01: return scale_shadow;
      8'h02: begin
        mask = 32'h0;
        return 32'h0;
      end
      default: return 32'h0;
    endcase
  endfunction

  task automatic ring_transaction(input ring_op_t op, input int gap_limit);
    logic [31:0] header;
    logic [31:0] payload_out;
    logic [31:0] mask;
    header = {op.hop, op.write, 15'b0, op.address};
    ring_word(header, 1'b1, '0, '0, 0);
    repeat (next_random(ring_random) % (gap_limit + 1)) begin
      ring_idle();
    end
    payload_out = op.data;
    mask = 32'hFFFF_FFFF;
    if (op.hop == 0 && !op.write) begin
      payload_out = op.expect_value;
      mask = op.mask;
    end
    if (op.hop == 0 && op.write && op.address == 8'h01) begin
      scale_shadow = op.data;
    end
    ring_word(op.data, 1'b0, payload_out, mask, op.id);
  endtask

  task automatic ring_reset_start();
    // let the last payload come out before the reset
    ring_idle();
    ring_idle();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    scale_shadow = SCALE_RESET;
  endtask

  task automatic ring_reset_end(input ring_op_t op);
    ring_rst_n = 1'b1;

    // the words of the synchronizer's two cycles are dropped, the next one is taken
    ring_word(next_random(ring_random), 1'b1, '0, '0, 0);
    ring_transaction(op, 0);
  endtask

  task automatic ring_reset_sequence(input ring_op_t op);
    ring_reset_start();
    repeat (op.cycles) begin
      ring_word(next_random(ring_random), 1'b1, '0, '0, 0);
    end
    ring_reset_end(op);
  endtask

  task automatic ring_background();
    ring_op_t op;
    logic [31:0] roll;
    roll = next_random(ring_random);
    op.id = 0;
    op.kind = RING_TRANSACTION;
    op.data = next_random(ring_random);
    op.write = roll[3];
    op.hop = (roll[2:0] < 3) ? 8'd0 : 8'(1 + roll[15:8] % 255);
    op.address = 8'(roll[23:16] % 4);
    if (roll[2:0] == 2) begin
      op.address = 8'(3 + roll[31:24] % 253);
    end

    // targeted writes only where they change nothing
    if (op.hop == 0 && op.write && (op.address == 8'h01 || op.address == 8'h02)) begin
      op.write = 1'b0;
    end
    op.expect_value = register_value(op.address, op.mask);
    ring_transaction(op, 2);
    repeat (next_random(ring_random) % 4) begin
      ring_idle();
    end
  endtask

  initial begin : ring_sequencer
    ring_op_t op;
    ring_in_valid = 1'b0;
    wait (case_loaded);
    #0.2;
    ring_rst_n = 1'b0;
    repeat (6) begin
      @(negedge ring_clk);
    end
    ring_checks = 1'b1;

    forever begin
      if (ring_queue.size() > 0) begin
        op = ring_queue.pop_front();
        case (op.kind)
          RING_PULSE: begin
            ring_reset_sequence(op);
            ring_idle();
          end
          RING_HOLD: begin
            ring_reset_start();
            ring_held = 1'b1;
            ring_ops_done = op.id;
          end
          RING_RELEASE: begin
            @(negedge ring_clk);

            // a planned release ends the ring side's reset on ring edge op.cycles
            if (op.cycles > 0 && ring_edges > longint'(op.cycles) - 2) begin
              fail($sformatf("ring release planned for ring edge %0d, already at edge %0d", op.cycles, ring_edges));
            end
            while (op.cycles > 0 && ring_edges < longint'(op.cycles) - 2) begin
              @(negedge ring_clk);
            end
            ring_held = 1'b0;
            ring_reset_end(op);
            ring_idle();
          end
          RING_TIMED: begin
            while (core_cycle < longint'(op.cycles)) begin
              ring_idle();
            end
            ring_transaction(op, 0);
            ring_idle();
          end
          default: begin
            ring_transaction(op, 2);
            ring_idle();
          end
        endcase
      end else if (ring_held) begin
        // words offered during the reset are neither taken nor forwarded
        ring_word(next_random(ring_random), 1'b1, '0, '0, 0);
      end else if (ring_traffic) begin
        ring_background();
      end else begin
        ring_idle();
      end
    end
  end

  // script

  task automatic push_ring(input int kind, input bit write, input int hop, input int address,
                           input logic [31:0] data, input logic [31:0] expect_value, input logic [31:0] mask,
                           input int cycles, output int id);
    ring_op_t op;
    ring_ops_queued++;
    op.id = ring_ops_queued;
    op.kind = kind;
    op.write = write;
    op.hop = 8'(hop);
    op.address = 8'(address);
    op.data = data;
    op.expect_value = expect_value;
    op.mask = mask;
    op.cycles = cycles;
    ring_queue.push_back(op);
    id = op.id;
  endtask

  task automatic wait_ring(input int id);
    int stall;
    stall = 0;
    while (ring_ops_done < id) begin
      @(negedge core_clk);
      stall++;
      if (stall > 5000) begin
        fail($sformatf("ring operation %0d never came back", id));
      end
    end
  endtask

  task automatic queue_ring(input int kind, input bit write, input int hop, input int address,
                            input logic [31:0] data, input logic [31:0] expect_value, input logic [31:0] mask,
                            input int cycles);
    int id;
    push_ring(kind, write, hop, address, data, expect_value, mask, cycles, id);
    wait_ring(id);
  endtask

  task automatic offer_descriptor(input int index);
    int target;
    @(negedge core_clk);
    target = accepted_count + 1;
    offered_desc = index;
    desc_data = descriptor(index)[63:0];
    desc_valid = 1'b1;
    while (accepted_count < target) begin
      @(negedge core_clk);
    end
    desc_valid = 1'b0;
    desc_data = {next_random(script_random), next_random(script_random)};
  endtask

  // A descriptor without a valid block has no beat to wait for, so `ended` also waits for
  // desc_ready after the last descriptor taken.
  task automatic wait_done(input int settle, input bit ended);
    int stall;
    int beats_seen;
    int stats_seen;
    stall = 0;
    beats_seen = beat_next;
    stats_seen = stat_next;
    while (beat_next != beat_end || stat_next != stat_end ||
           (ended && ready_watch >= 0 && ready_cycle[ready_watch] < 0)) begin
      @(negedge core_clk);
      if (beat_next != beats_seen || stat_next != stats_seen) begin
        stall = 0;
        beats_seen = beat_next;
        stats_seen = stat_next;
      end else begin
        stall++;
      end
      if (stall > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: P beat %0d of %0d, statistics %0d of %0d", STALL_LIMIT,
                       beat_next, beat_end, stat_next, stat_end));
      end
    end
    repeat (settle + 1) begin
      @(negedge core_clk);
    end
    finish_requests();
    if (tag_next != tag_end || pair_left != 0) begin
      fail($sformatf("P tag %0d of %0d missing with no descriptor in progress", tag_next, tag_end));
    end
    if (!desc_ready) begin
      fail("desc_ready low with no descriptor in progress");
    end
    if (fill_req_valid || p_valid || stat_valid) begin
      fail("engine active with no descriptor in progress");
    end
  endtask

  task automatic core_reset(input int cycles, input int follow, input int kind, input logic [31:0] beat);
    if (beat != RESET_NOW) begin
      trigger_kind = kind;
      trigger_beat = int'(beat);
      trigger_hit = 1'b0;
      trigger_armed = 1'b1;
      while (!trigger_hit) begin
        @(negedge core_clk);
      end
    end else begin
      @(negedge core_clk);
    end

    // the fetcher shares core_rst_n, so it drops its record at once
    core_rst_n = 1'b0;
    fill_tvalid = 1'b0;
    fill_tlast = 1'b0;
    fill_req_ready = 1'b0;
    if (follow > 0) begin
      offered_desc = follow - 1;
      desc_data = descriptor(follow - 1)[63:0];
      desc_valid = 1'b1;
      first_cycle_offer = 1'b1;
    end
    repeat (cycles) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    if (follow > 0) begin
      while (offered_desc >= 0) begin
        @(negedge core_clk);
      end
      desc_valid = 1'b0;
      first_cycle_offer = 1'b0;
    end
  endtask

  // A scale write that lands while the snapshot of the first descriptor is in flight, then a
  // one-cycle core reset and the second descriptor in the first cycle after it. The ring
  // side may still hold its image and acknowledge from the cut handshake, and the second
  // descriptor must not take them.
  task automatic snapshot_race(input int first, input int follow, input logic [31:0] value, input int write_offset,
                               input int reset_delay);
    int id;
    int stall;
    offer_descriptor(first);
    push_ring(RING_TIMED, 1'b1, 0, 8'h01, value, '0, '0, int'(accept_cycle) + write_offset, id);
    stall = 0;
    while (landed_id != id) begin
      @(negedge core_clk);
      stall++;
      if (stall > 5000) begin
        fail($sformatf("scale write %0d never reached the ring", id));
      end
    end
    repeat (reset_delay) begin
      @(negedge core_clk);
    end
    core_reset(1, follow + 1, 0, RESET_NOW);
    wait_ring(id);
  endtask

  // descriptor taken on core edge `cycle`
  task automatic offer_at(input int index, input longint cycle);
    if (core_cycle >= cycle) begin
      fail($sformatf("descriptor %0d planned for core edge %0d, already at edge %0d", index, cycle, core_cycle));
    end
    while (core_cycle < cycle - 1) begin
      @(negedge core_clk);
    end
    offered_desc = index;
    desc_data = descriptor(index)[63:0];
    desc_valid = 1'b1;
    while (offered_desc >= 0) begin
      @(negedge core_clk);
    end
    desc_valid = 1'b0;
    desc_data = {next_random(script_random), next_random(script_random)};
    if (accept_cycle != cycle) begin
      fail($sformatf("descriptor %0d taken on core edge %0d, planned for %0d", index, accept_cycle, cycle));
    end
  endtask

  // Both reset pins low together, the ring pin released `lead` core cycles before the core
  // pin, and a descriptor taken two core cycles after both sides have left reset.
  task automatic reset_both(input int lead, input int index);
    int ends;
    longint core_end;
    longint both_end;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scale_shadow = SCALE_RESET;
    fill_tvalid = 1'b0;
    fill_tlast = 1'b0;
    fill_req_ready = 1'b0;
    repeat (12) begin
      @(negedge core_clk);
    end

    ends = ring_ends;
    ring_rst_n = 1'b1;
    repeat (lead) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;

    // the core leaves reset on the second core edge after its pin
    core_end = core_cycle + 2;
    while (ring_ends == ends) begin
      @(negedge core_clk);
    end
    both_end = (ring_end_cycle > core_end) ? ring_end_cycle : core_end;
    offer_at(index, both_end + 2);
  endtask

  // ring_rst_n low for `pulse_ps` with the ring idle, and a descriptor taken `place` core
  // cycles after the ring side has left reset
  task automatic ring_reset_desc(input int pulse_ps, input int index, input int place);
    int ends;
    @(negedge core_clk);
    ends = ring_ends;
    ring_rst_n = 1'b0;
    scale_shadow = SCALE_RESET;
    #(real'(pulse_ps) / 1000.0);
    ring_rst_n = 1'b1;
    while (ring_ends == ends) begin
      @(negedge core_clk);
    end
    offer_at(index, ring_end_cycle + place);
  endtask

  function automatic longint ring_edge_ps(input longint number);
    return longint'(RING_START * 1000.0) + (number - 1) * longint'(RING_PERIOD * 1000.0);
  endfunction

  // Core edges up to ring edge `number`, from the timing of the two clock generators, or -1
  // where the two clocks' edges meet. Verilator gives $realtime in whole nanoseconds here,
  // which is too coarse for this.
  function automatic longint cycle_at_ring_edge(input longint number);
    longint half_ps;
    longint edge_ps;
    half_ps = longint'(core_period * 500.0);
    edge_ps = ring_edge_ps(number);
    if ((edge_ps - half_ps) % (2 * half_ps) == 0) begin
      return -1;
    end
    return (edge_ps + half_ps) / (2 * half_ps);
  endfunction

  // The fetcher stops at the held key beat, and the stream catches up with it: the P beats
  // of every key before it are out. The descriptor's keys start at the record's first beat.
  task automatic wait_key_held();
    int stall;
    stall = 0;
    while (hold_reached < 0 || ready_watch < 0 || beat_next < desc_beat_base(ready_watch) + hold_beat) begin
      @(negedge core_clk);
      stall++;
      if (stall > STALL_LIMIT) begin
        fail($sformatf("the fetcher never reached key beat %0d", hold_beat));
      end
    end
  endtask

  task automatic wait_last_issue(output longint issue);
    int stall;
    if (ready_watch < 0) begin
      fail("no descriptor taken since the core reset");
    end
    stall = 0;
    while (ready_cycle[ready_watch] < 0) begin
      @(negedge core_clk);
      stall++;
      if (stall > STALL_LIMIT) begin
        fail($sformatf("descriptor %0d never issued its last key", ready_watch));
      end
    end

    // desc_ready rises in the cycle after the last key issues
    issue = ready_cycle[ready_watch] - 1;
  endtask

  // Hand over the held beat and measure the cycles from it to the descriptor's last key.
  // Issue only comes on every other cycle, so the delay holds for a beat taken on a cycle
  // of the same parity relative to issue_reference.
  task automatic measure_key_delay();
    longint issue;
    wait_key_held();
    hold_release = core_cycle + 1;
    wait_last_issue(issue);
    key_delay = issue - hold_taken;
    issue_reference = issue;
  endtask

  // With the ring side held in reset, end its reset on a ring edge chosen so that the
  // descriptor's last key issues `place` core cycles after that edge, and hand over the held
  // beat to match.
  task automatic place_last_key(input int place);
    longint release_edge;
    longint expected_end;
    longint target;
    longint issue;
    int id;
    wait_key_held();
    if (key_delay < 0) begin
      fail("no key delay measured since the core reset");
    end
    if (!ring_held) begin
      fail("last key placed with the ring side out of reset");
    end

    // the phase of the two clocks drifts by a core cycle in about 83 ring cycles
    release_edge = ring_edges + 6;
    forever begin
      expected_end = cycle_at_ring_edge(release_edge);
      target = expected_end + place;
      if (expected_end >= 0 && (target - issue_reference) % 2 == 0 && target - key_delay > core_cycle + 2) begin
        break;
      end
      release_edge++;
      if (release_edge > ring_edges + 400) begin
        fail($sformatf("no ring edge found to place the last key %0d core cycles after it", place));
        return;
      end
    end
    hold_release = target - key_delay - 1;
    push_ring(RING_RELEASE, 1'b0, 0, 8'h00, '0, ENGINE_ID, 32'hFFFF_FFFF, int'(release_edge), id);
    wait_last_issue(issue);
    wait_ring(id);
    if (ring_end_cycle != expected_end) begin
      fail($sformatf("ring side left reset after core edge %0d, expected %0d", ring_end_cycle, expected_end));
    end
    if (issue - ring_end_cycle != place) begin
      fail($sformatf("last key issued %0d core cycles after the ring side left reset, planned %0d",
                     issue - ring_end_cycle, place));
    end
  endtask

  // times of core edges, in ps
  function automatic longint core_edge_ps(input longint cycle);
    return (2 * cycle - 1) * longint'(core_period * 500.0);
  endfunction

  function automatic longint core_fall_ps(input longint cycle);
    return 2 * cycle * longint'(core_period * 500.0);
  endfunction

  // number of the first ring edge after time `ps`
  function automatic longint ring_edge_after(input longint ps);
    longint start;
    longint period;
    start = longint'(RING_START * 1000.0);
    period = longint'(RING_PERIOD * 1000.0);
    if (ps < start) begin
      return 1;
    end
    return (ps - start) / period + 2;
  endfunction

  // Core edge on which the core first sees a ring reset whose pin falls on the falling core
  // edge after core edge `cycle`, or -1 where edges meet. The ring side's reset flag rises on
  // the first ring edge after the fall and crosses through two synchronizer stages.
  function automatic longint reset_seen_cycle(input longint cycle);
    longint flag_edge;
    longint flag_cycle;
    flag_edge = ring_edge_after(core_fall_ps(cycle));
    if (ring_edge_ps(flag_edge - 1) == core_fall_ps(cycle)) begin
      return -1;
    end
    flag_cycle = cycle_at_ring_edge(flag_edge);
    return (flag_cycle < 0) ? -1 : flag_cycle + 3;
  endfunction

  // ring_rst_n falls on a falling core edge, and descriptor `index` is taken `place` cycles
  // after the first core edge after the fall. Its snapshot handshake starts on the next core
  // edge, and the fall is placed against the ring edges so that the core sees the reset
  // `margin` + 1 cycles after that. With margin 0 the handshake starts on the last core edge
  // before the core sees the reset.
  task automatic ring_fall_desc(input int index, input int place, input int margin);
    longint fall;
    longint seen;
    int ends;
    fall = core_cycle + 4;
    forever begin
      seen = reset_seen_cycle(fall);
      if (seen >= 0 && seen == fall + place + 3 + margin) begin
        break;
      end
      fall++;
      if (fall > core_cycle + 2000) begin
        fail($sformatf("no core edge found to take descriptor %0d %0d cycles after ring_rst_n falls, %0d before the core sees it",
                       index, place, margin));
        return;
      end
    end

    while (core_cycle < fall) begin
      @(negedge core_clk);
    end
    ends = ring_ends;
    ring_rst_n = 1'b0;
    scale_shadow = SCALE_RESET;
    offer_at(index, fall + 1 + place);
    while (fall_pending) begin
      @(negedge core_clk);
    end
    if (fall_edge_cycle + 3 != seen) begin
      fail($sformatf("ring side's reset flag rose after core edge %0d, planned after %0d", fall_edge_cycle, seen - 3));
    end

    while (core_cycle < fall + FALL_HOLD) begin
      @(negedge core_clk);
    end
    ring_rst_n = 1'b1;
    while (ring_ends == ends) begin
      @(negedge core_clk);
    end
  endtask

  // With the fetcher holding the descriptor's last key beat, hand it over so that the last
  // key issues on a chosen core edge, and drop ring_rst_n against that edge. The end handshake
  // starts on the next core edge and raises its request on the one after. The request takes
  // two ring edges to cross, the ring side copies the status on the third and applies it on
  // the fourth, so a fall before that edge cuts the handshake. The pin falls
  //   FALL_AFTER_KEY: on the falling core edge `place` cycles after the last key
  //   FALL_BEFORE_APPLY: on the last falling core edge before the ring side would apply
  //   FALL_BEFORE_KEY: two cycles before the last key, timed so that the core sees the reset
  //   on the edge after the handshake has started
  task automatic ring_fall_end(input int mode, input int place);
    longint target;
    longint fall;
    longint apply_edge;
    longint fall_edges;
    longint issue;
    bit found;
    int ends;
    wait_key_held();
    if (key_delay < 0) begin
      fail("no key delay measured since the core reset");
    end
    if (!ring_rst_n || ring_release < 3) begin
      fail("ring side in reset before the planned fall");
    end
    if (mode == FALL_AFTER_KEY && place < 1) begin
      fail($sformatf("case file: ring_rst_n planned %0d cycles after the last key", place));
    end

    target = core_cycle + key_delay + 4;
    forever begin
      apply_edge = ring_edge_after(core_edge_ps(target + 2)) + 3;
      case (mode)
        FALL_AFTER_KEY: fall = target + place;
        FALL_BEFORE_APPLY: fall = (ring_edge_ps(apply_edge) - 1) / core_fall_ps(1);
        default: fall = target - 2;
      endcase
      found = (target - issue_reference) % 2 == 0 && cycle_at_ring_edge(apply_edge - 3) >= 0 &&
              core_fall_ps(fall) < ring_edge_ps(apply_edge);
      if (mode == FALL_BEFORE_APPLY) begin
        found = found && core_fall_ps(fall) > ring_edge_ps(apply_edge - 1);
      end
      if (mode == FALL_BEFORE_KEY) begin
        found = found && reset_seen_cycle(fall) == target + 2;
      end
      if (found) begin
        break;
      end
      target++;
      if (target > core_cycle + key_delay + 2000) begin
        fail($sformatf("no core edge found to place the last key against ring_rst_n (mode %0d)", mode));
        return;
      end
    end
    hold_release = target - key_delay - 1;

    while (core_cycle < fall) begin
      @(negedge core_clk);
    end
    ends = ring_ends;
    fall_edges = ring_edges;
    ring_rst_n = 1'b0;
    scale_shadow = SCALE_RESET;
    wait_last_issue(issue);
    if (issue != target) begin
      fail($sformatf("last key issued on core edge %0d, planned %0d", issue, target));
    end
    if (fall_edges >= apply_edge) begin
      fail($sformatf("ring_rst_n fell after ring edge %0d, on which the ring side applies the end status",
                     apply_edge));
    end
    if (mode == FALL_BEFORE_APPLY && fall_edges != apply_edge - 1) begin
      fail($sformatf("ring_rst_n fell after ring edge %0d, planned after %0d", fall_edges, apply_edge - 1));
    end
    while (fall_pending) begin
      @(negedge core_clk);
    end
    if (mode == FALL_BEFORE_KEY && fall_edge_cycle + 3 != target + 2) begin
      fail($sformatf("core sees the ring reset on core edge %0d, planned %0d", fall_edge_cycle + 3, target + 2));
    end

    while (core_cycle < fall + FALL_HOLD) begin
      @(negedge core_clk);
    end
    ring_rst_n = 1'b1;
    while (ring_ends == ends) begin
      @(negedge core_clk);
    end
  endtask

  // Descriptor `index` is taken, and ring_rst_n falls on the falling core edge `delay` cycles
  // later, with the start status already in the ring side's registers. The start handshake
  // raises its request on the second core edge after the descriptor is taken, and the ring
  // side applies the status and acknowledges on the fourth ring edge after that. The core
  // drops the request on the third core edge after that ring edge, the acknowledge falls on
  // the third ring edge after the request does, and the core closes the handshake on the third
  // core edge after that. The pin falls
  //   FALL_AFTER_APPLY: after the ring edge that applies the status, before the core closes
  //   FALL_AFTER_CLOSE: after the core has closed the handshake
  // It stays low for FALL_HOLD core cycles, or for `pulse_ps` where that is given, and the
  // descriptor must still be streaming once the ring side has left reset.
  task automatic ring_fall_stream(input int index, input int delay, input int phase, input int pulse_ps);
    longint taken;
    longint fall;
    longint apply_edge;
    longint answer;
    longint acknowledge_fall;
    longint closed;
    longint fall_edges;
    int ends;
    taken = core_cycle + 2;
    offer_at(index, taken);
    fall = taken + delay;
    apply_edge = ring_edge_after(core_edge_ps(taken + 2)) + 3;
    answer = cycle_at_ring_edge(apply_edge) + 3;
    acknowledge_fall = ring_edge_after(core_edge_ps(answer)) + 2;
    closed = cycle_at_ring_edge(acknowledge_fall) + 3;
    if (cycle_at_ring_edge(apply_edge) < 0 || cycle_at_ring_edge(acknowledge_fall) < 0) begin
      fail($sformatf("descriptor %0d: a ring edge of its start handshake meets a core edge", index));
    end

    while (core_cycle < fall) begin
      @(negedge core_clk);
    end
    ends = ring_ends;
    fall_edges = ring_edges;
    ring_rst_n = 1'b0;
    scale_shadow = SCALE_RESET;
    if (fall_edges < apply_edge) begin
      fail($sformatf("ring_rst_n fell after ring edge %0d, before edge %0d that applies the start status",
                     fall_edges, apply_edge));
    end
    if (phase == FALL_AFTER_APPLY && fall >= closed) begin
      fail($sformatf("ring_rst_n fell after core edge %0d, once the start handshake closed on edge %0d", fall,
                     closed));
    end
    if (phase == FALL_AFTER_CLOSE && fall < closed) begin
      fail($sformatf("ring_rst_n fell after core edge %0d, before the start handshake closes on edge %0d", fall,
                     closed));
    end

    if (pulse_ps > 0) begin
      #(real'(pulse_ps) / 1000.0);
    end else begin
      while (core_cycle < fall + FALL_HOLD) begin
        @(negedge core_clk);
      end
    end
    ring_rst_n = 1'b1;
    while (ring_ends == ends) begin
      @(negedge core_clk);
    end
    expect_streaming();
  endtask

  // the last descriptor taken has not issued its last key yet
  task automatic expect_streaming();
    if (ready_watch < 0) begin
      fail("no descriptor taken since the core reset");
    end
    if (ready_cycle[ready_watch] >= 0) begin
      fail($sformatf("descriptor %0d issued its last key on core edge %0d, while the case still needs it streaming",
                     ready_watch, ready_cycle[ready_watch] - 1));
    end
  endtask

  task automatic run_script();
    logic [575:0] word;
    int address;
    address = section_base(SECTION_SCRIPT);
    forever begin
      word = case_words[address];
      case (int'(word[7:0]))
        OP_END: return;
        OP_DESC: offer_descriptor(int'(word[39:8]));
        OP_WAIT_DONE: wait_done(int'(word[39:8]), word[40]);
        OP_WAIT: begin
          repeat (int'(word[39:8])) begin
            @(negedge core_clk);
          end
        end
        OP_RING_WRITE: queue_ring(RING_TRANSACTION, 1'b1, int'(word[39:8]), int'(word[71:40]), word[103:72], '0,
                                  '0, 0);
        OP_RING_READ: queue_ring(RING_TRANSACTION, 1'b0, int'(word[39:8]), int'(word[71:40]), '0, word[103:72],
                                 word[135:104], 0);
        OP_CORE_RESET: core_reset(int'(word[39:8]), int'(word[71:40]), int'(word[103:72]), word[135:104]);
        OP_RING_RESET: queue_ring(RING_PULSE, 1'b0, 0, int'(word[71:40]), '0, word[103:72], word[135:104],
                                  int'(word[39:8]));
        OP_RING_HOLD: queue_ring(RING_HOLD, 1'b0, 0, 0, '0, '0, '0, 0);
        OP_RING_RELEASE: queue_ring(RING_RELEASE, 1'b0, 0, int'(word[71:40]), '0, word[103:72], word[135:104], 0);
        OP_SNAPSHOT_RACE: snapshot_race(int'(word[39:8]), int'(word[71:40]), word[103:72], int'(word[119:104]),
                                        int'(word[135:120]));
        OP_WAIT_MARKED: begin
          while (marked_beats < int'(word[39:8])) begin
            @(negedge core_clk);
          end
        end
        OP_EXPECT_OVERLAP: begin
          if (overlap_requests < int'(word[39:8])) begin
            fail($sformatf("%0d requests went out for a new sequence while the fetcher owed records of the last, the case needs %0d",
                           overlap_requests, word[39:8]));
          end
        end
        OP_STAT_READY: begin
          stat_mode = int'(word[39:8]);
          stat_percent = int'(word[71:40]);
        end
        OP_FETCH: begin
          fetch_latency = int'(word[39:8]);
          fetch_gap_percent = int'(word[71:40]);
          fetch_ready_percent = int'(word[103:72]);
        end
        OP_RING_TRAFFIC: ring_traffic = word[8];
        OP_RESET_BOTH: reset_both(int'(word[39:8]), int'(word[71:40]));
        OP_RING_RESET_DESC: ring_reset_desc(int'(word[39:8]), int'(word[71:40]), int'(word[103:72]));
        OP_KEY_HOLD: begin
          hold_beat = int'(word[39:8]);
          hold_release = -1;
          hold_reached = -1;
          hold_armed = 1'b1;
        end
        OP_KEY_DELAY: measure_key_delay();
        OP_LAST_KEY: place_last_key(int'(word[39:8]));
        OP_RING_FALL_DESC: ring_fall_desc(int'(word[39:8]), int'(word[71:40]), int'(word[103:72]));
        OP_RING_FALL_END: ring_fall_end(int'(word[39:8]), int'(word[71:40]));
        OP_RING_FALL_STREAM: ring_fall_stream(int'(word[39:8]), int'(word[71:40]), int'(word[103:72]),
                                              int'(word[135:104]));
        OP_EXPECT_STREAMING: expect_streaming();
        default: fail($sformatf("case file: unknown script operation %0d", word[7:0]));
      endcase
      address++;
    end
  endtask

  initial begin : script
    string test;
    int seed;
    int file;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    case_path = (test == "random") ? $sformatf("tests/cases/top_random_%0d.hex", seed)
                                   : $sformatf("tests/cases/top_%s.hex", test);
    file = $fopen(case_path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s not found", case_path));
    end
    $fclose(file);
    for (int index = 0; index < MEMORY_WORDS; index++) begin
      case_words[index] = '0;
    end
    $readmemh(case_path, case_words);
    if (case_words[0][31:0] != 32'h4154_4E54) begin
      fail($sformatf("case file %s unreadable", case_path));
    end
    if (self_test("tests/cases/fp32_vectors.hex") != 0) begin
      fail("FP32 arithmetic of the bench disagrees with the model");
    end
    watchdog_cycles = longint'(case_words[HEADER_WATCHDOG][63:0]);
    print_figure = case_words[HEADER_FLAGS][0];
    sum_expected = new[section_count(SECTION_STAT) + 8];
    sum_known = new[section_count(SECTION_STAT) + 8];
    weight_expected = new[section_count(SECTION_STAT) + 8];
    foreach (sum_known[index]) begin
      sum_known[index] = 1'b0;
    end
    fetch_random ^= 32'(seed * 7919);
    script_random ^= 32'(seed * 104729);
    case_loaded = 1'b1;

    // both resets from the start, the ring released first with a read in its first cycle
    #0.2;
    core_rst_n = 1'b0;
    repeat (4) begin
      @(negedge core_clk);
    end
    core_checks = 1'b1;
    queue_ring(RING_PULSE, 1'b0, 0, 0, '0, ENGINE_ID, 32'hFFFF_FFFF, 3);
    repeat (3) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    repeat (4) begin
      @(negedge core_clk);
    end

    run_script();

    // nothing more may come out
    repeat (200) begin
      @(negedge core_clk);
    end
    if (beat_next != beat_end || stat_next != stat_end) begin
      fail($sformatf("run ended with P beat %0d of %0d and statistics %0d of %0d", beat_next, beat_end, stat_next,
                     stat_end));
    end
    if (tag_next != tag_end || pair_left != 0) begin
      fail($sformatf("run ended with P tag %0d of %0d", tag_next, tag_end));
    end
    $display("bench: %s, %0d P beats, %0d statistics, %0d P tags, %0d requests, %0d ring words checked in %0d cycles",
             test, beats_checked, stats_checked, tags_checked, requests_checked, ring_words_checked, core_cycle);
    if (print_figure && figure_beats > 1) begin
      $display("FIGURE macs_per_cycle %0.2f",
               512.0 * real'(figure_beats) / real'(last_figure_cycle - first_figure_cycle + 1));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
