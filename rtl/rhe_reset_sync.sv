// Reset synchroniser

module rhe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync
);

  logic stage_n;
  logic sync_n;

  // Sample the pin twice, with no reset of their own
  always_ff @(posedge clk) begin
    stage_n <= rst_n;
    sync_n <= stage_n;
  end

  assign rst_sync = ~sync_n;

endmodule
