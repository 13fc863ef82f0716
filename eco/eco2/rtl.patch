--- a/rtl/converter.sv
+++ b/rtl/converter.sv
@@ -260,12 +260,16 @@
   end
 
   // RESULT REGISTERS
-  // Bit 15 of the product rounds the result to nearest.
+  // Bit 15 of the product rounds the result to nearest, so the result is 0
+  // exactly when bits 40:15 of the product are 0. Such a result is no reading
+  // and makes no update.
   logic [24:0] rounded;
   logic        saturated;
+  logic        nonzero;
 
   assign rounded   = product_q[40:16] + 25'(product_q[15]);
   assign saturated = (rounded[24:16] != '0) || (rounded[15:0] == 16'hFFFF);
+  assign nonzero   = product_q[40:15] != '0;
 
   always_ff @(posedge datapath_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -274,7 +278,7 @@
       result_row       <= '0;
       result_beam      <= '0;
     end else if (state == SATURATE) begin
-      result_update    <= update_q;
+      result_update    <= update_q && nonzero;
       result_thickness <= saturated ? 16'hFFFE : rounded[15:0];
       result_row       <= row_q;
       result_beam      <= beam_q;
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -54,7 +54,7 @@
     enc_pitch:         16'h0001
   };
 
-  localparam logic [31:0] ID_VALUE = {16'h5643, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5643, 8'h03, 8'(LANES)};
 
   function automatic logic [15:0] merge_half(
     input logic [15:0] current,
