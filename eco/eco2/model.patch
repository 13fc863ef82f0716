--- a/model/virden_ctm_model.py
+++ b/model/virden_ctm_model.py
@@ -16,7 +16,7 @@
 EVENT_LATENCY = 5
 GRID_CLEAR_CYCLES = 512
 LAST_SAMPLE_INDEX = 0xFFFF
-VERSION = 2
+VERSION = 3
 
 # REGISTER MAP
 ID = 0x000
@@ -828,7 +828,9 @@
 
     def _grid_update(self, beam):
         row = beam.context.row
-        if beam.analysis.thickness is None:
+        # A thickness of 0 makes no update, as a beam without a reading does. Kept, it would stay
+        # the minimum of its cell over every true reading.
+        if not beam.analysis.thickness:
             self._finish(beam, "no_update")
             return
         if self.band_empty:
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -157,7 +157,7 @@
         self.assertEqual(model.outputs[0][0] - model.beams[0].start, 255 + ctm.EVENT_LATENCY)
 
     def test_id_gives_version_and_lanes(self):
-        self.assertEqual(ctm.Model([], lanes=39).read_register(ctm.ID), 0x5643_0227)
+        self.assertEqual(ctm.Model([], lanes=39).read_register(ctm.ID), 0x5643_0327)
 
     def test_malformed_line_is_refused(self):
         with self.assertRaises(ValueError):
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -452,8 +452,9 @@
     case.check("zero denominator on a flat top", flat)
     case.check("no trigger", lambda m: only_beam(m, case, "no trigger").state == "no_trigger")
     case.check("wrapped template reads", lambda m: passes("wrap")(m)[0])
-    case.check("negative spacing reads 0", lambda m: only_beam(m, case, "negative").analysis.thickness == 0
-               and only_beam(m, case, "negative").state == "written")
+    case.check("negative spacing reads 0 and makes no update",
+               lambda m: only_beam(m, case, "negative").analysis.thickness == 0
+               and only_beam(m, case, "negative").state == "no_update")
     return case
 
 
@@ -861,6 +862,154 @@
     return case
 
 
+def case_zero(lanes):
+    case = Case("zero", [
+        "Beams whose thickness reads 0 make no update: echoes 16 to 18 samples apart at a small",
+        "VELOCITY_SCALE and negative mean spacings, on cells of row 1 with and without a reading,",
+        "below the tail, on an empty band, above the band and on a full FIFO. P x VELOCITY_SCALE of",
+        "exactly 32767 reads nothing and 32768 reads 1. LOW_DROPS and HIGH_DROPS count one true",
+        "reading each.",
+    ], lanes, seed=14)
+    trigger = workload_trigger(case)
+    case.setup()
+    standard = {address: STANDARD_SETUP[address] for address in
+                (ctm.GATE_DELAY_1, ctm.GATE_DELAY_2, ctm.GATE_DELAY_3, ctm.TEMPLATE_OFFSET, ctm.MIN_SPACING)}
+    thin = {**standard, ctm.GATE_DELAY_2: 88, ctm.GATE_DELAY_3: 104, ctm.MIN_SPACING: 12}
+    half = {**standard, ctm.GATE_DELAY_2: 200, ctm.GATE_DELAY_3: 328}
+    full = {**standard, ctm.GATE_DELAY_2: 330, ctm.GATE_DELAY_3: 588}
+    self_match = {**standard, ctm.MIN_SPACING: 0, ctm.VELOCITY_SCALE: 0xFFFF}
+    zeros = []
+
+    def below_half(spacing):
+        return 32767 // spacing if spacing <= 32767 else None
+
+    def exactly(product, scale):
+        return lambda spacing: scale if spacing * scale == product else None
+
+    def full_scale(spacing):
+        scale = -(-2**32 // spacing)
+        return scale if scale <= 0xFFFF and spacing * scale < 2**32 + 0x8000 else None
+
+    # BEAMS
+    def reading(number, label):
+        case.configure({**standard, ctm.VELOCITY_SCALE: STANDARD_SETUP[ctm.VELOCITY_SCALE]})
+        echoes = case.standard_echoes(trigger, wall(number, 1))
+        case.beam(number, case.ascan(trigger, echoes), gap=100, label=label)
+
+    def chosen(number, label, settings, spacing, scale_of, zero=True):
+        case.configure(settings)
+        length = max(case.beam_length, trigger + settings[ctm.GATE_DELAY_3] + ctm.WINDOW_LENGTH + 16)
+        for attempt in range(400):
+            echoes = case.standard_echoes(trigger, spacing + attempt / 512)
+            signal = case.ascan(trigger, echoes, length=length)
+            found = ctm.analyse_beam(signal, ctm.Context.capture(case.shadow)).spacing
+            scale = scale_of(found) if found and found > 0 else None
+            if scale:
+                break
+        else:
+            raise CaseError(f"zero: no spacing found for {label}")
+        case.write(ctm.VELOCITY_SCALE, scale)
+        case.beam(number, signal, gap=100, label=label)
+        if zero:
+            zeros.append(label)
+
+    # The self-match is admitted at spacing 0 and cut by the template start, so its fit offset
+    # is negative. Windows 2 and 3 at 72 let both correlations pass, and at 122 and 172 only the
+    # first. VELOCITY_SCALE 0xFFFF would read the spacing's magnitude.
+    def negative(number, label, delays):
+        case.configure({**self_match, ctm.GATE_DELAY_2: delays[0], ctm.GATE_DELAY_3: delays[1]})
+        first = trigger + 72 + 96 + 3.3
+        for attempt in range(40):
+            signal = case.ascan(trigger, [(first + 0.05 * attempt, 3800)])
+            found = ctm.analyse_beam(signal, ctm.Context.capture(case.shadow)).spacing
+            if found is not None and found < 0:
+                break
+        else:
+            raise CaseError(f"zero: no negative spacing found for {label}")
+        case.beam(number, signal, gap=100, label=label)
+        zeros.append(label)
+
+    # CELLS OF ROW 1
+    case.encoder(1)
+    for number in (1, 3, 8, 11):
+        reading(number, f"reading {number}")
+    chosen(1, "short on a reading", thin, 16.0, below_half)
+    chosen(2, "short on an empty cell", thin, 16.6, below_half)
+    negative(3, "negative on a reading", (72, 122))
+    negative(4, "negative on an empty cell", (72, 72))
+    chosen(8, "32767 at scale 1 on a reading", half, 127.9, exactly(32767, 1))
+    chosen(9, "32768 at scale 1", half, 127.9, exactly(32768, 1), zero=False)
+    chosen(10, "32767 at scale 7", thin, 18.2, exactly(32767, 7))
+    chosen(11, "32768 at scale 8 on a reading", thin, 15.9, exactly(32768, 8), zero=False)
+    chosen(12, "full scale with bits 31:15 at 0", full, 258.0, full_scale, zero=False)
+
+    # BELOW THE TAIL
+    case.encoder(-1)
+    chosen(13, "short below the tail", thin, 17.0, below_half)
+    reading(14, "reading below the tail")
+    case.flush()
+
+    # EMPTY BAND, ABOVE THE BAND AND FULL FIFO
+    # Row 130 starts the band, and row 273 waits for 16 retirements, which fill the FIFO while
+    # gs_ready is low. A result for row 281 then meets a full FIFO.
+    negative(0, "negative on an empty band", (122, 172))
+    case.ready(0)
+    case.encoder(130)
+    reading(16, "band start")
+    case.encoder(130)
+    chosen(15, "short above the band", thin, 17.4, below_half)
+    case.encoder(13)
+    reading(17, "waits for 16 rows")
+    case.wait(3000)
+    case.encoder(8)
+    chosen(18, "short on a full FIFO", thin, 17.8, below_half)
+    reading(19, "reading on a full FIFO")
+    case.wait(2000)
+    case.ready(1)
+    case.configure({**standard, ctm.VELOCITY_SCALE: STANDARD_SETUP[ctm.VELOCITY_SCALE]})
+    case.flush()
+    case.end()
+
+    def beam(model, label):
+        return only_beam(model, case, label)
+
+    def product(model, label):
+        found = beam(model, label)
+        return found.analysis.spacing * found.context.velocity_scale
+
+    def row(model, number):
+        return {o[2]: o[3] for o in model.outputs if o[1] == "row"}[number]
+
+    case.check("every 0 makes no update", lambda m: all(
+        beam(m, label).analysis.thickness == 0 and beam(m, label).state == "no_update" for label in zeros))
+    case.check("short beams lie below half", lambda m: all(
+        0 < product(m, label) < 0x8000 for label in zeros if "short" in label))
+    case.check("negative mean spacings", lambda m: all(
+        (beam(m, label).analysis.spacing or 0) < 0 for label in zeros if "negative" in label)
+        and all(c.passed for label in ("negative on a reading", "negative on an empty cell")
+                for c in beam(m, label).analysis.correlations))
+    case.check("products at the boundary", lambda m: [product(m, label) for label in (
+        "32767 at scale 1 on a reading", "32768 at scale 1", "32767 at scale 7", "32768 at scale 8 on a reading")]
+        == [32767, 32768, 32767, 32768])
+    case.check("32768 reads 1", lambda m: all(beam(m, label).state == "written" and row(m, 1)[number] == 1
+                                              for number, label in ((9, "32768 at scale 1"),
+                                                                    (11, "32768 at scale 8 on a reading"))))
+    case.check("full scale with bits 31:15 at 0 reads 0xFFFE",
+               lambda m: product(m, "full scale with bits 31:15 at 0") >> 15 == 0x2_0000
+               and row(m, 1)[12] == 0xFFFE)
+    case.check("cells keep their reading or stay empty", lambda m: [row(m, 1)[n] for n in (1, 3, 8)]
+               == [beam(m, f"reading {n}").analysis.thickness for n in (1, 3, 8)]
+               and [row(m, 1)[n] for n in (2, 4, 10)] == [ctm.EMPTY_CELL] * 3)
+    case.check("no band from a 0 and no wait above it", lambda m: [
+        o[2] for o in sorted(m.outputs, key=lambda o: o[0]) if o[1] == "row"] == [1] + list(range(130, 274)))
+    case.check("true readings dropped below the tail and on a full FIFO",
+               lambda m: (beam(m, "reading below the tail").state, beam(m, "reading on a full FIFO").state)
+               == ("low_drop", "high_drop"))
+    case.check("counters count the true readings alone", lambda m: (
+        registers(m)[ctm.BEAM_DROPS], registers(m)[ctm.LOW_DROPS], registers(m)[ctm.HIGH_DROPS]) == (0, 1, 1))
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "stall": case_stall,
@@ -875,6 +1024,7 @@
     "corners": case_corners,
     "counts": case_counts,
     "rounding": case_rounding,
+    "zero": case_zero,
 }
 
 
