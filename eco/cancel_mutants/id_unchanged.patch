--- a/rtl/top/dwc_apb_regs.sv
+++ b/rtl/top/dwc_apb_regs.sv
@@ -40,7 +40,7 @@
   localparam logic [11:0] OFFSET_IRQ_STATUS = 12'h01C;
   localparam logic [11:0] OFFSET_WORD_COUNT = 12'h020;
 
-  localparam logic [31:0] ID_VALUE       = 32'h5644_0003;
+  localparam logic [31:0] ID_VALUE       = 32'h5644_0002;
   localparam logic [31:0] PW_SHAPE_RESET = 32'h0001_0040;
   localparam logic [31:0] DW_SHAPE_RESET = 32'h0003_0003;
 
