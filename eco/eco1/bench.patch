--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
     "plusargs": [
       "+test=workload",
       "+test=stall +row_end_stall=1",
-      "+test=config,sweep +seed=2",
+      "+test=config,sweep,rounding +seed=2",
       "+test=overlap,retire +backpressure=1 +seed=3",
       "+test=flush,encoder,corners +backpressure=1 +seed=4",
       "+test=reset,drops,counts +backpressure=1 +seed=5",
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -797,6 +797,70 @@
     return case
 
 
+def case_rounding(lanes):
+    case = Case("rounding", [
+        "Each beam's VELOCITY_SCALE is chosen for the product P x VELOCITY_SCALE that it makes: low",
+        "16 bits of exactly 0x8000 and 0x7FFF, then products near full scale that round to 0xFFFD,",
+        "0xFFFE, 0xFFFF and 0x10000. The last two must read 0xFFFE, as 0xFFFF marks an empty cell.",
+    ], lanes, seed=13)
+    trigger = workload_trigger(case)
+    case.setup()
+
+    def fraction(value):
+        return lambda spacing: [scale for scale in range(1, 0x10000) if spacing * scale & 0xFFFF == value]
+
+    def rounds_up_to(value):
+        low, high = value * 65536 - 0x8000, value * 65536 - 1
+        return lambda spacing: list(range(max(1, -(-low // spacing)), min(0xFFFF, high // spacing) + 1))
+
+    # Full scale needs P of 65536 or more, so the top beams have echoes 258 samples apart and gate
+    # delays to match.
+    plan = [
+        ("half", (72, 272, 472), 200.3, fraction(0x8000)),
+        ("below half", (72, 272, 472), 199.7, fraction(0x7FFF)),
+        ("to 0xFFFD", (72, 330, 588), 258.1, rounds_up_to(0xFFFD)),
+        ("to 0xFFFE", (72, 330, 588), 258.3, rounds_up_to(0xFFFE)),
+        ("to 0xFFFF", (72, 330, 588), 258.5, rounds_up_to(0xFFFF)),
+        ("to 0x10000", (72, 330, 588), 258.7, rounds_up_to(0x10000)),
+    ]
+    for number, (label, delays, spacing, scales) in enumerate(plan):
+        case.configure({ctm.GATE_DELAY_1: delays[0], ctm.GATE_DELAY_2: delays[1], ctm.GATE_DELAY_3: delays[2]})
+        length = max(case.beam_length, trigger + delays[2] + ctm.WINDOW_LENGTH + 16)
+        for attempt in range(40):
+            echoes = case.standard_echoes(trigger, spacing + 0.013 * attempt)
+            signal = case.ascan(trigger, echoes, length=length)
+            product = ctm.analyse_beam(signal, ctm.Context.capture(case.shadow)).spacing
+            found = scales(product) if product and product > 0 else []
+            if found:
+                break
+        else:
+            raise CaseError(f"rounding: no VELOCITY_SCALE found for {label}")
+        case.write(ctm.VELOCITY_SCALE, min(found, key=lambda scale: abs(scale - 0x1DA0)))
+        case.beam(number, signal, gap=100, label=label)
+    case.configure({address: STANDARD_SETUP[address]
+                    for address in (ctm.GATE_DELAY_1, ctm.GATE_DELAY_2, ctm.GATE_DELAY_3, ctm.VELOCITY_SCALE)})
+    case.flush()
+    case.end()
+
+    def product(model, label):
+        beam = only_beam(model, case, label)
+        return beam.analysis.spacing * beam.context.velocity_scale
+
+    def reads(label):
+        return lambda m: only_beam(m, case, label).analysis.thickness
+
+    case.check("every beam reads", lambda m: all(b.state == "written" for b in m.beams) and len(m.beams) == len(plan))
+    case.check("0x8000 rounds up", lambda m: product(m, "half") & 0xFFFF == 0x8000
+               and reads("half")(m) == (product(m, "half") >> 16) + 1)
+    case.check("0x7FFF rounds down", lambda m: product(m, "below half") & 0xFFFF == 0x7FFF
+               and reads("below half")(m) == product(m, "below half") >> 16)
+    case.check("products near full scale", lambda m: [product(m, label) >> 15 for label, *_ in plan[2:]]
+               == [0x1FFF9, 0x1FFFB, 0x1FFFD, 0x1FFFF])
+    case.check("readings near full scale", lambda m: [reads(label)(m) for label, *_ in plan[2:]]
+               == [0xFFFD, 0xFFFE, 0xFFFE, 0xFFFE])
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "stall": case_stall,
@@ -810,6 +874,7 @@
     "sweep": case_sweep,
     "corners": case_corners,
     "counts": case_counts,
+    "rounding": case_rounding,
 }
 
 
--- a/tb/virden_ctm_tb.sv
+++ b/tb/virden_ctm_tb.sv
@@ -147,6 +147,7 @@
   localparam logic [11:0] IF_START           = 12'h044;
   localparam logic [11:0] IF_LENGTH          = 12'h048;
   localparam logic [11:0] VELOCITY_SCALE     = 12'h068;
+  localparam logic [23:0] ID_HIGH            = 24'h5643_02;   // ID[31:8], version 2
 
   localparam int EVENT_LATENCY = 5;          // port sample to ev_valid, in clk edges
   localparam int RESET_CYCLES = 4;           // least length of either reset, in its own cycles
@@ -161,6 +162,7 @@
   // SETTINGS
   string       test_name = "";
   string       case_name = "";
+  string       case_dir = "tests/cases";
   int unsigned seed = 1;
   real         period_ns = 7.692;
   int          axi_delay_max = 3;            // random valid and ready delays, in pclk cycles
@@ -420,7 +422,7 @@
     case_lanes = 0;
 
     // samples
-    path = {"tests/cases/", name, ".hex"};
+    path = {case_dir, "/", name, ".hex"};
     read_file(path, found);
     if (!found) begin
       fail({"cannot open ", path});
@@ -446,7 +448,7 @@
     end
 
     // stimulus
-    path = {"tests/cases/", name, ".stim"};
+    path = {case_dir, "/", name, ".stim"};
     read_file(path, found);
     if (!found) begin
       fail({"cannot open ", path});
@@ -475,7 +477,7 @@
     end
 
     // expectations
-    path = {"tests/cases/", name, ".exp"};
+    path = {case_dir, "/", name, ".exp"};
     read_file(path, found);
     if (!found) begin
       fail({"cannot open ", path});
@@ -1381,8 +1383,8 @@
     logic [31:0] id;
     read_register(ID, id);
     case_lanes = int'(lanes);
-    if (id[31:8] != 24'h5643_01)
-      fail($sformatf("ID reads %h, expected 5643_01xx", id));
+    if (id[31:8] != ID_HIGH)
+      fail($sformatf("ID reads %h, expected %hxx", id, ID_HIGH));
     if (id[7:0] != lanes[7:0])
       fail($sformatf("the case was made for %0d lanes and ID gives %0d", lanes, id[7:0]));
   endtask
@@ -1597,7 +1599,7 @@
       @(posedge pclk);
       edges++;
     end while (!s_axi_rvalid && edges < 200);
-    if (s_axi_rdata[31:8] != 24'h5643_01)
+    if (s_axi_rdata[31:8] != ID_HIGH)
       fail($sformatf("%s: ID reads %h after prst_n", what, s_axi_rdata));
     @(negedge clk);
     s_axi_rready = 1'b0;
@@ -2196,6 +2198,7 @@
     void'($value$plusargs("backpressure=%d", backpressure));
     void'($value$plusargs("row_end_stall=%d", row_end_stall));
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
+    void'($value$plusargs("case_dir=%s", case_dir));
     random_state = 32'h2545_f491 ^ (seed * 32'h9E37_79B9);
     if (random_state == 0)
       random_state = 32'h1;
