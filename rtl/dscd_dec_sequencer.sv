// Walks the chunks of a picture and lists the slice lines of one decoder.
module dscd_dec_sequencer
  import dscd_pkg::*;
  import dscd_dec_pkg::*;
#(
  parameter int DECODER = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [767:0] pps,
  input  logic         cfg_valid,
  input  logic [15:0]  rb_wr_count,

  input  logic         line_pop,                  // current slice line finished
  output logic [1:0]   line_count,                // lines listed, 0 to 2
  output line_t        line_current,
  output line_t        line_next,
  output logic         walking,                   // chunks of the picture still to list
  output logic         idle
);

  // SETTINGS
  logic [15:0] chunk_size;
  logic [15:0] pic_width;
  logic [15:0] pic_height;
  logic [15:0] slice_width;
  logic [15:0] slice_height;
  logic        one_slice;                         // a single slice per picture line
  logic        own_slice;                         // this decoder takes one slice per picture line

  assign chunk_size = pps_chunk_size(pps);
  assign pic_width = pps_pic_width(pps);
  assign pic_height = pps_pic_height(pps);
  assign slice_width = pps_slice_width(pps);
  assign slice_height = pps_slice_height(pps);
  assign one_slice = slice_width == pic_width;
  assign own_slice = (DECODER == 0) ? (slice_width << 1) >= pic_width : (slice_width * 16'd3) >= pic_width;

  // WALK STATE
  logic [31:0]    byte_address;
  logic [15:0]    slice_x;
  logic [3:0]     slice;
  logic [15:0]    picture_line;
  logic [15:0]    slice_line;
  logic [28:0]    last_half;
  logic           have_last;
  unit_position_t last_unit;
  unit_position_t next_unit;

  // CHUNK UNDER THE WALK
  logic [31:0]    end_address;
  logic [28:0]    first_half;
  logic [28:0]    end_half;
  logic           shared;
  logic [13:0]    span;
  unit_position_t chunk_start;
  unit_position_t chunk_end;
  logic           own_chunk;
  logic           wrap;
  logic           picture_end;

  assign end_address = byte_address + 32'(chunk_size) - 32'd1;
  assign first_half = byte_address[31:3];
  assign end_half = end_address[31:3];
  assign shared = have_last & (first_half == last_half);
  assign span = 14'(end_half - first_half);
  assign chunk_start = shared ? last_unit : next_unit;
  assign chunk_end = position_add(chunk_start, span);
  assign own_chunk = slice[0] == DECODER[0];
  assign wrap = (slice_x + slice_width) == pic_width;
  assign picture_end = wrap & (picture_line == pic_height - 16'd1);

  // LINE LIST
  logic  push;
  logic  step;
  line_t walk_line;

  always_comb begin
    walk_line.slice_context = slice[3:1];
    walk_line.slice = slice;
    walk_line.line = slice_line;
    walk_line.first_line = slice_line == 16'd0;
    walk_line.same_slice = own_slice & (picture_line != 16'd0);
    walk_line.extend = one_slice & (slice_line != 16'd0);
    walk_line.stream_end = ~one_slice | (slice_line == slice_height - 16'd1);
    walk_line.start = chunk_start;
    walk_line.start_byte = byte_address[2:0];
    walk_line.end_count = chunk_end.count;
    walk_line.end_byte = end_address[2:0];
    walk_line.bytes = chunk_size;
  end

  assign push = walking & own_chunk & ((line_count != 2'd2) | line_pop);
  assign step = walking & (~own_chunk | push);

  // WALK
  // A picture starts when its first unit is written, so settings committed
  // while the decoder is idle are the ones the walk uses.
  logic arrived;

  assign arrived = rb_wr_count != next_unit.count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      have_last <= 1'b0;
      next_unit <= '0;
      last_unit <= '0;
      last_half <= '0;
      byte_address <= '0;
      slice_x <= '0;
      slice <= '0;
      picture_line <= '0;
      slice_line <= '0;
    end else if (!walking) begin
      have_last <= 1'b0;
      byte_address <= '0;
      slice_x <= '0;
      slice <= '0;
      picture_line <= '0;
      slice_line <= '0;
      if (cfg_valid & arrived & (line_count == 2'd0)) begin
        walking <= 1'b1;
      end
    end else if (step) begin
      if (own_chunk) begin
        have_last <= 1'b1;
        last_half <= end_half;
        last_unit <= chunk_end;
        next_unit <= position_add(chunk_end, 14'd1);
      end
      byte_address <= byte_address + 32'(chunk_size);
      if (wrap) begin
        slice_x <= '0;
        slice <= '0;
        picture_line <= picture_line + 16'd1;
        slice_line <= (slice_line == slice_height - 16'd1) ? 16'd0 : slice_line + 16'd1;
      end else begin
        slice_x <= slice_x + slice_width;
        slice <= slice + 4'd1;
      end
      if (picture_end) begin
        walking <= 1'b0;
      end
    end
  end

  // TWO-ENTRY LIST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_count <= '0;
    end else begin
      line_count <= line_count + 2'(push) - 2'(line_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (line_pop) begin
      line_current <= (line_count == 2'd2) ? line_next : walk_line;
    end else if (push & (line_count == 2'd0)) begin
      line_current <= walk_line;
    end
    if (push & ((line_count == 2'd2) | ((line_count == 2'd1) & ~line_pop))) begin
      line_next <= walk_line;
    end
  end

  assign idle = ~walking & (line_count == 2'd0);

endmodule
