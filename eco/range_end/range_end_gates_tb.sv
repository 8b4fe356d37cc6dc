// Range-end compare against its two-gate form

module range_end_gates_tb;
  import rhe_pkg::*;

  localparam logic [4:0] BEST_COST = 5'd2;
  localparam logic [4:0] SECOND_COST = 5'd9;
  localparam logic [4:0] FULL_SCORE = 5'd16 - BEST_COST + (SECOND_COST - BEST_COST);

  logic clk = 1'b0;
  logic [BANK_INDEX_BITS-1:0] rotation = '0;
  logic [CANDIDATES-1:0] half = '0;
  logic [CANDIDATES-1:0] valid = '0;
  logic [BANKS-1:0][BANK_DATA_BITS-1:0] bank_words = '0;
  logic [15:0] census = '0;

  logic match;
  logic signed [11:0] ratio;
  logic [3:0] weight;
  logic signed [7:0] parallax;
  logic [4:0] score;

  logic [2:0] offset;
  logic gate_form;
  int wrong = 0;

  rhe_search dut (
    .clk(clk),
    .s0_rotation(rotation),
    .s0_half(half),
    .s0_cand_valid(valid),
    .bank_rdata(bank_words),
    .s1_census(census),
    .s3_match(match),
    .s3_ratio(ratio),
    .s3_weight(weight),
    .s4_parallax(parallax),
    .s4_score(score)
  );

  initial begin
    // Check the register's size first, since the gate form holds for three bits only
    if (SEARCH_HALF_RANGE != 3 || $bits(dut.s3_best_offset) != 3) begin
      $display("GATES FAIL: half-range %0d, offset register of %0d bits, not 3 and 3",
               SEARCH_HALF_RANGE, $bits(dut.s3_best_offset));
      $error("wrong size");
      $finish;
    end

    // Hold a matched point with a full score, and step the offset register through every value
    force dut.s3_match = 1'b1;
    force dut.s3_best_cost = BEST_COST;
    force dut.s3_second_cost = SECOND_COST;
    for (int value = 0; value < 8; value++) begin
      offset = 3'(value);
      force dut.s3_best_offset = offset;
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      gate_form = offset[0] & (offset[2] ^ offset[1]);
      $display("offset %b (%0d): s4_score %0d, two-gate form %0d", offset, $signed(offset), score, gate_form);
      if (score != (gate_form ? 5'd0 : FULL_SCORE))
        wrong++;
    end

    if (wrong == 0) begin
      $display("GATES PASS");
    end else begin
      $display("GATES FAIL: %0d of 8 offsets disagree", wrong);
      $error("the compare and its two-gate form disagree");
    end
    $finish;
  end

endmodule
