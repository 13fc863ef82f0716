--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
     "plusargs": [
       "+test=workload +case_dir=build/s150/src/tests/cases",
       "+test=stall +row_end_stall=1 +case_dir=build/s150/src/tests/cases",
-      "+test=config,sweep,rounding +seed=2 +case_dir=build/s150/src/tests/cases",
+      "+test=config,sweep,rounding,zero +seed=2 +case_dir=build/s150/src/tests/cases",
       "+test=overlap,retire +backpressure=1 +seed=3 +case_dir=build/s150/src/tests/cases",
       "+test=flush,encoder,corners +backpressure=1 +seed=4 +case_dir=build/s150/src/tests/cases",
       "+test=reset,drops,counts +backpressure=1 +seed=5 +case_dir=build/s150/src/tests/cases",
--- a/tb/virden_ctm_tb.sv
+++ b/tb/virden_ctm_tb.sv
@@ -147,7 +147,7 @@
   localparam logic [11:0] IF_START           = 12'h044;
   localparam logic [11:0] IF_LENGTH          = 12'h048;
   localparam logic [11:0] VELOCITY_SCALE     = 12'h068;
-  localparam logic [23:0] ID_HIGH            = 24'h5643_02;   // ID[31:8], version 2
+  localparam logic [23:0] ID_HIGH            = 24'h5643_03;   // ID[31:8], version 3
 
   localparam int EVENT_LATENCY = 5;          // port sample to ev_valid, in clk edges
   localparam int RESET_CYCLES = 4;           // least length of either reset, in its own cycles
