// Road-height estimator package

package rhe_pkg;

  // Search size
  parameter int SEARCH_HALF_RANGE = 3;

  localparam int CANDIDATES = 2 * SEARCH_HALF_RANGE + 1;
  localparam int BANKS = 2 * SEARCH_HALF_RANGE + 2;
  localparam int BANK_INDEX_BITS = $clog2(BANKS);
  localparam int BAND_ROWS = 5 * BANKS;
  localparam int WINDOW_HALF = (BAND_ROWS - 2) / 2;

  // Bank geometry
  localparam int BANK_WORDS = 128;
  localparam int BANK_ADDR_BITS = 7;
  localparam int BANK_DATA_BITS = 64;
  localparam int BAND_ROW_WORDS = 24;

  // Output buffer entries, the core depth plus the credit loop
  localparam int OUT_DEPTH = 18;

  // Frame packet header
  localparam logic [15:0] SYNC_PATTERN = 16'hA5C3;
  localparam logic [7:0] TYPE_FRAME = 8'h01;
  localparam logic [7:0] PACKET_LENGTH = 8'd20;

  // Coefficient set of one frame
  typedef struct packed {
    logic [4:0] strips;
    logic [8:0] rows;
    logic signed [4:0] band_offset;
    logic signed [15:0] h00;
    logic signed [15:0] h01;
    logic signed [23:0] h02;
    logic signed [15:0] h10;
    logic signed [15:0] h11;
    logic signed [23:0] h12;
    logic signed [15:0] h20;
    logic signed [15:0] h21;
    logic signed [15:0] h22;
    logic signed [15:0] ex;
    logic signed [15:0] ey;
    logic signed [15:0] oa;
    logic signed [15:0] oja;
    logic signed [15:0] ob;
    logic signed [15:0] ojb;
    logic [15:0] kscale;
    logic [15:0] hscale;
    logic [15:0][8:0] gain;
    logic [7:0] conf_min;
    logic packet_error;
  } coeff_t;

  // Warp queue entry: the bank reads of one point
  typedef struct packed {
    logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_addr;
    logic [BANKS-1:0] bank_read;
    logic [BANK_INDEX_BITS-1:0] rotation;
    logic [CANDIDATES-1:0] half;
    logic [CANDIDATES-1:0] cand_valid;
    logic signed [21:0] rds;
    logic warp_saturated;
  } warp_entry_t;

endpackage
