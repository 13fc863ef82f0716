--- a/rtl/converter.sv
+++ b/rtl/converter.sv
@@ -260,9 +260,12 @@
   end
 
   // RESULT REGISTERS
-  logic saturated;
+  // Bit 15 of the product rounds the result to nearest.
+  logic [24:0] rounded;
+  logic        saturated;
 
-  assign saturated = (product_q[40:32] != '0) || (product_q[31:16] == 16'hFFFF);
+  assign rounded   = product_q[40:16] + 25'(product_q[15]);
+  assign saturated = (rounded[24:16] != '0) || (rounded[15:0] == 16'hFFFF);
 
   always_ff @(posedge datapath_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -272,7 +275,7 @@
       result_beam      <= '0;
     end else if (state == SATURATE) begin
       result_update    <= update_q;
-      result_thickness <= saturated ? 16'hFFFE : product_q[31:16];
+      result_thickness <= saturated ? 16'hFFFE : rounded[15:0];
       result_row       <= row_q;
       result_beam      <= beam_q;
     end
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -54,7 +54,7 @@
     enc_pitch:         16'h0001
   };
 
-  localparam logic [31:0] ID_VALUE = {16'h5643, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5643, 8'h02, 8'(LANES)};
 
   function automatic logic [15:0] merge_half(
     input logic [15:0] current,
