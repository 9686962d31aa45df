`timescale 1ns/1ps

module montbard_ft_tb;

  // SPECIFICATION VALUES
  localparam int WINDOW_DEPTH = 25;
  localparam int LATENCY = 7;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam int TAP_RESET_EDGES = 5;
  localparam int APB_TRANSFER_LIMIT = 16;
  localparam int BIST_LIMIT_CYCLES = 20000;
  localparam int WORKLOAD_MIN_PERMILLE = 900;
  localparam int CHAIN_STEP_LIMIT = 2;

  // A walker entry can still be seen for a few cycles after its response, and a spill stays in the window
  // until both its writes retire, so a request close to either may go to the walker or answer in 7 cycles.
  localparam int WALKER_RELEASE_CYCLES = 6;
  localparam int SPILL_RETIRE_CYCLES = 40;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SEED = 12'h010;
  localparam logic [11:0] ADDR_CNT_LOOKUPS = 12'h080;
  localparam logic [11:0] ADDR_CNT_HITS = 12'h084;
  localparam logic [11:0] ADDR_CNT_LEARNS = 12'h088;
  localparam logic [11:0] ADDR_CNT_SPILLS = 12'h08c;
  localparam logic [11:0] ADDR_CNT_FULLS = 12'h090;
  localparam logic [11:0] ADDR_CNT_CHAIN_STEPS = 12'h094;
  localparam logic [11:0] ADDR_CNT_WINDOW_STALLS = 12'h098;
  localparam logic [11:0] ADDR_CNT_ALIAS = 12'h0c0;
  localparam logic [11:0] ADDR_ENTRY_SEL = 12'h100;
  localparam logic [11:0] ADDR_ENTRY_DATA = 12'h104;
  localparam logic [11:0] ADDR_ENTRY_CMD = 12'h114;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h180;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h184;

  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_IDLE = 3;
  localparam int STATUS_ENTRY_BUSY = 4;
  localparam int STATUS_ACCEPTING = 5;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_SCAN_CTRL = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h14d46001;
  localparam int SCAN_CHAINS = 24;

  localparam logic [127:0] RESET_SEED0 = 128'h6d5a56da_255b0ec2_4167253d_43a38fb0;
  localparam logic [127:0] RESET_SEED1 = 128'hd0ca2bcb_ae7b30b4_77cb2da3_8030f20c;
  localparam logic [127:0] RESET_SEED2 = 128'h9e3779b9_7f4a7c15_f39cc060_5cedc834;
  localparam logic [127:0] RESET_SEED3 = 128'hb7e15162_8aed2a6a_bf715880_9cf4f3c7;

  localparam int KIND_PIPE = 0;
  localparam int KIND_WALK = 1;
  localparam int KIND_EITHER = 2;

  typedef logic [103:0] key_t;

  typedef struct {
    key_t key;
    logic [15:0] tag;
    bit learn;
    longint accept_edge;
    int id;
    int kind;
    bit main_hit;
    bit behind_walker;
  } request_t;

  typedef struct packed {
    logic hit;
    logic learned;
    logic full;
    logic [11:0] index;
  } outcome_t;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic req_valid = 1'b0;
  logic req_ready;
  key_t req_key = '0;
  logic [15:0] req_tag = '0;
  logic req_learn = 1'b0;
  logic rsp_valid;
  logic [15:0] rsp_tag;
  logic rsp_hit;
  logic rsp_learned;
  logic rsp_full;
  logic [11:0] rsp_index;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic tap_tdo_en;

  montbard_ft dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_key(req_key),
    .req_tag(req_tag),
    .req_learn(req_learn),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_hit(rsp_hit),
    .rsp_learned(rsp_learned),
    .rsp_full(rsp_full),
    .rsp_index(rsp_index),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en)
  );

  // RUN STATE
  string test_name = "";
  int errors = 0;
  longint cycle = 0;
  real period_ns = 0.889;
  real watchdog_ns = 2.0e6;
  bit tck_running = 1'b1;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s: cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
    if (errors >= 20) begin
      $error("too many mismatches");
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d mismatches", test_name, errors);
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  // CLOCKS
  // A test may slow the core clock for a while, so the period is read again in every cycle.
  real clk_period_ns = 0.889;

  // For scan shift the three generators stop with their clocks low and then follow shift_level together, at
  // each shift_tick from the scan section. Each clock keeps a single driving process, which the simulator needs
  // to schedule the netlist efficiently.
  bit shift_clocks = 1'b0;
  bit shift_level = 1'b0;
  int parked_clocks = 0;
  event shift_tick;

  initial begin : core_clock
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    clk_period_ns = period_ns;
    forever begin
      if (shift_clocks) begin
        parked_clocks++;
        while (shift_clocks) begin
          @(shift_tick);
          clk = shift_level;
        end
        parked_clocks--;
      end
      high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
      low_ns = clk_period_ns - high_ns;
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin : apb_clock
    forever begin
      if (shift_clocks) begin
        parked_clocks++;
        while (shift_clocks) begin
          @(shift_tick);
          apb_pclk = shift_level;
        end
        parked_clocks--;
      end
      #2.0;
      apb_pclk = 1'b1;
      #2.0;
      apb_pclk = 1'b0;
    end
  end

  // TCK may be stopped low, as IEEE 1149.1 allows, to hold a TAP state.
  initial begin : tap_clock
    forever begin
      if (shift_clocks) begin
        parked_clocks++;
        while (shift_clocks) begin
          @(shift_tick);
          tap_tck = shift_level;
        end
        parked_clocks--;
      end
      #10.0;
      if (tck_running) begin
        tap_tck = 1'b1;
      end
      #10.0;
      tap_tck = 1'b0;
    end
  end

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail("watchdog expired");
        finish_run();
      end
    end
  end

  // REFERENCE MODEL
  logic [127:0] model_row [9][256];
  bit model_used [256];
  logic [127:0] model_seed [4];
  logic [110:0] model_seed_reversed [4];
  longint model_lookups = 0;
  longint model_hits = 0;
  longint model_learns = 0;
  longint model_spills = 0;
  longint model_fulls = 0;

  function automatic logic [127:0] reset_seed(int t);
    case (t)
      0: return RESET_SEED0;
      1: return RESET_SEED1;
      2: return RESET_SEED2;
      default: return RESET_SEED3;
    endcase
  endfunction

  function automatic void model_set_seed(int t, logic [127:0] seed);
    model_seed[t] = seed;
    for (int m = 0; m < 111; m++) begin
      model_seed_reversed[t][m] = seed[110 - m];
    end
  endfunction

  // Bit i of the bucket uses seed bits 103+i-j for key bit j, which is a 104-bit slice of the reversed seed.
  // The pure functions below are kept out of line so that the simulator's build stays small.
  function automatic logic [7:0] hash_bucket(key_t key, logic [110:0] reversed);
    logic [7:0] bucket;
    for (int i = 0; i < 8; i++) begin
      bucket[i] = ^(key & reversed[7 - i +: 104]);
    end
    return bucket;
  endfunction

  function automatic logic [7:0] bucket_of(key_t key, int t);
    return hash_bucket(key, model_seed_reversed[t]);
  endfunction

  function automatic logic [31:0] hash_all(key_t key, logic [110:0] reversed0, logic [110:0] reversed1,
                                           logic [110:0] reversed2, logic [110:0] reversed3);
    return {hash_bucket(key, reversed3), hash_bucket(key, reversed2), hash_bucket(key, reversed1),
            hash_bucket(key, reversed0)};
  endfunction

  function automatic void model_clear_table();
    for (int i = 0; i < 9 * 256; i++) begin
      model_row[i / 256][i % 256] = '0;
      model_used[i % 256] = 1'b0;
    end
  endfunction

  function automatic void model_reset();
    model_clear_table();
    for (int t = 0; t < 4; t++) begin
      model_set_seed(t, reset_seed(t));
    end
    model_lookups = 0;
    model_hits = 0;
    model_learns = 0;
    model_spills = 0;
    model_fulls = 0;
  endfunction

  function automatic void model_clear_counters();
    model_lookups = 0;
    model_hits = 0;
    model_learns = 0;
    model_spills = 0;
    model_fulls = 0;
  endfunction

  function automatic int model_chain_free();
    int count = 0;
    for (int e = 0; e < 256; e++) begin
      if (!model_used[e]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit model_head_valid(key_t key);
    return model_row[0][bucket_of(key, 0)][105];
  endfunction

  function automatic int model_chain_length(logic [7:0] bucket);
    logic [127:0] row;
    int length = 0;
    row = model_row[0][bucket];
    while (row[105] && length < 257) begin
      row = model_row[8][row[113:106]];
      length++;
    end
    return length;
  endfunction

  function automatic bit model_find(key_t key, output logic [11:0] index, output bit in_main);
    logic [7:0] bucket;
    logic [127:0] row;
    logic [7:0] entry;
    in_main = 1'b0;
    index = '0;
    for (int t = 0; t < 4; t++) begin
      bucket = bucket_of(key, t);
      for (int w = 0; w < 2; w++) begin
        row = model_row[2 * t + w][bucket];
        if (row[104] && row[103:0] == key) begin
          index = {1'b0, 2'(t), bucket, 1'(w)};
          in_main = 1'b1;
          return 1'b1;
        end
      end
    end
    row = model_row[0][bucket_of(key, 0)];
    for (int steps = 0; steps < 256 && row[105]; steps++) begin
      entry = row[113:106];
      row = model_row[8][entry];
      if (row[104] && row[103:0] == key) begin
        index = {4'b1000, entry};
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic outcome_t model_apply(key_t key, bit learn, output bit spilled);
    outcome_t outcome;
    logic [11:0] index;
    bit in_main;
    int best_table;
    int best_count;
    int count;
    int way;
    int entry;
    logic [7:0] bucket;
    logic [7:0] head_bucket;
    outcome = '0;
    spilled = 1'b0;
    if (model_find(key, index, in_main)) begin
      outcome.hit = 1'b1;
      outcome.index = index;
      model_hits++;
      return outcome;
    end
    if (!learn) begin
      return outcome;
    end
    best_table = -1;
    best_count = 2;
    for (int t = 0; t < 4; t++) begin
      bucket = bucket_of(key, t);
      count = int'(model_row[2 * t][bucket][104]) + int'(model_row[2 * t + 1][bucket][104]);
      if (count < best_count) begin
        best_count = count;
        best_table = t;
      end
    end
    if (best_table >= 0) begin
      bucket = bucket_of(key, best_table);
      way = model_row[2 * best_table][bucket][104] ? 1 : 0;
      if (best_table == 0 && way == 0) begin
        model_row[0][bucket] = {14'b0, model_row[0][bucket][113:105], 1'b1, key};
      end else begin
        model_row[2 * best_table + way][bucket] = {23'b0, 1'b1, key};
      end
      outcome.learned = 1'b1;
      outcome.index = {1'b0, 2'(best_table), bucket, 1'(way)};
      model_learns++;
      return outcome;
    end
    entry = -1;
    for (int e = 255; e >= 0; e--) begin
      if (!model_used[e]) begin
        entry = e;
      end
    end
    if (entry < 0) begin
      outcome.full = 1'b1;
      model_fulls++;
      return outcome;
    end
    head_bucket = bucket_of(key, 0);
    model_row[8][entry] = {14'b0, model_row[0][head_bucket][113:105], 1'b1, key};
    model_used[entry] = 1'b1;
    model_row[0][head_bucket] = {14'b0, 8'(entry), 1'b1, model_row[0][head_bucket][104:0]};
    outcome.learned = 1'b1;
    outcome.index = {4'b1000, 8'(entry)};
    model_learns++;
    model_spills++;
    spilled = 1'b1;
    return outcome;
  endfunction

  function automatic void model_write_row(int macro, int row, logic [127:0] data);
    model_row[macro][row] = data;
    if (macro == 8) begin
      model_used[row] = data[104];
    end
  endfunction

  // KEYS
  bit key_used [key_t];
  key_t kernel_full [$];
  key_t kernel_head [$];

  function automatic key_t random_key();
    return {$urandom(), $urandom(), $urandom(), 8'($urandom())};
  endfunction

  function automatic key_t fresh_key();
    key_t key;
    do begin
      key = random_key();
    end while (key_used.exists(key));
    key_used[key] = 1'b1;
    return key;
  endfunction

  // The hash is linear over GF(2), so keys that share buckets differ by a vector of the kernel of the selected
  // hash bits.
  function automatic void find_kernel(logic [31:0] mask, logic [110:0] reversed0, logic [110:0] reversed1,
                                      logic [110:0] reversed2, logic [110:0] reversed3, output key_t kernel [$]);
    logic [31:0] pivot_value [32];
    key_t pivot_combination [32];
    bit pivot_valid [32];
    logic [31:0] value;
    key_t combination;
    int top;
    kernel = {};
    for (int p = 0; p < 32; p++) begin
      pivot_valid[p] = 1'b0;
    end
    for (int j = 0; j < 104; j++) begin
      combination = '0;
      combination[j] = 1'b1;
      value = hash_all(combination, reversed0, reversed1, reversed2, reversed3) & mask;
      for (int p = 31; p >= 0; p--) begin
        if (value[p] && pivot_valid[p]) begin
          value ^= pivot_value[p];
          combination ^= pivot_combination[p];
        end
      end
      if (value == '0) begin
        kernel.push_back(combination);
      end else begin
        top = 0;
        for (int p = 0; p < 32; p++) begin
          if (value[p]) begin
            top = p;
          end
        end
        pivot_valid[top] = 1'b1;
        pivot_value[top] = value;
        pivot_combination[top] = combination;
      end
    end
  endfunction

  function automatic void prepare_kernels();
    find_kernel(32'hffff_ffff, model_seed_reversed[0], model_seed_reversed[1], model_seed_reversed[2],
                model_seed_reversed[3], kernel_full);
    find_kernel(32'h0000_00ff, model_seed_reversed[0], model_seed_reversed[1], model_seed_reversed[2],
                model_seed_reversed[3], kernel_head);
  endfunction

  // A fresh key with every bucket of base (full) or only its sub-table 0 bucket (not full).
  function automatic key_t sibling_key(key_t base, bit full);
    key_t key;
    int size;
    size = full ? kernel_full.size() : kernel_head.size();
    do begin
      key = base;
      for (int v = 0; v < size; v++) begin
        if ($urandom_range(1, 0) == 1) begin
          key ^= full ? kernel_full[v] : kernel_head[v];
        end
      end
    end while (key_used.exists(key) || key == base);
    key_used[key] = 1'b1;
    return key;
  endfunction

  function automatic int bucket_load(key_t key, int t);
    logic [7:0] bucket;
    bucket = bucket_of(key, t);
    return int'(model_row[2 * t][bucket][104]) + int'(model_row[2 * t + 1][bucket][104]);
  endfunction

  // A fresh key whose four buckets are empty and whose chain is empty, as the base of a class of keys.
  function automatic key_t fresh_base();
    key_t key;
    bit empty;
    do begin
      key = fresh_key();
      empty = !model_head_valid(key);
      for (int t = 0; t < 4; t++) begin
        if (bucket_load(key, t) != 0) begin
          empty = 1'b0;
        end
      end
    end while (!empty);
    return key;
  endfunction

  // A fresh key sharing only base's sub-table 0 bucket, with room in another of its buckets.
  function automatic key_t sibling_with_room(key_t base);
    key_t key;
    bit room;
    do begin
      key = sibling_key(base, 1'b0);
      room = 1'b0;
      for (int t = 1; t < 4; t++) begin
        if (bucket_load(key, t) < 2) begin
          room = 1'b1;
        end
      end
    end while (!room);
    return key;
  endfunction

  // A fresh key whose sub-table 0 bucket has an empty chain, for traffic that must not walk.
  function automatic key_t fresh_key_no_chain();
    key_t key;
    do begin
      key = fresh_key();
    end while (model_head_valid(key));
    return key;
  endfunction

  // SCOREBOARD
  request_t pipe_queue [$];
  request_t walk_queue [$];
  bit monitor_on = 1'b0;
  int reset_edges = 0;
  bit ready_must_be_low = 1'b0;
  bit response_forbidden = 1'b0;
  longint accept_count = 0;
  int last_accept_id = -1;
  int next_id = 0;
  logic [15:0] tag_next = '0;
  longint last_walker_response [key_t];
  longint last_spill_response [key_t];
  outcome_t result_outcome [int];
  longint result_latency [int];
  bit result_pipe [int];
  int result_kind [int];
  int max_main_hit_latency = 0;
  int main_hits = 0;
  int main_hits_while_walking = 0;
  int overtakes = 0;
  int walker_responses = 0;
  int walker_learn_placements = 0;
  int max_unanswered = 0;
  longint stall_cycles = 0;

  function automatic int classify(request_t request, longint sample_edge);
    logic [11:0] index;
    bit in_main;
    bit found;
    bit older_walker;
    found = model_find(request.key, index, in_main);
    older_walker = 1'b0;
    foreach (walk_queue[i]) begin
      if (walk_queue[i].key == request.key) begin
        older_walker = 1'b1;
      end
    end
    if (found && in_main) begin
      return KIND_PIPE;
    end
    if (found && last_spill_response.exists(request.key)) begin
      if (sample_edge - last_spill_response[request.key] <= SPILL_RETIRE_CYCLES) begin
        return KIND_EITHER;
      end
    end
    if (last_walker_response.exists(request.key)) begin
      if (sample_edge - last_walker_response[request.key] <= WALKER_RELEASE_CYCLES) begin
        return KIND_EITHER;
      end
    end
    if (older_walker || found) begin
      return KIND_WALK;
    end
    if (model_head_valid(request.key)) begin
      return KIND_WALK;
    end
    return KIND_PIPE;
  endfunction

  function automatic string describe(request_t request);
    return $sformatf("tag %h %s key %h accepted at %0d", request.tag, request.learn ? "learn" : "lookup",
                     request.key, request.accept_edge);
  endfunction

  function automatic void process_response(request_t request, bit from_pipe, longint sample_edge);
    outcome_t expected;
    outcome_t seen;
    bit spilled;
    expected = model_apply(request.key, request.learn, spilled);
    seen = {rsp_hit, rsp_learned, rsp_full, rsp_index};
    if (seen !== expected) begin
      fail($sformatf("%s: response hit %b learned %b full %b index %h, expected hit %b learned %b full %b index %h",
                     describe(request), rsp_hit, rsp_learned, rsp_full, rsp_index, expected.hit, expected.learned,
                     expected.full, expected.index));
    end
    if (spilled) begin
      last_spill_response[request.key] = sample_edge;
    end
    if (!from_pipe) begin
      last_walker_response[request.key] = sample_edge;
      walker_responses++;
      if (expected.learned) begin
        walker_learn_placements++;
      end
    end
    if (request.main_hit) begin
      if (sample_edge - request.accept_edge > max_main_hit_latency) begin
        max_main_hit_latency = int'(sample_edge - request.accept_edge);
      end
    end
    result_outcome[request.id] = expected;
    result_latency[request.id] = sample_edge - request.accept_edge;
    result_pipe[request.id] = from_pipe;
    result_kind[request.id] = request.kind;
  endfunction

  function automatic void drop_outstanding();
    pipe_queue = {};
    walk_queue = {};
    last_walker_response.delete();
    last_spill_response.delete();
  endfunction

  function automatic void check_response_edge(longint sample_edge);
    request_t slot;
    request_t waiting;
    bit have_slot;
    bit matched;
    int position;
    have_slot = 1'b0;
    if (pipe_queue.size() > 0 && pipe_queue[0].accept_edge + LATENCY < sample_edge) begin
      fail($sformatf("%s: scoreboard lost its slot", describe(pipe_queue[0])));
      void'(pipe_queue.pop_front());
    end
    if (pipe_queue.size() > 0 && pipe_queue[0].accept_edge + LATENCY == sample_edge) begin
      slot = pipe_queue.pop_front();
      have_slot = 1'b1;
    end
    if ($isunknown(rsp_valid)) begin
      fail("rsp_valid is unknown");
      return;
    end
    if (!rsp_valid && (rsp_tag !== '0 || rsp_hit !== 1'b0 || rsp_learned !== 1'b0 || rsp_full !== 1'b0
                       || rsp_index !== '0)) begin
      fail("response outputs not 0 while rsp_valid is low");
    end
    if (rsp_valid && response_forbidden) begin
      fail($sformatf("response tag %h after the core reset acted and before a new request", rsp_tag));
    end
    matched = 1'b0;
    if (have_slot) begin
      slot.kind = classify(slot, sample_edge);
      slot.main_hit = (slot.kind == KIND_PIPE) && model_find_main(slot.key);
      foreach (walk_queue[i]) begin
        if (walk_queue[i].key == slot.key) begin
          slot.behind_walker = 1'b1;
        end
      end
      if (rsp_valid && rsp_tag === slot.tag) begin
        matched = 1'b1;
        if (slot.kind == KIND_WALK) begin
          fail($sformatf("%s: answered in %0d cycles but must wait for the walker", describe(slot), LATENCY));
        end
        if (slot.main_hit) begin
          main_hits++;
          if (walk_queue.size() > 0) begin
            main_hits_while_walking++;
          end
          if (slot.behind_walker) begin
            overtakes++;
          end
        end
        process_response(slot, 1'b1, sample_edge);
      end
    end
    if (rsp_valid && !matched && !response_forbidden) begin
      position = -1;
      foreach (walk_queue[i]) begin
        if (walk_queue[i].tag === rsp_tag && position < 0) begin
          position = i;
        end
      end
      if (position < 0) begin
        fail($sformatf("response with tag %h matches no request waiting for it", rsp_tag));
      end else begin
        waiting = walk_queue[position];
        for (int i = 0; i < position; i++) begin
          if (walk_queue[i].key == waiting.key) begin
            fail($sformatf("%s: walker answered it before the older %s", describe(waiting),
                           describe(walk_queue[i])));
          end
        end
        walk_queue.delete(position);
        process_response(waiting, 1'b0, sample_edge);
      end
    end
    if (have_slot && !matched) begin
      if (slot.kind == KIND_PIPE && reset_edges == 0) begin
        fail($sformatf("%s: no response %0d cycles after acceptance", describe(slot), LATENCY));
      end
      if (reset_edges == 0) begin
        walk_queue.push_back(slot);
      end
    end
  endfunction

  function automatic bit model_find_main(key_t key);
    logic [11:0] index;
    bit in_main;
    bit found;
    found = model_find(key, index, in_main);
    return found && in_main;
  endfunction

  always @(posedge clk) begin : monitor
    request_t accepted;
    int unanswered;
    cycle = cycle + 1;
    if (monitor_on) begin
      if (!rst_n) begin
        reset_edges++;
      end else begin
        reset_edges = 0;
      end
      if (reset_edges == 3 && req_ready !== 1'b0) begin
        fail("req_ready not low at the third edge of a core reset");
      end
      if (reset_edges >= 4) begin
        if (reset_edges == 4) begin
          drop_outstanding();
          model_reset();
          response_forbidden = 1'b1;
          ready_must_be_low = 1'b1;
        end
        if (req_ready !== 1'b0) begin
          fail("req_ready not low while the core is in reset");
        end
        if (rsp_valid !== 1'b0) begin
          fail("rsp_valid not low while the core is in reset");
        end else if (rsp_tag !== '0 || rsp_hit !== 1'b0 || rsp_learned !== 1'b0 || rsp_full !== 1'b0
                     || rsp_index !== '0) begin
          fail("response outputs not 0 while the core is in reset");
        end
      end else begin
        check_response_edge(cycle);
        unanswered = pipe_queue.size() + walk_queue.size();
        if (unanswered > max_unanswered) begin
          max_unanswered = unanswered;
        end
        if (unanswered > WINDOW_DEPTH + 1) begin
          fail($sformatf("%0d accepted requests unanswered, above WINDOW_DEPTH + 1", unanswered));
        end
        foreach (walk_queue[i]) begin
          if (cycle - walk_queue[i].accept_edge > 60000) begin
            fail($sformatf("%s: no walker response after 60000 cycles", describe(walk_queue[i])));
            walk_queue.delete(i);
            break;
          end
        end
        if ($isunknown(req_ready)) begin
          fail("req_ready is unknown");
        end else if (req_ready && ready_must_be_low) begin
          fail("req_ready high while acceptance must be stopped");
        end
        if (req_valid && !req_ready) begin
          stall_cycles++;
        end
        if (req_valid && req_ready === 1'b1) begin
          accepted.key = req_key;
          accepted.tag = req_tag;
          accepted.learn = req_learn;
          accepted.accept_edge = cycle;
          accepted.id = next_id;
          accepted.kind = KIND_PIPE;
          accepted.main_hit = 1'b0;
          accepted.behind_walker = 1'b0;
          next_id++;
          if (reset_edges == 0) begin
            pipe_queue.push_back(accepted);
            model_lookups++;
          end
          response_forbidden = 1'b0;
          last_accept_id = accepted.id;
          accept_count++;
        end
      end
    end
  end

  // APB reset monitor
  int apb_reset_edges = 0;
  int apb_idle_edges = 0;

  always @(posedge apb_pclk) begin : apb_monitor
    if (!apb_presetn) begin
      apb_reset_edges++;
      apb_idle_edges = 0;
    end else begin
      apb_reset_edges = 0;
      apb_idle_edges++;
    end
    if (monitor_on && apb_reset_edges >= 3 && apb_pready !== 1'b0) begin
      fail("apb_pready not low while the APB side is in reset");
    end
  end

  // REQUEST DRIVER
  bit send_abort = 1'b0;

  task automatic send(input key_t key, input bit learn, output int id);
    longint count_before;
    if (clk) begin
      @(negedge clk);
    end
    count_before = accept_count;
    req_key = key;
    req_learn = learn;
    req_tag = tag_next;
    req_valid = 1'b1;
    tag_next++;
    do begin
      @(negedge clk);
    end while (accept_count == count_before && !send_abort);
    req_valid = 1'b0;
    req_key = '0;
    req_learn = 1'b0;
    id = (accept_count != count_before) ? last_accept_id : -1;
  endtask

  task automatic send_quiet(input key_t key, input bit learn);
    int id;
    send(key, learn, id);
  endtask

  task automatic idle(input int cycles);
    if (clk) begin
      @(negedge clk);
    end
    req_valid = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_drain(input int limit);
    int waited = 0;
    if (clk) begin
      @(negedge clk);
    end
    while ((pipe_queue.size() > 0 || walk_queue.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("requests still unanswered after %0d cycles: %0d in the pipeline, %0d with the walker",
                     limit, pipe_queue.size(), walk_queue.size()));
      drop_outstanding();
    end
    repeat (4) begin
      @(negedge clk);
    end
  endtask

  function automatic void expect_outcome(int id, bit hit, bit learned, bit full, string what);
    outcome_t outcome;
    if (id < 0 || !result_outcome.exists(id)) begin
      fail($sformatf("%s: request %0d has no recorded response", what, id));
      return;
    end
    outcome = result_outcome[id];
    if (outcome.hit !== hit || outcome.learned !== learned || outcome.full !== full) begin
      fail($sformatf("%s: outcome hit %b learned %b full %b, the test expects hit %b learned %b full %b", what,
                     outcome.hit, outcome.learned, outcome.full, hit, learned, full));
    end
  endfunction

  function automatic logic [11:0] index_of(int id);
    if (id < 0 || !result_outcome.exists(id)) begin
      return '0;
    end
    return result_outcome[id].index;
  endfunction

  // APB DRIVER
  // One process drives the bus, so that each call site only hands over a command and waits for its result.
  bit apb_locked = 1'b0;
  longint apb_requested = 0;
  longint apb_served = 0;
  bit apb_command_write = 1'b0;
  logic [11:0] apb_command_address = '0;
  logic [31:0] apb_command_wdata = '0;
  logic [31:0] apb_result_rdata = '0;
  bit apb_result_slverr = 1'b0;
  bit apb_result_completed = 1'b0;

  initial begin : apb_server
    int waited;
    bit aborted;
    forever begin
      wait (apb_requested != apb_served);
      if (apb_pclk) begin
        @(negedge apb_pclk);
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_command_write;
      apb_paddr = apb_command_address;
      apb_pwdata = apb_command_write ? apb_command_wdata : 32'($urandom());
      apb_result_completed = 1'b0;
      apb_result_rdata = '0;
      apb_result_slverr = 1'b0;
      aborted = 1'b0;
      waited = 0;
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        aborted = 1'b1;
      end
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      while (!apb_result_completed && !aborted) begin
        @(posedge apb_pclk);
        if (apb_idle_edges > 3) begin
          waited++;
        end
        if (!apb_presetn) begin
          aborted = 1'b1;
        end else if (apb_pready === 1'b1) begin
          apb_result_completed = 1'b1;
          apb_result_rdata = apb_prdata;
          apb_result_slverr = apb_pslverr;
        end else if (waited > APB_TRANSFER_LIMIT) begin
          fail($sformatf("APB transfer to %h not ended within %0d apb_pclk cycles", apb_command_address,
                         APB_TRANSFER_LIMIT));
          aborted = 1'b1;
        end
      end
      if (apb_result_completed && apb_result_slverr && apb_result_rdata !== '0 && !apb_command_write) begin
        fail($sformatf("APB read of %h ended with apb_pslverr and data %h, not 0", apb_command_address,
                       apb_result_rdata));
      end
      @(negedge apb_pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = '0;
      apb_pwdata = '0;
      apb_served++;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit completed);
    while (apb_locked) begin
      @(negedge apb_pclk);
    end
    apb_locked = 1'b1;
    apb_command_write = write;
    apb_command_address = address;
    apb_command_wdata = wdata;
    apb_requested++;
    wait (apb_served == apb_requested);
    rdata = apb_result_rdata;
    slverr = apb_result_slverr;
    completed = apb_result_completed;
    apb_locked = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit slverr);
    bit completed;
    apb_transfer(1'b0, address, '0, data, slverr, completed);
    if (!completed) begin
      slverr = 1'b1;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit slverr);
    bit completed;
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, slverr, completed);
    if (!completed) begin
      slverr = 1'b1;
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    apb_read(address, data, slverr);
    if (slverr) begin
      fail($sformatf("APB read of %h ended with apb_pslverr", address));
    end
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit slverr;
    apb_write(address, data, slverr);
    if (slverr) begin
      fail($sformatf("APB write of %h to %h ended with apb_pslverr", data, address));
    end
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data);
    bit slverr;
    apb_write(address, data, slverr);
    if (!slverr) begin
      fail($sformatf("APB write of %h to %h ended without apb_pslverr", data, address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  // CONFIGURATION AND MAINTENANCE
  bit enabled = 1'b0;

  task automatic set_ctrl(input bit enable, input bit pause);
    if (enable && !pause) begin
      ready_must_be_low = 1'b0;
    end
    write_ok(ADDR_CTRL, {30'b0, pause, enable});
    enabled = enable;
    if (!enable || pause) begin
      ready_must_be_low = 1'b1;
    end
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit_cycles, input string what);
    logic [31:0] status;
    bit slverr;
    longint start;
    start = cycle;
    do begin
      apb_read(ADDR_STATUS, status, slverr);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (STATUS %h, pslverr %b)", what, bit_index,
                       value, limit_cycles, status, slverr));
        return;
      end
    end while (slverr || status[bit_index] !== value);
  endtask

  // Counters and rows are read once every response is in and the last placements have had time to be written.
  task automatic wait_quiet(input string what);
    wait_drain(80000);
    repeat (64) begin
      @(negedge clk);
    end
  endtask

  task automatic check_idle(input string what);
    logic [31:0] status;
    read_ok(ADDR_STATUS, status);
    if (status[STATUS_IDLE] !== 1'b1 || status[13:8] !== '0) begin
      fail($sformatf("%s: STATUS %h with nothing in flight, expected idle 1 and window_used 0", what, status));
    end
  endtask

  // Every run ends with the traffic drained, the pipeline idle and the window empty.
  task automatic end_of_run();
    wait_quiet("end of run");
    check_idle("end of run");
    finish_run();
  endtask

  task automatic wait_entry_done(input string what);
    logic [31:0] command;
    longint start;
    start = cycle;
    do begin
      read_ok(ADDR_ENTRY_CMD, command);
      if (cycle - start > 100000) begin
        fail($sformatf("%s: ENTRY_CMD busy for %0d cycles", what, cycle - start));
        return;
      end
    end while (command[0]);
    if (command[1]) begin
      fail($sformatf("%s: ENTRY_CMD error set", what));
    end
  endtask

  task automatic indirect_read(input int macro, input int row, output logic [127:0] data);
    logic [31:0] word;
    write_ok(ADDR_ENTRY_SEL, {16'b0, 8'(row), 4'b0, 4'(macro)});
    write_ok(ADDR_ENTRY_CMD, 32'd1);
    wait_entry_done("indirect read");
    for (int i = 0; i < 4; i++) begin
      read_ok(ADDR_ENTRY_DATA + 12'(4 * i), word);
      data[32 * i +: 32] = word;
    end
  endtask

  task automatic indirect_write(input int macro, input int row, input logic [127:0] data);
    write_ok(ADDR_ENTRY_SEL, {16'b0, 8'(row), 4'b0, 4'(macro)});
    for (int i = 0; i < 4; i++) begin
      write_ok(ADDR_ENTRY_DATA + 12'(4 * i), data[32 * i +: 32]);
    end
    write_ok(ADDR_ENTRY_CMD, 32'd2);
    wait_entry_done("indirect write");
    model_write_row(macro, row, data);
  endtask

  task automatic check_row(input int macro, input int row, input string what);
    logic [127:0] data;
    indirect_read(macro, row, data);
    if (data !== model_row[macro][row]) begin
      fail($sformatf("%s: macro %0d row %0d reads %h, expected %h", what, macro, row, data, model_row[macro][row]));
    end
  endtask

  task automatic check_chain_free(input string what);
    logic [31:0] status;
    read_ok(ADDR_STATUS, status);
    if (status[24:16] !== 9'(model_chain_free())) begin
      fail($sformatf("%s: STATUS.chain_free %0d, expected %0d", what, status[24:16], model_chain_free()));
    end
    if (status[13:8] > WINDOW_DEPTH) begin
      fail($sformatf("%s: STATUS.window_used %0d above WINDOW_DEPTH", what, status[13:8]));
    end
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    read_ok(ADDR_CNT_LOOKUPS, value);
    if (value !== 32'(model_lookups)) begin
      fail($sformatf("%s: CNT_LOOKUPS %0d, expected %0d", what, value, model_lookups));
    end
    read_ok(ADDR_CNT_HITS, value);
    if (value !== 32'(model_hits)) begin
      fail($sformatf("%s: CNT_HITS %0d, expected %0d", what, value, model_hits));
    end
    read_ok(ADDR_CNT_LEARNS, value);
    if (value !== 32'(model_learns)) begin
      fail($sformatf("%s: CNT_LEARNS %0d, expected %0d", what, value, model_learns));
    end
    read_ok(ADDR_CNT_SPILLS, value);
    if (value !== 32'(model_spills)) begin
      fail($sformatf("%s: CNT_SPILLS %0d, expected %0d", what, value, model_spills));
    end
    read_ok(ADDR_CNT_FULLS, value);
    if (value !== 32'(model_fulls)) begin
      fail($sformatf("%s: CNT_FULLS %0d, expected %0d", what, value, model_fulls));
    end
  endtask

  task automatic table_clear();
    logic [31:0] control;
    longint start;
    write_ok(ADDR_CTRL, {29'b0, 1'b1, 1'b0, enabled});
    start = cycle;
    do begin
      read_ok(ADDR_CTRL, control);
      if (cycle - start > 20000) begin
        fail("CTRL.clear still set after 20000 cycles");
        break;
      end
    end while (control[2]);
    model_clear_table();
  endtask

  task automatic lookup_all(input key_t keys [$]);
    foreach (keys[i]) begin
      send_quiet(keys[i], 1'b0);
    end
  endtask

  // TAP DRIVER
  // One process drives the TAP pins. A step list is TMS and TDI per rising edge, with what to check there.
  localparam int TAP_CHECK_NONE = 0;
  localparam int TAP_CHECK_IDLE = 1;
  localparam int TAP_CHECK_SHIFT = 2;

  bit tap_locked = 1'b0;
  longint tap_requested = 0;
  longint tap_served = 0;
  bit tap_step_tms [$];
  bit tap_step_tdi [$];
  int tap_step_check [$];
  bit tap_step_tdo [$];
  bit tap_last_tdo_en = 1'b0;

  initial begin : tap_server
    forever begin
      wait (tap_requested != tap_served);
      tap_step_tdo = {};
      foreach (tap_step_tms[i]) begin
        @(negedge tap_tck);
        tap_tms = tap_step_tms[i];
        tap_tdi = tap_step_tdi[i];
        @(posedge tap_tck);
        tap_step_tdo.push_back(tap_tdo);
        tap_last_tdo_en = tap_tdo_en;
        if (tap_step_check[i] == TAP_CHECK_IDLE && tap_tdo_en !== 1'b0) begin
          fail("tap_tdo_en high outside Shift-DR and Shift-IR");
        end
        if (tap_step_check[i] == TAP_CHECK_SHIFT && tap_tdo_en !== 1'b1) begin
          fail("tap_tdo_en not high in a shift state");
        end
      end
      tap_served++;
    end
  end

  task automatic tap_run();
    tap_requested++;
    wait (tap_served == tap_requested);
  endtask

  function automatic void tap_add(bit tms, bit tdi, int check);
    tap_step_tms.push_back(tms);
    tap_step_tdi.push_back(tdi);
    tap_step_check.push_back(check);
  endfunction

  function automatic void tap_clear_steps();
    tap_step_tms = {};
    tap_step_tdi = {};
    tap_step_check = {};
  endfunction

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo, output bit tdo_en);
    while (tap_locked) begin
      @(negedge tap_tck);
    end
    tap_locked = 1'b1;
    tap_clear_steps();
    tap_add(tms, tdi, TAP_CHECK_NONE);
    tap_run();
    tdo = tap_step_tdo[0];
    tdo_en = tap_last_tdo_en;
    tap_locked = 1'b0;
  endtask

  task automatic tap_move(input bit tms);
    while (tap_locked) begin
      @(negedge tap_tck);
    end
    tap_locked = 1'b1;
    tap_clear_steps();
    tap_add(tms, 1'b0, TAP_CHECK_IDLE);
    tap_run();
    tap_locked = 1'b0;
  endtask

  // The first step may leave a shift state, so its tap_tdo_en is not checked.
  task automatic tap_reset();
    while (tap_locked) begin
      @(negedge tap_tck);
    end
    tap_locked = 1'b1;
    tap_clear_steps();
    tap_add(1'b1, 1'b0, TAP_CHECK_NONE);
    for (int i = 1; i < TAP_RESET_EDGES; i++) begin
      tap_add(1'b1, 1'b0, TAP_CHECK_IDLE);
    end
    tap_add(1'b0, 1'b0, TAP_CHECK_IDLE);
    tap_run();
    tap_locked = 1'b0;
  endtask

  // From Run-Test/Idle through a shift of n bits back to Run-Test/Idle.
  task automatic tap_shift(input bit instruction, input int bits, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    int first;
    while (tap_locked) begin
      @(negedge tap_tck);
    end
    tap_locked = 1'b1;
    tap_clear_steps();
    tap_add(1'b1, 1'b0, TAP_CHECK_IDLE);
    if (instruction) begin
      tap_add(1'b1, 1'b0, TAP_CHECK_IDLE);
    end
    tap_add(1'b0, 1'b0, TAP_CHECK_IDLE);
    tap_add(1'b0, 1'b0, TAP_CHECK_IDLE);
    first = tap_step_tms.size();
    for (int i = 0; i < bits; i++) begin
      tap_add(i == bits - 1, data_in[i], TAP_CHECK_SHIFT);
    end
    tap_add(1'b1, 1'b0, TAP_CHECK_IDLE);
    tap_add(1'b0, 1'b0, TAP_CHECK_IDLE);
    tap_run();
    data_out = '0;
    for (int i = 0; i < bits; i++) begin
      data_out[i] = tap_step_tdo[first + i];
    end
    tap_locked = 1'b0;
  endtask

  // As tap_shift, but the shift leaves through Exit1 after its first split bits, waits in Pause and goes back to
  // Shift through Exit2.
  task automatic tap_shift_paused(input bit instruction, input int bits, input int split, input logic [63:0] data_in,
                                  output logic [63:0] data_out);
    int shift_steps [$];
    while (tap_locked) begin
      @(negedge tap_tck);
    end
    tap_locked = 1'b1;
    tap_clear_steps();
    tap_add(1'b1, 1'b0, TAP_CHECK_IDLE);
    if (instruction) begin
      tap_add(1'b1, 1'b0, TAP_CHECK_IDLE);
    end
    tap_add(1'b0, 1'b0, TAP_CHECK_IDLE);
    tap_add(1'b0, 1'b0, TAP_CHECK_IDLE);
    for (int i = 0; i < bits; i++) begin
      shift_steps.push_back(tap_step_tms.size());
      tap_add(i == split - 1 || i == bits - 1, data_in[i], TAP_CHECK_SHIFT);
      if (i == split - 1) begin
        tap_add(1'b0, 1'b0, TAP_CHECK_IDLE);
        tap_add(1'b0, 1'b0, TAP_CHECK_IDLE);
        tap_add(1'b0, 1'b0, TAP_CHECK_IDLE);
        tap_add(1'b1, 1'b0, TAP_CHECK_IDLE);
        tap_add(1'b0, 1'b0, TAP_CHECK_IDLE);
      end
    end
    tap_add(1'b1, 1'b0, TAP_CHECK_IDLE);
    tap_add(1'b0, 1'b0, TAP_CHECK_IDLE);
    tap_run();
    data_out = '0;
    foreach (shift_steps[i]) begin
      data_out[i] = tap_step_tdo[shift_steps[i]];
    end
    tap_locked = 1'b0;
  endtask

  // Shifts a data register and leaves Exit1-DR with TMS held high, so the controller passes Update-DR on its way
  // to Test-Logic-Reset.
  task automatic tap_data_then_reset(input int bits, input logic [63:0] data_in);
    while (tap_locked) begin
      @(negedge tap_tck);
    end
    tap_locked = 1'b1;
    tap_clear_steps();
    tap_add(1'b1, 1'b0, TAP_CHECK_IDLE);
    tap_add(1'b0, 1'b0, TAP_CHECK_IDLE);
    tap_add(1'b0, 1'b0, TAP_CHECK_IDLE);
    for (int i = 0; i < bits; i++) begin
      tap_add(i == bits - 1, data_in[i], TAP_CHECK_SHIFT);
    end
    repeat (5) begin
      tap_add(1'b1, 1'b0, TAP_CHECK_IDLE);
    end
    tap_add(1'b0, 1'b0, TAP_CHECK_IDLE);
    tap_run();
    tap_locked = 1'b0;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'b0, code}, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("IR capture %b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic tap_data(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift(1'b0, bits, data_in, data_out);
  endtask

  task automatic tap_bist_start();
    logic [63:0] captured;
    tap_instruction(IR_BIST_CTRL);
    tap_data(12, 64'd1, captured);
  endtask

  task automatic tap_bist_status(output logic [11:0] status);
    logic [63:0] captured;
    tap_instruction(IR_BIST_CTRL);
    tap_data(12, 64'd0, captured);
    status = captured[11:0];
  endtask

  task automatic tap_scan_ctrl(input bit hold, input bit force_gates, output logic [23:0] captured);
    logic [63:0] data;
    tap_instruction(IR_SCAN_CTRL);
    tap_data(24, {62'b0, force_gates, hold}, data);
    captured = data[23:0];
  endtask

  task automatic tap_check_idcode(input string what);
    logic [63:0] captured;
    tap_instruction(IR_IDCODE);
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %h, expected %h", what, captured[31:0], IDCODE_VALUE));
    end
  endtask

  // RESETS AND START-UP
  task automatic core_reset(input int cycles);
    if (clk) begin
      @(negedge clk);
    end
    req_valid = 1'b0;
    rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    enabled = 1'b0;
    ready_must_be_low = 1'b1;
  endtask

  task automatic wait_init(input string what);
    wait_status(STATUS_INIT_DONE, 1'b1, 5000, what);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    tap_tms = 1'b1;
    model_reset();
    prepare_kernels();
    for (int i = 0; i < TAP_RESET_EDGES + 1; i++) begin
      @(posedge tap_tck);
    end
    @(negedge tap_tck);
    tap_tms = 1'b0;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge clk);
    monitor_on = 1'b1;
    repeat (CORE_RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    ready_must_be_low = 1'b1;
    wait_init("power-on clear");
  endtask

  task automatic start_traffic();
    power_on();
    set_ctrl(1'b1, 1'b0);
  endtask

  // Learns enough keys of base's class to fill all its four buckets, waiting for each.
  task automatic fill_buckets(input key_t base, output key_t members [$]);
    key_t key;
    members = {};
    for (int i = 0; i < 8; i++) begin
      key = (i == 0) ? base : sibling_key(base, 1'b1);
      members.push_back(key);
      send_quiet(key, 1'b1);
    end
    wait_drain(2000);
  endtask

  // Learns spill keys of base's class back to back, which builds its chain.
  task automatic grow_chain(input key_t base, input int length, inout key_t members [$]);
    key_t key;
    for (int i = 0; i < length; i++) begin
      key = sibling_key(base, 1'b1);
      members.push_back(key);
      send_quiet(key, 1'b1);
    end
    wait_drain(100000);
  endtask

  // MEASUREMENT
  task automatic measure_rate(input int warm_up, input int window, output int permille, output real start_ns,
                              output real end_ns);
    longint start_count;
    wait (accept_count >= warm_up);
    @(negedge clk);
    start_count = accept_count;
    start_ns = $realtime;
    repeat (window) begin
      @(negedge clk);
    end
    end_ns = $realtime;
    permille = int'((accept_count - start_count) * 1000 / window);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int permille;
    real start_ns;
    real end_ns;
    watchdog_ns = 60000.0;
    start_traffic();
    fork
      begin
        for (int i = 0; i < 4400; i++) begin
          send_quiet(fresh_key(), (i % 16) == 15);
        end
      end
      measure_rate(64, 4080, permille, start_ns, end_ns);
    join
    wait_drain(2000);
    $display("FIGURE throughput_permille %0d", permille);
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'(end_ns));
    if (permille < WORKLOAD_MIN_PERMILLE) begin
      fail($sformatf("throughput %0d permille, below %0d", permille, WORKLOAD_MIN_PERMILLE));
    end
    if (model_spills != 0) begin
      $display("note: %0d learns spilled in the workload", model_spills);
    end
    wait_quiet("workload");
    check_idle("workload end, enable 1");
    check_counters("workload");
    check_chain_free("workload");
  endtask

  // TEST: LOOKUP RATE
  task automatic test_lookup_rate();
    key_t learned [$];
    key_t key;
    int permille;
    real start_ns;
    real end_ns;
    watchdog_ns = 60000.0;
    start_traffic();
    for (int i = 0; i < 256; i++) begin
      key = fresh_key();
      learned.push_back(key);
      send_quiet(key, 1'b1);
    end
    wait_drain(2000);
    // The learns' writes must all be done, or their bubbles fall in the measured window.
    wait_quiet("lookup rate set-up");
    fork
      begin
        for (int i = 0; i < 2400; i++) begin
          key = learned[$urandom_range(learned.size() - 1, 0)];
          if ($urandom_range(1, 0) == 1 || model_head_valid(key)) begin
            key = fresh_key_no_chain();
          end
          send_quiet(key, 1'b0);
        end
      end
      measure_rate(64, 2048, permille, start_ns, end_ns);
    join
    wait_drain(2000);
    $display("FIGURE lookup_rate_permille %0d", permille);
    if (permille != 1000) begin
      fail($sformatf("lookup rate %0d permille, expected one request every cycle", permille));
    end
    wait_quiet("lookup rate");
    check_counters("lookup rate");
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    key_t classes [$];
    key_t members [$];
    key_t chained [$];
    key_t absent [$];
    key_t main_keys [$];
    key_t key;
    int choice;
    watchdog_ns = 200000.0;
    start_traffic();
    for (int c = 0; c < 3; c++) begin
      key = fresh_base();
      classes.push_back(key);
      fill_buckets(key, members);
      foreach (members[i]) begin
        main_keys.push_back(members[i]);
      end
      members = {};
      grow_chain(key, 12 + 10 * c, members);
      foreach (members[i]) begin
        chained.push_back(members[i]);
      end
    end
    for (int i = 0; i < 96; i++) begin
      key = fresh_key();
      main_keys.push_back(key);
      send_quiet(key, 1'b1);
    end
    foreach (classes[c]) begin
      for (int i = 0; i < 4; i++) begin
        key = sibling_with_room(classes[c]);
        main_keys.push_back(key);
        send_quiet(key, 1'b1);
      end
      for (int i = 0; i < 8; i++) begin
        absent.push_back(sibling_key(classes[c], 1'b1));
      end
    end
    wait_drain(20000);
    for (int i = 0; i < 1200; i++) begin
      choice = $urandom_range(99, 0);
      if (choice < 4) begin
        send_quiet(absent[$urandom_range(absent.size() - 1, 0)], 1'b0);
      end else if (choice < 7) begin
        send_quiet(chained[$urandom_range(chained.size() - 1, 0)], 1'b0);
      end else if (choice < 9) begin
        send_quiet(fresh_key_no_chain(), 1'b1);
      end else begin
        send_quiet(main_keys[$urandom_range(main_keys.size() - 1, 0)], $urandom_range(3, 0) == 0);
      end
    end
    wait_drain(100000);
    $display("FIGURE hit_latency_cycles %0d", max_main_hit_latency);
    $display("note: %0d main-table hits, %0d of them while the walker was busy", main_hits,
             main_hits_while_walking);
    if (max_main_hit_latency != LATENCY) begin
      fail($sformatf("worst main-table hit latency %0d, expected %0d", max_main_hit_latency, LATENCY));
    end
    if (main_hits < 500 || main_hits_while_walking < 100) begin
      fail($sformatf("too few main-table hits interleaved with walks (%0d, %0d)", main_hits,
                     main_hits_while_walking));
    end
    wait_quiet("latency");
    check_counters("latency");
    check_chain_free("latency");
  endtask

  // TEST: CHAIN
  task automatic walk_once(input key_t key, output int latency, output int steps);
    logic [31:0] count_before;
    logic [31:0] after;
    int id;
    wait_quiet("walk");
    read_ok(ADDR_CNT_CHAIN_STEPS, count_before);
    idle(4);
    send(key, 1'b0, id);
    wait_drain(5000);
    read_ok(ADDR_CNT_CHAIN_STEPS, after);
    steps = int'(after - count_before);
    latency = result_latency.exists(id) ? int'(result_latency[id]) : -1;
  endtask

  task automatic test_chain();
    key_t classes [$];
    key_t members [$];
    key_t long_chain [$];
    key_t all_learned [$];
    key_t key;
    key_t other;
    int ids [$];
    int id;
    int length;
    int latency_long;
    int latency_short;
    int steps_long;
    int steps_short;
    int step_cycles;
    int rounds;
    watchdog_ns = 400000.0;
    start_traffic();

    // ten classes with full buckets and no chain
    for (int c = 0; c < 10; c++) begin
      key = fresh_base();
      classes.push_back(key);
      fill_buckets(key, members);
      foreach (members[i]) begin
        all_learned.push_back(members[i]);
      end
    end

    // spills of different buckets in consecutive cycles
    ids = {};
    foreach (classes[c]) begin
      key = sibling_key(classes[c], 1'b1);
      all_learned.push_back(key);
      send(key, 1'b1, id);
      ids.push_back(id);
    end
    wait_drain(2000);
    foreach (ids[i]) begin
      expect_outcome(ids[i], 1'b0, 1'b1, 1'b0, "spill in consecutive cycles");
      if (!index_of(ids[i])[11] || result_kind[ids[i]] != KIND_PIPE) begin
        fail($sformatf("spill %0d not placed in the chain bank in %0d cycles", i, LATENCY));
      end
    end

    // one long chain
    members = {};
    length = 40;
    grow_chain(classes[0], length - 1, members);
    foreach (members[i]) begin
      long_chain.push_back(members[i]);
      all_learned.push_back(members[i]);
    end
    if (model_chain_length(bucket_of(classes[0], 0)) != length) begin
      fail($sformatf("chain of class 0 has %0d entries, expected %0d", model_chain_length(bucket_of(classes[0], 0)),
                     length));
    end

    // chain step from two isolated walks
    walk_once(sibling_key(classes[0], 1'b1), latency_long, steps_long);
    walk_once(long_chain[long_chain.size() - 1], latency_short, steps_short);
    if (steps_long != length || steps_short != 1) begin
      fail($sformatf("CNT_CHAIN_STEPS counted %0d and %0d walker reads, expected %0d and 1", steps_long,
                     steps_short, length));
    end
    if (steps_long > steps_short && latency_long > 0 && latency_short > 0) begin
      step_cycles = (latency_long - latency_short + (steps_long - steps_short) - 1) / (steps_long - steps_short);
    end else begin
      step_cycles = -1;
    end
    $display("FIGURE chain_step_cycles %0d", step_cycles);
    $display("note: walk of %0d entries answered in %0d cycles, of 1 entry in %0d cycles", steps_long, latency_long,
             latency_short);
    if (step_cycles < 0 || step_cycles > CHAIN_STEP_LIMIT) begin
      fail($sformatf("chain step of %0d cycles, above %0d", step_cycles, CHAIN_STEP_LIMIT));
    end
    if (latency_short - 2 * steps_short != latency_long - 2 * steps_long) begin
      fail("walker latency is not 7 + 2k + D for a fixed D");
    end

    // every chain entry found, and keys of the class that are absent
    lookup_all(long_chain);
    for (int i = 0; i < 8; i++) begin
      send_quiet(sibling_key(classes[0], 1'b1), 1'b0);
    end
    wait_drain(60000);
    wait_quiet("chain lookups");
    check_counters("chain lookups");
    check_chain_free("chain");
    check_row(8, 0, "chain entry 0");
    check_row(0, bucket_of(classes[0], 0), "head row of the long chain");

    // fill the chain bank
    rounds = 0;
    while (model_chain_free() > 0 && rounds < 40) begin
      for (int c = 1; c < 10 && model_chain_free() > 0; c++) begin
        for (int i = 0; i < 4; i++) begin
          key = sibling_key(classes[c], 1'b1);
          all_learned.push_back(key);
          send_quiet(key, 1'b1);
        end
      end
      wait_drain(60000);
      rounds++;
    end
    if (model_chain_free() != 0) begin
      fail("the chain bank did not fill");
    end
    check_chain_free("chain bank full");
    aged_chain_entry_case(classes[0], classes[1]);

    // table full with and without a chain, then a learn that still finds room
    send(sibling_key(classes[3], 1'b1), 1'b1, id);
    ids = {id};
    key = fresh_base();
    fill_buckets(key, members);
    foreach (members[i]) begin
      all_learned.push_back(members[i]);
    end
    send(sibling_key(key, 1'b1), 1'b1, id);
    ids.push_back(id);
    key = fresh_key_no_chain();
    all_learned.push_back(key);
    send(key, 1'b1, id);
    ids.push_back(id);
    wait_drain(60000);
    expect_outcome(ids[0], 1'b0, 1'b0, 1'b1, "learn with a chain and the chain bank full");
    expect_outcome(ids[1], 1'b0, 1'b0, 1'b1, "learn with no chain and the chain bank full");
    expect_outcome(ids[2], 1'b0, 1'b1, 1'b0, "learn with room in its buckets and the chain bank full");
    if (result_kind[ids[1]] != KIND_PIPE || !result_pipe[ids[1]]) begin
      fail("table-full response with an empty chain not answered in 7 cycles");
    end

    // window entries in turn: n walks hold the lowest n entries, then a learn and its repeat, a learn sharing its
    // buckets, and a learn that walks, misses and finds no room, so its replay gives its entry back
    for (int n = 0; n < WINDOW_DEPTH - 2; n++) begin
      ids = {};
      for (int i = 0; i < n; i++) begin
        send_quiet(sibling_key(classes[0], 1'b1), 1'b0);
      end
      key = fresh_base();
      other = sibling_key(key, 1'b1);
      all_learned.push_back(key);
      all_learned.push_back(other);
      send(key, 1'b1, id);
      ids.push_back(id);
      send(key, 1'b1, id);
      ids.push_back(id);
      send(other, 1'b1, id);
      ids.push_back(id);
      send(sibling_key(classes[1 + n % 9], 1'b1), 1'b1, id);
      ids.push_back(id);
      wait_drain(100000);
      expect_outcome(ids[0], 1'b0, 1'b1, 1'b0, $sformatf("learn behind %0d walks", n));
      expect_outcome(ids[1], 1'b1, 1'b0, 1'b0, $sformatf("repeated learn behind %0d walks", n));
      expect_outcome(ids[2], 1'b0, 1'b1, 1'b0, $sformatf("learn sharing buckets behind %0d walks", n));
      expect_outcome(ids[3], 1'b0, 1'b0, 1'b1, $sformatf("learn with no room behind %0d walks", n));
      wait_quiet("window entries in turn");
      check_idle($sformatf("window entries in turn, %0d walks", n));
    end

    // everything learned is still found
    for (int i = 0; i < all_learned.size(); i += 3) begin
      send_quiet(all_learned[i], 1'b0);
    end
    wait_drain(200000);
    wait_quiet("chain final");
    check_counters("chain final");
    check_chain_free("chain final");
    $display("note: %0d learns, %0d spills, %0d full, %0d walker responses", model_learns, model_spills, model_fulls,
             walker_responses);
  endtask

  // Software ages out an entry in the middle of the long chain with the chain bank full. With its valid bit
  // cleared it stays linked, so the walker must pass over it. Once the row before it is rewritten and the entry
  // freed, the next spill must take it and the one after that finds the bank full.
  task automatic aged_chain_entry_case(input key_t chain_base, input key_t spill_base);
    logic [7:0] entries [$];
    logic [127:0] row;
    logic [127:0] aged;
    key_t aged_key;
    key_t next_key;
    int position;
    int ids [$];
    int id;
    row = model_row[0][bucket_of(chain_base, 0)];
    while (row[105] && entries.size() < 256) begin
      entries.push_back(row[113:106]);
      row = model_row[8][row[113:106]];
    end
    position = entries.size() / 2;
    aged = model_row[8][entries[position]];
    aged_key = aged[103:0];
    next_key = model_row[8][entries[position + 1]][103:0];

    // entry invalid but still linked
    wait_quiet("aged chain entry");
    aged[104] = 1'b0;
    indirect_write(8, entries[position], aged);
    check_chain_free("chain entry invalidated in place");
    send(aged_key, 1'b0, id);
    ids.push_back(id);
    send(next_key, 1'b0, id);
    ids.push_back(id);
    wait_drain(20000);
    expect_outcome(ids[0], 1'b0, 1'b0, 1'b0, "lookup of a chain entry whose valid bit is 0");
    expect_outcome(ids[1], 1'b1, 1'b0, 1'b0, "lookup of the entry behind one whose valid bit is 0");

    // entry unlinked and freed
    wait_quiet("aged chain entry unlinked");
    row = model_row[8][entries[position - 1]];
    row[113:105] = aged[113:105];
    indirect_write(8, entries[position - 1], row);
    indirect_write(8, entries[position], '0);
    check_chain_free("chain entry unlinked and freed");
    ids = {};
    for (int i = 0; i < 2; i++) begin
      send(sibling_key(spill_base, 1'b1), 1'b1, id);
      ids.push_back(id);
      wait_drain(20000);
    end
    expect_outcome(ids[0], 1'b0, 1'b1, 1'b0, "spill with one chain entry freed by software");
    if (index_of(ids[0]) !== {4'b1000, entries[position]}) begin
      fail($sformatf("spill took %h, expected the freed entry %h", index_of(ids[0]), {4'b1000, entries[position]}));
    end
    expect_outcome(ids[1], 1'b0, 1'b0, 1'b1, "spill after the freed entry was taken again");
    wait_quiet("aged chain entry end");
    check_chain_free("aged chain entry end");
    send(next_key, 1'b0, id);
    wait_drain(20000);
    expect_outcome(id, 1'b1, 1'b0, 1'b0, "lookup through the unlinked chain");
  endtask

  // TEST: WINDOW
  task automatic test_window();
    key_t members [$];
    key_t key;
    key_t other;
    key_t base;
    key_t third_key;
    int first;
    int second;
    int third;
    int most_used;
    bit burst_done;
    logic [31:0] value;
    logic [7:0] bucket;
    watchdog_ns = 600000.0;
    start_traffic();

    for (int spacing = 1; spacing <= 8; spacing++) begin
      // one key: learn then lookup, learn then learn
      key = fresh_key();
      send(key, 1'b1, first);
      idle(spacing - 1);
      send(key, 1'b0, second);
      idle(spacing - 1);
      send(key, 1'b1, third);
      wait_drain(2000);
      expect_outcome(first, 1'b0, 1'b1, 1'b0, $sformatf("learn at spacing %0d", spacing));
      expect_outcome(second, 1'b1, 1'b0, 1'b0, $sformatf("lookup after a learn at spacing %0d", spacing));
      expect_outcome(third, 1'b1, 1'b0, 1'b0, $sformatf("second learn at spacing %0d", spacing));

      // two keys sharing every bucket, empty buckets
      key = fresh_base();
      other = sibling_key(key, 1'b1);
      send(key, 1'b1, first);
      idle(spacing - 1);
      send(other, 1'b1, second);
      idle(spacing - 1);
      send(other, 1'b0, third);
      wait_drain(2000);
      expect_outcome(first, 1'b0, 1'b1, 1'b0, "first of two keys sharing buckets");
      expect_outcome(second, 1'b0, 1'b1, 1'b0, "second of two keys sharing buckets");
      if (index_of(first) == index_of(second)) begin
        fail($sformatf("two learns sharing buckets at spacing %0d took the same place", spacing));
      end

      // two keys sharing every bucket, one free way left
      base = fresh_base();
      members = {};
      for (int i = 0; i < 7; i++) begin
        key = (i == 0) ? base : sibling_key(base, 1'b1);
        members.push_back(key);
        send_quiet(key, 1'b1);
      end
      wait_drain(2000);
      key = sibling_key(base, 1'b1);
      other = sibling_key(base, 1'b1);
      send(key, 1'b1, first);
      idle(spacing - 1);
      send(other, 1'b1, second);
      wait_drain(2000);
      expect_outcome(first, 1'b0, 1'b1, 1'b0, "learn into the last free way");
      expect_outcome(second, 1'b0, 1'b1, 1'b0, "learn behind the last free way");
      if (index_of(first)[11] || !index_of(second)[11]) begin
        fail($sformatf("last free way at spacing %0d: indexes %h and %h", spacing, index_of(first),
                       index_of(second)));
      end
      send(key, 1'b0, first);
      send(other, 1'b0, second);
      lookup_all(members);
      wait_drain(5000);
      expect_outcome(first, 1'b1, 1'b0, 1'b0, "lookup of the key in the last free way");
      expect_outcome(second, 1'b1, 1'b0, 1'b0, "lookup of the key spilled behind it");
    end

    // R5: a learn into sub-table 0 way 0, then a spill of the same bucket
    for (int spacing = 1; spacing <= 8; spacing++) begin
      base = fresh_base();
      fill_buckets(base, members);
      bucket = bucket_of(base, 0);
      wait_quiet("merged row set-up");
      indirect_write(0, bucket, {14'b0, model_row[0][bucket][113:105], 1'b0, 104'b0});
      key = sibling_key(base, 1'b1);
      other = sibling_key(base, 1'b1);
      send(key, 1'b1, first);
      idle(spacing - 1);
      send(other, 1'b1, second);
      wait_drain(2000);
      expect_outcome(first, 1'b0, 1'b1, 1'b0, "learn into sub-table 0 way 0");
      if (index_of(first) !== {1'b0, 2'b00, bucket, 1'b0}) begin
        fail($sformatf("learn placed at %h, the test expects sub-table 0 way 0 of bucket %h", index_of(first),
                       bucket));
      end
      expect_outcome(second, 1'b0, 1'b1, 1'b0, "spill of the same bucket");
      send(key, 1'b0, first);
      send(other, 1'b0, second);
      lookup_all(members);
      wait_drain(5000);
      expect_outcome(first, 1'b1, 1'b0, 1'b0, $sformatf("learned key after the spill at spacing %0d", spacing));
      expect_outcome(second, 1'b1, 1'b0, 1'b0, $sformatf("spilled key at spacing %0d", spacing));
      wait_quiet("merged row");
      check_row(0, bucket, $sformatf("merged row at spacing %0d", spacing));
    end

    // R5 in the other order: the spill first, then the learn
    for (int spacing = 1; spacing <= 8; spacing += 7) begin
      base = fresh_base();
      fill_buckets(base, members);
      bucket = bucket_of(base, 0);
      wait_quiet("merged row set-up");
      key = sibling_key(base, 1'b1);
      other = sibling_key(base, 1'b1);
      third_key = sibling_key(base, 1'b1);
      send(other, 1'b1, second);
      wait_drain(2000);
      indirect_write(0, bucket, {14'b0, model_row[0][bucket][113:105], 1'b0, 104'b0});
      send(third_key, 1'b1, third);
      idle(spacing - 1);
      send(key, 1'b1, first);
      wait_drain(5000);
      expect_outcome(third, 1'b0, 1'b1, 1'b0, "learn into sub-table 0 way 0 of a bucket with a chain");
      send(key, 1'b0, first);
      send(other, 1'b0, second);
      send(third_key, 1'b0, third);
      wait_drain(5000);
      expect_outcome(first, 1'b1, 1'b0, 1'b0, "key learned behind a spill");
      expect_outcome(second, 1'b1, 1'b0, 1'b0, "key spilled earlier");
      expect_outcome(third, 1'b1, 1'b0, 1'b0, "key learned into sub-table 0 way 0 with a chain");
      wait_quiet("merged row");
      check_row(0, bucket, "merged row, spill first");
    end

    deleted_way_case();
    spill_behind_walks_case();
    learn_burst_case();

    // window full: walks of a long chain back to back
    base = fresh_base();
    fill_buckets(base, members);
    members = {};
    grow_chain(base, 24, members);
    wait_quiet("window set-up");
    write_ok(ADDR_CTRL, {28'b0, 1'b1, 1'b0, 1'b0, 1'b1});
    model_clear_counters();
    model_lookups = 0;
    most_used = 0;
    burst_done = 1'b0;
    fork
      begin
        for (int i = 0; i < 3 * WINDOW_DEPTH; i++) begin
          if (i % 3 == 0) begin
            send_quiet(members[$urandom_range(members.size() - 1, 0)], 1'b0);
          end else begin
            send_quiet(sibling_key(base, 1'b1), i % 3 == 2);
          end
        end
        burst_done = 1'b1;
      end
      begin
        while (!burst_done) begin
          read_ok(ADDR_STATUS, value);
          if (value[13:8] > most_used) begin
            most_used = value[13:8];
          end
        end
      end
    join
    $display("note: STATUS.window_used reached %0d", most_used);
    if (most_used != WINDOW_DEPTH) begin
      fail($sformatf("STATUS.window_used reached %0d during the walk burst, not WINDOW_DEPTH", most_used));
    end
    read_ok(ADDR_STATUS, value);
    $display("note: STATUS.window_used %0d during the walk burst, %0d requests unanswered at most", value[13:8],
             max_unanswered);
    if (value[13:8] > WINDOW_DEPTH) begin
      fail($sformatf("STATUS.window_used %0d above WINDOW_DEPTH", value[13:8]));
    end
    wait_drain(200000);
    wait_quiet("window full");
    read_ok(ADDR_CNT_WINDOW_STALLS, value);
    $display("note: CNT_WINDOW_STALLS %0d", value);
    if (value == 0) begin
      fail("the window reservation never held req_ready low during the walk burst");
    end
    if (max_unanswered < WINDOW_DEPTH - 4) begin
      fail($sformatf("at most %0d requests were unanswered; the window did not fill", max_unanswered));
    end
    check_counters("window");
    check_chain_free("window");
  endtask

  // Software deletes the key that the last placement wrote, and the next learn of the same buckets must find that
  // way free again. Each of the eight ways in turn is the only free one.
  task automatic deleted_way_case();
    key_t members [$];
    key_t base;
    key_t key;
    logic [11:0] index;
    logic [127:0] empty_row;
    bit in_main;
    int macro;
    int row;
    int id;
    for (int way = 0; way < 8; way++) begin
      base = fresh_base();
      fill_buckets(base, members);
      foreach (members[i]) begin
        if (model_find(members[i], index, in_main) && in_main && 2 * int'(index[10:9]) + int'(index[0]) == way) begin
          key = members[i];
          row = index[8:1];
        end
      end
      for (int round = 0; round < 2; round++) begin
        wait_quiet("deleted way");
        empty_row = '0;
        if (way == 0) begin
          empty_row[113:105] = model_row[0][row][113:105];
        end
        indirect_write(way, row, empty_row);
        key = sibling_key(base, 1'b1);
        send(key, 1'b1, id);
        wait_drain(2000);
        expect_outcome(id, 1'b0, 1'b1, 1'b0, $sformatf("learn into way %0d after its key was deleted", way));
        macro = 2 * int'(index_of(id)[10:9]) + int'(index_of(id)[0]);
        if (index_of(id)[11] || macro != way || int'(index_of(id)[8:1]) != row) begin
          fail($sformatf("learn after a delete from way %0d row %0d placed at %h", way, row, index_of(id)));
        end
      end
    end
  endtask

  // The first spill of a bucket is allocated behind n waiting walks, so that it takes window entry n, and a lookup
  // of the same bucket follows three cycles later, before the new head is written, and must walk. The window must
  // then empty.
  task automatic spill_behind_walks_case();
    key_t walk_base;
    key_t spill_base;
    key_t members [$];
    key_t chain [$];
    int ids [$];
    int id;
    walk_base = fresh_base();
    fill_buckets(walk_base, members);
    grow_chain(walk_base, 40, chain);
    for (int n = 0; n < WINDOW_DEPTH - 1; n++) begin
      spill_base = fresh_base();
      fill_buckets(spill_base, members);
      wait_quiet("spill behind walks");
      for (int i = 0; i < n; i++) begin
        send_quiet(sibling_key(walk_base, 1'b1), 1'b0);
      end
      ids = {};
      send(sibling_key(spill_base, 1'b1), 1'b1, id);
      ids.push_back(id);
      idle(2);
      send(sibling_key(spill_base, 1'b1), 1'b0, id);
      ids.push_back(id);
      wait_drain(100000);
      expect_outcome(ids[0], 1'b0, 1'b1, 1'b0, $sformatf("first spill of a bucket behind %0d walks", n));
      expect_outcome(ids[1], 1'b0, 1'b0, 1'b0, $sformatf("lookup of the spilled bucket behind %0d walks", n));
      wait_quiet("spill behind walks");
      check_idle($sformatf("spill behind %0d walks", n));
    end
  endtask

  // Learns of new keys back to back, so that placements queue for their write slots, then a lookup of each.
  task automatic learn_burst_case();
    key_t learned [$];
    key_t key;
    wait_quiet("learn burst");
    for (int i = 0; i < 200; i++) begin
      key = fresh_key_no_chain();
      learned.push_back(key);
      send_quiet(key, 1'b1);
    end
    lookup_all(learned);
    wait_quiet("learn burst");
    check_idle("learn burst");
  endtask

  // TEST: WALKER
  task automatic test_walker();
    key_t members [$];
    key_t chain_members [$];
    key_t base;
    key_t key;
    int ids [$];
    int id;
    logic [11:0] index;
    watchdog_ns = 400000.0;
    start_traffic();
    base = fresh_base();
    fill_buckets(base, members);
    grow_chain(base, 12, chain_members);

    // case 1: requests queued behind a learn that spills after its walk
    for (int spacing = 0; spacing < 3; spacing++) begin
      key = sibling_key(base, 1'b1);
      ids = {};
      send(key, 1'b1, id);
      ids.push_back(id);
      idle(spacing);
      send(key, 1'b0, id);
      ids.push_back(id);
      send(key, 1'b1, id);
      ids.push_back(id);
      send(key, 1'b0, id);
      ids.push_back(id);
      wait_drain(20000);
      expect_outcome(ids[0], 1'b0, 1'b1, 1'b0, "learn that walks and spills");
      index = index_of(ids[0]);
      for (int i = 1; i < 4; i++) begin
        expect_outcome(ids[i], 1'b1, 1'b0, 1'b0, "request queued behind a learn of its key");
        if (index_of(ids[i]) !== index) begin
          fail("queued request hits at another index than the learn");
        end
      end
    end

    // case 1 with the replay placed in the main table
    for (int spacing = 0; spacing < 3; spacing++) begin
      key = sibling_with_room(base);
      ids = {};
      send(key, 1'b1, id);
      ids.push_back(id);
      idle(spacing);
      for (int i = 0; i < 3; i++) begin
        send(key, i == 1, id);
        ids.push_back(id);
      end
      wait_drain(20000);
      expect_outcome(ids[0], 1'b0, 1'b1, 1'b0, "learn that walks and is placed in the main table");
      if (index_of(ids[0])[11]) begin
        fail("learn with room in its buckets spilled");
      end
      for (int i = 1; i < 4; i++) begin
        expect_outcome(ids[i], 1'b1, 1'b0, 1'b0, "request queued behind a learn placed in the main table");
      end
    end

    // a lookup queued behind a learn of its key and behind other walks, with the learn placed in the main table
    for (int others = 0; others <= 12; others++) begin
      send_quiet(sibling_key(base, 1'b1), 1'b0);
      key = sibling_with_room(base);
      ids = {};
      send(key, 1'b1, id);
      ids.push_back(id);
      for (int i = 0; i < others; i++) begin
        send_quiet(sibling_key(base, 1'b1), 1'b0);
      end
      send(key, 1'b0, id);
      ids.push_back(id);
      wait_drain(20000);
      expect_outcome(ids[0], 1'b0, 1'b1, 1'b0, "learn that walks ahead of other walks");
      expect_outcome(ids[1], 1'b1, 1'b0, 1'b0, $sformatf("lookup queued %0d walks behind a learn of its key", others));
      if (index_of(ids[1]) !== index_of(ids[0])) begin
        fail("queued lookup hits at another index than the learn");
      end
    end

    // case 4: main-table hits of a key while older requests of it wait for the walker
    overtakes = 0;
    key = sibling_with_room(base);
    send(key, 1'b1, id);
    ids = {id};
    for (int i = 0; i < 60; i++) begin
      send(key, 1'b0, id);
      ids.push_back(id);
    end
    wait_drain(20000);
    expect_outcome(ids[0], 1'b0, 1'b1, 1'b0, "learn ahead of a stream of lookups");
    for (int i = 1; i < ids.size(); i++) begin
      expect_outcome(ids[i], 1'b1, 1'b0, 1'b0, "lookup behind a walking learn");
    end
    $display("note: %0d main-table hits overtook older requests of their key", overtakes);
    if (overtakes == 0) begin
      fail("no main-table hit met an older request of its key waiting for the walker");
    end

    // lookups and learns of one key behind a walk that misses
    for (int round = 0; round < 4; round++) begin
      key = sibling_key(base, round[0]);
      ids = {};
      send(key, 1'b0, id);
      ids.push_back(id);
      idle(round);
      send(key, 1'b1, id);
      ids.push_back(id);
      send(key, 1'b0, id);
      ids.push_back(id);
      send(key, 1'b1, id);
      ids.push_back(id);
      wait_drain(20000);
      expect_outcome(ids[0], 1'b0, 1'b0, 1'b0, "lookup that walks and misses");
      expect_outcome(ids[1], 1'b0, 1'b1, 1'b0, "learn behind a walk of its key");
      expect_outcome(ids[2], 1'b1, 1'b0, 1'b0, "lookup behind that learn");
      expect_outcome(ids[3], 1'b1, 1'b0, 1'b0, "second learn behind that learn");
    end

    // lookups and learns of a chained key behind a walk that finds it
    for (int round = 0; round < 3; round++) begin
      key = chain_members[$urandom_range(chain_members.size() - 1, 0)];
      ids = {};
      for (int i = 0; i < 4; i++) begin
        send(key, i[0], id);
        ids.push_back(id);
      end
      wait_drain(20000);
      for (int i = 0; i < 4; i++) begin
        expect_outcome(ids[i], 1'b1, 1'b0, 1'b0, "request of a chained key");
      end
    end

    // mixed keys of one chain, back to back
    ids = {};
    for (int i = 0; i < 40; i++) begin
      case ($urandom_range(3, 0))
        0: send(chain_members[$urandom_range(chain_members.size() - 1, 0)], $urandom_range(1, 0), id);
        1: send(members[$urandom_range(members.size() - 1, 0)], $urandom_range(1, 0), id);
        2: send(sibling_key(base, $urandom_range(1, 0)), $urandom_range(1, 0), id);
        default: send(key, $urandom_range(1, 0), id);
      endcase
    end
    wait_drain(100000);
    walker_response_in_stream_case(base);
    seed_change_behind_walk_case();
    wait_quiet("walker");
    check_counters("walker");
    check_chain_free("walker");
    $display("note: %0d walker responses, %0d learns placed after a walk", walker_responses,
             walker_learn_placements);
  endtask

  // Seeds may be written while CTRL.enable is 0 with walks still in flight, so a request accepted after the write
  // can find its sub-table 0 bucket without a chain while an older request of its key still waits for the walker.
  // It must still wait behind that request. Request A of a key takes window entry n behind n walks, and the seeds
  // change during its walk. A lookup of the key is then accepted while A, a learn, walks, and in each cycle that can
  // meet A's replay, from 13 to 8 cycles before A's response. Last, A is a lookup that misses, and a lookup, a learn
  // and a lookup of the key follow during its walk, so that the walker takes requests whose chain head is not valid.
  task automatic seed_change_behind_walk_case();
    key_t long_base;
    key_t short_base;
    key_t members [$];
    int latency;
    watchdog_ns = watchdog_ns + 700000.0;
    long_base = fresh_base();
    fill_buckets(long_base, members);
    grow_chain(long_base, 90, members);
    short_base = fresh_base();
    fill_buckets(short_base, members);
    grow_chain(short_base, 1, members);
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      latency = 0;
      seed_change_trial(long_base, short_base, entry, -1, latency);
      for (int lead = 13; lead >= 8; lead--) begin
        seed_change_trial(long_base, short_base, entry, lead, latency);
      end
      seed_change_trial(long_base, short_base, entry, -2, latency);
    end
    set_ctrl(1'b0, 1'b0);
    wait_quiet("seed change behind a walk");
    table_clear();
    set_ctrl(1'b1, 1'b0);
  endtask

  // With lead at -1, A is a learn, the lookup is sent 20 cycles after the walks ahead of A are answered, and A's
  // latency is recorded. With lead at -2, A is a lookup and three requests follow at the same time. Otherwise the
  // lookup is accepted that many cycles before A's response, which must come at the recorded latency.
  task automatic seed_change_trial(input key_t long_base, input key_t short_base, input int entry, input int lead,
                                   inout int latency);
    key_t key;
    logic [127:0] old_seed;
    logic [127:0] new_seed;
    bit usable;
    int ahead [$];
    int ids [$];
    int first_id;
    int id;
    longint first_edge;
    longint last_edge;
    longint target;
    string what;
    if (lead == -2) begin
      what = $sformatf("requests after a seed change, during the walk of a lookup of their key in entry %0d", entry);
    end else if (lead < 0) begin
      what = $sformatf("lookup after a seed change, during the walk of a learn of its key in entry %0d", entry);
    end else begin
      what = $sformatf("lookup after a seed change, %0d cycles before the response of a learn of its key in entry %0d",
                       lead, entry);
    end
    wait_quiet("seed change behind a walk");

    // walks ahead, the first long enough to cover the seed write
    ahead = {};
    for (int i = 0; i < entry; i++) begin
      send((i == 0) ? sibling_key(long_base, 1'b0) : sibling_key(short_base, 1'b0), 1'b0, id);
      ahead.push_back(id);
    end
    key = sibling_key(long_base, 1'b0);
    send(key, lead != -2, first_id);
    first_edge = cycle;

    // new seed 0, leaving the key's new sub-table 0 bucket without a chain
    set_ctrl(1'b0, 1'b0);
    old_seed = model_seed[0];
    do begin
      new_seed = old_seed;
      new_seed[31:0] = $urandom();
      model_set_seed(0, new_seed);
      usable = !model_head_valid(key) && bucket_load(key, 0) < 2;
    end while (!usable);
    write_ok(ADDR_SEED, new_seed[31:0]);
    set_ctrl(1'b1, 1'b0);

    // requests of the same key
    if (lead < 0) begin
      foreach (ahead[i]) begin
        while (!result_outcome.exists(ahead[i])) begin
          @(negedge clk);
        end
      end
      idle(20);
    end else begin
      target = first_edge + latency - lead;
      if (cycle >= target) begin
        fail($sformatf("%s: the seed write ended after cycle %0d", what, target));
      end
      while (cycle < target - 1) begin
        @(negedge clk);
      end
    end
    ids = {};
    for (int i = 0; i < ((lead == -2) ? 3 : 1); i++) begin
      send(key, i == 1, id);
      ids.push_back(id);
    end
    last_edge = cycle;
    wait_drain(20000);

    // seed 0 back
    set_ctrl(1'b0, 1'b0);
    write_ok(ADDR_SEED, old_seed[31:0]);
    model_set_seed(0, old_seed);
    set_ctrl(1'b1, 1'b0);

    if (lead == -2) begin
      expect_outcome(first_id, 1'b0, 1'b0, 1'b0, "lookup that walks across a seed change");
      expect_outcome(ids[0], 1'b0, 1'b0, 1'b0, what);
      expect_outcome(ids[1], 1'b0, 1'b1, 1'b0, what);
      expect_outcome(ids[2], 1'b1, 1'b0, 1'b0, what);
      if (index_of(ids[2]) !== index_of(ids[1])) begin
        fail($sformatf("%s: hit at %h, the learn reported %h", what, index_of(ids[2]), index_of(ids[1])));
      end
    end else begin
      expect_outcome(first_id, 1'b0, 1'b1, 1'b0, "learn that walks across a seed change");
      expect_outcome(ids[0], 1'b1, 1'b0, 1'b0, what);
      if (index_of(ids[0]) !== index_of(first_id)) begin
        fail($sformatf("%s: hit at %h, the learn reported %h", what, index_of(ids[0]), index_of(first_id)));
      end
    end
    if (!result_latency.exists(first_id)) begin
      return;
    end
    if (lead < 0) begin
      if (first_edge + result_latency[first_id] - last_edge < 30) begin
        fail($sformatf("%s: accepted only %0d cycles before the walk's response", what,
                       first_edge + result_latency[first_id] - last_edge));
      end
      if (lead == -1) begin
        latency = int'(result_latency[first_id]);
      end
    end else if (result_latency[first_id] != latency || last_edge != target) begin
      fail($sformatf("%s: learn answered after %0d cycles, not %0d, or lookup accepted at %0d, not %0d", what,
                     result_latency[first_id], latency, last_edge, target));
    end
  endtask

  // A walker response that meets a stream of responses at full rate asks for a bubble after 3 cycles, which
  // reaches S6 about 6 edges later, so the stream delays it by a few cycles only.
  task automatic walker_response_in_stream_case(input key_t base);
    int alone;
    int steps;
    int id;
    int latency;
    int stream_length;
    stream_length = 150;
    walk_once(sibling_key(base, 1'b1), alone, steps);
    wait_quiet("walker response in a stream");
    send(sibling_key(base, 1'b1), 1'b0, id);
    for (int i = 0; i < stream_length; i++) begin
      send_quiet(fresh_key_no_chain(), 1'b0);
    end
    wait_drain(5000);
    latency = result_latency.exists(id) ? int'(result_latency[id]) : -1;
    $display("note: walk of %0d entries answered in %0d cycles alone and %0d in a stream", steps, alone, latency);
    if (alone < 0 || latency < 0 || latency > alone + 16) begin
      fail($sformatf("walker response in a stream of %0d lookups after %0d cycles, %0d alone", stream_length,
                     latency, alone));
    end
    if (alone + 20 > stream_length) begin
      fail("walker response in a stream: the stream ended too soon to hold it back");
    end
  endtask

  // TEST: APB
  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] expected;
    logic [127:0] data;
    logic [127:0] saved;
    bit slverr;
    bit completed;
    key_t key;
    key_t members [$];
    int id;
    int row;
    logic [11:0] address;
    logic [11:0] unmapped [10] = '{12'h008, 12'h00c, 12'h050, 12'h07c, 12'h09c, 12'h0fc, 12'h118, 12'h17c, 12'h188,
                                   12'hffc};
    watchdog_ns = 800000.0;
    power_on();

    // reset values
    expect_read(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL reset value");
    expect_read(ADDR_STATUS, 32'h0100_0009, 32'hffff_ffff, "STATUS after the power-on clear");
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 4; i++) begin
        expect_read(ADDR_SEED + 12'(16 * t + 4 * i), reset_seed(t)[32 * i +: 32], 32'hffff_ffff,
                    "seed reset value");
      end
    end
    for (int i = 0; i < 7; i++) begin
      expect_read(ADDR_CNT_LOOKUPS + 12'(4 * i), 32'h0, 32'hffff_ffff, "counter reset value");
    end
    expect_read(ADDR_ENTRY_SEL, 32'h0, 32'hffff_ffff, "ENTRY_SEL reset value");
    for (int i = 0; i < 4; i++) begin
      expect_read(ADDR_ENTRY_DATA + 12'(4 * i), 32'h0, 32'hffff_ffff, "ENTRY_DATA reset value");
    end
    expect_read(ADDR_ENTRY_CMD, 32'h0, 32'hffff_ffff, "ENTRY_CMD reset value");
    expect_read(ADDR_BIST_CTRL, 32'h0, 32'hffff_ffff, "BIST_CTRL reads 0");
    expect_read(ADDR_BIST_STATUS, 32'h0, 32'hffff_ffff, "BIST_STATUS reset value");

    // access types and unused bits
    write_ok(ADDR_CTRL, 32'hffff_fff0);
    expect_read(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL unused bits");
    write_ok(ADDR_ENTRY_SEL, 32'hffff_ffff);
    expect_read(ADDR_ENTRY_SEL, 32'h0000_ff0f, 32'hffff_ffff, "ENTRY_SEL fields");
    write_ok(ADDR_ENTRY_SEL, 32'h0000_3405);
    expect_read(ADDR_ENTRY_SEL, 32'h0000_3405, 32'hffff_ffff, "ENTRY_SEL value");
    for (int i = 0; i < 4; i++) begin
      value = $urandom();
      write_ok(ADDR_ENTRY_DATA + 12'(4 * i), value);
      expect_read(ADDR_ENTRY_DATA + 12'(4 * i), value, 32'hffff_ffff, "ENTRY_DATA value");
    end
    for (int i = 3; i >= 0; i--) begin
      data[32 * i +: 32] = $urandom();
      write_ok(ADDR_ENTRY_DATA + 12'(4 * i), data[32 * i +: 32]);
    end
    for (int i = 0; i < 4; i++) begin
      expect_read(ADDR_ENTRY_DATA + 12'(4 * i), data[32 * i +: 32], 32'hffff_ffff,
                  "ENTRY_DATA written from word 3 down");
    end
    write_ok(ADDR_BIST_CTRL, 32'h0);
    expect_read(ADDR_BIST_STATUS, 32'h0, 32'hffff_ffff, "BIST_STATUS after a write of 0 to BIST_CTRL");

    // error cases
    foreach (unmapped[i]) begin
      address = unmapped[i];
      apb_read(address, value, slverr);
      if (!slverr || value !== '0) begin
        fail($sformatf("read of unmapped %h: pslverr %b data %h", address, slverr, value));
      end
      write_refused(address, 32'hffff_ffff);
    end
    write_refused(ADDR_STATUS, 32'hffff_ffff);
    for (int i = 0; i < 7; i++) begin
      write_refused(ADDR_CNT_LOOKUPS + 12'(4 * i), 32'h1234);
    end
    write_refused(ADDR_BIST_STATUS, 32'h1);
    write_refused(ADDR_ENTRY_CMD, 32'h0);
    write_refused(ADDR_ENTRY_CMD, 32'h3);
    write_ok(ADDR_ENTRY_SEL, 32'h0000_0009);
    write_refused(ADDR_ENTRY_CMD, 32'h1);
    expect_read(ADDR_ENTRY_CMD, 32'h2, 32'h3, "ENTRY_CMD error after a macro above 8");
    write_ok(ADDR_ENTRY_SEL, 32'h0000_0000);
    write_ok(ADDR_ENTRY_CMD, 32'h1);
    wait_entry_done("command after an error");
    expect_read(ADDR_ENTRY_CMD, 32'h0, 32'h3, "ENTRY_CMD error cleared by the next command");
    expect_read(ADDR_STATUS, 32'h0100_0009, 32'hffff_ffff, "STATUS after the error cases");
    expect_read(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL after the error cases");

    // seeds and the enable rule
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 4; i++) begin
        value = $urandom();
        write_ok(ADDR_SEED + 12'(16 * t + 4 * i), value);
        expect_read(ADDR_SEED + 12'(16 * t + 4 * i), value, 32'hffff_ffff, "seed write with enable 0");
        model_seed[t][32 * i +: 32] = value;
      end
      model_set_seed(t, model_seed[t]);
    end
    prepare_kernels();
    set_ctrl(1'b1, 1'b0);
    write_refused(ADDR_SEED, 32'h5555_aaaa);
    expect_read(ADDR_SEED, model_seed[0][31:0], 32'hffff_ffff, "seed write with enable 1 ignored");
    key = fresh_key();
    send(key, 1'b1, id);
    wait_drain(1000);
    expect_outcome(id, 1'b0, 1'b1, 1'b0, "learn under written seeds");
    send(key, 1'b0, id);
    wait_drain(1000);
    expect_outcome(id, 1'b1, 1'b0, 1'b0, "lookup under written seeds");
    seed_placement_case();
    set_ctrl(1'b0, 1'b0);
    wait_quiet("seeds");
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 4; i++) begin
        write_ok(ADDR_SEED + 12'(16 * t + 4 * i), reset_seed(t)[32 * i +: 32]);
      end
      model_set_seed(t, reset_seed(t));
    end
    prepare_kernels();
    table_clear();
    check_chain_free("after clear");
    clear_every_row_case();

    // indirect access of every macro
    for (int macro = 0; macro < 9; macro++) begin
      row = $urandom_range(255, 0);
      data = {$urandom(), $urandom(), $urandom(), $urandom()};
      indirect_write(macro, row, data);
      check_row(macro, row, "indirect write then read");
      check_row(macro, (row + 1) % 256, "neighbouring row");
    end
    check_chain_free("chain row written by software");
    table_clear();

    // software entries take part in lookups, and the free list follows chain writes
    key = fresh_key_no_chain();
    indirect_write(3, bucket_of(key, 1), {23'b0, 1'b1, key});
    indirect_write(8, 0, {14'b0, 9'b0, 1'b1, random_key()});
    indirect_write(8, 2, {14'b0, 9'b0, 1'b1, random_key()});
    check_chain_free("two chain entries taken by software");
    set_ctrl(1'b1, 1'b0);
    send(key, 1'b0, id);
    wait_drain(1000);
    expect_outcome(id, 1'b1, 1'b0, 1'b0, "lookup of a key written by software");
    if (index_of(id) !== {1'b0, 2'b01, bucket_of(key, 1), 1'b1}) begin
      fail($sformatf("key written by software found at %h", index_of(id)));
    end
    key = fresh_key_no_chain();
    fill_buckets(key, members);
    send(sibling_key(key, 1'b1), 1'b1, id);
    wait_drain(1000);
    if (index_of(id) !== 12'h801) begin
      fail($sformatf("spill took %h, expected the lowest free entry 801", index_of(id)));
    end
    set_ctrl(1'b0, 1'b0);
    wait_quiet("free list");
    indirect_write(8, 0, '0);
    check_chain_free("chain entry freed by software");
    set_ctrl(1'b1, 1'b0);
    send(sibling_key(key, 1'b1), 1'b1, id);
    wait_drain(1000);
    if (index_of(id) !== 12'h800) begin
      fail($sformatf("spill took %h, expected the freed entry 800", index_of(id)));
    end
    send(sibling_key(key, 1'b1), 1'b1, id);
    wait_drain(1000);
    if (index_of(id) !== 12'h803) begin
      fail($sformatf("spill took %h, expected 803", index_of(id)));
    end

    // counters
    for (int i = 0; i < 200; i++) begin
      send_quiet($urandom_range(1, 0) ? members[$urandom_range(7, 0)] : fresh_key(), $urandom_range(3, 0) == 0);
    end
    wait_quiet("counters");
    check_idle("after traffic, enable 1");
    check_counters("counters");
    alias_error_case();
    write_ok(ADDR_CTRL, 32'h9);
    model_clear_counters();
    expect_read(ADDR_CTRL, 32'h1, 32'hffff_ffff, "CTRL after counter_clear");
    check_counters("counters after counter_clear");

    // pause holds acceptance; a clear in mid-traffic keeps the counters
    set_ctrl(1'b1, 1'b1);
    repeat (20) begin
      @(negedge clk);
    end
    fork
      send_quiet(fresh_key(), 1'b0);
      begin
        repeat (100) begin
          @(negedge clk);
        end
        send_abort = 1'b1;
        @(negedge clk);
        send_abort = 1'b0;
      end
    join
    set_ctrl(1'b1, 1'b0);
    wait_drain(1000);
    table_clear();
    check_counters("counters kept by a clear");
    check_chain_free("clear");

    // entry_busy refuses writes to the entry registers
    entry_busy_case();

    // R7: APB reset in each cycle of a command, then a transfer in the first cycle after it
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          apb_transfer(1'b0, ADDR_SEED + 12'h004, '0, value, slverr, completed);
          if (completed && !slverr && value !== RESET_SEED0[63:32]) begin
            fail($sformatf("read of SEED_0_1 interrupted by an APB reset returned %h", value));
          end
        end
        begin
          @(negedge apb_pclk);
          repeat (offset) begin
            @(negedge apb_pclk);
          end
          apb_presetn = 1'b0;
          repeat (APB_RESET_CYCLES) begin
            @(negedge apb_pclk);
          end
          apb_presetn = 1'b1;
        end
      join
      apb_read(ADDR_SEED + 12'h014, value, slverr);
      if (slverr || value !== RESET_SEED1[63:32]) begin
        fail($sformatf("first transfer after an APB reset at offset %0d: pslverr %b data %h, expected %h", offset,
                       slverr, value, RESET_SEED1[63:32]));
      end
    end

    // R7 with writes: the aborted write lands once or not at all
    for (int offset = 0; offset < 12; offset++) begin
      read_ok(ADDR_ENTRY_DATA, expected);
      value = $urandom();
      fork
        begin
          apb_transfer(1'b1, ADDR_ENTRY_DATA, value, data[31:0], slverr, completed);
        end
        begin
          @(negedge apb_pclk);
          repeat (offset) begin
            @(negedge apb_pclk);
          end
          apb_presetn = 1'b0;
          repeat (APB_RESET_CYCLES) begin
            @(negedge apb_pclk);
          end
          apb_presetn = 1'b1;
        end
      join
      apb_read(ADDR_ENTRY_DATA, data[31:0], slverr);
      if (slverr || (data[31:0] !== value && data[31:0] !== expected)) begin
        fail($sformatf("ENTRY_DATA0 after an aborted write at offset %0d: %h, expected %h or %h", offset,
                       data[31:0], value, expected));
      end
    end

    // R8: indirect write in the first cycle after a core reset
    core_reset(CORE_RESET_CYCLES);
    saved = {32'($urandom()), 64'b0, 32'($urandom())};
    row = $urandom_range(255, 0);
    do begin
      apb_write(ADDR_ENTRY_SEL, {16'b0, 8'(row), 8'd5}, slverr);
    end while (slverr);
    write_ok(ADDR_ENTRY_DATA, saved[31:0]);
    write_ok(ADDR_ENTRY_DATA + 12'hc, saved[127:96]);
    read_ok(ADDR_STATUS, value);
    write_ok(ADDR_ENTRY_CMD, 32'd2);
    if (value[STATUS_INIT_DONE]) begin
      fail("the indirect write after a core reset came after the clear; the case was not exercised");
    end
    wait_entry_done("indirect write during the clear");
    wait_init("clear after the core reset");
    model_write_row(5, row, saved);
    check_row(5, row, "indirect write during the clear after a core reset");
    check_chain_free("after core reset");

    idle_in_stream_case();
    idle_s0_case();
    slow_core_case();
    access_in_core_reset_case();
  endtask

  // A clear must reach all 256 rows. One macro in turn gets row 0 and the first row of each upper half, quarter and
  // so on down to the last two rows, where a row counter that stops early or skips a bit would leave one behind.
  task automatic clear_every_row_case();
    int rows [9] = '{0, 128, 192, 224, 240, 248, 252, 254, 255};
    foreach (rows[i]) begin
      indirect_write(i, rows[i], {14'b0, 8'(rows[i]), 1'b1, 1'b1, random_key()});
    end
    table_clear();
    foreach (rows[i]) begin
      check_row(i, rows[i], "row after a clear");
    end
    check_chain_free("after a clear of written rows");
  endtask

  // Random seeds, then their complements, so that every seed bit takes part once with the value 1. Learns spread
  // over all four sub-tables, and each placement's index is checked against the reference hash.
  task automatic seed_placement_case();
    logic [127:0] seeds [4];
    key_t learned [$];
    key_t key;
    int entries;
    for (int t = 0; t < 4; t++) begin
      seeds[t] = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    for (int round = 0; round < 2; round++) begin
      set_ctrl(1'b0, 1'b0);
      wait_quiet("seed change");
      for (int t = 0; t < 4; t++) begin
        model_set_seed(t, (round == 0) ? seeds[t] : ~seeds[t]);
      end
      for (int word = 0; word < 16; word++) begin
        write_ok(ADDR_SEED + 12'(4 * word), model_seed[word / 4][32 * (word % 4) +: 32]);
      end
      for (int word = 0; word < 16; word++) begin
        expect_read(ADDR_SEED + 12'(4 * word), model_seed[word / 4][32 * (word % 4) +: 32], 32'hffff_ffff,
                    "seed read back after all sixteen writes");
      end
      prepare_kernels();
      table_clear();
      set_ctrl(1'b1, 1'b0);
      learned = {};
      for (int i = 0; i < 700; i++) begin
        key = fresh_key();
        learned.push_back(key);
        send_quiet(key, 1'b1);
      end
      lookup_all(learned);
      wait_drain(100000);
      for (int t = 0; t < 4; t++) begin
        entries = 0;
        for (int b = 0; b < 256; b++) begin
          entries += int'(model_row[2 * t][b][104]) + int'(model_row[2 * t + 1][b][104]);
        end
        if (entries < 20) begin
          fail($sformatf("only %0d learns placed in sub-table %0d under written seeds", entries, t));
        end
      end
    end
  endtask

  // Lookups accepted exactly every LATENCY cycles keep one request in flight at all times, since each enters S0 in
  // the cycle after the previous response. STATUS.idle must read 0 throughout.
  task automatic idle_in_stream_case();
    logic [31:0] status;
    longint last_edge;
    bit stop;
    int reads;
    int id;
    set_ctrl(1'b1, 1'b0);
    wait_quiet("idle stream set-up");
    stop = 1'b0;
    reads = 0;
    fork
      begin
        last_edge = -1;
        for (int i = 0; i < 500; i++) begin
          send(fresh_key_no_chain(), 1'b0, id);
          if (last_edge >= 0 && cycle - last_edge != LATENCY) begin
            fail($sformatf("stream request accepted %0d cycles after the previous one, not %0d", cycle - last_edge,
                           LATENCY));
          end
          last_edge = cycle;
          idle(LATENCY - 1);
        end
        stop = 1'b1;
      end
      begin
        repeat (20) begin
          @(negedge clk);
        end
        // A random gap before each read, or the reads keep one phase against the stream.
        while (!stop) begin
          repeat ($urandom_range(LATENCY - 1, 0)) begin
            @(negedge clk);
          end
          read_ok(ADDR_STATUS, status);
          if (!stop && status[STATUS_IDLE] !== 1'b0) begin
            fail($sformatf("STATUS %h reads idle while a request is in flight", status));
          end
          reads++;
        end
      end
    join
    wait_drain(1000);
    if (reads < 50) begin
      fail($sformatf("only %0d STATUS reads during the stream", reads));
    end
  endtask

  // Revisions A and B have no counter alias at 0x0c0 to 0x0d8, so both reads and writes there are errors, and
  // the counters keep their values.
  task automatic alias_error_case();
    logic [31:0] kept [7];
    logic [31:0] value;
    logic [11:0] address;
    bit slverr;
    for (int i = 0; i < 7; i++) begin
      read_ok(ADDR_CNT_LOOKUPS + 12'(4 * i), kept[i]);
    end
    if (kept[0] == 0 || kept[1] == 0 || kept[2] == 0) begin
      fail("alias case: counters still 0, so a cleared counter would not show");
    end
    for (int i = 0; i < 7; i++) begin
      address = ADDR_CNT_ALIAS + 12'(4 * i);
      apb_read(address, value, slverr);
      if (!slverr || value !== '0) begin
        fail($sformatf("read of alias %h on the released map: pslverr %b data %h", address, slverr, value));
      end
      write_refused(address, 32'h0);
      write_refused(address, 32'hffff_ffff);
    end
    for (int i = 0; i < 7; i++) begin
      expect_read(ADDR_CNT_LOOKUPS + 12'(4 * i), kept[i], 32'hffff_ffff, "counter after alias accesses");
    end
    check_counters("counters after alias accesses");
  endtask

  // In a stream with one request in flight, each new request is in S0 alone for one cycle, while S1 to S6 are
  // empty. Every round moves the stream by one core cycle against apb_pclk, so over the rounds the STATUS read
  // samples each cycle of the stream, whatever the ratio of the clocks.
  task automatic idle_s0_case();
    logic [31:0] status;
    longint first_edge;
    longint last_edge;
    longint read_issue;
    longint read_done;
    int id;
    int stream_length;
    stream_length = 16;
    set_ctrl(1'b1, 1'b0);
    wait_quiet("S0 stream set-up");
    for (int shift = 0; shift < 3 * LATENCY; shift++) begin
      @(negedge apb_pclk);
      fork
        begin
          repeat (shift) begin
            @(negedge clk);
          end
          first_edge = -1;
          last_edge = -1;
          for (int i = 0; i < stream_length; i++) begin
            send(fresh_key_no_chain(), 1'b0, id);
            if (last_edge >= 0 && cycle - last_edge != LATENCY) begin
              fail($sformatf("S0 stream request accepted %0d cycles after the previous one, not %0d",
                             cycle - last_edge, LATENCY));
            end
            if (first_edge < 0) begin
              first_edge = cycle;
            end
            last_edge = cycle;
            idle(LATENCY - 1);
          end
        end
        begin
          repeat (10) begin
            @(negedge apb_pclk);
          end
          read_issue = cycle;
          read_ok(ADDR_STATUS, status);
          read_done = cycle;
        end
      join
      if (read_issue < first_edge + LATENCY || read_done > last_edge) begin
        fail($sformatf("S0 stream round %0d: the STATUS read (%0d to %0d) is not inside the stream (%0d to %0d)",
                       shift, read_issue, read_done, first_edge, last_edge));
      end else if (status[STATUS_IDLE] !== 1'b0) begin
        fail($sformatf("S0 stream round %0d: STATUS %h reads idle while a request is in flight", shift, status));
      end
      wait_drain(1000);
    end
  endtask

  // The register handshake must not rely on the core clock being faster than apb_pclk, so these accesses run with
  // the core clock slowed to 3 ns.
  task automatic slow_core_case();
    logic [31:0] words [4];
    logic [31:0] control;
    logic [31:0] other;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    bit slverr;
    bit completed;
    read_ok(ADDR_CTRL, control);
    @(negedge clk);
    clk_period_ns = 3.0;
    repeat (8) begin
      @(negedge clk);
    end

    // each read returns its own data
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++) begin
        words[i] = $urandom();
        write_ok(ADDR_ENTRY_DATA + 12'(4 * i), words[i]);
      end
      for (int i = 0; i < 4; i++) begin
        expect_read(ADDR_ENTRY_DATA + 12'(4 * i), words[i], 32'hffff_ffff, "ENTRY_DATA with a slow core clock");
        expect_read(ADDR_SEED + 12'(4 * i), model_seed[0][32 * i +: 32], 32'hffff_ffff, "seed with a slow core clock");
      end
    end

    // an APB reset in the first cycles of a write: the command lands at its own address or nowhere
    for (int offset = 0; offset < 4; offset++) begin
      other = $urandom();
      write_ok(ADDR_ENTRY_DATA + 12'h4, other);
      read_ok(ADDR_ENTRY_DATA, previous);
      written = {28'($urandom()), 4'b0011};
      fork
        apb_transfer(1'b1, ADDR_ENTRY_DATA, written, value, slverr, completed);
        begin
          @(negedge apb_pclk);
          repeat (offset) begin
            @(negedge apb_pclk);
          end
          apb_presetn = 1'b0;
          repeat (APB_RESET_CYCLES) begin
            @(negedge apb_pclk);
          end
          apb_presetn = 1'b1;
        end
      join
      expect_read(ADDR_CTRL, control, 32'hffff_ffff, $sformatf("CTRL after a write aborted at offset %0d", offset));
      expect_read(ADDR_ENTRY_DATA + 12'h4, other, 32'hffff_ffff,
                  $sformatf("ENTRY_DATA1 after a write aborted at offset %0d", offset));
      read_ok(ADDR_ENTRY_DATA, value);
      if (value !== written && value !== previous) begin
        fail($sformatf("ENTRY_DATA0 %h after a write of %h aborted at offset %0d, expected it or %h", value, written,
                       offset, previous));
      end
    end
    @(negedge clk);
    clk_period_ns = period_ns;
    repeat (8) begin
      @(negedge clk);
    end
  endtask

  // While the core is held in reset, every transfer ends with apb_pslverr within the transfer limit.
  task automatic access_in_core_reset_case();
    logic [31:0] value;
    bit slverr;
    bit completed;
    fork
      core_reset(600);
      begin
        repeat (CORE_RESET_CYCLES + 20) begin
          @(negedge clk);
        end
        for (int i = 0; i < 4; i++) begin
          apb_transfer(i[0], i[1] ? ADDR_SEED : ADDR_CTRL, 32'h3, value, slverr, completed);
          if (!completed || !slverr) begin
            fail($sformatf("APB %s during a core reset: completed %b pslverr %b", i[0] ? "write" : "read", completed,
                           slverr));
          end
        end
      end
    join
    wait_init("clear after a long core reset");
    expect_read(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL after accesses during a core reset");
    expect_read(ADDR_SEED, RESET_SEED0[31:0], 32'hffff_ffff, "SEED_0_0 after accesses during a core reset");
  endtask

  // ENTRY_SEL, ENTRY_DATA and ENTRY_CMD refuse writes while a command waits for walks to end.
  task automatic entry_busy_case();
    key_t base;
    key_t chain [$];
    logic [31:0] value;
    logic [31:0] status;
    logic [127:0] expected;
    bit slverr;
    bit seen_busy;
    base = fresh_base();
    fill_buckets(base, chain);
    chain = {};
    grow_chain(base, 30, chain);
    write_ok(ADDR_ENTRY_SEL, 32'h0000_0108);
    seen_busy = 1'b0;
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          send_quiet(sibling_key(base, 1'b1), 1'b0);
        end
      end
      begin
        repeat (20) begin
          @(negedge clk);
        end
        write_ok(ADDR_ENTRY_CMD, 32'd1);
        read_ok(ADDR_STATUS, status);
        if (status[STATUS_ENTRY_BUSY]) begin
          seen_busy = 1'b1;
          apb_write(ADDR_ENTRY_SEL, 32'h0000_0203, slverr);
          if (!slverr) begin
            fail("ENTRY_SEL write while entry_busy ended without apb_pslverr");
          end
          apb_write(ADDR_ENTRY_DATA, 32'h1234_5678, slverr);
          if (!slverr) begin
            fail("ENTRY_DATA0 write while entry_busy ended without apb_pslverr");
          end
          apb_write(ADDR_ENTRY_CMD, 32'd2, slverr);
          if (!slverr) begin
            fail("ENTRY_CMD write while entry_busy ended without apb_pslverr");
          end
        end
        send_abort = 1'b1;
      end
    join
    send_abort = 1'b0;
    wait_entry_done("command behind walks");
    expected = model_row[8][1];
    for (int i = 0; i < 4; i++) begin
      expect_read(ADDR_ENTRY_DATA + 12'(4 * i), expected[32 * i +: 32], 32'hffff_ffff, "row read behind walks");
    end
    expect_read(ADDR_ENTRY_SEL, 32'h0000_0108, 32'hffff_ffff, "ENTRY_SEL kept while busy");
    if (!seen_busy) begin
      fail("STATUS.entry_busy not seen while a command waited for walks");
    end
    wait_drain(100000);
  endtask

  // TEST: BIST
  task automatic bist_start_apb(output bit slverr);
    apb_write(ADDR_BIST_CTRL, 32'h1, slverr);
  endtask

  task automatic bist_wait(input string what, output logic [31:0] status, output int cycles);
    longint start;
    bit slverr;
    start = cycle;
    do begin
      apb_read(ADDR_BIST_STATUS, status, slverr);
      if (cycle - start > 2 * BIST_LIMIT_CYCLES) begin
        fail($sformatf("%s: BIST not done after %0d cycles", what, cycle - start));
        break;
      end
    end while (slverr || !status[0]);
    cycles = int'(cycle - start);
  endtask

  task automatic bist_expect(input logic [8:0] failing, input string what);
    logic [31:0] status;
    logic [11:0] tap_status;
    int cycles;
    bist_wait(what, status, cycles);
    if (status[1] !== 1'b0 || status[24:16] !== failing || status[2] !== (failing == '0)) begin
      fail($sformatf("%s: BIST_STATUS %h, expected done with fail bits %b", what, status, failing));
    end
    tap_bist_status(tap_status);
    if (tap_status !== {failing, 1'b0, 1'b1, 1'b0}) begin
      fail($sformatf("%s: BIST_CTRL capture %b, expected fail %b, done", what, tap_status, failing));
    end
    model_clear_table();
  endtask

  task automatic expect_empty_table(input key_t keys [$], input string what);
    int ids [$];
    int id;
    foreach (keys[i]) begin
      send(keys[i], 1'b0, id);
      ids.push_back(id);
    end
    wait_drain(20000);
    foreach (ids[i]) begin
      expect_outcome(ids[i], 1'b0, 1'b0, 1'b0, what);
    end
    check_chain_free(what);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [23:0] scan;
    logic [11:0] tap_status;
    key_t keys [$];
    key_t members [$];
    key_t base;
    bit slverr;
    bit stop;
    int cycles;
    int worst;
    watchdog_ns = 400000.0;
    measure_chains();
    power_on();

    // APB start and pass
    bist_start_apb(slverr);
    if (slverr) begin
      fail("BIST start with enable 0 refused");
    end
    bist_wait("APB start", status, cycles);
    worst = cycles;
    if (status !== 32'h0000_0005) begin
      fail($sformatf("BIST_STATUS %h after a passing run, expected 5", status));
    end
    tap_bist_status(tap_status);
    if (tap_status !== 12'b000000000_0_1_0) begin
      fail($sformatf("BIST_CTRL capture %b after a passing run", tap_status));
    end

    // TAP start and pass
    tap_bist_start();
    bist_wait("TAP start", status, cycles);
    if (cycles > worst) begin
      worst = cycles;
    end
    if (status !== 32'h0000_0005) begin
      fail($sformatf("BIST_STATUS %h after a TAP start", status));
    end
    $display("FIGURE bist_cycles %0d", worst);
    if (worst > BIST_LIMIT_CYCLES) begin
      fail($sformatf("BIST took %0d cycles, above %0d", worst, BIST_LIMIT_CYCLES));
    end

    // refused while enabled, and while running
    set_ctrl(1'b1, 1'b0);
    bist_start_apb(slverr);
    if (!slverr) begin
      fail("BIST start with enable 1 and no request hold ended without apb_pslverr");
    end
    tap_bist_start();
    repeat (200) begin
      @(negedge clk);
    end
    read_ok(ADDR_BIST_STATUS, status);
    if (status[1] || !status[0]) begin
      fail($sformatf("BIST started through the TAP with enable 1: BIST_STATUS %h", status));
    end

    // mid-traffic, enable cleared then BIST
    base = fresh_key_no_chain();
    fill_buckets(base, members);
    grow_chain(base, 20, members);
    keys = members;
    stop = 1'b0;
    fork
      begin
        while (!stop) begin
          send_quiet($urandom_range(1, 0) ? sibling_key(base, 1'b1) : fresh_key(), $urandom_range(1, 0));
        end
      end
      begin
        repeat (300) begin
          @(negedge clk);
        end
        write_ok(ADDR_CTRL, 32'h0);
        enabled = 1'b0;
        ready_must_be_low = 1'b1;
        bist_start_apb(slverr);
        if (slverr) begin
          fail("BIST start after enable cleared in mid-traffic refused");
        end
        stop = 1'b1;
        send_abort = 1'b1;
      end
    join
    send_abort = 1'b0;
    wait_drain(100000);
    bist_expect('0, "BIST in mid-traffic");
    set_ctrl(1'b1, 1'b0);
    expect_empty_table(keys, "table after BIST in mid-traffic");

    // mid-traffic with the request hold
    grow_chain(base, 20, keys);
    stop = 1'b0;
    fork
      begin
        while (!stop) begin
          send_quiet($urandom_range(1, 0) ? sibling_key(base, 1'b1) : fresh_key(), $urandom_range(1, 0));
        end
      end
      begin
        repeat (200) begin
          @(negedge clk);
        end
        tap_scan_ctrl(1'b1, 1'b0, scan);
        repeat (60) begin
          @(negedge clk);
        end
        ready_must_be_low = 1'b1;
        bist_start_apb(slverr);
        if (slverr) begin
          fail("BIST start with the request hold set refused");
        end
        stop = 1'b1;
        send_abort = 1'b1;
      end
    join
    send_abort = 1'b0;
    wait_drain(100000);
    bist_expect('0, "BIST with the request hold");
    tap_scan_ctrl(1'b0, 1'b0, scan);
    ready_must_be_low = 1'b0;
    expect_empty_table(keys, "table after BIST with the request hold");

    // during a clear, and a second start while running
    set_ctrl(1'b0, 1'b0);
    wait_quiet("BIST during a clear");
    write_ok(ADDR_CTRL, 32'h4);
    bist_start_apb(slverr);
    if (slverr) begin
      fail("BIST start during a clear refused");
    end
    read_ok(ADDR_CTRL, status);
    bist_start_apb(slverr);
    if (!slverr) begin
      fail("BIST start while BIST is pending or running ended without apb_pslverr");
    end
    bist_expect('0, "BIST during a clear");

    // during the clear after a core reset
    core_reset(CORE_RESET_CYCLES);
    do begin
      bist_start_apb(slverr);
    end while (slverr);
    read_ok(ADDR_STATUS, status);
    bist_expect('0, "BIST during the clear after a core reset");

    // core reset in mid-BIST
    bist_start_apb(slverr);
    repeat (2000) begin
      @(negedge clk);
    end
    read_ok(ADDR_BIST_STATUS, status);
    if (status[1] !== 1'b1) begin
      fail($sformatf("BIST not running 2000 cycles after its start: BIST_STATUS %h", status));
    end
    core_reset(CORE_RESET_CYCLES);
    wait_init("clear after a reset in mid-BIST");
    expect_read(ADDR_BIST_STATUS, 32'h0, 32'hffff_ffff, "BIST_STATUS after a reset in mid-BIST");
    repeat (6000) begin
      @(negedge clk);
    end
    expect_read(ADDR_BIST_STATUS, 32'h0, 32'hffff_ffff, "BIST_STATUS long after a reset in mid-BIST");
    set_ctrl(1'b1, 1'b0);
    keys = {};
    for (int i = 0; i < 64; i++) begin
      keys.push_back(fresh_key());
      send_quiet(keys[i], 1'b1);
    end
    lookup_all(keys);
    wait_drain(2000);
    set_ctrl(1'b0, 1'b0);
    wait_quiet("BIST after a reset in mid-BIST");
    bist_start_apb(slverr);
    bist_expect('0, "BIST after a reset in mid-BIST");
    wait_quiet("BIST end");
    check_counters("BIST end");

    // test_mode and scan_en high with the clocks running
    scan_enable_case();
  endtask

  // SCAN SHIFT
  // Every clock runs at 10 ns and rises together. scan_out is read and scan_in driven 4 ns after each rising edge,
  // so the falling-edge flops at the head of a chain take the new bit half a cycle later.
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int MAX_CHAIN_DELAY = 1024;
  localparam int PROBE_CYCLES = MAX_CHAIN_DELAY + 128;

  int chain_delay [SCAN_CHAINS];
  bit chain_inverted [SCAN_CHAINS];
  bit chains_found = 1'b0;

  task automatic shift_begin();
    shift_level = 1'b0;
    shift_clocks = 1'b1;
    wait (parked_clocks == 3);
  endtask

  task automatic shift_rise();
    shift_level = 1'b1;
    -> shift_tick;
    #(SHIFT_PERIOD_NS * 0.4);
  endtask

  task automatic shift_fall();
    #(SHIFT_PERIOD_NS * 0.1);
    shift_level = 1'b0;
    -> shift_tick;
    #(SHIFT_PERIOD_NS * 0.5);
  endtask

  task automatic shift_end();
    shift_clocks = 1'b0;
    -> shift_tick;
    wait (parked_clocks == 0);
  endtask

  // Random bits through every chain before power-on, when the flops hold nothing yet. A chain shows as a fixed
  // delay and inversion from scan_in to scan_out. The chains are stitched into the final netlist only, so the RTL
  // and the synthesized netlist show none, and their flops keep their state while scan_en is high.
  task automatic measure_chains();
    logic [23:0] sent [$];
    logic [23:0] seen [$];
    bit inverted;
    bit match;
    int found;
    int shortest;
    int longest;
    test_mode = 1'b1;
    scan_en = 1'b1;
    shift_begin();
    for (int k = 0; k < PROBE_CYCLES; k++) begin
      if (k > 0) begin
        shift_rise();
      end
      seen.push_back(scan_out);
      scan_in = 24'($urandom());
      sent.push_back(scan_in);
      shift_fall();
    end
    scan_en = 1'b0;
    scan_in = '0;
    shift_end();
    test_mode = 1'b0;

    found = 0;
    shortest = MAX_CHAIN_DELAY;
    longest = 0;
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      chain_delay[i] = 0;
      for (int delay = 1; delay <= MAX_CHAIN_DELAY && chain_delay[i] == 0; delay++) begin
        inverted = seen[delay + 8][i] ^ sent[8][i];
        match = 1'b1;
        for (int k = 8; k + delay < PROBE_CYCLES && match; k++) begin
          if ((seen[k + delay][i] ^ sent[k][i]) !== inverted) begin
            match = 1'b0;
          end
        end
        if (match) begin
          chain_delay[i] = delay;
          chain_inverted[i] = inverted;
        end
      end
      if (chain_delay[i] > 0) begin
        found++;
        shortest = chain_delay[i] < shortest ? chain_delay[i] : shortest;
        longest = chain_delay[i] > longest ? chain_delay[i] : longest;
      end
    end
    chains_found = found > 0;
    if (found == 0) begin
      $display("note: no scan chain at the ports");
    end else if (found < SCAN_CHAINS) begin
      fail($sformatf("only %0d of %0d scan chains shift", found, SCAN_CHAINS));
    end else begin
      $display("note: %0d scan chains shift with delays of %0d to %0d cycles", found, shortest, longest);
      if (longest > shortest + 1) begin
        fail($sformatf("scan chain delays from %0d to %0d cycles differ by more than one", shortest, longest));
      end
    end
  endtask

  // A full turn of every chain, each fed from its own scan_out, leaves every flop as it was. Chains shorter than
  // the longest take their bits back that many cycles late. scan_en falls after the last rising edge, so the
  // falling-edge flops then load from the TAP as in functional operation.
  task automatic rotate_chains();
    logic [23:0] seen [$];
    int longest;
    int lag;
    longest = 0;
    foreach (chain_delay[i]) begin
      longest = chain_delay[i] > longest ? chain_delay[i] : longest;
    end
    shift_begin();
    scan_en = 1'b1;
    for (int k = 0; k < longest; k++) begin
      if (k > 0) begin
        shift_rise();
      end
      seen.push_back(scan_out);
      for (int i = 0; i < SCAN_CHAINS; i++) begin
        lag = longest - chain_delay[i];
        scan_in[i] = (k >= lag) ? seen[k - lag][i] ^ chain_inverted[i] : 1'b0;
      end
      shift_fall();
    end
    shift_rise();
    scan_en = 1'b0;
    scan_in = '0;
    shift_fall();
    shift_end();
  endtask

  // With scan_en high no macro is enabled. Where chains exist they are turned once, so the design comes back as it
  // was and only a macro write could change the table. Where none exist, a BIST run is started under scan_en:
  // with no macro enabled none of its reads is compared, so no fail bit rises, and neither its writes nor its
  // closing clear reach the table.
  task automatic scan_enable_case();
    logic [31:0] status;
    logic [23:0] scan;
    logic [11:0] tap_status;
    key_t keys [$];
    key_t members [$];
    key_t base;
    int cycles;
    int longest;
    int shortest;

    tap_scan_ctrl(1'b0, 1'b0, scan);
    if (chains_found) begin
      longest = 0;
      shortest = MAX_CHAIN_DELAY;
      foreach (chain_delay[i]) begin
        longest = chain_delay[i] > longest ? chain_delay[i] : longest;
        shortest = chain_delay[i] < shortest ? chain_delay[i] : shortest;
      end
      // lengths differ by one, and the two falling-edge flops at the head of chain 0 take half a cycle each
      if (longest > int'(scan[19:9]) || shortest + 2 < int'(scan[19:9])) begin
        fail($sformatf("scan chain delays of %0d to %0d cycles against a longest chain of %0d flops", shortest,
                       longest, scan[19:9]));
      end
    end

    // main entries and a chain
    set_ctrl(1'b1, 1'b0);
    keys = {};
    for (int i = 0; i < 128; i++) begin
      keys.push_back(fresh_key());
      send_quiet(keys[i], 1'b1);
    end
    base = fresh_key_no_chain();
    fill_buckets(base, members);
    grow_chain(base, 8, members);
    foreach (members[i]) begin
      keys.push_back(members[i]);
    end
    set_ctrl(1'b0, 1'b0);
    wait_quiet("scan_en");

    test_mode = 1'b1;
    if (chains_found) begin
      monitor_on = 1'b0;
      rotate_chains();
      monitor_on = 1'b1;
    end else begin
      @(negedge clk);
      scan_en = 1'b1;
      tap_scan_ctrl(1'b0, 1'b0, scan);
      if (scan[3:2] !== 2'b11) begin
        fail($sformatf("SCAN_CTRL capture %h with test_mode and scan_en high", scan));
      end
      tap_bist_start();
      bist_wait("BIST with scan_en high", status, cycles);
      if (status !== 32'h0000_0005) begin
        fail($sformatf("BIST_STATUS %h after a run with scan_en high, expected done with no fail bit", status));
      end
      tap_bist_status(tap_status);
      if (tap_status !== 12'b000000000_0_1_0) begin
        fail($sformatf("BIST_CTRL capture %b after a run with scan_en high", tap_status));
      end
      @(negedge clk);
      scan_en = 1'b0;
    end
    repeat (8) begin
      @(negedge clk);
    end
    test_mode = 1'b0;

    // table unchanged
    for (int t = 0; t < 4; t++) begin
      for (int w = 0; w < 2; w++) begin
        check_row(2 * t + w, int'(bucket_of(base, t)), "row after scan_en");
      end
    end
    for (int row = 0; row < 8; row++) begin
      check_row(8, row, "chain entry after scan_en");
    end
    set_ctrl(1'b1, 1'b0);
    lookup_all(keys);
    wait_quiet("scan_en end");
    check_counters("after scan_en");
    if (chains_found) begin
      check_chain_free("after scan_en");
    end else begin
      // the closing clear still resets the free list, which is held in flops
      read_ok(ADDR_STATUS, status);
      if (status[24:16] !== 9'd256) begin
        fail($sformatf("STATUS.chain_free %0d after a BIST run with scan_en high, expected 256", status[24:16]));
      end
    end
    set_ctrl(1'b0, 1'b0);
    table_clear();
    set_ctrl(1'b1, 1'b0);
    expect_empty_table(keys, "table cleared after scan_en");
  endtask

  // TEST: BIST WITH FAULTY MACROS
  // +ram_fault lists the planted faults as MACRO:CLASS:FIELDS, separated by commas (Protocol models, section
  // SRAM model). The macros named must fail and no other.
  task automatic test_bist_fault();
    string faults;
    string macro;
    logic [8:0] failing;
    logic [8:0] named;
    bit slverr;
    int start;
    watchdog_ns = 200000.0;
    failing = '0;
    if (!$value$plusargs("ram_fault=%s", faults)) begin
      fail("run needs +ram_fault=MACRO:CLASS:FIELDS,...");
    end
    start = 0;
    for (int i = 0; i <= faults.len(); i++) begin
      if (i == faults.len() || faults.getc(i) == ",") begin
        macro = "";
        for (int j = start; j < i && faults.getc(j) != ":"; j++) begin
          macro = {macro, string'(faults.getc(j))};
        end
        named = '0;
        for (int t = 0; t < 4; t++) begin
          for (int w = 0; w < 2; w++) begin
            if (macro == $sformatf("u_table%0d_way%0d", t, w)) begin
              named[2 * t + w] = 1'b1;
            end
          end
        end
        if (macro == "u_chain") begin
          named[8] = 1'b1;
        end
        if (named == '0) begin
          fail($sformatf("+ram_fault entry '%s' names no macro", faults.substr(start, i - 1)));
        end
        failing |= named;
        start = i + 1;
      end
    end
    $display("note: faults planted in macros %b", failing);
    power_on();
    bist_start_apb(slverr);
    bist_expect(failing, "BIST with faulty macros, APB start");
    tap_bist_start();
    bist_expect(failing, "BIST with faulty macros, TAP start");
  endtask

  // TEST: TAP
  // The core's copies of the SCAN_CTRL bits are cleared by the core reset and by nothing else, and load only on
  // an update event. A TAP reset clears the bits held in the TAP but keeps the request hold and the clock-gate
  // force in the core, and a core reset alone clears them even though the TAP still holds a 1. Either bit stops
  // acceptance. The force is set only with CTRL.pause at 1, as the Interface requires.
  task automatic scan_copy_reset_case();
    logic [31:0] status;
    logic [23:0] scan;
    string names [2] = '{"request hold", "clock-gate force"};
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      set_ctrl(1'b1, 1'b1);
      wait_quiet("SCAN_CTRL copy set-up");
      tap_scan_ctrl(bit_index == 0, bit_index == 1, scan);
      repeat (60) begin
        @(negedge clk);
      end
      set_ctrl(1'b1, 1'b0);
      ready_must_be_low = 1'b1;
      tap_reset();
      repeat (60) begin
        @(negedge clk);
      end
      read_ok(ADDR_STATUS, status);
      if (status[STATUS_ACCEPTING]) begin
        fail($sformatf("%s in the core cleared by a TAP reset", names[bit_index]));
      end
      ready_must_be_low = 1'b0;
      tap_scan_ctrl(1'b0, 1'b0, scan);
      repeat (60) begin
        @(negedge clk);
      end
      read_ok(ADDR_STATUS, status);
      if (!status[STATUS_ACCEPTING]) begin
        fail($sformatf("%s not cleared by a SCAN_CTRL update of 0", names[bit_index]));
      end

      set_ctrl(1'b1, 1'b1);
      tap_scan_ctrl(bit_index == 0, bit_index == 1, scan);
      core_reset(CORE_RESET_CYCLES);
      wait_init("core reset with the TAP holding SCAN_CTRL bits");
      set_ctrl(1'b1, 1'b0);
      repeat (60) begin
        @(negedge clk);
      end
      read_ok(ADDR_STATUS, status);
      if (!status[STATUS_ACCEPTING]) begin
        fail($sformatf("%s back after a core reset alone, with no update event", names[bit_index]));
      end
      tap_scan_ctrl(1'b0, 1'b0, scan);
    end
  endtask

  task automatic test_tap();
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [23:0] scan;
    logic [31:0] status;
    logic [3:0] code;
    bit tdo;
    bit tdo_en;
    key_t keys [$];
    key_t members [$];
    key_t base;
    watchdog_ns = 900000.0;
    power_on();

    // IDCODE after Test-Logic-Reset, and the TMS reset from random states
    tap_reset();
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after Test-Logic-Reset %h", captured[31:0]));
    end
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 40 + $urandom_range(30, 0); i++) begin
        tap_step($urandom_range(1, 0), $urandom_range(1, 0), tdo, tdo_en);
      end
      tap_reset();
      tap_data(32, 64'h0, captured);
      if (captured[31:0] !== IDCODE_VALUE) begin
        fail($sformatf("IDCODE after a TMS reset from a random state: %h", captured[31:0]));
      end
    end

    // a random walk may have started BIST or loaded SCAN_CTRL, so the core is reset
    core_reset(CORE_RESET_CYCLES);
    wait_init("TAP set-up");
    repeat (200) begin
      @(negedge clk);
    end
    expect_read(ADDR_BIST_STATUS, 32'h0, 32'hffff_ffff, "BIST_STATUS after the core reset");

    // IDCODE, BYPASS and every unused code
    tap_check_idcode("IDCODE instruction");
    for (int c = 0; c < 16; c++) begin
      code = 4'(c);
      if (code == IR_IDCODE || code == IR_BIST_CTRL || code == IR_SCAN_CTRL) begin
        continue;
      end
      tap_instruction(code);
      pattern = {$urandom(), $urandom()};
      tap_data(33, pattern, captured);
      if (captured[0] !== 1'b0 || captured[32:1] !== pattern[31:0]) begin
        fail($sformatf("code %b is not BYPASS: sent %h, received %h", code, pattern[32:0], captured[32:0]));
      end
    end

    // shifts interrupted in Pause-IR and Pause-DR
    tap_shift_paused(1'b1, 4, 2, {60'b0, IR_IDCODE}, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("IR capture %b through Pause-IR, expected 0001", captured[3:0]));
    end
    for (int split = 1; split < 32; split += 10) begin
      tap_shift_paused(1'b0, 32, split, 64'h0, captured);
      if (captured[31:0] !== IDCODE_VALUE) begin
        fail($sformatf("IDCODE %h through Pause-DR after %0d bits", captured[31:0], split));
      end
    end
    tap_instruction(IR_SCAN_CTRL);
    tap_shift_paused(1'b0, 24, 1, 64'h1, captured);
    tap_scan_ctrl(1'b0, 1'b0, scan);
    if (scan[1:0] !== 2'b01) begin
      fail($sformatf("SCAN_CTRL capture %h after an update through Pause-DR, expected hold 1", scan));
    end

    // SCAN_CTRL read-back
    tap_scan_ctrl(1'b0, 1'b0, scan);
    tap_scan_ctrl(1'b0, 1'b1, scan);
    if (scan[1:0] !== 2'b00 || scan[3:2] !== 2'b00 || scan[8:4] !== 5'(SCAN_CHAINS) || scan[23:20] !== 4'b0) begin
      fail($sformatf("SCAN_CTRL capture %h", scan));
    end
    $display("note: SCAN_CTRL reports a longest chain of %0d flops", scan[19:9]);
    test_mode = 1'b1;
    tap_scan_ctrl(1'b1, 1'b0, scan);
    if (scan[1:0] !== 2'b10 || scan[2] !== 1'b1) begin
      fail($sformatf("SCAN_CTRL capture %h with test_mode 1, expected force 1 and test_mode 1", scan));
    end
    test_mode = 1'b0;
    tap_scan_ctrl(1'b0, 1'b0, scan);
    if (scan[1:0] !== 2'b01 || scan[2] !== 1'b0) begin
      fail($sformatf("SCAN_CTRL capture %h, expected hold 1", scan));
    end
    tap_reset();
    tap_scan_ctrl(1'b0, 1'b0, scan);
    if (scan[1:0] !== 2'b00) begin
      fail($sformatf("SCAN_CTRL capture %h after Test-Logic-Reset, expected the held bits cleared", scan));
    end

    // request hold, test_mode and the clock-gate force with traffic
    set_ctrl(1'b1, 1'b0);
    tap_scan_ctrl(1'b1, 1'b0, scan);
    repeat (60) begin
      @(negedge clk);
    end
    ready_must_be_low = 1'b1;
    read_ok(ADDR_STATUS, status);
    if (status[STATUS_ACCEPTING]) begin
      fail("STATUS.accepting high with the request hold set");
    end
    ready_must_be_low = 1'b0;
    tap_scan_ctrl(1'b0, 1'b1, scan);
    repeat (60) begin
      @(negedge clk);
    end
    ready_must_be_low = 1'b1;
    read_ok(ADDR_STATUS, status);
    if (status[STATUS_ACCEPTING]) begin
      fail("STATUS.accepting high with the clock-gate force set");
    end
    repeat (200) begin
      @(negedge clk);
    end
    ready_must_be_low = 1'b0;
    tap_scan_ctrl(1'b0, 1'b0, scan);
    scan_copy_reset_case();
    keys = {};
    for (int i = 0; i < 256; i++) begin
      keys.push_back(fresh_key());
      send_quiet(keys[i], 1'b1);
    end
    lookup_all(keys);
    base = fresh_base();
    fill_buckets(base, members);
    grow_chain(base, 8, members);
    for (int i = 0; i < 64; i++) begin
      send_quiet($urandom_range(1, 0) ? members[$urandom_range(members.size() - 1, 0)] : sibling_key(base, 1'b1),
                 $urandom_range(1, 0));
    end
    lookup_all(keys);
    wait_drain(20000);
    tap_scan_ctrl(1'b0, 1'b0, scan);
    test_mode = 1'b1;
    repeat (4) begin
      @(negedge clk);
    end
    ready_must_be_low = 1'b1;
    repeat (100) begin
      @(negedge clk);
    end
    ready_must_be_low = 1'b0;
    test_mode = 1'b0;
    lookup_all(keys);
    wait_drain(2000);

    // case 3: a TAP reset after a BIST start starts nothing more
    set_ctrl(1'b0, 1'b0);
    wait_quiet("TAP BIST");
    tap_bist_start();
    tap_reset();
    bist_expect('0, "TAP start followed by a TAP reset");
    for (int i = 0; i < 4; i++) begin
      repeat (1500) begin
        @(negedge clk);
      end
      expect_read(ADDR_BIST_STATUS, 32'h5, 32'hffff_ffff, "BIST_STATUS after a TAP reset");
    end

    // a TMS reset that passes through Update-DR with the start bit shifted in starts nothing
    tap_instruction(IR_BIST_CTRL);
    tap_data_then_reset(12, 64'h1);
    for (int i = 0; i < 4; i++) begin
      repeat (1500) begin
        @(negedge clk);
      end
      expect_read(ADDR_BIST_STATUS, 32'h5, 32'hffff_ffff, "BIST_STATUS after a TMS reset through Update-DR");
    end

    // core reset with the TAP left unreset after a start
    tap_bist_start();
    repeat (100) begin
      @(negedge clk);
    end
    core_reset(CORE_RESET_CYCLES);
    wait_init("core reset after a TAP start");
    for (int i = 0; i < 4; i++) begin
      repeat (1500) begin
        @(negedge clk);
      end
      expect_read(ADDR_BIST_STATUS, 32'h0, 32'hffff_ffff, "BIST_STATUS after a core reset, TAP left unreset");
    end
    tap_data(12, 64'h0, captured);
    if (captured[11:0] !== 12'h0) begin
      fail($sformatf("BIST_CTRL capture %h after a core reset", captured[11:0]));
    end

    // Update-DR of a BIST start during a core reset, with TCK stopped across the end of the reset
    @(negedge clk);
    rst_n = 1'b0;
    tap_instruction(IR_BIST_CTRL);
    tap_data(12, 64'h1, captured);
    tck_running = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end
    repeat (100) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    enabled = 1'b0;
    ready_must_be_low = 1'b1;
    wait_init("core reset around a TAP start");
    for (int i = 0; i < 6; i++) begin
      repeat (1500) begin
        @(negedge clk);
      end
      expect_read(ADDR_BIST_STATUS, 32'h0, 32'hffff_ffff, "BIST_STATUS after a TAP start during a core reset");
    end
    tck_running = 1'b1;
    for (int i = 0; i < 20; i++) begin
      tap_move(1'b0);
    end
    repeat (3000) begin
      @(negedge clk);
    end
    expect_read(ADDR_BIST_STATUS, 32'h0, 32'hffff_ffff, "BIST_STATUS after TCK restarts");

    // the TAP still works without its reset, and a real start still works
    tap_check_idcode("IDCODE after core resets");
    tap_bist_start();
    bist_expect('0, "TAP start after the core resets");
  endtask

  // TEST: RESET EDGES
  // Edge k of a reset is the k-th rising edge of its clock that samples the reset pin low. Each synchronized
  // reset is high from edge 2, so the last request may be accepted and the last transfer may end at edge 2.
  localparam int RESET_EDGE_TRIALS = 24;
  localparam int LAST_OPEN_EDGE = 2;

  bit edge_stream_stop = 1'b0;

  // Requests in every cycle, with no idle cycle between them
  task automatic stream_requests();
    int id;
    while (!edge_stream_stop) begin
      send(fresh_key(), $urandom_range(3, 0) == 0, id);
    end
  endtask

  function automatic bit response_fields_zero();
    return rsp_tag === '0 && rsp_hit === 1'b0 && rsp_learned === 1'b0 && rsp_full === 1'b0 && rsp_index === '0;
  endfunction

  task automatic core_reset_edge_trial(input int trial, output int last_accept, output bit response_in_reset);
    last_accept = 0;
    response_in_reset = 1'b0;
    @(posedge clk);
    #($urandom_range(870, 20) / 1000.0);
    rst_n = 1'b0;
    for (int k = 1; k <= CORE_RESET_CYCLES; k++) begin
      @(posedge clk);
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        last_accept = k;
      end
      if (rsp_valid === 1'b1 && k > 1) begin
        response_in_reset = 1'b1;
      end
      if (rsp_valid !== 1'b1 && !response_fields_zero()) begin
        fail($sformatf("core reset %0d, edge %0d: rsp_valid low with tag %h hit %b learned %b full %b index %h",
                       trial, k, rsp_tag, rsp_hit, rsp_learned, rsp_full, rsp_index));
      end
      if (k == 6) begin
        edge_stream_stop = 1'b1;
        send_abort = 1'b1;
      end
    end
    @(negedge clk);
    send_abort = 1'b0;
    rst_n = 1'b1;
    enabled = 1'b0;
    ready_must_be_low = 1'b1;
    for (int k = 0; k < 8; k++) begin
      @(posedge clk);
      if (rsp_valid !== 1'b1 && !response_fields_zero()) begin
        fail($sformatf("core reset %0d, %0d edges after its end: rsp_valid low with response fields set", trial, k));
      end
    end
  endtask

  task automatic apb_reset_edge_trial(input int trial, output int last_ready, output bit ended_in_reset);
    logic [31:0] value;
    bit slverr;
    bit completed;
    last_ready = 0;
    ended_in_reset = 1'b0;
    fork
      apb_transfer(1'b0, ADDR_SEED + 12'(4 * (trial % 4)), '0, value, slverr, completed);
      begin
        wait (apb_psel === 1'b1);
        @(posedge apb_pclk);
        repeat (trial % 6) begin
          @(posedge apb_pclk);
        end
        #(0.2 + 0.9 * (trial / 6));
        apb_presetn = 1'b0;
        for (int k = 1; k <= APB_RESET_CYCLES; k++) begin
          @(posedge apb_pclk);
          if (apb_pready === 1'b1) begin
            last_ready = k;
            ended_in_reset = 1'b1;
          end
        end
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
    if (completed && !slverr && value !== reset_seed(0)[32 * (trial % 4) +: 32]) begin
      fail($sformatf("APB reset %0d: read ended at edge %0d returned %h", trial, last_ready, value));
    end
  endtask

  task automatic reset_edge_cases();
    logic [31:0] value;
    int last;
    int at_open_edge;
    int responses_in_reset;
    int transfers_in_reset;
    bit seen;

    // core reset in mid-traffic with req_valid high in every cycle, rst_n falling at a random phase
    at_open_edge = 0;
    responses_in_reset = 0;
    for (int trial = 0; trial < RESET_EDGE_TRIALS; trial++) begin
      edge_stream_stop = 1'b0;
      fork
        stream_requests();
        begin
          repeat ($urandom_range(120, 40)) begin
            @(negedge clk);
          end
          core_reset_edge_trial(trial, last, seen);
        end
      join
      if (last > LAST_OPEN_EDGE) begin
        fail($sformatf("core reset %0d: a request was accepted at edge %0d, while the core was in reset", trial,
                       last));
      end
      if (last == LAST_OPEN_EDGE) begin
        at_open_edge++;
      end
      if (seen) begin
        responses_in_reset++;
      end
      restart_after_core_reset("core reset in a request stream");
    end
    $display("note: last request at edge 2 in %0d of %0d core resets, a response in flight in %0d", at_open_edge,
             RESET_EDGE_TRIALS, responses_in_reset);
    if (at_open_edge < RESET_EDGE_TRIALS / 2 || responses_in_reset < RESET_EDGE_TRIALS / 2) begin
      fail("too few core resets met a request at edge 2 or a response in flight to judge the edges");
    end
    wait_drain(2000);

    // APB reset in each apb_pclk cycle of a read, at four phases
    transfers_in_reset = 0;
    for (int trial = 0; trial < RESET_EDGE_TRIALS; trial++) begin
      apb_reset_edge_trial(trial, last, seen);
      if (last > LAST_OPEN_EDGE) begin
        fail($sformatf("APB reset %0d: apb_pready high at edge %0d, while the APB side was in reset", trial, last));
      end
      if (seen) begin
        transfers_in_reset++;
      end
    end
    $display("note: %0d of %0d APB resets met a transfer ending after the fall", transfers_in_reset,
             RESET_EDGE_TRIALS);
    if (transfers_in_reset == 0) begin
      fail("no APB reset met a transfer ending after the fall, so the edges were not judged");
    end
    read_ok(ADDR_CTRL, value);
    if (value !== 32'h1) begin
      fail($sformatf("CTRL %h after the APB resets", value));
    end
  endtask

  task automatic test_reset_edges();
    watchdog_ns = 400000.0;
    start_traffic();
    reset_edge_cases();
  endtask

  // TEST: RESETS
  bit background_stop = 1'b0;
  key_t background_keys [$];

  task automatic background_requests();
    key_t key;
    int id;
    while (!background_stop) begin
      if (background_keys.size() > 0 && $urandom_range(1, 0) == 1) begin
        key = background_keys[$urandom_range(background_keys.size() - 1, 0)];
      end else begin
        key = fresh_key();
        background_keys.push_back(key);
      end
      send(key, $urandom_range(2, 0) == 0, id);
      if ($urandom_range(3, 0) == 0) begin
        idle($urandom_range(3, 0));
      end
    end
  endtask

  task automatic background_apb();
    logic [31:0] value;
    bit slverr;
    int t;
    int i;
    while (!background_stop) begin
      t = $urandom_range(3, 0);
      i = $urandom_range(3, 0);
      apb_read(ADDR_SEED + 12'(16 * t + 4 * i), value, slverr);
      if (!slverr && value !== model_seed[t][32 * i +: 32]) begin
        fail($sformatf("background read of SEED_%0d_%0d returned %h", t, i, value));
      end
    end
  endtask

  task automatic background_tap();
    logic [63:0] captured;
    while (!background_stop) begin
      tap_data(32, 64'h0, captured);
      if (captured[31:0] !== IDCODE_VALUE) begin
        fail($sformatf("background IDCODE read returned %h", captured[31:0]));
      end
    end
  endtask

  // Stops the background requests when rst_n falls, since none can be accepted until the table is enabled again.
  task automatic core_reset_in_traffic();
    if (clk) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    background_stop = 1'b1;
    send_abort = 1'b1;
    repeat (2) begin
      @(negedge clk);
    end
    send_abort = 1'b0;
    repeat (CORE_RESET_CYCLES - 2) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    enabled = 1'b0;
    ready_must_be_low = 1'b1;
  endtask

  task automatic first_read_after_core_reset();
    logic [31:0] value;
    bit slverr;
    apb_read(ADDR_SEED + 12'h014, value, slverr);
    if (!slverr && value !== RESET_SEED1[63:32]) begin
      fail($sformatf("first read after a core reset returned %h", value));
    end
  endtask

  task automatic restart_after_core_reset(input string what);
    wait_init(what);
    set_ctrl(1'b1, 1'b0);
    background_keys = {};
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [63:0] captured;
    logic [31:0] written;
    bit slverr;
    bit completed;
    bit tdo;
    bit tdo_en;
    int id;
    key_t key;
    watchdog_ns = 1500000.0;

    // random start: activity on every port count_before any reset
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      req_valid = $urandom_range(1, 0);
      req_key = random_key();
      req_learn = $urandom_range(1, 0);
      req_tag = 16'($urandom());
      if (i % 4 == 0) begin
        apb_psel = $urandom_range(1, 0);
        apb_penable = $urandom_range(1, 0);
        apb_pwrite = $urandom_range(1, 0);
        apb_paddr = 12'($urandom());
        apb_pwdata = $urandom();
      end
      if (i % 22 == 0) begin
        tap_tms = $urandom_range(1, 0);
        tap_tdi = $urandom_range(1, 0);
      end
    end
    req_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // all three resets together at their minimum lengths
    fork
      tap_reset();
      begin
        @(negedge apb_pclk);
        apb_presetn = 1'b0;
        repeat (APB_RESET_CYCLES) begin
          @(negedge apb_pclk);
        end
        apb_presetn = 1'b1;
      end
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) begin
          @(negedge clk);
        end
        model_reset();
        prepare_kernels();
        monitor_on = 1'b1;
        repeat (CORE_RESET_CYCLES - 4) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
        enabled = 1'b0;
        ready_must_be_low = 1'b1;
      end
    join
    restart_after_core_reset("resets together from a random start");
    expect_read(ADDR_BIST_STATUS, 32'h0, 32'hffff_ffff, "BIST_STATUS after the resets from a random start");
    tap_check_idcode("TAP after the resets from a random start");

    // core reset alone in mid-traffic; a request and an APB read are offered in the first cycle after it
    background_stop = 1'b0;
    fork
      background_requests();
      background_apb();
      background_tap();
      begin
        repeat (400) begin
          @(negedge clk);
        end
        core_reset_in_traffic();
        key = fresh_key();
        fork
          send(key, 1'b1, id);
          begin
            first_read_after_core_reset();
            wait_init("core reset alone");
            set_ctrl(1'b1, 1'b0);
          end
        join
        background_stop = 1'b1;
      end
    join
    wait_drain(1000);
    expect_outcome(id, 1'b0, 1'b1, 1'b0, "request offered from the end of a core reset");
    if (result_outcome.exists(id) && result_outcome[id].index[11]) begin
      fail("first learn after a core reset did not find an empty table");
    end
    wait_quiet("after a core reset");
    check_counters("after a core reset");

    // handshake outputs at the edges of core and APB resets
    reset_edge_cases();

    // APB reset alone in mid-traffic
    background_stop = 1'b0;
    background_keys = {};
    fork
      background_requests();
      background_tap();
      begin
        repeat (200) begin
          @(negedge clk);
        end
        fork
          begin
            apb_transfer(1'b0, ADDR_SEED, '0, value, slverr, completed);
          end
          begin
            @(negedge apb_pclk);
            @(negedge apb_pclk);
            apb_presetn = 1'b0;
            repeat (APB_RESET_CYCLES) begin
              @(negedge apb_pclk);
            end
            apb_presetn = 1'b1;
          end
        join
        apb_read(ADDR_CTRL, value, slverr);
        if (slverr || value !== 32'h1) begin
          fail($sformatf("CTRL after an APB reset alone: pslverr %b value %h", slverr, value));
        end
        repeat (300) begin
          @(negedge clk);
        end
        background_stop = 1'b1;
      end
    join
    wait_drain(20000);

    // TAP reset alone in mid-traffic
    background_stop = 1'b0;
    background_keys = {};
    fork
      background_requests();
      background_apb();
      begin
        tap_instruction(IR_IDCODE);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int i = 0; i < 10; i++) begin
          tap_step(1'b0, 1'b0, tdo, tdo_en);
        end
        tap_reset();
        if (tdo_en !== 1'b1) begin
          fail("tap_tdo_en low in Shift-DR");
        end
        tap_instruction(IR_IDCODE);
        tap_data(32, 64'h0, captured);
        if (captured[31:0] !== IDCODE_VALUE) begin
          fail("IDCODE in the first instruction after a TAP reset");
        end
        repeat (200) begin
          @(negedge clk);
        end
        background_stop = 1'b1;
      end
    join
    wait_drain(20000);
    read_ok(ADDR_CTRL, value);
    if (value !== 32'h1) begin
      fail($sformatf("CTRL %h after a TAP reset alone", value));
    end

    // all three together in mid-traffic
    background_stop = 1'b0;
    background_keys = {};
    fork
      background_requests();
      begin
        repeat (300) begin
          @(negedge clk);
        end
        fork
          tap_reset();
          begin
            @(negedge apb_pclk);
            apb_presetn = 1'b0;
            repeat (APB_RESET_CYCLES) begin
              @(negedge apb_pclk);
            end
            apb_presetn = 1'b1;
            apb_read(ADDR_STATUS, value, slverr);
          end
          core_reset_in_traffic();
        join
      end
    join
    tap_instruction(IR_BIST_CTRL);
    restart_after_core_reset("all three resets together");
    for (int t = 0; t < 4; t++) begin
      expect_read(ADDR_SEED + 12'(16 * t), reset_seed(t)[31:0], 32'hffff_ffff, "seed after resets together");
    end
    check_counters("after resets together");

    // core reset in each clk cycle of an APB transfer
    set_ctrl(1'b0, 1'b0);
    for (int offset = 0; offset < 48; offset++) begin
      written = $urandom();
      fork
        begin
          apb_transfer(1'b1, ADDR_SEED, written, value, slverr, completed);
          if (!completed) begin
            fail($sformatf("APB write with a core reset at offset %0d never ended", offset));
          end
        end
        begin
          @(posedge apb_pclk);
          repeat (offset) begin
            @(negedge clk);
          end
          rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) begin
            @(negedge clk);
          end
          rst_n = 1'b1;
          enabled = 1'b0;
          ready_must_be_low = 1'b1;
        end
      join
      @(negedge apb_pclk);
      apb_read(ADDR_SEED + 12'h014, value, slverr);
      while (slverr) begin
        apb_read(ADDR_SEED + 12'h014, value, slverr);
      end
      if (value !== RESET_SEED1[63:32]) begin
        fail($sformatf("first read after a core reset at offset %0d returned %h", offset, value));
      end
      expect_read(ADDR_SEED, RESET_SEED0[31:0], 32'hffff_ffff, "seed written across a core reset");
    end

    // APB reset in each apb_pclk cycle of a transfer
    for (int offset = 0; offset < 10; offset++) begin
      fork
        begin
          apb_transfer(1'b0, ADDR_SEED + 12'h008, '0, value, slverr, completed);
          if (completed && !slverr && value !== RESET_SEED0[95:64]) begin
            fail($sformatf("read ended by an APB reset returned %h", value));
          end
        end
        begin
          @(negedge apb_pclk);
          repeat (offset) begin
            @(negedge apb_pclk);
          end
          apb_presetn = 1'b0;
          repeat (APB_RESET_CYCLES) begin
            @(negedge apb_pclk);
          end
          apb_presetn = 1'b1;
        end
      join
      apb_read(ADDR_SEED + 12'h00c, value, slverr);
      if (slverr || value !== RESET_SEED0[127:96]) begin
        fail($sformatf("first transfer after an APB reset at offset %0d: pslverr %b data %h", offset, slverr,
                       value));
      end
    end

    // traffic still correct at the end
    set_ctrl(1'b1, 1'b0);
    background_keys = {};
    for (int i = 0; i < 200; i++) begin
      key = fresh_key();
      background_keys.push_back(key);
      send_quiet(key, 1'b1);
    end
    lookup_all(background_keys);
    wait_quiet("resets end");
    check_counters("resets end");
    check_chain_free("resets end");
  endtask

  // TEST: RANDOM
  task automatic test_random();
    key_t classes [$];
    key_t learned [$];
    key_t key;
    int choice;
    int burst;
    watchdog_ns = 800000.0;
    start_traffic();
    for (int c = 0; c < 8; c++) begin
      classes.push_back(fresh_base());
    end
    for (int i = 0; i < 4000; i++) begin
      choice = $urandom_range(99, 0);
      if (choice < 30 && learned.size() > 0) begin
        key = learned[$urandom_range(learned.size() - 1, 0)];
      end else if (choice < 40) begin
        key = sibling_key(classes[$urandom_range(classes.size() - 1, 0)], $urandom_range(3, 0) != 0);
      end else begin
        key = fresh_key();
      end
      if ($urandom_range(2, 0) == 0) begin
        learned.push_back(key);
        send_quiet(key, 1'b1);
      end else begin
        send_quiet(key, 1'b0);
      end
      if ($urandom_range(9, 0) == 0) begin
        idle($urandom_range(12, 1));
      end
      if (i % 1000 == 999) begin
        burst = $urandom_range(2, 0);
        if (burst == 0) begin
          wait_quiet("random check");
          check_counters("random check");
          check_chain_free("random check");
        end else if (burst == 1) begin
          set_ctrl(1'b1, 1'b1);
          wait_drain(100000);
          set_ctrl(1'b1, 1'b0);
        end
      end
    end
    wait_drain(200000);
    lookup_all(learned);
    wait_quiet("random end");
    check_counters("random end");
    check_chain_free("random end");
    $display("note: %0d learns, %0d spills, %0d full, %0d walker responses, %0d unanswered at most", model_learns,
             model_spills, model_fulls, walker_responses, max_unanswered);
  endtask

  // RUN
  // Each test has a process of its own, which keeps every generated function of the simulator small.
  bit run_go = 1'b0;

  initial begin : run
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("montbard_ft_tb: test %s, clk period %0.3f ns", test_name, period_ns);
    model_reset();
    if (!(test_name inside {"workload", "lookup_rate", "latency", "chain", "window", "walker", "apb", "bist", "bist_fault", "tap", "resets", "reset_edges", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    run_go = 1'b1;
  end

  initial begin : run_workload
    wait (run_go);
    if (test_name == "workload") begin
      test_workload();
      end_of_run();
    end
  end

  initial begin : run_lookup_rate
    wait (run_go);
    if (test_name == "lookup_rate") begin
      test_lookup_rate();
      end_of_run();
    end
  end

  initial begin : run_latency
    wait (run_go);
    if (test_name == "latency") begin
      test_latency();
      end_of_run();
    end
  end

  initial begin : run_chain
    wait (run_go);
    if (test_name == "chain") begin
      test_chain();
      end_of_run();
    end
  end

  initial begin : run_window
    wait (run_go);
    if (test_name == "window") begin
      test_window();
      end_of_run();
    end
  end

  initial begin : run_walker
    wait (run_go);
    if (test_name == "walker") begin
      test_walker();
      end_of_run();
    end
  end

  initial begin : run_apb
    wait (run_go);
    if (test_name == "apb") begin
      test_apb();
      end_of_run();
    end
  end

  initial begin : run_bist
    wait (run_go);
    if (test_name == "bist") begin
      test_bist();
      end_of_run();
    end
  end

  initial begin : run_bist_fault
    wait (run_go);
    if (test_name == "bist_fault") begin
      test_bist_fault();
      end_of_run();
    end
  end

  initial begin : run_tap
    wait (run_go);
    if (test_name == "tap") begin
      test_tap();
      end_of_run();
    end
  end

  initial begin : run_resets
    wait (run_go);
    if (test_name == "resets") begin
      test_resets();
      end_of_run();
    end
  end

  initial begin : run_reset_edges
    wait (run_go);
    if (test_name == "reset_edges") begin
      test_reset_edges();
      end_of_run();
    end
  end

  initial begin : run_random
    wait (run_go);
    if (test_name == "random") begin
      test_random();
      end_of_run();
    end
  end

endmodule
