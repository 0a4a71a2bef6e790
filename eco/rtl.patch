--- a/rtl/ttu_regs.sv
+++ b/rtl/ttu_regs.sv
@@ -71,7 +71,7 @@
   localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
 
-  localparam logic [31:0] IDENTIFICATION = {16'h5454, 8'h01, 8'(LANES)};
+  localparam logic [31:0] IDENTIFICATION = {16'h5454, 8'h02, 8'(LANES)};
 
   // Counters of lane L sit at 0x040 + 0x10 L.
   function automatic register_t decode(input logic [11:0] address);
