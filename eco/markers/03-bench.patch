diff --git a/tb/README.rst b/tb/README.rst
index 4d6b45e..77bc71a 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -81,6 +81,7 @@ Run                                 Case            Stimulus
 ``+test=stalls +seed=1``            stalls          random valid gaps on luma and prev
 ``+test=stalls +seed=2``            stalls          random valid gaps and random ``res_ready`` low
 ``+test=reset +reset_edges=5``      reset           reset in mid-traffic with the minimum pulse,
+                                                    aimed at a result of local column 38,
                                                     sources restart after the release
 ``+test=frame``                     frame           full rate
 ``+test=strip_bottom``              strip_bottom    full rate
@@ -172,15 +173,31 @@ Checks in every run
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
@@ -312,6 +329,21 @@ result. The sources drop valid together with the pin. Results taken until
 ``c`` on, and all the reset checks above apply. Phase 1 then counts its beats
 and results from 0.
 
+In the reset run the bench aims the mid-traffic reset, so that the result
+loaded last into the output register before the reset is one of local column
+38. The first result after the reset, a start of frame, then loads while the
+column count stands at 38, which is where an end of line that ignored the
+frame mark would be set. Once the case's luma beats are taken, the bench lets
+results leave until the next result of local column 37 is offered and holds
+``res_ready`` low on it. It asserts the pin once that result waits and the one
+after it has been ready for 20 edges (``max(C + 16, B + 18)`` no later than
+the current edge minus 20), so that the result of column 38 is surely in the
+output buffer. ``res_ready`` stays low until ``a + 2``, and the output
+register then loads once more at ``a + 3``, while ``res_valid`` is low and
+before its unit is in reset. That load takes the result of column 38. In the
+reset case the bench holds result 197 and asserts the pin after 433 luma beats,
+where the case gives 405, and 197 results of phase 0 are taken.
+
 In packet_errors, the phase whose first packet is bad ends in a reset. Its
 luma beats are taken and discarded up to the case's count, its band rows only
 up to ``5 B``, and it gives no result.
@@ -434,9 +466,54 @@ A gap of 40 cycles and the 21 packet beats take 61 of the 97 cycles that the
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
+Marker mutants
+--------------
+
+Seven mutants of the marker logic of ``rtl/rhe_output.sv`` stand beside the
+faults, each as a patch on release 1.1's RTL. ``make eco-marker-mutants``
+applies each one to a fresh copy of the release 1.1 sources and runs the run
+list of ``design.json`` on it. It first runs the same list on the copy as it
+is, which must pass. It fails when a mutant does not apply, when a run ends
+without the bench's verdict, and unless every mutant ends at least one run in
+``BENCH FAIL``. It prints the runs that catch each mutant:
+
+=========================================  ==========================================  ========================
+Mutant                                     Edit                                        Runs that catch it
+=========================================  ==========================================  ========================
+``01-markers-without-result``              markers and count load with no result       both stalls runs
+``02-end-of-line-on-column-38``            end of line on local column 38              all twelve
+``03-no-restart-after-end-of-line``        count restarts only at the frame mark       all twelve
+``04-end-of-line-ignores-mark``            end of line from the count alone            reset
+``05-start-of-frame-stuck-at-0``           start of frame never set                    all twelve
+``06-column-stuck``                        count never counts up                       all twelve
+``07-markers-swapped``                     bits 36 and 37 trade places                 all twelve
+=========================================  ==========================================  ========================
+
+The first mutant only shows where the output register is empty inside a
+frame, because an empty load then moves the count. Only the source gaps of the
+stalls runs leave such gaps, since elsewhere results leave at one per cycle
+within a frame and a low ``res_ready`` holds the register. The fourth mutant
+needs a start of frame loaded straight after a result of local column 38,
+which only the aimed reset of the reset run gives. A frame that follows
+another starts after column 39. Without the aim it survives all twelve runs.
+
+The target builds the bench eight times. The run that gave the table above
+took 191 s, so ``make eco-tests`` does not run it.
+
 Known limits
 ------------
 
+
 * The bench computes no arithmetic of the block. The result words, the column
   offsets of outer_strip and the match rule are checked only against the
   model's words. The completing beats and the packet error flag of every
@@ -468,6 +545,12 @@ Known limits
 * The res_ready plan is placed by edge count from the first result, so where
   its stalls fall in the frame follows from the schedule of the case. The
   result index of the drop and repeat runs follows from the same schedule.
+* The aimed reset of the reset run relies on the output register loading at
+  ``a + 3``, which the bench cannot see. The specification's reset table
+  gives ``res_valid`` low from ``a + 2`` and the output unit in reset from
+  ``a + 3``, and the register loads whenever ``res_valid`` is low. A design
+  that stopped loading at ``a + 2`` would leave the result of column 37 last,
+  and the run would pass without a start of frame after column 38.
 
 Failures
 --------
diff --git a/tb/burrow_rhe_tb.sv b/tb/burrow_rhe_tb.sv
index cfb9410..e7e5ecc 100644
--- a/tb/burrow_rhe_tb.sv
+++ b/tb/burrow_rhe_tb.sv
@@ -96,6 +96,7 @@ module burrow_rhe_tb;
   int repeat_result;
   int blanking;
   int period_ps;
+  bit aim_reset;
 
   // Case contents
   int search_range;
@@ -170,6 +171,10 @@ module burrow_rhe_tb;
   int flush_checks = 0;
   int full_flushes = 0;
 
+  // Mid-traffic reset aimed at a result of local column 38
+  localparam int AIM_COLUMN = STRIP_COLUMNS - 2;
+  int aim_held = -1;
+
   // Transfers seen before the coming edge
   bit luma_fire;
   bit prev_fire;
@@ -239,6 +244,16 @@ module burrow_rhe_tb;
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
@@ -866,6 +881,13 @@ module burrow_rhe_tb;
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
@@ -875,6 +897,7 @@ module burrow_rhe_tb;
     result_transfers = 0;
     ready_low_cycles = 0;
     flush_edge = NEVER;
+    aim_held = -1;
     $display("edge %0d: phase %0d starts", edge_count, p);
   endtask
 
@@ -890,6 +913,7 @@ module burrow_rhe_tb;
         $display("phase %0d frame %0d: latency %0d to %0d cycles over %0d results", phase, f,
                  frame_latency_min[f], frame_latency_max[f], frame_latency_points[f]);
     check_ready_rules(by_reset);
+    check_markers();
     if (luma_pauses && !by_reset)
       report_pauses();
     if (!by_reset) begin
@@ -902,6 +926,67 @@ module burrow_rhe_tb;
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
@@ -993,6 +1078,7 @@ module burrow_rhe_tb;
     int band_edge;
     int earliest;
     int scheduled;
+    count_markers(results_taken, res_data);
     if (results_taken >= expect_total[phase]) begin
       mismatch_count++;
       if (mismatch_count <= REPORT_LIMIT)
@@ -1048,30 +1134,31 @@ module burrow_rhe_tb;
                edge_number, phase, results_taken, expect_total[phase], luma_taken, prev_taken);
   endtask
 
-  // Count the results that a long stall surely left in the output buffer
-  task automatic start_flush(input int at);
-    int index;
+  // Earliest edge at which a listed result can leave, max(C + 16, B + 18),
+  // or NEVER while its beats are still to come
+  function automatic int ready_edge(input int index);
     int census_beat;
     int band_beat;
-    int ready_edge;
+    int edge_number;
+    if (index >= expect_total[phase])
+      return NEVER;
+    census_beat = int'(expected[phase][index][63:32]);
+    band_beat = int'(expected[phase][index][31:0]);
+    if (census_beat >= luma_taken || (expected[phase][index][31:0] != NO_INDEX && band_beat >= prev_taken))
+      return NEVER;
+    edge_number = luma_edge[phase][census_beat] + CORE_DELAY;
+    if (expected[phase][index][31:0] != NO_INDEX && prev_edge[phase][band_beat] + BAND_DELAY > edge_number)
+      edge_number = prev_edge[phase][band_beat] + BAND_DELAY;
+    return edge_number;
+  endfunction
+
+  // Count the results that a long stall surely left in the output buffer
+  task automatic start_flush(input int at);
     flush_edge = at;
     flush_first = results_taken;
     flush_count = 0;
-    while (flush_count < OUT_DEPTH) begin
-      index = flush_first + flush_count;
-      if (index >= expect_total[phase])
-        break;
-      census_beat = int'(expected[phase][index][63:32]);
-      band_beat = int'(expected[phase][index][31:0]);
-      if (census_beat >= luma_taken || (expected[phase][index][31:0] != NO_INDEX && band_beat >= prev_taken))
-        break;
-      ready_edge = luma_edge[phase][census_beat] + CORE_DELAY;
-      if (expected[phase][index][31:0] != NO_INDEX && prev_edge[phase][band_beat] + BAND_DELAY > ready_edge)
-        ready_edge = prev_edge[phase][band_beat] + BAND_DELAY;
-      if (ready_edge > at - FLUSH_MARGIN)
-        break;
+    while (flush_count < OUT_DEPTH && ready_edge(flush_first + flush_count) <= at - FLUSH_MARGIN)
       flush_count++;
-    end
     $display("edge %0d: res_ready high after %0d low cycles, %0d buffered results (%0d to %0d) must leave at one per edge",
              at, ready_low_cycles, flush_count, flush_first, flush_first + flush_count - 1);
     if (flush_count == 0)
@@ -1303,9 +1390,26 @@ module burrow_rhe_tb;
       start_phase(next_phase);
     end
 
-    // Reset in mid-traffic once the case's luma beats are taken
+    // Hold the next result of local column 37 in the output register once the
+    // case's luma beats are taken, so that the register's last load before the
+    // reset is the result of column 38. The register still loads at a + 3,
+    // while res_valid is low and before its unit is in reset, which takes the
+    // next buffered result.
+    if (aim_reset && aim_held < 0 && sources_on && core_rst_n && !phase_reset_started
+        && reset_after[phase] != NO_RESET && luma_taken >= int'(reset_after[phase])
+        && point_frame(results_taken) >= 0
+        && (results_taken - frame_first_point[phase][point_frame(results_taken)]) % STRIP_COLUMNS == AIM_COLUMN - 1) begin
+      aim_held = results_taken;
+      $display("edge %0d: res_ready held low on result %0d, of local column %0d, for the reset", edge_count,
+               aim_held, AIM_COLUMN - 1);
+    end
+
+    // Reset in mid-traffic once the case's luma beats are taken, in the reset
+    // run once the held result waits and the result after it is surely buffered
     if (sources_on && core_rst_n && !phase_reset_started && reset_after[phase] != NO_RESET
-        && luma_taken >= int'(reset_after[phase])) begin
+        && luma_taken >= int'(reset_after[phase])
+        && (!aim_reset || (aim_held >= 0 && result_waiting && results_taken == aim_held
+                           && edge_count >= ready_edge(aim_held + 1) + FLUSH_MARGIN))) begin
       phase_reset_started = 1'b1;
       assert_pin();
       $display("edge %0d: pin asserted after %0d luma beats, a = %0d, %0d edges low", edge_count, luma_taken,
@@ -1373,7 +1477,9 @@ module burrow_rhe_tb;
     end
 
     // Choose res_ready
-    if (edge_count < fall_edge + 2 && reset_count == 0) begin
+    if (aim_held >= 0) begin
+      res_ready = 1'b0;
+    end else if (edge_count < fall_edge + 2 && reset_count == 0) begin
       res_ready = 1'b0;
     end else if (!core_rst_n || edge_count + 1 <= rise_edge + 4) begin
       res_ready = 1'b1;
@@ -1613,8 +1719,10 @@ module burrow_rhe_tb;
     sink_backpressure = 1'b0;
     sink_patterns = 1'b0;
     luma_pauses = 1'b0;
+    aim_reset = 1'b0;
     case (test_name)
-      "workload", "reset", "frame", "strip_bottom", "out_of_band", "outer_strip", "packet_errors", "extremes": ;
+      "workload", "frame", "strip_bottom", "out_of_band", "outer_strip", "packet_errors", "extremes": ;
+      "reset": aim_reset = 1'b1;
       "stalls": begin
         source_gaps = 1'b1;
         sink_stalls = (seed % 2 == 0);
@@ -1651,6 +1759,9 @@ module burrow_rhe_tb;
     if (blanking >= 0)
       $display("luma valid low for %0d cycles before the packet of each frame after the first, and every later-frame result must leave at the bound that the input order forces",
                blanking);
+    if (aim_reset)
+      $display("a mid-traffic reset waits for a result of local column %0d to be the last one loaded into the output register",
+               AIM_COLUMN);
     if (early_luma || early_prev)
       $display("sources restart on the assertion (this run must fail)");
     if (drop_result >= 0 || repeat_result >= 0)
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
