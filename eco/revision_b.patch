--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -543,8 +543,8 @@
    * - ``4'b0001``
      - IDCODE
      - 32 bits, ``{version[3:0], 16'h4d46, manufacturer[10:0], 1'b1}``. Version and manufacturer are programmable
-       in metal (Specification, section Identification code). This revision reads ``32'h14d46001``: revision A,
-       version 1, manufacturer 0.
+       in metal (Specification, section Identification code). This revision reads ``32'h24d46001``: revision B,
+       version 2, manufacturer 0.
    * - ``4'b1000``
      - BIST_CTRL
      - 12 bits, below
--- a/doc/test_access.rst
+++ b/doc/test_access.rst
@@ -174,7 +174,7 @@
    * - ``0001``, selected by Test-Logic-Reset
      - IDCODE
      - 32
-     - ``0x14d46001`` (revision A: version 1, manufacturer 0)
+     - ``0x24d46001`` (revision B: version 2, manufacturer 0)
    * - ``1000``
      - BIST_CTRL
      - 12
Only in b/doc: test_access.rst.orig
--- a/doc/test_access.toml
+++ b/doc/test_access.toml
@@ -50,7 +50,7 @@
     { name = "marker", lsb = 0, width = 1, capture = { constant = 1 } },
     { name = "manufacturer", lsb = 1, width = 11, capture = { constant = 0 } },
     { name = "part", lsb = 12, width = 16, capture = { constant = 0x4d46 } },
-    { name = "version", lsb = 28, width = 4, capture = { constant = 1 } },
+    { name = "version", lsb = 28, width = 4, capture = { constant = 2 } },
 ]
 
 [tap.registers.BYPASS]
Only in b/doc: test_access.toml.orig
--- a/rtl/montbard_ft.sv
+++ b/rtl/montbard_ft.sv
@@ -4,7 +4,7 @@
 #(
   parameter int WINDOW_DEPTH = 25,
   parameter int SCAN_CHAIN_LENGTH = 530,           // longest stitched chain
-  parameter logic [3:0]  IDCODE_VERSION = 4'h1,          // metal-programmable, as the manufacturer code
+  parameter logic [3:0]  IDCODE_VERSION = 4'h2,          // metal-programmable, as the manufacturer code
   parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
 ) (
   input  logic        clk,
--- a/tb/montbard_ft_tb.sv
+++ b/tb/montbard_ft_tb.sv
@@ -42,7 +42,7 @@
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_SCAN_CTRL = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14d46001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24d46001;
   localparam int SCAN_CHAINS = 24;
 
   localparam logic [127:0] RESET_SEED0 = 128'h6d5a56da_255b0ec2_4167253d_43a38fb0;
