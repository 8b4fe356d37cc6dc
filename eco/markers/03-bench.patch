diff --git a/tb/README.rst b/tb/README.rst
index 4d6b45e..a01bb77 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -172,15 +172,31 @@ Checks in every run
 -------------------
 
 Results
-   Every result word must equal the case's, in order. A result past the end of
-   the list fails, and a phase that gives fewer results than its list never
-   ends and fails through the watchdog. A result that is lost shifts every
+   Every result word must equal the case's in all 64 bits, in order, so the
+   frame and line markers (bits 36 and 37) and the zero flag bits 39:38 are
+   compared with the rest. A result past the end of the list fails, and a
+   phase that gives fewer results than its list never ends and fails through
+   the watchdog. A result that is lost shifts every
    later word against the list, and one that is taken twice does the same and
    ends the phase with an extra result, so both are caught. This includes a phase with no expected result, such as a
    phase in which the block has stopped, where any result taken fails. The
    first ten mismatches are printed with the height, confidence, flags,
    census, ratio and weight of both words.
 
+Markers
+   Apart from the words, the bench counts the markers of the results in each
+   frame of its own framing of the stream. Every frame must have exactly one
+   start-of-frame result, on its first result, and exactly ``S x R``
+   end-of-line results for its ``S`` strips of ``R`` grid rows, each on a
+   result of local column 39. The frame and the columns are those of the
+   geometry the frame is processed with (the last good one after a bad
+   packet). A frame that a reset cuts short must have its start of frame on
+   its first result and one end of line for every 40 results it gave. The
+   bench prints the counts of each phase when the phase ends, and a frame that
+   breaks the rule fails with an ``ERROR:`` line whose cause begins with
+   ``markers:``. The check runs in every run, the workload runs of
+   ``tests/run_sizes.sh`` included.
+
 Schedule
    ``C`` is the edge at which the case's luma beat ``C_idx`` was taken, ``B``
    the edge at which prev beat ``B_idx`` was taken, and ``T`` the edge at which
@@ -434,6 +450,16 @@ A gap of 40 cycles and the 21 packet beats take 61 of the 97 cycles that the
 first frame leaves, so all 1280 results of frame 1 leave 36 cycles after their
 bound. Frames 2 and 3 start with no wait left and pass.
 
+The marker checks are shown to fail on two copies of the RTL with a marker set
+one result late, one for the start of frame and one for the end of line.
+``make eco-bench-faults`` applies each to a fresh copy of the sources and runs
+the workload run, which must end in ``BENCH FAIL`` with both a word mismatch
+(result 0 or result 39) and a ``markers:`` line. The start of frame on result
+1 leaves the frame one start-of-frame result, on the wrong result. The late
+end of line falls on column 0 of the next grid row, and the one due on a
+frame's last result is lost, so the frame also has one end of line fewer than
+``S x R``.
+
 Known limits
 ------------
 
diff --git a/tb/burrow_rhe_tb.sv b/tb/burrow_rhe_tb.sv
index cfb9410..5436cf2 100644
--- a/tb/burrow_rhe_tb.sv
+++ b/tb/burrow_rhe_tb.sv
@@ -239,6 +239,16 @@ module burrow_rhe_tb;
   int at_bound_count = 0;
   int past_bound_count = 0;
 
+  // Markers of the results taken in each frame of the phase
+  localparam int START_OF_FRAME_BIT = 36;
+  localparam int END_OF_LINE_BIT = 37;
+  int marker_results [FRAME_LIMIT];
+  int marker_starts [FRAME_LIMIT];
+  int marker_ends [FRAME_LIMIT];
+  int marker_ends_misplaced [FRAME_LIMIT];
+  int marker_first_start [FRAME_LIMIT];
+  int marker_failures = 0;
+
   // Record failures
   task automatic fail(input string reason);
     failure_count++;
@@ -866,6 +876,13 @@ module burrow_rhe_tb;
       frame_latency_min[f] = NEVER;
       frame_latency_max[f] = -1;
     end
+    foreach (marker_results[f]) begin
+      marker_results[f] = 0;
+      marker_starts[f] = 0;
+      marker_ends[f] = 0;
+      marker_ends_misplaced[f] = 0;
+      marker_first_start[f] = -1;
+    end
     luma_low.delete();
     prev_low.delete();
     luma_accept.delete();
@@ -890,6 +907,7 @@ module burrow_rhe_tb;
         $display("phase %0d frame %0d: latency %0d to %0d cycles over %0d results", phase, f,
                  frame_latency_min[f], frame_latency_max[f], frame_latency_points[f]);
     check_ready_rules(by_reset);
+    check_markers();
     if (luma_pauses && !by_reset)
       report_pauses();
     if (!by_reset) begin
@@ -902,6 +920,67 @@ module burrow_rhe_tb;
     end
   endtask
 
+  // Count the markers of a result in the frame that the bench's framing gives it
+  task automatic count_markers(input int index, input logic [63:0] word);
+    int f;
+    f = point_frame(index);
+    if (f < 0)
+      return;
+    if (word[START_OF_FRAME_BIT] === 1'b1) begin
+      if (marker_starts[f] == 0)
+        marker_first_start[f] = index - frame_first_point[phase][f];
+      marker_starts[f]++;
+    end
+    if (word[END_OF_LINE_BIT] === 1'b1) begin
+      marker_ends[f]++;
+      if ((index - frame_first_point[phase][f]) % STRIP_COLUMNS != STRIP_COLUMNS - 1)
+        marker_ends_misplaced[f]++;
+    end
+    marker_results[f]++;
+  endtask
+
+  // Hold each frame to one start of frame, on its first result, and to one end
+  // of line for every grid row of every strip, each on the row's last column.
+  // A frame that a reset cut short is held to the rows that its results complete.
+  task automatic check_markers();
+    int lines;
+    int wanted;
+    int judged;
+    int starts;
+    int ends;
+    int wrong;
+    judged = 0;
+    starts = 0;
+    ends = 0;
+    wrong = 0;
+    for (int f = 0; f < frame_total[phase]; f++) begin
+      if (marker_results[f] == 0)
+        continue;
+      judged++;
+      starts += marker_starts[f];
+      ends += marker_ends[f];
+      lines = frame_strips[phase][f] * frame_rows[phase][f];
+      wanted = (marker_results[f] < lines * STRIP_COLUMNS) ? marker_results[f] / STRIP_COLUMNS : lines;
+      if (marker_starts[f] != 1 || marker_first_start[f] != 0) begin
+        wrong++;
+        marker_failures++;
+        if (marker_failures <= REPORT_LIMIT)
+          fail($sformatf("markers: phase %0d frame %0d has %0d start-of-frame results, first on its result %0d, expected one on its result 0",
+                         phase, f, marker_starts[f], marker_first_start[f]));
+      end
+      if (marker_ends[f] != wanted || marker_ends_misplaced[f] != 0) begin
+        wrong++;
+        marker_failures++;
+        if (marker_failures <= REPORT_LIMIT)
+          fail($sformatf("markers: phase %0d frame %0d (%0d strips of %0d grid rows, %0d results) has %0d end-of-line results, expected %0d, %0d of them off column %0d",
+                         phase, f, frame_strips[phase][f], frame_rows[phase][f], marker_results[f],
+                         marker_ends[f], wanted, marker_ends_misplaced[f], STRIP_COLUMNS - 1));
+      end
+    end
+    $display("phase %0d markers: %0d frames with results, %0d starts of frame, %0d ends of line, %0d rule failures",
+             phase, judged, starts, ends, wrong);
+  endtask
+
   task automatic add_split(input int group, input int split, input int latency);
     split_points[group][split]++;
     if (latency < split_min[group][split])
@@ -993,6 +1072,7 @@ module burrow_rhe_tb;
     int band_edge;
     int earliest;
     int scheduled;
+    count_markers(results_taken, res_data);
     if (results_taken >= expect_total[phase]) begin
       mismatch_count++;
       if (mismatch_count <= REPORT_LIMIT)
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index feeeed5..3b28996 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -399,6 +399,8 @@ def summarize(name, half_range, number, phase):
         "saturated": sum(1 for f in flags if f & rm.FLAG_SATURATED),
         "packet errors": phase.packet_errors,
         "error flags": sum(1 for f in flags if f & rm.FLAG_PACKET_ERROR),
+        "frame starts": sum(1 for f in flags if f & rm.FLAG_START_OF_FRAME),
+        "line ends": sum(1 for f in flags if f & rm.FLAG_END_OF_LINE),
         "p range": f"{min(parallax)} to {max(parallax)}" if parallax else "none",
         "reset after": "none" if phase.reset_after == NO_RESET else str(phase.reset_after),
     }
diff --git a/tests/test_model.py b/tests/test_model.py
index 6e8a889..81f3166 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -196,6 +196,17 @@ def test_result_packing():
                                       "r1": -5, "w1": 9}
 
 
+def test_marker_flags():
+    assert rm.frame_markers(0, 0, 0) == rm.FLAG_START_OF_FRAME == 16
+    assert rm.frame_markers(0, 39, 0) == rm.FLAG_END_OF_LINE == 32
+    assert rm.frame_markers(1, 0, 0) == 0
+    assert rm.frame_markers(0, 0, 1) == 0
+    assert rm.frame_markers(0, 38, 0) == 0
+    assert rm.frame_markers(15, 39, 510) == rm.FLAG_END_OF_LINE
+    word = rm.pack_result(0, 0, rm.FLAG_START_OF_FRAME | rm.FLAG_END_OF_LINE, 0, 0, 0)
+    assert word == 3 << 36, hex(word)
+
+
 def test_band_location_and_residency():
     sizes = rm.Sizes(3)
     assert (sizes.banks, sizes.window_half, sizes.band_rows) == (8, 19, 40)
@@ -381,6 +392,9 @@ def test_bad_packets():
             assert point.c_index == expected.c_index and point.b_index == expected.b_index
         assert sum(1 for p in reference if p.match) > 600, label
 
+        # the markers follow the geometry the frame is counted with, not the decoy's
+        check_markers(results, [(first.strips, first.rows)] * 2 + [(last.strips, last.rows)], label)
+
 
 def test_stopped_state():
     first, decoy, last = packet_sets()
@@ -571,6 +585,74 @@ def test_offset_stream():
     assert misses == 2 * (2 * 1 + 1 * 2), misses
 
 
+# Frame and line markers
+
+def check_markers(results, geometries, label=""):
+    """Markers of a stream from reset whose frames have the given (strips, rows)."""
+    starts, ends = [], []
+    first = 0
+    for strips, rows in geometries:
+        starts.append(first)
+        ends += [first + 40 * line + 39 for line in range(strips * rows)]
+        first += 40 * strips * rows
+    assert len(results) == first, (label, len(results), first)
+    flags = [rm.unpack_result(point.word)["flags"] for point in results]
+    got_starts = [i for i, f in enumerate(flags) if f & rm.FLAG_START_OF_FRAME]
+    got_ends = [i for i, f in enumerate(flags) if f & rm.FLAG_END_OF_LINE]
+    assert got_starts == starts, (label, got_starts[:8], starts[:8])
+    assert got_ends == ends, (label, len(got_ends), len(ends))
+    assert all(f & 0xC0 == 0 for f in flags), label
+    for index in starts:
+        point = results[index]
+        assert (point.strip, point.x, point.y) == (0, 0, 0), (label, index)
+
+
+def marker_stream(geometries, seed):
+    """Frames of the given (strips, rows), each band the census of its own frame."""
+    luma, prev = [], []
+    for number, (strips, rows) in enumerate(geometries):
+        co = rm.Coefficients(strips=strips, rows=rows, band_offset=(-3, 0, 5)[number % 3])
+        grid = random_frame(seed + number, strips, rows)
+        prev += census_band(co, grid)[0]
+        luma += rm.frame_packet(co) + pixel_beats(grid, strips, rows)
+    return luma, prev
+
+
+def test_markers_every_geometry():
+    # one strip and sixteen, the fewest rows and many, at every half-range
+    geometries = [(1, 8), (16, 8), (3, 9), (1, 511), (2, 12)]
+    luma, prev = marker_stream(geometries, 500)
+    for half_range in (2, 3, 4):
+        results = rm.run_stream(luma, prev, half_range)
+        check_markers(results, geometries, f"half-range {half_range}")
+
+    # bits 37:36 follow the point's position alone
+    results = rm.run_stream(luma, prev, 3)
+    for point in results:
+        fields = rm.unpack_result(point.word)
+        xl = point.x - 40 * point.strip
+        assert fields["flags"] & 0x30 == rm.frame_markers(point.strip, xl, point.y)
+
+
+def test_markers_after_reset():
+    # a stream cut in mid-frame gives the same words as far as it goes, and the
+    # first result after the reset starts a frame
+    geometries = [(2, 12), (1, 8)]
+    luma, prev = marker_stream(geometries, 600)
+    full = rm.run_stream(luma, prev, 3)
+    cut = rm.run_stream(luma[:21 + 2 * 12 * 20 + 7 * 40 + 13], prev, 3)
+    assert 40 < len(cut) < 2 * 12 * 40
+    assert [p.word for p in cut] == [p.word for p in full[:len(cut)]]
+    for index, point in enumerate(cut):
+        flags = rm.unpack_result(point.word)["flags"]
+        assert bool(flags & rm.FLAG_START_OF_FRAME) == (index == 0), index
+        assert bool(flags & rm.FLAG_END_OF_LINE) == (index % 40 == 39), index
+
+    fresh_luma, fresh_prev = marker_stream([(1, 8), (3, 8)], 700)
+    fresh = rm.run_stream(fresh_luma, fresh_prev, 3)
+    check_markers(fresh, [(1, 8), (3, 8)], "after reset")
+
+
 TESTS = [
     test_rounding_and_saturation,
     test_subrow_table_formula,
@@ -582,6 +664,7 @@ TESTS = [
     test_search_ties_and_confidence,
     test_filter_and_height,
     test_result_packing,
+    test_marker_flags,
     test_band_location_and_residency,
     test_packet_layout,
     test_bad_packets,
@@ -590,6 +673,8 @@ TESTS = [
     test_outer_strip_example,
     test_identity_stream_matches,
     test_offset_stream,
+    test_markers_every_geometry,
+    test_markers_after_reset,
 ]
 
 
diff --git a/tests/unit/gen_back_vectors.py b/tests/unit/gen_back_vectors.py
index 4a27f74..d6657f6 100644
--- a/tests/unit/gen_back_vectors.py
+++ b/tests/unit/gen_back_vectors.py
@@ -26,10 +26,12 @@ reference model. case.hex holds the search half-range, the number of points
 and the number of frames. Each line of points.hex is one point: bits 127:64
 the expected result word, 63:40 rds, 39:24 the census, 23:16 the candidate
 valid bits, 15:8 the half bits, 7:4 the rotation, bit 3 the frame mark, bit 2
-edge and bit 1 warp_saturated. banks.hex holds the bank read words of the same
-point, bank 0 in the low 64 bits. frames.hex holds one coefficient record a
-frame: kscale in bits 184:169, hscale in 168:153, gain[i] in 9i+17:9i+9,
-conf_min in 8:1 and the packet error bit in bit 0.
+edge and bit 1 warp_saturated. The expected word carries the start of frame on
+each marked point and the end of line on every 40th point of a frame.
+banks.hex holds the bank read words of the same point, bank 0 in the low 64
+bits. frames.hex holds one coefficient record a frame: kscale in bits
+184:169, hscale in 168:153, gain[i] in 9i+17:9i+9, conf_min in 8:1 and the
+packet error bit in bit 0.
 """
 
 
@@ -189,7 +191,7 @@ def expected_word(co, packet_error, census, entries, valid, rds, edge, warp_satu
 
 # One point's inputs
 
-def make_point(rng, co, packet_error, mark, notes_count):
+def make_point(rng, co, packet_error, position, notes_count):
     census = rng.getrandbits(16)
     kind = rng.choice(PATTERNS)
     costs, valid = pattern_costs(rng, kind)
@@ -215,6 +217,13 @@ def make_point(rng, co, packet_error, mark, notes_count):
 
     word, notes = expected_word(co, packet_error, census, entries, valid, rds, edge,
                                 warp_saturated)
+
+    # mark the frame's first point and every 40th, as the output stage counts them
+    mark = position == 0
+    if mark:
+        word |= rm.FLAG_START_OF_FRAME << 32
+    if position % rm.STRIP_COLUMNS == rm.STRIP_COLUMNS - 1:
+        word |= rm.FLAG_END_OF_LINE << 32
     for note in notes:
         notes_count[note] = notes_count.get(note, 0) + 1
     notes_count["pattern " + kind] = notes_count.get("pattern " + kind, 0) + 1
@@ -248,7 +257,7 @@ def main():
         co, packet_error = frame_set(rng, index)
         frame_lines.append(f"{coefficient_record(co, packet_error):048x}")
         for point in range(size):
-            meta, banks = make_point(rng, co, packet_error, point == 0, notes_count)
+            meta, banks = make_point(rng, co, packet_error, point, notes_count)
             meta_lines.append(f"{meta:032x}")
             bank_lines.append(f"{banks:0{BANKS * 16}x}")
         print(f"frame {index}: {size} points, kscale {co.kscale}, hscale {co.hscale}, "
