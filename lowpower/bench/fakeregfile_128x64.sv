// Bank macro model with a monitor of its clock edges

package rhe_bank_monitor;

  localparam int BANK_LIMIT = 16;

  typedef struct {
    int bank;
    bit write;
    bit enable;
    logic [6:0] address;
    logic [63:0] data;
    realtime at;
  } bank_event_t;

  // Record nothing until the level's testbench sets this at time 0, so that
  // other benches running this model do not pile up edges
  bit enabled = 1'b0;

  // Edges seen by every bank, oldest first, for the testbench to take
  bank_event_t events [$];
  string bank_path [BANK_LIMIT];
  logic [63:0] output_word [BANK_LIMIT];
  int instances = 0;
  int unnamed = 0;

  // Take the bank index from an instance path holding g_bank[<n>], also when
  // the netlist escapes the name; -1 when the path has none
  function automatic int bank_of(input string path);
    int value;
    int digits;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) != "g_bank[")
        continue;
      value = 0;
      digits = 0;
      for (int j = i + 7; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) begin
        value = 10 * value + int'(path[j] - "0");
        digits++;
      end
      if (digits > 0 && i + 7 + digits < path.len() && path[i + 7 + digits] == "]")
        return value;
    end
    return -1;
  endfunction

  function automatic int register(input string path);
    int bank;
    bank = bank_of(path);
    instances++;
    if (bank < 0 || bank >= BANK_LIMIT) begin
      unnamed++;
      $display("bank monitor: no bank index in instance %s", path);
      return -1;
    end
    if (bank_path[bank] != "")
      $display("bank monitor: bank %0d named twice, %s and %s", bank, bank_path[bank], path);
    bank_path[bank] = path;
    return bank;
  endfunction

  function automatic void record(input int bank, input bit write, input bit enable, input logic [6:0] address,
                                 input logic [63:0] data);
    bank_event_t item;
    if (!enabled)
      return;
    item.bank = bank;
    item.write = write;
    item.enable = enable;
    item.address = address;
    item.data = data;
    item.at = $realtime;
    events.push_back(item);
  endfunction

endpackage

module fakeregfile_128x64 (
  input  logic rclk,
  input  logic wclk,
  input  logic ren_in,
  input  logic wen_in,
  input  logic [6:0] raddr_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  int bank;

  initial
    bank = rhe_bank_monitor::register($sformatf("%m"));

  // Read port; a read that meets a write of the same word returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // Write port, masked by bit
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Keep the word at the output, which serves a skipped read
  always @(rdata_out)
    if (rhe_bank_monitor::enabled && bank >= 0)
      rhe_bank_monitor::output_word[bank] = rdata_out;

  // Report every clock edge, the read with the word it returns and the write
  // with the word it leaves
  always @(posedge rclk)
    rhe_bank_monitor::record(bank, 1'b0, ren_in, raddr_in, memory[raddr_in]);

  always @(posedge wclk)
    rhe_bank_monitor::record(bank, 1'b1, wen_in, waddr_in,
                             (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));

endmodule
