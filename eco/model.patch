# ==============================================================================
# model.patch  White level in the model and the case generator
# ==============================================================================

--- a/model/dre_model.py
+++ b/model/dre_model.py
@@ -24,6 +24,7 @@
 L4_BASE = 153
 
 PIXEL_MASK = 0x3FF
+WHITE_MAX = 1023
 LAYER_COUNT = 4
 
 
@@ -51,6 +52,15 @@
     return beats, rows, frame_start
 
 
+def white_field(header):
+    return (header >> 40) & 0x3FF
+
+
+def limit_white(pixels, white_level):
+    """Restored pixels, already within 0..1023, limited to the white level. A level of 0 means 1023."""
+    return np.minimum(pixels, white_level if white_level else WHITE_MAX)
+
+
 def scale_fields(word):
     bias = signed(word, 24)
     multiplier = (word >> 24) & 0xFFFF
@@ -147,7 +157,7 @@
     return out, acc
 
 
-def restore_frame(luma, weights, scales):
+def restore_frame(luma, weights, scales, white_level=0):
     """Whole-stripe reference: luma (H_in, W_in) to restored rows (H_in - 8, W_in - 8)."""
     kernels = layer_kernels(weights)
     fields = layer_scales(scales)
@@ -159,7 +169,7 @@
         activation.append(np.stack(rows))
     residual = activation[4][:, :, 0]
     skip = np.asarray(luma, dtype=np.int64)[4:-4, 4:-4]
-    return np.clip(skip + residual, 0, 1023)
+    return limit_white(np.clip(skip + residual, 0, 1023), white_level)
 
 
 # ------------------------------------------------------------------------------
@@ -201,6 +211,7 @@
         self.tag = None
         self.payload_index = 0
         self.geometry = None
+        self.white_level = 0
         self.row_count = 0
         self.active_valid = False
         self.next_complete = False
@@ -270,6 +281,8 @@
         beats, rows, frame_start = geometry_fields(header)
         self._clear_stripe()
         self.row_count = 0
+        # An invalid GEOMETRY loads its white level too, which no output can show
+        self.white_level = white_field(header)
         if not (1 <= beats <= MAX_BEATS and rows >= MIN_ROWS):
             self.geometry = None
             self.geometry_log.append((len(self.outputs), False))
@@ -316,7 +329,7 @@
         residual = self.stripe[4][out_row][:, 0]
         width = residual.shape[0]
         skip = self.stripe[0][out_row + 4][4:4 + width, 0]
-        pixels = np.clip(skip + residual, 0, 1023)
+        pixels = limit_white(np.clip(skip + residual, 0, 1023), self.white_level)
         beats = width // 6
         for j in range(beats):
             data = pack_pixels(pixels[6 * j:6 * j + 6])
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,6 +13,7 @@
 import dre_model as dm
 
 CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
+ECO_DIR = "eco"
 GENERATOR = "model/gen_cases.py"
 
 STIM_DEPTH = 16384
@@ -38,9 +39,9 @@
 # Packets
 # ==============================================================================
 
-def geometry_packet(beats, rows, frame_start, extra=(), ignored_bits=0):
+def geometry_packet(beats, rows, frame_start, extra=(), ignored_bits=0, white_level=0):
     header = (dm.TAG_GEOMETRY << 56) | ((frame_start & 1) << 32) | ((rows & 0x3FFF) << 16) | (beats & 0x1F)
-    header |= ignored_bits
+    header |= ((white_level & 0x3FF) << 40) | ignored_bits
     packet = [header] + list(extra)
     return [(word, int(i == len(packet) - 1)) for i, word in enumerate(packet)]
 
@@ -353,6 +354,15 @@
     low = np.full((9, 14), 5)
     assert dm.restore_frame(low, weights, scales)[0, 0] == 0
 
+    # white level, where 0 stands for 1023
+    assert list(dm.limit_white(np.array([0, 599, 600, 601, 1023]), 600)) == [0, 599, 600, 600, 600]
+    assert list(dm.limit_white(np.array([0, 1, 2, 1023]), 1)) == [0, 1, 1, 1]
+    assert list(dm.limit_white(np.array([0, 1022, 1023]), 0)) == [0, 1022, 1023]
+    assert dm.white_field(geometry_packet(1, 9, 0, white_level=0x3FF)[0][0]) == 0x3FF
+    assert dm.white_field(geometry_packet(1, 9, 0, ignored_bits=(0x3F << 50) | (0x7F << 33))[0][0]) == 0
+    scales[24] = scale_word(0, 1, 0, 0)
+    assert dm.restore_frame(high, weights, scales, white_level=600)[0, 0] == 600
+
     # incremental model against the whole-stripe reference
     luma = make_luma(rng, 13, 32)
     weights, scales = make_set(rng, luma)
@@ -366,6 +376,19 @@
     got = [dm.unpack_pixels(data) for data, _, _ in model.outputs]
     assert np.array_equal(np.array(got).reshape(5, 24), reference)
 
+    # the white level comes with the geometry, and reset returns it to 1023
+    model = dm.Dre()
+    for data, last in weights_packet(weights) + scales_packet(scales) + geometry_packet(4, 13, 1, white_level=600):
+        model.beat(data, last)
+    assert model.white_level == 600
+    for y in range(13):
+        for data, last in row_packet(rng, luma[y]):
+            model.beat(data, last)
+    got = [dm.unpack_pixels(data) for data, _, _ in model.outputs]
+    assert np.array_equal(np.array(got).reshape(5, 24), dm.restore_frame(luma, weights, scales, white_level=600))
+    model.reset()
+    assert model.white_level == 0
+
 
 # ==============================================================================
 # Cases
@@ -730,17 +753,106 @@
     return case.finish()
 
 
+# ==============================================================================
+# White level cases
+# ==============================================================================
+
+def output_pixels(case, start, stop=None):
+    """Pixels of the expected output beats from line start to line stop."""
+    lines = case.expected[start:stop]
+    return np.array([dm.unpack_pixels(line[5]) for line in lines if line[0] == KIND_BEAT], dtype=np.int64).ravel()
+
+
+def case_white():
+    case = Case("white", 301, "white levels, their load point at a held stripe end and a reset before it")
+    rng = case.rng
+    case.settings.update(in_gap_pct=5, in_gap_max=10, out_gap_pct=8, out_gap_max=20)
+    sample = make_luma(rng, 16, 44)
+    set_a = make_set(rng, sample)
+    set_b = make_set(rng, sample, residual_relu=1)
+
+    # levels 0, 1 and 600, then 1023
+    case.load_set(*set_a)
+    levels = (0, 1, 600, 1023)
+    for index, level in enumerate(levels):
+        luma = make_luma(rng, 11, 44)
+        luma[5, 4:40] = 1023
+        case.packet(geometry_packet(6, 11, 1 if index == 0 else 0, white_level=level))
+        first = len(case.expected)
+        case.rows(luma)
+        pixels = output_pixels(case, first)
+        assert pixels.size == 3 * 36
+        if level == 1:
+            assert pixels.max() == 1 and (pixels == 1).sum() > 20, pixels
+        elif level == 600:
+            assert pixels.max() == 600 and (pixels == 600).sum() > 6 and (pixels < 600).sum() > 20, pixels
+        else:
+            assert (pixels == 1023).sum() > 2 and (pixels > 600).sum() > 20, pixels
+
+    # A stripe at 1023 ends with its last row held on the output, and the
+    # GEOMETRY of a 600 stripe follows its last ROW at once. The held row has
+    # pixels above 600, in its last beats too, which must leave unlimited.
+    luma = make_luma(rng, 12, 44)
+    luma[7, 4:40] = rng.integers(900, 1024, 36)
+    case.packet(geometry_packet(6, 12, 0, white_level=1023))
+    first = len(case.expected)
+    case.rows(luma, 0, 10)
+    case.load_set(*set_b)
+    case.rows(luma, 10, 11)
+    case.stall_next_output(3000)
+    case.rows(luma, 11, 12)
+    held = output_pixels(case, first + 3 * 6)
+    assert held.size == 36 and (held > 600).sum() > 24 and (held[24:] > 600).sum() > 6, held
+
+    # The 600 stripe swaps in set B, with junk beside the field to pin its bits
+    luma = make_luma(rng, 11, 44)
+    case.packet(geometry_packet(6, 11, 1, white_level=600, ignored_bits=(0x3F << 50) | (0x7F << 33)))
+    first = len(case.expected)
+    case.rows(luma)
+    pixels = output_pixels(case, first)
+    assert pixels.max() == 600 and (pixels == 600).sum() > 6, pixels
+
+    # An invalid GEOMETRY with a level of 1 is replaced by the next valid one
+    case.packet(geometry_packet(21, 12, 0, white_level=1))
+    case.rows(make_luma(rng, 9, 44))
+
+    # reset while the GEOMETRY of a level-1 stripe waits for held output
+    luma = make_luma(rng, 10, 44)
+    case.packet(geometry_packet(6, 10, 0, white_level=0))
+    case.start_stripe_count()
+    case.rows(luma, 0, 9)
+    case.stall_next_output(4000)
+    case.rows(luma, 9, 10)
+    pixels = output_pixels(case, case.stripe_start)
+    assert (pixels > 600).sum() > 10, pixels
+    case.packet(geometry_packet(6, 11, 0, white_level=1))
+    case.reset(RESET_ON_OUTPUT, 12, delay=1500, trigger=case.output_index(1, 0, 6))
+
+    # WEIGHTS in the first cycle after the reset, then a stripe at 1023
+    case.load_set(*set_a)
+    luma = make_luma(rng, 11, 44)
+    luma[5, 4:40] = 1023
+    case.packet(geometry_packet(6, 11, 1))
+    first = len(case.expected)
+    case.rows(luma)
+    pixels = output_pixels(case, first)
+    assert (pixels == 1023).sum() > 2 and (pixels > 600).sum() > 20, pixels
+    return case.finish()
+
+
 def main():
     case_dir = sys.argv[1] if len(sys.argv) > 1 else CASE_DIR
     self_test()
-    os.makedirs(case_dir, exist_ok=True)
+    os.makedirs(os.path.join(case_dir, ECO_DIR), exist_ok=True)
     cases = [case_workload(), case_stall(), case_gaps(), case_stripes(), case_frames(),
              case_reset(), case_resets(), case_malformed(), case_random("random_a", 201, 10, 12, 8), case_random("random_b", 202, 10, 12, 8),
              case_random("random_c", 203, 40, 30, 6)]
-    for case in cases:
-        case.write(case_dir)
-        outputs = sum(1 for line in case.expected if line[0] == KIND_BEAT)
-        print("%-10s %6d input lines %5d output beats %8d cycle budget" % (case.name, len(case.stim), outputs, case.budget))
+    eco_cases = [case_white()]
+    for directory, group in ((case_dir, cases), (os.path.join(case_dir, ECO_DIR), eco_cases)):
+        for case in group:
+            case.write(directory)
+            outputs = sum(1 for line in case.expected if line[0] == KIND_BEAT)
+            print("%-10s %6d input lines %5d output beats %8d cycle budget" % (case.name, len(case.stim), outputs, case.budget))
 
 
 if __name__ == "__main__":
