// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam real PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic luma_ready;
  logic prev_ready;
  logic res_valid;
  logic [63:0] res_data;

  burrow_rhe u_dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .luma_valid (1'b0),
    .luma_data  (32'd0),
    .luma_ready (luma_ready),
    .prev_valid (1'b0),
    .prev_data  (64'd0),
    .prev_ready (prev_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int segment;
  int cycles;
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];
  // Keep every chain's bit of a cycle in one packed word, because the simulator
  // drops writes into an unpacked array of dynamic arrays and would shift zeros
  bit [CHAINS-1:0] pattern [];
  int ones;
  int seed;

  // Drive bit t of each chain's pattern before edge t, and compare what
  // leaves the chain before edge t with the bit sent length cycles earlier.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("SCAN FAIL no traced length or polarity for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] < 1) begin
        $display("SCAN FAIL chain %0d has length %0d", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Build the patterns: a walking one, a walking zero, then random bits
    segment = longest + 16;
    cycles = 4 * segment + longest;
    pattern = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < cycles; t++) begin
        if (t < segment)
          pattern[t][chain] = (t == 3 + chain);
        else if (t < 2 * segment)
          pattern[t][chain] = (t != segment + 3 + chain);
        else if (t < 4 * segment)
          pattern[t][chain] = 1'($urandom(seed * 7919 + chain * 104729 + t));
        else
          pattern[t][chain] = 1'b0;
      end
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end

    // Read the patterns back before trusting them
    for (int chain = 0; chain < CHAINS; chain++) begin
      ones = 0;
      for (int t = 2 * segment; t < 4 * segment; t++)
        ones += pattern[t][chain];
      if (pattern.size() != cycles || !pattern[3 + chain][chain] || pattern[segment + 3 + chain][chain] ||
          ones < segment / 2 || ones > 3 * segment / 2) begin
        $display("SCAN FAIL pattern of chain %0d reads back wrong, %0d random ones in %0d bits", chain, ones,
                 2 * segment);
        $fatal(1);
      end
    end
    $display("shifting %0d cycles through %0d chains, longest %0d", cycles, CHAINS, longest);

    // Shift
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[t][chain];
      #(PERIOD_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[t - length[chain]][chain] ^ invert[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = t;
          end
        end
      end
      core_clk = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
      if (t % segment == segment - 1)
        $display("cycle %0d", t + 1);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0)
        $display("chain %0d: %0d bits out as sent, length %0d, %s", chain, checked[chain], length[chain],
                 invert[chain] ? "inverted" : "not inverted");
      else
        $display("chain %0d: %0d of %0d bits wrong, first at cycle %0d (bit %0d of the pattern)",
                 chain, errors[chain], checked[chain], first_error[chain], first_error[chain] - length[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $display("SCAN FAIL");
        $fatal(1);
      end
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
