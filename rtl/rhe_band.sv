// Previous-band input and bank writes

module rhe_band
  import rhe_pkg::*;
(
  input  logic clk,
  input  logic rst_sync,

  // Previous-band port
  input  logic prev_valid,
  input  logic [63:0] prev_data,
  output logic prev_ready,

  // Retirement floor of the next point to issue, and rows written
  input  logic [7:0] retire_floor,
  output logic [7:0] rows_received,

  // Bank writes
  output logic [BANKS-1:0] write_enable,
  output logic [BANK_ADDR_BITS-1:0] write_address,
  output logic [BANK_DATA_BITS-1:0] write_data
);

  localparam int SLOTS = 5;

  logic rst_unit;

  // Input register
  logic prev_taken;
  logic [63:0] prev_word;

  // Running row count and its place in the banks
  logic [4:0] beat;
  logic [BANK_INDEX_BITS-1:0] bank;
  logic [2:0] slot;
  logic [BANK_ADDR_BITS-1:0] address;
  logic [BANK_ADDR_BITS-1:0] slot_address;
  logic [7:0] row_count;
  logic row_end;
  logic bank_wrap;
  logic slot_wrap;

  // Ready look-ahead
  logic [1:0] ahead;
  logic start_ahead;
  logic signed [7:0] reach;
  logic block;

  // Copy the synchronised reset
  always_ff @(posedge clk) begin
    rst_unit <= rst_sync;
  end

  // Register the port
  always_ff @(posedge clk) begin
    if (rst_unit)
      prev_taken <= 1'b0;
    else
      prev_taken <= prev_valid & prev_ready;
  end

  always_ff @(posedge clk) begin
    prev_word <= prev_data;
  end

  // Write the beat into bank n mod B, slot (n div B) mod 5
  for (genvar index = 0; index < BANKS; index++) begin : g_enable
    assign write_enable[index] = prev_taken & (bank == BANK_INDEX_BITS'(index));
  end

  assign write_address = address;
  assign write_data = prev_word;

  // Step the running row count
  assign row_end = beat == 5'(BAND_ROW_WORDS - 1);
  assign bank_wrap = bank == BANK_INDEX_BITS'(BANKS - 1);
  assign slot_wrap = slot == 3'(SLOTS - 1);
  assign slot_address = slot_wrap ? '0 : address + 7'd1;

  always_ff @(posedge clk) begin
    if (rst_unit) begin
      beat <= '0;
      bank <= '0;
      slot <= '0;
      address <= '0;
      row_count <= '0;
    end else if (prev_taken) begin
      beat <= row_end ? 5'd0 : beat + 5'd1;
      if (row_end) begin
        row_count <= row_count + 8'd1;
        bank <= bank_wrap ? '0 : bank + BANK_INDEX_BITS'(1);
        if (bank_wrap)
          slot <= slot_wrap ? 3'd0 : slot + 3'd1;
        address <= bank_wrap ? slot_address : address - 7'(BAND_ROW_WORDS - 1);
      end else begin
        address <= address + 7'd1;
      end
    end
  end

  assign rows_received = row_count;

  // Admit a new row only while it replaces a row that no point still to
  // issue can read. The beat judged lies ahead of the counters by the beat
  // in the input register and the beat that the present prev_ready may take.
  assign ahead = {1'b0, prev_taken} + {1'b0, prev_ready};
  assign start_ahead = (ahead == 2'd1) ? row_end
                     : (ahead == 2'd2) ? (beat == 5'(BAND_ROW_WORDS - 2))
                     : (beat == 5'd0);
  assign reach = retire_floor + 8'(BAND_ROWS - 1) - row_count - {7'd0, ahead != 2'd0};
  assign block = start_ahead & (reach < 0);

  // Drive the ready flop, closed through reset
  always_ff @(posedge clk) begin
    if (rst_sync || rst_unit)
      prev_ready <= 1'b0;
    else
      prev_ready <= ~block;
  end

endmodule
