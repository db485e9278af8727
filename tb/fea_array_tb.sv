module fea_array_tb;

  localparam int MACHINES = fea_pkg::MACHINES;
  localparam int TILES = fea_pkg::TILES;
  localparam int QUERIES = fea_pkg::QUERIES;
  localparam int CHAINS = fea_pkg::TOP_CHAINS;
  localparam int WORD_BITS = 64 * TILES;
  localparam int HOLD_BOUND = MACHINES + 4;
  localparam int DOCUMENT_BEATS = 12;
  localparam int BUFFER_DOCUMENTS = 128 / MACHINES;
  localparam int LOG_SIZE = 256;
  localparam real RING_PERIOD_NS = 10.007;

  localparam int STATUS_LOST = -1;
  localparam int STATUS_UNANSWERED = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_CORE_RESET = 3;
  localparam int STATUS_MALFORMED = 4;

  localparam logic [3:0] COMMAND_WRITE = 4'h1;
  localparam logic [3:0] COMMAND_READ = 4'h2;
  localparam logic [3:0] COMMAND_STATUS = 4'h3;

  localparam int CONFIG_TYPICAL = 0;
  localparam int CONFIG_VIRUS = 1;
  localparam int CONFIG_SPARSE = 2;
  localparam int CONFIG_NARROW = 3;
  localparam int CONFIG_OVERLAP = 4;

  localparam int STYLE_TYPICAL = 0;
  localparam int STYLE_FULL = 1;
  localparam int STYLE_VIRUS = 2;
  localparam int STYLE_WILD = 3;
  localparam int STYLE_NARROW = 4;
  localparam int STYLE_SCATTER = 5;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic hit_valid;
  logic [127:0] hit_data;
  logic hit_ready;
  logic feat_valid;
  logic [WORD_BITS-1:0] feat_data;
  logic feat_last;
  logic [3:0] feat_query;
  logic [25:0] feat_tag;
  logic feat_ready;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  fea_array dut (
    .clk(clk),
    .rst_n(rst_n),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_ready(hit_ready),
    .feat_valid(feat_valid),
    .feat_data(feat_data),
    .feat_last(feat_last),
    .feat_query(feat_query),
    .feat_tag(feat_tag),
    .feat_ready(feat_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control and reporting
  string test_name;
  int seed;
  real period_ns;
  bit clocks_running = 1'b0;
  int errors;
  longint checks;
  longint minimum_documents;
  longint cycle;

  // loop bounds held in variables, so that loops around ring calls are not unrolled
  int tile_count;
  int machine_count;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // xorshift generator with its own seed, so that a run gives the same stimulus in every simulator. It is a class
  // because Verilator inlines module functions at every call, and class methods are compiled once.
  class stimulus_generator;
    logic [63:0] state;
    logic [15:0] position;

    function new(input logic [63:0] seed_state);
      state = (seed_state == 64'd0) ? 64'd1 : seed_state;
      position = 16'd0;
    endfunction

    function logic [31:0] word();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(input int low, input int high);
      logic [31:0] value;
      value = word();
      return low + int'(value % (high - low + 1));
    endfunction

    function bit chance(input int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [15:0] mask();
      logic [15:0] bits;
      int count;
      bits = 16'h0000;
      count = range(1, 3);
      for (int i = 0; i < count; i++) begin
        if (chance(85)) bits[range(0, 7)] = 1'b1;
        else bits[range(8, 15)] = 1'b1;
      end
      return bits;
    endfunction

    function logic [15:0] window();
      case (range(0, 4))
        0: return 16'(range(0, 15));
        1: return 16'(range(16, 300));
        2: return 16'hFFFF;
        3: return 16'(range(0, 65535));
        default: return 16'(range(2, 40));
      endcase
    endfunction

    function logic [63:0] configuration(input int kind);
      logic [15:0] mask_a;
      logic [15:0] mask_b;
      logic [15:0] span_window;
      logic [7:0] field_mask;
      int shared;
      bit enable;
      bit ordered;
      ordered = chance(40);
      enable = chance(92);
      mask_a = mask();
      mask_b = chance(10) ? mask_a : mask();
      if (chance(4)) mask_b = 16'h0000;
      field_mask = 8'(range(0, 255));
      field_mask[range(0, 7)] = 1'b1;
      span_window = window();
      case (kind)
        CONFIG_VIRUS: return {16'hFFFF, 8'hFF, 16'hFFFF, 16'hFFFF, 6'd0, ordered, 1'b1};
        CONFIG_SPARSE: begin
          // disabled machines get full masks, so a machine that ignores enable is seen
          if (chance(35)) return {16'hFFFF, 8'hFF, 16'hFFFF, 16'hFFFF, 6'd0, ordered, 1'b0};
          return {span_window, field_mask, mask_b, mask_a, 6'd0, ordered, enable};
        end
        CONFIG_OVERLAP: begin
          // terms 0 to 3 only, with masks that often share a term, so hits fall in
          // set A, set B or both, and spans of any size reach the minimum
          mask_a = 16'(range(0, 15));
          mask_b = 16'(range(0, 15));
          shared = range(0, 3);
          mask_a[shared] = 1'b1;
          mask_b[shared] = 1'b1;
          span_window = chance(70) ? 16'hFFFF : 16'(range(0, 65535));
          return {span_window, 8'hFF, mask_b, mask_a, 6'd0, 1'b0, 1'b1};
        end
        CONFIG_NARROW: begin
          mask_a = 16'(1 << range(0, 3));
          mask_b = 16'(1 << range(0, 3));
          field_mask = 8'(1 << range(0, 1)) | 8'(range(0, 3));
          return {16'(range(1, 8)), field_mask, mask_b, mask_a, 6'd0, ordered, 1'b1};
        end
        default: return {span_window, field_mask, mask_b, mask_a, 6'd0, ordered, enable};
      endcase
    endfunction

    // The fields of a hit are members rather than locals, because Verilator
    // 5.046 drops a store to a function local when another method call follows
    // it in the same branch. As locals, every term was drawn as 0.
    int term;
    int field;
    bit valid;

    function logic [23:0] hit(input int style);
      case (style)
        STYLE_VIRUS: begin
          position = position + 16'(range(1, 37));
          term = range(0, 15);
          field = range(0, 7);
          valid = 1;
        end
        STYLE_WILD: begin
          if (chance(30)) position = 16'(range(0, 65535));
          else position = position + 16'(range(0, 40));
          term = range(0, 15);
          field = range(0, 7);
          valid = chance(80);
        end
        STYLE_SCATTER: begin
          // positions out of order within and across beats, mostly inside one
          // 1024 block so that the low bits decide the order of two positions
          if (chance(10)) position = 16'(range(0, 65535));
          else position = {position[15:10], 10'(range(0, 1023))};
          term = range(0, 3);
          field = range(0, 7);
          valid = chance(70);
        end
        STYLE_NARROW: begin
          position = position + 16'(range(0, 4));
          term = range(0, 3);
          field = range(0, 1);
          valid = chance(95);
        end
        default: begin
          position = position + 16'(range(0, 9));
          term = chance(85) ? range(0, 7) : range(8, 15);
          field = range(0, 7);
          valid = (style == STYLE_FULL) ? 1'b1 : chance(95);
        end
      endcase
      return {valid, 3'(field), 4'(term), position};
    endfunction

    function logic [127:0] beat(input int style, input int query, input bit start, input bit finish, input int tag);
      logic [95:0] hits;
      logic [25:0] header_tag;
      logic [3:0] header_query;
      for (int h = 0; h < 4; h++) hits[24*h +: 24] = hit(style);
      // query and tag of other beats are don't-care and get noise
      header_tag = start ? 26'(tag) : 26'(word());
      header_query = start ? 4'(query) : 4'(range(0, 15));
      return {header_tag, finish, start, header_query, hits};
    endfunction
  endclass

  stimulus_generator generator;

  function automatic logic [31:0] random_word();
    return generator.word();
  endfunction

  function automatic int random_range(input int low, input int high);
    return generator.range(low, high);
  endfunction

  function automatic bit chance(input int percent);
    return generator.chance(percent);
  endfunction

  // reference model: program memory, loaded configuration, machine state
  logic [63:0] program_word [TILES][QUERIES][16];
  bit program_known [TILES][QUERIES][16];
  logic [63:0] config_word [TILES][MACHINES];
  bit config_known [TILES][MACHINES];
  bit loaded_valid;
  logic [3:0] loaded_query;
  bit loaded_stale;
  bit unsettled [QUERIES];
  real unsettled_until [QUERIES];

  bit document_open;
  logic [3:0] open_query;
  logic [25:0] open_tag;
  bit open_checked;
  logic [15:0] state_count [TILES][MACHINES];
  logic [15:0] state_first [TILES][MACHINES];
  logic [15:0] state_last [TILES][MACHINES];
  logic [15:0] state_span [TILES][MACHINES];
  logic [15:0] state_last_a [TILES][MACHINES];
  logic [15:0] state_last_b [TILES][MACHINES];
  bit state_matched [TILES][MACHINES];
  bit state_have_a [TILES][MACHINES];
  bit state_have_b [TILES][MACHINES];

  typedef struct packed {
    logic [MACHINES*WORD_BITS-1:0] words;
    logic [25:0] tag;
    logic [3:0] query;
    logic checked;
  } document_t;

  document_t expected[$];
  int word_index;

  longint documents_issued;
  longint documents_out;
  longint documents_flushed;
  longint documents_unchecked;
  longint words_compared;
  longint beats_accepted;
  longint beats_discarded;
  longint beats_lost;
  longint hits_accepted;
  longint loads;

  // per-document logs, by tag
  longint start_cycle [int];
  longint start_hits [int];
  real start_time [int];
  longint end_cycle [int];
  longint end_hits [int];
  real end_time [int];
  longint first_word_cycle [int];
  int hold_cycles [int];
  bit hold_bound_check [int];
  bit hold_bound_default;

  function automatic void model_clear_state();
    for (int t = 0; t < TILES; t++) begin
      for (int m = 0; m < MACHINES; m++) begin
        state_count[t][m] = 16'h0000;
        state_first[t][m] = 16'hFFFF;
        state_last[t][m] = 16'h0000;
        state_span[t][m] = 16'hFFFF;
        state_last_a[t][m] = 16'h0000;
        state_last_b[t][m] = 16'h0000;
        state_matched[t][m] = 0;
        state_have_a[t][m] = 0;
        state_have_b[t][m] = 0;
      end
    end
  endfunction

  function automatic void model_hit(input logic [23:0] hit);
    logic [15:0] position;
    logic [15:0] candidate;
    logic [15:0] window;
    logic [3:0] term;
    logic [2:0] field;
    logic [63:0] word;
    bit in_a;
    bit in_b;
    if (!hit[23]) return;
    position = hit[15:0];
    term = hit[19:16];
    field = hit[22:20];
    for (int t = 0; t < TILES; t++) begin
      for (int m = 0; m < MACHINES; m++) begin
        word = config_word[t][m];
        in_a = word[0] && word[40 + field] && word[8 + term];
        in_b = word[0] && word[40 + field] && word[24 + term];
        if (!in_a && !in_b) continue;
        if (state_count[t][m] != 16'hFFFF) state_count[t][m] = state_count[t][m] + 16'd1;
        if (!state_matched[t][m]) state_first[t][m] = position;
        state_matched[t][m] = 1;
        state_last[t][m] = position;
        window = word[63:48];
        if (in_b && state_have_a[t][m]) begin
          candidate = position - state_last_a[t][m];
          if (candidate <= window && candidate < state_span[t][m]) state_span[t][m] = candidate;
        end
        if (in_a && !word[1] && state_have_b[t][m]) begin
          candidate = position - state_last_b[t][m];
          if (candidate <= window && candidate < state_span[t][m]) state_span[t][m] = candidate;
        end
        if (in_a) begin
          state_last_a[t][m] = position;
          state_have_a[t][m] = 1;
        end
        if (in_b) begin
          state_last_b[t][m] = position;
          state_have_b[t][m] = 1;
        end
      end
    end
  endfunction

  // returns 1 for a load that the array must make (a switch, or the first document after a reset). A reload of a
  // stale query is left out, because the array marks a query stale only when the write lands.
  function automatic bit model_open_document(input logic [3:0] query, input logic [25:0] tag);
    bit loading;
    bit switching;
    switching = !loaded_valid || loaded_query != query;
    loading = switching || loaded_stale;
    if (loading) begin
      for (int t = 0; t < TILES; t++) begin
        for (int m = 0; m < MACHINES; m++) begin
          config_word[t][m] = program_word[t][query][m];
          config_known[t][m] = program_known[t][query][m];
        end
      end
      loaded_valid = 1;
      loaded_query = query;
      loaded_stale = 0;
      loads++;
    end
    open_checked = !unsettled[query] && $realtime > unsettled_until[query];
    for (int t = 0; t < TILES; t++) begin
      for (int m = 0; m < MACHINES; m++) begin
        if (!config_known[t][m]) open_checked = 0;
      end
    end
    document_open = 1;
    open_query = query;
    open_tag = tag;
    model_clear_state();
    return switching;
  endfunction

  function automatic void model_close_document();
    document_t document;
    for (int k = 0; k < MACHINES; k++) begin
      for (int t = 0; t < TILES; t++) begin
        document.words[k*WORD_BITS + 64*t +: 64] = {state_span[t][k], state_last[t][k], state_first[t][k], state_count[t][k]};
      end
    end
    document.tag = open_tag;
    document.query = open_query;
    document.checked = open_checked;
    expected.push_back(document);
    documents_issued++;
    if (!open_checked) documents_unchecked++;
    document_open = 0;
  endfunction

  function automatic int hit_total(input logic [127:0] beat);
    int total;
    total = 0;
    for (int h = 0; h < 4; h++) total += int'(beat[24*h + 23]);
    return total;
  endfunction

  // returns 1 when the beat starts a document that must load its program
  function automatic bit model_beat(input logic [127:0] beat);
    bit loading;
    int tag;
    loading = 0;
    if (beat[100]) begin
      if (document_open) model_close_document();
      loading = model_open_document(beat[99:96], beat[127:102]);
      tag = int'(beat[127:102]);
      start_cycle[tag] = cycle;
      start_hits[tag] = hits_accepted;
      start_time[tag] = $realtime;
    end else if (!document_open) begin
      beats_discarded++;
      hits_accepted += hit_total(beat);
      return 0;
    end
    last_issue_cycle = cycle;
    for (int h = 0; h < 4; h++) model_hit(beat[24*h +: 24]);
    hits_accepted += hit_total(beat);
    if (beat[101]) begin
      tag = int'(open_tag);
      end_cycle[tag] = cycle;
      end_hits[tag] = hits_accepted;
      end_time[tag] = $realtime;
      model_close_document();
    end
    return loading;
  endfunction

  // a write held in the node is issued again after a core reset, at a time the bench does not see
  function automatic void model_core_reset();
    if (write_unconfirmed && unconfirmed_changing) unsettled[unconfirmed_query] = 1;
    documents_flushed += expected.size();
    expected.delete();
    word_index = 0;
    document_open = 0;
    loaded_valid = 0;
  endfunction

  // core side agent
  typedef struct packed {
    logic [127:0] data;
    logic [15:0] gap;
    logic no_wait;
  } beat_t;

  beat_t beat_queue[$];
  bit offering;
  int offer_cycles;
  event core_tick;

  bit hit_ready_seen;
  bit feat_valid_seen;
  logic [WORD_BITS-1:0] feat_data_seen;
  bit feat_last_seen;
  logic [3:0] feat_query_seen;
  logic [25:0] feat_tag_seen;

  int ready_percent;
  int ready_period;
  bit core_reset_request;
  int core_reset_length;
  bit core_reset_clear;
  int core_reset_left;
  longint core_reset_count;
  longint core_release_cycle;
  longint reset_cut_until;
  longint reset_quiet_from;
  bit awaiting_ready;
  longint words_taken;

  bit hold_active;
  int hold_count;
  int hold_tag;
  int hold_max;
  int hold_limit;
  bit hold_loading;
  longint last_issue_cycle;
  int holds_measured;

  function automatic string feature_text(input logic [63:0] word);
    return $sformatf("count %0d first %h last %h span %h", word[15:0], word[31:16], word[47:32], word[63:48]);
  endfunction

  function automatic void take_word();
    document_t document;
    logic [WORD_BITS-1:0] word;
    int k;
    words_taken++;
    if (expected.size() == 0) begin
      fail($sformatf("feature word with no document expected (query %0d tag %h last %0b)", feat_query_seen, feat_tag_seen, feat_last_seen));
      return;
    end
    document = expected[0];
    k = word_index;
    if (k == 0) first_word_cycle[int'(document.tag)] = cycle;
    checks++;
    if (feat_tag_seen != document.tag || feat_query_seen != document.query || feat_last_seen != (k == MACHINES - 1))
      fail($sformatf("feature word %0d of tag %h query %0d: seen tag %h query %0d last %0b", k, document.tag, document.query,
                     feat_tag_seen, feat_query_seen, feat_last_seen));
    if (document.checked) begin
      word = document.words[k*WORD_BITS +: WORD_BITS];
      words_compared++;
      checks++;
      if (feat_data_seen != word) begin
        for (int t = 0; t < TILES; t++) begin
          if (feat_data_seen[64*t +: 64] != word[64*t +: 64]) begin
            fail($sformatf("tag %h tile %0d machine %0d: %s, expected %s", document.tag, t, k,
                           feature_text(feat_data_seen[64*t +: 64]), feature_text(word[64*t +: 64])));
            break;
          end
        end
      end
    end
    word_index++;
    if (word_index == MACHINES) begin
      void'(expected.pop_front());
      word_index = 0;
      documents_out++;
    end
  endfunction

  // a start beat that loads leaves the input register at edge M + 2, at M + 3 after a beat issued at edge -1, and at
  // M + 4 when it cuts an open document, and hit_ready rises within a cycle of that. A start beat that only cuts an
  // open document waits one cycle.
  function automatic void accept_beat(input beat_t beat);
    bit loading;
    bit cutting;
    longint previous;
    beats_accepted++;
    if (beat.no_wait && offer_cycles > 1) fail($sformatf("beat of tag %h waited %0d cycles at full rate", beat.data[127:102], offer_cycles - 1));
    cutting = beat.data[100] && document_open;
    previous = last_issue_cycle;
    loading = model_beat(beat.data);
    if (loading || cutting) begin
      hold_active = 1;
      hold_loading = loading;
      hold_count = 0;
      hold_tag = int'(beat.data[127:102]);
      if (!loading) hold_limit = 1;
      else if (cutting) hold_limit = MACHINES + 4;
      else if (cycle - previous == 1) hold_limit = MACHINES + 3;
      else hold_limit = MACHINES + 2;
    end
  endfunction

  function automatic void core_step();
    bit dropping;
    beat_t beat;
    cycle++;

    // the reset is synchronized inside, so transfers up to the third edge after assertion belong to cut documents
    dropping = !rst_n || cycle <= reset_cut_until;

    // transfers at this edge
    if (hit_valid && hit_ready_seen) begin
      beat = beat_queue.pop_front();
      offering = 0;
      if (dropping) beats_lost++;
      else accept_beat(beat);
    end
    if (feat_valid_seen && feat_ready && !dropping) take_word();

    // output rules
    if (!dropping && cycle > reset_quiet_from && feat_valid_seen && !feat_ready) begin
      checks++;
      if (!feat_valid) fail("feat_valid fell without a transfer");
      else if (feat_data != feat_data_seen || feat_last != feat_last_seen || feat_query != feat_query_seen || feat_tag != feat_tag_seen)
        fail("feature word changed while feat_ready was low");
    end
    if (reset_quiet_from > 0 && cycle >= reset_quiet_from && (cycle == reset_quiet_from || !rst_n)) begin
      checks++;
      if (hit_ready) fail("hit_ready high during core reset");
      if (feat_valid) fail("feat_valid high during core reset");
    end
    if (awaiting_ready && rst_n && cycle > reset_quiet_from) begin
      if (hit_ready) awaiting_ready = 0;
      else if (cycle - core_release_cycle > 64) begin
        fail("hit_ready still low 64 cycles after core reset");
        awaiting_ready = 0;
      end
    end

    // program load hold
    if (hold_active) begin
      if (dropping) begin
        hold_active = 0;
      end else if (hit_ready) begin
        if (hold_loading && hold_count == 0) fail("hit_ready high in the cycle after a loading start beat");
        hold_active = 0;
        if (hold_loading) begin
          hold_cycles[hold_tag] = hold_count;
          holds_measured++;
          if (hold_count > hold_max) hold_max = hold_count;
        end
        if (hold_bound_check.exists(hold_tag) && hold_bound_check[hold_tag]) begin
          checks++;
          if (hold_count > hold_limit || (hold_loading && hold_count < hold_limit - 1))
            fail($sformatf("start beat of tag %h held hit_ready low %0d cycles, expected %0d or %0d", hold_tag, hold_count, hold_limit - 1, hold_limit));
        end
      end else begin
        hold_count++;
      end
    end

    // reset control
    if (core_reset_request && rst_n) begin
      rst_n = 0;
      core_reset_request = 0;
      core_reset_left = core_reset_length;
      core_reset_count++;
      reset_cut_until = cycle + 3;
      reset_quiet_from = cycle + 4;
      hold_active = 0;
      model_core_reset();
      if (core_reset_clear) begin
        beat_queue.delete();
        offering = 0;
      end
    end else if (!rst_n) begin
      core_reset_left--;
      if (core_reset_left <= 0) begin
        rst_n = 1;
        core_release_cycle = cycle;
        awaiting_ready = 1;
      end
    end

    // hit source
    if (!offering && beat_queue.size() > 0) begin
      if (beat_queue[0].gap == 0) begin
        offering = 1;
        offer_cycles = 0;
      end else begin
        beat_queue[0].gap = beat_queue[0].gap - 16'd1;
      end
    end
    hit_valid = offering;
    if (offering) begin
      hit_data = beat_queue[0].data;
      offer_cycles++;
    end

    // feature sink
    if (ready_period > 0) feat_ready = (cycle % ready_period) != 0;
    else if (ready_percent >= 100) feat_ready = 1;
    else if (ready_percent <= 0) feat_ready = 0;
    else feat_ready = chance(ready_percent);

    hit_ready_seen = hit_ready;
    feat_valid_seen = feat_valid;
    feat_data_seen = feat_data;
    feat_last_seen = feat_last;
    feat_query_seen = feat_query;
    feat_tag_seen = feat_tag;
  endfunction

  // ring agent
  logic [16:0] ring_queue[$];
  longint ring_cycle;
  bit ring_sent_valid [LOG_SIZE];
  logic [15:0] ring_sent_data [LOG_SIZE];
  bit ring_seen_valid [LOG_SIZE];
  logic [15:0] ring_seen_data [LOG_SIZE];
  bit ring_power_up;
  bit ring_reset_request;
  int ring_reset_length;
  bit ring_reset_flush;
  int ring_reset_left;
  longint ring_reset_count;
  longint ring_release_cycle;
  // the ring node leaves reset this many ring cycles after ring_rst_n rises
  localparam int RING_RESET_LATENCY = 2;
  longint ring_cut_until;
  bit burst_monitor;
  int idle_run;
  longint burst_gaps;
  event ring_tick;
  longint ring_edges;

  logic [15:0] message_words [16];
  logic [15:0] returned_words [16];
  bit returned_valid [16];
  longint ring_messages;
  longint busy_writes;
  longint busy_reads;
  longint core_reset_answers;

  bit write_unconfirmed;
  int unconfirmed_tile;
  int unconfirmed_query;
  int unconfirmed_machine;
  bit unconfirmed_changing;

  function automatic void model_ring_reset();
    if (write_unconfirmed && unconfirmed_changing)
      program_known[unconfirmed_tile][unconfirmed_query][unconfirmed_machine] = 0;
    write_unconfirmed = 0;
  endfunction

  function automatic void ring_step();
    int slot;
    int previous;
    bit reset_edge;
    logic [16:0] entry;
    ring_cycle++;
    slot = int'(ring_cycle % LOG_SIZE);
    previous = int'((ring_cycle - 1) % LOG_SIZE);
    reset_edge = !ring_rst_n;

    ring_seen_valid[slot] = ring_out_valid;
    ring_seen_data[slot] = ring_out_data;
    // as in the core, the reset is synchronized first, so the first three edges after assertion are not judged
    if (!ring_power_up && ring_cycle > ring_cut_until) begin
      checks++;
      if (reset_edge && ring_out_valid) fail("ring_out_valid high during ring reset");
      if (!reset_edge && ring_out_valid != ring_sent_valid[previous])
        fail($sformatf("ring_out_valid %0b one ring cycle after ring_in_valid %0b", ring_out_valid, ring_sent_valid[previous]));
    end

    // reset control
    if (ring_reset_request && ring_rst_n) begin
      ring_rst_n = 0;
      ring_reset_request = 0;
      ring_reset_left = ring_reset_length;
      ring_reset_count++;
      ring_cut_until = ring_cycle + 3;
      if (ring_reset_flush) ring_queue.delete();
      model_ring_reset();
    end else if (!ring_rst_n) begin
      ring_reset_left--;
      if (ring_reset_left <= 0) begin
        ring_rst_n = 1;
        ring_release_cycle = ring_cycle;
        ring_cut_until = ring_cycle + RING_RESET_LATENCY + 1;
        ring_power_up = 0;
      end
    end

    // drive
    if (!ring_rst_n && ring_reset_flush) begin
      ring_in_valid = 0;
    end else if (ring_reset_flush && ring_cycle < ring_release_cycle + RING_RESET_LATENCY) begin
      ring_in_valid = 0;
    end else if (ring_queue.size() > 0) begin
      entry = ring_queue.pop_front();
      ring_in_valid = entry[16];
      if (entry[16]) ring_in_data = entry[15:0];
    end else begin
      ring_in_valid = 0;
    end
    if (burst_monitor && ring_in_valid && !ring_sent_valid[previous] && idle_run != 1) burst_gaps++;
    if (ring_in_valid) idle_run = 0;
    else idle_run++;
    ring_sent_valid[slot] = ring_in_valid;
    ring_sent_data[slot] = ring_in_data;
  endfunction

  // clocks and agents
  initial begin
    wait (clocks_running);
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // the ring clock starts at an offset and runs slightly slow, so its phase to clk keeps moving
  initial begin
    wait (clocks_running);
    #2.71828;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 0;
    end
  end

  initial begin
    wait (clocks_running);
    forever begin
      @(posedge clk);
      #0.1;
      core_step();
      ->core_tick;
    end
  end

  always @(posedge ring_clk) ring_edges++;

  initial begin
    wait (clocks_running);
    forever begin
      @(posedge ring_clk);
      #1.0;
      ring_step();
      ->ring_tick;
    end
  end

  initial begin
    #150000;
    fail("watchdog: the run did not finish within 150 us");
    report();
    $finish;
  end

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(core_tick);
  endtask

  task automatic ring_wait(input int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_input_idle();
    longint last_count;
    longint last_progress;
    last_count = beats_accepted;
    last_progress = cycle;
    while (beat_queue.size() > 0 || offering) begin
      @(core_tick);
      if (beats_accepted != last_count || !rst_n) begin
        last_count = beats_accepted;
        last_progress = cycle;
      end else if (cycle - last_progress > 20000) begin
        fail($sformatf("no beat accepted for 20000 cycles, %0d beats waiting", beat_queue.size()));
        beat_queue.delete();
        offering = 0;
        return;
      end
    end
  endtask

  task automatic wait_output_idle();
    longint last_count;
    longint last_progress;
    last_count = words_taken;
    last_progress = cycle;
    while (expected.size() > 0) begin
      @(core_tick);
      if (words_taken != last_count || !rst_n) begin
        last_count = words_taken;
        last_progress = cycle;
      end else if (cycle - last_progress > 20000) begin
        fail($sformatf("no feature word for 20000 cycles, %0d documents missing", expected.size()));
        documents_flushed += expected.size();
        expected.delete();
        word_index = 0;
        return;
      end
    end
  endtask

  task automatic drain_all();
    wait_input_idle();
    wait_output_idle();
    wait_cycles(20);
  endtask

  task automatic wait_started(input int tag);
    longint limit;
    limit = cycle + 20000;
    while (!start_cycle.exists(tag) && cycle < limit) @(core_tick);
    if (!start_cycle.exists(tag)) fail($sformatf("start beat of tag %h never accepted", tag));
  endtask

  task automatic wait_ended(input int tag);
    longint limit;
    limit = cycle + 20000;
    while (!end_cycle.exists(tag) && cycle < limit) @(core_tick);
    if (!end_cycle.exists(tag)) fail($sformatf("end beat of tag %h never accepted", tag));
  endtask

  task automatic request_core_reset(input int length, input bit clear_beats);
    core_reset_length = length;
    core_reset_clear = clear_beats;
    core_reset_request = 1;
    while (core_reset_request) @(core_tick);
  endtask

  task automatic wait_reset_window();
    while (cycle <= reset_cut_until) @(core_tick);
  endtask

  task automatic wait_core_ready();
    while (!rst_n || awaiting_ready) @(core_tick);
  endtask

  task automatic request_ring_reset(input int length, input bit flush);
    ring_reset_length = length;
    ring_reset_flush = flush;
    ring_reset_request = 1;
    while (ring_reset_request) @(ring_tick);
  endtask

  task automatic wait_ring_released();
    while (!ring_rst_n || ring_reset_request || ring_cycle < ring_release_cycle + RING_RESET_LATENCY - 1) @(ring_tick);
  endtask

  // stimulus
  function automatic logic [63:0] make_config(input int kind);
    return generator.configuration(kind);
  endfunction

  function automatic logic [63:0] different_config(input logic [63:0] old, input int kind);
    logic [63:0] word;
    word = generator.configuration(kind);
    while (word == old) word = generator.configuration(kind);
    return word;
  endfunction

  int tag_counter;

  function automatic int new_tag();
    logic [25:0] tag;
    tag_counter++;
    tag = {10'(random_range(0, 1023)), 16'(tag_counter)};
    return int'(tag);
  endfunction

  function automatic logic [127:0] make_beat(input int style, input int query, input bit start, input bit finish, input int tag);
    return generator.beat(style, query, start, finish, tag);
  endfunction

  function automatic void push_beat(input logic [127:0] data, input int gap, input bit no_wait);
    beat_t beat;
    beat.data = data;
    beat.gap = 16'(gap);
    beat.no_wait = no_wait;
    beat_queue.push_back(beat);
  endfunction

  function automatic int push_document(input int query, input int length, input int style, input int gap_percent, input bit no_wait);
    int tag;
    int gap;
    tag = new_tag();
    hold_bound_check[tag] = hold_bound_default;
    generator.position = (style == STYLE_VIRUS) ? 16'(random_range(0, 20000)) : 16'(random_range(0, 3000));
    for (int b = 0; b < length; b++) begin
      gap = (gap_percent > 0 && chance(gap_percent)) ? random_range(1, 3) : 0;
      push_beat(make_beat(style, query, b == 0, b == length - 1, tag), gap, no_wait);
    end
    return tag;
  endfunction

  // ring transactions
  longint message_start;
  longint message_reset_count;

  task automatic ring_push(input int length);
    for (int i = 0; i < length; i++) ring_queue.push_back({1'b1, message_words[i]});
    ring_queue.push_back(17'd0);
  endtask

  task automatic ring_collect(input longint start, input int length);
    while (ring_cycle < start + length) @(ring_tick);
    for (int i = 0; i < length; i++) begin
      returned_valid[i] = ring_seen_valid[int'((start + i + 1) % LOG_SIZE)];
      returned_words[i] = ring_seen_data[int'((start + i + 1) % LOG_SIZE)];
    end
  endtask

  task automatic ring_message(input int length);
    if (ring_queue.size() != 0) fail("bench: ring queue not empty at a new message");
    wait_ring_released();
    message_reset_count = ring_reset_count;
    message_start = ring_cycle + 1;
    ring_push(length);
    ring_collect(message_start, length);
    ring_messages++;
  endtask

  function automatic void build_message(input logic [3:0] command, input int tile, input int query, input int machine,
                                        input logic [63:0] data, input logic [3:0] hop);
    message_words[0] = {hop, command, 8'h00};
    message_words[1] = {5'd0, 3'(tile), 4'(query), 4'(machine)};
    message_words[2] = data[15:0];
    message_words[3] = data[31:16];
    message_words[4] = data[47:32];
    message_words[5] = data[63:48];
    message_words[6] = 16'h0000;
  endfunction

  function automatic void ring_check_return(input int length, output int status, output logic [63:0] read_data);
    logic [3:0] command;
    logic [3:0] hop;
    int machine;
    bit lost;
    bit malformed;
    bit answered;
    bit unread;
    command = message_words[0][11:8];
    hop = message_words[0][15:12];
    machine = int'(message_words[1][3:0]);
    read_data = 64'd0;
    lost = 0;
    for (int i = 0; i < length; i++) if (!returned_valid[i]) lost = 1;
    if (lost) begin
      status = STATUS_LOST;
      if (ring_reset_count == message_reset_count) fail($sformatf("ring message of %0d words came back incomplete", length));
      return;
    end
    checks++;
    if (returned_words[0] != {hop - 4'd1, message_words[0][11:0]})
      fail($sformatf("ring header came back as %h, sent %h", returned_words[0], message_words[0]));
    status = (length >= 7) ? int'(returned_words[6][2:0]) : STATUS_UNANSWERED;
    answered = length >= 7 && hop == 4'd0 && status == STATUS_DONE && (command == COMMAND_READ || command == COMMAND_STATUS);
    // data words of a read or status message that comes back unanswered are not valid
    unread = status == STATUS_UNANSWERED && (command == COMMAND_READ || command == COMMAND_STATUS);
    for (int i = 1; i < length; i++) begin
      if ((answered || unread) && i >= 2 && i <= 5) continue;
      if (i == 6) continue;
      if (returned_words[i] != message_words[i])
        fail($sformatf("ring word %0d of %0d came back as %h, sent %h (status %0d)", i, length, returned_words[i], message_words[i], status));
    end
    if (length < 7) return;

    if (returned_words[6][15:3] != message_words[6][15:3]) fail($sformatf("status word came back as %h", returned_words[6]));
    malformed = !(command inside {COMMAND_WRITE, COMMAND_READ, COMMAND_STATUS}) || (command != COMMAND_STATUS && machine >= MACHINES);
    if (hop != 4'd0) begin
      if (status != STATUS_UNANSWERED) fail($sformatf("message with hop count %0d answered %0d", hop, status));
    end else if (malformed) begin
      if (status != STATUS_MALFORMED) fail($sformatf("malformed command %h machine %0d answered %0d", command, machine, status));
    end else if (command == COMMAND_STATUS) begin
      if (status != STATUS_DONE) fail($sformatf("status command answered %0d", status));
    end else begin
      if (!(status inside {STATUS_DONE, STATUS_BUSY, STATUS_CORE_RESET})) fail($sformatf("command %h answered %0d", command, status));
    end
    if (answered) read_data = {returned_words[5], returned_words[4], returned_words[3], returned_words[2]};
    if (answered && command == COMMAND_STATUS) begin
      if (read_data[15:4] != 12'd0 || read_data[31:16] != 16'(MACHINES) || read_data[47:32] != 16'(TILES) || read_data[63:48] != 16'd0)
        fail($sformatf("status data %h, expected %h %h 0000 and bits 15:4 of word 2 clear", read_data, 16'(TILES), 16'(MACHINES)));
    end
  endfunction

  function automatic void settle_confirm();
    write_unconfirmed = 0;
    for (int q = 0; q < QUERIES; q++) unsettled[q] = 0;
  endfunction

  // a write answered done shows that the request before it has been written. The write itself lands within four
  // ring cycles of its status word, plus the M cycles of a load in progress.
  function automatic void write_done(input int tile, input int query, input int machine, input logic [63:0] data, input bit changing);
    real landing;
    settle_confirm();
    landing = $realtime + 4.0 * RING_PERIOD_NS + real'(MACHINES + 1) * period_ns;
    if (changing && landing > unsettled_until[query]) unsettled_until[query] = landing;
    program_word[tile][query][machine] = data;
    program_known[tile][query][machine] = 1;
    if (loaded_valid && loaded_query == 4'(query)) loaded_stale = 1;
    write_unconfirmed = 1;
    unconfirmed_tile = tile;
    unconfirmed_query = query;
    unconfirmed_machine = machine;
    unconfirmed_changing = changing;
  endfunction

  // every ring transaction runs in one server process, so its code is elaborated once
  localparam int OPERATION_WRITE = 1;
  localparam int OPERATION_READ = 2;
  localparam int OPERATION_STATUS = 3;
  localparam int OPERATION_RAW = 4;

  bit request_pending;
  int request_operation;
  logic [3:0] request_command;
  int request_tile;
  int request_query;
  int request_machine;
  logic [63:0] request_data;
  logic [3:0] request_hop;
  int request_length;
  int result_status;
  logic [63:0] result_data;
  event request_event;
  event response_event;

  task automatic ring_call(input int operation, input logic [3:0] command, input int tile, input int query, input int machine,
                           input logic [63:0] data, input logic [3:0] hop, input int length);
    while (request_pending) @(response_event);
    request_operation = operation;
    request_command = command;
    request_tile = tile;
    request_query = query;
    request_machine = machine;
    request_data = data;
    request_hop = hop;
    request_length = length;
    request_pending = 1;
    ->request_event;
    while (request_pending) @(response_event);
  endtask

  initial begin : ring_server
    int status;
    int attempts;
    int length;
    bit finished;
    bit changing;
    logic [63:0] read_data;
    string operation_name;
    request_pending = 0;
    wait (clocks_running);
    forever begin
      while (!request_pending) @(request_event);
      attempts = 0;
      finished = 0;
      changing = 0;
      status = STATUS_LOST;
      read_data = 64'd0;
      while (!finished) begin
        length = 7;
        case (request_operation)
          OPERATION_WRITE: begin
            changing = !program_known[request_tile][request_query][request_machine]
                       || program_word[request_tile][request_query][request_machine] != request_data;
            if (changing) unsettled[request_query] = 1;
            build_message(COMMAND_WRITE, request_tile, request_query, request_machine, request_data, 4'd0);
          end
          OPERATION_READ: build_message(COMMAND_READ, request_tile, request_query, request_machine, 64'd0, 4'd0);
          OPERATION_STATUS: build_message(COMMAND_STATUS, random_range(0, TILES - 1), random_range(0, 15), random_range(0, MACHINES - 1), 64'(random_word()), 4'd0);
          default: begin
            build_message(request_command, request_tile, request_query, request_machine, request_data, request_hop);
            for (int i = 7; i < request_length; i++) message_words[i] = 16'(random_range(0, 65535));
            length = request_length;
          end
        endcase
        ring_message(length);
        ring_check_return(length, status, read_data);
        attempts++;
        if (request_operation == OPERATION_RAW) begin
          finished = 1;
        end else if (status == STATUS_DONE) begin
          finished = 1;
          if (request_operation == OPERATION_WRITE) begin
            write_done(request_tile, request_query, request_machine, request_data, changing);
          end else if (request_operation == OPERATION_READ) begin
            settle_confirm();
            checks++;
            if (program_known[request_tile][request_query][request_machine] && read_data != program_word[request_tile][request_query][request_machine])
              fail($sformatf("read of tile %0d query %0d machine %0d gave %h, expected %h", request_tile, request_query, request_machine,
                             read_data, program_word[request_tile][request_query][request_machine]));
            program_word[request_tile][request_query][request_machine] = read_data;
            program_known[request_tile][request_query][request_machine] = 1;
          end
        end else if (status == STATUS_BUSY) begin
          if (request_operation == OPERATION_WRITE) busy_writes++;
          else busy_reads++;
        end else if (status == STATUS_CORE_RESET) begin
          core_reset_answers++;
          ring_wait(8);
        end else if (status == STATUS_LOST) begin
          wait_ring_released();
        end else begin
          finished = 1;
        end
        if (!finished && attempts >= 300) begin
          operation_name = "status";
          if (request_operation == OPERATION_WRITE) operation_name = "write";
          if (request_operation == OPERATION_READ) operation_name = "read";
          fail($sformatf("%s of tile %0d query %0d machine %0d not answered done in %0d attempts, last answer %0d",
                         operation_name, request_tile, request_query, request_machine, attempts, status));
          finished = 1;
        end
      end
      result_status = status;
      result_data = read_data;
      request_pending = 0;
      ->response_event;
    end
  end

  task automatic ring_write(input int tile, input int query, input int machine, input logic [63:0] data);
    ring_call(OPERATION_WRITE, COMMAND_WRITE, tile, query, machine, data, 4'd0, 7);
  endtask

  task automatic ring_read(input int tile, input int query, input int machine, output logic [63:0] data);
    ring_call(OPERATION_READ, COMMAND_READ, tile, query, machine, 64'd0, 4'd0, 7);
    data = result_data;
  endtask

  task automatic ring_status(output logic [63:0] data);
    ring_call(OPERATION_STATUS, COMMAND_STATUS, 0, 0, 0, 64'd0, 4'd0, 7);
    data = result_data;
  endtask

  task automatic ring_odd_message(input int length, input logic [3:0] command, input int tile, input int query, input int machine,
                                  input logic [63:0] data, input logic [3:0] hop, output int status);
    ring_call(OPERATION_RAW, command, tile, query, machine, data, hop, length);
    status = result_status;
  endtask

  task automatic ring_settle();
    logic [63:0] data;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_status(data);
      if (!data[1]) begin
        settle_confirm();
        return;
      end
    end
    fail("write in flight never cleared");
  endtask

  task automatic program_query(input int query, input int kind);
    for (int t = 0; t < tile_count; t++)
      for (int m = 0; m < machine_count; m++)
        ring_write(t, query, m, make_config(kind));
    ring_settle();
  endtask

  // measurement
  function automatic real window_rate(input int first_tag, input int last_tag);
    longint cycles;
    if (!start_cycle.exists(first_tag) || !end_cycle.exists(last_tag)) begin
      fail("measurement window has no accepted beats");
      return 0.0;
    end
    cycles = end_cycle[last_tag] - start_cycle[first_tag] + 1;
    return real'(end_hits[last_tag] - start_hits[first_tag]) / real'(cycles);
  endfunction

  function automatic real window_interval(input int first_tag, input int last_tag, input int documents);
    if (!first_word_cycle.exists(first_tag) || !first_word_cycle.exists(last_tag)) begin
      fail("measurement window has no feature words");
      return 1.0e6;
    end
    return real'(first_word_cycle[last_tag] - first_word_cycle[first_tag]) / real'(documents - 1);
  endfunction

  function automatic void report();
    $display("%s: documents %0d issued, %0d out, %0d flushed, %0d unchecked, words compared %0d",
             test_name, documents_issued, documents_out, documents_flushed, documents_unchecked, words_compared);
    $display("%s: beats %0d accepted, %0d discarded, %0d lost in reset, loads %0d, core resets %0d, ring resets %0d",
             test_name, beats_accepted, beats_discarded, beats_lost, loads, core_reset_count, ring_reset_count);
    $display("%s: ring messages %0d, busy writes %0d, busy reads %0d, core-in-reset answers %0d, checks %0d",
             test_name, ring_messages, busy_writes, busy_reads, core_reset_answers, checks);
  endfunction

  task automatic finish_test();
    ready_period = 0;
    ready_percent = 100;
    drain_all();
    wait_cycles(200);
    check(documents_out + documents_flushed + expected.size() == documents_issued, "document count does not add up");
    check(expected.size() == 0 && word_index == 0, $sformatf("%0d documents never came out", expected.size()));
    check(!document_open, "bench left a document open");
    if (documents_out < minimum_documents) fail($sformatf("only %0d documents out, expected at least %0d", documents_out, minimum_documents));
    if (words_compared < minimum_documents * MACHINES / 2) fail($sformatf("only %0d feature words compared", words_compared));
    if (checks < 1000) fail($sformatf("only %0d checks made", checks));
    report();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // runs
  task automatic test_stream(input bit virus);
    int first_count;
    int second_count;
    int first_tags[$];
    int second_tags[$];
    int style;
    real rate_first;
    real rate_second;
    real interval_first;
    real interval_second;
    real idle_start;
    real idle_end;
    first_count = virus ? 100 : 48;
    second_count = 24;
    style = virus ? STYLE_VIRUS : STYLE_FULL;
    program_query(0, virus ? CONFIG_VIRUS : CONFIG_TYPICAL);

    // sustained window, the first document loads its program
    for (int d = 0; d < first_count; d++) first_tags.push_back(push_document(0, DOCUMENT_BEATS, style, 0, d > 0));
    drain_all();
    rate_first = window_rate(first_tags[1], first_tags[first_count - 1]);
    interval_first = window_interval(first_tags[1], first_tags[first_count - 1], first_count - 1);

    // idle window
    wait_cycles(40);
    idle_start = $realtime;
    wait_cycles(640);
    idle_end = $realtime;

    // more documents of the loaded query
    for (int d = 0; d < second_count; d++) second_tags.push_back(push_document(0, DOCUMENT_BEATS, style, 0, 1));
    drain_all();
    rate_second = window_rate(second_tags[0], second_tags[second_count - 1]);
    interval_second = window_interval(second_tags[0], second_tags[second_count - 1], second_count);

    $display("%s: first window %0.3f hits per cycle, %0.3f cycles per document", test_name, rate_first, interval_first);
    $display("%s: second window %0.3f hits per cycle, %0.3f cycles per document", test_name, rate_second, interval_second);
    $display("FIGURE hits_per_cycle %0.3f", (rate_first < rate_second) ? rate_first : rate_second);
    $display("FIGURE doc_interval_cycles %0.3f", (interval_first > interval_second) ? interval_first : interval_second);
    $display("FIGURE sustained_start_ns %0.3f", start_time[first_tags[1]]);
    $display("FIGURE sustained_end_ns %0.3f", end_time[first_tags[first_count - 1]]);
    if (!virus) begin
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      $display("FIGURE idle_end_ns %0.3f", idle_end);
    end
    minimum_documents = first_count + second_count;

    // one document long enough to saturate the hit count of every machine
    if (virus) begin
      void'(push_document(0, 65536 / 4 + 8, STYLE_VIRUS, 0, 1));
      drain_all();
      minimum_documents++;
    end
  endtask

  task automatic test_lengths();
    int lengths[$];
    int tags[$];
    int swap;
    int position;
    longint bound;
    longint cycles;
    int short_documents;
    for (int length = 1; length <= 40; length++) lengths.push_back(length);
    for (int i = lengths.size() - 1; i > 0; i--) begin
      position = random_range(0, i);
      swap = lengths[i];
      lengths[i] = lengths[position];
      lengths[position] = swap;
    end
    repeat (24) lengths.push_back(random_range(1, 40));
    program_query(2, CONFIG_TYPICAL);

    tags.push_back(push_document(2, MACHINES, STYLE_TYPICAL, 0, 0));
    foreach (lengths[i]) tags.push_back(push_document(2, lengths[i], STYLE_TYPICAL, 0, 0));
    drain_all();

    // documents shorter than M cost at most M cycles each, plus the hold that follows
    bound = 4 * MACHINES;
    short_documents = 0;
    foreach (lengths[i]) begin
      bound += (lengths[i] > MACHINES) ? lengths[i] : MACHINES;
      if (lengths[i] < MACHINES) short_documents++;
    end
    bound += short_documents * MACHINES;
    cycles = end_cycle[tags[tags.size() - 1]] - start_cycle[tags[1]] + 1;
    $display("%s: %0d documents of 1 to 40 beats took %0d cycles, bound %0d", test_name, lengths.size(), cycles, bound);
    check(cycles <= bound, $sformatf("documents of 1 to 40 beats took %0d cycles, bound %0d", cycles, bound));
    minimum_documents = lengths.size() + 1;
  endtask

  task automatic cut_write(input int offset, input int tile, input int machine, input logic [63:0] value);
    fork
      ring_write(tile, 0, machine, value);
      begin
        ring_wait(offset + 1);
        request_core_reset(random_range(1, 40), 1);
      end
    join
  endtask

  // A ring reset taken inside a core reset can be acknowledged at the fifth clk edge after the core's release at the
  // earliest (two reset synchronizer edges, two fea_sync edges, one register), and the node then needs two ring edges
  // to synchronize it and one to clear ring_down. A write answered at that third ring edge must not be answered done.
  task automatic ring_reset_in_core_reset();
    int tile;
    int machine;
    int status;
    longint start;
    longint acknowledge_edges;
    logic [63:0] value;
    logic [63:0] data;
    tile = random_range(0, TILES - 1);
    machine = random_range(0, MACHINES - 1);
    request_core_reset(100000, 1);
    ring_wait(6);
    request_ring_reset(2, 1);
    wait_ring_released();
    ring_wait(8);

    // write message first, then the release timed to it
    value = different_config(program_word[tile][1][machine], CONFIG_TYPICAL);
    build_message(COMMAND_WRITE, tile, 1, machine, value, 4'd0);
    message_reset_count = ring_reset_count;
    start = ring_cycle + 1;
    ring_push(7);
    ring_wait(5);
    core_reset_left = 1;
    wait (rst_n);
    repeat (5) @(posedge clk);
    acknowledge_edges = ring_edges;
    ring_collect(start, 7);
    ring_messages++;
    ring_check_return(7, status, data);
    check(start + 7 - acknowledge_edges == 3,
          $sformatf("bench: status word answered %0d ring edges after the earliest acknowledge, 3 intended", start + 7 - acknowledge_edges));
    check(status != STATUS_DONE, "write answered done before the core could acknowledge a ring reset taken during its own reset");
    if (status == STATUS_DONE) write_done(tile, 1, machine, value, 1);
    else if (status == STATUS_BUSY) busy_writes++;
    else if (status == STATUS_CORE_RESET) core_reset_answers++;

    // the write then goes through
    wait_core_ready();
    ring_write(tile, 1, machine, value);
    ring_read(tile, 1, machine, data);
    void'(push_document(1, MACHINES, STYLE_TYPICAL, 0, 0));
    drain_all();
  endtask

  task automatic test_core_reset();
    int tag;
    int offsets[$];
    int tile;
    int machine;
    logic [63:0] data;
    longint flushed_before;
    longint answers_before;
    longint discarded_before;
    program_query(0, CONFIG_TYPICAL);
    program_query(1, CONFIG_TYPICAL);

    // reset in mid-document, the rest of the document is discarded
    repeat (4) void'(push_document(0, random_range(6, 20), STYLE_TYPICAL, 0, 0));
    tag = push_document(0, 40, STYLE_TYPICAL, 0, 0);
    repeat (3) void'(push_document(0, random_range(4, 16), STYLE_TYPICAL, 0, 0));
    wait_started(tag);
    wait_cycles(15);
    flushed_before = documents_flushed;
    discarded_before = beats_discarded;
    request_core_reset(3, 0);
    wait_core_ready();
    drain_all();
    check(documents_flushed > flushed_before, "reset in mid-document flushed no document");
    check(beats_discarded >= discarded_before + 15, "tail of the cut document was not discarded");

    // first beat after reset starts a document, reset while features leave
    ready_percent = 60;
    repeat (5) void'(push_document(0, random_range(8, 16), STYLE_TYPICAL, 0, 0));
    tag = push_document(0, 30, STYLE_TYPICAL, 0, 0);
    wait_started(tag);
    wait_cycles(10);
    request_core_reset(1, 1);
    wait_reset_window();
    void'(push_document(0, 14, STYLE_TYPICAL, 0, 0));
    repeat (3) void'(push_document(random_range(0, 1), random_range(3, 20), STYLE_TYPICAL, 0, 0));
    wait_core_ready();
    drain_all();
    ready_percent = 100;

    // long reset with documents in the feature buffer, while the ring answers core in reset
    ready_percent = 0;
    repeat (6) void'(push_document(0, MACHINES, STYLE_TYPICAL, 0, 0));
    wait_input_idle();
    wait_cycles(60);
    flushed_before = documents_flushed;
    request_core_reset(700, 1);
    check(documents_flushed >= flushed_before + 6, "long reset flushed fewer than six documents");
    ring_wait(6);
    ring_status(data);
    check(data[0] == 1'b1, "status does not show the core in reset");
    answers_before = core_reset_answers;
    tile = random_range(0, TILES - 1);
    machine = random_range(0, MACHINES - 1);
    ring_write(tile, 1, machine, different_config(program_word[tile][1][machine], CONFIG_TYPICAL));
    check(core_reset_answers > answers_before, "no write was answered core in reset");
    ring_read(tile, 1, machine, data);
    ready_percent = 100;
    wait_core_ready();
    ring_status(data);
    check(data[0] == 1'b0, "status shows the core in reset after it left");
    void'(push_document(1, MACHINES, STYLE_TYPICAL, 0, 0));
    void'(push_document(0, MACHINES, STYLE_TYPICAL, 0, 0));
    drain_all();

    // reset during a program load
    for (int order = 0; order < 2; order++) begin
      void'(push_document(order, MACHINES, STYLE_TYPICAL, 0, 0));
      tag = push_document(1 - order, MACHINES, STYLE_TYPICAL, 0, 0);
      wait_started(tag);
      wait_cycles(4 + 2 * order);
      request_core_reset(2, 1);
      wait_core_ready();
      void'(push_document(order, random_range(5, 15), STYLE_TYPICAL, 0, 0));
      void'(push_document(1 - order, random_range(5, 15), STYLE_TYPICAL, 0, 0));
      drain_all();
    end

    // program writes cut by a core reset at several points of the message
    offsets = '{2, 4, 5, 6, 7, 8, 9, 10, 12, 16};
    foreach (offsets[i]) begin
      tile = random_range(0, TILES - 1);
      machine = random_range(0, MACHINES - 1);
      cut_write(offsets[i], tile, machine, different_config(program_word[tile][0][machine], CONFIG_TYPICAL));
      wait_core_ready();
      ring_read(tile, 0, machine, data);
      void'(push_document(0, random_range(8, 16), STYLE_TYPICAL, 0, 0));
      drain_all();
    end

    // one-cycle resets at every stage of a document end's way to the shadow banks
    for (int offset = 0; offset < 12; offset++) begin
      void'(push_document(0, MACHINES, STYLE_TYPICAL, 0, 0));
      tag = push_document(0, 4, STYLE_TYPICAL, 0, 0);
      wait_ended(tag);
      wait_cycles(offset);
      request_core_reset(1, 1);
      wait_core_ready();
      repeat (2) void'(push_document(0, random_range(4, 12), STYLE_TYPICAL, 0, 0));
      drain_all();
    end

    ring_reset_in_core_reset();
    minimum_documents = 24;
  endtask

  bit traffic_stop;
  int traffic_queries[$];

  task automatic background_traffic(input int ready_low_percent);
    hold_bound_default = 0;
    while (!traffic_stop) begin
      if (beat_queue.size() < 40 && rst_n)
        void'(push_document(traffic_queries[random_range(0, traffic_queries.size() - 1)], random_range(1, 24), STYLE_TYPICAL, 10, 0));
      if (cycle % 256 == 0) ready_percent = chance(50) ? 100 : 100 - ready_low_percent;
      wait_cycles(1);
    end
    ready_percent = 100;
  endtask

  task automatic ring_reset_cases();
    int tile;
    int machine;
    int status;
    logic [63:0] data;
    logic [63:0] old;
    logic [63:0] value;
    longint start;
    int length;

    // reset in mid-message, a message in the first ring cycle after the reset
    for (int reset_length = 1; reset_length <= 3; reset_length += 2) begin
      tile = random_range(0, TILES - 1);
      machine = random_range(0, MACHINES - 1);
      build_message(COMMAND_WRITE, tile, 1, machine, make_config(CONFIG_TYPICAL), 4'd0);
      start = ring_cycle + 1;
      ring_push(7);
      while (ring_cycle < start + 3) @(ring_tick);
      request_ring_reset(reset_length, 1);
      value = make_config(CONFIG_TYPICAL);
      build_message(COMMAND_WRITE, tile, 1, machine, value, 4'd0);
      message_reset_count = ring_reset_count;
      ring_push(7);
      wait_ring_released();
      start = ring_release_cycle + RING_RESET_LATENCY;
      ring_collect(start, 7);
      ring_messages++;
      ring_check_return(7, status, data);
      check(status == STATUS_DONE, $sformatf("write in the first ring cycle after a %0d-cycle ring reset answered %0d", reset_length, status));
      if (status == STATUS_DONE) write_done(tile, 1, machine, value, 1);
      ring_read(tile, 1, machine, data);
    end

    // reset while the sender keeps driving a long message, whose tail passes unchanged
    tile = random_range(0, TILES - 1);
    machine = random_range(0, MACHINES - 1);
    length = 14;
    build_message(COMMAND_WRITE, tile, 1, machine, make_config(CONFIG_TYPICAL), 4'd0);
    for (int i = 7; i < length; i++) message_words[i] = 16'(random_range(0, 65535));
    start = ring_cycle + 1;
    ring_push(length);
    while (ring_cycle < start + 2) @(ring_tick);
    request_ring_reset(3, 0);
    wait_ring_released();
    ring_collect(start, length);
    for (int i = 0; i < length; i++) begin
      if (start + i + 1 > ring_release_cycle + RING_RESET_LATENCY + 1)
        check(returned_valid[i] && returned_words[i] == message_words[i],
              $sformatf("word %0d after a ring reset came back as %h (valid %0b), sent %h", i, returned_words[i], returned_valid[i], message_words[i]));
    end
    ring_write(tile, 1, machine, make_config(CONFIG_TYPICAL));
    ring_read(tile, 1, machine, data);

    // reset just after a write was answered, the write may be lost
    tile = random_range(0, TILES - 1);
    machine = random_range(0, MACHINES - 1);
    old = make_config(CONFIG_TYPICAL);
    ring_write(tile, 1, machine, old);
    ring_settle();
    value = different_config(old, CONFIG_TYPICAL);
    ring_write(tile, 1, machine, value);
    request_ring_reset(2, 1);
    wait_ring_released();
    ring_read(tile, 1, machine, data);
    check(data == old || data == value, $sformatf("word after a lost write is %h, neither %h nor %h", data, old, value));
    ring_write(tile, 1, machine, different_config(data, CONFIG_TYPICAL));
    ring_read(tile, 1, machine, data);

    // reset while a read is being fetched
    tile = random_range(0, TILES - 1);
    machine = random_range(0, MACHINES - 1);
    ring_odd_message(7, COMMAND_READ, tile, 1, machine, 64'd0, 4'd0, status);
    request_ring_reset(1, 1);
    wait_ring_released();
    ring_read(tile, 1, machine, data);

    // long reset between messages
    request_ring_reset(20, 1);
    wait_ring_released();
    ring_status(data);
    check(data[1] == 1'b0 && data[2] == 1'b0, $sformatf("status after ring reset shows requests in flight (%h)", data[15:0]));

    // the rest of the program, then documents of it
    program_query(1, CONFIG_TYPICAL);
    traffic_queries.push_back(1);
    ring_wait(60);
  endtask

  task automatic test_ring_reset();
    program_query(0, CONFIG_TYPICAL);
    traffic_queries = '{0};
    traffic_stop = 0;
    fork
      background_traffic(40);
      begin
        ring_reset_cases();
        traffic_stop = 1;
      end
    join
    drain_all();
    minimum_documents = 100;
  endtask

  task automatic wait_input_stops(input int quiet);
    longint last_count;
    longint last_progress;
    last_count = beats_accepted;
    last_progress = cycle;
    while (cycle - last_progress < quiet) begin
      @(core_tick);
      if (beats_accepted != last_count) begin
        last_count = beats_accepted;
        last_progress = cycle;
      end
    end
  endtask

  task automatic recovery_window(input string phase);
    int tags[$];
    real rate;
    real interval;
    for (int d = 0; d < 40; d++) tags.push_back(push_document(0, MACHINES, STYLE_FULL, 0, 0));
    drain_all();
    rate = window_rate(tags[15], tags[39]);
    interval = window_interval(tags[15], tags[39], 25);
    $display("%s: after %s, %0.3f hits per cycle and %0.3f cycles per document", test_name, phase, rate, interval);
    check(rate >= 4.0 && interval <= real'(MACHINES), $sformatf("after %s the document interval is %0.3f cycles and the rate %0.3f hits per cycle", phase, interval, rate));
  endtask

  task automatic test_stalls();
    longint issued_before;
    longint ended;
    program_query(0, CONFIG_TYPICAL);
    void'(push_document(0, MACHINES, STYLE_FULL, 0, 0));
    drain_all();

    // long stall until the buffer and both shadow banks are full
    ready_percent = 0;
    issued_before = documents_issued;
    repeat (30) void'(push_document(0, MACHINES, STYLE_FULL, 0, 0));
    wait_input_stops(300);
    ended = documents_issued - issued_before;
    $display("%s: %0d documents ended during a long stall before the input stopped", test_name, ended);
    check(ended >= BUFFER_DOCUMENTS + 2, $sformatf("input stopped after %0d documents in a long stall, %0d in the buffer and two in shadow banks expected",
                                                   ended, BUFFER_DOCUMENTS));
    check(!hit_ready, "hit_ready high with every shadow bank full");
    ready_percent = 100;
    drain_all();
    recovery_window("a long stall");

    // single-cycle stalls
    ready_period = 5;
    repeat (25) void'(push_document(0, MACHINES, STYLE_FULL, 0, 0));
    drain_all();
    ready_period = 13;
    repeat (25) void'(push_document(0, random_range(8, 20), STYLE_TYPICAL, 0, 0));
    drain_all();
    ready_period = 0;
    recovery_window("single-cycle stalls");

    // random stalls
    ready_percent = 50;
    repeat (25) void'(push_document(0, random_range(1, 30), STYLE_TYPICAL, 5, 0));
    wait_input_idle();
    ready_percent = 100;
    drain_all();
    recovery_window("random stalls");
    minimum_documents = 226;
  endtask

  task automatic test_switch();
    int tag;
    int measured_before;
    program_query(0, CONFIG_TYPICAL);
    program_query(1, CONFIG_TYPICAL);

    // switches back to back
    hold_bound_default = 1;
    measured_before = holds_measured;
    for (int d = 0; d < 24; d++) void'(push_document(d % 2, MACHINES + ((d % 3 == 0) ? random_range(0, 6) : 0), STYLE_FULL, 0, 0));
    drain_all();
    check(holds_measured - measured_before == 24, $sformatf("%0d holds measured over 24 switches", holds_measured - measured_before));

    // the loaded query needs no load
    measured_before = holds_measured;
    repeat (4) void'(push_document(1, MACHINES, STYLE_FULL, 0, 1));
    drain_all();
    check(holds_measured == measured_before, "a document of the loaded query held the input");

    // switch with a drain waiting for buffer room
    ready_percent = 0;
    repeat (BUFFER_DOCUMENTS + 1) void'(push_document(0, MACHINES, STYLE_FULL, 0, 0));
    tag = push_document(1, MACHINES, STYLE_FULL, 0, 0);
    void'(push_document(0, MACHINES, STYLE_FULL, 0, 0));
    wait_started(tag);
    wait_cycles(3 * MACHINES);
    check(hold_cycles.exists(tag), "switch with a drain pending was not measured");
    ready_percent = 100;
    drain_all();

    // a start beat that cuts an open document, with and without a switch
    for (int d = 0; d < 8; d++) begin
      tag = new_tag();
      hold_bound_check[tag] = 1;
      for (int b = 0; b < MACHINES + 3; b++) push_beat(make_beat(STYLE_FULL, d % 2, b == 0, 0, tag), 0, 0);
      void'(push_document((d < 4) ? d % 2 : 1 - d % 2, MACHINES, STYLE_FULL, 0, 0));
      drain_all();
    end

    // switches after short documents, where shadow banks may also hold the input
    hold_bound_default = 0;
    for (int d = 0; d < 16; d++) void'(push_document(d % 2, (d % 4 < 2) ? 1 : random_range(2, 16), STYLE_FULL, 0, 0));
    drain_all();
    hold_bound_default = 1;
    for (int d = 0; d < 6; d++) void'(push_document(d % 2, MACHINES, STYLE_FULL, 0, 0));
    drain_all();
    $display("%s: %0d loads measured, longest hold %0d cycles, bound %0d", test_name, holds_measured, hold_max, HOLD_BOUND);
    minimum_documents = 68;
  endtask

  task automatic test_ring_burst();
    longint start;
    longint messages_before;
    longint busy_before;
    longint loads_before;
    logic [63:0] data;
    program_query(3, CONFIG_TYPICAL);

    // a full program at the ring's full rate
    burst_monitor = 1;
    start = ring_cycle;
    messages_before = ring_messages;
    busy_before = busy_writes;
    for (int t = 0; t < tile_count; t++)
      for (int m = 0; m < machine_count; m++)
        ring_write(t, 0, m, make_config(CONFIG_TYPICAL));
    burst_monitor = 0;
    $display("%s: %0d writes in %0d messages and %0d ring cycles, %0d busy", test_name, TILES * MACHINES,
             ring_messages - messages_before, ring_cycle - start, busy_writes - busy_before);
    check(burst_gaps == 0, $sformatf("%0d messages of the burst did not follow exactly one idle cycle", burst_gaps));
    check(ring_cycle - start <= 8 * (ring_messages - messages_before) + 2, "burst slower than one message every eight ring cycles");
    for (int t = 0; t < tile_count; t++)
      for (int m = 0; m < machine_count; m++)
        ring_read(t, 0, m, data);

    // bursts while documents load: every rewrite marks the loaded query stale
    void'(push_document(0, MACHINES, STYLE_FULL, 0, 0));
    drain_all();
    traffic_queries = '{0, 0, 0, 3};
    traffic_stop = 0;
    loads_before = loads;
    busy_before = busy_writes;
    fork
      background_traffic(0);
      begin
        // the first message follows idle time, and a read takes repeats, so
        // the gaps before them are not judged
        burst_monitor = 0;
        for (int t = 0; t < tile_count; t++) begin
          for (int m = 0; m < machine_count; m++) begin
            ring_write(t, 0, m, program_word[t][0][m]);
            burst_monitor = 1;
            if (m % 4 == 3) begin
              burst_monitor = 0;
              ring_read(random_range(0, TILES - 1), 3, random_range(0, MACHINES - 1), data);
            end
          end
        end
        burst_monitor = 1;
        for (int t = 0; t < tile_count; t++)
          for (int m = 0; m < machine_count; m++)
            ring_write(t, 2, m, make_config(CONFIG_TYPICAL));
        burst_monitor = 0;
        ring_settle();
        traffic_queries.push_back(2);
        wait_cycles(600);
        traffic_stop = 1;
      end
    join
    drain_all();
    $display("%s: %0d loads and %0d busy writes during the bursts", test_name, loads - loads_before, busy_writes - busy_before);
    check(loads - loads_before >= 20, "too few program loads during the bursts");
    check(burst_gaps == 0, $sformatf("%0d messages of the bursts did not follow exactly one idle cycle", burst_gaps));
    for (int m = 0; m < machine_count; m++) ring_read(random_range(0, TILES - 1), 2, m, data);
    minimum_documents = 100;
  endtask

  task automatic test_rewrite();
    int tiles[TILES];
    int machines[TILES];
    int tag;
    logic [63:0] data;
    logic [63:0] first_word;
    logic [63:0] second_word;
    logic [63:0] disable_word;
    logic [63:0] value;
    longint unchecked_before;
    program_query(2, CONFIG_NARROW);
    repeat (3) void'(push_document(2, random_range(10, 20), STYLE_NARROW, 0, 0));
    drain_all();

    // rewrites of loaded words where an OR of old and new words differs from the new word
    first_word = {16'h0004, 8'h01, 16'h0002, 16'h0001, 8'h01};
    second_word = {16'h0008, 8'h02, 16'h0004, 16'h0002, 8'h01};
    disable_word = {16'h0004, 8'h01, 16'h0002, 16'h0001, 8'h02};
    for (int i = 0; i < tile_count; i++) begin
      tiles[i] = i;
      machines[i] = random_range(0, MACHINES - 1);
      ring_write(tiles[i], 2, machines[i], first_word);
    end
    ring_settle();
    for (int i = 0; i < tile_count; i++) ring_read(tiles[i], 2, machines[i], data);
    repeat (2) void'(push_document(2, random_range(16, 24), STYLE_NARROW, 0, 0));
    drain_all();
    for (int i = 0; i < tile_count; i++) ring_write(tiles[i], 2, machines[i], (i % 2 == 0) ? second_word : disable_word);
    ring_settle();
    for (int i = 0; i < tile_count; i++) ring_read(tiles[i], 2, machines[i], data);
    repeat (2) void'(push_document(2, random_range(16, 24), STYLE_NARROW, 0, 0));
    drain_all();

    // a rewrite during an open document applies from the next document on
    generator.position = 16'd100;
    tag = new_tag();
    hold_bound_check[tag] = 0;
    for (int b = 0; b < 20; b++) push_beat(make_beat(STYLE_NARROW, 2, b == 0, b == 19, tag), (b == 6) ? 3000 : 0, 0);
    void'(push_document(2, 16, STYLE_NARROW, 0, 0));
    wait_started(tag);
    wait_cycles(40);
    for (int i = 0; i < tile_count; i++) ring_write(tiles[i], 2, machines[i], (i % 2 == 0) ? first_word : second_word);
    ring_settle();
    for (int i = 0; i < tile_count; i++) ring_read(tiles[i], 2, machines[i], data);
    check(beat_queue.size() > 0 && !end_cycle.exists(tag), "open document ended before the rewrite settled");
    drain_all();

    // rewrite with the same word, and rewrites of other words
    ring_write(tiles[0], 2, machines[0], program_word[tiles[0]][2][machines[0]]);
    ring_settle();
    repeat (2) void'(push_document(2, random_range(8, 24), STYLE_NARROW, 0, 0));
    drain_all();
    for (int t = 0; t < tile_count; t++) begin
      value = different_config(program_word[t][2][t % MACHINES], CONFIG_NARROW);
      ring_write(t, 2, t % MACHINES, value);
    end
    ring_settle();
    for (int t = 0; t < tile_count; t++) ring_read(t, 2, t % MACHINES, data);

    // a document that races a rewrite is not compared, the ones after it are
    unchecked_before = documents_unchecked;
    fork
      ring_write(3, 2, 5, different_config(program_word[3][2][5], CONFIG_NARROW));
      begin
        ring_wait(3);
        void'(push_document(2, 12, STYLE_NARROW, 0, 0));
      end
    join
    ring_settle();
    repeat (4) void'(push_document(2, random_range(8, 24), STYLE_NARROW, 0, 0));
    drain_all();
    check(documents_unchecked == unchecked_before + 1, "racing document count is off");
    minimum_documents = 16;
  endtask

  task automatic test_cleanup();
    int tag;
    int expected_discards;
    int tile;
    int machine;
    int status;
    longint discarded_before;
    logic [63:0] data;
    logic [63:0] value;
    logic [3:0] bad_commands[$];
    bad_commands = '{4'h0, 4'h4, 4'h7, 4'hF};
    hold_bound_default = 0;
    program_query(3, CONFIG_SPARSE);
    discarded_before = beats_discarded;
    expected_discards = 0;

    // beats with no open document
    push_beat(make_beat(STYLE_TYPICAL, 3, 0, 0, 0), 0, 0);
    push_beat(make_beat(STYLE_TYPICAL, 3, 0, 1, 0), 0, 0);
    expected_discards += 2;
    void'(push_document(3, 10, STYLE_TYPICAL, 0, 0));
    push_beat(make_beat(STYLE_TYPICAL, 3, 0, 0, 0), 2, 0);
    push_beat(make_beat(STYLE_TYPICAL, 3, 0, 1, 0), 0, 0);
    expected_discards += 2;

    // a start beat while a document is open cuts it
    tag = new_tag();
    for (int b = 0; b < 4; b++) push_beat(make_beat(STYLE_TYPICAL, 3, b == 0, 0, tag), 0, 0);
    void'(push_document(3, 6, STYLE_TYPICAL, 0, 0));
    tag = new_tag();
    push_beat(make_beat(STYLE_TYPICAL, 3, 1, 0, tag), 0, 0);
    void'(push_document(3, 1, STYLE_TYPICAL, 0, 0));
    tag = new_tag();
    push_beat(make_beat(STYLE_TYPICAL, 3, 1, 0, tag), 0, 0);
    push_beat(make_beat(STYLE_TYPICAL, 3, 1, 0, tag + 1), 0, 0);
    tag_counter++;
    void'(push_document(3, 5, STYLE_TYPICAL, 0, 0));

    // one-beat documents back to back
    repeat (8) void'(push_document(3, 1, STYLE_TYPICAL, 0, 0));

    // hits with the valid bit clear
    tag = new_tag();
    for (int b = 0; b < 6; b++) push_beat(make_beat(STYLE_TYPICAL, 3, b == 0, b == 5, tag) & ~{32'd0, 24'h800000, 24'h800000, 24'h800000, 24'h800000}, 0, 0);
    tag = new_tag();
    for (int b = 0; b < 6; b++) push_beat(make_beat(STYLE_WILD, 3, b == 0, b == 5, tag), 0, 0);
    repeat (6) void'(push_document(3, random_range(1, 20), STYLE_WILD, 20, 0));
    push_beat(make_beat(STYLE_TYPICAL, 3, 0, 1, 0), 0, 0);
    expected_discards += 1;
    void'(push_document(3, 12, STYLE_TYPICAL, 0, 0));
    drain_all();
    check(beats_discarded - discarded_before == expected_discards,
          $sformatf("%0d beats discarded, expected %0d", beats_discarded - discarded_before, expected_discards));

    // malformed commands and machine numbers
    tile = random_range(0, TILES - 1);
    foreach (bad_commands[i]) ring_odd_message(7, bad_commands[i], tile, 3, 0, 64'(random_word()), 4'd0, status);
    for (int machine_number = MACHINES; machine_number < 16; machine_number++) begin
      ring_odd_message(7, COMMAND_WRITE, tile, 3, machine_number, 64'd0, 4'd0, status);
      ring_odd_message(7, COMMAND_READ, tile, 3, machine_number, 64'd0, 4'd0, status);
    end

    // status bits while a read fetches its word and after the word is used
    machine = random_range(0, MACHINES - 1);
    ring_odd_message(7, COMMAND_READ, tile, 3, machine, 64'd0, 4'd0, status);
    check(status == STATUS_BUSY, $sformatf("first read of a word answered %0d", status));
    data = 64'd0;
    for (int poll = 0; poll < 20 && !data[3]; poll++) ring_status(data);
    check(data[3:1] == 3'b100, $sformatf("status bits 3:1 are %b once the read word is held", data[3:1]));
    ring_odd_message(7, COMMAND_READ, tile, 3, machine, 64'd0, 4'd0, status);
    check(status == STATUS_DONE, $sformatf("read of a held word answered %0d", status));
    ring_status(data);
    check(data[3:1] == 3'b000, $sformatf("status bits 3:1 are %b after the held word was read", data[3:1]));

    // short messages and messages for another node have no effect
    machine = random_range(0, MACHINES - 1);
    for (int length = 1; length < 7; length++) begin
      ring_odd_message(length, COMMAND_WRITE, tile, 3, machine, different_config(program_word[tile][3][machine], CONFIG_TYPICAL), 4'd0, status);
    end
    ring_odd_message(7, COMMAND_WRITE, tile, 3, machine, different_config(program_word[tile][3][machine], CONFIG_TYPICAL), 4'd1, status);
    ring_odd_message(7, COMMAND_WRITE, tile, 3, machine, different_config(program_word[tile][3][machine], CONFIG_TYPICAL), 4'd5, status);
    for (int m = 0; m < machine_count; m++) ring_read(tile, 3, m, data);

    // long messages are answered from their first seven words
    ring_odd_message(10, COMMAND_STATUS, tile, 3, machine, 64'd0, 4'd0, status);
    check(status == STATUS_DONE, "long status message not answered done");
    value = different_config(program_word[tile][3][machine], CONFIG_SPARSE);
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_odd_message(9, COMMAND_WRITE, tile, 3, machine, value, 4'd0, status);
      if (status != STATUS_BUSY) break;
    end
    check(status == STATUS_DONE, $sformatf("long write answered %0d", status));
    if (status == STATUS_DONE) write_done(tile, 3, machine, value, 1);
    ring_read(tile, 3, machine, data);
    ring_settle();

    repeat (6) void'(push_document(3, random_range(1, 20), STYLE_TYPICAL, 0, 0));

    // short documents of scattered positions on overlapping term sets, where the
    // choice between a set-A and a set-B span decides the minimum
    program_query(4, CONFIG_OVERLAP);
    repeat (300) void'(push_document(4, random_range(1, 3), STYLE_SCATTER, 0, 0));
    drain_all();
    span_order_documents();
    term_walk_documents();
    pair_choice_documents();
    minimum_documents = 800;
  endtask

  // Every machine takes term 0 in set A, term 2 in set B and term 1 in both.
  // Each layout of the four hits is sent alone and after a beat that leaves
  // stored set-A and set-B positions, with positions that wrap and that
  // differ only in bit 9, so every order of an A span and a B span is seen.
  task automatic span_order_documents();
    logic [15:0] positions [7];
    logic [23:0] hits [4];
    logic [15:0] span_window;
    int tag;
    positions = '{16'd100, 16'd300, 16'd500, 16'd612, 16'd700, 16'd1124, 16'd65000};
    span_window = 16'hFFFF;
    for (int t = 0; t < tile_count; t++)
      for (int m = 0; m < machine_count; m++)
        ring_write(t, 5, m, {span_window, 8'hFF, 16'h0006, 16'h0003, 8'h01});
    ring_settle();
    for (int layout = 0; layout < 512; layout++) begin
      tag = new_tag();
      hold_bound_check[tag] = hold_bound_default;
      if (layout >= 256) begin
        for (int h = 0; h < 4; h++)
          hits[h] = {chance(80), 3'd0, chance(50) ? 4'd0 : 4'd2, positions[random_range(0, 6)]};
        push_beat({26'(tag), 1'b0, 1'b1, 4'd5, hits[3], hits[2], hits[1], hits[0]}, 0, 0);
      end
      for (int h = 0; h < 4; h++)
        hits[h] = {1'b1, 3'd0, 4'((layout >> (2 * h)) & 3), positions[random_range(0, 6)]};
      push_beat({26'(tag), 1'b1, (layout < 256) ? 1'b1 : 1'b0, 4'd5, hits[3], hits[2], hits[1], hits[0]}, 0, 0);
    end
    drain_all();
  endtask

  // query 5 keeps the masks above, so terms 3 to 15 must add nothing
  task automatic term_walk_documents();
    int terms [16];
    int swap;
    int pick;
    int tag;
    logic [15:0] position;
    logic [95:0] hits;
    for (int i = 0; i < 16; i++) terms[i] = i;
    for (int document = 0; document < 4; document++) begin
      for (int i = 15; i > 0; i--) begin
        pick = random_range(0, i);
        swap = terms[i];
        terms[i] = terms[pick];
        terms[pick] = swap;
      end
      tag = new_tag();
      hold_bound_check[tag] = hold_bound_default;
      position = 16'(random_range(0, 60000));
      for (int b = 0; b < 4; b++) begin
        for (int h = 0; h < 4; h++) begin
          position = position + 16'(random_range(1, 20));
          hits[24*h +: 24] = {1'b1, 3'(random_range(0, 7)), 4'(terms[4*b + h]), position};
        end
        push_beat({26'(tag), 1'(b == 3), 1'(b == 0), 4'd5, hits}, 0, 0);
      end
    end
    drain_all();
  endtask

  // Hit 3 is in both sets and hits 0 to 2 are each in set A, set B or neither,
  // so the latest set-A and set-B hits before it can both lie in its own beat,
  // in either order. Gaps shrink along the beat, which makes the span of hit 3
  // the smallest candidate. Half of the documents first leave stored positions
  // well below.
  task automatic pair_choice_documents();
    logic [15:0] offsets [4];
    logic [3:0] role_terms [3];
    logic [15:0] base;
    logic [23:0] hits [4];
    int role;
    int tag;
    bit single;
    offsets = '{16'd0, 16'd40, 16'd52, 16'd53};
    role_terms = '{4'd0, 4'd2, 4'd3};
    for (int layout = 0; layout < 54; layout++) begin
      tag = new_tag();
      hold_bound_check[tag] = hold_bound_default;
      base = 16'(random_range(1000, 60000));
      single = layout < 27;
      if (!single)
        push_beat({26'(tag), 1'b0, 1'b1, 4'd5, 48'd0, {1'b1, 3'd0, 4'd2, base - 16'd500}, {1'b1, 3'd0, 4'd0, base - 16'd900}}, 0, 0);
      role = layout % 27;
      for (int h = 0; h < 3; h++) begin
        hits[h] = {1'b1, 3'd0, role_terms[role % 3], base + offsets[h]};
        role = role / 3;
      end
      hits[3] = {1'b1, 3'd0, 4'd1, base + offsets[3]};
      push_beat({26'(tag), 1'b1, single, 4'd5, hits[3], hits[2], hits[1], hits[0]}, 0, 0);
    end
    drain_all();
  endtask

  task automatic random_ring_traffic(input int operations);
    int query;
    int tile;
    int machine;
    int status;
    int choice;
    logic [63:0] data;
    query = random_range(0, QUERIES - 1);
    while (query inside {traffic_queries}) query = random_range(0, QUERIES - 1);
    program_query(query, CONFIG_NARROW);
    traffic_queries.push_back(query);
    for (int operation = 0; operation < operations; operation++) begin
      query = traffic_queries[random_range(0, traffic_queries.size() - 1)];
      tile = random_range(0, TILES - 1);
      machine = random_range(0, MACHINES - 1);
      choice = random_range(0, 99);
      if (choice < 30) begin
        ring_read(tile, query, machine, data);
      end else if (choice < 50) begin
        ring_write(tile, query, machine, different_config(program_word[tile][query][machine], CONFIG_TYPICAL));
      end else if (choice < 60) begin
        ring_write(tile, query, machine, different_config(program_word[tile][query][machine], CONFIG_TYPICAL));
        ring_read(tile, query, machine, data);
      end else if (choice < 68) begin
        ring_write(tile, query, machine, program_word[tile][query][machine]);
      end else if (choice < 80) begin
        ring_status(data);
      end else if (choice < 86) begin
        ring_odd_message(random_range(1, 6), COMMAND_WRITE, tile, query, machine, 64'(random_word()), 4'd0, status);
      end else if (choice < 92) begin
        ring_odd_message(7, 4'(random_range(4, 15)), tile, query, machine, 64'(random_word()), 4'd0, status);
      end else begin
        ring_wait(random_range(1, 40));
      end
    end
    traffic_stop = 1;
  endtask

  task automatic random_core_traffic();
    int query;
    int length;
    int style;
    int kind;
    int tag;
    int count;
    int reset_at;
    reset_at = random_range(40, 160);
    for (int d = 0; !traffic_stop; d++) begin
      while (beat_queue.size() > 60) wait_cycles(1);
      if (d % 20 == 0) begin
        ready_period = 0;
        case (random_range(0, 3))
          0: ready_percent = 100;
          1: ready_percent = 70;
          2: ready_percent = 25;
          default: ready_period = random_range(2, 9);
        endcase
      end
      query = traffic_queries[random_range(0, traffic_queries.size() - 1)];
      style = random_range(0, 5);
      if (style == STYLE_VIRUS) style = STYLE_TYPICAL;
      kind = random_range(0, 99);
      if (kind < 55) length = random_range(1, 16);
      else if (kind < 90) length = random_range(12, 40);
      else length = 0;
      if (length > 0) begin
        void'(push_document(query, length, style, chance(30) ? 20 : 0, 0));
      end else if (chance(50)) begin
        // an open document that the next start beat cuts
        tag = new_tag();
        count = random_range(1, 6);
        for (int b = 0; b < count; b++) push_beat(make_beat(style, query, b == 0, 0, tag), 0, 0);
      end else begin
        count = random_range(1, 3);
        for (int b = 0; b < count; b++) push_beat(make_beat(style, query, 0, chance(50), 0), random_range(0, 2), 0);
      end
      if (d == reset_at) begin
        wait_cycles(random_range(0, 60));
        request_core_reset(random_range(1, 50), 0);
      end
    end
    void'(push_document(traffic_queries[0], 4, STYLE_TYPICAL, 0, 0));
    wait_input_idle();
    ready_period = 0;
    ready_percent = 100;
  endtask

  task automatic test_random();
    int query;
    hold_bound_default = 0;
    query = random_range(0, QUERIES - 1);
    program_query(query, CONFIG_TYPICAL);
    traffic_queries = '{query};
    while (query inside {traffic_queries}) query = random_range(0, QUERIES - 1);
    program_query(query, CONFIG_SPARSE);
    traffic_queries.push_back(query);
    traffic_stop = 0;
    fork
      random_ring_traffic(150);
      random_core_traffic();
    join
    drain_all();
    minimum_documents = 300;
  endtask

  initial begin : main
    logic [63:0] seed_state;
    rst_n = 0;
    ring_rst_n = 0;
    core_reset_left = 32;
    ring_reset_left = 8;
    ring_reset_flush = 1;
    ring_power_up = 1;
    clk = 0;
    ring_clk = 0;
    errors = 0;
    checks = 0;
    cycle = 0;
    ring_cycle = 0;
    word_index = 0;
    documents_issued = 0;
    documents_out = 0;
    documents_flushed = 0;
    documents_unchecked = 0;
    words_compared = 0;
    words_taken = 0;
    beats_accepted = 0;
    beats_discarded = 0;
    beats_lost = 0;
    hits_accepted = 0;
    loads = 0;
    offering = 0;
    offer_cycles = 0;
    hit_valid = 0;
    hit_data = '0;
    feat_ready = 1;
    ring_in_valid = 0;
    ring_in_data = '0;
    scan_en = 0;
    scan_in = '0;
    hit_ready_seen = 0;
    feat_valid_seen = 0;
    feat_data_seen = '0;
    feat_last_seen = 0;
    feat_query_seen = '0;
    feat_tag_seen = '0;
    ready_percent = 100;
    ready_period = 0;
    core_reset_request = 0;
    core_reset_length = 1;
    core_reset_clear = 0;
    core_reset_count = 0;
    core_release_cycle = 0;
    reset_cut_until = -1;
    reset_quiet_from = -1;
    awaiting_ready = 0;
    ring_reset_request = 0;
    ring_reset_length = 1;
    ring_reset_count = 0;
    ring_release_cycle = 0;
    ring_cut_until = -1;
    burst_monitor = 0;
    idle_run = 0;
    burst_gaps = 0;
    ring_edges = 0;
    ring_messages = 0;
    busy_writes = 0;
    busy_reads = 0;
    core_reset_answers = 0;
    write_unconfirmed = 0;
    unconfirmed_changing = 0;
    hold_active = 0;
    hold_count = 0;
    hold_max = 0;
    hold_limit = HOLD_BOUND;
    hold_loading = 0;
    last_issue_cycle = -100;
    holds_measured = 0;
    hold_bound_default = 1;
    loaded_valid = 0;
    loaded_stale = 0;
    loaded_query = '0;
    document_open = 0;
    tag_counter = 0;
    traffic_stop = 0;
    minimum_documents = 1;
    tile_count = TILES;
    machine_count = MACHINES;
    for (int i = 0; i < LOG_SIZE; i++) begin
      ring_sent_valid[i] = 0;
      ring_seen_valid[i] = 0;
      ring_sent_data[i] = '0;
      ring_seen_data[i] = '0;
    end
    for (int t = 0; t < TILES; t++)
      for (int q = 0; q < QUERIES; q++)
        for (int m = 0; m < 16; m++) begin
          program_word[t][q][m] = '0;
          program_known[t][q][m] = 0;
        end
    for (int q = 0; q < QUERIES; q++) begin
      unsettled[q] = 0;
      unsettled_until[q] = 0.0;
    end
    for (int t = 0; t < TILES; t++)
      for (int m = 0; m < MACHINES; m++) begin
        config_word[t][m] = '0;
        config_known[t][m] = 0;
      end
    model_clear_state();

    test_name = "stream";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int i = 0; i < test_name.len(); i++) seed_state = seed_state ^ (64'(test_name[i]) << (8 * (i % 8)));
    generator = new(seed_state);
    $display("%s: seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    clocks_running = 1;

    wait_core_ready();
    wait_ring_released();
    ring_wait(4);
    case (test_name)
      "stream": test_stream(0);
      "virus": test_stream(1);
      "lengths": test_lengths();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "stalls": test_stalls();
      "switch": test_switch();
      "ring_burst": test_ring_burst();
      "rewrite": test_rewrite();
      "cleanup": test_cleanup();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
