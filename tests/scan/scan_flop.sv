// Scan flop model for the shift simulation

module scan_flop (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  always_ff @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule
