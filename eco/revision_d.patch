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
diff --git a/rtl/montbard_ft.sv b/rtl/montbard_ft.sv
index d5a2b99..9ba1bff 100644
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
