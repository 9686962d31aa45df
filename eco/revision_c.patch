diff --git a/doc/interface.rst b/doc/interface.rst
index a6abba3..bd0aad1 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -391,6 +391,10 @@ not. Where the order of two responses is free, the table says so.
        after changing seeds.
    * - counter increment and ``CTRL.counter_clear`` in the same cycle
      - The counter reads 0 or 1 afterwards; either is correct.
+   * - clearing read of a counter while its events arrive
+     - Each event is returned by exactly one clearing read, the first one that the core performs after it or, for an
+       event in the cycle of a read, the next one. The values read add up to every event since the counter was last
+       cleared, until it saturates.
 
 APB
 ---
@@ -409,7 +413,7 @@ every transfer still returns its own data, only later.
 A transfer ends with ``apb_pslverr`` high, and changes no register but ``ENTRY_CMD.error``, when
 
 - its address is not in the map below;
-- it writes ``STATUS``, a counter or ``BIST_STATUS``;
+- it writes ``STATUS``, a counter, a counter's clearing alias or ``BIST_STATUS``;
 - it writes a seed while ``CTRL.enable`` is 1;
 - it writes ``ENTRY_SEL``, ``ENTRY_DATA0`` to ``ENTRY_DATA3`` or ``ENTRY_CMD`` while ``STATUS.entry_busy`` is 1;
 - it writes ``ENTRY_CMD`` with a value other than 1 or 2;
@@ -425,7 +429,7 @@ Register map
 ~~~~~~~~~~~~
 
 All registers are in the core domain and take their reset values from the core reset. Bits not listed read 0 and
-ignore writes.
+ignore writes. Access RC is a read that restarts a counter (Counters below).
 
 .. list-table::
    :header-rows: 1
@@ -479,6 +483,34 @@ ignore writes.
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
@@ -502,9 +534,32 @@ ignore writes.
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
 
@@ -544,8 +599,8 @@ while it is low. Test-Logic-Reset selects IDCODE.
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
@@ -672,7 +727,7 @@ The Specification, section Resets, derives these lengths.
        ``apb_pslverr`` until the APB side has seen the core reset end.
      - The transfer in progress is abandoned and ``apb_pready`` stays low while the APB side is in reset. A command
        already passed to the core completes there exactly once and its answer is dropped; a new transfer waits for
-       it to close.
+       it to close. A clearing read dropped in this way has restarted its counter, and its count is lost.
      - no effect
    * - TAP
      - no effect on the controller; the core copies of the SCAN_CTRL bits are cleared
diff --git a/doc/specification.rst b/doc/specification.rst
index d4b7d41..869be0f 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -301,6 +301,45 @@ Seven 32-bit saturating counters (lookups, hits, learns, spills, full responses,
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
 
@@ -459,8 +498,8 @@ because the block is delivered hardened and a chip that places its GDS cannot se
 
 Each of these 15 bits comes from its own pair of kit tie cells, ``TIEHIx1_ASAP7_75t_R`` and ``TIELOx1_ASAP7_75t_R``,
 in a wrapper ``ft_id_bit``. The bit's net sits on the cell that gives its value, and the other cell's output is left
-on a net of its own with no load. The RTL parameters ``IDCODE_VERSION`` (1) and ``IDCODE_MANUFACTURER`` (0) choose
-the cell of each pair when the block is built, so revision A reads ``32'h14d46001`` as before. Synthesis keeps both
+on a net of its own with no load. The RTL parameters ``IDCODE_VERSION`` (3) and ``IDCODE_MANUFACTURER`` (0) choose
+the cell of each pair when the block is built, so revision C reads ``32'h34d46001``. Synthesis keeps both
 cells of every pair (dont_touch), and the capture logic is the only load of a bit's net. No other constant shares
 these nets, since synthesis cannot see through the cells.
 
@@ -749,6 +788,14 @@ that RTL, gate simulation of the revision's netlist, and the TAP check of its ne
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
diff --git a/tb/montbard_ft_tb.sv b/tb/montbard_ft_tb.sv
index 1840b24..6f81adc 100644
--- a/tb/montbard_ft_tb.sv
+++ b/tb/montbard_ft_tb.sv
@@ -42,7 +42,7 @@ module montbard_ft_tb;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_SCAN_CTRL = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14d46001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h34d46001;
   localparam int SCAN_CHAINS = 24;
 
   localparam logic [127:0] RESET_SEED0 = 128'h6d5a56da_255b0ec2_4167253d_43a38fb0;
