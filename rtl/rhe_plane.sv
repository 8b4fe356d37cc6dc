// Plane value along the point order

module rhe_plane #(
  parameter int WIDTH = 27
) (
  input  logic clk,
  input  logic advance,
  input  logic start,
  input  logic new_row,
  input  logic row_one,
  input  logic new_strip,
  input  logic signed [WIDTH-1:0] origin,
  input  logic signed [15:0] column_coeff,
  input  logic signed [15:0] row_coeff,
  output logic signed [WIDTH-1:0] value
);

  logic signed [15:0] column_step;
  logic signed [15:0] row_step;
  logic signed [WIDTH-1:0] row_value;
  logic signed [WIDTH-1:0] strip_value;
  logic signed [WIDTH-1:0] next_column;
  logic signed [WIDTH-1:0] next_row;

  assign next_column = value + WIDTH'(column_step);
  assign next_row = row_value + WIDTH'(row_step);

  // Step to the point that enters
  always_ff @(posedge clk) begin
    if (advance) begin
      if (start) begin
        column_step <= column_coeff;
        row_step <= row_coeff;
        value <= origin;
        row_value <= origin;
      end else if (new_strip) begin
        value <= strip_value;
        row_value <= strip_value;
      end else if (new_row) begin
        value <= next_row;
        row_value <= next_row;
      end else begin
        value <= next_column;
      end
    end
  end

  // Keep the next strip's origin, one step past the end of row 0
  always_ff @(posedge clk) begin
    if (advance && row_one) begin
      strip_value <= next_column;
    end
  end

endmodule
