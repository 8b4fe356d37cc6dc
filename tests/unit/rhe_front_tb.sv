// Unit testbench of the issue schedule and the band and row-buffer rules

module rhe_front_tb;
  import rhe_pkg::*;

  localparam int LUMA_LIMIT = 8192;
  localparam int PREV_LIMIT = 4096;
  localparam int POINT_LIMIT = 4096;
  localparam int EDGE_LIMIT = 100000;
  localparam int NO_INDEX = 'hFFFFF;
  localparam int RESULT_DELAY = 14;
  localparam int NEVER = 32'h3FFF_FFFF;

  logic clk = 1'b0;
  logic rst_sync = 1'b1;

  // Ports of the units
  logic luma_valid = 1'b0;
  logic [31:0] luma_data = '0;
  logic luma_ready;
  logic prev_valid = 1'b0;
  logic [63:0] prev_data = '0;
  logic prev_ready;
  logic mark_done = 1'b0;
  logic credit_return = 1'b0;
  logic frame_start;
  coeff_t frame_set;
  logic pixel_valid;
  logic [31:0] pixel_data;
  logic [4:0] pixel_beat;
  logic pixel_odd;
  logic [2:0] pixel_buffer;
  logic [1:0] luma_strip_id;
  logic [9:0] luma_pixel_row;
  logic [7:0] retire_floor;
  logic [7:0] rows_received;
  logic [4:0] issue_row;
  logic [BANKS-1:0] write_enable;
  logic [BANK_ADDR_BITS-1:0] write_address;
  logic [BANK_DATA_BITS-1:0] write_data;
  logic pop;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address;
  logic select_first;
  logic [5:0] select_column;
  logic [4:0][2:0] select_rows;
  logic window_load;
  logic [BANK_INDEX_BITS-1:0] s0_rotation;
  logic [CANDIDATES-1:0] s0_half;
  logic [CANDIDATES-1:0] s0_cand_valid;
  logic s1_valid;
  logic s1_edge;
  logic s1_warp_saturated;
  logic signed [21:0] s1_rds;
  logic s1_mark;

  rhe_config u_config (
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

  rhe_band u_band (
    .clk           (clk),
    .rst_sync      (rst_sync),
    .prev_valid    (prev_valid),
    .prev_data     (prev_data),
    .prev_ready    (prev_ready),
    .retire_floor  (retire_floor),
    .rows_received (rows_received),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // The warp head is always ready here; its contents are not judged
  rhe_issue u_issue (
    .clk               (clk),
    .rst_sync          (rst_sync),
    .frame_start       (frame_start),
    .frame_rows        (frame_set.rows),
    .frame_strips      (frame_set.strips),
    .frame_offset      (frame_set.band_offset),
    .luma_strip_id     (luma_strip_id),
    .luma_pixel_row    (luma_pixel_row),
    .luma_beat         (pixel_beat),
    .luma_pixel        (pixel_valid),
    .rows_received     (rows_received),
    .retire_floor      (retire_floor),
    .issue_row         (issue_row),
    .head_valid        (1'b1),
    .head              ('0),
    .pop               (pop),
    .bank_read         (bank_read),
    .bank_address      (bank_address),
    .select_first      (select_first),
    .select_column     (select_column),
    .select_rows       (select_rows),
    .window_load       (window_load),
    .s0_rotation       (s0_rotation),
    .s0_half           (s0_half),
    .s0_cand_valid     (s0_cand_valid),
    .s1_valid          (s1_valid),
    .s1_edge           (s1_edge),
    .s1_warp_saturated (s1_warp_saturated),
    .s1_rds            (s1_rds),
    .s1_mark           (s1_mark),
    .credit_return     (credit_return)
  );

  always #1ns clk = ~clk;

  // Vectors
  logic [31:0] counts [3];
  logic [95:0] luma_beats [LUMA_LIMIT];
  logic [95:0] prev_beats [PREV_LIMIT];
  logic [127:0] points [POINT_LIMIT];
  int luma_total;
  int prev_total;
  int point_total;
  int schedule;
  int passed = 0;
  int failed = 0;

  // Edges of every transfer
  int edge_count = 0;
  int luma_edge [LUMA_LIMIT];
  int prev_edge [PREV_LIMIT];
  int row_start_edge [int];
  int grid_start_edge [int];
  int issued = 0;
  int last_issue = -NEVER;
  int result_due [$];
  bit mark_due [$];
  bit s1_due [$];
  bit s1_edge_due [$];
  bit s1_mark_due [$];
  int row_last_issue [int];
  logic [14:0] decided_rows;
  logic [5:0] decided_column;
  logic decided_first;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("FAIL: edge %0d: %s", edge_count, what);
    end
  endtask

  initial begin
    string name;
    if (!$value$plusargs("schedule=%d", schedule))
      schedule = 0;
    name = $sformatf("tests/cases/unit_front/schedule_%0d.hex", schedule);
    $readmemh(name, counts);
    name = $sformatf("tests/cases/unit_front/schedule_luma_%0d.hex", schedule);
    $readmemh(name, luma_beats);
    name = $sformatf("tests/cases/unit_front/schedule_prev_%0d.hex", schedule);
    $readmemh(name, prev_beats);
    name = $sformatf("tests/cases/unit_front/schedule_points_%0d.hex", schedule);
    $readmemh(name, points);
    luma_total = int'(counts[0]);
    prev_total = int'(counts[1]);
    point_total = int'(counts[2]);
    $display("schedule %0d: %0d luma beats, %0d prev beats, %0d points", schedule, luma_total,
             prev_total, point_total);
    repeat (4) @(posedge clk);
    rst_sync <= 1'b0;
  end

  // Offer the luma beats, each after its gap
  int luma_sent = 0;
  int luma_wait = -1;

  always @(posedge clk) begin
    if (!rst_sync) begin
      if (luma_valid && luma_ready) begin
        luma_edge[luma_sent] = edge_count + 1;
        if (luma_beats[luma_sent][63:32] != 0)
          grid_start_edge[int'(luma_beats[luma_sent][63:32]) - 1] = edge_count + 1;
        luma_sent++;
        luma_valid <= 1'b0;
        luma_wait = -1;
      end
      if (!(luma_valid && !luma_ready) && luma_sent < luma_total) begin
        if (luma_wait < 0)
          luma_wait = int'(luma_beats[luma_sent][95:64]);
        if (luma_wait == 0) begin
          luma_valid <= 1'b1;
          luma_data <= luma_beats[luma_sent][31:0];
        end else begin
          luma_wait--;
        end
      end
    end
  end

  // Offer the band beats, each after its gap
  int prev_sent = 0;
  int prev_wait = -1;

  always @(posedge clk) begin
    if (!rst_sync) begin
      if (prev_valid && prev_ready) begin
        prev_edge[prev_sent] = edge_count + 1;
        if (prev_sent % BAND_ROW_WORDS == 0)
          row_start_edge[prev_sent / BAND_ROW_WORDS] = edge_count + 1;
        prev_sent++;
        prev_valid <= 1'b0;
        prev_wait = -1;
      end
      if (!(prev_valid && !prev_ready) && prev_sent < prev_total) begin
        if (prev_wait < 0)
          prev_wait = int'(prev_beats[prev_sent][95:64]);
        if (prev_wait == 0) begin
          prev_valid <= 1'b1;
          prev_data <= prev_beats[prev_sent][63:0];
        end else begin
          prev_wait--;
        end
      end
    end
  end

  // Check each issue against the schedule and the point's window controls
  always @(posedge clk) begin
    int coming;
    coming = edge_count + 1;

    // results and marks come back as the back end would send them
    credit_return <= (result_due.size() > 0) && (result_due[0] == coming);
    mark_done <= (result_due.size() > 0) && (result_due[0] == coming) && mark_due[0];
    if (result_due.size() > 0 && result_due[0] == coming) begin
      void'(result_due.pop_front());
      void'(mark_due.pop_front());
    end

    // stage 1 of the point issued two edges before
    if (s1_due.size() == 2) begin
      if (s1_due[0]) begin
        check(s1_valid, "stage 1 valid");
        check(s1_edge == s1_edge_due[0], "stage 1 edge flag");
        check(s1_mark == s1_mark_due[0], "stage 1 mark");
      end else begin
        check(!s1_valid && !s1_mark, "stage 1 idle");
      end
      void'(s1_due.pop_front());
      void'(s1_edge_due.pop_front());
      void'(s1_mark_due.pop_front());
    end

    if (pop && !rst_sync) begin
      logic [127:0] point;
      int census_index;
      int band_index;
      int census_edge;
      int band_edge;
      int expected;
      point = points[issued];
      census_index = int'(point[19:0]);
      band_index = int'(point[39:20]);
      check(issued < point_total, "an issue beyond the last point");
      check(census_index < luma_sent, $sformatf("point %0d issued before its census beat %0d", issued, census_index));
      census_edge = luma_edge[census_index];
      band_edge = (band_index == NO_INDEX) ? -NEVER : prev_edge[band_index];
      if (band_index != NO_INDEX)
        check(band_index < prev_sent, $sformatf("point %0d issued before its band beat %0d", issued, band_index));
      expected = census_edge + 2;
      if (band_edge + 4 > expected)
        expected = band_edge + 4;
      if (last_issue + 1 > expected)
        expected = last_issue + 1;
      check(coming == expected, $sformatf("point %0d issued at edge %0d, schedule %0d (C %0d, B %0d, previous %0d)",
                                         issued, coming, expected, census_edge, band_edge, last_issue));
      check(decided_rows == point[54:40], $sformatf("point %0d window rows %h, expected %h", issued,
                                                    decided_rows, point[54:40]));
      check(decided_column == point[60:55], $sformatf("point %0d window column %0d", issued, decided_column));
      check(decided_first == point[61], "window load of a row's first point");
      check(bank_read == '0, "bank reads follow the warp head");

      // no band row of the window may have been replaced before this read
      for (int row = int'(point[79:64]); row <= int'(point[95:80]); row++) begin
        if (row_start_edge.exists(row + 5 * BANKS))
          check(row_start_edge[row + 5 * BANKS] + 1 >= coming,
                $sformatf("point %0d reads band row %0d, replaced from edge %0d", issued, row,
                          row_start_edge[row + 5 * BANKS] + 1));
      end

      // note the last reader of each grid row
      for (int row = int'(point[111:96]); row <= int'(point[127:112]); row++)
        row_last_issue[row] = coming;

      result_due.push_back(coming + RESULT_DELAY);
      mark_due.push_back(point[63]);
      s1_due.push_back(1'b1);
      s1_edge_due.push_back(point[62]);
      s1_mark_due.push_back(point[63]);
      last_issue = coming;
      issued++;
    end else begin
      s1_due.push_back(1'b0);
      s1_edge_due.push_back(1'b0);
      s1_mark_due.push_back(1'b0);
    end

    // window selects of the point decided at this edge
    decided_rows = select_rows;
    decided_column = select_column;
    decided_first = select_first;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  initial begin
    int edges = 0;
    while (rst_sync)
      @(posedge clk);
    check(luma_total > 0 && prev_total > 0 && point_total > 0, "vectors read");
    while (edges < EDGE_LIMIT && issued < point_total) begin
      @(posedge clk);
      edges++;
    end
    repeat (20) @(posedge clk);
    check(issued == point_total, $sformatf("%0d of %0d points issued", issued, point_total));
    foreach (grid_start_edge[row]) begin
      if (row_last_issue.exists(row - 8))
        check(grid_start_edge[row] >= row_last_issue[row - 8],
              $sformatf("grid row %0d started at edge %0d, row %0d last read at edge %0d", row,
                        grid_start_edge[row], row - 8, row_last_issue[row - 8]));
    end
    $display("%0d points issued, %0d luma and %0d prev beats taken", issued, luma_sent, prev_sent);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
