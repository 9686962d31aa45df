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
 
diff --git a/rtl/montbard_ft.sv b/rtl/montbard_ft.sv
index d5a2b99..43d3bc7 100644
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
@@ -369,6 +369,7 @@ module montbard_ft
   ft_ram_wrap u_table0_way0 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[0]),
     .func_we        (func_we[0]),
     .func_addr      (func_addr[0*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -389,6 +390,7 @@ module montbard_ft
   ft_ram_wrap u_table0_way1 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[1]),
     .func_we        (func_we[1]),
     .func_addr      (func_addr[1*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -409,6 +411,7 @@ module montbard_ft
   ft_ram_wrap u_table1_way0 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[2]),
     .func_we        (func_we[2]),
     .func_addr      (func_addr[2*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -429,6 +432,7 @@ module montbard_ft
   ft_ram_wrap u_table1_way1 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[3]),
     .func_we        (func_we[3]),
     .func_addr      (func_addr[3*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -449,6 +453,7 @@ module montbard_ft
   ft_ram_wrap u_table2_way0 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[4]),
     .func_we        (func_we[4]),
     .func_addr      (func_addr[4*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -469,6 +474,7 @@ module montbard_ft
   ft_ram_wrap u_table2_way1 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[5]),
     .func_we        (func_we[5]),
     .func_addr      (func_addr[5*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -489,6 +495,7 @@ module montbard_ft
   ft_ram_wrap u_table3_way0 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[6]),
     .func_we        (func_we[6]),
     .func_addr      (func_addr[6*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -509,6 +516,7 @@ module montbard_ft
   ft_ram_wrap u_table3_way1 (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[7]),
     .func_we        (func_we[7]),
     .func_addr      (func_addr[7*BUCKET_WIDTH +: BUCKET_WIDTH]),
@@ -529,6 +537,7 @@ module montbard_ft
   ft_ram_wrap u_chain (
     .clk            (clk),
     .scan_en        (scan_en),
+    .cg_force       (scan_cg_force),
     .func_ce        (func_ce[8]),
     .func_we        (func_we[8]),
     .func_addr      (func_addr[8*BUCKET_WIDTH +: BUCKET_WIDTH]),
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
