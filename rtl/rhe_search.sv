// Candidate search

module rhe_search
  import rhe_pkg::*;
(
  input  logic clk,

  input  logic [BANK_INDEX_BITS-1:0] s0_rotation,
  input  logic [CANDIDATES-1:0] s0_half,
  input  logic [CANDIDATES-1:0] s0_cand_valid,
  input  logic [BANKS-1:0][BANK_DATA_BITS-1:0] bank_rdata,
  input  logic [15:0] s1_census,

  output logic s3_match,
  output logic signed [11:0] s3_ratio,
  output logic [3:0] s3_weight,
  output logic signed [7:0] s4_parallax,
  output logic [4:0] s4_score
);

  localparam int H = SEARCH_HALF_RANGE;
  localparam int OFFSET_BITS = $clog2(H + 1) + 1;
  localparam logic [4:0] INVALID_COST = 5'd17;

  // Sub-row offset in sixteenths, row a, column b
  localparam logic signed [4:0] SUBROW [8][8] = '{
    '{5'sd0, -5'sd8, -5'sd8, -5'sd8, -5'sd8, -5'sd8, -5'sd8, -5'sd8},
    '{5'sd8, 5'sd0, -5'sd3, -5'sd4, -5'sd5, -5'sd5, -5'sd6, -5'sd6},
    '{5'sd8, 5'sd3, 5'sd0, -5'sd2, -5'sd3, -5'sd3, -5'sd4, -5'sd4},
    '{5'sd8, 5'sd4, 5'sd2, 5'sd0, -5'sd1, -5'sd2, -5'sd3, -5'sd3},
    '{5'sd8, 5'sd5, 5'sd3, 5'sd1, 5'sd0, -5'sd1, -5'sd2, -5'sd2},
    '{5'sd8, 5'sd5, 5'sd3, 5'sd2, 5'sd1, 5'sd0, -5'sd1, -5'sd1},
    '{5'sd8, 5'sd6, 5'sd4, 5'sd3, 5'sd2, 5'sd1, 5'sd0, -5'sd1},
    '{5'sd8, 5'sd6, 5'sd4, 5'sd3, 5'sd2, 5'sd1, 5'sd1, 5'sd0}
  };

  // Tie order: k = 0 first, then -1, +1, -2, +2 and so on
  function automatic int tie_rank(int candidate);
    int offset;
    offset = candidate - H;
    if (offset < 0) begin
      return -2 * offset - 1;
    end
    return 2 * offset;
  endfunction

  logic [CANDIDATES-1:0][31:0] entry;
  logic [CANDIDATES-1:0][31:0] s1_entry;
  logic [CANDIDATES-1:0] s1_cand_valid;

  logic [CANDIDATES-1:0][4:0] cost;
  logic [CANDIDATES-1:0][4:0] s2_cost;
  logic [CANDIDATES-1:0][15:0] s2_state;
  logic s2_match;

  logic [CANDIDATES-1:0][CANDIDATES-1:0] beats;
  logic [CANDIDATES-1:0] best;
  logic [CANDIDATES-1:0] second;
  logic [4:0] best_cost;
  logic [4:0] second_cost;
  logic [4:0] minus_cost;
  logic [4:0] plus_cost;
  logic signed [OFFSET_BITS-1:0] best_offset;
  logic [15:0] best_state;
  logic [4:0] s3_best_cost;
  logic [4:0] s3_second_cost;
  logic [4:0] s3_minus_cost;
  logic [4:0] s3_plus_cost;
  logic signed [OFFSET_BITS-1:0] s3_best_offset;

  logic [4:0] minus_rise;
  logic [4:0] plus_rise;
  logic [4:0] second_rise;
  logic [2:0] slope_minus;
  logic [2:0] slope_plus;
  logic [3:0] margin;
  logic signed [4:0] subrow;
  logic signed [7:0] parallax;
  logic [4:0] score;

  // Rotate banks to candidates and pick the half word
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      logic [BANK_INDEX_BITS:0] bank;
      logic [BANK_DATA_BITS-1:0] word;
      bank = s0_rotation + (BANK_INDEX_BITS + 1)'(c);
      if (bank >= (BANK_INDEX_BITS + 1)'(BANKS)) begin
        bank = bank - (BANK_INDEX_BITS + 1)'(BANKS);
      end
      word = bank_rdata[bank[BANK_INDEX_BITS-1:0]];
      entry[c] = s0_half[c] ? word[63:32] : word[31:0];
    end
  end

  always_ff @(posedge clk) begin
    s1_entry <= entry;
    s1_cand_valid <= s0_cand_valid;
  end

  // Hamming cost per candidate
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      logic [15:0] difference;
      logic [4:0] count;
      difference = s1_census ^ s1_entry[c][31:16];
      count = '0;
      for (int i = 0; i < 16; i++) begin
        count = count + 5'(difference[i]);
      end
      cost[c] = s1_cand_valid[c] ? count : INVALID_COST;
    end
  end

  always_ff @(posedge clk) begin
    s2_cost <= cost;
    for (int c = 0; c < CANDIDATES; c++) begin
      s2_state[c] <= s1_entry[c][15:0];
    end
    s2_match <= s1_cand_valid[H];
  end

  // Rank candidates pairwise; equal costs fall to the tie order
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        if (i == j) begin
          beats[i][j] = 1'b1;
        end else if (tie_rank(i) < tie_rank(j)) begin
          beats[i][j] = s2_cost[i] <= s2_cost[j];
        end else begin
          beats[i][j] = s2_cost[i] < s2_cost[j];
        end
      end
    end
  end

  // Mark the best candidate and the runner-up
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [CANDIDATES-1:0] losses;
      best[i] = &beats[i];
      for (int j = 0; j < CANDIDATES; j++) begin
        losses[j] = ~beats[i][j];
      end
      second[i] = (losses != '0) && ((losses & (losses - 1'b1)) == '0);
    end
  end

  // Select costs, offset and state of the best candidate
  always_comb begin
    best_cost = '0;
    second_cost = '0;
    minus_cost = '0;
    plus_cost = '0;
    best_offset = '0;
    best_state = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      logic [4:0] below;
      logic [4:0] above;
      below = (c == 0) ? INVALID_COST : s2_cost[(c == 0) ? 0 : c - 1];
      above = (c == CANDIDATES - 1) ? INVALID_COST : s2_cost[(c == CANDIDATES - 1) ? c : c + 1];
      best_cost = best_cost | (best[c] ? s2_cost[c] : '0);
      second_cost = second_cost | (second[c] ? s2_cost[c] : '0);
      minus_cost = minus_cost | (best[c] ? below : '0);
      plus_cost = plus_cost | (best[c] ? above : '0);
      best_offset = best_offset | (best[c] ? OFFSET_BITS'(c - H) : '0);
      best_state = best_state | (best[c] ? s2_state[c] : '0);
    end
  end

  // Points without a valid centre candidate start from the road plane
  always_ff @(posedge clk) begin
    s3_best_cost <= best_cost;
    s3_second_cost <= second_cost;
    s3_minus_cost <= minus_cost;
    s3_plus_cost <= plus_cost;
    s3_best_offset <= best_offset;
    s3_match <= s2_match;
    s3_ratio <= s2_match ? best_state[15:4] : '0;
    s3_weight <= s2_match ? best_state[3:0] : '0;
  end

  // Sub-row offset and parallax
  always_comb begin
    minus_rise = s3_minus_cost - s3_best_cost;
    plus_rise = s3_plus_cost - s3_best_cost;
    slope_minus = (minus_rise > 5'd7) ? 3'd7 : minus_rise[2:0];
    slope_plus = (plus_rise > 5'd7) ? 3'd7 : plus_rise[2:0];
    subrow = SUBROW[slope_minus][slope_plus];
    parallax = (8'(s3_best_offset) <<< 4) + 8'(subrow);
  end

  // Confidence in steps of 8
  always_comb begin
    second_rise = s3_second_cost - s3_best_cost;
    margin = (second_rise > 5'd15) ? 4'd15 : second_rise[3:0];
    score = 5'd16 - s3_best_cost + 5'(margin);
  end

  always_ff @(posedge clk) begin
    s4_parallax <= parallax;
    s4_score <= s3_match ? score : '0;
  end

endmodule
