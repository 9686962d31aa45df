`timescale 1ns/1ps

// Stimulus for the power runs of the final netlist that the main bench does not make: the block enabled with no
// request offered and the APB bus idle, and a lookup-only stream at full rate against a table of learned keys.
// The simulator's activity dump always starts at time zero, so a run that stops where the measured window opens
// (+stop=start) is taken from one that stops where it closes (+stop=end), to leave reset, the power-on clear and
// the learns ahead of the stream out of the figures.
module montbard_ft_power_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int TAP_RESET_EDGES = 5;
  localparam int INIT_LIMIT_CYCLES = 5000;
  localparam int DRAIN_LIMIT_CYCLES = 4000;
  localparam int LEARNED_KEYS = 256;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_IDLE = 3;

  typedef logic [103:0] key_t;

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

  int errors = 0;
  longint cycle = 0;
  real period_ns = 0.889;
  string run_name = "idle";
  string dump_file = "";
  string stop_at = "";
  int window_cycles = 4000;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s: cycle %0d: %s", run_name, cycle, message);
  endfunction

  // CLOCKS
  initial begin : core_clock
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin : apb_clock
    forever begin
      #2.0;
      apb_pclk = 1'b1;
      #2.0;
      apb_pclk = 1'b0;
    end
  end

  initial begin : tap_clock
    forever begin
      #10.0;
      tap_tck = 1'b1;
      #10.0;
      tap_tck = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin : watchdog
    #2.0e6;
    fail("watchdog expired");
    $finish;
  end

  // APB
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr);
    int waited = 0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : '0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB transfer to %h not ended", address));
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic read_status(output logic [31:0] status);
    bit slverr;
    apb_transfer(1'b0, ADDR_STATUS, '0, status, slverr);
    if (slverr) begin
      status = '0;
    end
  endtask

  task automatic wait_status(input int bit_index, input int limit_cycles, input string what);
    logic [31:0] status;
    longint start = cycle;
    do begin
      read_status(status);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: STATUS bit %0d not set after %0d cycles", what, bit_index, limit_cycles));
        return;
      end
    end while (status[bit_index] !== 1'b1);
  endtask

  // RESET AND ENABLE
  task automatic power_on();
    logic [31:0] unused;
    bit slverr;
    repeat (TAP_RESET_EDGES + 1) begin
      @(posedge tap_tck);
    end
    @(negedge tap_tck);
    tap_tms = 1'b0;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (CORE_RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    wait_status(STATUS_INIT_DONE, INIT_LIMIT_CYCLES, "power-on clear");
    apb_transfer(1'b1, ADDR_CTRL, 32'h1, unused, slverr);
    if (slverr) begin
      fail("CTRL write refused");
    end
  endtask

  // REQUESTS
  bit learned_key [key_t];
  bit expect_hit [int];
  int responses = 0;
  int hits = 0;
  longint accepted = 0;

  function automatic key_t fresh_key();
    key_t key;
    do begin
      key = {$urandom(), $urandom(), $urandom(), 8'($urandom())};
    end while (learned_key.exists(key));
    return key;
  endfunction

  // Outputs are sampled at the falling edge, half a cycle from the registers that drive them.
  always @(negedge clk) begin
    if (rsp_valid) begin
      responses <= responses + 1;
      hits <= hits + int'(rsp_hit);
      if (expect_hit.exists(int'(rsp_tag)) && rsp_hit !== expect_hit[int'(rsp_tag)]) begin
        fail($sformatf("tag %0d: hit %b, expected %b", rsp_tag, rsp_hit, expect_hit[int'(rsp_tag)]));
      end
    end
  end

  // Called at a falling edge. A request seen with req_ready high there is taken at the next rising edge, and the
  // next one is offered at the falling edge after it.
  task automatic offer(input key_t key, input bit learn, input bit hit);
    req_key = key;
    req_learn = learn;
    req_valid = 1'b1;
    expect_hit[int'(req_tag)] = hit;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
    end
    accepted++;
    @(negedge clk);
    req_tag = req_tag + 16'd1;
  endtask

  task automatic drain(input string what);
    req_valid = 1'b0;
    req_key = '0;
    req_learn = 1'b0;
    repeat (64) begin
      @(negedge clk);
    end
    wait_status(STATUS_IDLE, DRAIN_LIMIT_CYCLES, what);
  endtask

  // WINDOW
  real window_start_ns;
  longint window_start_cycle;

  task automatic window_open();
    @(negedge clk);
    window_start_ns = $realtime;
    window_start_cycle = cycle;
    if (stop_at == "start") begin
      $display("FIGURE power_start_ns %0d", int'(window_start_ns));
      $finish;
    end
  endtask

  task automatic window_close();
    $display("FIGURE power_start_ns %0d", int'(window_start_ns));
    $display("FIGURE power_end_ns %0d", int'($realtime));
    $display("FIGURE power_cycles %0d", cycle - window_start_cycle);
    if (stop_at == "end") begin
      $finish;
    end
  endtask

  // RUNS
  task automatic run_idle();
    longint accepted_before;
    int responses_before;
    window_open();
    accepted_before = accepted;
    responses_before = responses;
    repeat (window_cycles) begin
      @(negedge clk);
      if (req_ready !== 1'b1) begin
        fail("req_ready low while idle and enabled");
      end
    end
    window_close();
    if (accepted != accepted_before || responses != responses_before) begin
      fail("a request or response in the idle window");
    end
  endtask

  // Half of the lookups are of learned keys and must hit, the other half are of fresh keys and must miss.
  task automatic run_lookups();
    key_t learned [$];
    key_t key;
    longint accepted_before;
    int responses_before;
    int hits_before;
    int expected_hits = 0;
    @(negedge clk);
    for (int i = 0; i < LEARNED_KEYS; i++) begin
      key = fresh_key();
      learned.push_back(key);
      learned_key[key] = 1'b1;
      offer(key, 1'b1, 1'b0);
    end
    drain("learns");
    window_open();
    accepted_before = accepted;
    responses_before = responses;
    hits_before = hits;
    for (int i = 0; i < window_cycles; i++) begin
      if ($urandom_range(1, 0) == 1) begin
        key = learned[$urandom_range(learned.size() - 1, 0)];
        expected_hits++;
        offer(key, 1'b0, 1'b1);
      end else begin
        offer(fresh_key(), 1'b0, 1'b0);
      end
    end
    window_close();
    $display("FIGURE lookup_accept_permille %0d", int'((accepted - accepted_before) * 1000 / (cycle - window_start_cycle)));
    drain("lookups");
    if (responses - responses_before != window_cycles) begin
      fail($sformatf("%0d responses to %0d lookups", responses - responses_before, window_cycles));
    end
    if (hits - hits_before != expected_hits) begin
      fail($sformatf("%0d hits, expected %0d", hits - hits_before, expected_hits));
    end
  endtask

  initial begin : main
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("dump=%s", dump_file));
    void'($value$plusargs("cycles=%d", window_cycles));
    void'($value$plusargs("stop=%s", stop_at));
    if (dump_file != "") begin
      $dumpfile(dump_file);
      $dumpvars(0, dut);
    end
    $display("montbard_ft_power_tb: run %s, clk period %0.3f ns", run_name, period_ns);
    power_on();
    case (run_name)
      "idle": run_idle();
      "lookups": run_lookups();
      default: fail($sformatf("no run %s", run_name));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d mismatches", run_name, errors);
    end
    $finish;
  end

endmodule
