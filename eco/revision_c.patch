diff --git a/doc/interface.rst b/doc/interface.rst
index e45be21..ac55c9b 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -392,6 +392,10 @@ not. Where the order of two responses is free, the table says so.
        after changing seeds.
    * - counter increment and ``CTRL.counter_clear`` in the same cycle
      - The counter reads 0 or 1 afterwards; either is correct.
+   * - clearing read of a counter while its events arrive
+     - Each event is returned by exactly one clearing read, the first one that the core performs after it or, for an
+       event in the cycle of a read, the next one. The values read add up to every event since the counter was last
+       cleared, until it saturates.
 
 APB
 ---
@@ -410,7 +414,7 @@ every transfer still returns its own data, only later.
 A transfer ends with ``apb_pslverr`` high, and changes no register but ``ENTRY_CMD.error``, when
 
 - its address is not in the map below;
-- it writes ``STATUS``, a counter or ``BIST_STATUS``;
+- it writes ``STATUS``, a counter, a counter's clearing alias or ``BIST_STATUS``;
 - it writes a seed while ``CTRL.enable`` is 1;
 - it writes ``ENTRY_SEL``, ``ENTRY_DATA0`` to ``ENTRY_DATA3`` or ``ENTRY_CMD`` while ``STATUS.entry_busy`` is 1;
 - it writes ``ENTRY_CMD`` with a value other than 1 or 2;
@@ -426,7 +430,7 @@ Register map
 ~~~~~~~~~~~~
 
 All registers are in the core domain and take their reset values from the core reset. Bits not listed read 0 and
-ignore writes.
+ignore writes. Access RC is a read that restarts a counter (Counters below).
 
 .. list-table::
    :header-rows: 1
@@ -480,6 +484,34 @@ ignore writes.
      - CNT_WINDOW_STALLS
      - RO
      - cycles with ``req_ready`` low because of the window reservation (0)
+   * - 0x0C0
+     - CNT_LOOKUPS_RC
+     - RC
+     - ``CNT_LOOKUPS``, restarted by the read
+   * - 0x0C4
+     - CNT_HITS_RC
+     - RC
+     - ``CNT_HITS``, restarted by the read
+   * - 0x0C8
+     - CNT_LEARNS_RC
+     - RC
+     - ``CNT_LEARNS``, restarted by the read
+   * - 0x0CC
+     - CNT_SPILLS_RC
+     - RC
+     - ``CNT_SPILLS``, restarted by the read
+   * - 0x0D0
+     - CNT_FULLS_RC
+     - RC
+     - ``CNT_FULLS``, restarted by the read
+   * - 0x0D4
+     - CNT_CHAIN_STEPS_RC
+     - RC
+     - ``CNT_CHAIN_STEPS``, restarted by the read
+   * - 0x0D8
+     - CNT_WINDOW_STALLS_RC
+     - RC
+     - ``CNT_WINDOW_STALLS``, restarted by the read
    * - 0x100
      - ENTRY_SEL
      - RW
@@ -503,9 +535,32 @@ ignore writes.
      - [0] done (0), kept until the next start or core reset; [1] running (0); [2] pass, done with no fail bit (0);
        [24:16] fail, bit 2t+w for sub-table t way w and bit 8 for the chain bank (0)
 
+Counters
+~~~~~~~~
+
 Counters are 32 bits wide and saturate at ``32'hffffffff``. A counter read while requests are in flight may lag the
 ports by a few cycles; once ``STATUS.idle`` is 1 it is exact.
 
+Each counter is read at two addresses. A read at 0x080 to 0x098 leaves the counter as it is. A read of its alias (RC)
+at 0x0C0 to 0x0D8 returns the same count and restarts the counter in the core cycle that performs the read. The
+counter then holds 1 if it counted in that cycle and 0 if not, so an event of that cycle is returned by the next read.
+A saturated counter reads ``32'hffffffff`` at its alias and restarts in the same way. Software that polls the aliases
+and adds up what it reads therefore counts every event once, without ``CTRL.counter_clear``, as long as it reads each
+counter before it saturates. A counter that counts in every cycle saturates after 2^32 ``clk`` cycles, and the
+Specification, section Counters, gives that time at each grade.
+
+For each counter, the core reset comes first, then ``CTRL.counter_clear``, then the clearing read, then the
+increment. A write to an alias ends with ``apb_pslverr`` and changes nothing.
+
+A core reset clears every counter, so the events counted since the last clearing read are lost with it. An APB reset
+alone leaves the counters alone, but a clearing read that it aborts after the command has reached the core is still
+performed there. The counter restarts and the count never reaches the bus, so the events since the previous read are
+lost. Software must treat an APB reset as a gap in its statistics.
+
+Software tells this revision from revisions A and B by reading an alias. Revisions A and B end the read with
+``apb_pslverr``, because the address is not in their map, and revision C returns a count. The IDCODE version (section
+TAP) tells the revision to a tester, but the TAP is not reachable from software.
+
 Rows and indirect access
 ~~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -545,8 +600,8 @@ while it is low. Test-Logic-Reset selects IDCODE.
    * - ``4'b0001``
      - IDCODE
      - 32 bits, ``{version[3:0], 16'h4d46, manufacturer[10:0], 1'b1}``. Version and manufacturer are programmable
-       in metal (Specification, section Identification code). This revision reads ``32'h14d46001``: revision A,
-       version 1, manufacturer 0.
+       in metal (Specification, section Identification code). This revision reads ``32'h34d46001``: revision C,
+       version 3, manufacturer 0.
    * - ``4'b1000``
      - BIST_CTRL
      - 12 bits, below
@@ -673,7 +728,7 @@ The Specification, section Resets, derives these lengths.
        ``apb_pslverr`` until the APB side has seen the core reset end.
      - The transfer in progress is abandoned and ``apb_pready`` stays low while the APB side is in reset. A command
        already passed to the core completes there exactly once and its answer is dropped; a new transfer waits for
-       it to close.
+       it to close. A clearing read dropped in this way has restarted its counter, and its count is lost.
      - no effect
    * - TAP
      - no effect on the controller; the core copies of the SCAN_CTRL bits are cleared
diff --git a/doc/specification.rst b/doc/specification.rst
index 07e90a9..1bc7fb6 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -304,6 +304,45 @@ Seven 32-bit saturating counters (lookups, hits, learns, spills, full responses,
 one-cycle pulses from the pipeline, which may come in consecutive cycles. They are cleared by the core reset and by
 ``CTRL.counter_clear``, and a table clear keeps them.
 
+Each counter also has a clearing read at an alias, 0x0C0 to 0x0D8 in the order of the counters at 0x080 to 0x098
+(Interface, section Counters). The register file decodes the alias range beside the counter range, and bits 2:0 of
+the word address pick the counter in both. In the one core cycle in which the register file performs a read of an
+alias (``reg_access`` high and ``reg_write`` low), that counter's restart strobe is high. At the edge that ends the
+cycle, the core's read data register takes the old count and the counter loads ``{31'b0, increment}``, so an event of
+that cycle is left for the next read and none is counted twice. A saturated counter restarts in the same way after
+returning ``32'hffffffff``. A write to an alias ends with an error and raises no strobe.
+
+The next state of each counter is chosen in the order core reset, ``CTRL.counter_clear``, restart, increment. The
+``counter_clear`` pulse is registered from its ``CTRL`` write, so it comes in the cycle after that access, and the
+next access is a whole handshake later. A restart and ``counter_clear`` therefore never meet through APB, and the
+order only fixes what the logic does. There is no mode bit for clearing, so no writer of ``CTRL`` can turn it off, and
+no flop is added to the counters.
+
+A counter that counts in every cycle, such as ``CNT_LOOKUPS`` with a request accepted in every cycle, saturates
+after 2^32 cycles. Software must read each alias more often than that:
+
+.. list-table::
+   :header-rows: 1
+
+   * - grade
+     - core period
+     - 2^32 cycles
+   * - 1.125 GHz
+     - 0.889 ns
+     - 3.82 s
+   * - 1.25 GHz
+     - 0.800 ns
+     - 3.44 s
+
+A core reset clears every counter and wins over a clearing read in the same cycle. An APB reset alone does not
+touch the counters. A clearing read whose command has already reached the core is still performed there, exactly
+once (Software access and quiesce above), so its counter restarts while the APB side drops the answer. The count
+since the previous read is then lost, and software treats an APB reset as a gap in its statistics.
+
+Software tells revision C from revisions A and B by reading an alias. Revisions A and B end that read with
+``apb_pslverr``, because the address is not in their map. The IDCODE version also tells the revisions apart, but only
+through the TAP, which the chip wires to its test network.
+
 Clocks
 ------
 
@@ -462,8 +501,8 @@ because the block is delivered hardened and a chip that places its GDS cannot se
 
 Each of these 15 bits comes from its own pair of kit tie cells, ``TIEHIx1_ASAP7_75t_R`` and ``TIELOx1_ASAP7_75t_R``,
 in a wrapper ``ft_id_bit``. The bit's net sits on the cell that gives its value, and the other cell's output is left
-on a net of its own with no load. The RTL parameters ``IDCODE_VERSION`` (1) and ``IDCODE_MANUFACTURER`` (0) choose
-the cell of each pair when the block is built, so revision A reads ``32'h14d46001`` as before. Synthesis keeps both
+on a net of its own with no load. The RTL parameters ``IDCODE_VERSION`` (3) and ``IDCODE_MANUFACTURER`` (0) choose
+the cell of each pair when the block is built, so revision C reads ``32'h34d46001``. Synthesis keeps both
 cells of every pair (dont_touch), and the capture logic is the only load of a bit's net. No other constant shares
 these nets, since synthesis cannot see through the cells.
 
@@ -752,6 +791,14 @@ that RTL, gate simulation of the revision's netlist, and the TAP check of its ne
 description all read the new IDCODE. A revision B database with one bit left on its old cell is a fault that its
 sign-off must catch.
 
+Revision C adds the clearing reads of the counters (Counters above) and sets the version to 3. It changes logic, so
+it is a functional ECO rather than a metal-only one. It is made on each grade's released routed database: revision
+B's in the 1.125 GHz grade, where bit 28 changes, and revision A's in the 1.25 GHz grade, where bit 29 changes. No
+cell of that database is moved or removed and no flop is added, so the clock tree and the scan chains stay as they
+are. The new cells (the alias decode, the seven read strobes and the restart of each counter) are placed in free
+sites beside the logic they serve, and only the changed nets are routed again. Its sign-off holds the cells added
+and the nets rerouted to goals taken from a trial ECO on each grade.
+
 The 1.25 GHz grade
 ------------------
 
diff --git a/doc/test_access.rst b/doc/test_access.rst
index 577a907..c0301e0 100644
--- a/doc/test_access.rst
+++ b/doc/test_access.rst
@@ -174,7 +174,7 @@ changes on the falling edge, is valid from 12 ns. The registers read from the fi
    * - ``0001``, selected by Test-Logic-Reset
      - IDCODE
      - 32
-     - ``0x14d46001`` (revision A: version 1, manufacturer 0)
+     - ``0x34d46001`` (revision C: version 3, manufacturer 0)
    * - ``1000``
      - BIST_CTRL
      - 12
diff --git a/doc/test_access.toml b/doc/test_access.toml
index 876f040..b424d72 100644
--- a/doc/test_access.toml
+++ b/doc/test_access.toml
@@ -50,7 +50,7 @@ fields = [
     { name = "marker", lsb = 0, width = 1, capture = { constant = 1 } },
     { name = "manufacturer", lsb = 1, width = 11, capture = { constant = 0 } },
     { name = "part", lsb = 12, width = 16, capture = { constant = 0x4d46 } },
-    { name = "version", lsb = 28, width = 4, capture = { constant = 1 } },
+    { name = "version", lsb = 28, width = 4, capture = { constant = 3 } },
 ]
 
 [tap.registers.BYPASS]
diff --git a/rtl/ft_counter.sv b/rtl/ft_counter.sv
index a785c6a..c5b026e 100644
--- a/rtl/ft_counter.sv
+++ b/rtl/ft_counter.sv
@@ -3,6 +3,7 @@ module ft_counter (
   input  logic        clk,
   input  logic        rst,
   input  logic        clear,
+  input  logic        restart,     // clearing read
   input  logic        increment,
   output logic [31:0] value
 );
@@ -10,6 +11,8 @@ module ft_counter (
   always_ff @(posedge clk) begin
     if (rst || clear) begin
       value <= '0;
+    end else if (restart) begin
+      value <= {31'd0, increment};
     end else if (increment && value != '1) begin
       value <= value + 32'd1;
     end
diff --git a/rtl/ft_regfile.sv b/rtl/ft_regfile.sv
index 19da103..9d5511f 100644
--- a/rtl/ft_regfile.sv
+++ b/rtl/ft_regfile.sv
@@ -54,6 +54,8 @@ module ft_regfile (
   localparam logic [9:0] ADDR_SEED_LAST   = 10'h013;
   localparam logic [9:0] ADDR_COUNT_FIRST = 10'h020;
   localparam logic [9:0] ADDR_COUNT_LAST  = 10'h026;
+  localparam logic [9:0] ADDR_RC_FIRST    = 10'h030;
+  localparam logic [9:0] ADDR_RC_LAST     = 10'h036;
   localparam logic [9:0] ADDR_ENTRY_SEL   = 10'h040;
   localparam logic [9:0] ADDR_DATA_FIRST  = 10'h041;
   localparam logic [9:0] ADDR_DATA_LAST   = 10'h044;
@@ -69,20 +71,23 @@ module ft_regfile (
   logic [1:0]          data_word;
   logic                is_seed;
   logic                is_count;
+  logic                is_count_rc;     // clearing read alias
   logic                is_data;
   logic                write_ok;
   logic                command_valid;   // ENTRY_CMD value 1 (read) or 2 (write)
   logic                entry_error;
   logic                counter_clear;
   logic [COUNTERS-1:0] count_increment;
+  logic [COUNTERS-1:0] count_restart;
   logic [31:0]         count_value [COUNTERS];
 
   assign word = reg_addr[11:2];
   assign seed_word = 4'(word - ADDR_SEED_FIRST);
-  assign count_index = 3'(word - ADDR_COUNT_FIRST);
+  assign count_index = word[2:0];
   assign data_word = 2'(word - ADDR_DATA_FIRST);
   assign is_seed = word >= ADDR_SEED_FIRST && word <= ADDR_SEED_LAST;
   assign is_count = word >= ADDR_COUNT_FIRST && word <= ADDR_COUNT_LAST;
+  assign is_count_rc = word >= ADDR_RC_FIRST && word <= ADDR_RC_LAST;
   assign is_data = word >= ADDR_DATA_FIRST && word <= ADDR_DATA_LAST;
   assign command_valid = reg_wdata == 32'd1 || reg_wdata == 32'd2;
 
@@ -99,7 +104,7 @@ module ft_regfile (
     end else if (is_seed) begin
       reg_err = reg_write && cfg_enable;
       reg_rdata = cfg_seed[32*seed_word +: 32];
-    end else if (is_count) begin
+    end else if (is_count || is_count_rc) begin
       reg_err = reg_write;
       for (int counter = 0; counter < COUNTERS; counter++) begin
         if (count_index == 3'(counter)) begin
@@ -194,13 +199,19 @@ module ft_regfile (
   end
 
   // COUNTERS
+  // A read of an alias restarts its counter in the cycle that the read data register takes the old count.
   assign count_increment = {inc_window_stall, inc_chain_step, inc_full, inc_spill, inc_learn, inc_hit, inc_lookup};
 
+  for (genvar index = 0; index < COUNTERS; index++) begin : g_restart
+    assign count_restart[index] = reg_access && !reg_write && is_count_rc && count_index == 3'(index);
+  end
+
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
     ft_counter u_counter (
       .clk       (clk),
       .rst       (rst),
       .clear     (counter_clear),
+      .restart   (count_restart[index]),
       .increment (count_increment[index]),
       .value     (count_value[index])
     );
diff --git a/rtl/montbard_ft.sv b/rtl/montbard_ft.sv
index 660544e..d5a2b99 100644
--- a/rtl/montbard_ft.sv
+++ b/rtl/montbard_ft.sv
@@ -4,7 +4,7 @@ module montbard_ft
 #(
   parameter int WINDOW_DEPTH = 25,
   parameter int SCAN_CHAIN_LENGTH = 530,           // longest stitched chain
-  parameter logic [3:0]  IDCODE_VERSION = 4'h1,          // metal-programmable, as the manufacturer code
+  parameter logic [3:0]  IDCODE_VERSION = 4'h3,          // metal-programmable, as the manufacturer code
   parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
 ) (
   input  logic        clk,
diff --git a/tb/ft_counter_tb.sv b/tb/ft_counter_tb.sv
new file mode 100644
index 0000000..a43f823
--- /dev/null
+++ b/tb/ft_counter_tb.sv
@@ -0,0 +1,110 @@
+`timescale 1ns/1ps
+
+module ft_counter_tb;
+
+  logic clk = 1'b0;
+  logic rst = 1'b1;
+  logic clear = 1'b0;
+  logic restart = 1'b0;
+  logic increment = 1'b0;
+  logic [31:0] value;
+  int errors = 0;
+
+  ft_counter dut (
+    .clk      (clk),
+    .rst      (rst),
+    .clear    (clear),
+    .restart  (restart),
+    .increment(increment),
+    .value    (value)
+  );
+
+  always #0.5 clk = ~clk;
+
+  function automatic void fail(string message);
+    errors++;
+    $display("UNIT FAIL: %0t: %s", $realtime, message);
+  endfunction
+
+  // One edge with the given controls. The value before the edge is what a read register takes at it.
+  task automatic step(input bit step_rst, input bit step_clear, input bit step_restart, input bit step_increment,
+                      input logic [31:0] old_value, input logic [31:0] new_value, input string what);
+    @(negedge clk);
+    rst = step_rst;
+    clear = step_clear;
+    restart = step_restart;
+    increment = step_increment;
+    if (value !== old_value) begin
+      fail($sformatf("%s: %h before the edge, expected %h", what, value, old_value));
+    end
+    @(negedge clk);
+    rst = 1'b0;
+    clear = 1'b0;
+    restart = 1'b0;
+    increment = 1'b0;
+    if (value !== new_value) begin
+      fail($sformatf("%s: %h after the edge, expected %h", what, value, new_value));
+    end
+  endtask
+
+  // The counter has no load port and 2^32 increments take too long, so its register is forced near the top and
+  // released, and it counts on from there through its ports.
+  task automatic start_at(input logic [31:0] start);
+    @(negedge clk);
+    force dut.value = start;
+    @(negedge clk);
+    release dut.value;
+    @(negedge clk);
+    if (value !== start) begin
+      fail($sformatf("forced start %h reads %h", start, value));
+    end
+  endtask
+
+  initial begin
+    // RESET AND COUNTING
+    repeat (3) begin
+      @(negedge clk);
+    end
+    step(1'b0, 1'b0, 1'b0, 1'b1, 32'h0, 32'h1, "first increment after reset");
+    step(1'b0, 1'b0, 1'b0, 1'b1, 32'h1, 32'h2, "second increment");
+    step(1'b0, 1'b0, 1'b1, 1'b0, 32'h2, 32'h0, "clearing read without an increment");
+    step(1'b0, 1'b0, 1'b1, 1'b1, 32'h0, 32'h1, "clearing read of 0 with an increment");
+
+    // SATURATION
+    start_at(32'hffff_fffe);
+    step(1'b0, 1'b0, 1'b0, 1'b1, 32'hffff_fffe, 32'hffff_ffff, "increment to the top");
+    step(1'b0, 1'b0, 1'b0, 1'b1, 32'hffff_ffff, 32'hffff_ffff, "increment at saturation");
+    step(1'b0, 1'b0, 1'b0, 1'b0, 32'hffff_ffff, 32'hffff_ffff, "idle at saturation");
+    step(1'b0, 1'b0, 1'b1, 1'b0, 32'hffff_ffff, 32'h0, "clearing read at saturation");
+    start_at(32'hffff_fffe);
+    step(1'b0, 1'b0, 1'b0, 1'b1, 32'hffff_fffe, 32'hffff_ffff, "increment to the top again");
+    step(1'b0, 1'b0, 1'b1, 1'b1, 32'hffff_ffff, 32'h1, "clearing read at saturation with an increment");
+    step(1'b0, 1'b0, 1'b0, 1'b1, 32'h1, 32'h2, "counting after a clearing read at saturation");
+    start_at(32'hffff_fffe);
+    step(1'b0, 1'b0, 1'b1, 1'b1, 32'hffff_fffe, 32'h1, "clearing read one below the top with an increment");
+
+    // PRIORITY
+    start_at(32'h8000_0001);
+    step(1'b0, 1'b1, 1'b1, 1'b1, 32'h8000_0001, 32'h0, "counter_clear over a clearing read and an increment");
+    start_at(32'hffff_ffff);
+    step(1'b1, 1'b0, 1'b1, 1'b1, 32'hffff_ffff, 32'h0, "reset over a clearing read and an increment");
+    start_at(32'hffff_ffff);
+    step(1'b1, 1'b1, 1'b0, 1'b1, 32'hffff_ffff, 32'h0, "reset with counter_clear");
+    step(1'b0, 1'b0, 1'b0, 1'b1, 32'h0, 32'h1, "increment after reset");
+
+    if (errors == 0) begin
+      $display("UNIT PASS");
+    end else begin
+      $display("UNIT FAIL: %0d mismatches", errors);
+      $error("%0d mismatches", errors);
+    end
+    $finish;
+  end
+
+  initial begin
+    #1000;
+    fail("watchdog expired");
+    $finish;
+  end
+
+endmodule
diff --git a/tb/montbard_ft_tb.sv b/tb/montbard_ft_tb.sv
index d9adbf6..d1829c1 100644
--- a/tb/montbard_ft_tb.sv
+++ b/tb/montbard_ft_tb.sv
@@ -43,7 +43,7 @@ module montbard_ft_tb;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_SCAN_CTRL = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14d46001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h34d46001;
   localparam int SCAN_CHAINS = 24;
 
   localparam logic [127:0] RESET_SEED0 = 128'h6d5a56da_255b0ec2_4167253d_43a38fb0;
@@ -266,6 +266,7 @@ module montbard_ft_tb;
   longint model_learns = 0;
   longint model_spills = 0;
   longint model_fulls = 0;
+  longint model_taken [7];  // returned by clearing reads, or lost to them, since the last clear
 
   function automatic logic [127:0] reset_seed(int t);
     case (t)
@@ -320,6 +321,7 @@ module montbard_ft_tb;
     model_learns = 0;
     model_spills = 0;
     model_fulls = 0;
+    model_taken = '{default: 0};
   endfunction
 
   function automatic void model_clear_counters();
@@ -328,6 +330,23 @@ module montbard_ft_tb;
     model_learns = 0;
     model_spills = 0;
     model_fulls = 0;
+    model_taken = '{default: 0};
+  endfunction
+
+  // Events of the five counters that the model follows, since the last clear
+  function automatic longint model_events(int counter);
+    case (counter)
+      0: return model_lookups;
+      1: return model_hits;
+      2: return model_learns;
+      3: return model_spills;
+      default: return model_fulls;
+    endcase
+  endfunction
+
+  // What a counter holds once the block is idle
+  function automatic longint model_count(int counter);
+    return model_events(counter) - model_taken[counter];
   endfunction
 
   function automatic int model_chain_free();
@@ -1190,25 +1209,21 @@ module montbard_ft_tb;
 
   task automatic check_counters(input string what);
     logic [31:0] value;
-    read_ok(ADDR_CNT_LOOKUPS, value);
-    if (value !== 32'(model_lookups)) begin
-      fail($sformatf("%s: CNT_LOOKUPS %0d, expected %0d", what, value, model_lookups));
-    end
-    read_ok(ADDR_CNT_HITS, value);
-    if (value !== 32'(model_hits)) begin
-      fail($sformatf("%s: CNT_HITS %0d, expected %0d", what, value, model_hits));
-    end
-    read_ok(ADDR_CNT_LEARNS, value);
-    if (value !== 32'(model_learns)) begin
-      fail($sformatf("%s: CNT_LEARNS %0d, expected %0d", what, value, model_learns));
-    end
-    read_ok(ADDR_CNT_SPILLS, value);
-    if (value !== 32'(model_spills)) begin
-      fail($sformatf("%s: CNT_SPILLS %0d, expected %0d", what, value, model_spills));
+    string names [5] = '{"CNT_LOOKUPS", "CNT_HITS", "CNT_LEARNS", "CNT_SPILLS", "CNT_FULLS"};
+    for (int counter = 0; counter < 5; counter++) begin
+      read_ok(ADDR_CNT_LOOKUPS + 12'(4 * counter), value);
+      if (value !== 32'(model_count(counter))) begin
+        fail($sformatf("%s: %s %0d, expected %0d (%0d events, %0d taken by clearing reads)", what, names[counter],
+                       value, model_count(counter), model_events(counter), model_taken[counter]));
+      end
     end
-    read_ok(ADDR_CNT_FULLS, value);
-    if (value !== 32'(model_fulls)) begin
-      fail($sformatf("%s: CNT_FULLS %0d, expected %0d", what, value, model_fulls));
+  endtask
+
+  // A clearing read; the model keeps what it returned
+  task automatic read_clear(input int counter, output logic [31:0] value, output bit slverr);
+    apb_read(ADDR_CNT_ALIAS + 12'(4 * counter), value, slverr);
+    if (!slverr && counter < 5) begin
+      model_taken[counter] += value;
     end
   endtask
 
@@ -2705,7 +2720,8 @@ module montbard_ft_tb;
     wait_quiet("counters");
     check_idle("after traffic, enable 1");
     check_counters("counters");
-    alias_error_case();
+    alias_read_case();
+    counter_clear_beside_read_case();
     write_ok(ADDR_CTRL, 32'h9);
     model_clear_counters();
     expect_read(ADDR_CTRL, 32'h1, 32'hffff_ffff, "CTRL after counter_clear");
@@ -2926,32 +2942,100 @@ module montbard_ft_tb;
     end
   endtask
 
-  // Revisions A and B have no counter alias at 0x0c0 to 0x0d8, so both reads and writes there are errors, and
-  // the counters keep their values.
-  task automatic alias_error_case();
+  // Clearing reads at 0x0c0 to 0x0d8 with the block idle: each returns its counter's value and leaves it at 0,
+  // while plain reads at 0x080 to 0x098 leave it alone. A write to an alias is an error and changes nothing.
+  task automatic alias_read_case();
     logic [31:0] kept [7];
+    logic [31:0] again;
     logic [31:0] value;
     logic [11:0] address;
     bit slverr;
     for (int i = 0; i < 7; i++) begin
       read_ok(ADDR_CNT_LOOKUPS + 12'(4 * i), kept[i]);
+      read_ok(ADDR_CNT_LOOKUPS + 12'(4 * i), again);
+      if (again !== kept[i]) begin
+        fail($sformatf("plain read of %h changed the counter from %0d to %0d", ADDR_CNT_LOOKUPS + 12'(4 * i),
+                       kept[i], again));
+      end
     end
     if (kept[0] == 0 || kept[1] == 0 || kept[2] == 0) begin
-      fail("alias case: counters still 0, so a cleared counter would not show");
+      fail("alias case: counters still 0, so a clearing read would not show");
     end
     for (int i = 0; i < 7; i++) begin
       address = ADDR_CNT_ALIAS + 12'(4 * i);
-      apb_read(address, value, slverr);
-      if (!slverr || value !== '0) begin
-        fail($sformatf("read of alias %h on the released map: pslverr %b data %h", address, slverr, value));
-      end
       write_refused(address, 32'h0);
+      expect_read(ADDR_CNT_LOOKUPS + 12'(4 * i), kept[i], 32'hffff_ffff, "counter after a write to its alias");
+      read_clear(i, value, slverr);
+      if (slverr || value !== kept[i]) begin
+        fail($sformatf("clearing read of %h: pslverr %b data %0d, expected %0d", address, slverr, value, kept[i]));
+      end
+      expect_read(ADDR_CNT_LOOKUPS + 12'(4 * i), 32'h0, 32'hffff_ffff, "counter after its clearing read");
+      read_clear(i, value, slverr);
+      if (slverr || value !== 32'h0) begin
+        fail($sformatf("second clearing read of %h: pslverr %b data %0d, expected 0", address, slverr, value));
+      end
       write_refused(address, 32'hffff_ffff);
+      expect_read(ADDR_CNT_LOOKUPS + 12'(4 * i), 32'h0, 32'hffff_ffff, "cleared counter after a write to its alias");
     end
-    for (int i = 0; i < 7; i++) begin
-      expect_read(ADDR_CNT_LOOKUPS + 12'(4 * i), kept[i], 32'hffff_ffff, "counter after alias accesses");
+    check_counters("counters after clearing reads");
+  endtask
+
+  // A clearing read just before and just after CTRL.counter_clear, with the block idle and then in a burst of
+  // lookups that runs across both. Events between the first read and the clear are lost to the clear.
+  task automatic counter_clear_beside_read_case();
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] third;
+    logic [31:0] value;
+    bit slverr;
+    int burst;
+    key_t key;
+    set_ctrl(1'b1, 1'b0);
+    for (int i = 0; i < 5; i++) begin
+      send_quiet(fresh_key(), 1'b0);
+    end
+    wait_quiet("clear beside a clearing read");
+    read_clear(0, first, slverr);
+    write_ok(ADDR_CTRL, 32'h9);
+    model_clear_counters();
+    read_clear(0, second, slverr);
+    if (first !== 32'(5) || second !== 32'h0) begin
+      fail($sformatf("idle: clearing reads around counter_clear returned %0d and %0d, expected 5 and 0", first,
+                     second));
+    end
+
+    burst = 400;
+    fork
+      begin
+        for (int i = 0; i < burst; i++) begin
+          send_quiet(fresh_key(), 1'b0);
+        end
+      end
+      begin
+        repeat (40) begin
+          @(negedge clk);
+        end
+        apb_read(ADDR_CNT_ALIAS, first, slverr);
+        write_ok(ADDR_CTRL, 32'h9);
+        apb_read(ADDR_CNT_ALIAS, second, slverr);
+      end
+    join
+    wait_quiet("burst across counter_clear");
+    apb_read(ADDR_CNT_ALIAS, third, slverr);
+    model_clear_counters();
+    if (first == 0 || second == 0 || third == 0) begin
+      fail($sformatf("burst: clearing reads %0d, %0d and %0d around counter_clear, each must count events", first,
+                     second, third));
+    end
+    if (64'(first) + 64'(second) + 64'(third) >= 64'(burst)) begin
+      fail($sformatf("burst: clearing reads %0d + %0d + %0d not below the %0d lookups, so counter_clear lost none",
+                     first, second, third, burst));
+    end
+    expect_read(ADDR_CNT_LOOKUPS, 32'h0, 32'hffff_ffff, "CNT_LOOKUPS after the burst's last clearing read");
+    for (int i = 1; i < 7; i++) begin
+      read_clear(i, value, slverr);
     end
-    check_counters("counters after alias accesses");
+    model_clear_counters();
   endtask
 
   // In a stream with one request in flight, each new request is in S0 alone for one cycle, while S1 to S6 are
@@ -4300,6 +4384,9 @@ module montbard_ft_tb;
       end
     end
 
+    clearing_read_apb_reset_case();
+    clearing_read_core_reset_case();
+
     // traffic still correct at the end
     set_ctrl(1'b1, 1'b0);
     background_keys = {};
@@ -4314,6 +4401,125 @@ module montbard_ft_tb;
     check_chain_free("resets end");
   endtask
 
+  // E1: an APB reset alone in each apb_pclk cycle of a clearing read, then the next clearing read at once. A read
+  // that the core took restarts the counter and its value never reaches the bus, so those events are lost; a read
+  // that the core never took leaves the count for the next one.
+  task automatic clearing_read_apb_reset_case();
+    logic [31:0] value;
+    logic [31:0] next;
+    longint expected;
+    bit slverr;
+    bit completed;
+    int lost;
+    int kept;
+    int finished;
+    set_ctrl(1'b1, 1'b0);
+    wait_quiet("clearing read and APB reset set-up");
+    read_clear(0, value, slverr);
+    lost = 0;
+    kept = 0;
+    finished = 0;
+    for (int offset = 0; offset < 12; offset++) begin
+      for (int i = 0; i < 3 + offset; i++) begin
+        send_quiet(fresh_key(), 1'b0);
+      end
+      wait_quiet("clearing read before an APB reset");
+      expected = model_count(0);
+      fork
+        apb_transfer(1'b0, ADDR_CNT_ALIAS, '0, value, slverr, completed);
+        begin
+          @(negedge apb_pclk);
+          repeat (offset) begin
+            @(negedge apb_pclk);
+          end
+          apb_presetn = 1'b0;
+          repeat (APB_RESET_CYCLES) begin
+            @(negedge apb_pclk);
+          end
+          apb_presetn = 1'b1;
+        end
+      join
+      apb_read(ADDR_CNT_ALIAS, next, slverr);
+      if (slverr) begin
+        fail($sformatf("first clearing read after an APB reset at offset %0d ended with apb_pslverr", offset));
+      end else if (completed) begin
+        finished++;
+        if (value !== 32'(expected) || next !== 32'h0) begin
+          fail($sformatf("APB reset at offset %0d after a clearing read ended: read %0d then %0d, expected %0d then 0",
+                         offset, value, next, expected));
+        end
+        model_taken[0] += expected;
+      end else if (next === 32'h0) begin
+        lost++;
+        model_taken[0] += expected;
+      end else if (next === 32'(expected)) begin
+        kept++;
+        model_taken[0] += expected;
+      end else begin
+        fail($sformatf("clearing read after an APB reset at offset %0d returned %0d, expected %0d or 0 (lost)",
+                       offset, next, expected));
+        model_taken[0] += next;
+      end
+    end
+    $display("note: clearing reads cut by an APB reset: %0d lost in the core, %0d not taken, %0d finished", lost, kept,
+             finished);
+    if (lost == 0) begin
+      fail("no APB reset of the sweep fell after the core took the clearing read");
+    end
+    check_counters("after clearing reads cut by APB resets");
+  endtask
+
+  // A core reset under traffic and a poll of clearing reads, then a clearing read in the first cycle after the
+  // reset ends. The counters restart from 0.
+  task automatic clearing_read_core_reset_case();
+    logic [31:0] value;
+    bit slverr;
+    int reads;
+    int counter;
+    background_stop = 1'b0;
+    background_keys = {};
+    reads = 0;
+    fork
+      background_requests();
+      begin
+        while (!background_stop) begin
+          repeat ($urandom_range(20, 0)) begin
+            @(negedge clk);
+          end
+          counter = $urandom_range(6, 0);
+          apb_read(ADDR_CNT_ALIAS + 12'(4 * counter), value, slverr);
+          if (slverr && !background_stop) begin
+            fail($sformatf("clearing read of counter %0d before the core reset ended with apb_pslverr", counter));
+          end
+          reads++;
+        end
+      end
+      begin
+        repeat (600) begin
+          @(negedge clk);
+        end
+        core_reset_in_traffic();
+        apb_read(ADDR_CNT_ALIAS + 12'h004, value, slverr);
+        if (!slverr && value !== 32'h0) begin
+          fail($sformatf("clearing read of CNT_HITS in the first cycle after a core reset returned %0d", value));
+        end
+      end
+    join
+    if (reads < 10) begin
+      fail($sformatf("only %0d clearing reads before the core reset", reads));
+    end
+    wait_init("core reset in mid-poll");
+    for (int i = 0; i < 7; i++) begin
+      read_clear(i, value, slverr);
+      if (slverr || value !== 32'h0) begin
+        fail($sformatf("clearing read of counter %0d after a core reset in mid-poll: pslverr %b data %0d", i, slverr,
+                       value));
+      end
+    end
+    check_counters("after a core reset in mid-poll");
+    set_ctrl(1'b1, 1'b0);
+  endtask
+
   // TEST: RANDOM
   task automatic test_random();
     key_t classes [$];
@@ -4362,10 +4568,193 @@ module montbard_ft_tb;
     wait_quiet("random end");
     check_counters("random end");
     check_chain_free("random end");
+    counter_poll_case();
     $display("note: %0d learns, %0d spills, %0d full, %0d walker responses, %0d unanswered at most", model_learns,
              model_spills, model_fulls, walker_responses, max_unanswered);
   endtask
 
+  // COUNTER POLL
+  // A fixed script of requests runs twice from the same state: once untouched, which gives every counter's total,
+  // and once under a poller of clearing reads at random spacing, with plain reads, alias writes and CTRL writes
+  // mixed in. Every counter's clearing reads and final read must add up to its total, and the five counters that
+  // the model follows must also match the model. Chain rows taken by software leave a few free entries, so that
+  // the script reaches spills, then full responses.
+  typedef struct {
+    key_t key;
+    bit learn;
+    int gap;
+  } poll_step_t;
+
+  poll_step_t poll_script [$];
+  bit poll_running = 1'b0;
+  longint poll_sum [7];
+  int poll_reads [7];
+  int poll_plain_reads = 0;
+  int poll_alias_writes = 0;
+  int poll_ctrl_writes = 0;
+
+  task automatic take_chain_entries(input int count);
+    write_ok(ADDR_ENTRY_DATA + 12'h4, 32'h0c0f_fee5);
+    write_ok(ADDR_ENTRY_DATA + 12'h8, 32'hf3f0_011a);
+    write_ok(ADDR_ENTRY_DATA + 12'hc, 32'h0000_01a5);
+    for (int entry = 0; entry < count; entry++) begin
+      write_ok(ADDR_ENTRY_SEL, {16'b0, 8'(entry), 8'd8});
+      write_ok(ADDR_ENTRY_DATA, 32'(entry));
+      write_ok(ADDR_ENTRY_CMD, 32'd2);
+      wait_entry_done("chain entry taken by software");
+      model_write_row(8, entry, {23'b0, 1'b1, 8'ha5, 32'hf3f0_011a, 32'h0c0f_fee5, 32'(entry)});
+    end
+  endtask
+
+  task automatic poll_start_state();
+    logic [31:0] value;
+    bit slverr;
+    set_ctrl(1'b0, 1'b0);
+    wait_quiet("poll start state");
+    table_clear();
+    take_chain_entries(248);
+    write_ok(ADDR_CTRL, 32'h8);
+    model_clear_counters();
+    for (int i = 0; i < 7; i++) begin
+      expect_read(ADDR_CNT_LOOKUPS + 12'(4 * i), 32'h0, 32'hffff_ffff, "counter at the poll start");
+    end
+    set_ctrl(1'b1, 1'b0);
+  endtask
+
+  task automatic poll_run_script();
+    foreach (poll_script[i]) begin
+      send_quiet(poll_script[i].key, poll_script[i].learn);
+      if (poll_script[i].gap > 0) begin
+        idle(poll_script[i].gap);
+      end
+    end
+    wait_quiet("poll script");
+  endtask
+
+  task automatic poller();
+    logic [31:0] value;
+    int counter;
+    int choice;
+    bit slverr;
+    while (poll_running) begin
+      repeat ($urandom_range(30, 0)) begin
+        @(negedge clk);
+      end
+      counter = $urandom_range(6, 0);
+      choice = $urandom_range(99, 0);
+      if (choice < 80) begin
+        read_clear(counter, value, slverr);
+        if (slverr) begin
+          fail($sformatf("clearing read of counter %0d in the poll ended with apb_pslverr", counter));
+        end else begin
+          poll_sum[counter] += value;
+          poll_reads[counter]++;
+        end
+      end else if (choice < 88) begin
+        read_ok(ADDR_CNT_LOOKUPS + 12'(4 * counter), value);
+        poll_plain_reads++;
+      end else if (choice < 94) begin
+        write_refused(ADDR_CNT_ALIAS + 12'(4 * counter), 32'(choice));
+        poll_alias_writes++;
+      end else begin
+        write_ok(ADDR_CTRL, 32'h1);
+        poll_ctrl_writes++;
+      end
+    end
+  endtask
+
+  task automatic counter_poll_case();
+    string names [7] = '{"CNT_LOOKUPS", "CNT_HITS", "CNT_LEARNS", "CNT_SPILLS", "CNT_FULLS", "CNT_CHAIN_STEPS",
+                         "CNT_WINDOW_STALLS"};
+    key_t classes [$];
+    key_t learned [$];
+    key_t key;
+    logic [31:0] total [7];
+    logic [31:0] value;
+    poll_step_t step;
+    bit slverr;
+    int choice;
+    longint start_cycle;
+    longint start_accepts;
+
+    // script
+    for (int c = 0; c < 6; c++) begin
+      classes.push_back(fresh_base());
+    end
+    poll_script = {};
+    for (int i = 0; i < 2500; i++) begin
+      choice = $urandom_range(99, 0);
+      if (choice < 30 && learned.size() > 0) begin
+        step.key = learned[$urandom_range(learned.size() - 1, 0)];
+      end else if (choice < 55) begin
+        step.key = sibling_key(classes[$urandom_range(classes.size() - 1, 0)], $urandom_range(3, 0) != 0);
+      end else begin
+        step.key = fresh_key();
+      end
+      step.learn = $urandom_range(2, 0) == 0;
+      if (step.learn) begin
+        learned.push_back(step.key);
+      end
+      step.gap = ($urandom_range(9, 0) == 0) ? $urandom_range(12, 1) : 0;
+      poll_script.push_back(step);
+    end
+
+    // totals without clearing reads
+    poll_start_state();
+    poll_run_script();
+    check_counters("poll script, totals");
+    for (int i = 0; i < 7; i++) begin
+      read_ok(ADDR_CNT_LOOKUPS + 12'(4 * i), total[i]);
+    end
+    $display("note: poll script totals %0d lookups, %0d hits, %0d learns, %0d spills, %0d full", total[0], total[1],
+             total[2], total[3], total[4]);
+    $display("note: poll script totals %0d chain steps, %0d window stalls", total[5], total[6]);
+    for (int i = 0; i < 7; i++) begin
+      if (total[i] == 0) begin
+        fail($sformatf("poll script gives no %s events, so that counter is not checked", names[i]));
+      end
+    end
+
+    // the same script under the poller
+    poll_start_state();
+    poll_sum = '{default: 0};
+    poll_reads = '{default: 0};
+    start_cycle = cycle;
+    start_accepts = accept_count;
+    poll_running = 1'b1;
+    fork
+      begin
+        poll_run_script();
+        poll_running = 1'b0;
+      end
+      poller();
+    join
+    for (int i = 0; i < 7; i++) begin
+      read_clear(i, value, slverr);
+      if (slverr) begin
+        fail($sformatf("final clearing read of %s ended with apb_pslverr", names[i]));
+      end
+      poll_sum[i] += value;
+    end
+    $display("note: poll of %0d cycles at %0d accepts per 1000 cycles, %0d to %0d clearing reads per counter",
+             cycle - start_cycle, (accept_count - start_accepts) * 1000 / (cycle - start_cycle), poll_reads.min()[0],
+             poll_reads.max()[0]);
+    $display("note: poll also made %0d plain reads, %0d alias writes and %0d CTRL writes", poll_plain_reads,
+             poll_alias_writes, poll_ctrl_writes);
+    for (int i = 0; i < 7; i++) begin
+      if (poll_sum[i] != longint'(total[i])) begin
+        fail($sformatf("%s: clearing reads add up to %0d over %0d reads, the same script counts %0d", names[i],
+                       poll_sum[i], poll_reads[i], total[i]));
+      end
+      if (i < 5 && poll_sum[i] != model_events(i)) begin
+        fail($sformatf("%s: clearing reads add up to %0d, the model counts %0d events", names[i], poll_sum[i],
+                       model_events(i)));
+      end
+      expect_read(ADDR_CNT_LOOKUPS + 12'(4 * i), 32'h0, 32'hffff_ffff, "counter after the final clearing read");
+    end
+    check_counters("after the poll");
+  endtask
+
   // RUN
   // Each test has a process of its own, which keeps every generated function of the simulator small.
   bit run_go = 1'b0;
