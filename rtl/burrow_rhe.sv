// Road-height estimator

module burrow_rhe
  import rhe_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  // Luma stream
  input  logic luma_valid,
  input  logic [31:0] luma_data,
  output logic luma_ready,

  // Previous-frame band
  input  logic prev_valid,
  input  logic [63:0] prev_data,
  output logic prev_ready,

  // Results
  output logic res_valid,
  output logic [63:0] res_data,
  input  logic res_ready,

  // Scan
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0] scan_out
);

  logic rst_sync;

  // Frame hand-over
  logic frame_start;
  coeff_t frame_set;
  logic mark_done;

  // Luma beat and position
  logic pixel_valid;
  logic [31:0] pixel_data;
  logic [4:0] pixel_beat;
  logic pixel_odd;
  logic [2:0] pixel_buffer;
  logic [1:0] luma_strip_id;
  logic [9:0] luma_pixel_row;

  // Band
  logic [7:0] retire_floor;
  logic [7:0] rows_received;
  logic [4:0] issue_row;
  logic [BANKS-1:0] write_enable;
  logic [BANK_ADDR_BITS-1:0] write_address;
  logic [BANK_DATA_BITS-1:0] write_data;

  // Warp queue
  logic head_valid;
  warp_entry_t head;
  logic pop;

  // Bank reads
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address;
  logic [BANKS-1:0][BANK_DATA_BITS-1:0] bank_rdata;

  // Census window
  logic select_first;
  logic [5:0] select_column;
  logic [4:0][2:0] select_rows;
  logic window_load;

  // Core pipeline, stages 0 and 1
  logic [BANK_INDEX_BITS-1:0] s0_rotation;
  logic [CANDIDATES-1:0] s0_half;
  logic [CANDIDATES-1:0] s0_cand_valid;
  logic s1_valid;
  logic [15:0] s1_census;
  logic s1_edge;
  logic s1_warp_saturated;
  logic signed [21:0] s1_rds;
  logic s1_mark;
  logic credit_return;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  rhe_reset_sync u_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .rst_sync (rst_sync)
  );

  rhe_config u_config (
    .clk            (core_clk),
    .rst_sync       (rst_sync),
    .test_enable    (scan_en),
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

  rhe_census u_census (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .pixel_valid   (pixel_valid),
    .pixel_data    (pixel_data),
    .pixel_beat    (pixel_beat),
    .pixel_odd     (pixel_odd),
    .pixel_buffer  (pixel_buffer),
    .select_first  (select_first),
    .select_column (select_column),
    .select_rows   (select_rows),
    .window_load   (window_load),
    .census        (s1_census)
  );

  rhe_band u_band (
    .clk           (core_clk),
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

  rhe_warp u_warp (
    .clk         (core_clk),
    .rst_sync    (rst_sync),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .frame_set   (frame_set),
    .pop         (pop),
    .head_valid  (head_valid),
    .head        (head)
  );

  rhe_issue u_issue (
    .clk               (core_clk),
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
    .head_valid        (head_valid),
    .head              (head),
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

  // Banks, one per band row modulo BANKS
  for (genvar index = 0; index < BANKS; index++) begin : g_bank
    rhe_bank u_bank (
      .clk           (core_clk),
      .test_enable   (scan_en),
      .read_enable   (bank_read[index]),
      .read_address  (bank_address[index]),
      .read_data     (bank_rdata[index]),
      .write_enable  (write_enable[index]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  rhe_back u_back (
    .clk               (core_clk),
    .rst_sync          (rst_sync),
    .scan_en           (scan_en),
    .s0_rotation       (s0_rotation),
    .s0_half           (s0_half),
    .s0_cand_valid     (s0_cand_valid),
    .bank_rdata        (bank_rdata),
    .s1_valid          (s1_valid),
    .s1_census         (s1_census),
    .s1_edge           (s1_edge),
    .s1_warp_saturated (s1_warp_saturated),
    .s1_rds            (s1_rds),
    .s1_mark           (s1_mark),
    .frame_set         (frame_set),
    .res_ready         (res_ready),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .credit_return     (credit_return),
    .mark_done         (mark_done)
  );

endmodule
