// Result buffer and port

module rhe_output
  import rhe_pkg::*;
(
  input  logic clk,
  input  logic rst_sync,
  input  logic scan_en,

  input  logic s11_valid,
  input  logic s11_mark,
  input  logic [63:0] s11_result,

  input  logic res_ready,
  output logic res_valid,
  output logic [63:0] res_data,
  output logic credit_return,
  output logic mark_done
);

  // The output register holds one of the OUT_DEPTH results the credits allow
  localparam int DEPTH = OUT_DEPTH - 1;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 2);
  localparam int FIELD_BITS = 57;

  logic reset_copy;

  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][FIELD_BITS:0] entry;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic popped;
  logic res_mark;
  logic [FIELD_BITS-1:0] res_fields;
  logic [FIELD_BITS-1:0] fields;

  logic [INDEX_BITS-1:0] write_next;
  logic [INDEX_BITS-1:0] read_next;
  logic [INDEX_BITS-1:0] head;
  logic [FIELD_BITS:0] head_entry;
  logic available;
  logic load;

  // Keep the unit's own reset copy
  always_ff @(posedge clk) begin
    reset_copy <= rst_sync;
  end

  // Store only the result bits that can be nonzero: bits 42:36 (confidence
  // below its step of 8 and the high flags) are always zero.
  assign fields = {s11_result[63:43], s11_result[35:0]};

  // Write each result into its own gated entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rhe_clock_gate u_entry_gate (
      .clk(clk),
      .enable(s11_valid && (write_index == INDEX_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [FIELD_BITS:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {s11_mark, fields};
    end

    assign entry[i] = stored;
  end

  // Step the indices around the buffer
  always_comb begin
    write_next = (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
    read_next = (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
  end

  // The read index and count trail the output register by one cycle, so that
  // res_ready feeds nothing but the output register and two flags.
  always_comb begin
    head = popped ? read_next : read_index;
    available = count > COUNT_BITS'(popped);
    load = res_ready | ~res_valid;
  end

  always_ff @(posedge clk) begin
    if (reset_copy) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      popped <= 1'b0;
    end else begin
      if (s11_valid) begin
        write_index <= write_next;
      end
      if (popped) begin
        read_index <= read_next;
      end
      count <= count + COUNT_BITS'(s11_valid) - COUNT_BITS'(popped);
      popped <= load & available;
    end
  end

  // Load the output register from the head entry
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | ((head == INDEX_BITS'(i)) ? entry[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {res_mark, res_fields} <= head_entry;
    end
  end

  assign res_data = {res_fields[FIELD_BITS-1:36], 7'b0000000, res_fields[35:0]};

  always_ff @(posedge clk) begin
    if (rst_sync | reset_copy) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= available;
    end
  end

  // Return a credit for every result taken
  always_ff @(posedge clk) begin
    if (reset_copy) begin
      credit_return <= 1'b0;
      mark_done <= 1'b0;
    end else begin
      credit_return <= res_valid & res_ready;
      mark_done <= res_valid & res_ready & res_mark;
    end
  end

endmodule
