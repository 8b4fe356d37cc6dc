diff --git a/model/README.rst b/model/README.rst
index 6a9b5b1..9448b61 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -104,6 +104,22 @@ requests (50.6%), and 3,072 writes, 384 a bank.
 A stream whose first packet is bad gives no frame from ``parse_luma`` and no
 result from ``run_stream``. Its events end with one named ``stopped``.
 
+Range-end rule
+--------------
+
+From release 1.6 on, ``search`` gives a point whose best candidate is ``-H``
+or ``+H`` confidence 0 (specification, section *Search*), so its filter takes
+no step and its weight follows the rule at ``conf = 0``. ``search``,
+``process_point`` and ``run_stream`` take ``range_end_rule=False`` for the
+rule of releases 1.0 to 1.5. ``range_end_changes(luma, prev, half_range)`` runs
+one stream under both rules and counts the results that differ, with the
+largest and mean change of ``r1`` and ``h`` over those results::
+
+   python3 model/rhe_model.py --range-end-changes luma_p0.hex prev_p0.hex
+
+Both runs take the same streams, so the figures leave out what a changed
+result does to the next frame through the band that the DMA sends back.
+
 ``tests/test_model.py`` checks the model against the specification's formulas
 and hand-made examples. Run it with ``python3 tests/test_model.py`` or
 ``make model-tests``.
diff --git a/model/rhe_model.py b/model/rhe_model.py
index 3ea7432..631a81f 100644
--- a/model/rhe_model.py
+++ b/model/rhe_model.py
@@ -577,10 +577,12 @@ def subrow_offset(a, b):
     return SUBROW_TABLE[a][b]
 
 
-def search(census, prev_census, half_range):
+def search(census, prev_census, half_range, range_end_rule=True):
     """Search over candidate census codes, k = -H to H (None where invalid).
 
     A point whose candidate 0 is invalid has no match, whatever the others hold.
+    From release 1.6 on a best candidate at -H or +H has confidence 0; give
+    range_end_rule=False for the rule of the earlier releases.
     """
     ks = range(-half_range, half_range + 1)
     costs = []
@@ -605,9 +607,11 @@ def search(census, prev_census, half_range):
     t = subrow_offset(a, b)
     p = 16 * kb + t
 
-    # confidence from the runner-up
+    # confidence from the runner-up, none at an end of the range
     c2 = min(cost(k) for k in ks if k != kb)
     conf = 8 * (16 - c0) + 8 * min(c2 - c0, 15)
+    if range_end_rule and abs(kb) == half_range:
+        conf = 0
     return Search(costs, True, kb, c0, cm, cp, a, b, t, p, c2, conf)
 
 
@@ -691,7 +695,7 @@ class PointResult:
         return self.search is not None and self.search.match
 
 
-def process_point(co, sizes, strip, xl, y, grid, read_entry, packet_error=False):
+def process_point(co, sizes, strip, xl, y, grid, read_entry, packet_error=False, range_end_rule=True):
     """Result of point (xl, y) of strip strip. read_entry(row, column) gives a band entry."""
     x = STRIP_COLUMNS * strip + xl
     census, edge = census_code(grid, xl, y)
@@ -705,7 +709,7 @@ def process_point(co, sizes, strip, xl, y, grid, read_entry, packet_error=False)
              and window_low <= centre.row <= window_high)
     entries = [read_entry(c.row, c.column) if c.valid and reads else None for c in cands]
     prev_census = [None if e is None else entry_fields(e)[0] for e in entries]
-    found = search(census, prev_census, sizes.half_range)
+    found = search(census, prev_census, sizes.half_range, range_end_rule)
 
     saturated = warp.saturated
     m = None
@@ -756,7 +760,7 @@ def band_beat(count):
 
 # Whole stream
 
-def run_stream(luma, prev, half_range=3, reuse=None):
+def run_stream(luma, prev, half_range=3, reuse=None, range_end_rule=True):
     """Results of a luma and a prev stream from reset, in output order.
 
     Points are produced while their census window and band rows are in the
@@ -764,6 +768,7 @@ def run_stream(luma, prev, half_range=3, reuse=None):
     point lists its bank requests. Pass a fresh ReadReuse as reuse to get the
     stream's read and write counts per bank; its write counts take every
     complete band row of the prev stream, as the block takes them all.
+    range_end_rule=False gives the confidence rule of releases 1.0 to 1.5.
     """
     sizes = Sizes(half_range)
     frames, _ = parse_luma(luma)
@@ -771,12 +776,12 @@ def run_stream(luma, prev, half_range=3, reuse=None):
     if reuse is not None:
         band.reuse = reuse
     results = []
-    count_stream(frames, sizes, band, luma, results)
+    count_stream(frames, sizes, band, luma, results, range_end_rule)
     band.fill_rest()
     return results
 
 
-def count_stream(frames, sizes, band, luma, results):
+def count_stream(frames, sizes, band, luma, results, range_end_rule=True):
     base = 0
 
     for frame in frames:
@@ -795,7 +800,7 @@ def count_stream(frames, sizes, band, luma, results):
                         return
                     band.fill(count, retirement_floor(co, sizes, base, y))
                     point = process_point(co, sizes, strip, xl, y, grid, read_entry,
-                                          frame.packet_error)
+                                          frame.packet_error, range_end_rule)
                     point.c_index = c_index
                     point.b_index = band_beat(count)
                     point.frame = frame.index
@@ -804,6 +809,73 @@ def count_stream(frames, sizes, band, luma, results):
             base += co.rows
 
 
+# Points that the range-end rule changes
+
+@dataclass
+class RuleChanges:
+    points: int = 0
+    matches: int = 0
+    range_end: int = 0
+    changed: int = 0
+    conf: int = 0
+    weight: int = 0
+    r1: int = 0
+    h: int = 0
+    flags: int = 0
+    r1_max: int = 0
+    h_max: int = 0
+    r1_total: int = 0
+    h_total: int = 0
+
+    @property
+    def r1_mean(self):
+        return self.r1_total / self.changed if self.changed else 0.0
+
+    @property
+    def h_mean(self):
+        return self.h_total / self.changed if self.changed else 0.0
+
+    def add(self, other):
+        for name in ("points", "matches", "range_end", "changed", "conf", "weight", "r1", "h", "flags",
+                     "r1_total", "h_total"):
+            setattr(self, name, getattr(self, name) + getattr(other, name))
+        self.r1_max = max(self.r1_max, other.r1_max)
+        self.h_max = max(self.h_max, other.h_max)
+        return self
+
+
+def compare_results(old, new, half_range=3):
+    """Changes from results old to results new of the same points, in the same order."""
+    assert len(old) == len(new), (len(old), len(new))
+    changes = RuleChanges(points=len(new))
+    for before, after in zip(old, new):
+        assert (before.frame, before.strip, before.x, before.y) == (after.frame, after.strip, after.x, after.y)
+        changes.matches += after.match
+        changes.range_end += after.match and abs(after.search.kb) == half_range
+        if before.word == after.word:
+            continue
+        a, b = unpack_result(before.word), unpack_result(after.word)
+        r1, h = abs(b["r1"] - a["r1"]), abs(b["h"] - a["h"])
+        changes.changed += 1
+        changes.conf += a["conf"] != b["conf"]
+        changes.weight += a["w1"] != b["w1"]
+        changes.r1 += r1 != 0
+        changes.h += h != 0
+        changes.flags += a["flags"] != b["flags"]
+        changes.r1_max = max(changes.r1_max, r1)
+        changes.h_max = max(changes.h_max, h)
+        changes.r1_total += r1
+        changes.h_total += h
+    return changes
+
+
+def range_end_changes(luma, prev, half_range=3):
+    """Points of one stream whose result the range-end rule changes, and how far r1 and h move."""
+    old = run_stream(luma, prev, half_range, range_end_rule=False)
+    new = run_stream(luma, prev, half_range)
+    return compare_results(old, new, half_range)
+
+
 # Hex files
 
 def read_hex(path):
@@ -825,6 +897,15 @@ def write_bank_report(results, reuse):
                      f"  ({requests} requests, {share:.1f}% skipped)\n")
 
 
+def write_changes(changes):
+    sys.stdout.write(f"{changes.points} points, {changes.matches} with a match, {changes.range_end} with the best "
+                     f"candidate at a range end\n")
+    sys.stdout.write(f"{changes.changed} results change: conf {changes.conf}, w1 {changes.weight}, "
+                     f"r1 {changes.r1}, h {changes.h}, flags {changes.flags}\n")
+    sys.stdout.write(f"|delta r1| max {changes.r1_max}, mean {changes.r1_mean:.2f}; "
+                     f"|delta h| max {changes.h_max}, mean {changes.h_mean:.2f} (means over the changed results)\n")
+
+
 def main():
     parser = argparse.ArgumentParser(description="Run the reference model on a luma and a prev stream.")
     parser.add_argument("luma", help="luma beats, 32-bit hex per line")
@@ -832,8 +913,15 @@ def main():
     parser.add_argument("--half-range", type=int, default=3, help="SEARCH_HALF_RANGE (2 to 4)")
     parser.add_argument("--banks", action="store_true",
                         help="list each point's bank requests and the totals per bank instead of the results")
+    parser.add_argument("--range-end-changes", action="store_true",
+                        help="count the points whose result the range-end rule changes, instead of the results")
     args = parser.parse_args()
 
+    if args.range_end_changes:
+        changes = range_end_changes(read_hex(args.luma), read_hex(args.prev), args.half_range)
+        write_changes(changes)
+        return
+
     reuse = ReadReuse(Sizes(args.half_range).banks)
     results = run_stream(read_hex(args.luma), read_hex(args.prev), args.half_range, reuse)
     if args.banks:
diff --git a/tests/test_model.py b/tests/test_model.py
index 7fc9184..8a37d51 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 # Reference model self-tests
 
+import collections
 import os
 import sys
 import traceback
@@ -158,10 +159,12 @@ def test_search_ties_and_confidence():
     assert found.kb == -1 and found.cm == 9 and found.cp == 6
     assert found.p == -16 + rm.SUBROW_TABLE[5][2]
 
-    # best at the end of the range, outer neighbour counts as invalid
+    # best at the end of the range, outer neighbour counts as invalid, no confidence
     found = rm.search(census, codes([12, 12, 12, 12, 12, 12, 1]), 3)
     assert found.kb == 3 and found.cp == 17 and found.a == 7 and found.b == 7
-    assert found.p == 48 and found.conf == 8 * 15 + 8 * 11
+    assert found.p == 48 and found.c2 == 12 and found.conf == 0
+    found = rm.search(census, codes([12, 12, 12, 12, 12, 12, 1]), 3, range_end_rule=False)
+    assert found.kb == 3 and found.p == 48 and found.conf == 8 * 15 + 8 * 11
 
     # no valid candidate
     found = rm.search(census, [None] * 5, 2)
@@ -173,6 +176,117 @@ def test_search_ties_and_confidence():
     assert found.costs == [1, 2, 0, 17, 0, 5, 6]
 
 
+def test_search_range_end():
+    census = 0
+    codes = lambda costs: [None if c == 17 else (1 << c) - 1 for c in costs]
+
+    # either end of the range at every half-range, the rest of the search as before
+    for half_range in (2, 3, 4):
+        for end in (-half_range, half_range):
+            costs = [9] * (2 * half_range + 1)
+            costs[end + half_range] = 2
+            found = rm.search(census, codes(costs), half_range)
+            before = rm.search(census, codes(costs), half_range, range_end_rule=False)
+            assert found.kb == before.kb == end and found.conf == 0, (half_range, end)
+            assert before.conf == 8 * 14 + 8 * 7
+            assert (found.c0, found.cm, found.cp, found.t, found.p, found.c2) == \
+                (before.c0, before.cm, before.cp, before.t, before.p, before.c2)
+
+    # a minimum beside an invalid neighbour inside the range keeps its confidence
+    found = rm.search(census, codes([9, 9, 9, 9, 2, 17, 9]), 3)
+    assert found.kb == 1 and found.cp == 17 and found.conf == 8 * 14 + 8 * 7
+    found = rm.search(census, codes([17, 17, 17, 3, 8, 9, 9]), 3)
+    assert found.kb == 0 and found.cm == 17 and found.conf == 8 * 13 + 8 * 5
+
+    # a range end that ties with candidate 0 loses to it
+    found = rm.search(census, codes([4, 9, 9, 4, 9, 9, 4]), 3)
+    assert found.kb == 0 and found.conf == 8 * 12
+
+
+def test_range_end_gate_form():
+    # the offset register of H = 3 holds 3 or -3 exactly when bit 0 is set and bits 2 and 1 differ
+    ends = []
+    for value in range(8):
+        offset = rm.signed(value, 3)
+        b0, b1, b2 = value & 1, value >> 1 & 1, value >> 2 & 1
+        assert (offset in (3, -3)) == bool(b0 & (b2 ^ b1)), value
+        if offset in (3, -3):
+            ends.append(offset)
+    assert sorted(ends) == [-3, 3]
+
+    # and the model's rule picks out the same offsets among the candidates
+    codes = lambda costs: [(1 << c) - 1 for c in costs]
+    for kb in range(-3, 4):
+        costs = [9] * 7
+        costs[kb + 3] = 1
+        found = rm.search(0, codes(costs), 3)
+        assert found.kb == kb and (found.conf == 0) == bool(kb & 1 & ((kb >> 2) ^ (kb >> 1))), kb
+
+
+def range_end_stream(conf_min):
+    """Two strips whose band puts each point's own census 3 rows below it (strip 0) or above it (strip 1)."""
+    rows = 12
+    co = rm.Coefficients(strips=2, rows=rows, ex=640, ey=-32768, conf_min=conf_min, gain=[200] * 16)
+    grid_frame = random_frame(777, 2, rows)
+    strip_grids = [[row[40 * s:40 * s + 40] for row in grid_frame] for s in range(2)]
+
+    def entry(x, y):
+        if not 0 <= x < co.width:
+            return 0
+        source = y - 3 if x < 40 else y + 3
+        code = 0
+        if 0 <= source < rows:
+            code, _ = rm.census_code(strip_grids[x // 40], x % 40, source)
+        ratio = 40 * ((x + y) % 7) - 120
+        return (code << 16) | ((ratio & 0xFFF) << 4) | (x + 3 * y) % 16
+
+    prev = []
+    for strip in range(2):
+        for y in range(rows):
+            prev += rm.band_row(co, strip, y, lambda x: entry(x, y))
+    return co, rm.frame_packet(co) + pixel_beats(grid_frame, 2, rows), prev, entry
+
+
+def test_range_end_stream():
+    for conf_min in (0, 64):
+        co, luma, prev, entry = range_end_stream(conf_min)
+        new = rm.run_stream(luma, prev, 3)
+        old = rm.run_stream(luma, prev, 3, range_end_rule=False)
+        ends = 0
+        moved = []
+        for before, after in zip(old, new):
+            assert before.match == after.match and before.search.kb == after.search.kb
+            if not after.match or abs(after.search.kb) != 3:
+                assert after.word == before.word, (after.x, after.y)
+                continue
+
+            # the entry's state is kept, the filter takes no step, the weight follows conf 0
+            ends += 1
+            fields = rm.unpack_result(after.word)
+            best = rm.candidates(co, rm.Sizes(3), after.warp, after.strip, after.y)[after.search.kb + 3]
+            _, r0, w0 = rm.entry_fields(entry(best.column, best.row))
+            w1 = min(w0 + 1, 15) if conf_min == 0 else max(w0 - 1, 0)
+            assert before.search.conf > 0 and fields["conf"] == 0
+            assert fields["r1"] == r0 and fields["w1"] == w1, (after.x, after.y, fields, r0, w0)
+            assert fields["h"] == after.h == rm.height(r0, after.warp.rds, 4096)[0]
+            assert after.word >> 32 & rm.FLAG_MATCH
+            moved.append((abs(fields["r1"] - rm.unpack_result(before.word)["r1"]),
+                          abs(fields["h"] - rm.unpack_result(before.word)["h"])))
+
+        # both strips reach their range end on most rows that have the row 3 away
+        found = collections.Counter((p.strip, p.search.kb) for p in new if p.match and p.search.kb in (-3, 3))
+        assert found[(0, 3)] >= 9 * 30 and found[(1, -3)] >= 9 * 30, found
+
+        # the counts of the comparison
+        changes = rm.range_end_changes(luma, prev, 3)
+        changed = [m for m in moved if m != (0, 0)]
+        assert changes.points == len(new) and changes.range_end == ends
+        assert changes.changed == ends and changes.conf == ends
+        assert changes.r1_max == max(m[0] for m in moved) and changes.h_max == max(m[1] for m in moved)
+        assert changes.r1_total == sum(m[0] for m in moved) and changes.h_total == sum(m[1] for m in moved)
+        assert len(changed) > ends // 2 and changes.r1_mean > 0
+
+
 def test_filter_and_height():
     gain = [0, 128, 256, 511] + [128] * 12
     # gain above 256 counts as 256
@@ -795,6 +909,9 @@ TESTS = [
     test_grid_average,
     test_warp_identity_and_range,
     test_search_ties_and_confidence,
+    test_search_range_end,
+    test_range_end_gate_form,
+    test_range_end_stream,
     test_filter_and_height,
     test_result_packing,
     test_marker_flags,
