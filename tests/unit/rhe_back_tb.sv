// Back-end unit testbench

`timescale 1ns / 1ps

module rhe_back_tb;
  import rhe_pkg::*;

  localparam int MAX_POINTS = 4096;
  localparam int MAX_FRAMES = 64;
  localparam int LATENCY = 13;
  localparam int RESET_FRAME = 5;
  localparam int WATCHDOG = 4000;
  localparam int CYCLE_LIMIT = 60000;

  logic clk = 1'b0;
  logic rst_sync = 1'b1;
  logic scan_en = 1'b0;

  logic [BANK_INDEX_BITS-1:0] s0_rotation;
  logic [CANDIDATES-1:0] s0_half;
  logic [CANDIDATES-1:0] s0_cand_valid;
  logic [BANKS-1:0][BANK_DATA_BITS-1:0] bank_rdata;
  logic s1_valid = 1'b0;
  logic [15:0] s1_census;
  logic s1_edge;
  logic s1_warp_saturated;
  logic signed [21:0] s1_rds;
  logic s1_mark = 1'b0;
  coeff_t frame_set;
  logic res_ready = 1'b0;
  logic res_valid;
  logic [63:0] res_data;
  logic credit_return;
  logic mark_done;

  rhe_back dut (
    .clk(clk),
    .rst_sync(rst_sync),
    .scan_en(scan_en),
    .s0_rotation(s0_rotation),
    .s0_half(s0_half),
    .s0_cand_valid(s0_cand_valid),
    .bank_rdata(bank_rdata),
    .s1_valid(s1_valid),
    .s1_census(s1_census),
    .s1_edge(s1_edge),
    .s1_warp_saturated(s1_warp_saturated),
    .s1_rds(s1_rds),
    .s1_mark(s1_mark),
    .frame_set(frame_set),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .credit_return(credit_return),
    .mark_done(mark_done)
  );

  // Run the clock at 941 ps
  always #0.4705 clk = ~clk;

  // Vectors
  logic [31:0] header [3];
  logic [127:0] points [MAX_POINTS];
  logic [BANKS*BANK_DATA_BITS-1:0] banks [MAX_POINTS];
  logic [191:0] frames [MAX_FRAMES];
  logic [MAX_POINTS-1:0] marked;
  int frame_of [MAX_POINTS];
  int frame_first [MAX_FRAMES];
  int point_count;
  int frame_count;

  // Bench state
  int unsigned random_state;
  int edge_number = 0;
  int passed = 0;
  int failed = 0;
  int next_issue = 0;
  int next_out = 0;
  int credits = OUT_DEPTH;
  int issue_edge [MAX_POINTS];
  int last_take = -1;
  int last_progress = 0;
  int applied_frame = -1;
  int marks_done = 0;
  int dropped = 0;
  int took_last_edge = 0;
  int took_marked_last_edge = 0;
  int stage1_point = -1;
  int ready_mode = 0;
  int ready_left = 0;
  int issue_mode = 0;
  int issue_left = 0;
  int reset_state = 0;
  int reset_edge = 0;
  int release_edge = 0;
  int reset_wait = 0;
  int reset_length = 0;
  int reset_done = 0;
  int stalled_cycles = 0;
  int held_edges = 0;
  int overlapped_changes = 0;
  int starved_edges = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return next_random() % limit;
  endfunction

  task automatic fail(string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL edge %0d: %s", edge_number, message);
    end
  endtask

  // Build the frame set from a coefficient record, the rest at random
  function automatic coeff_t coefficient_set(logic [191:0] record);
    coeff_t value;
    logic [$bits(coeff_t)+31:0] noise;
    for (int i = 0; i * 32 < $bits(coeff_t); i++) begin
      noise[32 * i +: 32] = next_random();
    end
    value = noise[$bits(coeff_t)-1:0];
    value.kscale = record[184:169];
    value.hscale = record[168:153];
    for (int i = 0; i < 16; i++) begin
      value.gain[i] = record[9 + 9 * i +: 9];
    end
    value.conf_min = record[8:1];
    value.packet_error = record[0];
    return value;
  endfunction

  // Load and index the vectors
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ seed;
    $readmemh("tests/cases/unit_back/case.hex", header);
    $readmemh("tests/cases/unit_back/points.hex", points);
    $readmemh("tests/cases/unit_back/banks.hex", banks);
    $readmemh("tests/cases/unit_back/frames.hex", frames);
    point_count = header[1];
    frame_count = header[2];
    if (header[0] != SEARCH_HALF_RANGE || point_count > MAX_POINTS || frame_count > MAX_FRAMES) begin
      $display("FAIL vectors made for half-range %0d with %0d points, %0d frames", header[0],
               point_count, frame_count);
      $display("0 passed, 1 failed");
      $finish;
    end
    frame_count = 0;
    for (int i = 0; i < point_count; i++) begin
      marked[i] = points[i][3];
      if (marked[i]) begin
        frame_first[frame_count] = i;
        frame_count++;
      end
      frame_of[i] = frame_count - 1;
    end
    $display("seed %0d: %0d points in %0d frames", seed, point_count, frame_count);
  end

  // Drive the front's stage registers, take results and check them
  always @(posedge clk) begin
    logic transfer;
    logic issue;
    int due;
    edge_number++;

    transfer = res_valid & res_ready;
    if (res_valid && !res_ready) begin
      held_edges++;
    end
    if (edge_number == 3) begin
      rst_sync <= 1'b0;
    end

    // Handshake outputs stay low through reset
    if (reset_state != 0 && edge_number >= reset_edge + 2 && edge_number <= release_edge + 2
        && res_valid) begin
      fail("res_valid high during reset");
    end

    // Credit and mark pulses follow the previous transfer
    if (reset_state == 0 && edge_number > 3) begin
      if (credit_return !== 1'(took_last_edge)) begin
        fail("credit_return does not follow the transfer");
      end
      if (mark_done !== 1'(took_marked_last_edge)) begin
        fail("mark_done does not follow the marked transfer");
      end
    end
    took_last_edge = 0;
    took_marked_last_edge = 0;
    if (credit_return && reset_state == 0) begin
      credits++;
    end
    if (mark_done && reset_state == 0) begin
      marks_done++;
    end

    // Check the result port against the vectors and the schedule
    if (next_out < next_issue && reset_state != 2) begin
      due = issue_edge[next_out] + 1 + LATENCY;
      if (last_take + 1 > due) begin
        due = last_take + 1;
      end
      if (transfer) begin
        if (edge_number < due) begin
          fail($sformatf("point %0d taken at edge %0d, due at %0d", next_out, edge_number, due));
        end else if (res_data !== points[next_out][127:64]) begin
          fail($sformatf("point %0d result %016h, expected %016h", next_out, res_data,
                         points[next_out][127:64]));
        end else begin
          passed++;
        end
        took_last_edge = 1;
        took_marked_last_edge = int'(marked[next_out]);
        last_take = edge_number;
        last_progress = edge_number;
        next_out++;
      end else if (edge_number >= due && res_ready) begin
        // A due result must go at the first edge with res_ready high
        fail($sformatf("point %0d not offered at edge %0d, due at %0d", next_out, edge_number, due));
      end
    end else if (transfer) begin
      fail("result offered with no point outstanding");
    end

    // Reset once in mid-traffic, ahead of one frame
    case (reset_state)
      0: begin
        if (reset_done == 0 && frame_count > RESET_FRAME && next_issue == frame_first[RESET_FRAME]) begin
          reset_wait++;
          if (reset_wait > 6) begin
            reset_state = 1;
            reset_edge = edge_number;
            reset_length = 1 + int'(below(5));
            release_edge = edge_number + reset_length;
            rst_sync <= 1'b1;
          end
        end
      end
      1: begin
        // Results still taken at the first edge after the reset count; later ones are discarded
        if (edge_number == reset_edge + 1) begin
          dropped += next_issue - next_out;
          next_out = next_issue;
          reset_state = 2;
        end
      end
      2: begin
        if (edge_number == release_edge + 2) begin
          credits = OUT_DEPTH;
          marks_done = 0;
          frame_set <= coefficient_set(frames[RESET_FRAME]);
          applied_frame = RESET_FRAME;
          last_take = edge_number;
          took_last_edge = 0;
          reset_state = 0;
          reset_done = 1;
        end
      end
      default: begin
      end
    endcase

    if (reset_state != 0 && edge_number == release_edge) begin
      rst_sync <= 1'b0;
    end

    // Pick the ready and issue patterns
    if (ready_left == 0) begin
      ready_mode = int'(below(5));
      ready_left = 10 + int'(below(200));
    end
    ready_left--;
    if (issue_left == 0) begin
      issue_mode = int'(below(4));
      issue_left = 10 + int'(below(300));
    end
    issue_left--;

    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= below(2) == 0;
      2: res_ready <= below(10) == 0;
      3: res_ready <= below(10) != 0;
      default: res_ready <= 1'b1;
    endcase
    if (reset_done && edge_number <= release_edge + 4) begin
      res_ready <= 1'b1;
    end

    // Start the next frame once the current frame's first result is taken
    if (applied_frame < 0) begin
      if (edge_number > 4) begin
        frame_set <= coefficient_set(frames[0]);
        applied_frame = 0;
      end
    end else if (reset_state == 0 && applied_frame + 1 < frame_count
                 && !(reset_done == 0 && applied_frame + 1 >= RESET_FRAME)
                 && marks_done > applied_frame - (reset_done ? RESET_FRAME : 0)
                 && next_issue > frame_first[applied_frame] && below(4) == 0) begin
      frame_set <= coefficient_set(frames[applied_frame + 1]);
      applied_frame++;
      if (next_out < next_issue || next_issue < frame_first[applied_frame]) begin
        overlapped_changes++;
      end
    end

    // Issue a point while credits last
    issue = 1'b0;
    if (credits == 0) begin
      starved_edges++;
    end
    if (reset_state == 0 && edge_number > 6 && next_issue < point_count && credits > 0
        && applied_frame >= frame_of[next_issue]
        && !(reset_done == 0 && frame_count > RESET_FRAME && frame_of[next_issue] >= RESET_FRAME)
        && !(marked[next_issue] && applied_frame != frame_of[next_issue])) begin
      case (issue_mode)
        0: issue = 1'b1;
        1: issue = below(10) < 7;
        2: issue = below(10) < 3;
        default: issue = below(10) < 9;
      endcase
      if (reset_done && edge_number == release_edge + 2) begin
        issue = 1'b1;
      end
    end

    // Stage 1 follows the point issued at the previous edge
    if (stage1_point >= 0) begin
      s1_valid <= 1'b1;
      s1_census <= points[stage1_point][39:24];
      s1_edge <= points[stage1_point][2];
      s1_warp_saturated <= points[stage1_point][1];
      s1_rds <= points[stage1_point][61:40];
      s1_mark <= points[stage1_point][3];
    end else begin
      s1_valid <= 1'b0;
      s1_census <= 16'(next_random());
      s1_edge <= 1'(next_random());
      s1_warp_saturated <= 1'(next_random());
      s1_rds <= 22'(next_random());
      s1_mark <= below(4) == 0;
    end

    // Stage 0 and the bank words of the issued point
    if (issue) begin
      s0_rotation <= points[next_issue][4 +: BANK_INDEX_BITS];
      s0_half <= points[next_issue][8 +: CANDIDATES];
      s0_cand_valid <= points[next_issue][16 +: CANDIDATES];
      bank_rdata <= banks[next_issue];
      issue_edge[next_issue] = edge_number;
      stage1_point = next_issue;
      next_issue++;
      credits--;
    end else begin
      s0_rotation <= BANK_INDEX_BITS'(next_random());
      s0_half <= CANDIDATES'(next_random());
      s0_cand_valid <= CANDIDATES'(next_random());
      for (int b = 0; b < BANKS; b++) begin
        bank_rdata[b] <= {next_random(), next_random()};
      end
      stage1_point = -1;
    end

    // Finish when every point is out, or on a hang
    if (next_out == point_count && next_issue == point_count) begin
      stalled_cycles++;
      if (stalled_cycles > 40) begin
        if (credits != OUT_DEPTH) begin
          fail($sformatf("%0d credits at the end, expected %0d", credits, OUT_DEPTH));
        end
        if (res_valid) begin
          fail("result offered after the last point");
        end
        $display("%0d results checked, %0d discarded by the reset, %0d edges", passed, dropped,
                 edge_number);
        $display("stalls: %0d edges with a result held, %0d edges with no credit", held_edges,
                 starved_edges);
        $display("frames: %0d of %0d frame sets changed while the previous frame was in flight",
                 overlapped_changes, frame_count - 2);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
        end
        $finish;
      end
    end
    if (edge_number - last_progress > WATCHDOG && reset_state == 0 || edge_number > CYCLE_LIMIT) begin
      fail($sformatf("no progress: %0d of %0d points out", next_out, point_count));
      $display("%0d passed, %0d failed", passed, failed);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
