// Ratio filter, height and result packing

module rhe_filter
  import rhe_pkg::*;
(
  input  logic clk,
  input  logic rst_sync,
  input  logic scan_en,

  input  coeff_t frame_set,
  input  logic s1_valid,
  input  logic s1_mark,
  input  logic [15:0] s1_census,
  input  logic s1_edge,
  input  logic s1_warp_saturated,
  input  logic signed [21:0] s1_rds,

  input  logic s3_match,
  input  logic signed [11:0] s3_ratio,
  input  logic [3:0] s3_weight,
  input  logic [4:0] s4_score,
  input  logic signed [11:0] s5_ratio,
  input  logic s5_ratio_saturated,

  output logic signed [21:0] s2_rds,
  output logic s11_valid,
  output logic s11_mark,
  output logic [63:0] s11_result
);

  localparam int LAST = 11;

  logic reset_copy;

  // Point pipeline, indexed by stage
  logic [LAST:2] valid;
  logic [LAST:2] mark;
  logic [LAST-1:2][15:0] census;
  logic [LAST-1:2] edge_flag;
  logic [5:2] warp_saturated;
  logic [LAST-1:6] saturated;
  logic [LAST-1:4] match;
  logic [6:2][21:0] rds;
  logic [7:4][11:0] ratio_prev;
  logic [3:0] s4_weight_prev;
  logic [LAST-1:5][4:0] score;
  logic [LAST-1:5][3:0] weight;
  logic [8:0] s4_gain;
  logic [7:0] s5_gain;
  logic [7:0] s6_gain;
  logic signed [12:0] s6_difference;
  logic signed [16:0] s7_step_upper;
  logic signed [16:0] s7_step_lower;
  logic signed [29:0] s7_factor_upper;
  logic signed [29:0] s7_factor_lower;
  logic [LAST-1:8][11:0] ratio;
  logic signed [36:0] s8_factor;
  logic signed [42:0] s9_upper;
  logic signed [42:0] s9_lower;
  logic signed [27:0] s10_height;
  logic [56:0] s11_fields;

  logic gain_clk;
  logic [15:0][8:0] gain_table;
  logic conf_min_clk;
  logic [7:0] conf_min;
  logic hscale_clk;
  logic [15:0] hscale;
  logic packet_error;

  logic [8:0] gain_raw;
  logic [13:0] gain_product;
  logic confident;
  logic [3:0] weight_next;
  logic signed [12:0] ratio_wide;
  logic signed [12:0] ratio_prev_wide;
  logic signed [16:0] difference_wide;
  logic signed [29:0] rds_wide;
  logic signed [21:0] ratio_sum;
  logic signed [42:0] ratio_upper;
  logic [42:0] ratio_lower;
  logic signed [42:0] factor_wide;
  logic signed [48:0] height_sum;
  logic height_saturated;
  logic signed [15:0] height;
  logic [3:0] flags;

  // Keep the unit's own reset copy
  always_ff @(posedge clk) begin
    reset_copy <= rst_sync;
  end

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (reset_copy) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:2], s1_valid};
    end
  end

  // Advance the point's own fields
  always_ff @(posedge clk) begin
    mark <= {mark[LAST-1:2], s1_valid & s1_mark};
    census <= {census[LAST-2:2], s1_census};
    edge_flag <= {edge_flag[LAST-2:2], s1_edge};
    warp_saturated <= {warp_saturated[4:2], s1_warp_saturated};
    match <= {match[LAST-2:4], s3_match};
    rds <= {rds[5:2], s1_rds};
    ratio_prev <= {ratio_prev[6:4], s3_ratio};
    s4_weight_prev <= s3_weight;
  end

  assign s2_rds = rds[2];

  // Load the filter constants as the frame's first point reaches them
  rhe_clock_gate u_gain_gate (
    .clk(clk),
    .enable(mark[2]),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_table <= frame_set.gain;
  end

  rhe_clock_gate u_conf_min_gate (
    .clk(clk),
    .enable(mark[3]),
    .test_enable(scan_en),
    .gated_clk(conf_min_clk)
  );

  always_ff @(posedge conf_min_clk) begin
    conf_min <= frame_set.conf_min;
  end

  rhe_clock_gate u_hscale_gate (
    .clk(clk),
    .enable(mark[5]),
    .test_enable(scan_en),
    .gated_clk(hscale_clk)
  );

  always_ff @(posedge hscale_clk) begin
    hscale <= frame_set.hscale;
  end

  always_ff @(posedge clk) begin
    if (mark[9]) begin
      packet_error <= frame_set.packet_error;
    end
  end

  // Look up the gain of the previous weight
  always_comb begin
    gain_raw = gain_table[s3_weight];
  end

  always_ff @(posedge clk) begin
    s4_gain <= (gain_raw > 9'd256) ? 9'd256 : gain_raw;
  end

  // Compute the effective gain and the new weight
  always_comb begin
    gain_product = s4_gain * s4_score + 14'd16;
    confident = {s4_score, 3'b000} >= conf_min;
    if (!match[4]) begin
      weight_next = 4'd0;
    end else if (confident) begin
      weight_next = (s4_weight_prev == 4'd15) ? 4'd15 : s4_weight_prev + 4'd1;
    end else begin
      weight_next = (s4_weight_prev == 4'd0) ? 4'd0 : s4_weight_prev - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    s5_gain <= gain_product[12:5];
    score <= {score[LAST-2:5], s4_score};
    weight <= {weight[LAST-2:5], weight_next};
  end

  // Difference of m to the previous ratio
  always_comb begin
    ratio_wide = s5_ratio;
    ratio_prev_wide = 13'(signed'(ratio_prev[5]));
  end

  always_ff @(posedge clk) begin
    s6_difference <= ratio_wide - ratio_prev_wide;
    s6_gain <= s5_gain;
    saturated <= {saturated[LAST-2:6], warp_saturated[5] | (match[5] & s5_ratio_saturated)};
  end

  // Weight the difference, one gain nibble at a time
  always_comb begin
    difference_wide = s6_difference;
  end

  always_ff @(posedge clk) begin
    s7_step_upper <= difference_wide * $signed({13'b0, s6_gain[7:4]});
    s7_step_lower <= difference_wide * $signed({13'b0, s6_gain[3:0]});
  end

  // Scale the reciprocal row distance by hscale, one byte at a time
  always_comb begin
    rds_wide = 30'(signed'(rds[6]));
  end

  always_ff @(posedge clk) begin
    s7_factor_upper <= rds_wide * $signed({22'b0, hscale[15:8]});
    s7_factor_lower <= rds_wide * $signed({22'b0, hscale[7:0]});
  end

  // The step lies between 0 and the difference because the gain is at most
  // 248, so the new ratio stays between the old one and m and needs no clamp.
  always_comb begin
    ratio_sum = (22'(signed'(ratio_prev[7])) <<< 8) + (22'(s7_step_upper) <<< 4) + 22'(s7_step_lower)
      + 22'sd128;
  end

  always_ff @(posedge clk) begin
    ratio <= {ratio[LAST-2:8], ratio_sum[19:8]};
    s8_factor <= (37'(s7_factor_upper) <<< 8) + 37'(s7_factor_lower);
  end

  // Multiply the new ratio by the factor in two halves
  always_comb begin
    ratio_upper = 43'(signed'(ratio[8][11:6]));
    ratio_lower = {37'b0, ratio[8][5:0]};
    factor_wide = s8_factor;
  end

  always_ff @(posedge clk) begin
    s9_upper <= ratio_upper * factor_wide;
    s9_lower <= $signed(ratio_lower) * factor_wide;
  end

  // Sum the halves and round
  always_comb begin
    height_sum = (49'(s9_upper) <<< 6) + 49'(s9_lower) + 49'sd1048576;
  end

  always_ff @(posedge clk) begin
    s10_height <= 28'(height_sum >>> 21);
  end

  // Saturate the height and collect the result fields
  always_comb begin
    height_saturated = (s10_height > 28'sd32767) || (s10_height < -28'sd32768);
    if (s10_height > 28'sd32767) begin
      height = 16'sh7fff;
    end else if (s10_height < -28'sd32768) begin
      height = -16'sh8000;
    end else begin
      height = s10_height[15:0];
    end
    flags = {packet_error, saturated[LAST-1] | height_saturated, edge_flag[LAST-1], match[LAST-1]};
  end

  always_ff @(posedge clk) begin
    s11_fields <= {height, score[LAST-1], flags, census[LAST-1], ratio[LAST-1], weight[LAST-1]};
  end

  // Confidence steps of 8 and flag bits 7:4 are zero in every result
  assign s11_result = {s11_fields[56:36], 7'b0000000, s11_fields[35:0]};
  assign s11_valid = valid[LAST];
  assign s11_mark = mark[LAST];

endmodule
