// Height ratio from parallax

module rhe_triangulate
  import rhe_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  input  coeff_t frame_set,
  input  logic s1_valid,
  input  logic s1_mark,
  input  logic signed [21:0] s2_rds,
  input  logic signed [7:0] s4_parallax,

  output logic signed [11:0] s5_ratio,
  output logic s5_ratio_saturated
);

  logic kscale_clk;
  logic [15:0] kscale;

  logic signed [29:0] rds_wide;
  logic signed [29:0] s3_upper;
  logic signed [29:0] s3_lower;
  logic signed [36:0] s4_factor;

  logic signed [43:0] parallax_wide;
  logic signed [43:0] factor_wide;
  logic signed [43:0] product;
  logic signed [21:0] s5_rounded;

  // Load the frame's depth scale with the frame's first point
  rhe_clock_gate u_kscale_gate (
    .clk(clk),
    .enable(s1_valid & s1_mark),
    .test_enable(scan_en),
    .gated_clk(kscale_clk)
  );

  always_ff @(posedge kscale_clk) begin
    kscale <= frame_set.kscale;
  end

  // Scale the reciprocal row distance by kscale, one byte at a time
  always_comb begin
    rds_wide = s2_rds;
  end

  always_ff @(posedge clk) begin
    s3_upper <= rds_wide * $signed({22'b0, kscale[15:8]});
    s3_lower <= rds_wide * $signed({22'b0, kscale[7:0]});
  end

  always_ff @(posedge clk) begin
    s4_factor <= (37'(s3_upper) <<< 8) + 37'(s3_lower);
  end

  // Multiply by the parallax and round
  always_comb begin
    parallax_wide = s4_parallax;
    factor_wide = s4_factor;
    product = parallax_wide * factor_wide + 44'sd2097152;
  end

  always_ff @(posedge clk) begin
    s5_rounded <= 22'(product >>> 22);
  end

  // Saturate to the ratio's 12 bits
  always_comb begin
    s5_ratio_saturated = (s5_rounded > 22'sd2047) || (s5_rounded < -22'sd2048);
    if (s5_rounded > 22'sd2047) begin
      s5_ratio = 12'sd2047;
    end else if (s5_rounded < -22'sd2048) begin
      s5_ratio = -12'sd2048;
    end else begin
      s5_ratio = s5_rounded[11:0];
    end
  end

endmodule
