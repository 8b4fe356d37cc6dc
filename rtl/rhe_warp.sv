// Warp unit

module rhe_warp
  import rhe_pkg::*;
(
  input  logic clk,
  input  logic rst_sync,
  input  logic scan_en,
  input  logic frame_start,
  input  coeff_t frame_set,
  input  logic pop,
  output logic head_valid,
  output warp_entry_t head
);

  localparam int H = SEARCH_HALF_RANGE;
  localparam int RECIP_STEP = 2;
  localparam int RW_STAGES = (17 + RECIP_STEP - 1) / RECIP_STEP;
  localparam int RD_STAGES = (21 + RECIP_STEP - 1) / RECIP_STEP;
  localparam int SIDE_STAGES = RD_STAGES - 1;
  localparam int COUNT_BITS = $clog2(BAND_ROWS);

  // Stage numbers, from the point generator to the stage before the queue
  localparam int STAGE_POINT = 0;
  localparam int STAGE_RW = 1;
  localparam int STAGE_PRODUCT = STAGE_RW + RW_STAGES;
  localparam int STAGE_POSITION = STAGE_PRODUCT + 1;
  localparam int STAGE_DISTANCE = STAGE_POSITION + 1;
  localparam int STAGE_DIVISOR = STAGE_DISTANCE + 1;
  localparam int STAGE_BAND = STAGE_DIVISOR + 1;
  localparam int STAGE_SIDE = STAGE_BAND + 1;
  localparam int STAGE_GRADIENT = STAGE_BAND + RD_STAGES;
  localparam int STAGE_SLOPE = STAGE_GRADIENT + 1;
  localparam int STAGE_CANDIDATE = STAGE_SLOPE + 1;
  localparam int STAGE_OUT = STAGE_CANDIDATE + 1;
  localparam int STAGES = STAGE_OUT + 1;

  // Step from the previous point: column, row, row 1 of a strip, strip
  localparam logic [1:0] STEP_COLUMN = 2'b00;
  localparam logic [1:0] STEP_ROW = 2'b01;
  localparam logic [1:0] STEP_ROW_ONE = 2'b11;
  localparam logic [1:0] STEP_STRIP = 2'b10;

  // Band column origin and strip pitch in 1/256 column, with the rounding half of rnd(., 8)
  localparam logic signed [18:0] COLUMN_ORIGIN = -19'sd1152;
  localparam logic signed [18:0] STRIP_PITCH = 19'sd10240;

  typedef struct packed {
    logic saturated;
    logic mark;
    logic new_strip;
    logic negative;
    logic signed [16:0] distance;
    logic signed [12:0] column_base;
    logic [8:0] row;
    logic [CANDIDATES-1:0] row_valid;
    logic [BANK_INDEX_BITS-1:0] rotation;
    logic [3:0] slot_offset;
    logic [3:0] wrap_offset;
  } side_t;

  // Reset copy
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_sync;
  end

  // Stage clocks. A stage moves when the queue takes the last stage or a bubble lies at or past it,
  // so the points close up behind a stalled head and no point trails a bubble into the queue.
  logic queue_second;
  logic advance;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] ready;
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;

  assign advance = !queue_second;

  for (genvar k = 0; k < STAGES; k++) begin : stage_gate
    assign ready[k] = advance || !(&stage_valid[STAGES-1:k]);
    assign stage_enable[k] = ready[k] || rst_q;

    rhe_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[k]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  // Point generator

  logic pending;
  logic point_valid;
  logic point_mark;
  logic [1:0] point_step;
  logic [5:0] point_column;
  logic [8:0] point_row;
  logic [3:0] point_strip;
  logic [8:0] point_rows;
  logic [4:0] point_strips;
  logic point_row_end;
  logic point_last_row;
  logic point_last_strip;
  logic point_frame_end;
  logic point_start;
  logic point_continue;
  logic [1:0] point_step_next;
  logic signed [27:0] point_w;
  logic signed [27:0] point_w_origin;
  logic point_inside;

  assign point_row_end = point_column == 6'd39;
  assign point_last_row = point_row + 9'd1 == point_rows;
  assign point_last_strip = {1'b0, point_strip} + 5'd1 == point_strips;
  assign point_frame_end = point_row_end && point_last_row && point_last_strip;
  assign point_start = pending && (!point_valid || point_frame_end);
  assign point_continue = point_valid && !point_frame_end;

  // Hold a frame start until the previous frame is generated
  always_ff @(posedge clk) begin
    if (rst_q) begin
      pending <= 1'b0;
    end else if (frame_start) begin
      pending <= 1'b1;
    end else if (ready[STAGE_POINT] && point_start) begin
      pending <= 1'b0;
    end
  end

  // Choose the step to the next point
  always_comb begin
    if (point_start) begin
      point_step_next = STEP_STRIP;
    end else if (!point_row_end) begin
      point_step_next = STEP_COLUMN;
    end else if (point_last_row) begin
      point_step_next = STEP_STRIP;
    end else if (point_row == 9'd0) begin
      point_step_next = STEP_ROW_ONE;
    end else begin
      point_step_next = STEP_ROW;
    end
  end

  always_ff @(posedge stage_clk[STAGE_POINT]) begin
    if (rst_q) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= point_start || point_continue;
    end
  end

  // Count columns, rows and strips
  always_ff @(posedge stage_clk[STAGE_POINT]) begin
    if (point_start) begin
      point_mark <= 1'b1;
      point_step <= point_step_next;
      point_column <= '0;
      point_row <= '0;
      point_strip <= '0;
      point_rows <= frame_set.rows;
      point_strips <= frame_set.strips;
    end else if (point_continue) begin
      point_mark <= 1'b0;
      point_step <= point_step_next;
      if (!point_row_end) begin
        point_column <= point_column + 6'd1;
      end else if (!point_last_row) begin
        point_column <= '0;
        point_row <= point_row + 9'd1;
      end else begin
        point_column <= '0;
        point_row <= '0;
        point_strip <= point_strip + 4'd1;
      end
    end
  end

  // Denominator plus the rounding half, wraw + 512
  assign point_w_origin = {{2{frame_set.h22[15]}}, frame_set.h22, 10'h200};

  rhe_plane #(.WIDTH(28)) u_plane_w (
    .clk(stage_clk[STAGE_POINT]),
    .advance(point_start || point_continue),
    .start(point_start),
    .new_row(point_step_next[0]),
    .row_one(point_step_next == STEP_ROW_ONE),
    .new_strip(point_step_next == STEP_STRIP),
    .origin(point_w_origin),
    .column_coeff(frame_set.h20),
    .row_coeff(frame_set.h21),
    .value(point_w)
  );

  // Warp valid for wq = wraw rounded in 4096 to 65535
  assign point_inside = point_w[27:26] == 2'b00 && point_w[25:22] != 4'd0;

  // Reciprocal of the denominator

  logic [16:0] rw;

  rhe_recip #(
    .DIVISOR_BITS(16),
    .QUOTIENT_BITS(17),
    .EXPONENT(28),
    .STEP(RECIP_STEP)
  ) u_recip_w (
    .stage_clk(stage_clk[STAGE_RW +: RW_STAGES]),
    .divisor(point_w[25:10]),
    .quotient(rw)
  );

  // Carry the point's control alongside the reciprocal
  for (genvar i = 0; i < RW_STAGES; i++) begin : rw_delay
    logic valid;
    logic mark;
    logic [1:0] step;
    logic in_range;
    logic valid_in;
    logic mark_in;
    logic [1:0] step_in;
    logic in_range_in;

    if (i == 0) begin : first
      assign valid_in = point_valid;
      assign mark_in = point_mark;
      assign step_in = point_step;
      assign in_range_in = point_inside;
    end else begin : next
      assign valid_in = rw_delay[i-1].valid;
      assign mark_in = rw_delay[i-1].mark;
      assign step_in = rw_delay[i-1].step;
      assign in_range_in = rw_delay[i-1].in_range;
    end

    always_ff @(posedge stage_clk[STAGE_RW + i]) begin
      if (rst_q) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_in;
      end
    end

    always_ff @(posedge stage_clk[STAGE_RW + i]) begin
      mark <= mark_in;
      step <= step_in;
      in_range <= in_range_in;
    end
  end

  // Numerators, in step with the reciprocal

  logic uv_advance;
  logic uv_start;
  logic [1:0] uv_step;
  logic signed [26:0] u;
  logic signed [26:0] v;

  assign uv_advance = rw_delay[RW_STAGES-2].valid;
  assign uv_start = rw_delay[RW_STAGES-2].mark;
  assign uv_step = rw_delay[RW_STAGES-2].step;

  rhe_plane #(.WIDTH(27)) u_plane_u (
    .clk(stage_clk[STAGE_PRODUCT - 1]),
    .advance(uv_advance),
    .start(uv_start),
    .new_row(uv_step[0]),
    .row_one(uv_step == STEP_ROW_ONE),
    .new_strip(uv_step == STEP_STRIP),
    .origin(27'(frame_set.h02)),
    .column_coeff(frame_set.h00),
    .row_coeff(frame_set.h01),
    .value(u)
  );

  rhe_plane #(.WIDTH(27)) u_plane_v (
    .clk(stage_clk[STAGE_PRODUCT - 1]),
    .advance(uv_advance),
    .start(uv_start),
    .new_row(uv_step[0]),
    .row_one(uv_step == STEP_ROW_ONE),
    .new_strip(uv_step == STEP_STRIP),
    .origin(27'(frame_set.h12)),
    .column_coeff(frame_set.h10),
    .row_coeff(frame_set.h11),
    .value(v)
  );

  // Warped position, u rw and v rw in two halves of rw

  logic product_valid;
  logic product_mark;
  logic [1:0] product_step;
  logic product_inside;
  logic signed [35:0] product_x_high;
  logic signed [35:0] product_x_low;
  logic signed [35:0] product_y_high;
  logic signed [35:0] product_y_low;

  always_ff @(posedge stage_clk[STAGE_PRODUCT]) begin
    if (rst_q) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= rw_delay[RW_STAGES-1].valid;
    end
  end

  // Multiply, with the rounding half of rnd(., 24) in the low half
  always_ff @(posedge stage_clk[STAGE_PRODUCT]) begin
    product_mark <= rw_delay[RW_STAGES-1].mark;
    product_step <= rw_delay[RW_STAGES-1].step;
    product_inside <= rw_delay[RW_STAGES-1].in_range;
    product_x_high <= u * $signed({1'b0, rw[16:8]});
    product_x_low <= u * $signed({1'b0, rw[7:0]}) + 36'sd8388608;
    product_y_high <= v * $signed({1'b0, rw[16:8]});
    product_y_low <= v * $signed({1'b0, rw[7:0]}) + 36'sd8388608;
  end

  logic position_valid;
  logic position_mark;
  logic [1:0] position_step;
  logic position_inside;
  logic position_saturated;
  logic signed [15:0] position_x;
  logic signed [15:0] position_y;
  logic signed [43:0] x_sum;
  logic signed [43:0] y_sum;
  logic signed [19:0] x_round;
  logic signed [19:0] y_round;
  logic x_over;
  logic y_over;

  assign x_sum = (44'(product_x_high) <<< 8) + 44'(product_x_low);
  assign y_sum = (44'(product_y_high) <<< 8) + 44'(product_y_low);
  assign x_round = x_sum[43:24];
  assign y_round = y_sum[43:24];
  assign x_over = x_round[19:15] != {5{x_round[19]}};
  assign y_over = y_round[19:15] != {5{y_round[19]}};

  always_ff @(posedge stage_clk[STAGE_POSITION]) begin
    if (rst_q) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= product_valid;
    end
  end

  // Add the halves, round and saturate to s16
  always_ff @(posedge stage_clk[STAGE_POSITION]) begin
    position_mark <= product_mark;
    position_step <= product_step;
    position_inside <= product_inside;
    position_saturated <= !product_inside || x_over || y_over;
    if (x_over) begin
      position_x <= {x_round[19], {15{!x_round[19]}}};
    end else begin
      position_x <= x_round[15:0];
    end
    if (y_over) begin
      position_y <= {y_round[19], {15{!y_round[19]}}};
    end else begin
      position_y <= y_round[15:0];
    end
  end

  // Epipole copy and strip column offset for the point in this stage
  logic signed [15:0] position_ex;
  logic signed [15:0] position_ey;
  logic signed [18:0] position_column_offset;

  always_ff @(posedge stage_clk[STAGE_POSITION]) begin
    if (product_valid) begin
      if (product_mark) begin
        position_ex <= frame_set.ex;
        position_ey <= frame_set.ey;
        position_column_offset <= COLUMN_ORIGIN;
      end else if (product_step == STEP_STRIP) begin
        position_column_offset <= position_column_offset + STRIP_PITCH;
      end
    end
  end

  // Distances to the epipole, integer row and column base

  logic distance_valid;
  logic distance_inside;
  logic distance_saturated;
  logic signed [16:0] distance_d;
  logic [15:0] distance_d_neg;
  logic signed [16:0] distance_x;
  logic signed [16:0] distance_x_neg;
  logic signed [12:0] distance_row;
  logic signed [20:0] distance_base;
  logic distance_mark;
  logic distance_new_strip;

  always_ff @(posedge stage_clk[STAGE_DISTANCE]) begin
    if (rst_q) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= position_valid;
    end
  end

  always_ff @(posedge stage_clk[STAGE_DISTANCE]) begin
    distance_inside <= position_inside;
    distance_saturated <= position_saturated;
    distance_d <= position_y - position_ey;
    distance_d_neg <= 16'(position_ey - position_y);
    distance_x <= position_x - position_ex;
    distance_x_neg <= position_ex - position_x;
    distance_row <= 13'((17'(position_y) + 17'sd8) >>> 4);
    distance_base <= (21'(position_x) <<< 4) - 21'(position_column_offset);
    distance_mark <= position_mark;
    distance_new_strip <= position_step == STEP_STRIP;
  end

  // Row geometry, band offset and running row count for the point in this stage
  logic [8:0] distance_rows;
  logic signed [4:0] distance_offset;
  logic signed [10:0] distance_window_row;
  logic [COUNT_BITS-1:0] distance_count;
  logic [COUNT_BITS-1:0] distance_count_base;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] count_base_next;
  logic signed [COUNT_BITS+1:0] count_base_start;

  assign count_next = (distance_count == COUNT_BITS'(BAND_ROWS - 1)) ? '0 : distance_count + 1'b1;
  assign count_base_next = (distance_count_base == COUNT_BITS'(BAND_ROWS - 1)) ? '0 : distance_count_base + 1'b1;
  assign count_base_start = $signed({2'b00, count_next}) + (COUNT_BITS + 2)'(frame_set.band_offset) - (COUNT_BITS + 2)'(H);

  // Running row count of the point's row, from reset on
  always_ff @(posedge stage_clk[STAGE_DISTANCE]) begin
    if (rst_q) begin
      distance_count <= COUNT_BITS'(BAND_ROWS - 1);
    end else if (position_valid && position_step != STEP_COLUMN) begin
      distance_count <= count_next;
    end
  end

  // Count rows and strips, and keep n + s - H, the count of candidate 0 when yi = y + s
  always_ff @(posedge stage_clk[STAGE_DISTANCE]) begin
    if (position_valid) begin
      if (position_mark) begin
        distance_rows <= frame_set.rows;
        distance_offset <= frame_set.band_offset;
        distance_window_row <= 11'(frame_set.band_offset);
        if (count_base_start < 0) begin
          distance_count_base <= COUNT_BITS'(count_base_start + BAND_ROWS);
        end else if (count_base_start >= BAND_ROWS) begin
          distance_count_base <= COUNT_BITS'(count_base_start - BAND_ROWS);
        end else begin
          distance_count_base <= COUNT_BITS'(count_base_start);
        end
      end else if (position_step == STEP_STRIP) begin
        distance_window_row <= 11'(distance_offset);
        distance_count_base <= count_base_next;
      end else if (position_step != STEP_COLUMN) begin
        distance_window_row <= distance_window_row + 11'sd1;
        distance_count_base <= count_base_next;
      end
    end
  end

  // Divisor of the row distance, row offsets to the window and the frame

  logic divisor_valid;
  logic divisor_inside;
  logic divisor_saturated;
  logic divisor_negative;
  logic [15:0] divisor_magnitude;
  logic signed [16:0] divisor_distance;
  logic signed [12:0] divisor_window;
  logic signed [12:0] divisor_below;
  logic signed [12:0] divisor_row;
  logic signed [12:0] divisor_column_base;
  logic divisor_mark;
  logic divisor_new_strip;
  logic [COUNT_BITS-1:0] divisor_count_base;
  logic base_over;

  // Carry the base in sixteenths, since its four low bits are zero. A valid candidate has it within
  // 256 columns of the strip's band at c = 0, whatever c is.
  assign base_over = distance_base[20:16] != {5{distance_base[20]}};

  always_ff @(posedge stage_clk[STAGE_DIVISOR]) begin
    if (rst_q) begin
      divisor_valid <= 1'b0;
    end else begin
      divisor_valid <= distance_valid;
    end
  end

  always_ff @(posedge stage_clk[STAGE_DIVISOR]) begin
    divisor_inside <= distance_inside;
    divisor_saturated <= distance_saturated;
    divisor_negative <= distance_d[16];
    if (distance_d[16]) begin
      divisor_magnitude <= distance_d_neg;
      divisor_distance <= distance_x_neg;
    end else begin
      divisor_magnitude <= {distance_d[15:1], distance_d[0] || distance_d == 17'sd0};
      divisor_distance <= distance_x;
    end
    divisor_window <= 13'(distance_row) - 13'(distance_window_row);
    divisor_below <= $signed({4'b0000, distance_rows}) + 13'(~distance_row);
    divisor_row <= distance_row;
    if (base_over) begin
      divisor_column_base <= {distance_base[20], {12{!distance_base[20]}}};
    end else begin
      divisor_column_base <= distance_base[16:4];
    end
    divisor_mark <= distance_mark;
    divisor_new_strip <= distance_new_strip;
    divisor_count_base <= distance_count_base;
  end

  // Reciprocal of the row distance, with the band work alongside

  logic [20:0] rd;

  rhe_recip #(
    .DIVISOR_BITS(16),
    .QUOTIENT_BITS(21),
    .EXPONENT(20),
    .STEP(RECIP_STEP)
  ) u_recip_d (
    .stage_clk(stage_clk[STAGE_BAND +: RD_STAGES]),
    .divisor(divisor_magnitude),
    .quotient(rd)
  );

  // Candidate rows against the frame and the band window
  logic band_valid;
  logic band_saturated;
  logic band_negative;
  logic signed [16:0] band_distance;
  logic signed [12:0] band_column_base;
  logic [8:0] band_row;
  logic band_mark;
  logic band_new_strip;
  logic [CANDIDATES-1:0] band_row_valid;
  logic [COUNT_BITS-1:0] band_count;
  logic [CANDIDATES-1:0] row_valid;
  logic signed [6:0] window_low;
  logic signed [7:0] count_raw;

  for (genvar c = 0; c < CANDIDATES; c++) begin : row_check
    localparam int K = c - H;

    assign row_valid[c] = divisor_inside
                          && divisor_row >= 13'(-K)
                          && divisor_below >= 13'(K)
                          && divisor_window >= 13'(-WINDOW_HALF - K)
                          && divisor_window <= 13'(WINDOW_HALF - K);
  end

  // Reduce the count of candidate 0 modulo the band rows. Only the low seven bits of the window
  // offset are added, because a valid candidate needs an offset within V + H of zero.
  assign window_low = divisor_window[6:0];
  assign count_raw = 8'($signed({2'b00, divisor_count_base})) + 8'(window_low);

  always_ff @(posedge stage_clk[STAGE_BAND]) begin
    if (rst_q) begin
      band_valid <= 1'b0;
    end else begin
      band_valid <= divisor_valid;
    end
  end

  // A point whose centre row fails these checks has no match, so none of its candidates is read.
  // Every other point has its centre row in 0 to R - 1, which the nine row bits for the column
  // offset hold.
  always_ff @(posedge stage_clk[STAGE_BAND]) begin
    band_saturated <= divisor_saturated;
    band_negative <= divisor_negative;
    band_distance <= divisor_distance;
    band_column_base <= divisor_column_base;
    band_row <= divisor_row[8:0];
    band_mark <= divisor_mark;
    band_new_strip <= divisor_new_strip;
    band_row_valid <= row_valid & {CANDIDATES{row_valid[H]}};
    if (count_raw < 0) begin
      band_count <= COUNT_BITS'(count_raw + 8'(BAND_ROWS));
    end else if (count_raw >= 8'(BAND_ROWS)) begin
      band_count <= COUNT_BITS'(count_raw - 8'(BAND_ROWS));
    end else begin
      band_count <= COUNT_BITS'(count_raw);
    end
  end

  // Bank and slot of candidate 0
  logic [2:0] slot;
  logic [BANK_INDEX_BITS-1:0] rotation;

  always_comb begin
    slot = '0;
    rotation = BANK_INDEX_BITS'(band_count);
    for (int i = 1; i < 5; i++) begin
      if (band_count >= COUNT_BITS'(i * BANKS)) begin
        slot = 3'(i);
        rotation = BANK_INDEX_BITS'(band_count - COUNT_BITS'(i * BANKS));
      end
    end
  end

  side_t side_in;

  // Word offsets of the slot and of the next slot, in eights
  always_comb begin
    side_in.saturated = band_saturated;
    side_in.mark = band_mark;
    side_in.new_strip = band_new_strip;
    side_in.negative = band_negative;
    side_in.distance = band_distance;
    side_in.column_base = band_column_base;
    side_in.row = band_row;
    side_in.row_valid = band_row_valid;
    side_in.rotation = rotation;
    side_in.slot_offset = 4'(3 * slot);
    if (slot == 3'd4) begin
      side_in.wrap_offset = 4'd0;
    end else begin
      side_in.wrap_offset = 4'(3 * slot + 3);
    end
  end

  // Carry the point alongside the reciprocal
  for (genvar i = 0; i < SIDE_STAGES; i++) begin : side_delay
    logic valid;
    side_t entry;
    logic valid_in;
    side_t entry_in;

    if (i == 0) begin : first
      assign valid_in = band_valid;
      assign entry_in = side_in;
    end else begin : next
      assign valid_in = side_delay[i-1].valid;
      assign entry_in = side_delay[i-1].entry;
    end

    always_ff @(posedge stage_clk[STAGE_SIDE + i]) begin
      if (rst_q) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_in;
      end
    end

    always_ff @(posedge stage_clk[STAGE_SIDE + i]) begin
      entry <= entry_in;
    end
  end

  // Column offset coefficients a(j) and b(j), stepped per strip, for the point in the last side stage

  logic offset_enter;
  logic offset_mark;
  logic offset_new_strip;
  logic signed [19:0] offset_a;
  logic signed [19:0] offset_b;
  logic signed [15:0] offset_a_step;
  logic signed [15:0] offset_b_step;

  assign offset_enter = side_delay[SIDE_STAGES-2].valid;
  assign offset_mark = side_delay[SIDE_STAGES-2].entry.mark;
  assign offset_new_strip = side_delay[SIDE_STAGES-2].entry.new_strip;

  always_ff @(posedge stage_clk[STAGE_GRADIENT - 1]) begin
    if (offset_enter) begin
      if (offset_mark) begin
        offset_a <= 20'(frame_set.oa);
        offset_b <= 20'(frame_set.ob);
        offset_a_step <= frame_set.oja;
        offset_b_step <= frame_set.ojb;
      end else if (offset_new_strip) begin
        offset_a <= offset_a + 20'(offset_a_step);
        offset_b <= offset_b + 20'(offset_b_step);
      end
    end
  end

  // Signed reciprocal and slope

  side_t tail;
  logic gradient_valid;
  logic gradient_saturated;
  logic gradient_mark;
  logic gradient_new_strip;
  logic signed [12:0] gradient_column_base;
  logic [CANDIDATES-1:0] gradient_row_valid;
  logic [BANK_INDEX_BITS-1:0] gradient_rotation;
  logic [3:0] gradient_slot_offset;
  logic [3:0] gradient_wrap_offset;
  logic signed [21:0] gradient_rds;
  logic signed [27:0] gradient_high;
  logic signed [27:0] gradient_low;
  logic signed [29:0] gradient_offset_base;
  logic signed [19:0] gradient_offset_b;

  assign tail = side_delay[SIDE_STAGES-1].entry;

  always_ff @(posedge stage_clk[STAGE_GRADIENT]) begin
    if (rst_q) begin
      gradient_valid <= 1'b0;
    end else begin
      gradient_valid <= side_delay[SIDE_STAGES-1].valid;
    end
  end

  // Multiply by the halves of rd, with the rounding half of rnd(., 12) in the low half
  always_ff @(posedge stage_clk[STAGE_GRADIENT]) begin
    gradient_saturated <= tail.saturated;
    gradient_mark <= tail.mark;
    gradient_new_strip <= tail.new_strip;
    gradient_column_base <= tail.column_base;
    gradient_row_valid <= tail.row_valid;
    gradient_rotation <= tail.rotation;
    gradient_slot_offset <= tail.slot_offset;
    gradient_wrap_offset <= tail.wrap_offset;
    if (tail.negative) begin
      gradient_rds <= -$signed({1'b0, rd});
    end else begin
      gradient_rds <= $signed({1'b0, rd});
    end
    gradient_high <= tail.distance * $signed({1'b0, rd[20:10]});
    gradient_low <= tail.distance * $signed({1'b0, rd[9:0]}) + 28'sd2048;
  end

  // Offset numerator of the point's own row, 2^8 a + yi b, with the rounding half of rnd(., 14).
  // Row k of the point then adds k b.
  always_ff @(posedge stage_clk[STAGE_GRADIENT]) begin
    gradient_offset_base <= (30'(offset_a) <<< 8) + $signed({1'b0, tail.row}) * offset_b + 30'sd8192;
    gradient_offset_b <= offset_b;
  end

  logic slope_valid;
  logic slope_saturated;
  logic signed [12:0] slope_column_base;
  logic [CANDIDATES-1:0] slope_row_valid;
  logic [BANK_INDEX_BITS-1:0] slope_rotation;
  logic [3:0] slope_slot_offset;
  logic [3:0] slope_wrap_offset;
  logic signed [21:0] slope_rds;
  logic signed [11:0] slope;
  logic signed [37:0] gradient_sum;
  logic signed [25:0] gradient_round;
  logic gradient_over;

  assign gradient_sum = (38'(gradient_high) <<< 10) + 38'(gradient_low);
  assign gradient_round = gradient_sum[37:12];
  assign gradient_over = gradient_round[25:11] != {15{gradient_round[25]}};

  always_ff @(posedge stage_clk[STAGE_SLOPE]) begin
    if (rst_q) begin
      slope_valid <= 1'b0;
    end else begin
      slope_valid <= gradient_valid;
    end
  end

  // Add the halves, round and saturate to s12
  always_ff @(posedge stage_clk[STAGE_SLOPE]) begin
    slope_saturated <= gradient_saturated || gradient_over;
    slope_column_base <= gradient_column_base;
    slope_row_valid <= gradient_row_valid;
    slope_rotation <= gradient_rotation;
    slope_slot_offset <= gradient_slot_offset;
    slope_wrap_offset <= gradient_wrap_offset;
    slope_rds <= gradient_rds;
    if (gradient_over) begin
      slope <= {gradient_round[25], {11{!gradient_round[25]}}};
    end else begin
      slope <= gradient_round[11:0];
    end
  end

  // Column offset c of each candidate row, saturated to s8. Since k b lies within 2^21, every c
  // saturates once the numerator leaves s23, and the sums need only its low 24 bits.
  logic [CANDIDATES-1:0][7:0] slope_offset;
  logic offset_far;

  assign offset_far = gradient_offset_base[29:22] != {8{gradient_offset_base[29]}};

  for (genvar c = 0; c < CANDIDATES; c++) begin : offset_round
    localparam int K = c - H;

    logic signed [23:0] offset_sum;
    logic offset_over;
    logic offset_negative;

    assign offset_sum = $signed(gradient_offset_base[23:0]) + 24'(K) * gradient_offset_b;
    assign offset_over = offset_far || offset_sum[23:21] != {3{offset_sum[23]}};
    assign offset_negative = offset_far ? gradient_offset_base[29] : offset_sum[23];

    always_ff @(posedge stage_clk[STAGE_SLOPE]) begin
      if (offset_over) begin
        slope_offset[c] <= {offset_negative, {7{!offset_negative}}};
      end else begin
        slope_offset[c] <= offset_sum[21:14];
      end
    end
  end

  // Band positions of frame columns 0 and W - 1 in the strip of the point in this stage
  logic signed [10:0] slope_frame_first;
  logic signed [10:0] slope_frame_last;

  always_ff @(posedge stage_clk[STAGE_SLOPE]) begin
    if (gradient_valid) begin
      if (gradient_mark) begin
        slope_frame_first <= 11'sd4;
        slope_frame_last <= $signed(11'(frame_set.strips) * 11'd40 + 11'd3);
      end else if (gradient_new_strip) begin
        slope_frame_first <= slope_frame_first - 11'sd40;
        slope_frame_last <= slope_frame_last - 11'sd40;
      end
    end
  end

  // Candidate columns

  logic candidate_valid;
  logic candidate_saturated;
  logic [BANK_INDEX_BITS-1:0] candidate_rotation;
  logic [3:0] candidate_slot_offset;
  logic [3:0] candidate_wrap_offset;
  logic signed [21:0] candidate_rds;
  logic [CANDIDATES-1:0] candidate_cand_valid;
  logic [CANDIDATES-1:0] candidate_half;
  logic [CANDIDATES-1:0][4:0] candidate_word;
  logic [CANDIDATES-1:0] column_valid;
  logic [CANDIDATES-1:0][10:0] band_column;

  // Frame column rnd(16 xw + k slope, 8) relative to the strip's band at c = 0 checked against the
  // frame, and relative to the band of the candidate row checked against its 48 columns
  for (genvar c = 0; c < CANDIDATES; c++) begin : column_check
    localparam int K = c - H;

    logic signed [17:0] band_position;
    logic signed [10:0] frame_position;
    logic signed [18:0] offset_position;
    logic inside_frame;
    logic inside_band;

    assign band_position = (18'(slope_column_base) <<< 4) + 18'(K) * 18'(slope);
    assign frame_position = 11'($signed(band_position[17:8]));
    assign offset_position = (19'(slope_column_base) <<< 4) + 19'(K) * 19'(slope) - (19'($signed(slope_offset[c])) <<< 8);
    assign band_column[c] = offset_position[18:8];
    assign inside_frame = frame_position >= slope_frame_first && frame_position <= slope_frame_last;
    assign inside_band = !offset_position[18] && offset_position[18:8] <= 11'd47;
    assign column_valid[c] = inside_frame && inside_band;
  end

  always_ff @(posedge stage_clk[STAGE_CANDIDATE]) begin
    if (rst_q) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= slope_valid;
    end
  end

  always_ff @(posedge stage_clk[STAGE_CANDIDATE]) begin
    candidate_saturated <= slope_saturated;
    candidate_rotation <= slope_rotation;
    candidate_slot_offset <= slope_slot_offset;
    candidate_wrap_offset <= slope_wrap_offset;
    candidate_rds <= slope_rds;
    candidate_cand_valid <= slope_row_valid & column_valid;
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_half[c] <= band_column[c][0];
      candidate_word[c] <= band_column[c][5:1];
    end
  end

  // Bank reads

  logic out_valid;
  warp_entry_t out_entry;
  warp_entry_t entry;
  logic [BANKS-1:0] read_any;
  logic [BANKS-1:0][4:0] word_any;
  logic [BANK_INDEX_BITS:0] index;
  logic [3:0] offset;

  // Bank B - 1 past the rotation holds no candidate
  assign read_any = BANKS'(candidate_cand_valid);
  assign word_any = {5'd0, candidate_word};

  // Bank b holds candidate b - rotation, in the next slot when that wraps
  always_comb begin
    entry.rotation = candidate_rotation;
    entry.half = candidate_half;
    entry.cand_valid = candidate_cand_valid;
    entry.rds = candidate_rds;
    entry.warp_saturated = candidate_saturated;
    for (int b = 0; b < BANKS; b++) begin
      if (BANK_INDEX_BITS'(b) >= candidate_rotation) begin
        index = (BANK_INDEX_BITS + 1)'(b) - {1'b0, candidate_rotation};
        offset = candidate_slot_offset;
      end else begin
        index = (BANK_INDEX_BITS + 1)'(b + BANKS) - {1'b0, candidate_rotation};
        offset = candidate_wrap_offset;
      end
      entry.bank_read[b] = read_any[index[BANK_INDEX_BITS-1:0]];
      entry.bank_addr[b] = {offset + 4'(word_any[index[BANK_INDEX_BITS-1:0]][4:3]), word_any[index[BANK_INDEX_BITS-1:0]][2:0]};
    end
  end

  always_ff @(posedge stage_clk[STAGE_OUT]) begin
    if (rst_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= candidate_valid;
    end
  end

  always_ff @(posedge stage_clk[STAGE_OUT]) begin
    out_entry <= entry;
  end

  // Valid bits of the stages, for the stage clocks
  assign stage_valid[STAGE_POINT] = point_valid;
  assign stage_valid[STAGE_PRODUCT] = product_valid;
  assign stage_valid[STAGE_POSITION] = position_valid;
  assign stage_valid[STAGE_DISTANCE] = distance_valid;
  assign stage_valid[STAGE_DIVISOR] = divisor_valid;
  assign stage_valid[STAGE_BAND] = band_valid;
  assign stage_valid[STAGE_GRADIENT] = gradient_valid;
  assign stage_valid[STAGE_SLOPE] = slope_valid;
  assign stage_valid[STAGE_CANDIDATE] = candidate_valid;
  assign stage_valid[STAGE_OUT] = out_valid;

  for (genvar i = 0; i < RW_STAGES; i++) begin : rw_valid_bit
    assign stage_valid[STAGE_RW + i] = rw_delay[i].valid;
  end

  for (genvar i = 0; i < SIDE_STAGES; i++) begin : side_valid_bit
    assign stage_valid[STAGE_SIDE + i] = side_delay[i].valid;
  end

  // Head queue of two entries

  logic push;
  logic queue_second_next;
  warp_entry_t queue_next;

  assign push = advance && out_valid;
  assign queue_second_next = !pop && (queue_second || (head_valid && push));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_valid <= 1'b0;
      queue_second <= 1'b0;
    end else begin
      head_valid <= push || queue_second || (head_valid && !pop);
      queue_second <= queue_second_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && queue_second) begin
      head <= queue_next;
    end else if (push && (!head_valid || pop)) begin
      head <= out_entry;
    end
    if (push && head_valid && !pop) begin
      queue_next <= out_entry;
    end
  end

endmodule
