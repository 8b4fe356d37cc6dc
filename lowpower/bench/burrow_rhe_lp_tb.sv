// Low-power level testbench of burrow_rhe

module burrow_rhe_lp_tb;

  import rhe_bank_monitor::bank_event_t;

  // Case format limits
  localparam int PHASE_LIMIT = 5;
  localparam int LUMA_LIMIT = 32768;
  localparam int PREV_LIMIT = 16384;
  localparam int EXPECT_LIMIT = 32768;
  localparam int REQUEST_LIMIT = 131072;
  localparam int BANK_LIMIT = 10;
  localparam int BANK_WORDS = 128;
  localparam int FRAME_LIMIT = 128;
  localparam logic [31:0] NO_RESET = 32'hFFFF_FFFF;
  localparam logic [31:0] NO_INDEX = 32'hFFFF_FFFF;

  // Interface constants
  localparam logic [15:0] SYNC = 16'hA5C3;
  localparam logic [7:0] FRAME_TYPE = 8'h01;
  localparam logic [7:0] PACKET_LENGTH = 8'd20;
  localparam int PACKET_BEATS = 21;
  localparam int RESET_EDGES_MIN = 5;
  localparam int OUT_DEPTH = 18;
  localparam int CORE_DELAY = 16;
  localparam int BAND_DELAY = 18;
  localparam int ISSUE_DEPTH = 14;
  localparam int ROW_BUFFERS = 8;
  localparam int BAND_ROW_BEATS = 24;
  localparam int PIXEL_ROW_BEATS = 20;
  localparam int STRIP_COLUMNS = 40;
  localparam int LATENCY_TARGET = 17;
  localparam int THROUGHPUT_GOAL = 1000;

  // Bench settings
  localparam int RESET_EDGES = 8;
  localparam int STALL_LIMIT = 5000;
  localparam int DRAIN_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;
  localparam int PROGRESS_STEP = 2000;
  localparam int FRAME_STALL_LEAD = 27;
  localparam int FRAME_STALL_CYCLES = 200;
  localparam int LONG_STALL_CYCLES = 900;
  localparam int FLUSH_STALL = 64;
  localparam int FLUSH_MARGIN = 20;
  localparam int PLAN_DELAY = 100;
  localparam int ODD_FRAME_PAUSE = 240;
  localparam int EVEN_FRAME_PAUSE = 80;
  localparam int NEVER = 32'h3FFF_FFFF;

  // Ports of the design
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic luma_valid = 1'b0;
  logic [31:0] luma_data = '0;
  logic luma_ready;
  logic prev_valid = 1'b0;
  logic [63:0] prev_data = '0;
  logic prev_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  burrow_rhe dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .luma_valid (luma_valid),
    .luma_data  (luma_data),
    .luma_ready (luma_ready),
    .prev_valid (prev_valid),
    .prev_data  (prev_data),
    .prev_ready (prev_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run options
  string test_name;
  string case_name;
  string case_dir;
  string release_cases;
  int seed;
  bit source_gaps;
  bit sink_stalls;
  bit sink_backpressure;
  bit sink_patterns;
  bit luma_pauses;
  int odd_pause;
  int even_pause;
  int reset_edges;
  bit early_luma;
  bit early_prev;
  int drop_result;
  int repeat_result;
  int blanking;
  int period_ps;
  bit aim_reset;

  // Case contents
  int search_range;
  int band_reach;
  int phase_total;
  int luma_total [PHASE_LIMIT];
  int prev_total [PHASE_LIMIT];
  int expect_total [PHASE_LIMIT];
  logic [31:0] reset_after [PHASE_LIMIT];
  logic [31:0] luma_beats [PHASE_LIMIT][LUMA_LIMIT];
  logic [63:0] prev_beats [PHASE_LIMIT][PREV_LIMIT];
  logic [127:0] expected [PHASE_LIMIT][EXPECT_LIMIT];
  logic [127:0] staging [$];

  // Frames found in each phase's luma stream
  int frame_total [PHASE_LIMIT];
  int frame_point_total [PHASE_LIMIT];
  int stopped_beat [PHASE_LIMIT];
  int frame_first_beat [PHASE_LIMIT][FRAME_LIMIT];
  int frame_first_point [PHASE_LIMIT][FRAME_LIMIT];
  int frame_first_row [PHASE_LIMIT][FRAME_LIMIT];
  int frame_strips [PHASE_LIMIT][FRAME_LIMIT];
  int frame_rows [PHASE_LIMIT][FRAME_LIMIT];
  int frame_offset [PHASE_LIMIT][FRAME_LIMIT];
  bit frame_error [PHASE_LIMIT][FRAME_LIMIT];

  // Edges of every transfer
  int edge_count = 0;
  int luma_edge [PHASE_LIMIT][LUMA_LIMIT];
  int prev_edge [PHASE_LIMIT][PREV_LIMIT];
  int result_edge [PHASE_LIMIT][EXPECT_LIMIT];

  // Source and sink state
  int phase = 0;
  int next_phase = 0;
  bit phase_open = 1'b0;
  bit sources_on = 1'b0;
  int luma_taken = 0;
  int prev_taken = 0;
  int luma_gap = 0;
  int prev_gap = 0;
  int sink_hold = 0;
  int sink_stretch = 0;
  int frame_stall_edge = NEVER;
  int pause_length [FRAME_LIMIT];
  int results_taken = 0;
  int last_result_edge = 0;
  bit exact_schedule = 1'b1;
  bit phase_reset_started = 1'b0;
  int drain_left = -1;
  bit run_done = 1'b0;
  int result_transfers = 0;

  // Sources that restart on the assertion, before the ports close
  bit early_active = 1'b0;
  int early_phase = 0;
  int early_luma_taken = 0;
  int early_prev_taken = 0;

  // res_ready plan of the directed run, one entry per edge
  bit ready_plan [$];
  int plan_mark [$];
  string plan_label [$];
  int plan_start_edge = NEVER;
  int plan_used = 0;

  // Output buffer drain after a long res_ready stall
  int ready_low_cycles = 0;
  int flush_edge = NEVER;
  int flush_first = 0;
  int flush_count = 0;
  int flush_checks = 0;
  int full_flushes = 0;

  // Mid-traffic reset aimed at a result of local column 38
  localparam int AIM_COLUMN = STRIP_COLUMNS - 2;
  int aim_held = -1;

  // Transfers seen before the coming edge
  bit luma_fire;
  bit prev_fire;
  bit result_fire;
  bit result_waiting = 1'b0;
  logic [63:0] result_held;

  // Reset edges a (pin first sampled low) and c (pin first sampled high)
  int fall_edge = 1;
  int rise_edge = NEVER;
  int first_rise_edge = NEVER;
  int last_progress_edge = 0;
  int edge_limit = NEVER;
  int reset_count = 0;

  // Ready samples kept for the flow-control rules
  typedef struct packed {
    int at;
    int beat;
    bit idle;
  } ready_sample_t;

  ready_sample_t luma_low [$];
  ready_sample_t prev_low [$];
  ready_sample_t luma_accept [$];
  ready_sample_t prev_accept [$];
  bit luma_idle = 1'b0;
  bit prev_idle = 1'b0;
  int issue_latest [EXPECT_LIMIT];
  int issue_earliest [EXPECT_LIMIT];
  int issue_known = 0;
  int ready_count = 0;

  // Figures and failures
  int latency_min = NEVER;
  int latency_max = -1;
  int mismatch_count = 0;
  int schedule_count = 0;
  int source_count = 0;
  int flush_failures = 0;
  int failure_count = 0;
  string first_failure = "";
  bit finished = 1'b0;

  // Latency split by frame group, binding term and position in the strip.
  // The bound entries hold the schedule without its band term, which the
  // input order alone forces.
  localparam int FIRST_FRAME = 0;
  localparam int LATER_FRAMES = 1;
  localparam int ALL_POINTS = 0;
  localparam int PIPELINE_TERM = 1;
  localparam int BAND_TERM = 2;
  localparam int PORT_TERM = 3;
  localparam int ROW_START = 4;
  localparam int ALONG_ROW = 5;
  localparam int STRIP_BOTTOM = 6;
  localparam int BOUND_OFFSET = 3;
  localparam int SPLITS = 10;
  localparam int BOTTOM_ROWS = 3;
  int split_points [2][SPLITS];
  int split_min [2][SPLITS];
  int split_max [2][SPLITS];
  int order_edge = 0;
  int frame_latency_points [FRAME_LIMIT];
  int frame_latency_min [FRAME_LIMIT];
  int frame_latency_max [FRAME_LIMIT];
  int at_bound_count = 0;
  int past_bound_count = 0;

  // Markers of the results taken in each frame of the phase
  localparam int START_OF_FRAME_BIT = 36;
  localparam int END_OF_LINE_BIT = 37;
  int marker_results [FRAME_LIMIT];
  int marker_starts [FRAME_LIMIT];
  int marker_ends [FRAME_LIMIT];
  int marker_ends_misplaced [FRAME_LIMIT];
  int marker_first_start [FRAME_LIMIT];
  int marker_failures = 0;

  // Bank requests of each phase from the case, in point order
  int model_points [PHASE_LIMIT];
  int request_total [PHASE_LIMIT];
  int request_point [PHASE_LIMIT][REQUEST_LIMIT];
  int request_bank [PHASE_LIMIT][REQUEST_LIMIT];
  int request_address [PHASE_LIMIT][REQUEST_LIMIT];
  int request_row [PHASE_LIMIT][REQUEST_LIMIT];
  bit request_real [PHASE_LIMIT][REQUEST_LIMIT];
  int point_first_request [PHASE_LIMIT][EXPECT_LIMIT + 1];
  int real_first [PHASE_LIMIT][BANK_LIMIT];
  int real_order [PHASE_LIMIT][REQUEST_LIMIT];
  int model_reads [PHASE_LIMIT][BANK_LIMIT];
  int model_skipped [PHASE_LIMIT][BANK_LIMIT];

  // Band source held before one beat until the luma source has passed a beat
  int pause_beat [PHASE_LIMIT];
  int pause_luma [PHASE_LIMIT];
  int pause_cycles [PHASE_LIMIT];
  int pause_wait = -1;
  bit pause_released = 1'b0;

  // Scan shift ahead of a reset
  localparam int SHIFT_CYCLES = 64;
  bit scan_test;
  int shift_left = 0;
  bit shift_window = 1'b0;
  int shift_reads = 0;
  int shift_writes = 0;
  bit shift_done = 1'b0;

  // Bank state seen through the monitor. Events from the reset's assertion
  // to c + 3 still belong to the phase before it.
  int bank_count;
  int bank_phase = -1;
  bit bank_cut [PHASE_LIMIT];
  realtime edge_time;
  logic [63:0] shadow [BANK_LIMIT][BANK_WORDS];
  bit shadow_known [BANK_LIMIT][BANK_WORDS];
  int shadow_edge [BANK_LIMIT][BANK_WORDS];
  logic [63:0] held_data [BANK_LIMIT];
  int held_address [BANK_LIMIT];
  int held_edge [BANK_LIMIT];
  bit held_known [BANK_LIMIT];
  int skip_edge [BANK_LIMIT];
  int skip_address [BANK_LIMIT];
  int read_pulses [BANK_LIMIT];
  int reads_seen [BANK_LIMIT];
  int writes_seen [BANK_LIMIT];
  int point_issue [EXPECT_LIMIT];
  bit skip_match [REQUEST_LIMIT];
  bit skip_match_last [REQUEST_LIMIT];
  int skip_held_address [REQUEST_LIMIT];
  bit skip_scheduled [REQUEST_LIMIT];
  bit skip_scheduled_match [REQUEST_LIMIT];
  int point_sched [EXPECT_LIMIT];

  // Words that a bank output must show in the cycle after an issue edge
  typedef struct {
    int bank;
    int point;
    int address;
    logic [63:0] word;
  } served_t;
  served_t served [$];
  int served_checked = 0;
  int skipped_scheduled = 0;
  int reads_on_schedule = 0;
  logic [63:0] skip_held_data [REQUEST_LIMIT];
  int highest_issued = -1;
  int missing_reported = -1;
  int resolved = 0;
  int startup_events = 0;
  int trace_left = 0;

  // Bank figures and failures
  int bank_failure_count = 0;
  int skipped_exact = 0;
  int skipped_bounded = 0;
  int skipped_unjudged = 0;
  int real_checked = 0;
  int write_latency_min = NEVER;
  int write_latency_max = -1;
  int near_write_real [4];
  int near_write_skip [4];
  int near_write_min = NEVER;
  int write_behind [4];
  int neighbour_writes [7];
  bit hold_live [BANK_LIMIT];
  int held_step_reads [7];
  int behind_reports = 0;
  int near_reports = 0;
  int carried_address [BANK_LIMIT] = '{default: -1};
  bit carried_open [BANK_LIMIT];
  int repeated_after_reset = 0;
  int read_to_result_min = NEVER;
  int read_to_result_max = -1;

  // Record failures
  task automatic fail(input string reason);
    failure_count++;
    if (failure_count == 1)
      first_failure = reason;
    if (failure_count <= 4 * REPORT_LIMIT)
      $display("ERROR: edge %0d: %s", edge_count, reason);
  endtask

  task automatic finish_run();
    string more;
    if (finished)
      return;
    finished = 1'b1;
    $display("summary: test %s, case %s, %0d edges, %0d failures (%0d data, %0d schedule)",
             test_name, case_name, edge_count, failure_count, mismatch_count, schedule_count);
    if (failure_count == 0) begin
      $display("BENCH PASS");
    end else begin
      more = (failure_count > 1) ? $sformatf(" (%0d failures in all)", failure_count) : "";
`ifndef VERILATOR
      // Verilator stops at its first $error, which would hide the summary
      $error("%s", first_failure);
`endif
      $display("BENCH FAIL: %s%s", first_failure, more);
    end
    $finish;

    // Park the caller, since Verilator runs on to its next wait after $finish
    forever
      #(1ns);
  endtask

  task automatic abort_run(input string reason);
    fail(reason);
    finish_run();
  endtask

  function automatic string decode(input logic [63:0] word);
    return $sformatf("height %0d conf %0d flags %08b census %04h ratio %0d weight %0d",
                     $signed(word[63:48]), word[47:40], word[39:32], word[31:16],
                     $signed(word[15:4]), word[3:0]);
  endfunction

  // Read a hex file into the staging queue
  task automatic read_hex(input string path, input int width, output int count);
    int fd;
    int code;
    logic [127:0] word;
    staging.delete();
    count = -1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    code = $fscanf(fd, "%h", word);
    while (code == 1) begin
      if ($isunknown(word) || (width < 128 && (word >> width) != 0)) begin
        fail($sformatf("%s: line %0d is not a %0d-bit hex word", path, staging.size() + 1, width));
        $fclose(fd);
        return;
      end
      staging.push_back(word);
      code = $fscanf(fd, "%h", word);
    end
    $fclose(fd);
    if (code != -1) begin
      fail($sformatf("%s: line %0d cannot be read", path, staging.size() + 1));
      return;
    end
    count = staging.size();
  endtask

  // Load the bank requests of a phase: a count line, then one line a request
  task automatic load_requests(input int p, input string path);
    int count;
    int point;
    int bank;
    int fill;
    int placed [BANK_LIMIT];
    read_hex(path, 64, count);
    if (count < 1)
      abort_run($sformatf("%s is missing or empty", path));
    model_points[p] = int'(staging[0][63:32]);
    request_total[p] = int'(staging[0][31:0]);
    if (count != request_total[p] + 1 || request_total[p] > REQUEST_LIMIT || model_points[p] > EXPECT_LIMIT)
      abort_run($sformatf("%s holds %0d lines for %0d requests of %0d points", path, count, request_total[p],
                          model_points[p]));
    if (model_points[p] < expect_total[p])
      abort_run($sformatf("%s covers %0d points, the phase lists %0d results", path, model_points[p], expect_total[p]));
    for (int b = 0; b < BANK_LIMIT; b++) begin
      model_reads[p][b] = 0;
      model_skipped[p][b] = 0;
    end

    // Group the requests by point, and list each bank's real reads in order
    point = 0;
    point_first_request[p][0] = 0;
    for (int r = 0; r < request_total[p]; r++) begin
      request_point[p][r] = int'(staging[r + 1][63:32]);
      request_real[p][r] = staging[r + 1][31];
      request_bank[p][r] = int'(staging[r + 1][30:27]);
      request_address[p][r] = int'(staging[r + 1][26:20]);
      request_row[p][r] = int'(staging[r + 1][19:0]);
      bank = request_bank[p][r];
      if (request_point[p][r] < point || request_point[p][r] >= model_points[p] || bank >= bank_count
          || 24 * request_row[p][r] + request_address[p][r] % 24 >= prev_total[p])
        abort_run($sformatf("%s: request %0d (point %0d, bank %0d, row %0d) is out of order or out of range",
                            path, r, request_point[p][r], bank, request_row[p][r]));
      while (point < request_point[p][r]) begin
        point++;
        point_first_request[p][point] = r;
      end
      if (request_real[p][r]) begin
        model_reads[p][bank]++;
      end else begin
        model_skipped[p][bank]++;
      end
    end
    while (point < model_points[p]) begin
      point++;
      point_first_request[p][point] = request_total[p];
    end

    // List the real reads bank by bank
    fill = 0;
    for (int b = 0; b < BANK_LIMIT; b++) begin
      real_first[p][b] = fill;
      fill += model_reads[p][b];
      placed[b] = 0;
    end
    for (int r = 0; r < request_total[p]; r++)
      if (request_real[p][r]) begin
        bank = request_bank[p][r];
        real_order[p][real_first[p][bank] + placed[bank]] = r;
        placed[bank]++;
      end
  endtask

  // Load the band source pause of a phase, when the case has one
  task automatic load_pause(input int p, input string path);
    int fd;
    int count;
    pause_beat[p] = -1;
    fd = $fopen(path, "r");
    if (fd == 0)
      return;
    $fclose(fd);
    read_hex(path, 32, count);
    if (count != 3)
      abort_run($sformatf("%s holds %0d lines, not 3", path, count));
    pause_beat[p] = int'(staging[0]);
    pause_luma[p] = int'(staging[1]);
    pause_cycles[p] = int'(staging[2]);
    $display("case %s phase %0d: prev beat %0d is held until luma beat %0d is taken and %0d cycles more",
             case_name, p, pause_beat[p], pause_luma[p], pause_cycles[p]);
  endtask

  // Load the case
  task automatic load_case();
    string base;
    string streams;
    string suffix;
    int count;
    int fd;

    // Take the streams of a release 1.1 case from its own folder, where the
    // level's folder holds only the bank requests
    base = {case_dir, "/", case_name, "/"};
    streams = base;
    fd = $fopen({base, "case.hex"}, "r");
    if (fd == 0)
      streams = {release_cases, "/", case_name, "/"};
    else
      $fclose(fd);
    $display("case %s: streams and results from %s, bank requests from %s", case_name, streams, base);
    read_hex({streams, "case.hex"}, 32, count);
    if (count < 2)
      abort_run($sformatf("%scase.hex is missing or too short", streams));
    search_range = int'(staging[0]);
    phase_total = int'(staging[1]);
    if (search_range < 2 || search_range > 4)
      abort_run($sformatf("case.hex gives search half-range %0d", search_range));
    if (phase_total < 1 || phase_total > PHASE_LIMIT)
      abort_run($sformatf("case.hex gives %0d phases", phase_total));
    if (count < 2 + 4 * phase_total)
      abort_run("case.hex is shorter than its phase list");
    band_reach = (5 * (2 * search_range + 2) - 2) / 2;
    bank_count = 2 * search_range + 2;
    for (int p = 0; p < phase_total; p++) begin
      luma_total[p] = int'(staging[2 + 4 * p]);
      prev_total[p] = int'(staging[3 + 4 * p]);
      expect_total[p] = int'(staging[4 + 4 * p]);
      reset_after[p] = staging[5 + 4 * p][31:0];
      bank_cut[p] = reset_after[p] != NO_RESET;
      if (luma_total[p] > LUMA_LIMIT || prev_total[p] > PREV_LIMIT || expect_total[p] > EXPECT_LIMIT)
        abort_run($sformatf("phase %0d is larger than the bench holds", p));
      if (reset_after[p] != NO_RESET && (p == phase_total - 1 || int'(reset_after[p]) > luma_total[p]))
        abort_run($sformatf("phase %0d has a reset the case cannot follow", p));
    end

    for (int p = 0; p < phase_total; p++) begin
      suffix = $sformatf("_p%0d.hex", p);
      read_hex({streams, "luma", suffix}, 32, count);
      if (count < luma_total[p])
        abort_run($sformatf("luma%s holds %0d beats, case.hex gives %0d", suffix, count, luma_total[p]));
      for (int i = 0; i < luma_total[p]; i++)
        luma_beats[p][i] = staging[i][31:0];
      read_hex({streams, "prev", suffix}, 64, count);
      if (count < prev_total[p])
        abort_run($sformatf("prev%s holds %0d beats, case.hex gives %0d", suffix, count, prev_total[p]));
      for (int i = 0; i < prev_total[p]; i++)
        prev_beats[p][i] = staging[i][63:0];
      read_hex({streams, "expect", suffix}, 128, count);
      if (count < expect_total[p])
        abort_run($sformatf("expect%s holds %0d results, case.hex gives %0d", suffix, count, expect_total[p]));
      for (int i = 0; i < expect_total[p]; i++)
        expected[p][i] = staging[i];
      load_requests(p, {base, "banks", suffix});
      load_pause(p, {base, "pause", suffix});
      $display("case %s phase %0d: %0d luma beats, %0d prev beats, %0d results, %0d bank requests, reset %s",
               case_name, p, luma_total[p], prev_total[p], expect_total[p], request_total[p],
               (reset_after[p] == NO_RESET) ? "none" : $sformatf("after %0d luma beats", reset_after[p]));
    end
    staging.delete();
  endtask

  // Frame a phase's luma stream by count, one packet before every frame
  task automatic find_frames(input int p);
    int index;
    int frames;
    int points;
    int rows;
    int strips;
    int grid_rows;
    int offset;
    bit settled;
    bit good;
    logic [31:0] header;
    logic [31:0] geometry;
    index = 0;
    frames = 0;
    points = 0;
    rows = 0;
    strips = 1;
    grid_rows = 8;
    offset = 0;
    settled = 1'b0;
    stopped_beat[p] = -1;
    while (index + PACKET_BEATS <= luma_total[p]) begin
      header = luma_beats[p][index];
      geometry = luma_beats[p][index + 1];
      good = (header == {SYNC, FRAME_TYPE, PACKET_LENGTH}) && geometry[4:0] >= 1 && geometry[4:0] <= 16
             && geometry[16:8] >= 8 && geometry[28:24] != 5'b10000;

      // Stop on a bad packet before any good one, since there is no set to count by
      if (!good && !settled) begin
        stopped_beat[p] = index;
        break;
      end

      // Count a bad packet's frame with the last good geometry
      if (good) begin
        settled = 1'b1;
        strips = int'(geometry[4:0]);
        grid_rows = int'(geometry[16:8]);
        offset = int'($signed(geometry[28:24]));
      end

      if (frames == FRAME_LIMIT)
        abort_run($sformatf("phase %0d has more frames than the bench holds", p));
      frame_first_beat[p][frames] = index + PACKET_BEATS;
      frame_first_point[p][frames] = points;
      frame_first_row[p][frames] = rows;
      frame_strips[p][frames] = strips;
      frame_rows[p][frames] = grid_rows;
      frame_offset[p][frames] = offset;
      frame_error[p][frames] = !good;
      points += strips * grid_rows * STRIP_COLUMNS;
      rows += strips * grid_rows;
      index += PACKET_BEATS + strips * grid_rows * 2 * PIXEL_ROW_BEATS;
      frames++;
    end
    frame_total[p] = frames;
    frame_point_total[p] = points;
  endtask

  // Completing beats of a point from the stream's framing
  task automatic locate_point(input int p, input int index, output bit found, output int census_beat,
                              output logic [31:0] band_beat, output bit packet_error);
    int local_index;
    int strip;
    int row;
    int column;
    int last_row;
    int grid_rows;
    found = 1'b0;
    census_beat = -1;
    band_beat = NO_INDEX;
    packet_error = 1'b0;
    for (int f = 0; f < frame_total[p]; f++) begin
      grid_rows = frame_rows[p][f];
      local_index = index - frame_first_point[p][f];
      if (local_index < 0 || local_index >= frame_strips[p][f] * grid_rows * STRIP_COLUMNS)
        continue;
      strip = local_index / (grid_rows * STRIP_COLUMNS);
      row = (local_index / STRIP_COLUMNS) % grid_rows;
      column = local_index % STRIP_COLUMNS;
      census_beat = frame_first_beat[p][f] + strip * grid_rows * 2 * PIXEL_ROW_BEATS
                    + (2 * ((row + 2 < grid_rows - 1) ? row + 2 : grid_rows - 1) + 1) * PIXEL_ROW_BEATS
                    + ((column + 2 < STRIP_COLUMNS - 1) ? column + 2 : STRIP_COLUMNS - 1) / 2;
      last_row = row + frame_offset[p][f] + band_reach;
      if (last_row > grid_rows - 1)
        last_row = grid_rows - 1;
      if (last_row >= 0)
        band_beat = 32'(BAND_ROW_BEATS * (frame_first_row[p][f] + strip * grid_rows + last_row)
                        + BAND_ROW_BEATS - 1);
      packet_error = frame_error[p][f];
      found = 1'b1;
      return;
    end
  endtask

  // Check the case's indices against its framing
  task automatic check_case_framing();
    bit found;
    int census_beat;
    logic [31:0] band_beat;
    bit packet_error;
    int reachable;
    int wrong;
    for (int p = 0; p < phase_total; p++) begin
      find_frames(p);
      $display("case %s phase %0d: %0d frames, %0d points", case_name, p, frame_total[p], frame_point_total[p]);
      for (int f = 0; f < frame_total[p] && f < 8; f++)
        $display("  frame %0d: %0d strips of %0d grid rows, band offset %0d, packet error %0d, first point %0d",
                 f, frame_strips[p][f], frame_rows[p][f], frame_offset[p][f], frame_error[p][f],
                 frame_first_point[p][f]);
      if (stopped_beat[p] >= 0)
        $display("  bad packet at luma beat %0d before any good one: the block stops, no result is expected",
                 stopped_beat[p]);

      // Count the points whose window completes inside the stream
      reachable = 0;
      forever begin
        locate_point(p, reachable, found, census_beat, band_beat, packet_error);
        if (!found || census_beat >= luma_total[p])
          break;
        reachable++;
      end
      if (reset_after[p] == NO_RESET && reachable != expect_total[p])
        fail($sformatf("case: phase %0d lists %0d results, its luma stream completes %0d points",
                       p, expect_total[p], reachable));
      if (reset_after[p] != NO_RESET && expect_total[p] > reachable)
        fail($sformatf("case: phase %0d lists %0d results, its luma stream completes only %0d points",
                       p, expect_total[p], reachable));

      wrong = 0;
      for (int i = 0; i < expect_total[p]; i++) begin
        locate_point(p, i, found, census_beat, band_beat, packet_error);
        if (!found || expected[p][i][63:32] != 32'(census_beat) || expected[p][i][31:0] != band_beat
            || expected[p][i][99] != packet_error) begin
          wrong++;
          if (wrong <= REPORT_LIMIT / 2)
            fail($sformatf("case: phase %0d result %0d lists luma beat %0d, prev beat %0d, packet error %0d, the stream gives %0d, %0d, %0d",
                           p, i, expected[p][i][63:32], $signed(expected[p][i][31:0]), expected[p][i][99],
                           census_beat, $signed(band_beat), packet_error));
        end else if (int'(census_beat) >= luma_total[p] || (band_beat != NO_INDEX && int'(band_beat) >= prev_total[p])) begin
          wrong++;
          if (wrong <= REPORT_LIMIT / 2)
            fail($sformatf("case: phase %0d result %0d needs a beat past the end of its streams", p, i));
        end
      end
      if (wrong > 0)
        fail($sformatf("case: phase %0d has %0d results whose indices disagree with its streams", p, wrong));
    end
  endtask

  // Gap before the next beat of a source
  function automatic int draw_gap();
    int draw;
    draw = $urandom_range(999, 0);
    if (draw < 700)
      return 0;
    if (draw < 950)
      return $urandom_range(2, 1);
    if (draw < 995)
      return $urandom_range(24, 3);
    return $urandom_range(160, 40);
  endfunction

  // Points issued by edge t: at the latest T - 14, at the earliest
  // max(C + 2, B + 4) and one edge after the point before
  function automatic int issued_by(input int t, input bit earliest);
    int low;
    int high;
    int middle;
    low = 0;
    high = issue_known;
    while (low < high) begin
      middle = (low + high) / 2;
      if ((earliest ? issue_earliest[middle] : issue_latest[middle]) <= t)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // Frame of a point, or -1 past the last frame
  function automatic int point_frame(input int index);
    for (int f = 0; f < frame_total[phase]; f++)
      if (index >= frame_first_point[phase][f]
          && index < frame_first_point[phase][f] + frame_strips[phase][f] * frame_rows[phase][f] * STRIP_COLUMNS)
        return f;
    return -1;
  endfunction

  function automatic int rows_after_frames();
    int last;
    if (frame_total[phase] == 0)
      return 0;
    last = frame_total[phase] - 1;
    return frame_first_row[phase][last] + frame_strips[phase][last] * frame_rows[phase][last];
  endfunction

  // Edge of the last beat of a frame's packet
  function automatic int packet_edge(input int f);
    int last;
    last = frame_first_beat[phase][f] - 1;
    return (last < luma_taken && last < LUMA_LIMIT) ? luma_edge[phase][last] : NEVER;
  endfunction

  // Retirement floor for the next point to issue, with its frame's packet taken by edge t
  function automatic int band_floor(input int index, input int t);
    int f;
    int local_index;
    int strip;
    int row;
    int low_row;
    f = point_frame(index);
    if (f < 0)
      return rows_after_frames();
    if (packet_edge(f) > t)
      return frame_first_row[phase][f];
    local_index = index - frame_first_point[phase][f];
    strip = local_index / (frame_rows[phase][f] * STRIP_COLUMNS);
    row = (local_index / STRIP_COLUMNS) % frame_rows[phase][f];
    low_row = row + frame_offset[phase][f] - band_reach;
    return frame_first_row[phase][f] + strip * frame_rows[phase][f] + ((low_row > 0) ? low_row : 0);
  endfunction

  // Last point that reads a grid row, counted from the phase's reset, or -1
  function automatic int last_reader(input int grid_row);
    int local_row;
    int strip;
    int row;
    int rows;
    for (int f = 0; f < frame_total[phase]; f++) begin
      rows = frame_rows[phase][f];
      local_row = grid_row - frame_first_row[phase][f];
      if (local_row < 0 || local_row >= frame_strips[phase][f] * rows)
        continue;
      strip = local_row / rows;
      row = local_row % rows + 2;
      if (row > rows - 1)
        row = rows - 1;
      return frame_first_point[phase][f] + (strip * rows + row) * STRIP_COLUMNS + STRIP_COLUMNS - 1;
    end
    return -1;
  endfunction

  // Place a luma beat in its phase's stream: the grid row that the next pixel
  // beat from it starts (-1 inside a row), whether it is a pixel beat, and the
  // frame whose pixels it follows
  task automatic luma_position(input int b, output int grid_row, output bit on_pixel, output int frame_before);
    int local_beat;
    int pixel_row;
    grid_row = rows_after_frames();
    on_pixel = 1'b0;
    frame_before = -1;
    for (int f = 0; f < frame_total[phase]; f++) begin
      if (b < frame_first_beat[phase][f]) begin
        grid_row = frame_first_row[phase][f];
        return;
      end
      local_beat = b - frame_first_beat[phase][f];
      if (local_beat < frame_strips[phase][f] * frame_rows[phase][f] * 2 * PIXEL_ROW_BEATS) begin
        on_pixel = 1'b1;
        frame_before = -1;
        pixel_row = local_beat / PIXEL_ROW_BEATS;
        if (pixel_row % 2 != 0 || local_beat % PIXEL_ROW_BEATS != 0)
          grid_row = -1;
        else
          grid_row = frame_first_row[phase][f] + pixel_row / 2;
        return;
      end
      frame_before = f;
    end
  endtask

  task automatic report_ready(input string port, input string reason);
    ready_count++;
    if (ready_count <= REPORT_LIMIT)
      fail($sformatf("phase %0d %s: %s", phase, port, reason));
  endtask

  // Hold the ready outputs to the flow-control rules: low only for a reason the
  // rules give, and never high for a beat that they hold back. A ready that is
  // low before edge X was loaded at X - 1, so it is judged with the points
  // issued by X - 1; a beat taken at X is judged with those issued by X.
  task automatic check_ready_rules(input bit by_reset);
    int band_rows;
    int previous;
    int census_edge;
    int band_edge;
    int t;
    int next;
    int floor_row;
    int grid_row;
    int reader;
    int frame_before;
    bit on_pixel;
    int row_count;
    bit justified;
    int first_count;
    bit unknown_tail;

    // Bound the issue edge of every listed point
    band_rows = 5 * (2 * search_range + 2);
    issue_known = expect_total[phase];
    previous = -NEVER;
    for (int i = 0; i < issue_known; i++) begin
      issue_latest[i] = (i < results_taken) ? result_edge[phase][i] - ISSUE_DEPTH : NEVER;
      census_edge = int'(expected[phase][i][63:32]);
      band_edge = int'(expected[phase][i][31:0]);
      if (previous == NEVER || census_edge >= luma_taken
          || (expected[phase][i][31:0] != NO_INDEX && band_edge >= prev_taken)) begin
        issue_earliest[i] = NEVER;
      end else begin
        t = luma_edge[phase][census_edge] + CORE_DELAY - ISSUE_DEPTH;
        if (expected[phase][i][31:0] != NO_INDEX && prev_edge[phase][band_edge] + BAND_DELAY - ISSUE_DEPTH > t)
          t = prev_edge[phase][band_edge] + BAND_DELAY - ISSUE_DEPTH;
        if (previous + 1 > t)
          t = previous + 1;
        issue_earliest[i] = t;
      end
      previous = issue_earliest[i];
    end
    first_count = ready_count;

    // Points past the list of a reset phase may have issued unseen; a phase
    // whose list holds every point of its frames has no such tail
    unknown_tail = by_reset && issue_known < frame_point_total[phase];

    // prev_ready low: the judged beat starts a row past the retirement limit
    foreach (prev_low[k]) begin
      t = prev_low[k].at - 1;
      floor_row = band_floor(issued_by(t, 1'b0), t);
      justified = 1'b0;
      for (int ahead = 0; ahead <= int'(prev_low[k].idle); ahead++)
        if ((prev_low[k].beat + ahead) % BAND_ROW_BEATS == 0
            && (prev_low[k].beat + ahead) / BAND_ROW_BEATS > floor_row + band_rows - 1)
          justified = 1'b1;
      if (!justified)
        report_ready("prev_ready", $sformatf("low before edge %0d for beat %0d, which the retirement rule accepts (floor %0d)",
                                              prev_low[k].at, prev_low[k].beat, floor_row));
    end

    // prev_ready high: a row start taken within the retirement limit
    foreach (prev_accept[k]) begin
      t = prev_accept[k].at;
      next = issued_by(t, 1'b1);
      if (next >= issue_known && unknown_tail)
        continue;
      floor_row = band_floor(next, t);
      row_count = prev_accept[k].beat / BAND_ROW_BEATS;
      if (row_count > floor_row + band_rows - 1)
        report_ready("prev_ready", $sformatf("band row %0d taken at edge %0d, past the retirement limit %0d",
                                              row_count, prev_accept[k].at, floor_row + band_rows - 1));
    end

    // luma_ready low: the next pixel beat would start a grid row whose buffer
    // is still read, or the frame before has not yet returned its first point
    foreach (luma_low[k]) begin
      t = luma_low[k].at - 1;
      next = issued_by(t, 1'b0);
      justified = 1'b0;
      for (int ahead = 0; ahead <= int'(luma_low[k].idle); ahead++) begin
        luma_position(luma_low[k].beat + ahead, grid_row, on_pixel, frame_before);
        if (grid_row >= ROW_BUFFERS) begin
          reader = last_reader(grid_row - ROW_BUFFERS);
          if (reader < 0 || reader >= next)
            justified = 1'b1;
        end
        if (!on_pixel && frame_before >= 0
            && (frame_first_point[phase][frame_before] >= results_taken
                || result_edge[phase][frame_first_point[phase][frame_before]] > t))
          justified = 1'b1;
      end
      if (!justified)
        report_ready("luma_ready", $sformatf("low before edge %0d for beat %0d, which no flow-control rule holds",
                                              luma_low[k].at, luma_low[k].beat));
    end

    // luma_ready high: a grid row started only over a buffer that no point still reads
    foreach (luma_accept[k]) begin
      t = luma_accept[k].at;
      luma_position(luma_accept[k].beat, grid_row, on_pixel, frame_before);
      if (!on_pixel || grid_row < ROW_BUFFERS)
        continue;
      next = issued_by(t, 1'b1);
      if (next >= issue_known && unknown_tail)
        continue;
      reader = last_reader(grid_row - ROW_BUFFERS);
      if (reader >= next)
        report_ready("luma_ready", $sformatf("luma beat %0d taken at edge %0d starts grid row %0d over row %0d, which point %0d still reads",
                                              luma_accept[k].beat, luma_accept[k].at, grid_row, grid_row - ROW_BUFFERS, reader));
    end

    $display("phase %0d flow control: %0d luma_ready and %0d prev_ready low samples, %0d rule failures",
             phase, luma_low.size(), prev_low.size(), ready_count - first_count);
  endtask

  // Results taken by edge t
  function automatic int taken_by(input int t);
    int count;
    count = 0;
    while (count < results_taken && result_edge[phase][count] <= t)
      count++;
    return count;
  endfunction

  // Judge where each held-back packet fell against the frame before
  task automatic report_pauses();
    int last;
    int packet_first;
    int packet_last;
    int issued;
    int left;
    int most;
    int run_first;
    int run_last;
    for (int f = 1; f < frame_total[phase]; f++) begin
      if (pause_length[f] < 0) begin
        fail($sformatf("luma pause: the packet of frame %0d was never held back", f));
        continue;
      end
      last = frame_first_point[phase][f] - 1;
      packet_first = luma_edge[phase][frame_first_beat[phase][f] - PACKET_BEATS];
      packet_last = luma_edge[phase][frame_first_beat[phase][f] - 1];
      if (last + 1 >= results_taken) begin
        fail($sformatf("luma pause: frame %0d has no result to judge its packet by", f));
        continue;
      end

      // Odd frames: the frame before has left the pipeline
      if (f % 2 == 1) begin
        $display("frame %0d: luma low %0d cycles, packet at edges %0d to %0d, %0d edges after frame %0d's last result (edge %0d)",
                 f, pause_length[f], packet_first, packet_last, packet_first - result_edge[phase][last], f - 1,
                 result_edge[phase][last]);
        if (result_edge[phase][last] >= packet_first)
          fail($sformatf("luma pause: frame %0d's packet began at edge %0d, before frame %0d's last result left at edge %0d, so the frame does not start on an idle pipeline",
                         f, packet_first, f - 1, result_edge[phase][last]));
        continue;
      end

      // Even frames: the frame before still issues. The points issued by the
      // packet's last beat are bounded by their earliest issue edges and by the
      // results taken plus 18, since every issued point holds a buffer entry.
      issued = issued_by(packet_last, 1'b1);
      if (taken_by(packet_last) + OUT_DEPTH < issued)
        issued = taken_by(packet_last) + OUT_DEPTH;
      left = last + 1 - issued;
      most = last + 1 - issued_by(packet_last, 1'b0);

      // Find the run of results at one per edge across the frame boundary
      run_first = last;
      while (run_first > 0 && result_edge[phase][run_first - 1] == result_edge[phase][run_first] - 1)
        run_first--;
      run_last = last;
      while (run_last + 1 < results_taken && result_edge[phase][run_last + 1] == result_edge[phase][run_last] + 1)
        run_last++;
      $display("frame %0d: luma low %0d cycles, packet at edges %0d to %0d, %0d to %0d points of frame %0d still to issue; results %0d to %0d left at one per edge (edges %0d to %0d), %0d of them from frame %0d",
               f, pause_length[f], packet_first, packet_last, (left > 0) ? left : 0, most, f - 1, run_first, run_last,
               result_edge[phase][run_first], result_edge[phase][run_last], run_last - last, f);
      if (left <= 0)
        fail($sformatf("luma pause: frame %0d's packet ended at edge %0d, when frame %0d may have issued all its points",
                       f, packet_last, f - 1));
      if (run_last == last)
        fail($sformatf("luma pause: results did not leave at one per edge across the start of frame %0d", f));
    end
  endtask

  // Start a new phase of the sources
  task automatic start_phase(input int p);
    phase = p;
    phase_open = 1'b1;
    sources_on = 1'b1;
    luma_taken = 0;
    prev_taken = 0;

    // Take over the beats that an early source sent before the ports closed
    if (early_active) begin
      luma_taken = early_luma_taken;
      prev_taken = early_prev_taken;
      early_active = 1'b0;
      $display("edge %0d: phase %0d sources restarted early, %0d luma and %0d prev beats taken before the ports closed",
               edge_count, p, luma_taken, prev_taken);
    end
    luma_gap = 0;
    prev_gap = 0;
    results_taken = 0;
    last_result_edge = 0;
    exact_schedule = 1'b1;
    phase_reset_started = 1'b0;
    drain_left = -1;
    sink_hold = 0;
    sink_stretch = 0;
    frame_stall_edge = NEVER;
    foreach (pause_length[f])
      pause_length[f] = -1;
    foreach (frame_latency_points[f]) begin
      frame_latency_points[f] = 0;
      frame_latency_min[f] = NEVER;
      frame_latency_max[f] = -1;
    end
    foreach (marker_results[f]) begin
      marker_results[f] = 0;
      marker_starts[f] = 0;
      marker_ends[f] = 0;
      marker_ends_misplaced[f] = 0;
      marker_first_start[f] = -1;
    end
    luma_low.delete();
    prev_low.delete();
    luma_accept.delete();
    prev_accept.delete();
    luma_idle = 1'b0;
    prev_idle = 1'b0;
    result_transfers = 0;
    ready_low_cycles = 0;
    flush_edge = NEVER;
    aim_held = -1;
    $display("edge %0d: phase %0d starts", edge_count, p);
  endtask

  task automatic close_phase(input bit by_reset);
    if (!phase_open)
      return;
    phase_open = 1'b0;
    $display("edge %0d: phase %0d ends: %0d of %0d results, %0d of %0d luma beats, %0d of %0d prev beats",
             edge_count, phase, results_taken, expect_total[phase], luma_taken, luma_total[phase],
             prev_taken, prev_total[phase]);
    for (int f = 0; f < frame_total[phase]; f++)
      if (frame_latency_points[f] > 0)
        $display("phase %0d frame %0d: latency %0d to %0d cycles over %0d results", phase, f,
                 frame_latency_min[f], frame_latency_max[f], frame_latency_points[f]);
    check_ready_rules(by_reset);
    check_markers();
    if (luma_pauses && !by_reset)
      report_pauses();
    if (!by_reset) begin
      if (results_taken != expect_total[phase])
        fail($sformatf("phase %0d: %0d results taken, the case lists %0d", phase, results_taken, expect_total[phase]));
      if (luma_taken != luma_total[phase])
        fail($sformatf("phase %0d: %0d of %0d luma beats were taken", phase, luma_taken, luma_total[phase]));
      if (prev_taken != prev_total[phase])
        fail($sformatf("phase %0d: %0d of %0d prev beats were taken", phase, prev_taken, prev_total[phase]));
    end
  endtask

  // Count the markers of a result in the frame that the bench's framing gives it
  task automatic count_markers(input int index, input logic [63:0] word);
    int f;
    f = point_frame(index);
    if (f < 0)
      return;
    if (word[START_OF_FRAME_BIT] === 1'b1) begin
      if (marker_starts[f] == 0)
        marker_first_start[f] = index - frame_first_point[phase][f];
      marker_starts[f]++;
    end
    if (word[END_OF_LINE_BIT] === 1'b1) begin
      marker_ends[f]++;
      if ((index - frame_first_point[phase][f]) % STRIP_COLUMNS != STRIP_COLUMNS - 1)
        marker_ends_misplaced[f]++;
    end
    marker_results[f]++;
  endtask

  // Hold each frame to one start of frame, on its first result, and to one end
  // of line for every grid row of every strip, each on the row's last column.
  // A frame that a reset cut short is held to the rows that its results complete.
  task automatic check_markers();
    int lines;
    int wanted;
    int judged;
    int starts;
    int ends;
    int wrong;
    judged = 0;
    starts = 0;
    ends = 0;
    wrong = 0;
    for (int f = 0; f < frame_total[phase]; f++) begin
      if (marker_results[f] == 0)
        continue;
      judged++;
      starts += marker_starts[f];
      ends += marker_ends[f];
      lines = frame_strips[phase][f] * frame_rows[phase][f];
      wanted = (marker_results[f] < lines * STRIP_COLUMNS) ? marker_results[f] / STRIP_COLUMNS : lines;
      if (marker_starts[f] != 1 || marker_first_start[f] != 0) begin
        wrong++;
        marker_failures++;
        if (marker_failures <= REPORT_LIMIT)
          fail($sformatf("markers: phase %0d frame %0d has %0d start-of-frame results, first on its result %0d, expected one on its result 0",
                         phase, f, marker_starts[f], marker_first_start[f]));
      end
      if (marker_ends[f] != wanted || marker_ends_misplaced[f] != 0) begin
        wrong++;
        marker_failures++;
        if (marker_failures <= REPORT_LIMIT)
          fail($sformatf("markers: phase %0d frame %0d (%0d strips of %0d grid rows, %0d results) has %0d end-of-line results, expected %0d, %0d of them off column %0d",
                         phase, f, frame_strips[phase][f], frame_rows[phase][f], marker_results[f],
                         marker_ends[f], wanted, marker_ends_misplaced[f], STRIP_COLUMNS - 1));
      end
    end
    $display("phase %0d markers: %0d frames with results, %0d starts of frame, %0d ends of line, %0d rule failures",
             phase, judged, starts, ends, wrong);
  endtask

  task automatic add_split(input int group, input int split, input int latency);
    split_points[group][split]++;
    if (latency < split_min[group][split])
      split_min[group][split] = latency;
    if (latency > split_max[group][split])
      split_max[group][split] = latency;
  endtask

  // Place a result's latency by frame, binding term and position. A tie
  // between terms counts under the first of them in the schedule, and a
  // result that meets no term, which only a low res_ready can cause, counts
  // under the port.
  task automatic split_latency(input int index, input int at, input int census_edge, input int band_edge,
                               input bit has_band);
    int f;
    int group;
    int local_index;
    int row;
    int term;
    int position;
    int bound_edge;
    string term_name;
    f = point_frame(index);
    if (f < 0) begin
      fail($sformatf("phase %0d result %0d lies in no frame of the case", phase, index));
      return;
    end
    group = (f == 0) ? FIRST_FRAME : LATER_FRAMES;

    // Find the position class
    local_index = index - frame_first_point[phase][f];
    row = (local_index / STRIP_COLUMNS) % frame_rows[phase][f];
    if (row >= frame_rows[phase][f] - BOTTOM_ROWS)
      position = STRIP_BOTTOM;
    else if (local_index % STRIP_COLUMNS == 0)
      position = ROW_START;
    else
      position = ALONG_ROW;

    // Find the binding term
    if (at == census_edge + CORE_DELAY)
      term = PIPELINE_TERM;
    else if (has_band && at == band_edge + BAND_DELAY)
      term = BAND_TERM;
    else
      term = PORT_TERM;
    term_name = "port";
    if (term == PIPELINE_TERM)
      term_name = "pipeline";
    else if (term == BAND_TERM)
      term_name = "band";

    // Run the schedule without its band term
    bound_edge = census_edge + CORE_DELAY;
    if (index > 0 && order_edge + 1 > bound_edge)
      bound_edge = order_edge + 1;
    order_edge = bound_edge;

    // Hold every later result to the bound when the source blanks between frames
    if (blanking >= 0 && group == LATER_FRAMES) begin
      if (at == bound_edge) begin
        at_bound_count++;
      end else begin
        past_bound_count++;
        if (past_bound_count <= REPORT_LIMIT)
          fail($sformatf("blanking: later-frame result %0d (frame %0d) left at edge %0d, %0d cycles after the bound %0d that the input order forces (C %0d, B %0d, %s term)",
                         index, f, at, at - bound_edge, bound_edge, census_edge, has_band ? band_edge : -1,
                         term_name));
      end
    end

    add_split(group, ALL_POINTS, at - census_edge);
    frame_latency_points[f]++;
    if (at - census_edge < frame_latency_min[f])
      frame_latency_min[f] = at - census_edge;
    if (at - census_edge > frame_latency_max[f])
      frame_latency_max[f] = at - census_edge;
    add_split(group, term, at - census_edge);
    add_split(group, position, at - census_edge);
    add_split(group, position + BOUND_OFFSET, bound_edge - census_edge);
  endtask

  // Check one result against the case and the schedule
  task automatic check_result(input int edge_number);
    logic [63:0] want;
    int census_beat;
    int band_beat;
    int census_edge;
    int band_edge;
    int earliest;
    int scheduled;
    count_markers(results_taken, res_data);
    if (results_taken >= expect_total[phase]) begin
      mismatch_count++;
      if (mismatch_count <= REPORT_LIMIT)
        fail($sformatf("phase %0d: extra result %0d taken: %s", phase, results_taken, decode(res_data)));
      results_taken++;
      return;
    end

    want = expected[phase][results_taken][127:64];
    if (res_data !== want) begin
      mismatch_count++;
      if (mismatch_count <= REPORT_LIMIT)
        fail($sformatf("phase %0d result %0d: got %016h (%s), expected %016h (%s)", phase, results_taken,
                       res_data, decode(res_data), want, decode(want)));
    end

    census_beat = int'(expected[phase][results_taken][63:32]);
    band_beat = int'(expected[phase][results_taken][31:0]);
    if (census_beat >= luma_taken || (expected[phase][results_taken][31:0] != NO_INDEX && band_beat >= prev_taken)) begin
      schedule_count++;
      if (schedule_count <= REPORT_LIMIT)
        fail($sformatf("phase %0d result %0d taken at edge %0d before luma beat %0d or prev beat %0d",
                       phase, results_taken, edge_number, census_beat, band_beat));
    end else begin
      census_edge = luma_edge[phase][census_beat];
      band_edge = (expected[phase][results_taken][31:0] == NO_INDEX) ? -NEVER : prev_edge[phase][band_beat];
      earliest = census_edge + CORE_DELAY;
      if (band_edge + BAND_DELAY > earliest)
        earliest = band_edge + BAND_DELAY;
      scheduled = earliest;
      if (results_taken > 0 && last_result_edge + 1 > scheduled)
        scheduled = last_result_edge + 1;
      if ((exact_schedule && edge_number != scheduled) || edge_number < earliest) begin
        schedule_count++;
        if (schedule_count <= REPORT_LIMIT)
          fail($sformatf("phase %0d result %0d taken at edge %0d, %s %0d (C %0d, B %0d, previous result %0d)",
                         phase, results_taken, edge_number, exact_schedule ? "scheduled at" : "not before",
                         exact_schedule ? scheduled : earliest, census_edge, band_edge, last_result_edge));
      end
      if (edge_number - census_edge < latency_min)
        latency_min = edge_number - census_edge;
      if (edge_number - census_edge > latency_max)
        latency_max = edge_number - census_edge;
      split_latency(results_taken, edge_number, census_edge, band_edge,
                    expected[phase][results_taken][31:0] != NO_INDEX);
    end

    if (trace_left > 0)
      $display("trace: edge %0d result %0d", edge_number, results_taken);
    result_edge[phase][results_taken] = edge_number;
    last_result_edge = edge_number;
    results_taken++;
    if (results_taken % PROGRESS_STEP == 0)
      $display("edge %0d: phase %0d, %0d of %0d results, %0d luma and %0d prev beats taken",
               edge_number, phase, results_taken, expect_total[phase], luma_taken, prev_taken);
  endtask

  // Earliest edge at which a listed result can leave, max(C + 16, B + 18),
  // or NEVER while its beats are still to come
  function automatic int ready_edge(input int index);
    int census_beat;
    int band_beat;
    int edge_number;
    if (index >= expect_total[phase])
      return NEVER;
    census_beat = int'(expected[phase][index][63:32]);
    band_beat = int'(expected[phase][index][31:0]);
    if (census_beat >= luma_taken || (expected[phase][index][31:0] != NO_INDEX && band_beat >= prev_taken))
      return NEVER;
    edge_number = luma_edge[phase][census_beat] + CORE_DELAY;
    if (expected[phase][index][31:0] != NO_INDEX && prev_edge[phase][band_beat] + BAND_DELAY > edge_number)
      edge_number = prev_edge[phase][band_beat] + BAND_DELAY;
    return edge_number;
  endfunction

  // Count the results that a long stall surely left in the output buffer
  task automatic start_flush(input int at);
    flush_edge = at;
    flush_first = results_taken;
    flush_count = 0;
    while (flush_count < OUT_DEPTH && ready_edge(flush_first + flush_count) <= at - FLUSH_MARGIN)
      flush_count++;
    $display("edge %0d: res_ready high after %0d low cycles, %0d buffered results (%0d to %0d) must leave at one per edge",
             at, ready_low_cycles, flush_count, flush_first, flush_first + flush_count - 1);
    if (flush_count == 0)
      flush_edge = NEVER;
  endtask

  // Hold the buffered results to one per edge while res_ready stays high
  task automatic check_flush(input int at);
    int wanted;
    if (res_ready !== 1'b1) begin
      $display("edge %0d: res_ready low again after %0d of %0d buffered results, drain check ends there",
               at, at - flush_edge, flush_count);
      flush_edge = NEVER;
      return;
    end
    wanted = flush_first + (at - flush_edge) + 1;
    if (results_taken != wanted) begin
      flush_failures++;
      fail($sformatf("phase %0d: %0d results recorded by edge %0d, %0d expected: buffered result %0d did not leave %0d edges after res_ready returned at edge %0d",
                     phase, results_taken, at, wanted, wanted - 1, at - flush_edge, flush_edge));
      flush_edge = NEVER;
      return;
    end
    if (at == flush_edge + flush_count - 1) begin
      flush_checks++;
      if (flush_count == OUT_DEPTH)
        full_flushes++;
      $display("edge %0d: the %0d buffered results left at edges %0d to %0d", at, flush_count, flush_edge, at);
      flush_edge = NEVER;
    end
  endtask

  // Record a bank failure
  task automatic bank_fail(input string reason);
    bank_failure_count++;
    if (bank_failure_count <= 2 * REPORT_LIMIT)
      fail($sformatf("banks: %s", reason));
    else
      failure_count++;
  endtask

  // Record a phase's count failure, shown however many failures came before
  task automatic count_fail(input string reason);
    $display("ERROR: edge %0d: banks: %s", edge_count, reason);
    bank_failure_count++;
    failure_count++;
    if (failure_count == 1)
      first_failure = {"banks: ", reason};
  endtask

  // Hold a served word to the shadow copy and to the band row that the model names
  task automatic check_word(input int b, input int r, input logic [63:0] data, input string label);
    int address;
    int beat;
    address = request_address[bank_phase][r];
    beat = 24 * request_row[bank_phase][r] + address % 24;
    if (!shadow_known[b][address] || data !== shadow[b][address])
      bank_fail($sformatf("phase %0d point %0d bank %0d word %0d: %s %016h, the shadow copy holds %016h%s",
                          bank_phase, request_point[bank_phase][r], b, address, label, data, shadow[b][address],
                          shadow_known[b][address] ? "" : " (never written)"));
    if (data !== prev_beats[bank_phase][beat])
      bank_fail($sformatf("phase %0d point %0d bank %0d word %0d: %s %016h, band row %0d beat %0d is %016h",
                          bank_phase, request_point[bank_phase][r], b, address, label, data,
                          request_row[bank_phase][r], address % 24, prev_beats[bank_phase][beat]));
  endtask

  // Note how close before a read the held word was written
  task automatic note_near_write(input int b, input int address, input bit real_read);
    int distance;
    if (!held_known[b] || held_address[b] != address || shadow_edge[b][address] <= held_edge[b])
      return;
    distance = edge_count - shadow_edge[b][address];
    if (distance < near_write_min)
      near_write_min = distance;
    if (distance <= 4 && near_reports < REPORT_LIMIT) begin
      near_reports++;
      $display("edge %0d: bank %0d %s word %0d, which it holds since edge %0d and which was written at edge %0d",
               edge_count, b, real_read ? "reads" : "skips", address, held_edge[b], shadow_edge[b][address]);
    end
    if (distance > 3)
      distance = 3;
    if (real_read)
      near_write_real[distance]++;
    else
      near_write_skip[distance]++;
  endtask

  // Take one read clock edge of a bank
  task automatic take_read(input bank_event_t item);
    int b;
    int k;
    int r;
    int point;
    b = item.bank;
    if (!item.enable && !shift_window)
      bank_fail($sformatf("bank %0d read clock pulses without its read enable", b));
    if (shift_window || bank_phase < 0) begin
      if (shift_window)
        shift_reads++;
      else
        startup_events++;
    end else begin
      read_pulses[b]++;
      k = reads_seen[b]++;
      if (k >= model_reads[bank_phase][b]) begin
        bank_fail($sformatf("phase %0d bank %0d: read %0d of word %0d, the model has %0d real reads",
                            bank_phase, b, k + 1, item.address, model_reads[bank_phase][b]));
      end else begin
        r = real_order[bank_phase][real_first[bank_phase][b] + k];
        point = request_point[bank_phase][r];
        if (int'(item.address) != request_address[bank_phase][r])
          bank_fail($sformatf("phase %0d bank %0d read %0d: word %0d, the model reads word %0d for point %0d",
                              bank_phase, b, k + 1, item.address, request_address[bank_phase][r], point));
        check_word(b, r, item.data, "real read returns");
        served.push_back('{b, point, int'(item.address),
                           prev_beats[bank_phase][24 * request_row[bank_phase][r] + int'(item.address) % 24]});
        real_checked++;
        if (carried_open[b] && k == 0 && int'(item.address) == carried_address[b]) begin
          repeated_after_reset++;
          $display("edge %0d: bank %0d reads word %0d, the word it held before the reset, as a real read", edge_count,
                   b, item.address);
        end
        carried_open[b] = 1'b0;
        note_near_write(b, int'(item.address), 1'b1);

        // Count real reads one address bit from a word still held, by bit
        if (hold_live[b] && !(shadow_known[b][held_address[b]] && shadow_edge[b][held_address[b]] >= held_edge[b])
            && $onehot(held_address[b] ^ int'(item.address))) begin
          held_step_reads[$clog2(held_address[b] ^ int'(item.address))]++;
          if (held_step_reads[$clog2(held_address[b] ^ int'(item.address))] <= 2)
            $display("edge %0d: bank %0d reads word %0d while it holds word %0d, data %016h and %016h", edge_count,
                     b, item.address, held_address[b], item.data, held_data[b]);
        end
        hold_live[b] = 1'b1;

        // All real reads of a point fall on its issue edge, points in order
        if (point_issue[point] == NEVER) begin
          if (point < highest_issued || (highest_issued >= 0 && point_issue[highest_issued] >= edge_count))
            bank_fail($sformatf("phase %0d point %0d reads at edge %0d, after point %0d at edge %0d",
                                bank_phase, point, edge_count, highest_issued, point_issue[highest_issued]));
          point_issue[point] = edge_count;
          if (point > highest_issued)
            highest_issued = point;
          if (exact_schedule && scheduled_issue(point) != NEVER) begin
            if (scheduled_issue(point) != edge_count)
              bank_fail($sformatf("phase %0d point %0d reads at edge %0d, the schedule issues it at edge %0d",
                                  bank_phase, point, edge_count, scheduled_issue(point)));
            else
              reads_on_schedule++;
          end
        end else if (point_issue[point] != edge_count) begin
          bank_fail($sformatf("phase %0d point %0d reads banks at edges %0d and %0d", bank_phase, point,
                              point_issue[point], edge_count));
        end
      end
    end
    if (item.enable) begin
      held_data[b] = item.data;
      held_address[b] = int'(item.address);
      held_edge[b] = edge_count;
      held_known[b] = 1'b1;
    end
  endtask

  // Hold each bank output to the word that the point issued on the edge
  // before takes from it, in the middle of the cycle in which it is taken
  task automatic check_served();
    served_t item;
    while (served.size() > 0) begin
      item = served.pop_front();
      served_checked++;
      if (rhe_bank_monitor::output_word[item.bank] !== item.word)
        bank_fail($sformatf("phase %0d point %0d bank %0d: output %016h in the cycle after the point's issue edge, the point needs word %0d, %016h",
                            bank_phase, item.point, item.bank, rhe_bank_monitor::output_word[item.bank], item.address,
                            item.word));
    end
  endtask

  // Issue edge that the schedule gives a point while res_ready has stayed
  // high, max(C + 2, B + 4) and one edge after the point before, or NEVER
  // while it is not known yet
  function automatic int scheduled_issue(input int point);
    int census_beat;
    int band_beat;
    int at;
    int previous_issue;
    if (bank_phase != phase || point >= expect_total[bank_phase])
      return NEVER;
    census_beat = int'(expected[bank_phase][point][63:32]);
    if (census_beat >= luma_taken)
      return NEVER;
    at = luma_edge[bank_phase][census_beat] + 2;
    if (expected[bank_phase][point][31:0] != NO_INDEX) begin
      band_beat = int'(expected[bank_phase][point][31:0]);
      if (band_beat >= prev_taken)
        return NEVER;
      if (prev_edge[bank_phase][band_beat] + 4 > at)
        at = prev_edge[bank_phase][band_beat] + 4;
    end
    if (point > 0) begin
      previous_issue = (point_issue[point - 1] != NEVER) ? point_issue[point - 1] : point_sched[point - 1];
      if (previous_issue == NEVER)
        return NEVER;
      if (previous_issue + 1 > at)
        at = previous_issue + 1;
    end
    return at;
  endfunction

  // Judge one skipped read against the word that the bank holds
  task automatic judge_skip(input int r, input bit exact);
    int b;
    int address;
    b = request_bank[bank_phase][r];
    address = request_address[bank_phase][r];
    if (exact ? (!held_known[b] || held_address[b] != address) : skip_held_address[r] != address)
      bank_fail($sformatf("phase %0d point %0d bank %0d: read of word %0d skipped while the bank holds word %0d",
                          bank_phase, request_point[bank_phase][r], b, address,
                          exact ? held_address[b] : skip_held_address[r]));
    if (exact) begin
      if (shadow_edge[b][address] > held_edge[b] && shadow_edge[b][address] < edge_count)
        bank_fail($sformatf("phase %0d point %0d bank %0d: read of word %0d skipped at edge %0d, though the word was written at edge %0d after its read at edge %0d",
                            bank_phase, request_point[bank_phase][r], b, address, edge_count,
                            shadow_edge[b][address], held_edge[b]));
      check_word(b, r, rhe_bank_monitor::output_word[b], "skipped read serves");
      served.push_back('{b, request_point[bank_phase][r], address,
                         prev_beats[bank_phase][24 * request_row[bank_phase][r] + address % 24]});
      note_near_write(b, address, 1'b0);
      skip_edge[b] = edge_count;
      skip_address[b] = address;
      skipped_exact++;
    end else begin
      if (skip_scheduled[r]) begin
        skipped_scheduled++;
        if (!skip_scheduled_match[r])
          bank_fail($sformatf("phase %0d point %0d bank %0d: skipped read of word %0d serves %016h at its scheduled issue edge, the shadow copy holds %016h",
                              bank_phase, request_point[bank_phase][r], b, address, skip_held_data[r],
                              shadow[b][address]));
      end else if (!skip_match[r])
        bank_fail($sformatf("phase %0d point %0d bank %0d: skipped read of word %0d serves %016h, which the shadow copy never held between the reads before and after it",
                            bank_phase, request_point[bank_phase][r], b, address, skip_held_data[r]));
      else if (skip_held_data[r] !== prev_beats[bank_phase][24 * request_row[bank_phase][r] + address % 24])
        bank_fail($sformatf("phase %0d point %0d bank %0d word %0d: skipped read serves %016h, band row %0d beat %0d is %016h",
                            bank_phase, request_point[bank_phase][r], b, address, skip_held_data[r],
                            request_row[bank_phase][r], address % 24,
                            prev_beats[bank_phase][24 * request_row[bank_phase][r] + address % 24]));
      skipped_bounded++;
    end
  endtask

  // Judge the skipped reads of every point up to the last one that has read.
  // A point without a real read has no edge of its own, so its skipped reads
  // were compared at every edge between the points around it.
  task automatic judge_issued();
    bit exact;
    while (resolved <= highest_issued) begin
      exact = point_issue[resolved] != NEVER;
      if (exact && point_issue[resolved] != edge_count)
        bank_fail($sformatf("phase %0d point %0d judged at edge %0d, after its issue at edge %0d", bank_phase,
                            resolved, edge_count, point_issue[resolved]));
      for (int r = point_first_request[bank_phase][resolved]; r < point_first_request[bank_phase][resolved + 1]; r++)
        if (!request_real[bank_phase][r])
          judge_skip(r, exact);
      resolved++;
    end
  endtask

  // Compare the skipped reads of the points not yet placed with the shadow
  // copy as a point issued at the next edge would see it
  function automatic int real_reads_of(input int point);
    int count;
    count = 0;
    for (int r = point_first_request[bank_phase][point]; r < point_first_request[bank_phase][point + 1]; r++)
      count += int'(request_real[bank_phase][r]);
    return count;
  endfunction

  task automatic watch_pending();
    int b;
    int address;
    bit has_real;
    for (int point = resolved; point < model_points[bank_phase]; point++) begin
      has_real = 1'b0;
      for (int r = point_first_request[bank_phase][point]; r < point_first_request[bank_phase][point + 1]; r++)
        has_real |= request_real[bank_phase][r];
      // A point with real reads that has not read by its scheduled edge lost them
      if (has_real) begin
        if (exact_schedule && point > missing_reported && scheduled_issue(point) != NEVER
            && scheduled_issue(point) < edge_count) begin
          missing_reported = point;
          bank_fail($sformatf("phase %0d point %0d: no real read by edge %0d, the schedule issues it at edge %0d, and the model has %0d real reads for it",
                              bank_phase, point, edge_count, scheduled_issue(point), real_reads_of(point)));
        end
        break;
      end
      if (point_sched[point] == NEVER && exact_schedule)
        point_sched[point] = scheduled_issue(point);
      for (int r = point_first_request[bank_phase][point]; r < point_first_request[bank_phase][point + 1]; r++) begin
        b = request_bank[bank_phase][r];
        address = request_address[bank_phase][r];
        skip_match[r] = skip_match[r] | skip_match_last[r];
        skip_match_last[r] = held_known[b] && shadow_known[b][address]
                             && rhe_bank_monitor::output_word[b] === shadow[b][address];
        skip_held_address[r] = held_known[b] ? held_address[b] : -1;
        skip_held_data[r] = rhe_bank_monitor::output_word[b];

        // On a run that keeps the schedule, judge at the issue edge it gives
        if (exact_schedule && point_sched[point] == edge_count + 1) begin
          skip_scheduled[r] = 1'b1;
          skip_scheduled_match[r] = skip_match_last[r];
        end
        if (exact_schedule && point_sched[point] == edge_count) begin
          served.push_back('{b, point, address,
                             prev_beats[bank_phase][24 * request_row[bank_phase][r] + address % 24]});
          skip_edge[b] = edge_count;
          skip_address[b] = address;
        end
      end
    end
  endtask

  // Take one write clock edge of a bank
  task automatic take_write(input bank_event_t item);
    int last_use;
    int distance;
    int b;
    int k;
    int beat;
    int row;
    int address;
    b = item.bank;
    if (!item.enable && !shift_window)
      bank_fail($sformatf("bank %0d write clock pulses without its write enable", b));
    if (shift_window || bank_phase < 0) begin
      if (shift_window)
        shift_writes++;
      else
        startup_events++;
    end else begin
      // The k-th write of bank b carries the band rows of that bank in order
      k = writes_seen[b]++;
      row = b + bank_count * (k / 24);
      beat = 24 * row + k % 24;
      address = 24 * ((row / bank_count) % 5) + k % 24;
      if (beat >= prev_total[bank_phase] || beat >= prev_taken) begin
        bank_fail($sformatf("phase %0d bank %0d: write %0d of word %0d has no band beat taken (beat %0d, %0d taken)",
                            bank_phase, b, k + 1, item.address, beat, prev_taken));
      end else begin
        if (int'(item.address) != address || item.data !== prev_beats[bank_phase][beat])
          bank_fail($sformatf("phase %0d bank %0d write %0d: word %0d data %016h, band beat %0d goes to word %0d with %016h",
                              bank_phase, b, k + 1, item.address, item.data, beat, address,
                              prev_beats[bank_phase][beat]));
        if (edge_count - prev_edge[bank_phase][beat] < write_latency_min)
          write_latency_min = edge_count - prev_edge[bank_phase][beat];
        if (edge_count - prev_edge[bank_phase][beat] > write_latency_max)
          write_latency_max = edge_count - prev_edge[bank_phase][beat];
        if (beat == pause_beat[bank_phase])
          $display("edge %0d: held band beat %0d (taken at edge %0d) written to bank %0d word %0d",
                   edge_count, beat, prev_edge[bank_phase][beat], b, item.address);
      end
    end

    // Count writes one address bit away from the held word
    if (!shift_window && held_known[b] && held_address[b] != int'(item.address)
        && $onehot(held_address[b] ^ int'(item.address)))
      neighbour_writes[$clog2(held_address[b] ^ int'(item.address))]++;

    // Note a write of the held word close behind its last read or skip
    if (!shift_window && held_known[b] && held_address[b] == int'(item.address)) begin
      last_use = held_edge[b];
      if (skip_edge[b] != NEVER && skip_address[b] == int'(item.address) && skip_edge[b] > last_use)
        last_use = skip_edge[b];
      distance = edge_count - last_use;
      if (distance == 0 && last_use == held_edge[b])
        near_write_real[0]++;
      else if (distance == 0)
        near_write_skip[0]++;
      if (distance <= 3) begin
        write_behind[distance]++;
        if (behind_reports < REPORT_LIMIT) begin
          behind_reports++;
          $display("edge %0d: bank %0d word %0d written %0d edges after the bank's last %s of it", edge_count, b,
                   item.address, distance, last_use == held_edge[b] ? "read" : "skipped read");
        end
      end
    end
    if (item.enable) begin
      shadow[b][item.address] = item.data;
      shadow_known[b][item.address] = 1'b1;
      shadow_edge[b][item.address] = edge_count;
    end
  endtask

  // Take the bank edges of the edge just passed: reads, then the skipped
  // reads that they place, then writes, which a read on the same edge does
  // not see
  task automatic take_bank_events();
    bank_event_t item;
    bank_event_t writes [$];
    int read_banks [$];
    while (rhe_bank_monitor::events.size() > 0) begin
      item = rhe_bank_monitor::events.pop_front();
      if (item.at != edge_time) begin
        bank_fail($sformatf("bank %0d %s clock edge at %0t, off the core_clk edge at %0t", item.bank,
                            item.write ? "write" : "read", item.at, edge_time));
        continue;
      end
      if (item.bank < 0 || item.bank >= bank_count) begin
        bank_fail($sformatf("edge from a bank with index %0d, the level has %0d banks", item.bank, bank_count));
        continue;
      end
      if (trace_left > 0) begin
        trace_left--;
        $display("trace: edge %0d bank %0d %s%s word %0d data %016h", edge_count, item.bank,
                 item.write ? "write" : "read", item.enable ? "" : " without enable", item.address, item.data);
      end
      if (item.write) begin
        writes.push_back(item);
      end else begin
        take_read(item);
        if (item.enable)
          read_banks.push_back(item.bank);
      end
    end
    // The output of a bank that read holds the word of its read
    foreach (read_banks[i])
      if (rhe_bank_monitor::output_word[read_banks[i]] !== held_data[read_banks[i]])
        bank_fail($sformatf("bank %0d output %016h after its read of word %0d, which returned %016h", read_banks[i],
                            rhe_bank_monitor::output_word[read_banks[i]], held_address[read_banks[i]],
                            held_data[read_banks[i]]));
    if (bank_phase >= 0 && !shift_window)
      judge_issued();
    foreach (writes[i])
      take_write(writes[i]);
    if (bank_phase >= 0 && !shift_window)
      watch_pending();
  endtask

  // Start the bank checks of a phase
  task automatic open_bank_phase(input int p);
    bank_phase = p;
    for (int b = 0; b < BANK_LIMIT; b++) begin
      carried_open[b] = p > 0 && carried_address[b] >= 0;
      read_pulses[b] = 0;
      reads_seen[b] = 0;
      writes_seen[b] = 0;
      skip_edge[b] = NEVER;
      hold_live[b] = 1'b0;
    end
    for (int i = 0; i < EXPECT_LIMIT; i++) begin
      point_issue[i] = NEVER;
      point_sched[i] = NEVER;
    end
    for (int r = 0; r < REQUEST_LIMIT; r++) begin
      skip_match[r] = 1'b0;
      skip_held_address[r] = -1;
      skip_scheduled[r] = 1'b0;
      skip_match_last[r] = 1'b0;
    end
    highest_issued = -1;
    missing_reported = -1;
    resolved = 0;
    pause_wait = -1;
    pause_released = 1'b0;
    $display("edge %0d: bank checks of phase %0d start", edge_count, p);
  endtask

  // Close the bank checks of a phase: exact counts for a phase that ran to
  // its end, a prefix of the model's reads for one cut by a reset
  task automatic close_bank_phase();
    int p;
    int model_total;
    int skipped_total;
    int pulse_total;
    int write_total;
    int wanted_writes;
    int unjudged;
    p = bank_phase;
    if (p < 0)
      return;
    unjudged = 0;
    if (!bank_cut[p]) begin
      // Points after the last real read were compared up to the end
      for (int point = resolved; point < model_points[p]; point++)
        for (int r = point_first_request[p][point]; r < point_first_request[p][point + 1]; r++)
          if (!request_real[p][r]) begin
            skip_match[r] = skip_match[r] | skip_match_last[r];
            judge_skip(r, 1'b0);
          end
    end else begin
      for (int r = point_first_request[p][resolved]; r < request_total[p]; r++)
        if (!request_real[p][r])
          unjudged++;
      skipped_unjudged += unjudged;
    end
    model_total = 0;
    skipped_total = 0;
    pulse_total = 0;
    write_total = 0;
    if (bank_cut[p])
      $display("phase %0d banks (cut by a reset, model counts of the whole stream):", p);
    else
      $display("phase %0d banks:", p);
    $display("  bank  model reads  model skipped  read pulses  writes  band beats");
    for (int b = 0; b < bank_count; b++) begin
      wanted_writes = 0;
      for (int beat = 0; beat < prev_total[p]; beat++)
        if ((beat / 24) % bank_count == b)
          wanted_writes++;
      $display("  %4d  %11d  %13d  %11d  %6d  %10d", b, model_reads[p][b], model_skipped[p][b], read_pulses[b],
               writes_seen[b], wanted_writes);
      model_total += model_reads[p][b];
      skipped_total += model_skipped[p][b];
      pulse_total += read_pulses[b];
      write_total += writes_seen[b];
      if (!bank_cut[p] && read_pulses[b] != model_reads[p][b])
        count_fail($sformatf("phase %0d bank %0d: %0d read clock pulses, the model counts %0d real reads", p, b,
                            read_pulses[b], model_reads[p][b]));
      if (bank_cut[p] && read_pulses[b] > model_reads[p][b])
        count_fail($sformatf("phase %0d bank %0d: %0d read clock pulses before the reset, more than the model's %0d",
                            p, b, read_pulses[b], model_reads[p][b]));
      if (!bank_cut[p] && writes_seen[b] != wanted_writes)
        count_fail($sformatf("phase %0d bank %0d: %0d writes, the band stream brings %0d", p, b, writes_seen[b],
                            wanted_writes));
    end
    $display("  total  %10d  %13d  %11d  %6d  (%0d requests, %0d.%0d%% skipped by the model)", model_total,
             skipped_total, pulse_total, write_total, model_total + skipped_total,
             (model_total + skipped_total > 0) ? 100 * skipped_total / (model_total + skipped_total) : 0,
             (model_total + skipped_total > 0) ? (1000 * skipped_total / (model_total + skipped_total)) % 10 : 0);
    if (bank_cut[p])
      $display("  %0d skipped reads after the last placed point were not judged, since the reset cut them", unjudged);
    if (p == phase_total - 1) begin
      $display("FIGURE model_reads %0d", model_total);
      $display("FIGURE model_skipped %0d", skipped_total);
      $display("FIGURE read_pulses %0d", pulse_total);
      $display("FIGURE bank_writes %0d", write_total);
    end

    // Time from a point's reads to its result
    for (int i = 0; i < expect_total[p] && i < model_points[p]; i++)
      if (point_issue[i] != NEVER && i < results_taken && p == phase) begin
        if (result_edge[p][i] - point_issue[i] < read_to_result_min)
          read_to_result_min = result_edge[p][i] - point_issue[i];
        if (result_edge[p][i] - point_issue[i] > read_to_result_max)
          read_to_result_max = result_edge[p][i] - point_issue[i];
      end
    bank_phase = -1;
  endtask

  // Sample the ports before the coming edge
  task automatic sample_ports();
    int coming;
    bit closed;
    check_served();
    coming = edge_count + 1;
    luma_fire = (luma_valid === 1'b1) && (luma_ready === 1'b1);
    prev_fire = (prev_valid === 1'b1) && (prev_ready === 1'b1);
    result_fire = (res_valid === 1'b1) && (res_ready === 1'b1);

    // Hold the bench's own sources to the restart rule
    if (core_rst_n === 1'b0 && (luma_valid !== 1'b0 || prev_valid !== 1'b0)) begin
      source_count++;
      if (source_count <= REPORT_LIMIT)
        fail($sformatf("reset %0d: a source offers a beat for edge %0d while core_rst_n is low (luma_valid %b, prev_valid %b)",
                       reset_count, coming, luma_valid, prev_valid));
    end

    // Hold the ports closed through reset
    closed = (coming >= fall_edge + 3) && (coming <= rise_edge + 3);
    if (closed && (luma_ready !== 1'b0 || prev_ready !== 1'b0))
      fail($sformatf("reset %0d: ready high before edge %0d (luma %b, prev %b, pin fell for edge %0d)",
                     reset_count, coming, luma_ready, prev_ready, fall_edge));
    if (coming >= fall_edge + 3 && coming <= rise_edge + 4 && res_valid !== 1'b0)
      fail($sformatf("reset %0d: res_valid %b before edge %0d", reset_count, res_valid, coming));
    if (coming == rise_edge + 4) begin
      if (luma_ready !== 1'b1 || prev_ready !== 1'b1)
        fail($sformatf("reset %0d: ports not open at edge c + 3 = %0d (luma_ready %b, prev_ready %b)",
                       reset_count, rise_edge + 3, luma_ready, prev_ready));
      if (!luma_fire || !prev_fire)
        fail($sformatf("reset %0d: first beats offered at edge c + 4 = %0d not taken (luma %0d, prev %0d)",
                       reset_count, coming, luma_fire, prev_fire));
    end
    if (closed) begin
      luma_fire = 1'b0;
      prev_fire = 1'b0;
      result_fire = 1'b0;
    end

    // Keep outputs known once reset has acted
    if (coming >= first_rise_edge + 4 && $isunknown({luma_ready, prev_ready, res_valid}))
      fail($sformatf("unknown handshake output before edge %0d (luma_ready %b, prev_ready %b, res_valid %b)",
                     coming, luma_ready, prev_ready, res_valid));
    if (coming >= first_rise_edge + 4 && res_valid === 1'b1 && $isunknown(res_data))
      fail($sformatf("unknown res_data with res_valid before edge %0d", coming));

    // Take no result while the chains shift, since the outputs then carry chain data
    if (shift_window)
      result_fire = 1'b0;

    // Keep a waiting result in place
    if (result_waiting && !shift_window && coming > rise_edge + 4 && (res_valid !== 1'b1 || res_data !== result_held))
      fail($sformatf("result withdrawn or changed while waiting for res_ready before edge %0d", coming));
    result_waiting = (res_valid === 1'b1) && (res_ready !== 1'b1) && core_rst_n;
    result_held = res_data;

    if (sources_on && res_ready !== 1'b1)
      exact_schedule = 1'b0;

    // Open a drain check when res_ready returns after a long stall
    if (sources_on && core_rst_n && res_ready === 1'b1 && ready_low_cycles >= FLUSH_STALL)
      start_flush(coming);

    // Keep the ready samples of the open ports for the flow-control rules
    if (sources_on && rise_edge != NEVER && coming >= rise_edge + 4) begin
      if (luma_ready === 1'b0)
        luma_low.push_back('{coming, luma_taken, luma_idle});
      else if (luma_fire)
        luma_accept.push_back('{coming, luma_taken, 1'b0});
      if (prev_ready === 1'b0)
        prev_low.push_back('{coming, prev_taken, prev_idle});
      else if (prev_fire && prev_taken % BAND_ROW_BEATS == 0)
        prev_accept.push_back('{coming, prev_taken, 1'b0});
    end
    luma_idle = (luma_ready === 1'b1) && (luma_valid !== 1'b1);
    prev_idle = (prev_ready === 1'b1) && (prev_valid !== 1'b1);

    // Record the transfers of the coming edge, an early source's in its own phase
    if (luma_fire && early_active && early_luma) begin
      luma_edge[early_phase][early_luma_taken] = coming;
      early_luma_taken++;
    end else if (luma_fire) begin
      if (luma_taken < LUMA_LIMIT)
        luma_edge[phase][luma_taken] = coming;
      luma_taken++;
    end
    if (prev_fire && early_active && early_prev) begin
      prev_edge[early_phase][early_prev_taken] = coming;
      early_prev_taken++;
    end else if (prev_fire) begin
      if (prev_taken < PREV_LIMIT)
        prev_edge[phase][prev_taken] = coming;
      prev_taken++;
    end

    // Drop or repeat a result in the record when asked, to see the checks fail
    if (result_fire) begin
      if (phase == 0 && result_transfers == drop_result) begin
        $display("edge %0d: result %0d left out of the record (+drop_result)", coming, result_transfers);
      end else begin
        check_result(coming);
        if (phase == 0 && result_transfers == repeat_result) begin
          $display("edge %0d: result %0d recorded twice (+repeat_result)", coming, result_transfers);
          check_result(coming);
        end
      end
      result_transfers++;
    end
    if (flush_edge != NEVER)
      check_flush(coming);

    // Count the res_ready low cycles of the open ports
    if (sources_on && core_rst_n && rise_edge != NEVER && coming > rise_edge + 4 && res_ready !== 1'b1)
      ready_low_cycles++;
    else
      ready_low_cycles = 0;

    // Watch for progress
    if (luma_fire || prev_fire || result_fire)
      last_progress_edge = coming;
    if (coming - last_progress_edge > STALL_LIMIT && coming > rise_edge + 4)
      abort_run($sformatf("no transfer for %0d cycles (phase %0d: %0d of %0d results, %0d of %0d luma, %0d of %0d prev)",
                          STALL_LIMIT, phase, results_taken, expect_total[phase], luma_taken, luma_total[phase],
                          prev_taken, prev_total[phase]));
    if (coming > edge_limit)
      abort_run($sformatf("run exceeds %0d cycles", edge_limit));
  endtask

  // Keep the words that the banks hold before a reset or a scan shift
  task automatic note_carried();
    for (int b = 0; b < BANK_LIMIT; b++)
      carried_address[b] = held_known[b] ? held_address[b] : -1;
  endtask

  // Assert the pin for the next phase
  task automatic assert_pin();
    if (!scan_test)
      note_carried();
    core_rst_n = 1'b0;
    fall_edge = edge_count + 1;
    rise_edge = NEVER;
    reset_count++;
    next_phase = phase + 1;
    flush_edge = NEVER;

    // Restart a source on the assertion, which the interface forbids
    if (early_luma || early_prev) begin
      string streams;
      streams = early_prev ? "prev source restarts" : "luma source restarts";
      if (early_luma && early_prev)
        streams = "luma and prev sources restart";
      early_active = 1'b1;
      early_phase = next_phase;
      early_luma_taken = 0;
      early_prev_taken = 0;
      if (early_luma)
        luma_gap = 0;
      if (early_prev)
        prev_gap = 0;
      $display("edge %0d: %s on the assertion, while the ports are still open", edge_count, streams);
    end
  endtask

  // Hold the band source before the case's pause beat until the luma source
  // has passed its beat and the wait has run out
  function automatic bit pause_holds();
    if (pause_beat[phase] < 0 || pause_released || prev_taken != pause_beat[phase] || bank_phase != phase)
      return 1'b0;
    if (pause_wait < 0 && luma_taken > pause_luma[phase]) begin
      pause_wait = pause_cycles[phase];
      $display("edge %0d: band beat %0d held for %0d cycles more, luma beat %0d taken", edge_count,
               pause_beat[phase], pause_wait, pause_luma[phase]);
    end
    if (pause_wait == 0) begin
      pause_released = 1'b1;
      $display("edge %0d: band beat %0d offered", edge_count, pause_beat[phase]);
      return 1'b0;
    end
    if (pause_wait > 0)
      pause_wait--;
    return 1'b1;
  endfunction

  // Drive the inputs for the next edge
  task automatic drive_ports();
    int threshold;
    bit luma_open;
    bit prev_open;

    take_bank_events();

    // Move the bank checks to the new phase once its ports open
    if (rise_edge != NEVER && edge_count == rise_edge + 3) begin
      if (bank_phase >= 0)
        close_bank_phase();
      if (shift_window)
        $display("edge %0d: scan shift window ends, %0d bank reads and %0d writes in it", edge_count, shift_reads,
                 shift_writes);
      shift_window = 1'b0;
      open_bank_phase(phase);
    end

    // Shift the chains for a while, then reset
    if (shift_left > 0) begin
      shift_left--;
      scan_en = 1'b1;
      scan_in = 10'($urandom);
      if (shift_left == 0) begin
        scan_en = 1'b0;
        scan_in = '0;
        shift_done = 1'b1;
        $display("edge %0d: scan shift ends, core_rst_n follows", edge_count);
      end
    end else if (shift_done) begin
      shift_done = 1'b0;
      assert_pin();
    end

    // Advance the sources past the beats just taken
    if (luma_fire) begin
      luma_gap = source_gaps ? draw_gap() : 0;
      if (drain_left >= 0)
        drain_left = DRAIN_CYCLES;
    end
    if (prev_fire) begin
      prev_gap = source_gaps ? draw_gap() : 0;
      if (drain_left >= 0)
        drain_left = DRAIN_CYCLES;
    end

    // Hold luma valid low before the packet of every frame after the first
    if (luma_fire && (luma_pauses || blanking > 0))
      for (int f = 1; f < frame_total[phase]; f++)
        if (luma_taken == frame_first_beat[phase][f] - PACKET_BEATS) begin
          if (luma_pauses)
            luma_gap = (f % 2 == 1) ? odd_pause : even_pause;
          else
            luma_gap = blanking;
          pause_length[f] = luma_gap;
          $display("edge %0d: luma valid low for %0d cycles before the packet of frame %0d (%0d results taken)",
                   edge_count, luma_gap, f, results_taken);
        end

    // Plan a res_ready stall before each even frame, a few results earlier each time
    if (result_fire && sink_backpressure)
      for (int f = 2; f < frame_total[phase]; f += 2)
        if (frame_first_point[phase][f] - results_taken == FRAME_STALL_LEAD + f / 2 - 1)
          frame_stall_edge = edge_count + 1;

    // Release the pin after the pulse, switch the sources once the ports are closed
    if (!core_rst_n && edge_count == fall_edge + reset_edges - 1) begin
      core_rst_n = 1'b1;
      rise_edge = edge_count + 1;
      if (reset_count == 0)
        first_rise_edge = rise_edge;
    end
    if (edge_count == fall_edge + 2) begin
      close_phase(1'b1);
      start_phase(next_phase);
    end

    // Hold the next result of local column 37 in the output register once the
    // case's luma beats are taken, so that the register's last load before the
    // reset is the result of column 38. The register still loads at a + 3,
    // while res_valid is low and before its unit is in reset, which takes the
    // next buffered result.
    if (aim_reset && aim_held < 0 && sources_on && core_rst_n && !phase_reset_started
        && reset_after[phase] != NO_RESET && luma_taken >= int'(reset_after[phase])
        && point_frame(results_taken) >= 0
        && (results_taken - frame_first_point[phase][point_frame(results_taken)]) % STRIP_COLUMNS == AIM_COLUMN - 1) begin
      aim_held = results_taken;
      $display("edge %0d: res_ready held low on result %0d, of local column %0d, for the reset", edge_count,
               aim_held, AIM_COLUMN - 1);
    end

    // Reset in mid-traffic once the case's luma beats are taken, in the reset
    // run once the held result waits and the result after it is surely buffered
    if (sources_on && core_rst_n && !phase_reset_started && reset_after[phase] != NO_RESET
        && luma_taken >= int'(reset_after[phase])
        && (!aim_reset || (aim_held >= 0 && result_waiting && results_taken == aim_held
                           && edge_count >= ready_edge(aim_held + 1) + FLUSH_MARGIN))) begin
      phase_reset_started = 1'b1;
      assert_pin();
      $display("edge %0d: pin asserted after %0d luma beats, a = %0d, %0d edges low", edge_count, luma_taken,
               fall_edge, reset_edges);
    end

    // Close the phase after the last result and a quiet drain
    if (sources_on && core_rst_n && reset_after[phase] == NO_RESET && drain_left < 0
        && results_taken >= expect_total[phase])
      drain_left = DRAIN_CYCLES;
    if (drain_left > 0)
      drain_left--;
    if (drain_left == 0) begin
      close_phase(1'b0);
      drain_left = -1;
      sources_on = 1'b0;
      if (phase + 1 < phase_total && scan_test) begin
        close_bank_phase();
        note_carried();
        shift_window = 1'b1;
        shift_left = SHIFT_CYCLES;
        $display("edge %0d: scan shift for %0d cycles, scan_in random", edge_count, SHIFT_CYCLES);
      end else if (phase + 1 < phase_total) begin
        assert_pin();
      end else begin
        run_done = 1'b1;
      end
    end

    // Withdraw a waiting beat now and then, which the interface allows, once the ports are open
    if (source_gaps && edge_count + 1 > rise_edge + 4) begin
      if (luma_gap == 0 && luma_valid && !luma_fire && $urandom_range(99, 0) < 2)
        luma_gap = $urandom_range(4, 1);
      if (prev_gap == 0 && prev_valid && !prev_fire && $urandom_range(99, 0) < 2)
        prev_gap = $urandom_range(4, 1);
    end

    // Hold valid low while the pin is low, unless a source restarts early
    luma_open = core_rst_n || (early_luma && reset_count > 0);
    prev_open = core_rst_n || (early_prev && reset_count > 0);

    // Offer the next luma beat
    if (luma_gap > 0) begin
      luma_gap--;
      luma_valid = 1'b0;
      luma_data = $urandom;
    end else if (early_active && early_luma && early_luma_taken < luma_total[early_phase]) begin
      luma_valid = 1'b1;
      luma_data = luma_beats[early_phase][early_luma_taken];
    end else if (!early_active && sources_on && luma_open && luma_taken < luma_total[phase]) begin
      luma_valid = 1'b1;
      luma_data = luma_beats[phase][luma_taken];
    end else begin
      luma_valid = 1'b0;
      luma_data = $urandom;
    end

    // Offer the next prev beat
    if (prev_gap > 0) begin
      prev_gap--;
      prev_valid = 1'b0;
      prev_data = {$urandom, $urandom};
    end else if (early_active && early_prev && early_prev_taken < prev_total[early_phase]) begin
      prev_valid = 1'b1;
      prev_data = prev_beats[early_phase][early_prev_taken];
    end else if (!early_active && sources_on && prev_open && prev_taken < prev_total[phase] && !pause_holds()) begin
      prev_valid = 1'b1;
      prev_data = prev_beats[phase][prev_taken];
    end else begin
      prev_valid = 1'b0;
      prev_data = {$urandom, $urandom};
    end

    // Choose res_ready
    if (aim_held >= 0 || (shift_window && core_rst_n)) begin
      res_ready = 1'b0;
    end else if (edge_count < fall_edge + 2 && reset_count == 0) begin
      res_ready = 1'b0;
    end else if (!core_rst_n || edge_count + 1 <= rise_edge + 4) begin
      res_ready = 1'b1;
    end else if (sink_patterns) begin
      if (plan_start_edge == NEVER && results_taken > 0)
        plan_start_edge = edge_count + PLAN_DELAY;
      res_ready = 1'b1;
      if (edge_count >= plan_start_edge && ready_plan.size() > 0) begin
        if (plan_mark.size() > 0 && plan_used == plan_mark[0]) begin
          $display("edge %0d: res_ready %s (result %0d)", edge_count, plan_label[0], results_taken);
          void'(plan_mark.pop_front());
          void'(plan_label.pop_front());
        end
        res_ready = ready_plan.pop_front();
        plan_used++;
      end
    end else begin
      if (sink_backpressure && edge_count == frame_stall_edge) begin
        sink_hold = FRAME_STALL_CYCLES;
        $display("edge %0d: res_ready low for %0d cycles at a frame's end", edge_count, sink_hold);
      end
      if (sink_hold == 0 && sink_backpressure && sink_stretch == 0 && frame_total[phase] > 0
          && results_taken >= frame_first_point[phase][frame_total[phase] - 1] + STRIP_COLUMNS * 8) begin
        sink_hold = LONG_STALL_CYCLES;
        sink_stretch++;
        $display("edge %0d: res_ready low for %0d cycles", edge_count, sink_hold);
      end
      if (sink_hold == 0 && sink_stalls) begin
        threshold = (sink_stretch + 1) * expect_total[phase] / 4;
        if (sink_stretch < 2 && results_taken >= threshold) begin
          sink_hold = $urandom_range(600, 200);
          sink_stretch++;
          $display("edge %0d: res_ready low for %0d cycles", edge_count, sink_hold);
        end else if ($urandom_range(999, 0) < 80) begin
          sink_hold = $urandom_range(8, 1);
        end
      end
      res_ready = (sink_hold == 0);
      if (sink_hold > 0)
        sink_hold--;
    end
  endtask

  // Lay out the res_ready plan of the directed run, one entry per edge
  task automatic plan_add(input int high, input int low, input int times);
    repeat (times) begin
      repeat (high)
        ready_plan.push_back(1'b1);
      repeat (low)
        ready_plan.push_back(1'b0);
    end
  endtask

  task automatic plan_step(input string label);
    plan_mark.push_back(ready_plan.size());
    plan_label.push_back(label);
  endtask

  task automatic plan_ready_patterns();
    plan_step("every other cycle for 600 cycles");
    plan_add(1, 1, 300);

    plan_step("low for single cycles after 1 to 8 high cycles");
    for (int pass = 0; pass < 10; pass++)
      for (int high = 1; high <= 8; high++)
        plan_add(high, 1, 1);

    plan_step("in short bursts of 1 to 5 cycles");
    for (int pass = 0; pass < 20; pass++) begin
      plan_add(2, 3, 1);
      plan_add(4, 1, 1);
      plan_add(3, 2, 1);
      plan_add(5, 4, 1);
      plan_add(1, 3, 1);
      plan_add(2, 2, 1);
    end

    plan_step("low for 300 cycles, then high for 400");
    plan_add(0, 300, 1);
    plan_add(400, 0, 1);

    plan_step("every other cycle for 300 cycles");
    plan_add(1, 1, 150);

    plan_step("low for 120 cycles, then high to the end");
    plan_add(0, 120, 1);
    plan_add(1, 0, 1);
    $display("res_ready plan: %0d edges, starting %0d edges after the first result", ready_plan.size(), PLAN_DELAY);
  endtask

  function automatic string split_name(input int split);
    case (split)
      PIPELINE_TERM: return "_pipeline";
      BAND_TERM: return "_band";
      PORT_TERM: return "_port";
      ROW_START: return "_row_start";
      ALONG_ROW: return "_along_row";
      STRIP_BOTTOM: return "_strip_bottom";
      ROW_START + BOUND_OFFSET: return "_row_start_bound";
      ALONG_ROW + BOUND_OFFSET: return "_along_row_bound";
      STRIP_BOTTOM + BOUND_OFFSET: return "_strip_bottom_bound";
      default: return "";
    endcase
  endfunction

  // Print the latency split, with a count for every class and a range for each that occurs
  task automatic report_latency_split();
    string prefix;
    string label;
    for (int group = FIRST_FRAME; group <= LATER_FRAMES; group++) begin
      prefix = "latency_later";
      label = "later frames";
      if (group == FIRST_FRAME) begin
        prefix = "latency_first";
        label = "first frame after reset";
      end
      $display("%s: %0d points, %0d to %0d cycles; bound by the pipeline %0d, the band %0d, the port %0d",
               label, split_points[group][ALL_POINTS],
               split_min[group][ALL_POINTS], split_max[group][ALL_POINTS], split_points[group][PIPELINE_TERM],
               split_points[group][BAND_TERM], split_points[group][PORT_TERM]);
      for (int split = ALL_POINTS; split < SPLITS; split++) begin
        if (split < ROW_START + BOUND_OFFSET)
          $display("FIGURE %s%s_points %0d", prefix, split_name(split), split_points[group][split]);
        if (split_points[group][split] > 0) begin
          $display("FIGURE %s%s_min %0d", prefix, split_name(split), split_min[group][split]);
          $display("FIGURE %s%s_max %0d", prefix, split_name(split), split_max[group][split]);
        end
      end
    end
  endtask

  // Report the blanking check, which fails without a later frame to judge
  task automatic report_blanking();
    $display("blanking: %0d later-frame results left at the bound that the input order forces, %0d after it",
             at_bound_count, past_bound_count);
    $display("FIGURE blanking_cycles %0d", blanking);
    $display("FIGURE latency_later_at_bound_points %0d", at_bound_count);
    if (at_bound_count + past_bound_count == 0)
      fail("blanking: the case has no result after its first frame, so the bound was never checked");
    if (past_bound_count > 0)
      fail($sformatf("blanking: %0d of %0d later-frame results left after the bound that the input order forces",
                     past_bound_count, at_bound_count + past_bound_count));
  endtask

  // Measure the workload figures
  task automatic report_workload();
    int frame;
    int first;
    int last;
    int cycles;
    int points_per_kcycle;
    $display("FIGURE latency_min %0d", latency_min);
    $display("FIGURE latency_max %0d", latency_max);
    if (latency_max > LATENCY_TARGET || latency_min != latency_max)
      $display("note: latency %0d to %0d cycles is not the constant %0d of the requirements, which no design can meet at full rate",
               latency_min, latency_max, LATENCY_TARGET);
    report_latency_split();
    if (expect_total[0] > 0 && prev_total[0] > 0)
      $display("FIGURE band_fill_cycles %0d", result_edge[0][0] - prev_edge[0][0]);

    // Take the window from row 2 of strip 0 to row 5 of strip 1 of a frame past the first band fill
    frame = -1;
    for (int f = 2; f >= 0; f--)
      if (frame < 0 && f < frame_total[0] && frame_strips[0][f] >= 2)
        frame = f;
    if (frame < 0) begin
      fail("workload: no frame of two or more strips for the throughput window");
      return;
    end
    first = frame_first_point[0][frame] + 2 * STRIP_COLUMNS;
    last = frame_first_point[0][frame] + (frame_rows[0][frame] + 6) * STRIP_COLUMNS - 1;
    if (last >= results_taken || last >= expect_total[0]) begin
      fail("workload: the throughput window lies past the last result");
      return;
    end
    cycles = result_edge[0][last] - result_edge[0][first];
    points_per_kcycle = (last - first + 1) * 1000 / cycles;
    $display("throughput window: frame %0d, strip 0 row 2 to strip 1 row 5, results %0d to %0d, edges %0d to %0d",
             frame, first, last, result_edge[0][first], result_edge[0][last]);
    $display("FIGURE points_per_kcycle %0d", points_per_kcycle);
    if (points_per_kcycle < THROUGHPUT_GOAL)
      fail($sformatf("workload: %0d points per 1000 cycles, below %0d", points_per_kcycle, THROUGHPUT_GOAL));
  endtask

  // Report the bank figures and the monitor's own state
  task automatic report_banks();
    int named;
    named = 0;
    for (int b = 0; b < rhe_bank_monitor::BANK_LIMIT; b++)
      if (rhe_bank_monitor::bank_path[b] != "")
        named++;
    $display("bank monitor: %0d bank instances, %0d with an index, %0d without", rhe_bank_monitor::instances, named,
             rhe_bank_monitor::unnamed);
    if (named != bank_count || rhe_bank_monitor::instances != bank_count)
      bank_fail($sformatf("the monitor sees %0d bank instances and %0d indices, the level has %0d banks",
                          rhe_bank_monitor::instances, named, bank_count));
    for (int b = 0; b < bank_count; b++)
      if (rhe_bank_monitor::bank_path[b] == "")
        bank_fail($sformatf("no instance has bank index %0d", b));
    $display("served words: %0d real reads checked, %0d skipped reads checked on the edge of their point's real reads, %0d of points without one (%0d of them at the issue edge that the schedule gives, the others at every edge between the points around them), %0d left unjudged by a reset",
             real_checked, skipped_exact, skipped_bounded, skipped_scheduled, skipped_unjudged);
    $display("points whose reads fall on the issue edge that the schedule gives: %0d", reads_on_schedule);
    $display("bank outputs checked in the cycle after an issue edge: %0d", served_checked);
    $display("reads of a held word written since its read, by edges from the write to the read (0, 1, 2, 3 or more): real %0d %0d %0d %0d, skipped %0d %0d %0d %0d",
             near_write_real[0], near_write_real[1], near_write_real[2], near_write_real[3],
             near_write_skip[0], near_write_skip[1], near_write_skip[2], near_write_skip[3]);
    $display("writes to a word one address bit from the held word, bits 0 to 6: %0d %0d %0d %0d %0d %0d %0d",
             neighbour_writes[0], neighbour_writes[1], neighbour_writes[2], neighbour_writes[3],
             neighbour_writes[4], neighbour_writes[5], neighbour_writes[6]);
    $display("real reads one address bit from a word still held, bits 0 to 6: %0d %0d %0d %0d %0d %0d %0d",
             held_step_reads[0], held_step_reads[1], held_step_reads[2], held_step_reads[3],
             held_step_reads[4], held_step_reads[5], held_step_reads[6]);
    $display("writes of a held word by edges after its last read or skip (0, 1, 2, 3): %0d %0d %0d %0d",
             write_behind[0], write_behind[1], write_behind[2], write_behind[3]);
    $display("FIGURE write_near_read_0 %0d", near_write_real[0] + near_write_skip[0]);
    $display("FIGURE write_near_read_1 %0d", near_write_real[1] + near_write_skip[1]);
    $display("FIGURE write_near_read_2 %0d", near_write_real[2] + near_write_skip[2]);
    $display("FIGURE band_write_latency_min %0d", write_latency_min);
    $display("FIGURE band_write_latency_max %0d", write_latency_max);
    if (read_to_result_max >= 0) begin
      $display("FIGURE read_to_result_min %0d", read_to_result_min);
      $display("FIGURE read_to_result_max %0d", read_to_result_max);
    end
    if (shift_window || scan_test)
      $display("FIGURE scan_shift_reads %0d", shift_reads);
    if (startup_events > 0)
      $display("bank edges before the first reset's c + 4: %0d", startup_events);
    if (real_checked == 0)
      bank_fail("no bank read was seen");

    // Hold each directed case to the condition that it is made for
    $display("first reads after a reset of the word held before it: %0d", repeated_after_reset);
    if ((test_name == "reset_repeat" || test_name == "scan_shift") && repeated_after_reset == 0)
      bank_fail("no bank read the word that it held before the reset as its first read after it");
    if (test_name == "slot_bits" && (held_step_reads[5] == 0 || held_step_reads[6] == 0))
      bank_fail("no bank read a word one address bit 5 or 6 from a word it still held");
    if (test_name == "slot_rewrite" && near_write_real[1] + near_write_real[2] + near_write_real[3] == 0)
      bank_fail("no bank read a held word that was written since its read");
    if (test_name == "write_behind_read" && write_behind[0] + write_behind[1] + write_behind[2] == 0)
      bank_fail("no held word was written within two edges behind its last read or skip");
    if (near_write_min != NEVER)
      $display("FIGURE write_to_read_min %0d", near_write_min);
    if (test_name == "write_before_read" && (near_write_min == NEVER || near_write_min > 4 - write_latency_max))
      bank_fail($sformatf("the closest write of a held word ahead of its read is %0d edges, the band residency allows %0d",
                          near_write_min, 4 - write_latency_max));
  endtask

  // Turn the bank monitor on before the first clock edge
  initial
    rhe_bank_monitor::enabled = 1'b1;

  initial begin : main
    int drive_delay_ps;
    int low_ps;
    real period_ns;
    string early;
    process self_process;

    // Read the run options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "lowpower/cases";
    if (!$value$plusargs("release_cases=%s", release_cases))
      release_cases = "build/lp/src/tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ps = period_ps - period_ps / 2;
    drive_delay_ps = period_ps / 8;
    self_process = process::self();
    self_process.srandom(seed);

    if (!$value$plusargs("bank_trace=%d", trace_left))
      trace_left = 0;
    if (!$value$plusargs("reset_edges=%d", reset_edges))
      reset_edges = RESET_EDGES;
    if (reset_edges < RESET_EDGES_MIN)
      abort_run($sformatf("+reset_edges=%0d is below the specification's minimum pulse of %0d edges",
                          reset_edges, RESET_EDGES_MIN));
    if (!$value$plusargs("drop_result=%d", drop_result))
      drop_result = -1;
    if (!$value$plusargs("repeat_result=%d", repeat_result))
      repeat_result = -1;
    if (!$value$plusargs("blanking=%d", blanking))
      blanking = -1;
    else if (blanking < 0)
      abort_run($sformatf("+blanking=%0d must not be negative", blanking));

    // Choose the sources that restart early, both when no stream is named
    early_luma = 1'b0;
    early_prev = 1'b0;
    if ($value$plusargs("early_restart=%s", early)) begin
      early_luma = (early == "luma" || early == "both");
      early_prev = (early == "prev" || early == "both");
      if (!early_luma && !early_prev)
        abort_run($sformatf("+early_restart=%s names no stream (luma, prev or both)", early));
    end else if ($test$plusargs("early_restart")) begin
      early_luma = 1'b1;
      early_prev = 1'b1;
    end

    case_name = test_name;
    source_gaps = 1'b0;
    sink_stalls = 1'b0;
    sink_backpressure = 1'b0;
    sink_patterns = 1'b0;
    luma_pauses = 1'b0;
    aim_reset = 1'b0;
    scan_test = 1'b0;
    case (test_name)
      "workload", "frame", "outer_strip": ;
      "reset_repeat", "slot_rewrite", "slot_bits", "held_neighbours", "write_before_read", "write_behind_read": ;
      "scan_shift": begin
        scan_test = 1'b1;
        case_name = "scan_repeat";
      end
      "reset": aim_reset = 1'b1;
      "stalls": begin
        source_gaps = 1'b1;
        sink_stalls = (seed % 2 == 0);
      end
      "backpressure": begin
        sink_backpressure = 1'b1;
        luma_pauses = 1'b1;
      end
      "res_ready": begin
        sink_patterns = 1'b1;
        case_name = "workload";
      end
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    if ($value$plusargs("case=%s", case_name))
      $display("case %s replaces the run's own", case_name);
    $display("test %s: case %s, seed %0d, period %0d ps, source gaps %0d, res_ready stalls %0d, backpressure %0d, res_ready patterns %0d",
             test_name, case_name, seed, period_ps, source_gaps, sink_stalls, sink_backpressure, sink_patterns);
    $display("reset pulse %0d edges", reset_edges);
    if (!$value$plusargs("odd_pause=%d", odd_pause))
      odd_pause = ODD_FRAME_PAUSE;
    if (!$value$plusargs("even_pause=%d", even_pause))
      even_pause = EVEN_FRAME_PAUSE;
    if (odd_pause < 0 || even_pause < 0)
      abort_run($sformatf("+odd_pause=%0d and +even_pause=%0d must not be negative", odd_pause, even_pause));
    if (luma_pauses)
      $display("luma valid low for %0d cycles before the packet of each odd frame, %0d before each even frame",
               odd_pause, even_pause);

    // Take the blanking check only where the schedule is exact and the sources run at full rate
    if (blanking >= 0 && (source_gaps || sink_stalls || sink_backpressure || sink_patterns || luma_pauses))
      abort_run($sformatf("+blanking needs both sources at full rate and res_ready high, which test %s does not give",
                          test_name));
    if (blanking >= 0)
      $display("luma valid low for %0d cycles before the packet of each frame after the first, and every later-frame result must leave at the bound that the input order forces",
               blanking);
    if (aim_reset)
      $display("a mid-traffic reset waits for a result of local column %0d to be the last one loaded into the output register",
               AIM_COLUMN);
    if (early_luma || early_prev)
      $display("sources restart on the assertion (this run must fail)");
    if (drop_result >= 0 || repeat_result >= 0)
      $display("result %0d left out, result %0d recorded twice (this run must fail)", drop_result, repeat_result);
    if (sink_patterns)
      plan_ready_patterns();

    // Clear the latency split
    for (int group = FIRST_FRAME; group <= LATER_FRAMES; group++)
      for (int split = ALL_POINTS; split < SPLITS; split++) begin
        split_points[group][split] = 0;
        split_min[group][split] = NEVER;
        split_max[group][split] = -1;
      end

    load_case();
    check_case_framing();
    if (failure_count > 0)
      finish_run();
    edge_limit = 100000;
    for (int p = 0; p < phase_total; p++)
      edge_limit += 8 * (luma_total[p] + prev_total[p] + expect_total[p]);

    // Start the clock, with its first rising edge after the low half
    fork
      forever begin
        #(low_ps * 1ps) core_clk = 1'b1;
        #((period_ps - low_ps) * 1ps) core_clk = 1'b0;
      end
    join_none

    // Sample before each edge, drive after it
    #((low_ps / 2) * 1ps);
    while (!run_done) begin
      sample_ports();
      @(posedge core_clk);
      edge_count++;
      edge_time = $realtime;
      #(drive_delay_ps * 1ps);
      drive_ports();
      @(negedge core_clk);
    end

    take_bank_events();
    close_bank_phase();
    report_banks();
    $display("FIGURE cycles %0d", last_result_edge);
    if (latency_max >= 0)
      $display("latency %0d to %0d cycles", latency_min, latency_max);
    if (test_name == "workload")
      report_workload();
    if (blanking >= 0)
      report_blanking();

    // Report the drain checks, and fail the directed run without a full buffer
    $display("res_ready drain checks: %0d passed, %0d with all %0d results buffered, %0d failed",
             flush_checks, full_flushes, OUT_DEPTH, flush_failures);
    if (sink_patterns && full_flushes == 0)
      fail($sformatf("res_ready: no long stall left all %0d results in the output buffer", OUT_DEPTH));
    if (sink_patterns && ready_plan.size() > 0)
      fail($sformatf("res_ready: the run ended with %0d edges of its plan unused", ready_plan.size()));
    finish_run();
  end

endmodule
