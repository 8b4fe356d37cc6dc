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
    PARSE_PIXELS,
    PARSE_STOPPED
  } parse_state_t;

  logic rst_unit;

  // Input register
  logic luma_taken;
  logic [31:0] luma_word;

  // Parser
  parse_state_t state;
  logic [4:0] payload_index;
  logic settings_taken;
  logic start_now;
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
  logic header_good;
  logic header_now;
  logic payload_now;
  logic payload_last;
  logic packet_end;

  // Payload fields
  logic [4:0] geometry_strips;
  logic [8:0] geometry_rows;
  logic [4:0] geometry_offset;
  logic geometry_good;
  logic packet_bad;
  logic payload_write;
  logic [2:0] gain_pair;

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
  assign header_good = sync_match & (header_type == TYPE_FRAME) & (header_length == PACKET_LENGTH);
  assign header_now = luma_taken & (state == PARSE_HEADER);
  assign payload_now = luma_taken & (state == PARSE_PAYLOAD);
  assign pixel_now = luma_taken & (state == PARSE_PIXELS);
  assign payload_last = payload_index == 5'(PACKET_LENGTH - 8'd1);
  assign packet_end = payload_now & payload_last;

  // Decode the geometry payload
  assign geometry_strips = luma_word[4:0];
  assign geometry_rows = luma_word[16:8];
  assign geometry_offset = luma_word[28:24];
  assign geometry_good = (geometry_strips != 5'd0) & (geometry_strips <= 5'd16)
                       & (geometry_rows >= 9'd8) & (geometry_offset != 5'b10000);

  // Judge the packet: a bad header is known at the header and a bad geometry
  // at payload beat 0, so a bad packet never writes the shadow set
  assign packet_bad = shadow.packet_error | ((payload_index == 5'd0) & ~geometry_good);
  assign payload_write = payload_now & ~packet_bad;
  assign gain_pair = 3'(payload_index - 5'd9);

  // Step the frame counters
  assign at_last_pixel_row = pixel_row == last_pixel_row;
  assign at_last_strip = strip == last_strip;
  assign row_end = beat == 5'd19;
  assign strip_end = row_end & at_last_pixel_row;
  assign frame_end = strip_end & at_last_strip;

  // Step the parser. Every packet is 21 beats whatever its header holds. A
  // bad packet with no good one since reset leaves nothing to count a frame
  // by, so the parser then discards every beat until reset.
  always_ff @(posedge clk) begin
    if (rst_unit) begin
      state <= PARSE_HEADER;
      payload_index <= '0;
    end else if (header_now) begin
      state <= PARSE_PAYLOAD;
      payload_index <= '0;
    end else if (payload_now) begin
      payload_index <= payload_index + 5'd1;
      if (payload_last)
        state <= (packet_bad && !settings_taken) ? PARSE_STOPPED : PARSE_PIXELS;
    end else if (pixel_now && frame_end) begin
      state <= PARSE_HEADER;
    end
  end

  // Note a good packet since reset
  always_ff @(posedge clk) begin
    if (rst_unit)
      settings_taken <= 1'b0;
    else if (packet_end && !packet_bad)
      settings_taken <= 1'b1;
  end

  // Start the frame one edge after its packet, once the last payload beat
  // is in the shadow set
  always_ff @(posedge clk) begin
    if (rst_unit)
      start_now <= 1'b0;
    else
      start_now <= packet_end & (settings_taken | ~packet_bad);
  end

  // Write payload beats into the shadow set, and keep the packet's error
  // there, so that the frame start copies both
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
      shadow.oa <= '0;
      shadow.oja <= '0;
      shadow.ob <= '0;
      shadow.ojb <= '0;
      shadow.kscale <= 16'd4096;
      shadow.hscale <= 16'd4096;
      shadow.gain <= {16{9'd128}};
      shadow.conf_min <= 8'd64;
      shadow.packet_error <= 1'b0;
    end else begin
      if (header_now)
        shadow.packet_error <= ~header_good;
      else if (payload_now)
        shadow.packet_error <= packet_bad;

      if (payload_write) begin
        unique case (payload_index)
          5'd0: begin
            shadow.strips <= geometry_strips;
            shadow.rows <= geometry_rows;
            shadow.band_offset <= geometry_offset;
          end
          5'd1: begin
            shadow.h00 <= luma_word[15:0];
            shadow.h01 <= luma_word[31:16];
          end
          5'd2: begin
            shadow.h10 <= luma_word[15:0];
            shadow.h11 <= luma_word[31:16];
          end
          5'd3: shadow.h02 <= luma_word[23:0];
          5'd4: shadow.h12 <= luma_word[23:0];
          5'd5: begin
            shadow.h20 <= luma_word[15:0];
            shadow.h21 <= luma_word[31:16];
          end
          5'd6: shadow.h22 <= luma_word[15:0];
          5'd7: begin
            shadow.ex <= luma_word[15:0];
            shadow.ey <= luma_word[31:16];
          end
          5'd8: begin
            shadow.kscale <= luma_word[15:0];
            shadow.hscale <= luma_word[31:16];
          end
          5'd17: shadow.conf_min <= luma_word[7:0];
          5'd18: begin
            shadow.oa <= luma_word[15:0];
            shadow.oja <= luma_word[31:16];
          end
          5'd19: begin
            shadow.ob <= luma_word[15:0];
            shadow.ojb <= luma_word[31:16];
          end
          default: begin
            shadow.gain[{gain_pair, 1'b0}] <= luma_word[8:0];
            shadow.gain[{gain_pair, 1'b1}] <= luma_word[24:16];
          end
        endcase
      end
    end
  end

  // Copy the shadow set at the frame start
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
