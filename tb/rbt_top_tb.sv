module rbt_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // TABLE SIZES
  localparam int MAX_ENTRIES = 16384;
  localparam int MAX_CAND = 16384;
  localparam int MAX_EXP = 65536;
  localparam int MAX_TREE = 320;
  localparam int MAX_UPD = 2048;
  localparam int MAX_TL = 16384;
  localparam int MAX_PEND = 64;
  localparam int MAX_MISS = 16;
  localparam int MAX_ERRORS = 20;
  localparam int MAX_CAND_RAY = 64;
  localparam int MAX_START = 16;
  localparam int MAX_TIMED = 64;

  // HEADER WORDS
  localparam int H_MAGIC = 0;
  localparam int H_ENTRIES = 1;
  localparam int H_CAND = 2;
  localparam int H_EXP = 3;
  localparam int H_TREE = 4;
  localparam int H_UPD = 5;
  localparam int H_TL = 6;
  localparam int H_POOLED = 7;
  localparam int H_LIMIT = 8;
  localparam int H_WIN_FIRST = 9;
  localparam int H_WIN_LAST = 10;
  localparam int H_FIGURE = 11;
  localparam int H_WIN_MIN = 12;
  localparam int H_SEED = 13;
  localparam int H_MISS_MODE = 14;
  localparam int H_MISS_LOW = 15;
  localparam int H_MISS_HIGH = 16;
  localparam int H_FILL_WAIT = 17;
  localparam int H_MIN_USES = 18;
  localparam int H_RESETS = 19;
  localparam int H_RESET_TABLE = 20;
  localparam int H_STRAY_SLOT = 32;
  localparam int H_STRAY_VALUE = 33;
  localparam int H_STALL = 35;
  localparam int H_MEASURED = 36;
  localparam int H_TILE_RAYS = 37;
  localparam int H_FROM_START = 38;
  localparam int H_BOUND_MIN = 39;
  localparam int H_BOUND_CYCLES = 40;
  localparam int H_DEEP_MIN = 41;
  localparam int H_VISIT_LIMIT = 42;
  localparam int H_VISIT_MIN = 43;
  localparam int H_RESET_MORE = 44;
  localparam int H_LEAF_PHASES = 64;
  localparam int H_FILL_PHASES = 96;
  localparam logic [31:0] MAGIC = 32'h5242_5431;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic ray_valid = 1'b0;
  logic [263:0] ray_data = '0;
  logic ray_ready;
  logic leaf_valid;
  logic [63:0] leaf_data;
  logic leaf_ready = 1'b0;
  logic tmax_valid = 1'b0;
  logic [39:0] tmax_data = '0;
  logic tmax_ready;
  logic fill_valid = 1'b0;
  logic [127:0] fill_data = '0;
  logic fill_ready;
  logic miss_valid;
  logic [31:0] miss_data;
  logic miss_ready = 1'b0;

  rbt_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ray_valid(ray_valid),
    .ray_data(ray_data),
    .ray_ready(ray_ready),
    .leaf_valid(leaf_valid),
    .leaf_data(leaf_data),
    .leaf_ready(leaf_ready),
    .tmax_valid(tmax_valid),
    .tmax_data(tmax_data),
    .tmax_ready(tmax_ready),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .miss_valid(miss_valid),
    .miss_data(miss_data),
    .miss_ready(miss_ready)
  );

  // SCENE
  string test;
  real period_ns;
  logic [31:0] head [0:127];
  logic [511:0] entry [0:MAX_ENTRIES-1];
  logic [63:0] cand [0:MAX_CAND-1];
  logic [63:0] expected [0:MAX_EXP-1];
  logic [15:0] mark [0:MAX_EXP-1];      // node tests done when the message is sent
  logic [63:0] tree [0:MAX_TREE-1];
  logic [127:0] beat [0:MAX_TREE*64-1];
  logic [111:0] upd [0:MAX_UPD-1];
  logic [31:0] tl [0:MAX_TL-1];
  int entries;
  int trees;
  int limit_cycles;
  int stall_cycles;
  bit pooled;

  function automatic logic [263:0] e_packet(int i);
    return entry[i][263:0];
  endfunction
  function automatic bit e_is_config(int i);
    return entry[i][264];
  endfunction
  function automatic int e_tile(int i);
    return int'(entry[i][268:266]);
  endfunction
  function automatic logic [2:0] e_widening(int i);
    return entry[i][271:269];
  endfunction
  function automatic logic [31:0] e_root(int i);
    return entry[i][303:272];
  endfunction
  function automatic int e_epoch(int i);
    return int'(entry[i][307:304]);
  endfunction
  function automatic int e_cand_base(int i);
    return int'(entry[i][331:308]);
  endfunction
  function automatic int e_cand_count(int i);
    return int'(entry[i][339:332]);
  endfunction
  function automatic int e_node_tests(int i);
    return int'(entry[i][355:340]);
  endfunction
  function automatic int e_upd_base(int i);
    return int'(entry[i][371:356]);
  endfunction
  function automatic int e_upd_count(int i);
    return int'(entry[i][379:372]);
  endfunction
  function automatic int e_tl_base(int i);
    return int'(entry[i][395:380]);
  endfunction
  function automatic int e_tl_count(int i);
    return int'(entry[i][403:396]);
  endfunction
  function automatic int e_ack_delay(int i);
    return int'(entry[i][419:404]);
  endfunction
  function automatic int e_gap(int i);
    return int'(entry[i][435:420]);
  endfunction
  function automatic int e_leaf_hold(int i);
    return int'(entry[i][451:436]);
  endfunction
  function automatic int e_trigger(int i);
    return int'(entry[i][453:452]);
  endfunction
  function automatic int e_trigger_entry(int i);
    return int'(entry[i][469:454]);
  endfunction
  function automatic int e_trigger_offset(int i);
    return int'(entry[i][485:470]);
  endfunction
  function automatic int e_miss_deadline(int i);
    return int'(entry[i][501:486]);
  endfunction

  // ERRORS
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors > MAX_ERRORS) return;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // RANDOM STREAMS
  logic [31:0] lfsr_leaf;
  logic [31:0] lfsr_fill;
  logic [31:0] lfsr_miss;
  logic [31:0] lfsr_junk;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // PORT PATTERNS
  function automatic bit pattern(input int mode, input int low, input int high, input longint count,
                                 input logic [31:0] random);
    case (mode)
      0: return 1'b1;
      1: return count[0];
      2: return random[7:0] < low[7:0];
      3: return (count % longint'(low + high)) >= longint'(low);
      default: return 1'b0;
    endcase
  endfunction

  int leaf_phase = 0;
  longint leaf_phase_start = 0;
  int fill_phase = 0;
  longint fill_phase_start = 0;
  longint leaf_hold_until = 0;

  function automatic bit leaf_pattern();
    int slot;
    slot = H_LEAF_PHASES + 4 * leaf_phase;
    if (head[slot + 3] != 0 && cycle - leaf_phase_start >= longint'(head[slot + 3]) && leaf_phase < 7) begin
      leaf_phase++;
      leaf_phase_start = cycle;
      slot = slot + 4;
    end
    return pattern(int'(head[slot]), int'(head[slot + 1]), int'(head[slot + 2]), cycle - leaf_phase_start,
                   lfsr_leaf);
  endfunction

  function automatic bit fill_pattern();
    int slot;
    slot = H_FILL_PHASES + 4 * fill_phase;
    if (head[slot + 3] != 0 && cycle - fill_phase_start >= longint'(head[slot + 3]) && fill_phase < 7) begin
      fill_phase++;
      fill_phase_start = cycle;
      slot = slot + 4;
    end
    return pattern(int'(head[slot]), int'(head[slot + 1]), int'(head[slot + 2]), cycle - fill_phase_start,
                   lfsr_fill);
  endfunction

  // RESET STATE
  int epoch = 0;
  int resets_done = 0;
  int resets_total;
  longint reset_start = 0;
  longint reset_end = -1;
  int reset_length = 0;
  int reset_kind = 0;
  int epoch_requests = 0;
  longint last_tmax_cycle = -100;

  // resets in traffic
  bit traffic_reset = 1'b0;
  int traffic_resets = 0;
  logic [4:0] traffic_seen = '0;  // outputs high at edge j+1 of such a reset
  int first_entry = -1;           // taken at edge k+3 and not heard from yet

  // Edge j (reset_start) is the first at which rst_n is sampled low and edge k (reset_end) the
  // first at which it is sampled high again. Transfers at edges j and j+1 are void, and every
  // ready and valid output must be low from edge j+2 to k+2, so a transfer at j+2 is a fault
  // that is also taken as void.
  function automatic bit void_window();
    return cycle >= reset_start && cycle <= reset_start + 2;
  endfunction

  function automatic bit quiet_window();
    return cycle >= reset_start + 2 && (reset_end < 0 || cycle <= reset_end + 2);
  endfunction

  function automatic bit reset_period();
    return cycle >= reset_start && (reset_end < 0 || cycle <= reset_end + 2);
  endfunction

  // SLOTS
  int slot_state [0:127];      // 0 idle, 1 running, 2 done sent
  int slot_entry [0:127];
  int slot_position [0:127];
  logic [MAX_CAND_RAY-1:0] slot_alive [0:127];
  int slot_pending [0:127];
  int slot_uses [0:127];
  bit slot_late_sent [0:127];
  bit slot_lost [0:127];       // a wrong message was seen; the rest of the ray is not judged
  bit bound_open [0:127];      // a bound update was accepted before its treelet was filled
  int bound_tree [0:127];
  longint bound_cycle [0:127];
  int bounds_judged = 0;
  int bounds_unjudged = 0;
  bit deep_open [0:127];       // the ray must wait at depth 8 for a treelet
  int deep_tree [0:127];
  int deep_position [0:127];   // messages sent before the ray's first node in that treelet
  int deep_stage [0:127];      // 0 waiting, 1 treelet requested, 2 treelet filled
  int deep_requests = 0;
  int deep_waits = 0;
  int slots_busy = 0;

  // DISPATCH
  int dispatch_next = 0;
  int dispatch_kind = 0;       // 0 ray, 1 listed configuration, 2 inserted configuration
  int dispatch_entry = 0;
  int dispatch_slot = 0;
  int dispatch_wait = 0;
  bit dispatch_locked = 1'b0;  // a ray waits behind the configuration just sent for it
  bit ray_offer = 1'b0;
  int start_entry [0:MAX_START-1];
  int start_slot [0:MAX_START-1];
  int start_head = 0;
  int start_count = 0;
  int start_most = 0;
  logic [31:0] config_root = '0;
  logic [2:0] config_widening = '0;
  int tile_queue [0:7][0:MAX_ENTRIES-1];
  int tile_count [0:7];
  int tile_head [0:7];
  int tile_turn = 0;
  int slot_turn [0:7];
  int rays_accepted = 0;

  // TESTER
  bit pend_valid [0:MAX_PEND-1];
  longint pend_due [0:MAX_PEND-1];
  logic [39:0] pend_data [0:MAX_PEND-1];
  int pend_slot [0:MAX_PEND-1];
  int pend_kind [0:MAX_PEND-1];  // 0 update, 1 acknowledge, 2 early acknowledge, 3 stray word
  int pend_bound [0:MAX_PEND-1]; // treelet whose first node must see the update, or -1
  int tmax_item = -1;
  int pushed = -1;
  bit tmax_offer = 1'b0;
  int messages = 0;
  int requests = 0;
  int dones = 0;
  int epoch_dones = 0;
  int updates_sent = 0;
  int acks_sent = 0;
  int same_cycle_updates = 0;

  // L1
  int miss_tree [0:MAX_MISS-1];
  longint miss_cycle [0:MAX_MISS-1];
  int miss_head = 0;
  int miss_count = 0;
  int fill_beat = 0;
  bit fill_offer = 1'b0;
  int fill_wait = 0;
  int fill_wait_max = 0;
  longint leaf_stalls = 0;
  bit filled [0:MAX_TREE-1];
  int requested [0:MAX_TREE-1];
  bit requested_since_reset [0:MAX_TREE-1];
  int distinct_since_reset = 0;
  int misses = 0;
  int beats = 0;
  int treelets_filled = 0;

  // FIGURES
  longint window_first_cycle = -1;
  longint window_last_cycle = -1;
  longint progress = 0;
  longint window_first_progress = 0;
  longint window_last_progress = 0;
  longint slot_mark_cycle [0:127];
  longint entry_start [0:MAX_ENTRIES-1];
  longint fill_done_cycle = -1;
  int deadline_entry [0:15];     // rays whose root treelet must be requested in time
  int deadline_count = 0;
  int deadline_met = 0;
  bit edge_pending [0:1][0:127];
  longint edge_cycle [0:1];
  longint edge_partial [0:1];
  int slot_progress [0:127];
  int measured_started = 0;
  int tile_marked [0:7];
  bit slot_marked [0:127];
  longint window_tests = 0;
  longint window_busy = 0;
  longint ray_cycles = 0;
  longint slot_start_cycle [0:127];
  bit verbose = 1'b0;

  // VISIT TIMES
  int visit_limit;
  int timed_slot = -1;
  int timed_company = 0;           // rays allowed beside the timed ray
  int timed_count = 0;
  longint timed_cycle [0:MAX_TIMED-1];
  int timed_mark [0:MAX_TIMED-1];  // node tests done at each leaf request
  int timed_rays = 0;
  longint timed_request_cycle = -1;
  longint visit_worst_cycles = 0;
  int visit_worst_visits = 0;

  // PROGRESS
  longint last_progress = 0;
  longint end_cycle = -1;

  // OUTPUT HISTORY
  logic prev_leaf_valid = 1'b0;
  logic prev_leaf_ready = 1'b0;
  logic [63:0] prev_leaf_data = '0;
  logic prev_miss_valid = 1'b0;
  logic prev_miss_ready = 1'b0;
  logic [31:0] prev_miss_data = '0;

  // LOAD
  function automatic bit loaded(input bit last_written, input bit next_empty);
    return last_written && next_empty;
  endfunction

  task automatic load_scene();
    string prefix;
    for (int i = 0; i < 128; i++) head[i] = '0;
    prefix = $sformatf("tests/cases/top_%s", test);
    $readmemh({prefix, "_head.hex"}, head);
    if (head[H_MAGIC] != MAGIC) begin
      $display("BENCH FAIL cannot read %s_head.hex", prefix);
      $finish;
    end
    entries = int'(head[H_ENTRIES]);
    trees = int'(head[H_TREE]);
    if (entries > MAX_ENTRIES || int'(head[H_CAND]) > MAX_CAND || int'(head[H_EXP]) > MAX_EXP ||
        trees > MAX_TREE || int'(head[H_UPD]) > MAX_UPD || int'(head[H_TL]) > MAX_TL) begin
      $display("BENCH FAIL scene %s is larger than the bench tables", test);
      $finish;
    end
    for (int i = 0; i < MAX_ENTRIES; i++) entry[i] = '1;
    for (int i = 0; i < MAX_CAND; i++) cand[i] = '1;
    for (int i = 0; i < MAX_EXP; i++) begin
      expected[i] = '1;
      mark[i] = '1;
    end
    for (int i = 0; i < MAX_TREE; i++) tree[i] = '1;
    for (int i = 0; i < MAX_TREE * 64; i++) beat[i] = '1;
    for (int i = 0; i < MAX_UPD; i++) upd[i] = '1;
    for (int i = 0; i < MAX_TL; i++) tl[i] = '1;
    $readmemh({prefix, "_rays.hex"}, entry);
    $readmemh({prefix, "_cand.hex"}, cand);
    $readmemh({prefix, "_exp.hex"}, expected);
    $readmemh({prefix, "_prog.hex"}, mark);
    $readmemh({prefix, "_tree.hex"}, tree);
    $readmemh({prefix, "_beats.hex"}, beat);
    $readmemh({prefix, "_upd.hex"}, upd);
    $readmemh({prefix, "_tl.hex"}, tl);

    // every table must hold exactly the number of words that the header gives
    if (!loaded(entries == 0 || entry[entries - 1] !== '1, entry[entries] === '1) ||
        !loaded(int'(head[H_CAND]) == 0 || cand[int'(head[H_CAND]) - 1] !== '1, cand[int'(head[H_CAND])] === '1) ||
        !loaded(int'(head[H_EXP]) == 0 || expected[int'(head[H_EXP]) - 1] !== '1, expected[int'(head[H_EXP])] === '1) ||
        !loaded(int'(head[H_EXP]) == 0 || mark[int'(head[H_EXP]) - 1] !== '1, mark[int'(head[H_EXP])] === '1) ||
        !loaded(trees == 0 || tree[trees - 1] !== '1, tree[trees] === '1) ||
        !loaded(trees == 0 || beat[64 * trees - 1] !== '1, beat[64 * trees] === '1) ||
        !loaded(int'(head[H_UPD]) == 0 || upd[int'(head[H_UPD]) - 1] !== '1, 1'b1) ||
        !loaded(int'(head[H_TL]) == 0 || tl[int'(head[H_TL]) - 1] !== '1, 1'b1)) begin
      $display("BENCH FAIL the files of scene %s do not match its header", test);
      $finish;
    end
    pooled = head[H_POOLED][0];
    limit_cycles = int'(head[H_LIMIT]);
    stall_cycles = int'(head[H_STALL]) != 0 ? int'(head[H_STALL]) : 3000;
    resets_total = int'(head[H_RESETS]);
    lfsr_leaf = head[H_SEED] ^ 32'h1234_5679;
    lfsr_fill = head[H_SEED] ^ 32'h0bad_cafe;
    lfsr_miss = head[H_SEED] ^ 32'h5eed_f00d;
    lfsr_junk = head[H_SEED] ^ 32'h7777_1111;
    for (int t = 0; t < 8; t++) begin
      tile_count[t] = 0;
      tile_head[t] = 0;
      slot_turn[t] = 0;
    end
    if (pooled) begin
      for (int i = 0; i < entries; i++) begin
        if (e_is_config(i)) begin
          $display("BENCH FAIL pooled scene %s lists a configuration", test);
          $finish;
        end
        tile_queue[e_tile(i)][tile_count[e_tile(i)]] = i;
        tile_count[e_tile(i)]++;
      end
    end
    $display("INFO test %s: %0d entries, %0d candidates, %0d expected words, %0d treelets, period %0.3f ns",
             test, entries, head[H_CAND], head[H_EXP], trees, period_ns);
  endtask

  // STATE RESET AT rst_n
  task automatic clear_neighbours();
    for (int s = 0; s < 128; s++) begin
      if (slot_state[s] != 0) slots_busy--;
      slot_state[s] = 0;
      slot_pending[s] = 0;
      bound_open[s] = 1'b0;
      deep_open[s] = 1'b0;
    end
    for (int i = 0; i < MAX_PEND; i++) pend_valid[i] = 1'b0;
    tmax_item = -1;
    miss_head = 0;
    miss_count = 0;
    fill_beat = 0;
    fill_wait = 0;
    for (int i = 0; i < MAX_TREE; i++) begin
      filled[i] = 1'b0;
      requested_since_reset[i] = 1'b0;
    end
    distinct_since_reset = 0;
    config_root = '0;
    config_widening = '0;
    epoch_dones = 0;
    epoch_requests = 0;
    deadline_met = deadline_count;
    dispatch_locked = 1'b0;
    start_count = 0;
    ray_offer = 1'b0;
    tmax_offer = 1'b0;
    fill_offer = 1'b0;
    if (head[H_STRAY_SLOT][8] && cycle > 1)
      push_item(cycle, {1'b0, head[H_STRAY_SLOT][6:0], head[H_STRAY_VALUE]}, int'(head[H_STRAY_SLOT][6:0]), 3);
  endtask

  // TESTER QUEUE
  task automatic push_item(input longint due, input logic [39:0] data, input int slot, input int kind);
    for (int i = 0; i < MAX_PEND; i++) begin
      if (!pend_valid[i]) begin
        pend_valid[i] = 1'b1;
        pend_due[i] = due;
        pend_data[i] = data;
        pend_slot[i] = slot;
        pend_kind[i] = kind;
        pend_bound[i] = -1;
        if (kind == 0) slot_pending[slot]++;
        pushed = i;
        return;
      end
    end
    fail("tester queue full");
  endtask

  function automatic logic [31:0] junk();
    lfsr_junk = xorshift(lfsr_junk);
    return lfsr_junk;
  endfunction

  // updates of kind k for the ray in slot s, optionally only those with the given argument
  task automatic schedule_updates(input int s, input int kind, input int argument, input bit match);
    int e;
    logic [111:0] row;
    e = slot_entry[s];
    for (int u = e_upd_base(e); u < e_upd_base(e) + e_upd_count(e); u++) begin
      row = upd[u];
      if (int'(row[47:40]) != kind) continue;
      if (match && int'(row[63:48]) != argument) continue;
      case (kind)
        2, 3, 4: push_item(cycle + longint'(row[79:64]), {1'b0, 7'(s), row[31:0]}, s, 0);
        5: push_item(cycle + longint'(row[79:64]), {1'b1, 7'(s), junk()}, s, 2);
        6: push_item(cycle + longint'(row[79:64]), {1'b0, row[38:32], row[31:0]}, int'(row[38:32]), 3);
        7: push_item(cycle + longint'(row[79:64]), {1'b1, row[38:32], junk()}, int'(row[38:32]), 3);
        8: begin
          push_item(cycle + longint'(row[79:64]), {1'b0, 7'(s), row[31:0]}, s, 0);
          pend_bound[pushed] = find_tree(row[106:80], epoch);
          if (pend_bound[pushed] < 0)
            fail($sformatf("entry %0d bounds an update by treelet %0d, which the scene does not hold", e, row[106:80]));
        end
        default: fail($sformatf("entry %0d has an update of unknown kind %0d", e, kind));
      endcase
    end
  endtask

  function automatic bit has_updates(input int s, input int kind);
    int e;
    e = slot_entry[s];
    for (int u = e_upd_base(e); u < e_upd_base(e) + e_upd_count(e); u++)
      if (int'(upd[u][47:40]) == kind) return 1'b1;
    return 1'b0;
  endfunction

  // row of a marker that is not sent, or -1
  function automatic int marker(input int e, input int kind);
    for (int u = e_upd_base(e); u < e_upd_base(e) + e_upd_count(e); u++)
      if (int'(upd[u][47:40]) == kind) return u;
    return -1;
  endfunction

  // An acknowledge waits for the ray's updates. An early acknowledge goes only while its ray
  // runs and its done message is not on the port, so it can never free the slot. A stray word
  // waits until no ray packet for its slot is on offer.
  function automatic bit item_ready(input int i);
    int s;
    if (!pend_valid[i] || pend_due[i] > cycle) return 1'b0;
    s = pend_slot[i];
    if (pend_kind[i] == 1) return slot_pending[s] == 0;
    if (pend_kind[i] == 2) return !(leaf_valid && leaf_data[7] && int'(leaf_data[6:0]) == s);
    if (pend_kind[i] == 3) return !(ray_offer && dispatch_kind == 0 && dispatch_slot == s) && !slot_queued(s);
    return 1'b1;
  endfunction

  // An early acknowledge whose ray has finished is dropped, and a stray word for a busy slot
  // is a fault of the scene.
  task automatic prune_items();
    for (int i = 0; i < MAX_PEND; i++) begin
      if (!pend_valid[i] || pend_due[i] > cycle) continue;
      if (pend_kind[i] == 2 && slot_state[pend_slot[i]] != 1) begin
        pend_valid[i] = 1'b0;
      end else if (pend_kind[i] == 3 && slot_state[pend_slot[i]] != 0) begin
        fail($sformatf("scene sends a stray word %010h to slot %0d while it is in flight", pend_data[i],
                       pend_slot[i]));
        pend_valid[i] = 1'b0;
      end
    end
  endtask

  // TREELET TABLE
  function automatic bit outstanding(input int index);
    for (int i = 0; i < miss_count; i++) if (miss_tree[(miss_head + i) % MAX_MISS] == index) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int find_tree(input logic [26:0] number, input int at_epoch);
    for (int i = 0; i < trees; i++)
      if (tree[i][26:0] == number && int'(tree[i][35:32]) == at_epoch) return i;
    return -1;
  endfunction

  // MESSAGE CHECK
  task automatic check_message(input logic [63:0] message);
    int s;
    int e;
    int position;
    int first;
    logic [63:0] want;
    logic [MAX_CAND_RAY-1:0] alive;
    bit ended;
    s = int'(message[6:0]);
    messages++;
    if (slot_state[s] == 0) begin
      fail($sformatf("leaf message %016h for slot %0d, which is not in flight", message, s));
      return;
    end
    if (slot_state[s] == 2) begin
      fail($sformatf("leaf message %016h for slot %0d after its done message", message, s));
      return;
    end
    e = slot_entry[s];
    if (e == first_entry) first_entry = -1;
    position = slot_position[s];
    alive = slot_alive[s];
    if (slot_lost[s]) begin
      if (message[7]) begin
        slot_state[s] = 2;
        push_item(cycle + longint'(e_ack_delay(e)), {1'b1, 7'(s), junk()}, s, 1);
      end
      return;
    end
    first = -1;
    want = '0;
    for (int c = 0; c < e_cand_count(e); c++) begin
      logic [63:0] word;
      if (!alive[c]) continue;
      word = cand[e_cand_base(e) + c];
      if (first < 0 && position < int'(word[47:32])) begin
        first = c;
        want = expected[int'(word[31:0]) + position] | 64'(s);
      end
      if (position >= int'(word[47:32]) || (expected[int'(word[31:0]) + position] | 64'(s)) != message)
        alive[c] = 1'b0;
    end
    if (alive == '0) begin
      if (first < 0)
        fail($sformatf("slot %0d entry %0d: message %0d is %016h, but the ray has no more messages",
                       s, e, position, message));
      else
        fail($sformatf("slot %0d entry %0d: message %0d is %016h, expected %016h", s, e, position,
                       message, want));
      slot_lost[s] = 1'b1;
      if (message[7]) begin
        slot_state[s] = 2;
        push_item(cycle + longint'(e_ack_delay(e)), {1'b1, 7'(s), junk()}, s, 1);
      end
      return;
    end
    slot_alive[s] = alive;
    slot_position[s] = position + 1;
    if (deep_open[s] && position == deep_position[s]) begin
      deep_open[s] = 1'b0;
      if (deep_stage[s] == 2) deep_waits++;
      else fail($sformatf("slot %0d entry %0d: message %0d, from treelet %0d, before that treelet was %s",
                          s, e, position, tree[deep_tree[s]][26:0], deep_stage[s] == 0 ? "requested" : "filled"));
    end
    if (int'(head[H_FIGURE]) == 1 && e >= int'(head[H_MEASURED])) begin
      if (message[7] && window_first_cycle >= 0 && window_last_cycle < 0) begin
        window_last_cycle = cycle;
        window_last_progress = progress;
        mark_edge(1);
      end
      if (!slot_marked[s] && !message[7]) begin
        slot_marked[s] = 1'b1;
        tile_marked[s % 8]++;
        open_window();
      end
    end
    for (int c = 0; c < e_cand_count(e); c++)
      if (alive[c]) begin
        int done_tests;
        done_tests = int'(mark[int'(cand[e_cand_base(e) + c][31:0]) + position]);
        for (int k = 0; k < 2; k++)
          if (edge_pending[k][s]) begin
            edge_pending[k][s] = 1'b0;
            if (cycle > slot_mark_cycle[s])
              edge_partial[k] += longint'(done_tests - slot_progress[s]) * (edge_cycle[k] - slot_mark_cycle[s]) /
                                 (cycle - slot_mark_cycle[s]);
          end
        if (done_tests > slot_progress[s]) begin
          progress += longint'(done_tests - slot_progress[s]);
          slot_progress[s] = done_tests;
        end
        slot_mark_cycle[s] = cycle;
        break;
      end
    if (s == timed_slot) time_visit(s, e, position, message[7]);
    if (!message[7]) begin
      requests++;
      epoch_requests++;
      schedule_updates(s, 2, position + 1, 1'b1);
      schedule_updates(s, 5, position + 1, 1'b1);
      schedule_updates(s, 8, position + 1, 1'b1);
      return;
    end

    // done message
    if (deep_open[s]) begin
      deep_open[s] = 1'b0;
      fail($sformatf("slot %0d entry %0d: done before its wait at depth 8 for treelet %0d", s, e,
                     tree[deep_tree[s]][26:0]));
    end
    ended = 1'b0;
    for (int c = 0; c < e_cand_count(e); c++)
      if (alive[c] && int'(cand[e_cand_base(e) + c][47:32]) == position + 1) ended = 1'b1;
    if (!ended) fail($sformatf("slot %0d entry %0d: done message %016h before the ray's last request",
                               s, e, message));
    slot_state[s] = 2;
    dones++;
    ray_cycles += cycle - slot_start_cycle[s];
    if (verbose) $display("INFO cycle %0d: slot %0d done", cycle, s);
    epoch_dones++;
    for (int i = e_tl_base(e); i < e_tl_base(e) + e_tl_count(e); i++) begin
      int index;
      index = find_tree(tl[i][26:0], epoch);
      if (index < 0 || !filled[index])
        fail($sformatf("slot %0d entry %0d finished without treelet %0d having been filled since reset",
                       s, e, tl[i][26:0]));
    end
    if (int'(head[H_FIGURE]) == 2 && dones == int'(head[H_WIN_FIRST])) begin
      window_first_cycle = cycle;
      window_first_progress = progress;
      mark_edge(0);
    end
    if (int'(head[H_FIGURE]) == 2 && dones == int'(head[H_WIN_LAST])) begin
      window_last_cycle = cycle;
      window_last_progress = progress;
      mark_edge(1);
    end
    if (!slot_late_sent[s]) schedule_updates(s, 3, 0, 1'b0);
    schedule_updates(s, 4, 0, 1'b0);
    push_item(cycle + longint'(e_ack_delay(e)), {1'b1, 7'(s), junk()}, s, 1);
  endtask

  // The workload window opens once every measured ray is in flight and every tile has the
  // given number of them issuing, which shows as a first leaf request, and closes at the first
  // done message of a measured ray.
  task automatic open_window();
    if (window_first_cycle >= 0 || measured_started < entries - int'(head[H_MEASURED])) return;
    for (int t = 0; t < 8; t++) if (tile_marked[t] < int'(head[H_TILE_RAYS])) return;
    window_first_cycle = cycle;
    window_first_progress = progress;
    mark_edge(0);
  endtask

  // A ray's progress at a window edge is interpolated between its messages before and after
  // the edge, so a ray part way between two leaf requests counts the tests it has done. A ray
  // without a message yet is interpolated from its start where the scene says so, and otherwise
  // counts none, because in a full tile it may still be waiting for its first issue.
  task automatic mark_edge(input int k);
    edge_cycle[k] = cycle;
    edge_partial[k] = 0;
    for (int s = 0; s < 128; s++)
      edge_pending[k][s] = slot_state[s] == 1 && (slot_position[s] > 0 || head[H_FROM_START][0]);
  endtask

  // RAY START
  // A packet for a slot still in flight can be taken into the input registers, and then waits
  // there with every packet behind it. The bench starts each ray, in stream order, at the
  // earliest point the block could: at its transfer, or at the acknowledge that frees its slot.
  // A message for a slot whose ray has not started is an error.
  function automatic bit slot_queued(input int s);
    for (int i = 0; i < start_count; i++)
      if (start_slot[(start_head + i) % MAX_START] == s) return 1'b1;
    return 1'b0;
  endfunction

  task automatic start_rays();
    while (start_count > 0 && slot_state[start_slot[start_head]] == 0) begin
      ray_start(start_entry[start_head], start_slot[start_head]);
      start_head = (start_head + 1) % MAX_START;
      start_count--;
    end
  endtask

  task automatic ray_start(input int e, input int s);
    if (verbose) $display("INFO cycle %0d: slot %0d starts entry %0d", cycle, s, e);
    slot_start_cycle[s] = cycle;
    entry_start[e] = cycle;
    if (e_miss_deadline(e) != 0) begin
      deadline_entry[deadline_count % 16] = e;
      deadline_count++;
    end
    slot_progress[s] = 0;
    slot_mark_cycle[s] = cycle;
    slot_marked[s] = 1'b0;
    edge_pending[0][s] = 1'b0;
    edge_pending[1][s] = 1'b0;
    if (int'(head[H_FIGURE]) == 1 && e >= int'(head[H_MEASURED])) begin
      measured_started++;
      open_window();
    end
    slots_busy++;
    slot_state[s] = 1;
    slot_entry[s] = e;
    slot_position[s] = 0;
    slot_alive[s] = '0;
    for (int c = 0; c < e_cand_count(e); c++) slot_alive[s][c] = 1'b1;
    slot_late_sent[s] = 1'b0;
    slot_lost[s] = 1'b0;
    bound_open[s] = 1'b0;
    deep_open[s] = 1'b0;
    for (int u = e_upd_base(e); u < e_upd_base(e) + e_upd_count(e); u++)
      if (int'(upd[u][47:40]) == 9) begin
        deep_open[s] = 1'b1;
        deep_tree[s] = find_tree(upd[u][106:80], epoch);
        deep_position[s] = int'(upd[u][63:48]);
        deep_stage[s] = 0;
        if (deep_tree[s] < 0) begin
          fail($sformatf("entry %0d waits for treelet %0d, which the scene does not hold", e, upd[u][106:80]));
          deep_open[s] = 1'b0;
        end
      end
    if (marker(e, 10) >= 0) begin
      if (timed_slot >= 0 && timed_slot != s && slot_state[timed_slot] == 1)
        fail($sformatf("slot %0d starts a timed ray while slot %0d runs one", s, timed_slot));
      timed_slot = s;
      timed_company = int'(upd[marker(e, 10)][63:48]);
      timed_count = 0;
      timed_request_cycle = -1;
    end
    slot_uses[s]++;
    rays_accepted++;
    schedule_updates(s, 6, 0, 1'b0);
    schedule_updates(s, 7, 0, 1'b0);
    if (e_leaf_hold(e) != 0) leaf_hold_until = cycle + longint'(e_leaf_hold(e));
  endtask

  // DISPATCH CHOICE
  // An ordered entry can wait for a point in time: a number of cycles after another entry's ray
  // started, a beat of the fill in progress, a number of cycles after the last fill ended
  // (offsets from 64 up), which places a lookup against a fill's last write, or until no ray is
  // in flight.
  function automatic bit triggered(input int e);
    int reference;
    int offset;
    reference = e_trigger_entry(e);
    offset = e_trigger_offset(e);
    case (e_trigger(e))
      1: return entry_start[reference] >= 0 && cycle >= entry_start[reference] + longint'(offset);
      2: begin
        if (offset < 64) return miss_count > 0 && fill_beat >= offset;
        return entry_start[reference] >= 0 && fill_done_cycle > entry_start[reference] &&
               cycle >= fill_done_cycle + longint'(offset - 64);
      end
      3: return slots_busy == 0 && start_count == 0 && cycle >= longint'(last_progress + offset);
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit stray_on_offer(input int s);
    return tmax_offer && pend_kind[tmax_item] == 3 && pend_slot[tmax_item] == s;
  endfunction

  function automatic logic [263:0] config_packet(input logic [31:0] root, input logic [2:0] widening);
    logic [263:0] packet;
    packet = '0;
    for (int w = 0; w < 8; w++) packet[32 * w +: 32] = junk();
    packet[263] = 1'b1;
    packet[34:32] = widening;
    packet[31:0] = root;
    return packet;
  endfunction

  task automatic offer_entry(input int e, input int s);
    logic [263:0] packet;
    dispatch_entry = e;
    dispatch_slot = s;
    if (e_is_config(e)) begin
      dispatch_kind = 1;
      ray_data = e_packet(e);
    end else if (e_root(e) != config_root || e_widening(e) != config_widening) begin
      dispatch_kind = 2;
      ray_data = config_packet(e_root(e), e_widening(e));
    end else begin
      dispatch_kind = 0;
      packet = e_packet(e);
      packet[262:256] = 7'(s);
      ray_data = packet;
    end
    ray_offer = 1'b1;
  endtask

  function automatic bit slot_free(input int s);
    return slot_state[s] == 0 && !slot_queued(s) && !stray_on_offer(s);
  endfunction

  task automatic choose_dispatch();
    int e;
    if (dispatch_locked) begin
      dispatch_locked = 1'b0;
      offer_entry(dispatch_entry, dispatch_slot);
      return;
    end
    if (pooled) begin
      // The next ray goes to the tile of the last configuration while it has a free slot, and
      // otherwise to the tile with the most free slots, so that configuration packets are sent
      // once for a group of rays.
      int best;
      int best_free;
      best = -1;
      best_free = 0;
      for (int step = 0; step < 8; step++) begin
        int t;
        int free;
        t = (tile_turn + step) % 8;
        while (tile_head[t] < tile_count[t] && e_epoch(tile_queue[t][tile_head[t]]) < epoch) tile_head[t]++;
        if (tile_head[t] >= tile_count[t]) continue;
        e = tile_queue[t][tile_head[t]];
        if (e_epoch(e) != epoch || dones < e_gap(e) || !beside_due(e)) continue;
        free = 0;
        for (int j = 0; j < 16; j++) if (slot_free(t + 8 * j)) free++;
        if (marker(e, 11) >= 0) free = slot_free(int'(upd[marker(e, 11)][38:32])) ? 1 : 0;
        if (free == 0) continue;
        if (e_root(e) == config_root && e_widening(e) == config_widening) free += 16;
        if (free > best_free) begin
          best = t;
          best_free = free;
        end
      end
      if (best < 0) return;
      // the free slot used least so far, so that every slot is reused
      e = tile_queue[best][tile_head[best]];
      begin
        int pick;
        pick = -1;
        for (int j = 0; j < 16; j++) begin
          int s;
          s = best + 8 * ((slot_turn[best] + j) % 16);
          if (slot_free(s) && (pick < 0 || slot_uses[s] < slot_uses[pick])) pick = s;
        end
        if (marker(e, 11) >= 0) pick = int'(upd[marker(e, 11)][38:32]);
        tile_turn = best;
        offer_entry(e, pick);
      end
      return;
    end

    // ordered stream
    while (dispatch_next < entries && e_epoch(dispatch_next) < epoch) dispatch_next++;
    if (dispatch_next >= entries) return;
    e = dispatch_next;
    if (e_epoch(e) > epoch) return;
    if (dispatch_wait < e_gap(e)) begin
      dispatch_wait++;
      return;
    end
    if (!triggered(e)) return;
    if (!e_is_config(e) && stray_on_offer(int'(e_packet(e)[262:256]))) return;
    offer_entry(e, int'(e_packet(e)[262:256]));
  endtask

  task automatic dispatch_transfer();
    int t;
    last_progress = cycle;
    case (dispatch_kind)
      1: begin
        config_root = ray_data[31:0];
        config_widening = ray_data[34:32];
        dispatch_next++;
        dispatch_wait = 0;
      end
      2: begin
        config_root = ray_data[31:0];
        config_widening = ray_data[34:32];
        dispatch_locked = 1'b1;
      end
      default: begin
        if (start_count == MAX_START) begin
          fail("more ray packets accepted than the bench can queue");
        end else begin
          start_entry[(start_head + start_count) % MAX_START] = dispatch_entry;
          start_slot[(start_head + start_count) % MAX_START] = dispatch_slot;
          start_count++;
        end
        start_rays();
        if (start_count > start_most) start_most = start_count;
        if (pooled) begin
          t = e_tile(dispatch_entry);
          tile_head[t]++;
          slot_turn[t] = (slot_turn[t] + 1) % 16;
        end else begin
          dispatch_next++;
          dispatch_wait = 0;
        end
      end
    endcase
  endtask

  function automatic bit dispatch_finished();
    if (ray_offer || start_count > 0) return 1'b0;
    if (pooled) begin
      for (int t = 0; t < 8; t++) if (tile_head[t] < tile_count[t]) return 1'b0;
      return 1'b1;
    end
    for (int i = dispatch_next; i < entries; i++) if (e_epoch(i) >= epoch) return 1'b0;
    return 1'b1;
  endfunction

  // RESET TRIGGER
  // word 0 kind, 1 argument, 2 length; resets after the fourth continue in a second table
  function automatic int reset_word(input int index, input int word);
    if (index < 4) return int'(head[H_RESET_TABLE + 3 * index + word]);
    return int'(head[H_RESET_MORE + 3 * (index - 4) + word]);
  endfunction

  function automatic bit reset_due();
    int kind;
    int argument;
    if (resets_done >= resets_total || !rst_n) return 1'b0;
    kind = reset_word(resets_done, 0);
    argument = reset_word(resets_done, 1);
    case (kind)
      1: return epoch_dones >= argument;
      2: return miss_count > 0 && fill_beat >= argument;
      3: return cycle >= longint'(argument);
      4: return miss_count > 0 && fill_beat == 0 && !fill_offer && cycle >= miss_cycle[miss_head] + longint'(argument);
      5: return miss_valid && !miss_ready && prev_miss_valid && !prev_miss_ready;
      default: return 1'b0;
    endcase
  endfunction

  // CLOCK AND START
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    verbose = $test$plusargs("verbose");
    for (int s = 0; s < 128; s++) begin
      slot_state[s] = 0;
      slot_uses[s] = 0;
      slot_marked[s] = 1'b0;
      edge_pending[0][s] = 1'b0;
      edge_pending[1][s] = 1'b0;
      slot_pending[s] = 0;
      slot_late_sent[s] = 1'b0;
      deep_open[s] = 1'b0;
    end
    for (int i = 0; i < MAX_PEND; i++) pend_valid[i] = 1'b0;
    for (int t = 0; t < 8; t++) tile_marked[t] = 0;
    for (int i = 0; i < MAX_ENTRIES; i++) entry_start[i] = -1;
    for (int i = 0; i < MAX_TREE; i++) begin
      filled[i] = 1'b0;
      requested[i] = 0;
    end
    load_scene();
    if (!$value$plusargs("visit_limit=%d", visit_limit)) visit_limit = int'(head[H_VISIT_LIMIT]);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // MAIN LOOP
  // Every step runs at the falling edge. The outputs of the cycle are stable then, the inputs for
  // the coming rising edge are chosen with blocking assignments, and the transfers of that edge
  // follow at once.
  always @(negedge clk) begin
    cycle++;
    lfsr_leaf = xorshift(lfsr_leaf);
    lfsr_fill = xorshift(lfsr_fill);
    lfsr_miss = xorshift(lfsr_miss);
    drive_reset();
    check_outputs();
    drive_inputs();
    reset_in_traffic();
    transfers();
    end_and_watchdog();
  end

  // RESET PIN
  task automatic drive_reset();
    if (cycle == 1) begin
      rst_n = 1'b0;
      reset_length = 8;
      reset_start = cycle;
      reset_end = -1;
      clear_neighbours();
      return;
    end
    if (rst_n && reset_due()) begin
      assert_reset();
      return;
    end
    if (!rst_n && cycle - reset_start >= longint'(reset_length)) begin
      rst_n = 1'b1;
      reset_end = cycle;
      leaf_phase = 0;
      leaf_phase_start = cycle;
      fill_phase = 0;
      fill_phase_start = cycle;
      last_progress = cycle;
    end
  endtask

  task automatic assert_reset();
    rst_n = 1'b0;
    reset_length = reset_word(resets_done, 2);
    reset_kind = reset_word(resets_done, 0);
    traffic_reset = reset_kind == 6;
    resets_done++;
    epoch++;
    reset_start = cycle;
    reset_end = -1;
    clear_neighbours();
    $display("INFO cycle %0d: reset %0d asserted for %0d cycles, epoch %0d", cycle, resets_done,
             reset_length, epoch);
  endtask

  // A reset in traffic is asserted once the epoch has sent the given number of leaf requests, at
  // the first edge at which a ray packet can transfer, a leaf message is offered, a tmax word is
  // offered or was taken in the last eight edges, a treelet is owed or requested, and the event
  // of argument bits [19:16] happens: 0 a fill beat taken, 1 a miss request held, 2 a fill owed
  // with no beat offered. With bit 20 set the tester holds the leaf message at that edge. The
  // reset is decided after the inputs of the edge are chosen, so the bench's offers are void.
  task automatic reset_in_traffic();
    logic [31:0] argument;
    bit event_now;
    bit tmax_busy;
    if (resets_done >= resets_total || !rst_n || reset_word(resets_done, 0) != 6) return;

    // the ray taken after the reset before must have been heard from
    if (first_entry >= 0) return;
    argument = reset_word(resets_done, 1);
    if (epoch_requests < int'(argument[15:0])) return;
    case (argument[19:16])
      0: event_now = fill_valid && fill_ready;
      1: event_now = miss_valid && !miss_ready;
      default: event_now = miss_count > 0 && !fill_valid;
    endcase
    tmax_busy = tmax_valid || cycle <= last_tmax_cycle + 8;
    if (!(ray_ready && leaf_valid && tmax_busy && (miss_count > 0 || miss_valid) && event_now)) return;

    // the next ray of the stream is offered now rather than after its gap
    if (!ray_offer) begin
      dispatch_wait = 65536;
      choose_dispatch();
      ray_valid = ray_offer;
    end
    if (!ray_valid) return;
    if (argument[20]) leaf_ready = 1'b0;
    assert_reset();
    traffic_resets++;
    $display("INFO cycle %0d: reset in traffic, valid and ready of ray %0b%0b leaf %0b%0b tmax %0b%0b fill %0b%0b miss %0b%0b",
             cycle, ray_valid, ray_ready, leaf_valid, leaf_ready, tmax_valid, tmax_ready, fill_valid, fill_ready,
             miss_valid, miss_ready);
  endtask

  function automatic string outputs_high();
    string high;
    high = "";
    if (ray_ready) high = {high, " ray_ready"};
    if (tmax_ready) high = {high, " tmax_ready"};
    if (fill_ready) high = {high, " fill_ready"};
    if (leaf_valid) high = {high, " leaf_valid"};
    if (miss_valid) high = {high, " miss_valid"};
    return high;
  endfunction

  // OUTPUT CHECKS
  task automatic check_outputs();
    if (traffic_reset && cycle == reset_start + 1) begin
      traffic_seen |= {ray_ready, tmax_ready, fill_ready, leaf_valid, miss_valid};
      $display("INFO cycle %0d: high at edge j+1:%s", cycle, outputs_high());
    end
    if (quiet_window() && outputs_high() != "")
      fail($sformatf("reset %0d, rst_n first sampled low at edge j = %0d: high at edge j+%0d:%s",
                     resets_done, reset_start, cycle - reset_start, outputs_high()));

    // ready outputs after reset
    if (reset_end >= 0 && cycle == reset_end + 3) begin
      if (!(ray_ready && tmax_ready && fill_ready))
        fail($sformatf("reset %0d: ready outputs not all high at edge k+3 (ray %0b tmax %0b fill %0b)",
                       resets_done, ray_ready, tmax_ready, fill_ready));
    end

    // valid held with stable data until the transfer
    if (!reset_period()) begin
      if (prev_leaf_valid && !prev_leaf_ready) begin
        if (!leaf_valid) fail($sformatf("leaf_valid fell before the transfer of %016h", prev_leaf_data));
        else if (leaf_data != prev_leaf_data)
          fail($sformatf("leaf_data changed from %016h to %016h before its transfer", prev_leaf_data,
                         leaf_data));
      end
      if (prev_miss_valid && !prev_miss_ready) begin
        if (!miss_valid) fail($sformatf("miss_valid fell before the transfer of %08h", prev_miss_data));
        else if (miss_data != prev_miss_data)
          fail($sformatf("miss_data changed from %08h to %08h before its transfer", prev_miss_data,
                         miss_data));
      end
    end
  endtask

  // INPUTS
  task automatic drive_inputs();
    bit early;
    bit leaf_on;
    early = !rst_n && cycle < reset_start + 3;

    // leaf_ready and miss_ready
    leaf_on = leaf_pattern();
    if (cycle < leaf_hold_until) leaf_on = 1'b0;
    leaf_ready = leaf_on;
    if (int'(head[H_MISS_MODE]) == 5) miss_ready = miss_count == 0;
    else miss_ready = pattern(int'(head[H_MISS_MODE]), int'(head[H_MISS_LOW]), int'(head[H_MISS_HIGH]), cycle,
                              lfsr_miss);

    // a request held back before the reset is taken in the cycles before the internal reset acts
    if (!rst_n && cycle < reset_start + 3 && reset_kind == 5) miss_ready = 1'b1;

    // dispatch and tester
    // Both keep offering in the cycles before the internal reset acts. A transfer there is void
    // and is offered again, and later the held offers check that no ready rises in reset.
    if (!ray_offer) choose_dispatch();
    ray_valid = ray_offer;
    begin
      if (!tmax_offer && rst_n && tmax_ready && leaf_valid && leaf_on && leaf_data[7] &&
          slot_state[int'(leaf_data[6:0])] == 1 && has_updates(int'(leaf_data[6:0]), 3)) begin
        // one update goes in the cycle of the done message, the others follow it
        int s;
        int e;
        s = int'(leaf_data[6:0]);
        e = slot_entry[s];
        for (int u = e_upd_base(e); u < e_upd_base(e) + e_upd_count(e); u++)
          if (int'(upd[u][47:40]) == 3) begin
            push_item(cycle, {1'b0, 7'(s), upd[u][31:0]}, s, 0);
            break;
          end
        slot_late_sent[s] = 1'b1;
        same_cycle_updates++;
        tmax_item = pushed;
        tmax_data = pend_data[tmax_item];
        tmax_offer = 1'b1;
      end
      if (!tmax_offer) begin
        longint best;
        best = -1;
        prune_items();
        for (int i = 0; i < MAX_PEND; i++)
          if (item_ready(i) && (tmax_item < 0 || pend_due[i] < best)) begin
            tmax_item = i;
            best = pend_due[i];
          end
        if (tmax_item >= 0) begin
          tmax_data = pend_data[tmax_item];
          tmax_offer = 1'b1;
        end
      end
    end
    tmax_valid = tmax_offer;

    // fill source
    if (early) begin
      fill_offer = 1'b0;
    end else if (!fill_offer && miss_count > 0) begin
      int index;
      index = miss_tree[miss_head];
      if (cycle >= miss_cycle[miss_head] + longint'(tree[index][63:40]) &&
          fill_pattern()) begin
        fill_data = beat[64 * index + fill_beat];
        fill_offer = 1'b1;
      end
    end
    fill_valid = fill_offer;
  endtask

  // TRANSFERS
  task automatic transfers();
    bit discard;
    discard = void_window();

    // a ray packet and a tmax word are taken at edge k+3 after a reset in traffic
    if (traffic_reset && reset_end >= 0 && cycle == reset_end + 3) begin
      if (ray_valid && ray_ready && dispatch_kind == 0) first_entry = dispatch_entry;
      else fail($sformatf("reset %0d: no ray packet taken at edge k+3", resets_done));
      if (!(tmax_valid && tmax_ready)) fail($sformatf("reset %0d: no tmax word taken at edge k+3", resets_done));
    end

    // dispatch
    if (ray_valid && ray_ready && !discard) begin
      dispatch_transfer();
      ray_offer = 1'b0;
    end

    // tester
    if (tmax_valid && tmax_ready && !discard) begin
      int s;
      last_progress = cycle;
      last_tmax_cycle = cycle;
      s = pend_slot[tmax_item];
      if (verbose) $display("INFO cycle %0d: tmax word %010h", cycle, tmax_data);
      if (pend_kind[tmax_item] == 0) begin
        slot_pending[s]--;
        updates_sent++;
        if (pend_bound[tmax_item] >= 0) begin
          if (filled[pend_bound[tmax_item]]) begin
            bounds_unjudged++;
          end else begin
            bound_open[s] = 1'b1;
            bound_tree[s] = pend_bound[tmax_item];
            bound_cycle[s] = cycle;
          end
        end
      end
      if (pend_kind[tmax_item] == 1) begin
        slot_state[s] = 0;
        slots_busy--;
        acks_sent++;
        start_rays();
      end
      pend_valid[tmax_item] = 1'b0;
      tmax_item = -1;
      tmax_offer = 1'b0;
    end

    // leaf port
    if (leaf_valid && !leaf_ready) leaf_stalls++;
    if (leaf_valid && leaf_ready && !discard) begin
      last_progress = cycle;
      check_message(leaf_data);
    end
    prev_leaf_valid = leaf_valid;
    prev_leaf_ready = leaf_ready;
    prev_leaf_data = leaf_data;

    // miss port
    if (miss_valid && miss_ready && !discard) begin
      int index;
      last_progress = cycle;
      misses++;
      if (timed_slot >= 0)
        fail($sformatf("miss request %08h while the timed ray of slot %0d runs", miss_data, timed_slot));
      if (verbose) $display("INFO cycle %0d: miss request %08h", cycle, miss_data);
      if (miss_data[31:27] != 0) fail($sformatf("miss request %08h has nonzero bits [31:27]", miss_data));
      index = find_tree(miss_data[26:0], epoch);
      if (index < 0) begin
        fail($sformatf("miss request for treelet %0d, which the scene does not hold", miss_data[26:0]));
      end else if (miss_count >= 4) begin
        fail($sformatf("miss request for treelet %0d with four requests outstanding", miss_data[26:0]));
      end else if (outstanding(index)) begin
        fail($sformatf("second miss request for treelet %0d while its fill is owed", miss_data[26:0]));
      end else if (requested_since_reset[index] && distinct_since_reset <= 32) begin
        fail($sformatf("treelet %0d requested again after only %0d distinct treelets since reset, which the node buffer holds",
                       miss_data[26:0], distinct_since_reset));
      end else begin
        if (!requested_since_reset[index]) begin
          requested_since_reset[index] = 1'b1;
          distinct_since_reset++;
        end
        miss_tree[(miss_head + miss_count) % MAX_MISS] = index;
        miss_cycle[(miss_head + miss_count) % MAX_MISS] = cycle;
        miss_count++;
        requested[index]++;
        for (int s = 0; s < 128; s++)
          if (deep_open[s] && deep_stage[s] == 0 && deep_tree[s] == index) begin
            deep_stage[s] = 1;
            deep_requests++;
          end
        for (int i = deadline_met; i < deadline_count; i++)
          if (e_root(deadline_entry[i % 16])[31:5] == miss_data[26:0]) begin
            deadline_entry[i % 16] = deadline_entry[deadline_met % 16];
            deadline_met++;
            break;
          end
      end
    end
    prev_miss_valid = miss_valid;
    prev_miss_ready = miss_ready;
    prev_miss_data = miss_data;

    // fill port
    if (fill_valid && !fill_ready) begin
      fill_wait++;
      if (fill_wait > fill_wait_max) fill_wait_max = fill_wait;
      if (int'(head[H_FILL_WAIT]) != 0 && fill_wait == int'(head[H_FILL_WAIT]) && rst_n)
        fail($sformatf("fill beat %0d of treelet %0d waited %0d cycles", fill_beat,
                       tree[miss_tree[miss_head]][26:0], fill_wait));
    end
    if (fill_valid && fill_ready && !discard) begin
      last_progress = cycle;
      fill_wait = 0;
      beats++;
      fill_beat++;
      fill_offer = 1'b0;
      if (fill_beat == 64) begin
        filled[miss_tree[miss_head]] = 1'b1;
        judge_bounds(miss_tree[miss_head]);
        for (int s = 0; s < 128; s++)
          if (deep_open[s] && deep_stage[s] == 1 && deep_tree[s] == miss_tree[miss_head]) deep_stage[s] = 2;
        if (verbose) $display("INFO cycle %0d: treelet %0d filled", cycle, tree[miss_tree[miss_head]][26:0]);
        treelets_filled++;
        fill_done_cycle = cycle;
        fill_beat = 0;
        miss_head = (miss_head + 1) % MAX_MISS;
        miss_count--;
      end
    end
  endtask

  // BOUND UPDATES
  // A ray's first node in the treelet cannot be tested before the treelet's last beat is written.
  // If that beat came long enough after the update was accepted, the node and every later one
  // must see the update, so the sequences where it took effect later are dropped.
  task automatic judge_bounds(input int index);
    for (int s = 0; s < 128; s++) begin
      int e;
      if (!bound_open[s] || bound_tree[s] != index) continue;
      bound_open[s] = 1'b0;
      if (slot_state[s] != 1 || slot_lost[s] || cycle < bound_cycle[s] + longint'(head[H_BOUND_CYCLES])) begin
        bounds_unjudged++;
        continue;
      end
      bounds_judged++;
      e = slot_entry[s];
      for (int c = 0; c < e_cand_count(e); c++)
        if (cand[e_cand_base(e) + c][48]) slot_alive[s][c] = 1'b0;
      if (slot_alive[s] == '0) begin
        fail($sformatf("slot %0d entry %0d: the update accepted in cycle %0d is not applied by treelet %0d, filled in cycle %0d",
                       s, e, bound_cycle[s], tree[index][26:0], cycle));
        slot_lost[s] = 1'b1;
      end
    end
  endtask

  // VISIT TIMING
  // A timed ray runs with every treelet resident, alone or beside the number of rays its marker
  // gives. Each of its leaf requests is stamped with the node tests done, so a run of requests
  // spans a known number of visits. The delay from a node's result to its leaf request varies,
  // so a visit is judged only as the mean over a run of at least eight. A ray beside it can
  // delay a leaf request by one cycle at the port, which is allowed for each such ray. Only
  // rays alone make the figure.
  task automatic time_visit(input int s, input int e, input int position, input bit done);
    int running;
    running = 0;
    for (int other = 0; other < 128; other++) if (other != s && slot_state[other] == 1) running++;
    if (running > timed_company) fail($sformatf("slot %0d: the timed ray runs beside %0d other rays", s, running));
    if (!done) begin
      timed_request_cycle = cycle;
      for (int c = 0; c < e_cand_count(e); c++)
        if (slot_alive[s][c]) begin
          if (timed_count < MAX_TIMED) begin
            timed_cycle[timed_count] = cycle;
            timed_mark[timed_count] = int'(mark[int'(cand[e_cand_base(e) + c][31:0]) + position]);
            timed_count++;
          end
          break;
        end
      return;
    end
    judge_visits(s, e);
    timed_slot = -1;
    timed_rays++;
  endtask

  // While a timed ray runs, a ray marked to go beside it is offered only the marked number of
  // cycles after one of the timed ray's leaf requests, so that its done message enters the
  // lane's leaf queue at a fixed point between two of them.
  function automatic bit beside_due(input int e);
    int u;
    u = marker(e, 12);
    return u < 0 || timed_slot < 0 || cycle == timed_request_cycle + longint'(upd[u][63:48]);
  endfunction

  task automatic judge_visits(input int s, input int e);
    longint worst_cycles;
    int worst_visits;
    int worst_first;
    int worst_last;
    int windows;
    string steps;
    worst_cycles = 0;
    worst_visits = 1;
    worst_first = 0;
    worst_last = 0;
    windows = 0;
    steps = "";
    for (int i = 1; i < timed_count; i++)
      steps = {steps, $sformatf(" %0d/%0d", timed_cycle[i] - timed_cycle[i - 1],
                                timed_mark[i] - timed_mark[i - 1])};
    for (int i = 0; i < timed_count; i++) begin
      int k;
      k = i + 1;
      while (k < timed_count && timed_mark[k] - timed_mark[i] < 8) k++;
      if (k >= timed_count) break;
      windows++;
      if ((timed_cycle[k] - timed_cycle[i]) * longint'(worst_visits) >
          worst_cycles * longint'(timed_mark[k] - timed_mark[i])) begin
        worst_cycles = timed_cycle[k] - timed_cycle[i];
        worst_visits = timed_mark[k] - timed_mark[i];
        worst_first = i;
        worst_last = k;
      end
    end
    $display("INFO slot %0d entry %0d timed: cycles/visits between requests%s", s, e, steps);
    if (windows == 0) begin
      fail($sformatf("slot %0d entry %0d: the timed ray has no run of eight visits between leaf requests", s, e));
      return;
    end
    $display("INFO slot %0d entry %0d: %0d runs of eight visits or more, longest mean %0.2f cycles (requests %0d to %0d)",
             s, e, windows, real'(worst_cycles) / real'(worst_visits), worst_first, worst_last);
    if (worst_cycles > longint'(visit_limit) * longint'(worst_visits) + longint'(timed_company))
      fail($sformatf("slot %0d entry %0d: %0d visits from leaf request %0d to %0d took %0d cycles, a mean of %0.2f, limit %0d",
                     s, e, worst_visits, worst_first, worst_last, worst_cycles,
                     real'(worst_cycles) / real'(worst_visits), visit_limit));
    if (timed_company == 0 &&
        worst_cycles * longint'(visit_worst_visits) >= visit_worst_cycles * longint'(worst_visits)) begin
      visit_worst_cycles = worst_cycles;
      visit_worst_visits = worst_visits;
    end
  endtask

  // END AND WATCHDOGS
  task automatic end_and_watchdog();
    if (deadline_met < deadline_count &&
        cycle > entry_start[deadline_entry[deadline_met % 16]] + longint'(e_miss_deadline(deadline_entry[deadline_met % 16]))) begin
      fail($sformatf("entry %0d: its root treelet was not requested within %0d cycles of its start",
                     deadline_entry[deadline_met % 16], e_miss_deadline(deadline_entry[deadline_met % 16])));
      deadline_met++;
    end
    if (window_first_cycle >= 0 && window_last_cycle < 0) window_busy += longint'(slots_busy);
    if (rst_n && end_cycle < 0 && resets_done >= resets_total && dispatch_finished() && slots_busy == 0 &&
        !tmax_offer && miss_count == 0 && !fill_offer) begin
      bit pending;
      pending = 1'b0;
      for (int i = 0; i < MAX_PEND; i++) if (pend_valid[i]) pending = 1'b1;
      if (!pending) end_cycle = cycle;
    end
    if (end_cycle >= 0 && cycle >= end_cycle + 50) finish_run();
    if (limit_cycles != 0 && cycle >= longint'(limit_cycles)) begin
      fail($sformatf("watchdog: %0d cycles, %0d slots still in flight", cycle, slots_busy));
      report_state();
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (cycle - last_progress >= longint'(stall_cycles)) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d slots in flight", stall_cycles, slots_busy));
      report_state();
      $display("BENCH FAIL watchdog");
      $finish;
    end
  endtask

  task automatic report_state();
    int shown;
    shown = 0;
    for (int s = 0; s < 128 && shown < 8; s++) begin
      if (slot_state[s] != 0) begin
        $display("INFO slot %0d: state %0d entry %0d, %0d messages so far", s, slot_state[s], slot_entry[s],
                 slot_position[s]);
        shown++;
      end
    end
    $display("INFO dispatch at entry %0d of %0d, %0d rays started, %0d miss requests, %0d outstanding, fill beat %0d",
             dispatch_next, entries, rays_accepted, misses, miss_count, fill_beat);
  endtask

  task automatic finish_run();
    longint window;
    int refetched;
    $display("INFO %0d cycles, %0d rays, %0d messages (%0d requests, %0d done), %0d updates, %0d acknowledges",
             cycle, rays_accepted, messages, requests, dones, updates_sent, acks_sent);
    refetched = 0;
    for (int i = 0; i < trees; i++)
      if (requested[i] > 1) begin
        refetched++;
        if (verbose) $display("INFO treelet %0d requested %0d times", tree[i][26:0], requested[i]);
      end
    $display("INFO %0d miss requests, %0d fill beats, %0d treelets requested more than once, %0d updates with a done message",
             misses, beats, refetched, same_cycle_updates);
    $display("INFO longest wait of a fill beat %0d cycles, %0d cycles with a leaf message held", fill_wait_max,
             leaf_stalls);
    $display("INFO at most %0d ray packets taken while waiting for their slots", start_most);
    if (int'(head[H_BOUND_MIN]) != 0 || bounds_judged + bounds_unjudged != 0)
      $display("INFO %0d bound updates judged, %0d not judged", bounds_judged, bounds_unjudged);
    if (int'(head[H_DEEP_MIN]) != 0 || deep_requests != 0)
      $display("INFO %0d waits at depth 8 seen through request, fill and the next message, %0d requests", deep_waits,
               deep_requests);
    if (deep_waits < int'(head[H_DEEP_MIN]))
      fail($sformatf("only %0d of at least %0d waits at depth 8 were seen", deep_waits, head[H_DEEP_MIN]));
    if (bounds_judged < int'(head[H_BOUND_MIN]))
      fail($sformatf("only %0d of at least %0d bound updates could be judged", bounds_judged, head[H_BOUND_MIN]));
    if (traffic_resets != 0) begin
      $display("INFO %0d resets in traffic, high at some edge j+1 (ray_ready tmax_ready fill_ready leaf_valid miss_valid): %05b",
               traffic_resets, traffic_seen);
      if (traffic_seen != '1)
        fail($sformatf("an output was low at edge j+1 of every reset in traffic (%05b), so its clearing was not judged",
                       traffic_seen));
      if (first_entry >= 0)
        fail($sformatf("entry %0d, taken at edge k+3 of the last reset, sent no message", first_entry));
    end
    if (int'(head[H_VISIT_LIMIT]) != 0) begin
      if (timed_rays < int'(head[H_VISIT_MIN]))
        fail($sformatf("only %0d of %0d timed rays finished", timed_rays, head[H_VISIT_MIN]));
      if (visit_worst_visits != 0)
        $display("FIGURE node_visit_cycles %0.2f", real'(visit_worst_cycles) / real'(visit_worst_visits));
    end
    if (leaf_valid) fail("leaf_valid high after every ray has finished");
    if (miss_valid) fail("miss_valid high after every ray has finished");
    if (int'(head[H_MIN_USES]) != 0)
      for (int s = 0; s < 128; s++)
        if (slot_uses[s] < int'(head[H_MIN_USES]))
          fail($sformatf("slot %0d was used %0d times, fewer than %0d", s, slot_uses[s], head[H_MIN_USES]));
    if (int'(head[H_FIGURE]) != 0) begin
      window = window_last_cycle - window_first_cycle;
      window_tests = window_last_progress - window_first_progress + edge_partial[1] - edge_partial[0];
      if (window_first_cycle < 0 || window_last_cycle < 0) begin
        fail("the measuring window was never closed");
      end else if (window < longint'(head[H_WIN_MIN])) begin
        fail($sformatf("the measuring window is %0d cycles, shorter than %0d", window, head[H_WIN_MIN]));
      end else begin
        $display("INFO window from cycle %0d to %0d: %0d node tests in %0d cycles",
                 window_first_cycle, window_last_cycle, window_tests, window);
        $display("INFO %0d.%02d slots in flight on average in the window, %0d cycles from start to done per ray",
                 window_busy / window, (window_busy * 100 / window) % 100, ray_cycles / longint'(dones));
        if (int'(head[H_FIGURE]) == 2) begin
          $display("FIGURE random_node_tests_per_kcycle %0d", (window_tests * 1000) / window);
        end else begin
          $display("FIGURE node_tests_per_kcycle %0d", (window_tests * 1000) / window);
          $display("FIGURE workload_window_start_ns %0d", longint'(real'(window_first_cycle) * period_ns));
          $display("FIGURE workload_window_end_ns %0d", longint'(real'(window_last_cycle) * period_ns));
        end
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
