// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

  localparam real PERIOD_NS = 0.941;
  localparam int MAX_BEATS = 16384;
  localparam int RESET_EDGES = 8;

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic luma_valid = 1'b0;
  logic [31:0] luma_data = '0;
  logic luma_ready;
  logic prev_valid = 1'b0;
  logic [63:0] prev_data = '0;
  logic prev_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  burrow_rhe u_dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .luma_valid (luma_valid),
    .luma_data  (luma_data),
    .luma_ready (luma_ready),
    .prev_valid (prev_valid),
    .prev_data  (prev_data),
    .prev_ready (prev_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [31:0] header [64];
  logic [31:0] luma_beats [MAX_BEATS];
  logic [63:0] prev_beats [MAX_BEATS];
  logic [127:0] expected [MAX_BEATS];
  int luma_count;
  int prev_count;
  int expect_count;

  string case_dir;
  int phase;
  int reset_at;
  int result_limit;
  int cycle_limit;

  int edge_count;
  int assert_edge;
  int release_edge;
  int luma_index;
  int prev_index;
  int result_index;
  int results_total;
  int errors;
  int x_checks;
  bit checking;
  bit stitched;

  // Count each kind of error, with its first and last edge, and print the
  // first few of each kind
  typedef enum int {LUMA_X, PREV_X, VALID_X, SCAN_X, DATA_X, CLOSED, OPENED, RESULT, KINDS} kind_t;
  string kind_names [KINDS] = '{"luma_ready unknown", "prev_ready unknown", "res_valid unknown",
                                "scan_out unknown", "res_data unknown while valid", "port open in reset",
                                "port closed at c + 4", "result mismatch"};
  int kind_count [KINDS];
  int kind_first [KINDS];
  int kind_last [KINDS];

  task automatic report(input kind_t kind, input string message);
    errors++;
    if (kind_count[kind] == 0)
      kind_first[kind] = edge_count + 1;
    kind_last[kind] = edge_count + 1;
    kind_count[kind]++;
    if (kind_count[kind] <= 5)
      $display("edge %0d: %s", edge_count + 1, message);
  endtask

  // Check the outputs as the coming edge samples them, against the edges of
  // the spec's reset section: closed from a + 3 to c + 3, open at c + 4, and
  // known from c + 3 on
  task automatic check_outputs();
    int coming;
    coming = edge_count + 1;
    if (coming >= assert_edge + 3 && coming <= release_edge + 3) begin
      if (luma_ready !== 1'b0 || prev_ready !== 1'b0 || res_valid !== 1'b0)
        report(CLOSED, $sformatf("luma_ready, prev_ready, res_valid are %b%b%b while the ports must be closed",
                         luma_ready, prev_ready, res_valid));
    end
    if (coming == release_edge + 4) begin
      if (luma_ready !== 1'b1 || prev_ready !== 1'b1)
        report(OPENED, $sformatf("luma_ready %b and prev_ready %b at edge c + 4", luma_ready, prev_ready));
    end
    if (coming >= release_edge + 3) begin
      x_checks++;
      if ($isunknown(luma_ready))
        report(LUMA_X, $sformatf("luma_ready is %b", luma_ready));
      if ($isunknown(prev_ready))
        report(PREV_X, $sformatf("prev_ready is %b", prev_ready));
      if ($isunknown(res_valid))
        report(VALID_X, $sformatf("res_valid is %b", res_valid));
      // Check scan_out only where the RTL drives it. In a stitched netlist it is
      // the last register of a chain, a datapath register without reset, so it
      // is unknown in functional mode until traffic reaches it, which is normal.
      if (!stitched && $isunknown(scan_out))
        report(SCAN_X, $sformatf("scan_out is %b", scan_out));
      if (res_valid === 1'b1 && $isunknown(res_data))
        report(DATA_X, $sformatf("res_data is %h while res_valid is high", res_data));
    end
  endtask

  // Take the transfers of the coming edge
  task automatic take_transfers();
    if (luma_valid && luma_ready === 1'b1)
      luma_index++;
    if (prev_valid && prev_ready === 1'b1)
      prev_index++;
    if (checking && res_ready && res_valid === 1'b1) begin
      if (result_index >= expect_count)
        report(RESULT, "result beyond the expected list");
      else if (res_data !== expected[result_index][127:64])
        report(RESULT, $sformatf("result %0d is %h, expected %h", result_index, res_data,
                         expected[result_index][127:64]));
      result_index++;
      results_total++;
    end
  endtask

  // One clock cycle: sample, rising edge, then new inputs at the falling edge
  task automatic cycle();
    #(PERIOD_NS / 2);
    check_outputs();
    take_transfers();
    core_clk = 1'b1;
    edge_count++;
    #(PERIOD_NS / 2);
    core_clk = 1'b0;
    luma_data = luma_beats[luma_index < luma_count ? luma_index : 0];
    prev_data = prev_beats[prev_index < prev_count ? prev_index : 0];
    luma_valid = checking && luma_index < luma_count;
    prev_valid = checking && prev_index < prev_count;
    if (edge_count % 500 == 0)
      $display("edge %0d: %0d luma, %0d prev beats taken, %0d results", edge_count, luma_index,
               prev_index, result_index);
    if (edge_count > cycle_limit) begin
      $display("no end after %0d edges, %0d of %0d results", edge_count, result_index, result_limit);
      errors++;
      close_run();
    end
  endtask

  // Hold the pin low for a few edges, then release it with the sources
  // restarting. The pin moves after a falling edge, so the next rising edge
  // is edge a or edge c.
  task automatic apply_reset();
    checking = 1'b0;
    luma_valid = 1'b0;
    prev_valid = 1'b0;
    core_rst_n = 1'b0;
    assert_edge = edge_count + 1;
    release_edge = 1 << 30;
    $display("edge %0d: core_rst_n low, edge a is %0d", edge_count, assert_edge);
    repeat (RESET_EDGES)
      cycle();

    core_rst_n = 1'b1;
    release_edge = edge_count + 1;
    $display("edge %0d: core_rst_n high, edge c is %0d", edge_count, release_edge);
    luma_index = 0;
    prev_index = 0;
    result_index = 0;
    checking = 1'b1;
    luma_valid = 1'b1;
    prev_valid = 1'b1;
    luma_data = luma_beats[0];
    prev_data = prev_beats[0];
  endtask

  initial begin
    // Read the case
    stitched = $test$plusargs("stitched");
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/reset";
    if (!$value$plusargs("phase=%d", phase))
      phase = 1;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 600;
    header[2 + 4 * phase] = 'x;
    $readmemh({case_dir, "/case.hex"}, header);
    if ($isunknown(header[2 + 4 * phase])) begin
      $display("FOURSTATE FAIL cannot read %s/case.hex phase %0d", case_dir, phase);
      $fatal(1);
    end
    luma_count = header[2 + 4 * phase];
    prev_count = header[3 + 4 * phase];
    expect_count = header[4 + 4 * phase];
    if (header[5 + 4 * phase] != 32'hffff_ffff) begin
      $display("FOURSTATE FAIL phase %0d of %s has a reset of its own", phase, case_dir);
      $fatal(1);
    end
    $readmemh($sformatf("%s/luma_p%0d.hex", case_dir, phase), luma_beats, 0, luma_count - 1);
    $readmemh($sformatf("%s/prev_p%0d.hex", case_dir, phase), prev_beats, 0, prev_count - 1);
    $readmemh($sformatf("%s/expect_p%0d.hex", case_dir, phase), expected, 0, expect_count - 1);
    if (!$value$plusargs("results=%d", result_limit) || result_limit > expect_count)
      result_limit = expect_count;
    cycle_limit = 4 * (reset_at + luma_count + prev_count) + 1000;
    $display("case %s phase %0d: %0d luma, %0d prev beats, %0d of %0d results checked", case_dir, phase,
             luma_count, prev_count, result_limit, expect_count);

    // Start from X: the pin is unknown for a few edges, then reset
    edge_count = 0;
    errors = 0;
    x_checks = 0;
    for (int kind = 0; kind < KINDS; kind++)
      kind_count[kind] = 0;
    results_total = 0;
    checking = 1'b0;
    assert_edge = 1 << 30;
    release_edge = 1 << 30;
    core_rst_n = 1'bx;
    repeat (3)
      cycle();
    apply_reset();

    // Reset again in mid-traffic, with the sources restarting
    if (reset_at > 0) begin
      while (luma_index < reset_at)
        cycle();
      $display("edge %0d: reset in mid-traffic after %0d results", edge_count, result_index);
      apply_reset();
    end

    // Run the stream
    while (result_index < result_limit)
      cycle();
    repeat (20)
      cycle();

    close_run();
  end

  // Print the summary and the verdict
  task automatic close_run();
    $display("%0d results compared, outputs checked at %0d edges, %0d errors", results_total, x_checks, errors);
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind_count[kind] != 0)
        $display("  %s: %0d times, edges %0d to %0d", kind_names[kind], kind_count[kind], kind_first[kind],
                 kind_last[kind]);
    end
    if (errors != 0) begin
      $display("FOURSTATE FAIL");
      $fatal(1);
    end
    $display("FOURSTATE PASS");
    $finish;
  endtask

endmodule
