// Pipelined exact reciprocal

module rhe_recip #(
  parameter int DIVISOR_BITS = 16,
  parameter int QUOTIENT_BITS = 17,
  parameter int EXPONENT = 28,
  parameter int STEP = 2,
  localparam int STAGES = (QUOTIENT_BITS + STEP - 1) / STEP
) (
  input  logic [STAGES-1:0] stage_clk,
  input  logic [DIVISOR_BITS-1:0] divisor,
  output logic [QUOTIENT_BITS-1:0] quotient
);
  localparam int TRIAL_BITS = DIVISOR_BITS + 1;

  // The dividend 2^EXPONENT enters as a single bit at the first quotient step. The caller must keep
  // 2^(EXPONENT - QUOTIENT_BITS + 1) below twice the smallest divisor, so that no earlier step subtracts.
  localparam logic [TRIAL_BITS-1:0] FIRST_TRIAL = TRIAL_BITS'(1) << (EXPONENT - QUOTIENT_BITS + 1);

  for (genvar k = 0; k < STAGES; k++) begin : stage
    localparam int FIRST_BIT = k * STEP;
    localparam int BITS = (FIRST_BIT + STEP > QUOTIENT_BITS) ? QUOTIENT_BITS - FIRST_BIT : STEP;

    logic [DIVISOR_BITS-1:0] divisor_in;
    logic [DIVISOR_BITS-1:0] remainder_in;
    logic [DIVISOR_BITS-1:0] remainder;
    logic [TRIAL_BITS-1:0] trial;
    logic [TRIAL_BITS:0] difference;
    logic [BITS-1:0] bits;
    logic [FIRST_BIT+BITS-1:0] quotient_q;

    // Take the operands of the stage
    if (k == 0) begin : head
      assign divisor_in = divisor;
      assign remainder_in = '0;
    end else begin : chain
      assign divisor_in = stage[k-1].pass.divisor_q;
      assign remainder_in = stage[k-1].pass.remainder_q;
    end

    // Compare and subtract, one quotient bit a step
    always_comb begin
      remainder = remainder_in;
      for (int i = 0; i < BITS; i++) begin
        if (FIRST_BIT + i == 0) begin
          trial = FIRST_TRIAL;
        end else begin
          trial = {remainder, 1'b0};
        end
        difference = {1'b0, trial} - {2'b00, divisor_in};
        bits[BITS-1-i] = !difference[TRIAL_BITS];
        if (bits[BITS-1-i]) begin
          remainder = difference[DIVISOR_BITS-1:0];
        end else begin
          remainder = trial[DIVISOR_BITS-1:0];
        end
      end
    end

    // Register the partial quotient
    if (k == 0) begin : first_bits
      always_ff @(posedge stage_clk[k]) begin
        quotient_q <= bits;
      end
    end else begin : more_bits
      always_ff @(posedge stage_clk[k]) begin
        quotient_q <= {stage[k-1].quotient_q, bits};
      end
    end

    // Register the remainder for the next stage
    if (k < STAGES - 1) begin : pass
      logic [DIVISOR_BITS-1:0] divisor_q;
      logic [DIVISOR_BITS-1:0] remainder_q;

      always_ff @(posedge stage_clk[k]) begin
        divisor_q <= divisor_in;
        remainder_q <= remainder;
      end
    end
  end

  assign quotient = stage[STAGES-1].quotient_q;

endmodule
