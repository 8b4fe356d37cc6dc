// Grid rows and census window

module rhe_census (
  input  logic clk,
  input  logic test_enable,

  // Pixel beat from the input register
  input  logic pixel_valid,
  input  logic [31:0] pixel_data,
  input  logic [4:0] pixel_beat,
  input  logic pixel_odd,
  input  logic [2:0] pixel_buffer,

  // Window selects of the point decided at this edge, and its issue
  input  logic select_first,
  input  logic [5:0] select_column,
  input  logic [4:0][2:0] select_rows,
  input  logic window_load,

  // Census of the point issued one edge before
  output logic [15:0] census
);

  localparam int COLUMNS = 40;
  localparam int PAIRS = COLUMNS / 2;
  localparam int BUFFERS = 8;

  // Pair sums of the even pixel row, two per beat
  logic [PAIRS-1:0][1:0][8:0] pair_sum;
  logic [31:0][1:0][8:0] pair_sum_padded;
  logic [1:0][8:0] beat_sum;
  logic [4:0] next_beat;
  logic [1:0][8:0] next_sum;
  logic [1:0][9:0] upper_sum;
  logic [1:0][9:0] block_sum;
  logic [1:0][7:0] grid_value;

  // Grid rows, one buffer per grid row modulo 8
  logic [BUFFERS-1:0][COLUMNS-1:0][7:0] grid;
  logic [BUFFERS-1:0][63:0][7:0] grid_padded;

  // Window rows dy = -2 to 2, columns dx = -2 to 2
  logic [BUFFERS-1:0][7:0] buffer_column;
  logic [4:0][7:0] new_column;
  logic [4:0][7:0] column_zero;
  logic [4:0][7:0] column_one;
  logic [BUFFERS-1:0][5:0] window_column;
  logic [4:0] window_first;
  logic [4:0][2:0] window_rows;
  logic [4:0][4:0][7:0] window;
  logic [7:0] centre;
  logic [15:0][7:0] ring;
  logic window_clk;

  // Add the horizontal pairs of the beat
  assign beat_sum[0] = {1'b0, pixel_data[7:0]} + {1'b0, pixel_data[15:8]};
  assign beat_sum[1] = {1'b0, pixel_data[23:16]} + {1'b0, pixel_data[31:24]};

  // Store the pair sums of an even row
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic pair_clk;

    rhe_clock_gate u_gate (
      .clk         (clk),
      .enable      (pixel_valid & ~pixel_odd & (pixel_beat == 5'(pair))),
      .test_enable (test_enable),
      .gated_clk   (pair_clk)
    );

    logic [1:0][8:0] sums;

    always_ff @(posedge pair_clk) begin
      sums <= beat_sum;
    end

    assign pair_sum[pair] = sums;
  end

  // Fetch the even row's pair sums for the beat after this one, with the
  // rounding term added, so that an odd beat's average needs one adder
  assign next_beat = (pixel_beat == 5'(PAIRS - 1)) ? 5'd0 : pixel_beat + 5'd1;
  // Pad the sums to the index range with zeros. The index never passes the
  // last pair, but a read past the end would otherwise have no defined value,
  // which the equivalence proof against the RTL cannot pair.
  assign pair_sum_padded = {{((32 - PAIRS) * 18){1'b0}}, pair_sum};
  assign next_sum = pair_sum_padded[next_beat];

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      for (int half = 0; half < 2; half++)
        upper_sum[half] <= {1'b0, next_sum[half]} + 10'd2;
    end
  end

  // Average the 2x2 blocks of an odd row
  for (genvar half = 0; half < 2; half++) begin : g_average
    assign block_sum[half] = upper_sum[half] + {1'b0, beat_sum[half]};
    assign grid_value[half] = block_sum[half][9:2];
  end

  // Write two grid values of an odd row into the row's buffer
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      logic pair_clk;

      rhe_clock_gate u_gate (
        .clk         (clk),
        .enable      (pixel_valid & pixel_odd & (pixel_buffer == 3'(buffer)) & (pixel_beat == 5'(pair))),
        .test_enable (test_enable),
        .gated_clk   (pair_clk)
      );

      logic [1:0][7:0] values;

      always_ff @(posedge pair_clk) begin
        values <= grid_value;
      end

      assign grid[buffer][2 * pair + 1 -: 2] = values;
    end

    // Pad the row to the index range with zeros, as for the pair sums
    assign grid_padded[buffer] = {{((64 - COLUMNS) * 8){1'b0}}, grid[buffer]};
    assign buffer_column[buffer] = grid_padded[buffer][window_column[buffer]];
  end

  // Register the selects of the decided point, with a copy of the column
  // per buffer and of the first-point flag per window row to split their
  // fan-out over the column multiplexers and the window
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < BUFFERS; buffer++)
      window_column[buffer] <= select_column;
    for (int row = 0; row < 5; row++)
      window_first[row] <= select_first;
    window_rows <= select_rows;
  end

  // Select each window row from its buffer
  for (genvar row = 0; row < 5; row++) begin : g_row
    assign new_column[row] = buffer_column[window_rows[row]];
    assign column_zero[row] = grid[window_rows[row]][0];
    assign column_one[row] = grid[window_rows[row]][1];
  end

  // Slide the window by one column, or load a row's first window with its
  // left columns clamped to column 0
  rhe_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  for (genvar row = 0; row < 5; row++) begin : g_window
    always_ff @(posedge window_clk) begin
      if (window_first[row]) begin
        window[row][0] <= column_zero[row];
        window[row][1] <= column_zero[row];
        window[row][2] <= column_zero[row];
        window[row][3] <= column_one[row];
      end else begin
        window[row][0] <= window[row][1];
        window[row][1] <= window[row][2];
        window[row][2] <= window[row][3];
        window[row][3] <= window[row][4];
      end
      window[row][4] <= new_column[row];
    end
  end

  // Walk the ring clockwise from the top left corner
  assign centre = window[2][2];
  assign ring[0] = window[0][0];
  assign ring[1] = window[0][1];
  assign ring[2] = window[0][2];
  assign ring[3] = window[0][3];
  assign ring[4] = window[0][4];
  assign ring[5] = window[1][4];
  assign ring[6] = window[2][4];
  assign ring[7] = window[3][4];
  assign ring[8] = window[4][4];
  assign ring[9] = window[4][3];
  assign ring[10] = window[4][2];
  assign ring[11] = window[4][1];
  assign ring[12] = window[4][0];
  assign ring[13] = window[3][0];
  assign ring[14] = window[2][0];
  assign ring[15] = window[1][0];

  // Compare the ring with the centre
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 16; bit_index++)
      census[bit_index] <= ring[bit_index] > centre;
  end

endmodule
