// Unit testbench of the packet parser and luma flow control

module rhe_config_tb;
  import rhe_pkg::*;

  localparam int BEAT_LIMIT = 8192;
  localparam int FRAME_LIMIT = 64;
  localparam int EDGE_LIMIT = 200000;

  logic clk = 1'b0;
  logic rst_sync = 1'b1;
  logic luma_valid = 1'b0;
  logic [31:0] luma_data = '0;
  logic luma_ready;
  logic mark_done = 1'b0;
  logic [4:0] issue_row = '0;
  logic frame_start;
  coeff_t frame_set;
  logic pixel_valid;
  logic [31:0] pixel_data;
  logic [4:0] pixel_beat;
  logic pixel_odd;
  logic [2:0] pixel_buffer;
  logic [1:0] luma_strip_id;
  logic [9:0] luma_pixel_row;

  rhe_config dut (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .test_enable    (1'b0),
    .luma_valid     (luma_valid),
    .luma_data      (luma_data),
    .luma_ready     (luma_ready),
    .mark_done      (mark_done),
    .issue_row      (issue_row),
    .frame_start    (frame_start),
    .frame_set      (frame_set),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .pixel_beat     (pixel_beat),
    .pixel_odd      (pixel_odd),
    .pixel_buffer   (pixel_buffer),
    .luma_strip_id  (luma_strip_id),
    .luma_pixel_row (luma_pixel_row)
  );

  always #1ns clk = ~clk;

  logic [31:0] beats [BEAT_LIMIT + 1];
  logic [$bits(coeff_t)-1:0] frames [FRAME_LIMIT + 1];
  int beat_total;
  int frame_total;
  int stream;
  int seed;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("FAIL: %s", what);
    end
  endtask

  // Bookkeeping of the bench
  int sent = 0;
  int frames_seen = 0;
  int frame_pixels = 0;
  int frame_beats = 0;
  int strip_rows = 0;
  int grid_rows = 0;
  int pixel_row = 0;
  int mark_countdown = -1;
  bit mark_owed = 1'b0;
  bit after_frame = 1'b0;
  bit frame_open = 1'b0;
  bit start_owed = 1'b0;
  int early_starts = 0;
  int lag_step = 0;
  int beats_in_hold = 0;
  bit lagging;
  logic [31:0] taken_word;

  // Read the stream and the model's frame sets, then release reset
  initial begin
    string name;
    if (!$value$plusargs("stream=%d", stream))
      stream = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    lagging = stream[0];
    void'($urandom(seed));
    name = $sformatf("tests/cases/unit_front/luma_%0d.hex", stream);
    $readmemh(name, beats);
    name = $sformatf("tests/cases/unit_front/frames_%0d.hex", stream);
    $readmemh(name, frames);
    beat_total = int'(beats[0]);
    frame_total = int'(frames[0]);
    $display("stream %0d: %0d beats, %0d frames, issue %s", stream, beat_total, frame_total,
             lagging ? "lagging" : "keeping up");
    repeat (4) @(posedge clk);
    rst_sync <= 1'b0;
  end

  // Offer the beats with random gaps, holding each until it is taken
  always @(posedge clk) begin
    if (!rst_sync) begin
      if (luma_valid && luma_ready) begin
        sent++;
        taken_word <= luma_data;
      end
      if (!luma_valid || luma_ready) begin
        if (sent < beat_total && $urandom_range(99) < 80) begin
          luma_valid <= 1'b1;
          luma_data <= beats[sent + 1];
        end else begin
          luma_valid <= 1'b0;
        end
      end
    end
  end

  // Check frame sets, pixel beats and the hold after each frame
  always @(posedge clk) begin
    mark_done <= 1'b0;

    // frame set against the model, and the frame's mark some time later
    if (frame_start) begin
      check(frames_seen < frame_total, "a START that the model does not take");
      if (frames_seen < frame_total)
        check(frame_set == frames[frames_seen + 1],
              $sformatf("frame %0d set %h, model %h", frames_seen, frame_set, frames[frames_seen + 1]));
      check(!mark_owed, "a START before the previous frame's mark came back");
      strip_rows = 2 * int'(frame_set.rows);
      frame_beats = int'(frame_set.strips) * strip_rows * 20;
      if (start_owed) begin
        start_owed = 1'b0;
        early_starts++;
      end else begin
        check(!frame_open, "a frame start inside a frame");
        frame_pixels = 0;
        pixel_row = 0;
      end
      frame_open = 1'b1;
      frames_seen++;
      mark_owed = 1'b1;
      mark_countdown = $urandom_range(int'(frame_set.rows) * 60, 20);
    end
    if (mark_countdown == 0) begin
      mark_done <= 1'b1;
      mark_owed = 1'b0;
    end
    if (mark_countdown >= 0)
      mark_countdown--;

    // the start follows the packet's last beat, so the frame's first pixel can be one edge ahead of it
    if (start_owed && !frame_start) begin
      check(1'b0, "a frame's first pixel beat more than one edge before its start");
      start_owed = 1'b0;
    end

    // no beat may be taken after a frame's last pixel until its mark is back
    if (after_frame && mark_owed && luma_valid && luma_ready)
      beats_in_hold++;
    if (after_frame && !mark_owed)
      after_frame = 1'b0;

    // pixel beat, its position and its row buffer
    if (pixel_valid) begin
      if (!frame_open) begin
        check(frames_seen < frame_total, "a pixel beat outside every frame");
        start_owed = 1'b1;
        frame_open = 1'b1;
        frame_pixels = 0;
        frame_beats = 1 << 30;
        pixel_row = 0;
        strip_rows = 16;
      end
      check(pixel_data == taken_word, "pixel data");
      check(pixel_beat == 5'(frame_pixels % 20),
            $sformatf("pixel beat %0d, expected %0d", pixel_beat, frame_pixels % 20));
      check(pixel_odd == pixel_row[0], "pixel row parity");
      check(pixel_buffer == 3'(grid_rows), "row buffer of the grid row");
      check(luma_pixel_row == 10'(pixel_row), "pixel row");
      if (pixel_beat == 5'd0 && !pixel_odd) begin
        int lead;
        int local_row;
        int limit;
        lead = int'($signed(5'(grid_rows - int'(issue_row))));
        local_row = pixel_row / 2;
        limit = (local_row == 6) ? 6 : (local_row == 7) ? 7 : 5;
        check(lead <= limit, $sformatf("grid row %0d (row %0d of its strip) started %0d rows ahead of issue row %0d",
                                      grid_rows, local_row, lead, issue_row));
      end
      frame_pixels++;
      if (frame_pixels % 20 == 0) begin
        if (pixel_row[0])
          grid_rows++;
        pixel_row = (pixel_row + 1) % strip_rows;
      end
      if (frame_pixels == frame_beats) begin
        frame_open = 1'b0;
        after_frame = 1'b1;
        if (mark_owed && luma_valid && luma_ready)
          beats_in_hold++;
      end
    end
  end

  // Let the issue row keep up with the grid rows or lag behind them
  always @(posedge clk) begin
    if (lagging) begin
      lag_step++;
      if (lag_step == 97) begin
        lag_step = 0;
        if (int'(issue_row) != grid_rows % 32)
          issue_row <= issue_row + 5'd1;
      end
    end else begin
      issue_row <= 5'(grid_rows);
    end
  end

  // Finish when every beat is taken, or at the edge limit
  initial begin
    int edges = 0;
    while (rst_sync)
      @(posedge clk);
    check(beat_total > 0, "vectors read");
    while (edges < EDGE_LIMIT && !(sent >= beat_total && !luma_valid && mark_countdown < 0)) begin
      @(posedge clk);
      edges++;
      if (edges % 20000 == 0)
        $display("edge %0d: %0d of %0d beats taken, %0d frames", edges, sent, beat_total, frames_seen);
    end
    repeat (20) @(posedge clk);
    check(sent == beat_total, $sformatf("%0d of %0d beats taken", sent, beat_total));
    check(frames_seen == frame_total, $sformatf("%0d of %0d frames started", frames_seen, frame_total));
    check(beats_in_hold == 0, $sformatf("%0d beats taken before a frame's mark came back", beats_in_hold));
    $display("%0d of %0d frames had their first pixel beat one edge before their start", early_starts, frames_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
