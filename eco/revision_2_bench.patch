First metal revision drill, testbench change

Expects revision 2 in the SPI ID register and the TAP IDCODE, both in
the chip testbench and in the netlist test that reads the IDCODE.
Apply with patch -p1 from the repository root to a copy of tb/ and tests/.

--- a/tb/xrf_tb.sv
+++ b/tb/xrf_tb.sv
@@ -83,8 +83,8 @@
   localparam int ADDR_ENC_INTERVAL = 7'h09;
   localparam int ADDR_COUNT_BASE   = 7'h10;
 
-  localparam int CHIP_ID           = 32'h5852_4601;
-  localparam int TAP_IDCODE        = 32'h1584_6001;
+  localparam int CHIP_ID           = 32'h5852_4602;
+  localparam int TAP_IDCODE        = 32'h2584_6001;
   localparam int RECORD_HALFWORDS  = 8194;
 
   localparam int STATUS_CONFIG_BUSY   = 0;
--- a/tests/bist_tap_tb.sv
+++ b/tests/bist_tap_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [3:0]  IR_IDCODE      = 4'b0001;
   localparam logic [3:0]  IR_BIST_RUN    = 4'b0010;
   localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h1584_6001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h2584_6001;
 
   // -------------------------------------------------------------------------
   // Chip pins
