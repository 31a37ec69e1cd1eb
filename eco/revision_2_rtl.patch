First metal revision drill, RTL change

Raises the revision fields to 2: the IDCODE version field (bits 31:28)
in the test access port and the low byte of the SPI ID register.
Apply with patch -p1 from the repository root to a copy of rtl/.

--- a/rtl/xrf_spi.sv
+++ b/rtl/xrf_spi.sv
@@ -45,7 +45,7 @@
   input  logic [LANES-1:0][COUNT_W-1:0]   cnt_corrected
 );
 
-  localparam logic [31:0]         ID_VALUE            = 32'h5852_4601;
+  localparam logic [31:0]         ID_VALUE            = 32'h5852_4602;
   localparam logic [RECIP_W-1:0]  INV_PITCH_RESET     = 24'h01_0000;
   localparam logic [PIX_W-1:0]    PIXELS_RESET        = 16'd16;
   localparam logic [LINE_W-1:0]   LINES_RESET         = 14'd1;
--- a/rtl/xrf_tap.sv
+++ b/rtl/xrf_tap.sv
@@ -39,7 +39,7 @@
   localparam logic [3:0]  IR_BIST_RUN    = 4'b0010;
   localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
   localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h1584_6001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h2584_6001;
 
   // -------------------------------------------------------------------------
   // Controller
