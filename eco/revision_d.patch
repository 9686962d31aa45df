diff --git a/design.json b/design.json
index dc70690..341c639 100644
--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/ft_sync2.sv",
     "rtl/ft_reset_sync.sv",
     "rtl/ft_icg.sv",
+    "rtl/ft_icg_macro.sv",
     "rtl/ft_counter.sv",
     "rtl/ft_stage_reg.sv",
     "rtl/ft_input_stage.sv",
diff --git a/doc/interface.rst b/doc/interface.rst
index ac55c9b..63823f5 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -558,8 +558,9 @@ performed there. The counter restarts and the count never reaches the bus, so th
 lost. Software must treat an APB reset as a gap in its statistics.
 
 Software tells this revision from revisions A and B by reading an alias. Revisions A and B end the read with
-``apb_pslverr``, because the address is not in their map, and revision C returns a count. The IDCODE version (section
-TAP) tells the revision to a tester, but the TAP is not reachable from software.
+``apb_pslverr``, because the address is not in their map, and revisions C and D return a count. Revision D answers
+exactly as revision C at every port and register, so software cannot tell the two apart. The IDCODE version
+(section TAP) tells the revision to a tester, but the TAP is not reachable from software.
 
 Rows and indirect access
 ~~~~~~~~~~~~~~~~~~~~~~~~
@@ -600,8 +601,8 @@ while it is low. Test-Logic-Reset selects IDCODE.
    * - ``4'b0001``
      - IDCODE
      - 32 bits, ``{version[3:0], 16'h4d46, manufacturer[10:0], 1'b1}``. Version and manufacturer are programmable
-       in metal (Specification, section Identification code). This revision reads ``32'h34d46001``: revision C,
-       version 3, manufacturer 0.
+       in metal (Specification, section Identification code). This revision reads ``32'h44d46001``: revision D,
+       version 4, manufacturer 0.
    * - ``4'b1000``
      - BIST_CTRL
      - 12 bits, below
@@ -672,7 +673,8 @@ so a capture taken while BIST runs may mix old and new bits. They are consistent
 
 The clock-gate force is for debug of the clock network. APB, indirect access and BIST work with it set. It must be
 set only while ``STATUS.idle`` is 1, with ``CTRL.enable`` at 0 or ``CTRL.pause`` at 1, and no request is accepted
-until it is cleared again.
+until it is cleared again. The seeds, counters, configuration, indirect data and table rows keep their values while
+it is set, and traffic may start once it is cleared.
 
 Resets
 ------
diff --git a/doc/specification.rst b/doc/specification.rst
index 1bc7fb6..6310a8e 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -501,8 +501,8 @@ because the block is delivered hardened and a chip that places its GDS cannot se
 
 Each of these 15 bits comes from its own pair of kit tie cells, ``TIEHIx1_ASAP7_75t_R`` and ``TIELOx1_ASAP7_75t_R``,
 in a wrapper ``ft_id_bit``. The bit's net sits on the cell that gives its value, and the other cell's output is left
-on a net of its own with no load. The RTL parameters ``IDCODE_VERSION`` (3) and ``IDCODE_MANUFACTURER`` (0) choose
-the cell of each pair when the block is built, so revision C reads ``32'h34d46001``. Synthesis keeps both
+on a net of its own with no load. The RTL parameters ``IDCODE_VERSION`` (4) and ``IDCODE_MANUFACTURER`` (0) choose
+the cell of each pair when the block is built, so revision D reads ``32'h44d46001``. Synthesis keeps both
 cells of every pair (dont_touch), and the capture logic is the only load of a bit's net. No other constant shares
 these nets, since synthesis cannot see through the cells.
 
diff --git a/doc/test_access.rst b/doc/test_access.rst
index c0301e0..d3585d7 100644
--- a/doc/test_access.rst
+++ b/doc/test_access.rst
@@ -174,7 +174,7 @@ changes on the falling edge, is valid from 12 ns. The registers read from the fi
    * - ``0001``, selected by Test-Logic-Reset
      - IDCODE
      - 32
-     - ``0x34d46001`` (revision C: version 3, manufacturer 0)
+     - ``0x44d46001`` (revision D: version 4, manufacturer 0)
    * - ``1000``
      - BIST_CTRL
      - 12
diff --git a/doc/test_access.toml b/doc/test_access.toml
index b424d72..0d875c6 100644
--- a/doc/test_access.toml
+++ b/doc/test_access.toml
@@ -50,7 +50,7 @@ fields = [
     { name = "marker", lsb = 0, width = 1, capture = { constant = 1 } },
     { name = "manufacturer", lsb = 1, width = 11, capture = { constant = 0 } },
     { name = "part", lsb = 12, width = 16, capture = { constant = 0x4d46 } },
-    { name = "version", lsb = 28, width = 4, capture = { constant = 3 } },
+    { name = "version", lsb = 28, width = 4, capture = { constant = 4 } },
 ]
 
 [tap.registers.BYPASS]
diff --git a/rtl/ft_apb_core.sv b/rtl/ft_apb_core.sv
index e1c4c94..facc201 100644
--- a/rtl/ft_apb_core.sv
+++ b/rtl/ft_apb_core.sv
@@ -2,6 +2,8 @@
 module ft_apb_core (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
+  input  logic        cg_force,
   input  logic        cmd_req,
   input  logic [11:0] cmd_addr,
   input  logic [31:0] cmd_wdata,
@@ -18,6 +20,7 @@ module ft_apb_core (
 );
 
   logic req_seen;
+  logic result_clk;
 
   ft_sync2 u_req_sync (
     .clk (clk),
@@ -44,9 +47,17 @@ module ft_apb_core (
     end
   end
 
+  // RESULT
+  ft_icg u_result_icg (
+    .clk        (clk),
+    .enable     (rst | reg_access),
+    .test_enable(scan_en | cg_force),
+    .gclk       (result_clk)
+  );
+
   // The core reset leaves the result alone, because the APB side may still be taking it through its
   // acknowledge synchronizer when the acknowledge is cleared.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge result_clk) begin
     if (reg_access) begin
       cmd_rdata <= reg_rdata;
       cmd_err <= reg_err;
diff --git a/rtl/ft_chain_walker.sv b/rtl/ft_chain_walker.sv
index 0fdb60f..c35eaf1 100644
--- a/rtl/ft_chain_walker.sv
+++ b/rtl/ft_chain_walker.sv
@@ -13,6 +13,7 @@ module ft_chain_walker
   output slot_t    walker_slot,
   output logic     walk_replay,
   output logic     walk_finish,
+  output logic     walk_update,   // registered superset of take, replay and finish
   input  key_t     walker_key,
   input  tag_t     walker_tag,
   input  logic     walker_learn,
@@ -73,6 +74,10 @@ module ft_chain_walker
   logic read_now;
   bucket_t read_address;
   logic read_clk;
+  logic deciding;
+  logic request_clk;
+  logic response_clk;
+  logic control_clk;
 
   // CHAIN READ REGISTER
   ft_icg u_read_icg (
@@ -118,6 +123,34 @@ module ft_chain_walker
   assign chain_wdata = chain_write_data;
   assign chain_step = read_now & ~((state == WALK_COMPARE) & entry_hit);
 
+  // CLOCK GATES
+  // A walk finishes or replays only in the load and compare states. The control registers hold
+  // while the walker idles with nothing queued and a zero age, when a reset would not change them
+  // either. The reset still opens the gate, so that a reset from an unknown state loads them.
+  assign deciding = (state == WALK_LOAD) | (state == WALK_COMPARE);
+  assign walk_update = walk_take | deciding;
+
+  ft_icg u_request_icg (
+    .clk        (clk),
+    .enable     (state == WALK_LOAD),
+    .test_enable(test_enable),
+    .gclk       (request_clk)
+  );
+
+  ft_icg u_response_icg (
+    .clk        (clk),
+    .enable     (deciding),
+    .test_enable(test_enable),
+    .gclk       (response_clk)
+  );
+
+  ft_icg u_control_icg (
+    .clk        (clk),
+    .enable     (rst | ~idle | walk_valid | (response_age != 2'd0)),
+    .test_enable(test_enable),
+    .gclk       (control_clk)
+  );
+
   // WALK
   assign walk_take = (state == WALK_IDLE) & walk_valid & ~response_valid;
   assign walker_slot = slot_q;
@@ -139,7 +172,7 @@ module ft_chain_walker
     endcase
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge control_clk) begin
     if (rst) begin
       state <= WALK_IDLE;
     end else begin
@@ -195,20 +228,20 @@ module ft_chain_walker
   end
 
   // REQUEST REGISTERS
-  always_ff @(posedge clk) begin
+  always_ff @(posedge control_clk) begin
     if (walk_take) begin
       slot_q <= walk_slot;
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge request_clk) begin
     if (state == WALK_LOAD) begin
       key_q <= walker_key;
       tag_q <= walker_tag;
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge control_clk) begin
     if (state == WALK_LOAD) begin
       pointer_q <= walker_head.index;
     end else if ((state == WALK_COMPARE) & ~entry_hit) begin
@@ -230,7 +263,7 @@ module ft_chain_walker
   end
 
   // RESPONSE
-  always_ff @(posedge clk) begin
+  always_ff @(posedge control_clk) begin
     if (rst) begin
       response_valid <= 1'b0;
     end else if (walk_finish) begin
@@ -240,7 +273,7 @@ module ft_chain_walker
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge response_clk) begin
     if (walk_finish) begin
       response.learned <= 1'b0;
       response.full <= 1'b0;
@@ -257,7 +290,7 @@ module ft_chain_walker
   end
 
   // A response that finds no empty slot soon asks the input for a bubble.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge control_clk) begin
     if (rst | ~response_valid | response_taken) begin
       response_age <= '0;
     end else if (response_age != RESPONSE_WAIT + 2'd1) begin
diff --git a/rtl/ft_counter.sv b/rtl/ft_counter.sv
index c5b026e..8f6d021 100644
--- a/rtl/ft_counter.sv
+++ b/rtl/ft_counter.sv
@@ -1,21 +1,56 @@
 // Saturating 32-bit event counter.
 module ft_counter (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        rst,
   input  logic        clear,
-  input  logic        restart,     // clearing read
+  input  logic        restart,         // clearing read
+  input  logic        restart_hint,    // registered superset of restart
   input  logic        increment,
+  input  logic        increment_hint,  // registered superset of increment
+  // The low and upper bits are clocked apart and keep their single register name.
+  /* verilator lint_off MULTIDRIVEN */
   output logic [31:0] value
+  /* verilator lint_on MULTIDRIVEN */
 );
 
-  always_ff @(posedge clk) begin
+  localparam int LOW_BITS = 4;
+
+  logic [31:0] next_value;
+  logic        upper_enable;
+  logic        upper_clk;
+
+  // NEXT COUNT
+  always_comb begin
+    next_value = value;
     if (rst || clear) begin
-      value <= '0;
+      next_value = '0;
     end else if (restart) begin
-      value <= {31'd0, increment};
+      next_value = {31'd0, increment};
     end else if (increment && value != '1) begin
-      value <= value + 32'd1;
+      next_value = value + 32'd1;
     end
   end
 
+  // LOW BITS
+  always_ff @(posedge clk) begin
+    value[LOW_BITS-1:0] <= next_value[LOW_BITS-1:0];
+  end
+
+  // UPPER BITS
+  // The upper bits move only on a carry out of the low bits or on a load to zero. The gate takes the hints
+  // rather than the exact increment and restart, which are late or reach back to the request and APB pins.
+  assign upper_enable = rst | clear | restart_hint | (&value[LOW_BITS-1:0] & increment_hint);
+
+  ft_icg u_upper_icg (
+    .clk        (clk),
+    .enable     (upper_enable),
+    .test_enable(test_enable),
+    .gclk       (upper_clk)
+  );
+
+  always_ff @(posedge upper_clk) begin
+    value[31:LOW_BITS] <= next_value[31:LOW_BITS];
+  end
+
 endmodule
diff --git a/rtl/ft_free_bitmap.sv b/rtl/ft_free_bitmap.sv
index a0b0401..74e9537 100644
--- a/rtl/ft_free_bitmap.sv
+++ b/rtl/ft_free_bitmap.sv
@@ -4,7 +4,9 @@ module ft_free_bitmap
 (
   input  logic    clk,
   input  logic    rst,
+  input  logic    test_enable,
   input  logic    take,          // a spill takes the offered entry at this edge
+  input  logic    take_possible, // registered superset of take, for the clock gates
   input  logic    bitmap_reset,  // every entry free, at the end of a clear
   input  logic    bitmap_write,  // software wrote a chain row
   input  bucket_t bitmap_index,
@@ -27,6 +29,9 @@ module ft_free_bitmap
   logic advance;
   logic loaded;   // the bitmap holds a clear's result
   logic settled;  // the group summaries follow the bitmap
+  logic search_clk;
+  logic offer_clk;
+  logic free_clk;
 
   // The lowest set bit is found in each byte and then among the bytes, so that the search is two short
   // priority chains in a row rather than one of 32.
@@ -83,9 +88,33 @@ module ft_free_bitmap
     end
   end
 
+  // CLOCK GATES
+  // The search holds while an entry is offered and nothing can be taken. The offer and count
+  // also load at a reset, a clear, a software write and while the summaries settle.
+  ft_icg u_search_icg (
+    .clk        (clk),
+    .enable     (take_possible | ~offer_valid),
+    .test_enable(test_enable),
+    .gclk       (search_clk)
+  );
+
+  ft_icg u_offer_icg (
+    .clk        (clk),
+    .enable     (rst | bitmap_reset | bitmap_write | take_possible | ~offer_valid | ~settled),
+    .test_enable(test_enable),
+    .gclk       (offer_clk)
+  );
+
+  ft_icg u_free_icg (
+    .clk        (clk),
+    .enable     (bitmap_reset | bitmap_write | take_possible),
+    .test_enable(test_enable),
+    .gclk       (free_clk)
+  );
+
   // After a clear or a software write the summaries are rebuilt for one cycle before an
   // entry is offered.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge offer_clk) begin
     if (rst | bitmap_reset | bitmap_write) begin
       settled <= 1'b0;
     end else begin
@@ -93,14 +122,14 @@ module ft_free_bitmap
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge search_clk) begin
     if (advance) begin
       group_any <= group_any_next;
       group_low <= group_low_next;
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge offer_clk) begin
     if (rst) begin
       loaded <= 1'b0;
     end else if (bitmap_reset) begin
@@ -108,7 +137,7 @@ module ft_free_bitmap
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge offer_clk) begin
     if (rst | bitmap_reset | bitmap_write) begin
       offer_valid <= 1'b0;
     end else if (advance & settled) begin
@@ -118,7 +147,7 @@ module ft_free_bitmap
   end
 
   // BITMAP
-  always_ff @(posedge clk) begin
+  always_ff @(posedge free_clk) begin
     if (bitmap_reset) begin
       free_q <= '1;
     end else if (bitmap_write) begin
@@ -129,7 +158,7 @@ module ft_free_bitmap
   end
 
   // FREE COUNT
-  always_ff @(posedge clk) begin
+  always_ff @(posedge offer_clk) begin
     if (rst) begin
       free_count <= '0;
     end else if (bitmap_reset) begin
diff --git a/rtl/ft_icg_macro.sv b/rtl/ft_icg_macro.sv
new file mode 100644
index 0000000..7d43dc8
--- /dev/null
+++ b/rtl/ft_icg_macro.sv
@@ -0,0 +1,16 @@
+// Clock gate wrapper for a macro's clock pin, whose load needs the strongest gate of the library.
+module ft_icg_macro (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gclk
+);
+
+  ICGx8DC_ASAP7_75t_R u_cell (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gclk)
+  );
+
+endmodule
diff --git a/rtl/ft_maint.sv b/rtl/ft_maint.sv
index dcd9847..0670c5d 100644
--- a/rtl/ft_maint.sv
+++ b/rtl/ft_maint.sv
@@ -2,6 +2,8 @@
 module ft_maint (
   input  logic             clk,
   input  logic             rst,
+  input  logic             scan_en,
+  input  logic             cg_force,
   input  logic             clear_req,
   input  logic             bist_req,
   input  logic             entry_req,
@@ -9,7 +11,10 @@ module ft_maint (
   input  logic [3:0]       entry_macro,
   input  logic [7:0]       entry_row,
   input  logic [127:0]     entry_wdata,
+  // Each word of the read and write data has a gate of its own, and the vectors keep their register names.
+  /* verilator lint_off MULTIDRIVEN */
   output logic [127:0]     entry_rdata,
+  /* verilator lint_on MULTIDRIVEN */
   output logic             entry_done,
   output logic             entry_busy,
   output logic             hold_accept,
@@ -23,7 +28,9 @@ module ft_maint (
   output logic [8:0]       maint_ce,
   output logic [8:0]       maint_we,
   output logic [7:0]       maint_addr,
+  /* verilator lint_off MULTIDRIVEN */
   output logic [127:0]     maint_wdata,
+  /* verilator lint_on MULTIDRIVEN */
   output logic             bist_pattern_en,
   output logic [1:0]       bist_pattern,
   output logic             bist_compare,
@@ -65,6 +72,9 @@ module ft_maint (
   logic       march_write;
   logic [7:0] march_addr;
   logic [1:0] march_pattern;
+  logic       test_enable;
+  logic       capture_enable;
+  logic       write_pending;
 
   // QUIESCE
   // Acceptance has been held for four cycles before pipe_idle is trusted, which covers the registered
@@ -238,10 +248,30 @@ module ft_maint (
       maint_addr <= command_row;
     end
 
-    maint_wdata <= start_entry && command_write ? entry_wdata : '0;
     bist_pattern <= march_pattern;
   end
 
+  // WRITE DATA
+  // The register is loaded in every cycle, but it changes only when a write starts or when a nonzero word
+  // returns to zero. Each gate opens on a pending write and while its own word is nonzero.
+  assign test_enable = scan_en | cg_force;
+  assign write_pending = entry_pending & command_write;
+
+  for (genvar part = 0; part < 4; part++) begin : g_write_data
+    logic write_clk;
+
+    ft_icg u_icg (
+      .clk        (clk),
+      .enable     (rst | write_pending | (|maint_wdata[32*part +: 32])),
+      .test_enable(test_enable),
+      .gclk       (write_clk)
+    );
+
+    always_ff @(posedge write_clk) begin
+      maint_wdata[32*part +: 32] <= start_entry && command_write ? entry_wdata[32*part +: 32] : '0;
+    end
+  end
+
   // BIST RESULT
   always_ff @(posedge clk) begin
     bist_clear <= rst || accept_bist;
@@ -263,14 +293,33 @@ module ft_maint (
 
   always_ff @(posedge clk) begin
     if (state == ENTRY_CAPTURE) begin
-      for (int macro = 0; macro < 9; macro++) begin
-        if (command_macro == 4'(macro)) begin
-          entry_rdata <= ram_rdata[128*macro +: 128];
-        end
-      end
       bitmap_index <= command_row;
       bitmap_valid <= entry_wdata[104];
     end
   end
 
+  // READ DATA
+  assign capture_enable = rst | state == ENTRY_CAPTURE;
+
+  for (genvar part = 0; part < 4; part++) begin : g_read_data
+    logic read_clk;
+
+    ft_icg u_icg (
+      .clk        (clk),
+      .enable     (capture_enable),
+      .test_enable(test_enable),
+      .gclk       (read_clk)
+    );
+
+    always_ff @(posedge read_clk) begin
+      if (state == ENTRY_CAPTURE) begin
+        for (int macro = 0; macro < 9; macro++) begin
+          if (command_macro == 4'(macro)) begin
+            entry_rdata[32*part +: 32] <= ram_rdata[128*macro + 32*part +: 32];
+          end
+        end
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/ft_pipeline.sv b/rtl/ft_pipeline.sv
index 42d848c..7037262 100644
--- a/rtl/ft_pipeline.sv
+++ b/rtl/ft_pipeline.sv
@@ -251,6 +251,11 @@ module ft_pipeline
   index_t mark_location;
   logic release_valid;
   slot_t release_slot;
+  logic learn_possible;
+  logic spill_possible;
+  logic wait_possible;
+  logic alloc_possible;
+  logic release_possible;
   logic s4_new;
   logic s5_valid;
   response_t s5_response;
@@ -299,6 +304,11 @@ module ft_pipeline
     .mark_location   (mark_location),
     .release_valid   (release_valid),
     .release_slot    (release_slot),
+    .learn_possible  (learn_possible),
+    .spill_possible  (spill_possible),
+    .wait_possible   (wait_possible),
+    .alloc_possible  (alloc_possible),
+    .release_possible(release_possible),
     .s4_new          (s4_new),
     .s5_valid        (s5_valid),
     .s5_response     (s5_response),
@@ -320,6 +330,7 @@ module ft_pipeline
   slot_t walker_slot;
   logic walk_replay;
   logic walk_finish;
+  logic walk_update;
   key_t walker_key;
   tag_t walker_tag;
   logic walker_learn;
@@ -363,6 +374,12 @@ module ft_pipeline
     .mark_location    (mark_location),
     .release_valid    (release_valid),
     .release_slot     (release_slot),
+    .learn_possible   (learn_possible),
+    .spill_possible   (spill_possible),
+    .wait_possible    (wait_possible),
+    .alloc_possible   (alloc_possible),
+    .release_possible (release_possible),
+    .walk_update      (walk_update),
     .main_write_valid (main_write_valid),
     .main_write_macro (main_write_macro),
     .main_write_row   (main_write_row),
@@ -389,16 +406,18 @@ module ft_pipeline
   );
 
   ft_free_bitmap u_free_bitmap (
-    .clk         (clk),
-    .rst         (rst),
-    .take        (take),
-    .bitmap_reset(bitmap_reset),
-    .bitmap_write(bitmap_write),
-    .bitmap_index(bitmap_index),
-    .bitmap_valid(bitmap_valid),
-    .offer_valid (offer_valid),
-    .offer_index (offer_index),
-    .free_count  (chain_free)
+    .clk          (clk),
+    .rst          (rst),
+    .test_enable  (test_enable),
+    .take         (take),
+    .take_possible(spill_possible),
+    .bitmap_reset (bitmap_reset),
+    .bitmap_write (bitmap_write),
+    .bitmap_index (bitmap_index),
+    .bitmap_valid (bitmap_valid),
+    .offer_valid  (offer_valid),
+    .offer_index  (offer_index),
+    .free_count   (chain_free)
   );
 
   // CHAIN WALKER
@@ -417,6 +436,7 @@ module ft_pipeline
     .walker_slot      (walker_slot),
     .walk_replay      (walk_replay),
     .walk_finish      (walk_finish),
+    .walk_update      (walk_update),
     .walker_key       (walker_key),
     .walker_tag       (walker_tag),
     .walker_learn     (walker_learn),
diff --git a/rtl/ft_ram_wrap.sv b/rtl/ft_ram_wrap.sv
index 0efb62d..01c5f42 100644
--- a/rtl/ft_ram_wrap.sv
+++ b/rtl/ft_ram_wrap.sv
@@ -2,6 +2,7 @@
 module ft_ram_wrap (
   input  logic         clk,
   input  logic         scan_en,
+  input  logic         cg_force,
   input  logic         func_ce,
   input  logic         func_we,
   input  logic [7:0]   func_addr,
@@ -20,6 +21,7 @@ module ft_ram_wrap (
 );
 
   logic         macro_ce;
+  logic         macro_clk;
   logic         macro_we;
   logic [7:0]   macro_addr;
   logic [127:0] write_pattern;
@@ -64,12 +66,20 @@ module ft_ram_wrap (
   end
 
   // MACRO
+  // The macro takes power at every clock edge, enabled or not, so its clock is gated by its own chip enable.
+  ft_icg_macro u_macro_icg (
+    .clk        (clk),
+    .enable     (macro_ce),
+    .test_enable(scan_en | cg_force),
+    .gclk       (macro_clk)
+  );
+
   fakeram_256x128 u_ram (
     .rd_out  (rd_data),
     .addr_in (macro_addr),
     .we_in   (macro_we),
     .wd_in   (macro_wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (macro_ce)
   );
 
diff --git a/rtl/ft_regfile.sv b/rtl/ft_regfile.sv
index 9d5511f..33b49e7 100644
--- a/rtl/ft_regfile.sv
+++ b/rtl/ft_regfile.sv
@@ -2,6 +2,8 @@
 module ft_regfile (
   input  logic         clk,
   input  logic         rst,
+  input  logic         scan_en,
+  input  logic         cg_force,
   input  logic         reg_access,
   input  logic [11:0]  reg_addr,
   input  logic [31:0]  reg_wdata,
@@ -10,14 +12,19 @@ module ft_regfile (
   output logic         reg_err,
   output logic         cfg_enable,
   output logic         cfg_pause,
+  // Each word of the seeds and data has a gate of its own, and the vectors keep their register names.
+  /* verilator lint_off MULTIDRIVEN */
   output logic [511:0] cfg_seed,
+  /* verilator lint_on MULTIDRIVEN */
   output logic         clear_req,
   output logic         bist_apb_req,
   output logic         entry_req,
   output logic         entry_write,
   output logic [3:0]   entry_macro,
   output logic [7:0]   entry_row,
+  /* verilator lint_off MULTIDRIVEN */
   output logic [127:0] entry_wdata,
+  /* verilator lint_on MULTIDRIVEN */
   input  logic [127:0] entry_rdata,
   input  logic         entry_done,
   input  logic         entry_busy,
@@ -80,6 +87,11 @@ module ft_regfile (
   logic [COUNTERS-1:0] count_increment;
   logic [COUNTERS-1:0] count_restart;
   logic [31:0]         count_value [COUNTERS];
+  logic [COUNTERS-1:0] count_hint;
+  logic                test_enable;
+  logic                seed_enable;
+  logic                data_enable;
+  logic                data_capture;
 
   assign word = reg_addr[11:2];
   assign seed_word = 4'(word - ADDR_SEED_FIRST);
@@ -133,21 +145,41 @@ module ft_regfile (
   assign write_ok = reg_access && reg_write && !reg_err;
 
   // CONTROL
-  // Seed and data words are written through a decode against constant word numbers. A variable index
-  // becomes a shift by a negative offset in the netlist, which some simulators read as no shift.
   always_ff @(posedge clk) begin
     if (rst) begin
       cfg_enable <= 1'b0;
       cfg_pause <= 1'b0;
-      cfg_seed <= DEFAULT_SEED;
     end else if (write_ok && word == ADDR_CTRL) begin
       cfg_enable <= reg_wdata[0];
       cfg_pause <= reg_wdata[1];
-    end else if (write_ok && is_seed) begin
-      for (int part = 0; part < 16; part++) begin
-        if (seed_word == 4'(part)) begin
-          cfg_seed[32*part +: 32] <= reg_wdata;
-        end
+    end
+  end
+
+  // CLOCK GATES
+  // Every write and clearing read takes reg_access, so the gates open on it and on reset. The address and
+  // write flag come from the APB clock and stay off the enables.
+  assign test_enable = scan_en | cg_force;
+  assign seed_enable = rst | reg_access;
+  assign data_enable = rst | reg_access | entry_done;
+
+  // SEEDS
+  // Seed and data words are written through a decode against constant word numbers. A variable index
+  // becomes a shift by a negative offset in the netlist, which some simulators read as no shift.
+  for (genvar part = 0; part < 16; part++) begin : g_seed
+    logic seed_clk;
+
+    ft_icg u_icg (
+      .clk        (clk),
+      .enable     (seed_enable),
+      .test_enable(test_enable),
+      .gclk       (seed_clk)
+    );
+
+    always_ff @(posedge seed_clk) begin
+      if (rst) begin
+        cfg_seed[32*part +: 32] <= DEFAULT_SEED[32*part +: 32];
+      end else if (write_ok && is_seed && seed_word == 4'(part)) begin
+        cfg_seed[32*part +: 32] <= reg_wdata;
       end
     end
   end
@@ -183,18 +215,33 @@ module ft_regfile (
     if (rst) begin
       entry_macro <= 4'd0;
       entry_row <= 8'd0;
-      entry_wdata <= '0;
     end else if (write_ok && word == ADDR_ENTRY_SEL) begin
       entry_macro <= reg_wdata[3:0];
       entry_row <= reg_wdata[15:8];
-    end else if (write_ok && is_data) begin
-      for (int part = 0; part < 4; part++) begin
-        if (data_word == 2'(part)) begin
-          entry_wdata[32*part +: 32] <= reg_wdata;
-        end
+    end
+  end
+
+  // Read data is captured unless a selection write comes in the same cycle.
+  assign data_capture = entry_done && !entry_write && !(write_ok && word == ADDR_ENTRY_SEL);
+
+  for (genvar part = 0; part < 4; part++) begin : g_data
+    logic data_clk;
+
+    ft_icg u_icg (
+      .clk        (clk),
+      .enable     (data_enable),
+      .test_enable(test_enable),
+      .gclk       (data_clk)
+    );
+
+    always_ff @(posedge data_clk) begin
+      if (rst) begin
+        entry_wdata[32*part +: 32] <= '0;
+      end else if (write_ok && is_data && data_word == 2'(part)) begin
+        entry_wdata[32*part +: 32] <= reg_wdata;
+      end else if (data_capture) begin
+        entry_wdata[32*part +: 32] <= entry_rdata[32*part +: 32];
       end
-    end else if (entry_done && !entry_write) begin
-      entry_wdata <= entry_rdata;
     end
   end
 
@@ -206,14 +253,22 @@ module ft_regfile (
     assign count_restart[index] = reg_access && !reg_write && is_count_rc && count_index == 3'(index);
   end
 
+  // The upper bits' gates take an increment from registers. The ready register stands for a lookup, whose
+  // increment carries req_valid. Spills and chain steps are decided late in S5 and the walker, so their gates
+  // open whenever the low bits are all ones.
+  assign count_hint = {inc_window_stall, 1'b1, inc_full, 1'b1, inc_learn, inc_hit, accepting};
+
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
     ft_counter u_counter (
-      .clk       (clk),
-      .rst       (rst),
-      .clear     (counter_clear),
-      .restart   (count_restart[index]),
-      .increment (count_increment[index]),
-      .value     (count_value[index])
+      .clk           (clk),
+      .test_enable   (test_enable),
+      .rst           (rst),
+      .clear         (counter_clear),
+      .restart       (count_restart[index]),
+      .restart_hint  (reg_access),
+      .increment     (count_increment[index]),
+      .increment_hint(count_hint[index]),
+      .value         (count_value[index])
     );
   end
 
diff --git a/rtl/ft_resolve.sv b/rtl/ft_resolve.sv
index 90d4c40..d35d8da 100644
--- a/rtl/ft_resolve.sv
+++ b/rtl/ft_resolve.sv
@@ -53,6 +53,13 @@ module ft_resolve
   output logic    release_valid,
   output slot_t   release_slot,
 
+  // clock gate enables, registered supersets of the updates above
+  output logic    learn_possible,  // place, spill or mark
+  output logic    spill_possible,  // take
+  output logic    wait_possible,   // allocation of a waiting entry
+  output logic    alloc_possible,  // any allocation or mark
+  output logic    release_possible,
+
   // S5 register
   output logic    s4_new,          // a request in S4 that is not a replay
   output logic    s5_valid,        // a response leaves at the next edge
@@ -270,6 +277,19 @@ module ft_resolve
     take = s4_valid & spill;
   end
 
+  // GATE ENABLES
+  // The window, queues and free bitmap load at the next edge from the outcome above, which settles
+  // too late for a clock gate. Their gates open on these supersets instead, taken from the S4
+  // registers, the window states and the last allocation.
+  logic head_possible;
+
+  assign head_possible = (last_alloc & (last_kind == KIND_SPILL)) | s4_head.valid | s4.row_head.valid;
+  assign learn_possible = s4_valid & current.learn;
+  assign spill_possible = learn_possible & offer_valid;
+  assign wait_possible = s4_valid & ~current.replay & ((|waiting) | head_possible);
+  assign alloc_possible = learn_possible | wait_possible;
+  assign release_possible = s4_valid & current.replay;
+
   // S5 REGISTER
   response_t response;
   logic last_clk;
diff --git a/rtl/ft_slot_queue.sv b/rtl/ft_slot_queue.sv
index efa5f99..6db0c6e 100644
--- a/rtl/ft_slot_queue.sv
+++ b/rtl/ft_slot_queue.sv
@@ -6,7 +6,9 @@ module ft_slot_queue
 ) (
   input  logic  clk,
   input  logic  rst,
+  input  logic  test_enable,
   input  logic  push,
+  input  logic  push_possible,  // registered superset of push, for the storage clock gate
   input  slot_t push_slot,
   input  logic  pop,
   output logic  head_valid,
@@ -50,7 +52,16 @@ module ft_slot_queue
   // STORAGE
   // Positions are decoded one by one, so a depth that is not a power of two never
   // writes or reads past the end.
-  always_ff @(posedge clk) begin
+  logic storage_clk;
+
+  ft_icg u_storage_icg (
+    .clk        (clk),
+    .enable     (push_possible),
+    .test_enable(test_enable),
+    .gclk       (storage_clk)
+  );
+
+  always_ff @(posedge storage_clk) begin
     for (int i = 0; i < DEPTH; i++) begin
       if (push & (write_pointer == POINTER_WIDTH'(i))) begin
         slots[i] <= push_slot;
diff --git a/rtl/ft_window.sv b/rtl/ft_window.sv
index df1f1de..d246ed4 100644
--- a/rtl/ft_window.sv
+++ b/rtl/ft_window.sv
@@ -43,6 +43,14 @@ module ft_window
   input  logic    release_valid,   // a replay resolved without keeping its entry
   input  slot_t   release_slot,
 
+  // registered supersets of the updates, for the clock gates
+  input  logic    learn_possible,
+  input  logic    spill_possible,
+  input  logic    wait_possible,
+  input  logic    alloc_possible,
+  input  logic    release_possible,
+  input  logic    walk_update,     // the walker may take, replay or finish an entry
+
   // main write, one per write slot
   output logic    main_write_valid,
   output logic [2:0] main_write_macro,
@@ -107,6 +115,8 @@ module ft_window
   logic [DEPTH-1:0] live;
   logic [DEPTH-1:0] live_place;
   logic [DEPTH-1:0] load;
+  logic [DEPTH-1:0] placed_done;  // placed with no write left
+  logic [DEPTH-1:0] retiring;     // written and aged
 
   slot_t main_slot;
   slot_t chain_slot;
@@ -119,10 +129,37 @@ module ft_window
       waiting[i] = (state[i] == STATE_WAIT) | (state[i] == STATE_WALK) | (state[i] == STATE_REPLAY);
       queued[i] = state[i] == STATE_WAIT;
       load[i] = alloc & (alloc_slot == slot_t'(i));
+      placed_done[i] = (state[i] == STATE_PLACED) & ~main_pending[i] & ~chain_pending[i];
+      retiring[i] = (state[i] == STATE_WRITTEN) & aged[i];
       location[i*INDEX_WIDTH +: INDEX_WIDTH] = entry_location[i];
     end
   end
 
+  // STATE AND LOCATION GATES
+  // Each array has one gate, since an array split across gated clocks would be driven from
+  // several clocks. The state gate opens for every event below that can move a state, the
+  // write and retirement steps included.
+  logic state_enable;
+  logic state_clk;
+  logic location_clk;
+
+  assign state_enable = rst | alloc_possible | release_possible | walk_update | main_write_done
+                      | chain_write_done | (|placed_done) | (|retiring);
+
+  ft_icg u_state_icg (
+    .clk        (clk),
+    .enable     (state_enable),
+    .test_enable(test_enable),
+    .gclk       (state_clk)
+  );
+
+  ft_icg u_location_icg (
+    .clk        (clk),
+    .enable     (alloc_possible),
+    .test_enable(test_enable),
+    .gclk       (location_clk)
+  );
+
   // ENTRY STATE
   // A written entry stays two more edges, until every request that read its row
   // before the write has passed S5.
@@ -142,7 +179,7 @@ module ft_window
     assign superseded = alloc & (alloc_kind == KIND_SPILL) & live_place[i] & entry_spill[i]
                       & (entry_row[i] == alloc_row);
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge state_clk) begin
       if (rst) begin
         state[i] <= STATE_FREE;
       end else if (load[i]) begin
@@ -197,7 +234,7 @@ module ft_window
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge location_clk) begin
       if (load[i]) begin
         entry_location[i] <= alloc_location;
       end else if (mark[i]) begin
@@ -331,43 +368,49 @@ module ft_window
   ft_slot_queue #(
     .DEPTH(DEPTH)
   ) u_main_queue (
-    .clk         (clk),
-    .rst         (rst),
-    .push        (alloc & (alloc_kind != KIND_WAIT)),
-    .push_slot   (alloc_slot),
-    .pop         (main_write_done),
-    .head_valid  (main_queued),
-    .head_slot   (main_slot),
-    .second_valid(main_second_valid),
-    .second_slot (main_second_slot)
+    .clk          (clk),
+    .rst          (rst),
+    .test_enable  (test_enable),
+    .push         (alloc & (alloc_kind != KIND_WAIT)),
+    .push_possible(learn_possible),
+    .push_slot    (alloc_slot),
+    .pop          (main_write_done),
+    .head_valid   (main_queued),
+    .head_slot    (main_slot),
+    .second_valid (main_second_valid),
+    .second_slot  (main_second_slot)
   );
 
   ft_slot_queue #(
     .DEPTH(DEPTH)
   ) u_chain_queue (
-    .clk         (clk),
-    .rst         (rst),
-    .push        (alloc & (alloc_kind == KIND_SPILL)),
-    .push_slot   (alloc_slot),
-    .pop         (chain_write_done),
-    .head_valid  (chain_queued),
-    .head_slot   (chain_slot),
-    .second_valid(chain_second_valid),
-    .second_slot (chain_second_slot)
+    .clk          (clk),
+    .rst          (rst),
+    .test_enable  (test_enable),
+    .push         (alloc & (alloc_kind == KIND_SPILL)),
+    .push_possible(spill_possible),
+    .push_slot    (alloc_slot),
+    .pop          (chain_write_done),
+    .head_valid   (chain_queued),
+    .head_slot    (chain_slot),
+    .second_valid (chain_second_valid),
+    .second_slot  (chain_second_slot)
   );
 
   ft_slot_queue #(
     .DEPTH(DEPTH)
   ) u_walk_queue (
-    .clk         (clk),
-    .rst         (rst),
-    .push        (alloc & (alloc_kind == KIND_WAIT)),
-    .push_slot   (alloc_slot),
-    .pop         (walk_take),
-    .head_valid  (walk_valid),
-    .head_slot   (walk_slot),
-    .second_valid(),
-    .second_slot ()
+    .clk          (clk),
+    .rst          (rst),
+    .test_enable  (test_enable),
+    .push         (alloc & (alloc_kind == KIND_WAIT)),
+    .push_possible(wait_possible),
+    .push_slot    (alloc_slot),
+    .pop          (walk_take),
+    .head_valid   (walk_valid),
+    .head_slot    (walk_slot),
+    .second_valid (),
+    .second_slot  ()
   );
 
   // SLOT READS
diff --git a/rtl/montbard_ft.sv b/rtl/montbard_ft.sv
index d5a2b99..8b41fc1 100644
--- a/rtl/montbard_ft.sv
+++ b/rtl/montbard_ft.sv
@@ -4,7 +4,7 @@ module montbard_ft
 #(
   parameter int WINDOW_DEPTH = 25,
   parameter int SCAN_CHAIN_LENGTH = 530,           // longest stitched chain
-  parameter logic [3:0]  IDCODE_VERSION = 4'h3,          // metal-programmable, as the manufacturer code
+  parameter logic [3:0]  IDCODE_VERSION = 4'h4,          // metal-programmable, as the manufacturer code
   parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
 ) (
   input  logic        clk,
@@ -71,6 +71,7 @@ module montbard_ft
   logic        reg_write;
   logic [31:0] reg_rdata;
   logic        reg_err;
+  logic        scan_cg_force;
 
   ft_apb_if u_apb_if (
     .apb_pclk   (apb_pclk),
@@ -96,6 +97,8 @@ module montbard_ft
   ft_apb_core u_apb_core (
     .clk       (clk),
     .rst       (core_rst),
+    .scan_en   (scan_en),
+    .cg_force  (scan_cg_force),
     .cmd_req   (cmd_req),
     .cmd_addr  (cmd_addr),
     .cmd_wdata (cmd_wdata),
@@ -131,7 +134,6 @@ module montbard_ft
   logic         bist_done;
   logic [8:0]   bist_fail;
   logic         scan_req_hold;
-  logic         scan_cg_force;
   logic         pipe_idle;
   logic [5:0]   window_used;
   logic [8:0]   chain_free;
@@ -146,6 +148,8 @@ module montbard_ft
   ft_regfile u_regfile (
     .clk             (clk),
     .rst             (core_rst),
+    .scan_en         (scan_en),
+    .cg_force        (scan_cg_force),
     .reg_access      (reg_access),
     .reg_addr        (reg_addr),
     .reg_wdata       (reg_wdata),
@@ -276,6 +280,8 @@ module montbard_ft
   ft_maint u_maint (
     .clk            (clk),
     .rst            (core_rst),
+    .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .clear_req      (clear_req),
     .bist_req       (bist_req),
     .entry_req      (entry_req),
@@ -369,6 +375,7 @@ module montbard_ft
   ft_ram_wrap u_table0_way0 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[0]),
     .func_we        (func_we[0]),
     .func_addr      (func_addr[0*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -389,6 +396,7 @@ module montbard_ft
   ft_ram_wrap u_table0_way1 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[1]),
     .func_we        (func_we[1]),
     .func_addr      (func_addr[1*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -409,6 +417,7 @@ module montbard_ft
   ft_ram_wrap u_table1_way0 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[2]),
     .func_we        (func_we[2]),
     .func_addr      (func_addr[2*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -429,6 +438,7 @@ module montbard_ft
   ft_ram_wrap u_table1_way1 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[3]),
     .func_we        (func_we[3]),
     .func_addr      (func_addr[3*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -449,6 +459,7 @@ module montbard_ft
   ft_ram_wrap u_table2_way0 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[4]),
     .func_we        (func_we[4]),
     .func_addr      (func_addr[4*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -469,6 +480,7 @@ module montbard_ft
   ft_ram_wrap u_table2_way1 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[5]),
     .func_we        (func_we[5]),
     .func_addr      (func_addr[5*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -489,6 +501,7 @@ module montbard_ft
   ft_ram_wrap u_table3_way0 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[6]),
     .func_we        (func_we[6]),
     .func_addr      (func_addr[6*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -509,6 +522,7 @@ module montbard_ft
   ft_ram_wrap u_table3_way1 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[7]),
     .func_we        (func_we[7]),
     .func_addr      (func_addr[7*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -529,6 +543,7 @@ module montbard_ft
   ft_ram_wrap u_chain (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[8]),
     .func_we        (func_we[8]),
     .func_addr      (func_addr[8*BUCKET_WIDTH +: BUCKET_WIDTH]),
diff --git a/tb/ft_counter_tb.sv b/tb/ft_counter_tb.sv
index a43f823..d996573 100644
--- a/tb/ft_counter_tb.sv
+++ b/tb/ft_counter_tb.sv
@@ -7,16 +7,28 @@ module ft_counter_tb;
   logic clear = 1'b0;
   logic restart = 1'b0;
   logic increment = 1'b0;
+  logic test_enable = 1'b0;
+  logic open_hint = 1'b0;
+  logic restart_hint;
+  logic increment_hint;
   logic [31:0] value;
   int errors = 0;
 
+  // The hints are the exact events unless open_hint widens them, which is the narrowest gate the counter must
+  // work with.
+  assign restart_hint = restart | open_hint;
+  assign increment_hint = increment | open_hint;
+
   ft_counter dut (
-    .clk      (clk),
-    .rst      (rst),
-    .clear    (clear),
-    .restart  (restart),
-    .increment(increment),
-    .value    (value)
+    .clk           (clk),
+    .test_enable   (test_enable),
+    .rst           (rst),
+    .clear         (clear),
+    .restart       (restart),
+    .restart_hint  (restart_hint),
+    .increment     (increment),
+    .increment_hint(increment_hint),
+    .value         (value)
   );
 
   always #0.5 clk = ~clk;
@@ -83,6 +95,30 @@ module ft_counter_tb;
     start_at(32'hffff_fffe);
     step(1'b0, 1'b0, 1'b1, 1'b1, 32'hffff_fffe, 32'h1, "clearing read one below the top with an increment");
 
+    // CARRY INTO THE GATED BITS
+    start_at(32'h0000_000f);
+    step(1'b0, 1'b0, 1'b0, 1'b1, 32'h0000_000f, 32'h0000_0010, "carry out of the low bits");
+    start_at(32'h1234_56ff);
+    step(1'b0, 1'b0, 1'b0, 1'b0, 32'h1234_56ff, 32'h1234_56ff, "idle with the low bits all ones");
+    step(1'b0, 1'b0, 1'b0, 1'b1, 32'h1234_56ff, 32'h1234_5700, "carry across two nibbles");
+    step(1'b0, 1'b0, 1'b1, 1'b0, 32'h1234_5700, 32'h0, "clearing read of the upper bits");
+    start_at(32'h0000_1234);
+    step(1'b0, 1'b1, 1'b0, 1'b0, 32'h0000_1234, 32'h0, "counter_clear alone");
+    start_at(32'h0000_1234);
+    step(1'b1, 1'b0, 1'b0, 1'b0, 32'h0000_1234, 32'h0, "reset alone");
+
+    // GATE FORCED OPEN
+    // The gate opens in every cycle, and the count must move only on its own events.
+    test_enable = 1'b1;
+    open_hint = 1'b1;
+    start_at(32'h8765_432f);
+    step(1'b0, 1'b0, 1'b0, 1'b0, 32'h8765_432f, 32'h8765_432f, "idle with the gate forced open");
+    step(1'b0, 1'b0, 1'b0, 1'b1, 32'h8765_432f, 32'h8765_4330, "carry with the gate forced open");
+    step(1'b0, 1'b0, 1'b0, 1'b0, 32'h8765_4330, 32'h8765_4330, "idle after the carry");
+    step(1'b0, 1'b1, 1'b0, 1'b0, 32'h8765_4330, 32'h0, "counter_clear with the gate forced open");
+    test_enable = 1'b0;
+    open_hint = 1'b0;
+
     // PRIORITY
     start_at(32'h8000_0001);
     step(1'b0, 1'b1, 1'b1, 1'b1, 32'h8000_0001, 32'h0, "counter_clear over a clearing read and an increment");
diff --git a/tb/montbard_ft_tb.sv b/tb/montbard_ft_tb.sv
index d1829c1..f90854f 100644
--- a/tb/montbard_ft_tb.sv
+++ b/tb/montbard_ft_tb.sv
@@ -43,7 +43,7 @@ module montbard_ft_tb;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_SCAN_CTRL = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h34d46001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h44d46001;
   localparam int SCAN_CHAINS = 24;
 
   localparam logic [127:0] RESET_SEED0 = 128'h6d5a56da_255b0ec2_4167253d_43a38fb0;
