// Premises of the band read reuse

package reuse_premises_record;

  localparam int INSTANCE_LIMIT = 16;
  localparam int NONE = 32'h3FFF_FFFF;

  // Assertions of the checker
  localparam int ASSERTIONS = 3;
  localparam int READ_WORD_WRITTEN = 0;
  localparam int HELD_WRITE_DISTANCE = 1;
  localparam int READ_PLACEMENT = 2;
  localparam string ASSERTION_NAME [ASSERTIONS] = '{"read_word_written", "held_write_distance", "read_placement"};

  int instances = 0;
  string bank_path [INSTANCE_LIMIT];
  longint evaluated [ASSERTIONS][INSTANCE_LIMIT];
  longint failed [ASSERTIONS][INSTANCE_LIMIT];
  longint reads [INSTANCE_LIMIT];
  longint repeated_reads [INSTANCE_LIMIT];
  longint read_pulses [INSTANCE_LIMIT];
  longint held_writes [INSTANCE_LIMIT];
  int closest [INSTANCE_LIMIT];

  function automatic int register(input string path);
    int id;
    id = instances++;
    if (id >= INSTANCE_LIMIT) begin
      $display("ERROR: premise checker: more than %0d banks, %s is not counted", INSTANCE_LIMIT, path);
      return -1;
    end
    bank_path[id] = path;
    for (int a = 0; a < ASSERTIONS; a++) begin
      evaluated[a][id] = 0;
      failed[a][id] = 0;
    end
    reads[id] = 0;
    repeated_reads[id] = 0;
    read_pulses[id] = 0;
    held_writes[id] = 0;
    closest[id] = NONE;
    return id;
  endfunction

  function automatic void note_pass(input int id, input int assertion);
    if (id >= 0)
      evaluated[assertion][id]++;
  endfunction

  function automatic void note_failure(input int id, input int assertion, input string text);
    if (id < 0)
      return;
    evaluated[assertion][id]++;
    failed[assertion][id]++;
    $display("ERROR: %s: %s: %s", bank_path[id], ASSERTION_NAME[assertion], text);
  endfunction

  function automatic void note_read(input int id, input bit repeated, input int distance);
    if (id < 0)
      return;
    reads[id]++;
    if (repeated)
      repeated_reads[id]++;
    if (distance < closest[id])
      closest[id] = distance;
  endfunction

  function automatic void note_read_pulse(input int id);
    if (id >= 0)
      read_pulses[id]++;
  endfunction

  function automatic void note_held_write(input int id);
    if (id >= 0)
      held_writes[id]++;
  endfunction

  // Bank select of the warp unit, judged apart from the banks
  localparam string SELECT_NAME = "bank_select_in_range";
  int select_instances = 0;
  int select_banks = 0;
  longint select_evaluated = 0;
  longint select_failed = 0;
  int select_highest = -1;

  function automatic void register_select(input int banks);
    select_instances++;
    select_banks = banks;
  endfunction

  // Called at every point judged, with the assertion's verdict
  function automatic void note_select(input int rotation, input bit in_range, input string text);
    select_evaluated++;
    if (rotation > select_highest)
      select_highest = rotation;
    if (!in_range) begin
      select_failed++;
      $display("ERROR: %s: %s", SELECT_NAME, text);
    end
  endfunction

endpackage

// Edges counted from the first, as the testbench counts them, and the
// window in which a checker judges: from a reset on, until the next scan shift
module premises_window (
  input logic clk,
  input logic reset,
  input logic shift,
  output int edge_number,
  output logic checking
);

  logic armed = 1'b0;

  initial
    edge_number = 0;

  always_ff @(posedge clk)
    edge_number <= edge_number + 1;

  always_ff @(posedge clk) begin
    if (reset)
      armed <= 1'b1;
    else if (shift)
      armed <= 1'b0;
  end

  assign checking = armed & ~reset & ~shift;

endmodule

// One bank's traffic at the rhe_bank ports. A request sampled at edge k is
// read at edge k + 1; a write sampled at edge j lands at edge j.
module reuse_premises #(
  parameter int ADDRESS_BITS = 7
) (
  input logic clk,
  input logic reset,
  input logic test_enable,
  input logic request,
  input logic [ADDRESS_BITS-1:0] request_address,
  input logic read_enable,
  input logic [ADDRESS_BITS-1:0] read_address,
  input logic write_enable,
  input logic [ADDRESS_BITS-1:0] write_address
);

  localparam int WORDS = 1 << ADDRESS_BITS;
  localparam int NONE = reuse_premises_record::NONE;

  int id;
  initial
    id = reuse_premises_record::register($sformatf("%m"));

  // Judge traffic from a reset on, until the next scan shift
  int edge_number;
  logic checking;

  premises_window u_window (
    .clk         (clk),
    .reset       (reset),
    .shift       (test_enable),
    .edge_number (edge_number),
    .checking    (checking)
  );

  // Read landing at this edge
  logic read_now = 1'b0;
  logic [ADDRESS_BITS-1:0] read_word;
  logic read_checked = 1'b0;

  always_ff @(posedge clk) begin
    read_now <= checking & request;
    read_word <= request_address;
    read_checked <= checking;
  end

  // Word of the bank's latest read up to this edge, and a write of it here
  logic last_valid = 1'b0;
  logic [ADDRESS_BITS-1:0] last_word;
  logic latest_valid;
  logic [ADDRESS_BITS-1:0] latest_word;
  logic write_now;
  logic held_write;

  assign latest_valid = read_now | last_valid;
  assign latest_word = read_now ? read_word : last_word;
  assign write_now = checking & write_enable;
  assign held_write = write_now & latest_valid & (write_address == latest_word);

  // Words written since the reset, at earlier edges
  logic [WORDS-1:0] written = '0;

  always_ff @(posedge clk) begin
    if (!checking) begin
      last_valid <= 1'b0;
      written <= '0;
    end else begin
      last_valid <= latest_valid;
      last_word <= latest_word;
      if (write_now)
        written[write_address] <= 1'b1;
    end
  end

  // Edges since a write of the word last read, landed at or after that read
  logic write_seen = 1'b0;
  int write_age;
  int distance;

  always_comb begin
    distance = NONE;
    if (read_now && write_seen && last_valid && last_word == read_word)
      distance = write_age;
    if (held_write && write_address == read_word)
      distance = 0;
  end

  always_ff @(posedge clk) begin
    if (!checking || (read_now && !held_write)) begin
      write_seen <= 1'b0;
    end else if (held_write) begin
      write_seen <= 1'b1;
      write_age <= 1;
    end else if (write_seen && write_age < NONE) begin
      write_age <= write_age + 1;
    end
  end

  // Figures of the traffic judged
  always_ff @(posedge clk) begin
    if (read_checked && read_enable)
      reuse_premises_record::note_read_pulse(id);
    if (read_now)
      reuse_premises_record::note_read(id, last_valid && last_word == read_word, distance);
    if (held_write)
      reuse_premises_record::note_held_write(id);
  end

  // Premise of the reset clear: every read after reset is of a word written
  // since the reset, at an edge before the read
  read_word_written: assert property (@(posedge clk) read_now |-> written[read_word])
    reuse_premises_record::note_pass(id, reuse_premises_record::READ_WORD_WRITTEN);
  else
    reuse_premises_record::note_failure(id, reuse_premises_record::READ_WORD_WRITTEN,
      $sformatf("edge %0d: word %0d read, not written since the reset", edge_number + 1, read_word));

  // Premise of the write clear: no write of a held word lands on a read of
  // it or on either of the two edges before
  held_write_distance: assert property (@(posedge clk)
      read_now |-> !(held_write && write_address == read_word)
                   && !($past(held_write, 1) && $past(write_address, 1) == read_word)
                   && !($past(held_write, 2) && $past(write_address, 2) == read_word))
    reuse_premises_record::note_pass(id, reuse_premises_record::HELD_WRITE_DISTANCE);
  else
    reuse_premises_record::note_failure(id, reuse_premises_record::HELD_WRITE_DISTANCE,
      $sformatf("edge %0d: word %0d read, written while held %0s", edge_number + 1, read_word,
                distance == NONE ? "within the two edges before" : $sformatf("at edge %0d", edge_number + 1 - distance)));

  // Every read clock pulse must fall where this checker lands a read, or the
  // distances above are counted from the wrong edges
  read_placement: assert property (@(posedge clk) read_checked && read_enable |-> read_now && read_address == read_word)
    reuse_premises_record::note_pass(id, reuse_premises_record::READ_PLACEMENT);
  else
    reuse_premises_record::note_failure(id, reuse_premises_record::READ_PLACEMENT,
      $sformatf("edge %0d: read clock pulse on word %0d, where no read of it lands", edge_number + 1, read_address));

endmodule

// The bank that a point selects. The warp unit turns each point's band row
// count into a rotation, the bank of its candidate 0, which picks the bank
// every candidate reads. The rotation must name one of the level's banks
// (an index below the bank count) at every point, whatever the half-range.
// Where the bank count is a power of two the rotation's width alone keeps
// it in range; at six or ten banks only the band row count does.
module bank_select_check #(
  parameter int BANKS = 8,
  parameter int INDEX_BITS = 3
) (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic point_valid,
  input logic [INDEX_BITS-1:0] rotation
);

  initial
    reuse_premises_record::register_select(BANKS);

  // Judge points from a reset on, until the next scan shift
  int edge_number;
  logic checking;

  premises_window u_window (
    .clk         (clk),
    .reset       (reset),
    .shift       (scan_en),
    .edge_number (edge_number),
    .checking    (checking)
  );

  always_ff @(posedge clk) begin
    if (checking && point_valid) begin
      bank_select_in_range: assert (int'(rotation) < BANKS)
        reuse_premises_record::note_select(int'(rotation), 1'b1, "");
      else
        reuse_premises_record::note_select(int'(rotation), 1'b0,
          $sformatf("edge %0d: a point selects bank %0d, the level has %0d banks", edge_number + 1, rotation, BANKS));
    end
  end

endmodule

// Bank count and verdict of a run, to the file that +premises_report names
// or to the log
module reuse_premises_summary #(
  parameter int BANKS = 8
);

  import reuse_premises_record::*;

  localparam int STANDARD_OUTPUT = 32'h8000_0001;

  final begin : report
    string path;
    string test;
    string verdict;
    string figures;
    int file;
    int banks;
    longint failures;
    longint passes;
    longint total_reads;
    longint total_pulses;
    longint total_writes;

    file = STANDARD_OUTPUT;
    if ($value$plusargs("premises_report=%s", path)) begin
      file = $fopen(path, "a");
      if (file == 0) begin
        $display("ERROR: premise checker cannot open %s", path);
        file = STANDARD_OUTPUT;
      end
    end
    if (!$value$plusargs("test=%s", test))
      test = "?";

    // One line a bank
    banks = (instances < INSTANCE_LIMIT) ? instances : INSTANCE_LIMIT;
    $fdisplay(file, "premises run test=%s: %0d banks bound, %0d in the design", test, instances, BANKS);
    total_reads = 0;
    total_pulses = 0;
    total_writes = 0;
    for (int i = 0; i < banks; i++) begin
      figures = "";
      for (int a = 0; a < ASSERTIONS; a++)
        figures = {figures, $sformatf(", %s %0d evaluated %0d failed", ASSERTION_NAME[a], evaluated[a][i],
                                      failed[a][i])};
      $fdisplay(file, "premises bank %s: %0d reads (%0d of the word read last), %0d read clock pulses, %0d writes of a held word, closest ahead of a read %0s%s",
                bank_path[i], reads[i], repeated_reads[i], read_pulses[i], held_writes[i],
                closest[i] == NONE ? "none" : $sformatf("%0d", closest[i]), figures);
      total_reads += reads[i];
      total_pulses += read_pulses[i];
      total_writes += held_writes[i];
    end

    // Totals by assertion
    verdict = "";
    for (int a = 0; a < ASSERTIONS; a++) begin
      passes = 0;
      failures = 0;
      for (int i = 0; i < banks; i++) begin
        passes += evaluated[a][i] - failed[a][i];
        failures += failed[a][i];
      end
      $fdisplay(file, "premises assertion test=%s: %s %0d evaluated %0d failed", test, ASSERTION_NAME[a],
                passes + failures, failures);
      if (verdict == "" && failures > 0)
        verdict = $sformatf("FAIL: %s failed %0d times", ASSERTION_NAME[a], failures);
      if (verdict == "" && passes + failures == 0)
        verdict = $sformatf("FAIL: %s was never evaluated", ASSERTION_NAME[a]);
    end
    $fdisplay(file, "premises assertion test=%s: %s %0d evaluated %0d failed", test, SELECT_NAME,
              select_evaluated, select_failed);
    $fdisplay(file, "premises select test=%s: %0d checkers bound for %0d banks, highest bank selected %0d", test,
              select_instances, select_banks, select_highest);
    if (verdict == "" && select_failed > 0)
      verdict = $sformatf("FAIL: %s failed %0d times", SELECT_NAME, select_failed);
    if (verdict == "" && select_evaluated == 0)
      verdict = $sformatf("FAIL: %s was never evaluated", SELECT_NAME);
    $fdisplay(file, "premises total test=%s: %0d reads, %0d read clock pulses, %0d writes of a held word", test,
              total_reads, total_pulses, total_writes);

    // Fail a run that judged nothing as well as one that broke a premise
    if (instances != BANKS)
      verdict = $sformatf("FAIL: %0d checkers bound to %0d banks", instances, BANKS);
    else if (select_instances != 1 || select_banks != BANKS)
      verdict = $sformatf("FAIL: %0d bank select checkers bound for %0d banks, the design has %0d", select_instances,
                          select_banks, BANKS);
    else if (verdict == "" && total_reads == 0)
      verdict = "FAIL: no bank read to judge";
    else if (verdict == "")
      verdict = "PASS";
    $fdisplay(file, "premises verdict test=%s: %s", test, verdict);
    if (file != STANDARD_OUTPUT)
      $fclose(file);
  end

endmodule

bind rhe_bank reuse_premises #(.ADDRESS_BITS(rhe_pkg::BANK_ADDR_BITS)) u_reuse_premises (
  .clk             (clk),
  .reset           (rst_unit),
  .test_enable     (test_enable),
  .request         (request),
  .request_address (request_address),
  .read_enable     (read_enable),
  .read_address    (read_address),
  .write_enable    (write_enable),
  .write_address   (write_address)
);

bind burrow_rhe reuse_premises_summary #(.BANKS(rhe_pkg::BANKS)) u_reuse_premises_summary ();

bind rhe_warp bank_select_check #(.BANKS(rhe_pkg::BANKS), .INDEX_BITS(rhe_pkg::BANK_INDEX_BITS)) u_bank_select_check (
  .clk         (clk),
  .reset       (rst_q),
  .scan_en     (scan_en),
  .point_valid (band_valid),
  .rotation    (rotation)
);
