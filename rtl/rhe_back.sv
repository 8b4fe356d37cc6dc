// Back end of the core pipeline

module rhe_back
  import rhe_pkg::*;
(
  input  logic clk,
  input  logic rst_sync,
  input  logic scan_en,

  input  logic [BANK_INDEX_BITS-1:0] s0_rotation,
  input  logic [CANDIDATES-1:0] s0_half,
  input  logic [CANDIDATES-1:0] s0_cand_valid,
  input  logic [BANKS-1:0][BANK_DATA_BITS-1:0] bank_rdata,

  input  logic s1_valid,
  input  logic [15:0] s1_census,
  input  logic s1_edge,
  input  logic s1_warp_saturated,
  input  logic signed [21:0] s1_rds,
  input  logic s1_mark,
  input  coeff_t frame_set,

  input  logic res_ready,
  output logic res_valid,
  output logic [63:0] res_data,
  output logic credit_return,
  output logic mark_done
);

  logic signed [21:0] s2_rds;
  logic s3_match;
  logic signed [11:0] s3_ratio;
  logic [3:0] s3_weight;
  logic signed [7:0] s4_parallax;
  logic [4:0] s4_score;
  logic signed [11:0] s5_ratio;
  logic s5_ratio_saturated;
  logic s11_valid;
  logic s11_mark;
  logic [63:0] s11_result;

  rhe_search u_search (
    .clk(clk),
    .s0_rotation(s0_rotation),
    .s0_half(s0_half),
    .s0_cand_valid(s0_cand_valid),
    .bank_rdata(bank_rdata),
    .s1_census(s1_census),
    .s3_match(s3_match),
    .s3_ratio(s3_ratio),
    .s3_weight(s3_weight),
    .s4_parallax(s4_parallax),
    .s4_score(s4_score)
  );

  rhe_triangulate u_triangulate (
    .clk(clk),
    .scan_en(scan_en),
    .frame_set(frame_set),
    .s1_valid(s1_valid),
    .s1_mark(s1_mark),
    .s2_rds(s2_rds),
    .s4_parallax(s4_parallax),
    .s5_ratio(s5_ratio),
    .s5_ratio_saturated(s5_ratio_saturated)
  );

  rhe_filter u_filter (
    .clk(clk),
    .rst_sync(rst_sync),
    .scan_en(scan_en),
    .frame_set(frame_set),
    .s1_valid(s1_valid),
    .s1_mark(s1_mark),
    .s1_census(s1_census),
    .s1_edge(s1_edge),
    .s1_warp_saturated(s1_warp_saturated),
    .s1_rds(s1_rds),
    .s3_match(s3_match),
    .s3_ratio(s3_ratio),
    .s3_weight(s3_weight),
    .s4_score(s4_score),
    .s5_ratio(s5_ratio),
    .s5_ratio_saturated(s5_ratio_saturated),
    .s2_rds(s2_rds),
    .s11_valid(s11_valid),
    .s11_mark(s11_mark),
    .s11_result(s11_result)
  );

  rhe_output u_output (
    .clk(clk),
    .rst_sync(rst_sync),
    .scan_en(scan_en),
    .s11_valid(s11_valid),
    .s11_mark(s11_mark),
    .s11_result(s11_result),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .credit_return(credit_return),
    .mark_done(mark_done)
  );

endmodule
