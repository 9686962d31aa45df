`timescale 1ns/1ps

// Testbench wrapper that leaves the request payload pins unknown between requests.
module montbard_ft_idle_x;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int REPORT_LIMIT = 5;

  montbard_ft_tb bench ();

  // IDLE REQUEST PINS
  // The block's own input ports are forced, not the bench's variables, so the bench's monitor and reference model
  // still see the values that the bench drives.
  initial begin
    force bench.dut.req_key = (bench.req_valid === 1'b1) ? bench.req_key : 'x;
    force bench.dut.req_tag = (bench.req_valid === 1'b1) ? bench.req_tag : 'x;
    force bench.dut.req_learn = (bench.req_valid === 1'b1) ? bench.req_learn : 1'bx;
  end

  // RESET RELEASE
  // Watching starts when rst_n rises after at least its minimum length, since every flop is resetless.
  int low_cycles = 0;
  bit watching = 1'b0;
  realtime watched_from = -1.0;

  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b0) begin
      low_cycles++;
    end else begin
      if (!watching && low_cycles >= CORE_RESET_CYCLES) begin
        watching = 1'b1;
        watched_from = $realtime;
      end
      low_cycles = 0;
    end
  end

  // UNKNOWN VALUES
  // S0 and S1 are read through the RTL's hierarchy, so this wrapper runs on the RTL only.
  int watched_cycles = 0;
  int s0_unknown_empty = 0;
  int s1_valid_cycles = 0;
  int s1_replay_cycles = 0;
  int s1_unknown_valid = 0;
  int output_unknown = 0;
  int reports = 0;

  function automatic void report(string what);
    if (reports < REPORT_LIMIT) begin
      $display("IDLE_X UNKNOWN %s at cycle %0d (%0.3f ns)", what, bench.cycle, $realtime);
    end
    reports++;
  endfunction

  function automatic void check_output(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      output_unknown++;
      report($sformatf("%s %0h", name, value));
    end
  endfunction

  always @(negedge bench.clk) begin
    if (watching) begin
      watched_cycles++;

      check_output("req_ready", 16'(bench.req_ready));
      check_output("rsp_valid", 16'(bench.rsp_valid));
      check_output("rsp_tag", bench.rsp_tag);
      check_output("rsp_hit", 16'(bench.rsp_hit));
      check_output("rsp_learned", 16'(bench.rsp_learned));
      check_output("rsp_full", 16'(bench.rsp_full));
      check_output("rsp_index", 16'(bench.rsp_index));

      if (bench.dut.u_pipeline.s0_valid === 1'b0 && $isunknown(bench.dut.u_pipeline.s0_request)) begin
        s0_unknown_empty++;
      end

      if (bench.dut.u_pipeline.s1_valid !== 1'b0) begin
        s1_valid_cycles++;
        if (bench.dut.u_pipeline.s1_stage.request.replay === 1'b1) begin
          s1_replay_cycles++;
        end
        if ($isunknown(bench.dut.u_pipeline.s1_valid) || $isunknown(bench.dut.u_pipeline.s1_stage)) begin
          s1_unknown_valid++;
          report($sformatf("S1 valid %b key %h tag %h learn %b buckets %h", bench.dut.u_pipeline.s1_valid,
                           bench.dut.u_pipeline.s1_stage.request.key, bench.dut.u_pipeline.s1_stage.request.tag,
                           bench.dut.u_pipeline.s1_stage.request.learn, bench.dut.u_pipeline.s1_stage.bucket));
        end
      end
    end
  end

  final begin
    $write("IDLE_X SUMMARY watched_from_ns=%0.3f watched_cycles=%0d s0_unknown_empty=%0d ", watched_from,
           watched_cycles, s0_unknown_empty);
    $display("s1_valid=%0d s1_replay=%0d s1_unknown_valid=%0d output_unknown=%0d", s1_valid_cycles, s1_replay_cycles,
             s1_unknown_valid, output_unknown);
  end

endmodule
