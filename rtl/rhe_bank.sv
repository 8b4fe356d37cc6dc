// Band bank

module rhe_bank (
  input  logic clk,
  input  logic test_enable,
  input  logic read_enable,
  input  logic [rhe_pkg::BANK_ADDR_BITS-1:0] read_address,
  output logic [rhe_pkg::BANK_DATA_BITS-1:0] read_data,
  input  logic write_enable,
  input  logic [rhe_pkg::BANK_ADDR_BITS-1:0] write_address,
  input  logic [rhe_pkg::BANK_DATA_BITS-1:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Stop both macro clocks while idle
  rhe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  rhe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_memory (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({rhe_pkg::BANK_DATA_BITS{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
