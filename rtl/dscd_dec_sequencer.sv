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
  input  logic [15:0]  written_count,             // units written, registered at the front's input

  input  logic         line_pop,                  // current slice line finished
  output logic [1:0]   line_count,                // lines listed, 0 to 2
  output line_t        line_current,
  output line_t        line_next,
  output logic         walking,                   // chunks of the picture still to list
  output logic         idle
);

  // SETTINGS
  // Registered from the parameter set, which only changes while idle. The
  // unit span of a chunk is one of two values, so their macro and row steps
  // are prepared here.
  logic [15:0] chunk_size;
  logic [15:0] pic_width;
  logic [15:0] slice_width;
  logic [2:0]  chunk_low;                         // (chunk_size - 1) mod 8
  logic [12:0] span_short;                        // units after the first, no lane carry
  logic [13:0] span       [2];
  logic [1:0]  span_macro [2];
  logic [5:0]  span_rows  [2];
  logic [15:0] last_picture_line;
  logic [15:0] last_slice_line;
  logic        one_slice;                         // a single slice per picture line
  logic        own_slice;                         // this decoder takes one slice per picture line

  assign chunk_size = pps_chunk_size(pps);
  assign pic_width = pps_pic_width(pps);
  assign slice_width = pps_slice_width(pps);

  always_ff @(posedge clk) begin
    logic [15:0] chunk_last;
    chunk_last = chunk_size - 16'd1;
    chunk_low <= chunk_last[2:0];
    span_short <= chunk_last[15:3];
    for (int carry = 0; carry < 2; carry++) begin
      span[carry] <= 14'(span_short) + 14'(carry);
      span_macro[carry] <= 2'(span[carry] % 14'd3);
      // Exact division by 3 modulo 64, since 3 x 43 = 1 modulo 64.
      span_rows[carry] <= 6'((span[carry] - 14'(span_macro[carry])) * 14'd43);
    end
    last_picture_line <= pps_pic_height(pps) - 16'd1;
    last_slice_line <= pps_slice_height(pps) - 16'd1;
    one_slice <= slice_width == pic_width;
    own_slice <= (DECODER == 0) ? (slice_width << 1) >= pic_width : (slice_width * 16'd3) >= pic_width;
  end

  // WALK STATE
  logic [2:0]     lane;                           // byte lane of the chunk start
  logic [15:0]    slice_end;                      // first pixel after the slice
  logic [3:0]     slice;
  logic [15:0]    picture_line;
  logic [15:0]    slice_line;
  logic           previous_own;                   // the chunk before in the picture is this decoder's
  unit_position_t last_unit;
  unit_position_t next_unit;

  // CHUNK UNDER THE WALK
  // Two chunks of this decoder share a unit only when they are neighbours in
  // the picture and the boundary falls inside a unit.
  logic           carry;
  logic           shared;
  unit_position_t chunk_start;
  unit_position_t chunk_end;
  logic [2:0]     macro_sum;
  logic           own_chunk;
  logic           wrap;
  logic           picture_end;

  assign carry = ({1'b0, lane} + {1'b0, chunk_low}) >= 4'd8;
  assign shared = previous_own & (lane != 3'd0);
  assign chunk_start = shared ? last_unit : next_unit;
  assign macro_sum = {1'b0, chunk_start.macro} + {1'b0, span_macro[carry]};

  always_comb begin
    chunk_end.count = chunk_start.count + 16'(span_short) + 16'(carry);
    chunk_end.macro = (macro_sum >= 3'd3) ? 2'(macro_sum - 3'd3) : macro_sum[1:0];
    chunk_end.row = chunk_start.row + span_rows[carry] + 6'(macro_sum >= 3'd3);
  end

  assign own_chunk = slice[0] == DECODER[0];
  assign wrap = slice_end == pic_width;
  assign picture_end = wrap & (picture_line == last_picture_line);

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
    walk_line.stream_end = ~one_slice | (slice_line == last_slice_line);
    walk_line.start = chunk_start;
    walk_line.start_byte = lane;
    walk_line.end_count = chunk_end.count;
    walk_line.end_byte = lane + chunk_low;
    walk_line.bytes = chunk_size;
  end

  assign push = walking & own_chunk & ((line_count != 2'd2) | line_pop);
  assign step = walking & (~own_chunk | push);

  // WALK
  // A picture starts when its first unit is written. Settings only change
  // while the whole block is idle, which ends with that write, so the walk
  // waits a few cycles more for the settings derived here to follow.
  logic       arrived;
  logic [2:0] settle;

  // The unit has arrived once the written count is past it; with a slow input the
  // written count can still be behind the walk's next unit.
  assign arrived = cfg_valid & ($signed(written_count - next_unit.count) > 16'sd0) & (line_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || walking || !arrived) begin
      settle <= 3'd0;
    end else if (settle != 3'd4) begin
      settle <= settle + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      previous_own <= 1'b0;
      next_unit <= '0;
      last_unit <= '0;
      lane <= '0;
      slice_end <= '0;
      slice <= '0;
      picture_line <= '0;
      slice_line <= '0;
    end else if (!walking) begin
      previous_own <= 1'b0;
      lane <= '0;
      slice_end <= slice_width;
      slice <= '0;
      picture_line <= '0;
      slice_line <= '0;
      if (arrived & (settle == 3'd4)) begin
        walking <= 1'b1;
      end
    end else if (step) begin
      previous_own <= own_chunk;
      if (own_chunk) begin
        last_unit <= chunk_end;
        next_unit.count <= chunk_end.count + 16'd1;
        next_unit.macro <= (chunk_end.macro == 2'd2) ? 2'd0 : chunk_end.macro + 2'd1;
        next_unit.row <= (chunk_end.macro == 2'd2) ? chunk_end.row + 6'd1 : chunk_end.row;
      end
      lane <= lane + chunk_size[2:0];
      if (wrap) begin
        slice_end <= slice_width;
        slice <= '0;
        picture_line <= picture_line + 16'd1;
        slice_line <= (slice_line == last_slice_line) ? 16'd0 : slice_line + 16'd1;
      end else begin
        slice_end <= slice_end + slice_width;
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
