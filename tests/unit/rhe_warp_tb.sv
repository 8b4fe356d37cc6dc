// Warp unit testbench

`timescale 1ns/1ps

module rhe_warp_tb;
  import rhe_pkg::*;

  localparam int ENTRY_BITS = $bits(warp_entry_t);
  localparam int COEFF_BITS = $bits(coeff_t);
  localparam int RECORD_BITS = 32 + 4 + ENTRY_BITS;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_RECORDS = 1 << 17;
  localparam int LATENCY_LIMIT = 100;
  localparam int CLOSE_LIMIT = 31;
  localparam int LATE_POINTS = 40;
  localparam int WATCHDOG_CYCLES = 4000000;
  localparam int CONTROL_ABORT = 1;

  logic clk = 1'b0;
  logic rst_sync = 1'b1;
  logic scan_en = 1'b0;
  logic frame_start = 1'b0;
  coeff_t frame_set = '0;
  logic pop;
  logic want_pop = 1'b0;
  logic head_valid;
  warp_entry_t head;

  rhe_warp dut (
    .clk(clk),
    .rst_sync(rst_sync),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_set(frame_set),
    .pop(pop),
    .head_valid(head_valid),
    .head(head)
  );

  assign pop = head_valid && want_pop;

  always #0.5 clk = !clk;

  // Vectors
  logic [COEFF_BITS-1:0] frame_words [1 + 3 * MAX_FRAMES];
  logic [RECORD_BITS-1:0] records [1 + MAX_RECORDS];
  int frame_count;
  int record_count;
  int frame_points [MAX_FRAMES];
  int frame_first [MAX_FRAMES];
  int frame_control [MAX_FRAMES];
  int frame_abort_after [MAX_FRAMES];
  longint frame_started_at [MAX_FRAMES];
  bit frame_from_idle [MAX_FRAMES];
  bit frame_seen [MAX_FRAMES];

  // Scoreboard
  longint cycle = 0;
  int started = 0;
  int pop_frame = 0;
  int pop_point = 0;
  int record_index = 1;
  int passed = 0;
  int failed = 0;
  int compared_in_frame = 0;
  int failed_in_frame = 0;
  int worst_latency = 0;
  int stall_cycles = 0;
  int bubble_checks = 0;
  int overlapped_starts = 0;
  int late_starts = 0;
  logic popped_last = 1'b0;

  // Stimulus state
  int phase_left = 0;
  int pop_percent = 100;
  int start_wait = 0;
  int start_mode = 0;
  int late_points = 0;
  bit late_armed = 1'b0;
  int reset_left = 3;
  int reset_edges = 0;
  int tail_cycles = 0;
  bit finished = 1'b0;

  function automatic logic [ENTRY_BITS-1:0] compare_mask(logic [ENTRY_BITS-1:0] value, logic warp_valid);
    warp_entry_t expected;
    warp_entry_t mask;
    expected = value;
    mask = '0;
    mask.cand_valid = '1;
    mask.bank_read = '1;
    mask.warp_saturated = 1'b1;
    if (warp_valid) begin
      mask.rds = '1;
    end
    if (expected.cand_valid != '0) begin
      mask.rotation = '1;
    end
    mask.half = expected.cand_valid;
    for (int b = 0; b < BANKS; b++) begin
      if (expected.bank_read[b]) begin
        mask.bank_addr[b] = '1;
      end
    end
    return mask;
  endfunction

  function automatic void report_entry(string what, warp_entry_t got, warp_entry_t want);
    $display("  %s: frame %0d point %0d at cycle %0d", what, pop_frame, pop_point, cycle);
    $display("    got  read %b rotation %0d valid %b half %b rds %0d saturated %b",
             got.bank_read, got.rotation, got.cand_valid, got.half, got.rds, got.warp_saturated);
    $display("    want read %b rotation %0d valid %b half %b rds %0d saturated %b",
             want.bank_read, want.rotation, want.cand_valid, want.half, want.rds, want.warp_saturated);
    for (int b = 0; b < BANKS; b++) begin
      if (got.bank_addr[b] != want.bank_addr[b]) begin
        $display("    bank %0d address got %0d want %0d", b, got.bank_addr[b], want.bank_addr[b]);
      end
    end
  endfunction

  function automatic void check_fail(string what);
    failed++;
    failed_in_frame++;
    if (failed <= 20) begin
      $display("FAIL %s: frame %0d point %0d at cycle %0d", what, pop_frame, pop_point, cycle);
    end
  endfunction

  // Read the vectors
  initial begin
    string prefix;
    int unsigned seed;
    if (!$value$plusargs("vectors=%s", prefix)) begin
      prefix = "tests/cases/unit_warp/h3";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({prefix, "_frames.hex"}, frame_words);
    $readmemh({prefix, "_entries.hex"}, records);
    frame_count = int'(frame_words[0]);
    record_count = int'(records[0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES || record_count < 1 || record_count > MAX_RECORDS) begin
      $display("FAIL vectors %s unreadable: %0d frames, %0d entries", prefix, frame_count, record_count);
      $display("0 passed, 1 failed");
      $finish;
    end
    for (int f = 0; f < frame_count; f++) begin
      frame_points[f] = int'(frame_words[2 + 3 * f]);
      frame_control[f] = int'(frame_words[3 + 3 * f]) & 8'hff;
      frame_abort_after[f] = int'(frame_words[3 + 3 * f]) >> 8;
      frame_first[f] = (f == 0) ? 0 : frame_first[f-1] + frame_points[f-1];
      frame_started_at[f] = -1;
      frame_from_idle[f] = 1'b0;
      frame_seen[f] = 1'b0;
    end
    $display("warp unit test: %s, H=%0d, %0d frames, %0d entries", prefix, SEARCH_HALF_RANGE, frame_count, record_count);
  end

  // One cycle of checks and stimulus, on the values of the cycle that ends at this edge
  always @(posedge clk) begin
    cycle++;
    frame_start <= 1'b0;

    if (cycle > WATCHDOG_CYCLES) begin
      check_fail("watchdog");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Head low from the second edge of reset on
    if (reset_edges >= 2 && head_valid) begin
      check_fail("head valid during reset");
    end
    reset_edges = rst_sync ? reset_edges + 1 : 0;

    // Reset at the start and after an aborted frame
    if (reset_left > 0) begin
      reset_left--;
      rst_sync <= reset_left > 0;
      want_pop <= 1'b0;
      popped_last = 1'b0;
      start_wait = 2 + int'($urandom_range(0, 6));
    end else if (!finished) begin
      logic [RECORD_BITS-1:0] record;
      warp_entry_t expected;
      logic [ENTRY_BITS-1:0] mask;
      int index;

      // Head against the frames that have started
      if (head_valid && pop_frame >= started) begin
        check_fail("head valid with no point due");
      end
      if (!head_valid && pop_frame < started) begin
        if (pop_point > 0 && popped_last) begin
          check_fail("bubble inside a frame");
        end
        if (pop_point == 0 && popped_last && cycle - 1 - frame_started_at[pop_frame] >= CLOSE_LIMIT) begin
          check_fail("bubble between frames");
        end
        if (pop_point == 0 && cycle - 1 - frame_started_at[pop_frame] >= LATENCY_LIMIT) begin
          check_fail("first point later than the latency limit");
        end
      end

      // Latency of a frame started with no earlier point waiting
      if (head_valid && pop_point == 0 && pop_frame < started && !frame_seen[pop_frame]) begin
        frame_seen[pop_frame] = 1'b1;
        if (frame_from_idle[pop_frame] && int'(cycle - 1 - frame_started_at[pop_frame]) > worst_latency) begin
          worst_latency = int'(cycle - 1 - frame_started_at[pop_frame]);
        end
      end
      if (popped_last && head_valid) begin
        bubble_checks++;
      end
      if (head_valid && !pop) begin
        stall_cycles++;
      end

      // Compare a popped entry
      if (pop && pop_frame < started) begin
        index = frame_first[pop_frame] + pop_point;
        while (record_index <= record_count && int'(records[record_index][RECORD_BITS-1 -: 32]) < index) begin
          check_fail("entry skipped");
          record_index++;
        end
        record = records[record_index];
        if (record_index <= record_count && int'(record[RECORD_BITS-1 -: 32]) == index) begin
          expected = record[ENTRY_BITS-1:0];
          mask = compare_mask(record[ENTRY_BITS-1:0], record[ENTRY_BITS]);
          if (((head ^ expected) & mask) == '0) begin
            passed++;
          end else begin
            check_fail("entry mismatch");
            if (failed <= 20) begin
              report_entry("mismatch", head, expected);
            end
          end
          compared_in_frame++;
          record_index++;
        end
        pop_point++;
      end
      popped_last = pop;

      // Abort a frame by reset in mid-traffic
      if (pop_frame < started && (frame_control[pop_frame] & CONTROL_ABORT) != 0
          && pop_point == frame_abort_after[pop_frame]) begin
        $display("frame %0d: reset after %0d points, %0d compared, %0d failed", pop_frame, pop_point,
                 compared_in_frame, failed_in_frame);
        pop_frame++;
        pop_point = 0;
        compared_in_frame = 0;
        failed_in_frame = 0;
        reset_left = 2 + int'($urandom_range(0, 3));
        rst_sync <= 1'b1;
        want_pop <= 1'b0;
      end else begin
        // Frame done
        if (pop_frame < started && pop_point == frame_points[pop_frame]) begin
          $display("frame %0d: %0d points, %0d compared, %0d failed", pop_frame, pop_point,
                   compared_in_frame, failed_in_frame);
          pop_frame++;
          pop_point = 0;
          compared_in_frame = 0;
          failed_in_frame = 0;
        end

        // Start the next frame once the previous one has shown its first point
        if (started < frame_count) begin
          if (start_wait > 0) begin
            start_wait--;
          end else if (started == 0 || pop_frame > started - 1
                       || (pop_frame == started - 1 && pop_point > 0 && start_mode == 0)
                       || (pop_frame == started - 1 && frame_points[started-1] - pop_point <= late_points && start_mode == 1)) begin
            if (start_mode == 1 && !late_armed) begin
              // Stop popping near the end of the previous frame, then start the next one
              late_armed = 1'b1;
              start_wait = int'($urandom_range(1, 30));
              phase_left = int'($urandom_range(60, 300));
              pop_percent = 0;
            end else if (started == 0 || (frame_control[started-1] & CONTROL_ABORT) == 0 || pop_frame == started) begin
              late_armed = 1'b0;
              frame_start <= 1'b1;
              frame_set <= frame_words[1 + 3 * started];
              frame_started_at[started] = cycle + 1;
              frame_from_idle[started] = pop_frame == started;
              if (started > 0 && pop_frame == started - 1 && frame_points[started-1] - pop_point > 40) begin
                overlapped_starts++;
              end
              if (started > 0 && pop_frame == started - 1 && frame_points[started-1] - pop_point <= LATE_POINTS) begin
                late_starts++;
              end
              started++;
              start_mode = 0;
              case ($urandom_range(0, 9))
                0, 1: start_wait = int'($urandom_range(0, 4));
                2, 3: start_wait = int'($urandom_range(5, 60));
                4: start_wait = int'($urandom_range(60, 600));
                5, 6, 7: begin
                  start_wait = int'($urandom_range(0, 40));
                  start_mode = 1;
                  late_points = int'($urandom_range(LATE_POINTS / 2, LATE_POINTS));
                end
                default: begin
                  start_wait = int'($urandom_range(0, 40));
                  start_mode = 2;
                end
              endcase
            end
          end
        end

        // Pop at a rate that changes from phase to phase
        if (phase_left == 0) begin
          phase_left = int'($urandom_range(1, 400));
          case ($urandom_range(0, 9))
            0, 1, 2, 3: pop_percent = 100;
            4: pop_percent = 95;
            5: pop_percent = 70;
            6: pop_percent = 30;
            7: pop_percent = 5;
            default: pop_percent = 0;
          endcase
        end
        phase_left--;
        want_pop <= int'($urandom_range(0, 99)) < pop_percent;

        // Finish once every frame is out, and watch the head stay low
        if (pop_frame == frame_count) begin
          finished = 1'b1;
        end
      end
    end else begin
      if (head_valid) begin
        check_fail("head valid after the last frame");
      end
      tail_cycles++;
      if (tail_cycles == 200) begin
        if (record_index <= record_count) begin
          check_fail("entries left unchecked");
        end
        $display("cycles %0d, stalled heads %0d, pops checked for bubbles %0d, worst first-point latency %0d",
                 cycle, stall_cycles, bubble_checks, worst_latency);
        $display("frames started with over 40 points of the previous frame still to pop: %0d, with %0d or fewer: %0d",
                 overlapped_starts, LATE_POINTS, late_starts);
        if (failed == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
  end

endmodule
