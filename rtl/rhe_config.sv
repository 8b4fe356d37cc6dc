// Luma input, packet parser and frame counting

module rhe_config
  import rhe_pkg::*;
(
  input  logic clk,
  input  logic rst_sync,
  input  logic test_enable,

  // Luma port
  input  logic luma_valid,
  input  logic [31:0] luma_data,
  output logic luma_ready,

  // Frame hand-over
  input  logic mark_done,
  input  logic [4:0] issue_row,
  output logic frame_start,
  output coeff_t frame_set,

  // Pixel beat in the input register
  output logic pixel_valid,
  output logic [31:0] pixel_data,
  output logic [4:0] pixel_beat,
  output logic pixel_odd,
  output logic [2:0] pixel_buffer,

  // Position of that beat in the luma stream
  output logic [1:0] luma_strip_id,
  output logic [9:0] luma_pixel_row
);

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_PAYLOAD,
    PARSE_DISCARD,
    PARSE_PIXELS
  } parse_state_t;

  logic rst_unit;

  // Input register
  logic luma_taken;
  logic [31:0] luma_word;

  // Parser
  parse_state_t state;
  logic [7:0] remaining;
  logic [2:0] payload_type;
  logic [3:0] payload_index;
  logic mark_pending;
  coeff_t shadow;

  // Frame counters
  logic [9:0] last_pixel_row;
  logic [4:0] last_strip;
  logic [4:0] beat;
  logic [9:0] pixel_row;
  logic [4:0] strip;
  logic [1:0] strip_id;
  logic [4:0] grid_row;

  // Header fields of the input register
  logic sync_match;
  logic [7:0] header_type;
  logic [7:0] header_length;
  logic type_known;
  logic [7:0] type_length;
  logic header_good;
  logic start_now;
  logic header_now;
  logic payload_now;
  logic discard_now;
  logic last_remaining;

  // Payload fields
  logic [4:0] geometry_strips;
  logic [8:0] geometry_rows;
  logic [4:0] geometry_offset;
  logic geometry_good;

  // Counter steps
  logic pixel_now;
  logic row_end;
  logic strip_end;
  logic frame_end;

  // Ready look-ahead
  logic [1:0] ahead;
  logic [8:0] local_row;
  logic row_is_5;
  logic row_is_6;
  logic row_is_7;
  logic signed [4:0] lead_this;
  logic signed [4:0] lead_next;
  logic fits_this;
  logic fits_next;
  logic fits_first;
  logic at_last_pixel_row;
  logic at_last_strip;
  logic start_ahead;
  logic end_ahead;
  logic hold_header;
  logic block;

  logic frame_clk;

  // Copy the synchronised reset
  always_ff @(posedge clk) begin
    rst_unit <= rst_sync;
  end

  // Register the port
  always_ff @(posedge clk) begin
    if (rst_unit)
      luma_taken <= 1'b0;
    else
      luma_taken <= luma_valid & luma_ready;
  end

  always_ff @(posedge clk) begin
    luma_word <= luma_data;
  end

  // Decode the header fields
  assign sync_match = luma_word[31:16] == SYNC_PATTERN;
  assign header_type = luma_word[15:8];
  assign header_length = luma_word[7:0];

  always_comb begin
    type_known = 1'b1;
    unique case (header_type)
      TYPE_START:      type_length = 8'd0;
      TYPE_GEOMETRY:   type_length = 8'd1;
      TYPE_HOMOGRAPHY: type_length = 8'd6;
      TYPE_EPIPOLE:    type_length = 8'd1;
      TYPE_SCALE:      type_length = 8'd1;
      TYPE_FILTER:     type_length = 8'd9;
      default: begin
        type_known = 1'b0;
        type_length = 8'd0;
      end
    endcase
  end

  assign header_good = sync_match & type_known & (header_length == type_length);
  assign header_now = luma_taken & (state == PARSE_HEADER);
  assign start_now = header_now & header_good & (header_type == TYPE_START);
  assign payload_now = luma_taken & (state == PARSE_PAYLOAD);
  assign discard_now = luma_taken & (state == PARSE_DISCARD);
  assign pixel_now = luma_taken & (state == PARSE_PIXELS);
  assign last_remaining = remaining == 8'd1;

  // Decode the geometry payload
  assign geometry_strips = luma_word[4:0];
  assign geometry_rows = luma_word[16:8];
  assign geometry_offset = luma_word[28:24];
  assign geometry_good = (geometry_strips != 5'd0) & (geometry_strips <= 5'd16)
                       & (geometry_rows >= 9'd8) & (geometry_offset != 5'b10000);

  // Step the frame counters
  assign at_last_pixel_row = pixel_row == last_pixel_row;
  assign at_last_strip = strip == last_strip;
  assign row_end = beat == 5'd19;
  assign strip_end = row_end & at_last_pixel_row;
  assign frame_end = strip_end & at_last_strip;

  // Step the parser
  always_ff @(posedge clk) begin
    if (rst_unit) begin
      state <= PARSE_HEADER;
      remaining <= '0;
      payload_type <= '0;
      payload_index <= '0;
    end else if (header_now) begin
      payload_type <= header_type[2:0];
      payload_index <= '0;
      remaining <= header_length;
      if (start_now)
        state <= PARSE_PIXELS;
      else if (sync_match && header_length != 8'd0)
        state <= header_good ? PARSE_PAYLOAD : PARSE_DISCARD;
    end else if (payload_now || discard_now) begin
      payload_index <= payload_index + 4'd1;
      remaining <= remaining - 8'd1;
      if (last_remaining)
        state <= PARSE_HEADER;
    end else if (pixel_now && frame_end) begin
      state <= PARSE_HEADER;
    end
  end

  // Write payload beats into the shadow set and collect packet errors
  // there, so that START copies both
  always_ff @(posedge clk) begin
    if (rst_unit) begin
      shadow.strips <= 5'd1;
      shadow.rows <= 9'd8;
      shadow.band_offset <= '0;
      shadow.h00 <= 16'sd16384;
      shadow.h01 <= '0;
      shadow.h02 <= '0;
      shadow.h10 <= '0;
      shadow.h11 <= 16'sd16384;
      shadow.h12 <= '0;
      shadow.h20 <= '0;
      shadow.h21 <= '0;
      shadow.h22 <= 16'sd16384;
      shadow.ex <= '0;
      shadow.ey <= '0;
      shadow.kscale <= 16'd4096;
      shadow.hscale <= 16'd4096;
      shadow.gain <= {16{9'd128}};
      shadow.conf_min <= 8'd64;
      shadow.packet_error <= 1'b0;
    end else begin
      if (start_now)
        shadow.packet_error <= 1'b0;
      else if (header_now && !header_good)
        shadow.packet_error <= 1'b1;
      else if (payload_now && payload_type == TYPE_GEOMETRY[2:0] && !geometry_good)
        shadow.packet_error <= 1'b1;

      if (payload_now) begin
        unique case (payload_type)
          TYPE_GEOMETRY[2:0]: begin
            if (geometry_good) begin
              shadow.strips <= geometry_strips;
              shadow.rows <= geometry_rows;
              shadow.band_offset <= geometry_offset;
            end
          end
          TYPE_HOMOGRAPHY[2:0]: begin
            unique case (payload_index[2:0])
              3'd0: begin
                shadow.h00 <= luma_word[15:0];
                shadow.h01 <= luma_word[31:16];
              end
              3'd1: begin
                shadow.h10 <= luma_word[15:0];
                shadow.h11 <= luma_word[31:16];
              end
              3'd2: shadow.h02 <= luma_word[23:0];
              3'd3: shadow.h12 <= luma_word[23:0];
              3'd4: begin
                shadow.h20 <= luma_word[15:0];
                shadow.h21 <= luma_word[31:16];
              end
              default: shadow.h22 <= luma_word[15:0];
            endcase
          end
          TYPE_EPIPOLE[2:0]: begin
            shadow.ex <= luma_word[15:0];
            shadow.ey <= luma_word[31:16];
          end
          TYPE_SCALE[2:0]: begin
            shadow.kscale <= luma_word[15:0];
            shadow.hscale <= luma_word[31:16];
          end
          default: begin
            if (payload_index == 4'd8) begin
              shadow.conf_min <= luma_word[7:0];
            end else begin
              shadow.gain[{payload_index[2:0], 1'b0}] <= luma_word[8:0];
              shadow.gain[{payload_index[2:0], 1'b1}] <= luma_word[24:16];
            end
          end
        endcase
      end
    end
  end

  // Copy the shadow set at START
  rhe_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (start_now),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_set <= shadow;
  end

  always_ff @(posedge clk) begin
    if (rst_unit)
      frame_start <= 1'b0;
    else
      frame_start <= start_now;
  end

  // Keep the frame's own geometry for counting; the shadow set cannot change
  // inside a frame, so the copy follows it until the frame's pixels start
  always_ff @(posedge clk) begin
    if (state != PARSE_PIXELS) begin
      last_pixel_row <= {shadow.rows - 9'd1, 1'b1};
      last_strip <= shadow.strips - 5'd1;
    end
  end

  // Count pixel beats, pixel rows, strips and grid rows
  always_ff @(posedge clk) begin
    if (rst_unit) begin
      beat <= '0;
      pixel_row <= '0;
      strip <= '0;
      strip_id <= '0;
      grid_row <= '0;
    end else if (pixel_now) begin
      beat <= row_end ? 5'd0 : beat + 5'd1;
      if (row_end)
        pixel_row <= at_last_pixel_row ? 10'd0 : pixel_row + 10'd1;
      if (strip_end) begin
        strip <= at_last_strip ? 5'd0 : strip + 5'd1;
        strip_id <= strip_id + 2'd1;
      end
      if (row_end && pixel_row[0])
        grid_row <= grid_row + 5'd1;
    end
  end

  // Track the frame's first point until its result has left
  always_ff @(posedge clk) begin
    if (rst_unit)
      mark_pending <= 1'b0;
    else if (start_now)
      mark_pending <= 1'b1;
    else if (mark_done)
      mark_pending <= 1'b0;
  end

  // Classify the beat that a high luma_ready would admit next. It lies
  // ahead of the counters by the beat in the input register and the beat
  // that the present luma_ready may take. Between frames it can be the next
  // frame's first pixel, so the row-buffer rule holds header beats as well;
  // judging the header in the input register instead would put its decode
  // in front of luma_ready.
  assign ahead = {1'b0, pixel_now} + {1'b0, luma_ready};
  assign local_row = pixel_row[9:1];
  assign row_is_5 = local_row == 9'd5;
  assign row_is_6 = local_row == 9'd6;
  assign row_is_7 = local_row == 9'd7;

  // A grid row may start when its row buffer's old row has no reader left:
  // rows 6 and 7 of a strip reuse the previous strip's last two rows, whose
  // last reader is that strip's last row.
  assign lead_this = grid_row - issue_row;
  assign lead_next = grid_row + 5'd1 - issue_row;
  assign fits_first = lead_this <= 5'sd5;
  assign fits_this = lead_this <= (row_is_6 ? 5'sd6 : row_is_7 ? 5'sd7 : 5'sd5);
  assign fits_next = at_last_pixel_row ? (lead_next <= 5'sd5)
                   : (lead_next <= (row_is_5 ? 5'sd6 : row_is_6 ? 5'sd7 : 5'sd5));

  assign start_ahead = (ahead == 2'd1) ? (row_end & pixel_row[0])
                     : (ahead == 2'd2) ? (beat == 5'd18 & pixel_row[0])
                     : (beat == 5'd0 & ~pixel_row[0]);
  assign end_ahead = at_last_pixel_row & at_last_strip
                   & (((ahead == 2'd1) & row_end) | ((ahead == 2'd2) & (beat >= 5'd18)));
  assign hold_header = mark_pending & ~mark_done;

  always_comb begin
    if (state != PARSE_PIXELS)
      block = hold_header | ~fits_first;
    else if (end_ahead)
      block = hold_header | ((ahead == 2'd2) & row_end & ~fits_next);
    else if (start_ahead)
      block = (ahead == 2'd0) ? ~fits_this : ~fits_next;
    else
      block = 1'b0;
  end

  // Drive the ready flop, closed through reset
  always_ff @(posedge clk) begin
    if (rst_sync || rst_unit)
      luma_ready <= 1'b0;
    else
      luma_ready <= ~block;
  end

  // Hand the pixel beat to the census
  assign pixel_valid = pixel_now;
  assign pixel_data = luma_word;
  assign pixel_beat = beat;
  assign pixel_odd = pixel_row[0];
  assign pixel_buffer = grid_row[2:0];
  assign luma_strip_id = strip_id;
  assign luma_pixel_row = pixel_row;

endmodule
