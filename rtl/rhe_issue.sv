// Issue control

module rhe_issue
  import rhe_pkg::*;
(
  input  logic clk,
  input  logic rst_sync,

  // Frame hand-over
  input  logic frame_start,
  input  logic [8:0] frame_rows,
  input  logic [4:0] frame_strips,
  input  logic signed [4:0] frame_offset,

  // Luma position
  input  logic [1:0] luma_strip_id,
  input  logic [9:0] luma_pixel_row,
  input  logic [4:0] luma_beat,
  input  logic luma_pixel,

  // Band
  input  logic [7:0] rows_received,
  output logic [7:0] retire_floor,
  output logic [4:0] issue_row,

  // Warp queue head
  input  logic head_valid,
  input  warp_entry_t head,
  output logic pop,

  // Bank reads
  output logic [BANKS-1:0] bank_read,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address,

  // Census window selects of the point to decide, and its issue
  output logic select_first,
  output logic [5:0] select_column,
  output logic [4:0][2:0] select_rows,
  output logic window_load,

  // Stage 0
  output logic [BANK_INDEX_BITS-1:0] s0_rotation,
  output logic [CANDIDATES-1:0] s0_half,
  output logic [CANDIDATES-1:0] s0_cand_valid,

  // Stage 1
  output logic s1_valid,
  output logic s1_edge,
  output logic s1_warp_saturated,
  output logic signed [21:0] s1_rds,
  output logic s1_mark,

  // Output buffer credits
  input  logic credit_return
);

  // Everything the issue logic needs about one grid row of points
  typedef struct packed {
    logic [1:0] strip_id;
    logic [8:0] y;
    logic [4:0] strip;
    logic [7:0] base;
    logic [4:0] grid;
    logic [8:0] rows;
    logic [4:0] strips;
    logic signed [4:0] offset;
    logic frame_first;
    logic last_row;
    logic last_strip;
    logic [9:0] census_row;
    logic band_free;
    logic [7:0] need;
    logic [7:0] floor;
    logic [4:0][2:0] buffers;
    logic edge_row;
    logic [4:0] global_row;
    logic [7:0] next_base;
    logic [4:0] next_grid;
  } row_info_t;

  localparam int LAST_COLUMN = 39;

  logic rst_unit;

  // Row of the next point to decide, and the row after it
  row_info_t row;
  row_info_t next;
  logic row_valid;
  logic next_placed;
  logic next_clamped;
  logic next_valid;
  logic start_pending;
  logic cross_frame;
  logic place_next;

  // Clamped row terms of the row after
  logic [8:0] clamp_census;
  logic clamp_band_free;
  logic [7:0] clamp_need;
  logic [7:0] clamp_floor;
  logic [4:0][2:0] clamp_buffers;
  logic clamp_edge;
  logic clamp_last_row;
  logic clamp_last_strip;
  logic signed [10:0] rows_last;
  logic signed [10:0] row_second;
  logic signed [10:0] row_third;
  logic signed [10:0] reach_high;
  logic signed [10:0] reach_low;

  // Next point to decide
  logic [5:0] point_column;
  logic [4:0] point_census_beat;
  logic [5:0] point_window_column;
  logic point_first;
  logic point_edge;
  logic point_last;
  logic [5:0] step_column;

  // Decision, one edge ahead of the issue
  logic census_ready;
  logic resident;
  logic [4:0] credit;
  logic credit_left;
  logic decide;
  logic advance_row;
  logic load_row;
  logic issue_now;
  logic issue_edge;
  logic issue_mark;
  logic [4:0] credit_next;
  logic [7:0] row_gap;
  logic [7:0] next_gap;
  logic row_resident;
  logic next_resident;

  // Stage 0 metadata
  logic s0_valid;
  logic s0_edge;
  logic s0_warp_saturated;
  logic signed [21:0] s0_rds;
  logic s0_mark;

  // Copy the synchronised reset
  always_ff @(posedge clk) begin
    rst_unit <= rst_sync;
  end

  // Note a START that the row after the present frame will need
  always_ff @(posedge clk) begin
    if (rst_unit)
      start_pending <= 1'b0;
    else if (frame_start)
      start_pending <= 1'b1;
    else if (place_next && cross_frame)
      start_pending <= 1'b0;
  end

  // Place the row after the present one: same strip, next strip, or the
  // first row of the next frame once its START has been taken
  assign cross_frame = row.last_row & row.last_strip;
  assign place_next = ~next_placed & (~cross_frame | start_pending);

  // Clamp the row after to its strip and its band window, then add the
  // strip's base counts, one step per edge
  assign rows_last = $signed({2'b00, next.rows}) - 11'sd1;
  assign row_third = $signed({2'b00, next.y}) + 11'sd2;
  assign row_second = $signed({2'b00, next.y}) + 11'sd1;
  assign reach_high = $signed({2'b00, next.y}) + 11'(next.offset) + 11'(WINDOW_HALF);
  assign reach_low = $signed({2'b00, next.y}) + 11'(next.offset) - 11'(WINDOW_HALF);

  always_ff @(posedge clk) begin
    if (place_next) begin
      next.strip_id <= row.last_row ? row.strip_id + 2'd1 : row.strip_id;
      next.y <= row.last_row ? 9'd0 : row.y + 9'd1;
      next.strip <= row.last_row ? (row.last_strip ? 5'd0 : row.strip + 5'd1) : row.strip;
      next.base <= row.last_row ? row.next_base : row.base;
      next.grid <= row.last_row ? row.next_grid : row.grid;
      next.rows <= cross_frame ? frame_rows : row.rows;
      next.strips <= cross_frame ? frame_strips : row.strips;
      next.offset <= cross_frame ? frame_offset : row.offset;
      next.frame_first <= cross_frame;
    end

    if (next_placed && !next_clamped) begin
      clamp_census <= (row_third > rows_last) ? rows_last[8:0] : row_third[8:0];
      clamp_band_free <= reach_high < 0;
      clamp_need <= (reach_high > rows_last) ? rows_last[7:0] : reach_high[7:0];
      clamp_floor <= (reach_low < 0) ? 8'd0 : reach_low[7:0];
      clamp_buffers[0] <= (next.y < 9'd2) ? 3'd0 : next.y[2:0] - 3'd2;
      clamp_buffers[1] <= (next.y < 9'd1) ? 3'd0 : next.y[2:0] - 3'd1;
      clamp_buffers[2] <= next.y[2:0];
      clamp_buffers[3] <= (row_second > rows_last) ? rows_last[2:0] : row_second[2:0];
      clamp_buffers[4] <= (row_third > rows_last) ? rows_last[2:0] : row_third[2:0];
      clamp_edge <= (next.y < 9'd2) | (row_third > rows_last);
      clamp_last_row <= next.y == next.rows - 9'd1;
      clamp_last_strip <= next.strip == next.strips - 5'd1;
    end

    if (next_clamped && !next_valid) begin
      next.last_row <= clamp_last_row;
      next.last_strip <= clamp_last_strip;
      next.census_row <= {clamp_census, 1'b1};
      next.band_free <= clamp_band_free;
      next.need <= next.base + clamp_need;
      next.floor <= next.base + clamp_floor;
      for (int index = 0; index < 5; index++)
        next.buffers[index] <= next.grid[2:0] + clamp_buffers[index];
      next.edge_row <= clamp_edge;
      next.global_row <= next.grid + next.y[4:0];
      next.next_base <= next.base + next.rows[7:0];
      next.next_grid <= next.grid + next.rows[4:0];
    end
  end

  // Step the preparation of the row after
  always_ff @(posedge clk) begin
    if (rst_unit || load_row) begin
      next_placed <= 1'b0;
      next_clamped <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (place_next)
        next_placed <= 1'b1;
      if (next_placed)
        next_clamped <= 1'b1;
      if (next_clamped)
        next_valid <= 1'b1;
    end
  end

  // Move to the row after when its first point is next, or when no row is
  // held; after reset the held row acts as the end of a frame at count 0
  assign point_last = point_column == 6'(LAST_COLUMN);
  assign advance_row = decide & point_last;
  assign load_row = next_valid & (advance_row | ~row_valid);

  always_ff @(posedge clk) begin
    if (rst_unit) begin
      row_valid <= 1'b0;
      row.strip_id <= 2'd3;
      row.last_row <= 1'b1;
      row.last_strip <= 1'b1;
      row.next_base <= '0;
      row.next_grid <= '0;
    end else if (load_row) begin
      row_valid <= 1'b1;
      row <= next;
    end else if (advance_row) begin
      row_valid <= 1'b0;
    end
  end

  // Step the point within its row
  assign step_column = point_last ? 6'd0 : point_column + 6'd1;

  always_ff @(posedge clk) begin
    if (rst_unit) begin
      point_column <= '0;
      point_census_beat <= 5'd1;
      point_window_column <= 6'd2;
      point_first <= 1'b1;
      point_edge <= 1'b1;
    end else if (decide) begin
      point_column <= step_column;
      point_census_beat <= (step_column >= 6'(LAST_COLUMN - 2)) ? 5'd19 : 5'((step_column + 6'd2) >> 1);
      point_window_column <= (step_column >= 6'(LAST_COLUMN - 2)) ? 6'(LAST_COLUMN) : step_column + 6'd2;
      point_first <= point_last;
      point_edge <= (step_column < 6'd2) | (step_column > 6'(LAST_COLUMN - 2));
    end
  end

  // Decide the point one edge ahead: its census window is complete with the
  // beat in the luma input register, its band rows are written, a result
  // entry is free and its warp entry is at the head. While a point issues,
  // the warp unit guarantees the entry behind the head.
  assign census_ready = (luma_strip_id != row.strip_id)
                      | (luma_pixel_row > row.census_row)
                      | ((luma_pixel_row == row.census_row)
                         & ((luma_beat > point_census_beat)
                            | (luma_pixel & (luma_beat == point_census_beat))));

  assign decide = ~rst_unit & row_valid & census_ready & resident & credit_left
                & (issue_now | head_valid);

  // Judge the band rows of this row and of the row after, and keep the one
  // that is next at the coming edge; a window that lies wholly above the
  // frame needs none
  assign row_gap = rows_received - row.need;
  assign next_gap = rows_received - next.need;
  assign row_resident = row.band_free | (~row_gap[7] & (row_gap != 8'd0));
  assign next_resident = next.band_free | (~next_gap[7] & (next_gap != 8'd0));

  always_ff @(posedge clk) begin
    if (rst_unit)
      resident <= 1'b0;
    else
      resident <= load_row ? next_resident : row_resident;
  end

  // Count free result entries
  assign credit_next = credit - {4'd0, decide} + {4'd0, credit_return};

  always_ff @(posedge clk) begin
    if (rst_unit) begin
      credit <= 5'(OUT_DEPTH);
      credit_left <= 1'b1;
    end else begin
      credit <= credit_next;
      credit_left <= credit_next != 5'd0;
    end
  end

  // Register the decision and the window controls of the decided point
  always_ff @(posedge clk) begin
    if (rst_unit) begin
      issue_now <= 1'b0;
      issue_mark <= 1'b0;
    end else begin
      issue_now <= decide;
      issue_mark <= decide & row.frame_first & point_first;
    end
  end

  always_ff @(posedge clk) begin
    issue_edge <= point_edge | row.edge_row;
  end

  // Read the banks and pop the head at the issue edge
  assign pop = issue_now;
  assign bank_read = {BANKS{issue_now}} & head.bank_read;
  assign bank_address = head.bank_addr;
  assign window_load = issue_now;
  assign select_first = point_first;
  assign select_column = point_window_column;
  assign select_rows = row.buffers;

  // Stage 0 and stage 1 registers
  always_ff @(posedge clk) begin
    if (rst_unit) begin
      s0_valid <= 1'b0;
      s0_mark <= 1'b0;
      s1_valid <= 1'b0;
      s1_mark <= 1'b0;
    end else begin
      s0_valid <= issue_now;
      s0_mark <= issue_mark;
      s1_valid <= s0_valid;
      s1_mark <= s0_mark;
    end
  end

  always_ff @(posedge clk) begin
    s0_rotation <= head.rotation;
    s0_half <= head.half;
    s0_cand_valid <= head.cand_valid;
    s0_rds <= head.rds;
    s0_warp_saturated <= head.warp_saturated;
    s0_edge <= issue_edge;
    s1_edge <= s0_edge;
    s1_rds <= s0_rds;
    s1_warp_saturated <= s0_warp_saturated;
  end

  // Tell the band and the luma input where issue stands
  assign retire_floor = row_valid ? row.floor : row.next_base;
  assign issue_row = row_valid ? row.global_row : row.next_grid;

endmodule
