// Reciprocal unit testbench

`timescale 1ns/1ps

module rhe_recip_tb;

  localparam int STEPS = 3;

  logic clk = 1'b0;
  logic [15:0] divisor = 16'd1;
  logic [16:0] quotient_w [STEPS];
  logic [20:0] quotient_d [STEPS];
  int passed = 0;
  int failed = 0;

  always #0.5 clk = !clk;

  // Both reciprocals at one, two and three quotient bits a stage
  for (genvar s = 0; s < STEPS; s++) begin : unit
    localparam int W_STAGES = (17 + s) / (s + 1);
    localparam int D_STAGES = (21 + s) / (s + 1);

    rhe_recip #(
      .DIVISOR_BITS(16),
      .QUOTIENT_BITS(17),
      .EXPONENT(28),
      .STEP(s + 1)
    ) u_recip_w (
      .stage_clk({W_STAGES{clk}}),
      .divisor(divisor),
      .quotient(quotient_w[s])
    );

    rhe_recip #(
      .DIVISOR_BITS(16),
      .QUOTIENT_BITS(21),
      .EXPONENT(20),
      .STEP(s + 1)
    ) u_recip_d (
      .stage_clk({D_STAGES{clk}}),
      .divisor(divisor),
      .quotient(quotient_d[s])
    );
  end

  function automatic int latency(int bits, int step);
    return (bits + step - 1) / step;
  endfunction

  // Check every divisor against the floor quotient, after each unit's own latency
  initial begin
    longint unsigned history [0:31];
    longint unsigned d;
    longint unsigned want_w;
    longint unsigned want_d;
    for (int i = 0; i < 32; i++) begin
      history[i] = 0;
    end
    $display("reciprocal unit test: every divisor at steps 1 to %0d", STEPS);
    for (int n = 1; n <= 65535 + 32; n++) begin
      @(posedge clk);
      for (int i = 31; i > 0; i--) begin
        history[i] = history[i-1];
      end
      history[0] = divisor;
      #0.1;
      for (int s = 0; s < STEPS; s++) begin
        d = history[latency(17, s + 1) - 1];
        if (d >= 4096) begin
          want_w = (64'd1 << 28) / d;
          if (quotient_w[s] == 17'(want_w)) begin
            passed++;
          end else begin
            failed++;
            if (failed <= 10) begin
              $display("FAIL rw step %0d divisor %0d: got %0d want %0d", s + 1, d, quotient_w[s], want_w);
            end
          end
        end
        d = history[latency(21, s + 1) - 1];
        if (d >= 1) begin
          want_d = (64'd1 << 20) / d;
          if (quotient_d[s] == 21'(want_d)) begin
            passed++;
          end else begin
            failed++;
            if (failed <= 10) begin
              $display("FAIL rd step %0d divisor %0d: got %0d want %0d", s + 1, d, quotient_d[s], want_d);
            end
          end
        end
      end
      if (n < 65535) begin
        divisor <= 16'(n + 1);
      end else begin
        divisor <= 16'd0;
      end
      if (n % 16384 == 0) begin
        $display("divisor %0d: %0d passed, %0d failed", n, passed, failed);
      end
    end
    if (passed != 3 * (65535 + 61440)) begin
      $display("FAIL %0d checks made, %0d expected", passed + failed, 3 * (65535 + 61440));
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
