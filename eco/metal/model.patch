# ==============================================================================
# model.patch  Start of frame TUSER in the model and the cases
# ==============================================================================

--- a/model/dre_model.py
+++ b/model/dre_model.py
@@ -191,9 +191,12 @@
 # ------------------------------------------------------------------------------
 
 class Dre:
-    """Transaction-level DRE. Feed accepted input beats with beat() and resets with reset()."""
+    """Transaction-level DRE. Feed accepted input beats with beat() and resets with reset().
+    TUSER marks the start of a frame, or with frame_user False the start of every stripe,
+    as in the frozen and white level designs."""
 
-    def __init__(self):
+    def __init__(self, frame_user=True):
+        self.frame_user = frame_user
         self.banks = [Bank(), Bank()]
         self.outputs = []
         self.geometry_log = []
@@ -212,6 +215,7 @@
         self.payload_index = 0
         self.geometry = None
         self.white_level = 0
+        self.frame_start = False
         self.row_count = 0
         self.active_valid = False
         self.next_complete = False
@@ -288,6 +292,7 @@
             self.geometry_log.append((len(self.outputs), False))
             return
         self.geometry = (beats, rows)
+        self.frame_start = bool(frame_start)
         if frame_start and self.next_complete:
             self._swap()
         self.geometry_log.append((len(self.outputs), True))
@@ -334,13 +339,13 @@
         for j in range(beats):
             data = pack_pixels(pixels[6 * j:6 * j + 6])
             last = 1 if j == beats - 1 else 0
-            user = 1 if out_row == 0 and j == 0 else 0
+            user = 1 if out_row == 0 and j == 0 and (self.frame_start or not self.frame_user) else 0
             self.outputs.append((data, last, user))
 
 
-def run(events):
+def run(events, frame_user=True):
     """Events are ('beat', data, last) or ('reset',). Returns the output beats (data, last, user)."""
-    model = Dre()
+    model = Dre(frame_user)
     for event in events:
         if event[0] == "beat":
             model.beat(event[1], event[2])
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,6 +14,7 @@
 
 CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 ECO_DIR = "eco"
+METAL_DIR = "metal"
 GENERATOR = "model/gen_cases.py"
 
 STIM_DEPTH = 16384
@@ -180,12 +181,12 @@
 # ==============================================================================
 
 class Case:
-    def __init__(self, name, seed, summary):
+    def __init__(self, name, seed, summary, frame_user=False):
         self.name = name
         self.seed = seed
         self.summary = summary
         self.rng = np.random.default_rng(seed)
-        self.model = dm.Dre()
+        self.model = dm.Dre(frame_user)
         self.stim = []
         self.expected = []
         self.flushed = 0
@@ -389,13 +390,30 @@
     model.reset()
     assert model.white_level == 0
 
+    # TUSER on a frame start stripe alone, and on every stripe before this change
+    stream = weights_packet(weights) + scales_packet(scales)
+    for beats, rows, frame_start in ((4, 9, 1), (4, 9, 0), (21, 9, 1), (4, 8, 1), (4, 9, 0), (4, 9, 1)):
+        stream += geometry_packet(beats, rows, frame_start)
+        for y in range(9):
+            stream += row_packet(rng, luma[y])
+    events = [("beat", data, last) for data, last in stream]
+    for frame_user, expected in ((True, [1, 0, 0, 1]), (False, [1, 1, 1, 1])):
+        users = [user for _, _, user in dm.run(events, frame_user)]
+        assert users == [value for first in expected for value in (first, 0, 0, 0)], users
+    model = dm.Dre()
+    for data, last in stream:
+        model.beat(data, last)
+    assert model.frame_start
+    model.reset()
+    assert not model.frame_start
+
 
 # ==============================================================================
 # Cases
 # ==============================================================================
 
-def case_workload():
-    case = Case("workload", 101, "two full-width stripes at full rate, throughput marks")
+def case_workload(metal=False):
+    case = Case("workload", 101, "two full-width stripes at full rate, throughput marks", metal)
     heights = (19, 28)
     windows = ((2, 10), (2, 18))
     frame = make_luma(case.rng, sum(heights), 128)
@@ -422,8 +440,8 @@
     return case.finish()
 
 
-def case_stall():
-    case = Case("stall", 102, "random and long output stalls")
+def case_stall(metal=False):
+    case = Case("stall", 102, "random and long output stalls", metal)
     case.settings.update(out_gap_pct=12, out_gap_max=60)
     luma = make_luma(case.rng, 14, 56)
     weights, scales = make_set(case.rng, luma)
@@ -448,8 +466,8 @@
     return case.finish()
 
 
-def case_gaps():
-    case = Case("gaps", 103, "random input gaps inside packets")
+def case_gaps(metal=False):
+    case = Case("gaps", 103, "random input gaps inside packets", metal)
     case.settings.update(in_gap_pct=25, in_gap_max=40)
     luma = make_luma(case.rng, 12, 86)
     weights, scales = make_set(case.rng, luma, extremes=True)
@@ -466,8 +484,9 @@
     return case.finish()
 
 
-def case_stripes():
-    case = Case("stripes", 104, "two-stripe frame without gaps, narrow and minimum stripes, late last beats")
+def case_stripes(metal=False):
+    summary = "two-stripe frame without gaps, narrow and minimum stripes, late last beats"
+    case = Case("stripes", 104, summary + (", a frame of three stripes" if metal else ""), metal)
     frame = make_luma(case.rng, 15, 128 + 32)
     weights, scales = make_set(case.rng, frame)
     case.load_set(weights, scales)
@@ -493,11 +512,27 @@
         case.packet(row[:-1])
         case.idle(16 + y)
         case.packet(row[-1:])
+
+    # A frame of three stripes, the first with a new set, and the next frame.
+    # Each GEOMETRY follows the last ROW at once, so at 9 rows its header is
+    # taken before output row 0 of the stripe ahead of it is computed, and
+    # that row's first beat is held on the output.
+    if metal:
+        case.load_set(*make_set(case.rng, make_luma(case.rng, 12, 26)))
+        for beats, rows, frame_start in ((2, 9, 1), (3, 10, 0), (2, 9, 0), (2, 9, 1)):
+            case.packet(geometry_packet(beats, rows, frame_start))
+            first = len(case.expected)
+            luma = make_luma(case.rng, rows, 6 * beats + 8)
+            case.rows(luma, 0, 8)
+            case.stall_next_output(2000)
+            case.rows(luma, 8, rows)
+            assert_stripe_user(case, first, (rows - 8) * beats, frame_start)
     return case.finish()
 
 
-def case_frames():
-    case = Case("frames", 105, "weight sets, bank swaps and frame starts")
+def case_frames(metal=False):
+    summary = "weight sets, bank swaps and frame starts"
+    case = Case("frames", 105, summary + (", a frame start without a complete set" if metal else ""), metal)
     rng = case.rng
     sample = make_luma(rng, 24, 40)
     set_a = make_set(rng, sample)
@@ -552,11 +587,25 @@
     case.packet(scales_packet(set_d[1]))
     case.packet(geometry_packet(3, 9, 1))
     case.rows(make_luma(rng, 9, 26))
+
+    # A stripe without the frame start bit, then a frame start while set E
+    # has its weights alone, which keeps D and still marks the frame
+    if metal:
+        set_e = make_set(rng, sample)
+        for frame_start in (0, 1, 0):
+            if frame_start:
+                case.packet(weights_packet(set_e[0]))
+            case.packet(geometry_packet(3, 9, frame_start))
+            first = len(case.expected)
+            case.rows(make_luma(rng, 9, 26))
+            assert_stripe_user(case, first, 3, frame_start)
+            assert case.model.next_complete is False and case.model.requant_words == set_d[1]
     return case.finish()
 
 
-def case_reset():
-    case = Case("reset", 106, "resets in mid-traffic, while stalled and after a swap")
+def case_reset(metal=False):
+    summary = "resets in mid-traffic, while stalled and after a swap"
+    case = Case("reset", 106, summary + (", frame starts after a reset" if metal else ""), metal)
     rng = case.rng
     case.settings.update(out_gap_pct=8, out_gap_max=20)
 
@@ -598,11 +647,28 @@
     case.load_set(*make_set(rng, luma))
     case.packet(geometry_packet(2, 10, 1))
     case.rows(luma)
+
+    # Reset in mid-stripe of a frame start stripe. A complete set and a frame
+    # start stripe bring TUSER back, and the stripe after it has none.
+    if metal:
+        luma = make_luma(rng, 14, 32)
+        case.load_set(*make_set(rng, luma))
+        case.packet(geometry_packet(4, 14, 1))
+        case.start_stripe_count()
+        case.rows(luma)
+        case.reset(RESET_ON_OUTPUT, 10, delay=40, trigger=case.output_index(2, 1, 4))
+        luma = make_luma(rng, 10, 32)
+        case.load_set(*make_set(rng, luma))
+        for rows, frame_start in ((10, 1), (9, 0)):
+            case.packet(geometry_packet(4, rows, frame_start))
+            first = len(case.expected)
+            case.rows(make_luma(rng, rows, 32))
+            assert_stripe_user(case, first, 4 * (rows - 8), frame_start)
     return case.finish()
 
 
-def case_resets():
-    case = Case("resets", 108, "resets swept over a row, inside SCALES and behind GEOMETRY")
+def case_resets(metal=False):
+    case = Case("resets", 108, "resets swept over a row, inside SCALES and behind GEOMETRY", metal)
     rng = case.rng
     sample = make_luma(rng, 12, 44)
     sets = [make_set(rng, sample, residual_relu=index % 2) for index in range(3)]
@@ -643,8 +709,9 @@
     return case.finish()
 
 
-def case_malformed():
-    case = Case("malformed", 107, "malformed packets and dropped rows")
+def case_malformed(metal=False):
+    summary = "malformed packets and dropped rows"
+    case = Case("malformed", 107, summary + (", an invalid frame start GEOMETRY" if metal else ""), metal)
     rng = case.rng
     sample = make_luma(rng, 20, 32)
     weights, scales = make_set(rng, sample)
@@ -705,11 +772,28 @@
     case.rows(make_luma(rng, 9, 26))
     case.packet(geometry_packet(1, 16383, 1))
     case.rows(make_luma(rng, 9, 14))
+
+    # A frame start stripe, then invalid GEOMETRY packets with the frame
+    # start bit, whose rows are dropped, and a valid one without it
+    if metal:
+        case.packet(geometry_packet(3, 9, 1))
+        first = len(case.expected)
+        case.rows(make_luma(rng, 9, 26))
+        assert_stripe_user(case, first, 3, 1)
+        for beats, rows in ((21, 9), (3, 8)):
+            case.packet(geometry_packet(beats, rows, 1))
+            first = len(case.expected)
+            case.rows(make_luma(rng, 9, 26))
+            assert len(case.expected) == first
+        case.packet(geometry_packet(3, 9, 0))
+        first = len(case.expected)
+        case.rows(make_luma(rng, 9, 26))
+        assert_stripe_user(case, first, 3, 0)
     return case.finish()
 
 
-def case_random(name, seed, gap_pct, gap_max, stripe_count):
-    case = Case(name, seed, "random packets, geometry, stalls and resets")
+def case_random(name, seed, gap_pct, gap_max, stripe_count, metal=False):
+    case = Case(name, seed, "random packets, geometry, stalls and resets", metal)
     rng = case.rng
     case.settings.update(in_gap_pct=gap_pct, in_gap_max=gap_max, out_gap_pct=gap_pct, out_gap_max=2 * gap_max)
     sample = make_luma(rng, 16, 64)
@@ -754,6 +838,16 @@
 
 
 # ==============================================================================
+# Start of frame checks
+# ==============================================================================
+
+def assert_stripe_user(case, start, beats, frame_start):
+    """Output beats of a stripe from line start, with TUSER on the first alone if the stripe starts a frame."""
+    users = [line[3] for line in case.expected[start:] if line[0] == KIND_BEAT]
+    assert users == [frame_start] + [0] * (beats - 1), users
+
+
+# ==============================================================================
 # White level cases
 # ==============================================================================
 
@@ -763,8 +857,8 @@
     return np.array([dm.unpack_pixels(line[5]) for line in lines if line[0] == KIND_BEAT], dtype=np.int64).ravel()
 
 
-def case_white():
-    case = Case("white", 301, "white levels, their load point at a held stripe end and a reset before it")
+def case_white(metal=False):
+    case = Case("white", 301, "white levels, their load point at a held stripe end and a reset before it", metal)
     rng = case.rng
     case.settings.update(in_gap_pct=5, in_gap_max=10, out_gap_pct=8, out_gap_max=20)
     sample = make_luma(rng, 16, 44)
@@ -844,11 +938,19 @@
     case_dir = sys.argv[1] if len(sys.argv) > 1 else CASE_DIR
     self_test()
     os.makedirs(os.path.join(case_dir, ECO_DIR), exist_ok=True)
+    os.makedirs(os.path.join(case_dir, METAL_DIR), exist_ok=True)
     cases = [case_workload(), case_stall(), case_gaps(), case_stripes(), case_frames(),
              case_reset(), case_resets(), case_malformed(), case_random("random_a", 201, 10, 12, 8), case_random("random_b", 202, 10, 12, 8),
              case_random("random_c", 203, 40, 30, 6)]
     eco_cases = [case_white()]
-    for directory, group in ((case_dir, cases), (os.path.join(case_dir, ECO_DIR), eco_cases)):
+
+    # TUSER on frame starts alone, so every case of this level is written again
+    metal_cases = [case_workload(True), case_stall(True), case_gaps(True), case_stripes(True), case_frames(True),
+                   case_reset(True), case_resets(True), case_malformed(True),
+                   case_random("random_a", 201, 10, 12, 8, True), case_random("random_b", 202, 10, 12, 8, True),
+                   case_random("random_c", 203, 40, 30, 6, True), case_white(True)]
+    for directory, group in ((case_dir, cases), (os.path.join(case_dir, ECO_DIR), eco_cases),
+                             (os.path.join(case_dir, METAL_DIR), metal_cases)):
         for case in group:
             case.write(directory)
             outputs = sum(1 for line in case.expected if line[0] == KIND_BEAT)
