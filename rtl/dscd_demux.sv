// Cuts the compressed input into chunks and writes them into the two rate buffers.
module dscd_demux
  import dscd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [767:0] pps,
  input  logic         cfg_valid,
  input  logic         hold_sop,

  input  logic [127:0] din_data,
  input  logic         din_valid,
  input  logic         din_sop,
  output logic         din_ready,

  output logic [2:0]   rb0_we,
  output logic [17:0]  rb0_waddr,
  output logic [191:0] rb0_wdata,
  output logic [2:0]   rb1_we,
  output logic [17:0]  rb1_waddr,
  output logic [191:0] rb1_wdata,

  output logic [15:0]  rb0_wr_count,
  input  logic [15:0]  rb0_rd_count,
  output logic [15:0]  rb1_wr_count,
  input  logic [15:0]  rb1_rd_count,

  output logic         idle,
  output logic         err_sop,
  output logic         err_slices
);

  // Words in flight when din_ready is decided: the registered word, the word
  // taken in the same cycle and the next one, up to two units each. The
  // registered counts at both ends only make the room look smaller.
  localparam logic [15:0] ROOM_LIMIT = 16'(RATE_BUFFER_UNITS - 6);

  // LOCAL SETTINGS
  // The settings are copied into this unit and derived one cycle later. A
  // picture starts only when both copies are settled: cfg_valid is delayed by
  // two cycles and the commit hold is stretched by two.
  logic [15:0] chunk_size;
  logic [15:0] pic_width;
  logic [15:0] pic_height;
  logic [15:0] slice_width;
  logic [15:0] last_line;
  logic        too_many_slices;      // any dropped picture, not only too many slices
  logic [1:0]  valid_delay;
  logic [1:0]  hold_delay;
  logic        settled;
  logic        hold;

  // Settings outside the supported streams are checked in a sequence of about 50 cycles after
  // each change, which holds new pictures like a commit. A picture they drop is counted with
  // sizes that the cut logic can follow.
  logic        check_busy;
  logic        unsupported;
  logic [15:0] count_pic_width;
  logic [15:0] count_slice_width;
  logic [15:0] count_pic_height;
  logic [15:0] count_chunk_size;

  dscd_demux_check u_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .pps               (pps),
    .busy              (check_busy),
    .unsupported       (unsupported),
    .count_pic_width   (count_pic_width),
    .count_slice_width (count_slice_width),
    .count_pic_height  (count_pic_height),
    .count_chunk_size  (count_chunk_size)
  );

  always_ff @(posedge clk) begin
    chunk_size <= count_chunk_size;
    pic_width <= count_pic_width;
    pic_height <= count_pic_height;
    slice_width <= count_slice_width;
    last_line <= pic_height - 16'd1;
    too_many_slices <= (20'(pic_width) > 20'(slice_width) * 20'(MAX_SLICES)) | unsupported;
  end

  logic hold_request;

  assign hold_request = hold_sop | check_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
      hold_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[0], cfg_valid};
      hold_delay <= {hold_delay[0], hold_request};
    end
  end

  assign settled = cfg_valid & (valid_delay == 2'b11);
  assign hold = hold_request | (hold_delay != 2'b00);

  // INPUT REGISTER
  // A start word taken while a commit waits stays here until the commit is
  // made, so the new picture begins with the new settings.
  logic [127:0] word_data;
  logic         word_valid;
  logic         word_sop;
  logic         word_held;
  logic         ready;
  logic         keep;

  always_ff @(posedge clk) begin
    if (!keep) begin
      word_data <= din_data;
      word_sop <= din_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= keep | (din_valid & ready);
    end
  end

  // CHUNK STATE
  // The state describes the registered word: chunk A holds its first byte,
  // rest counts the bytes of A from there, chunk B follows A.
  logic        in_picture;
  logic [15:0] rest;
  logic        a_decoder;
  logic [15:0] a_x_end;                  // first pixel after the slice of A
  logic [15:0] a_lines_left;             // picture lines below the line of A

  logic a_wrap;
  logic a_last;
  logic b_decoder;

  assign a_wrap = a_x_end == pic_width;
  assign a_last = a_wrap & (a_lines_left == 16'd0);
  assign b_decoder = a_wrap ? 1'b0 : ~a_decoder;

  // WORD CLASSIFICATION
  logic take;
  logic start;
  logic drop;
  logic stray_sop;

  assign keep = word_valid & word_held & hold;
  assign take = word_valid & (in_picture | word_sop) & ~keep;
  assign start = word_valid & ~in_picture & word_sop & ~keep;
  assign drop = word_valid & ~in_picture & ~word_sop;
  assign stray_sop = word_valid & in_picture & word_sop;

  // A dropped picture is counted to its end like any other, but none of its words
  // reaches a rate buffer, so the decoders never start it.
  logic store;

  assign store = take & ~too_many_slices;

  // HALF OWNERSHIP
  // A chunk is at least 16 bytes long, so the first word of a picture belongs
  // to decoder 0 alone and a word holds bytes of at most two chunks.
  logic       rest_below_8;
  logic       rest_above_8;
  logic       rest_below_16;
  logic       low_has_b;
  logic       high_has_a;
  logic       high_has_b;
  logic [1:0] need_low;
  logic [1:0] need_high;

  assign rest_below_8 = rest < 16'd8;
  assign rest_above_8 = rest > 16'd8;
  assign rest_below_16 = rest < 16'd16;

  assign low_has_b = ~a_last & rest_below_8;
  assign high_has_a = rest_above_8;
  assign high_has_b = ~a_last & rest_below_16;

  always_comb begin
    if (!in_picture) begin
      need_low = 2'b01;
      need_high = 2'b01;
    end else begin
      for (int decoder = 0; decoder < 2; decoder++) begin
        need_low[decoder] = (a_decoder == decoder[0]) | (low_has_b & (b_decoder == decoder[0]));
        need_high[decoder] = (high_has_a & (a_decoder == decoder[0])) | (high_has_b & (b_decoder == decoder[0]));
      end
    end
  end

  // NEXT CHUNK STATE
  // The step is built twice, from the registers and from the picture start,
  // so the choice between them comes last on the loop path.
  typedef struct packed {
    logic        in_picture;
    logic [15:0] rest;
    logic        decoder;
    logic [15:0] x_end;
    logic [15:0] lines_left;
  } chunk_state_t;

  function automatic chunk_state_t step(input chunk_state_t now, input logic [15:0] chunk_bytes,
                                        input logic [15:0] width, input logic [15:0] slice);
    logic wrap;
    wrap = now.x_end == width;
    step = now;
    if (now.rest > 16'd16) begin
      step.rest = now.rest - 16'd16;
    end else if (wrap && now.lines_left == 16'd0) begin
      step.in_picture = 1'b0;
    end else begin
      step.rest = now.rest + chunk_bytes - 16'd16;
      step.decoder = wrap ? 1'b0 : ~now.decoder;
      step.x_end = wrap ? slice : now.x_end + slice;
      step.lines_left = wrap ? now.lines_left - 16'd1 : now.lines_left;
    end
  endfunction

  chunk_state_t running_step;
  chunk_state_t start_step;

  assign running_step = step({1'b1, rest, a_decoder, a_x_end, a_lines_left}, chunk_size, pic_width, slice_width);
  assign start_step = step({1'b1, chunk_size, 1'b0, slice_width, last_line}, chunk_size, pic_width, slice_width);

  logic        next_in_picture;
  logic [15:0] next_rest;
  logic        next_decoder;
  logic [15:0] next_x_end;
  logic [15:0] next_lines_left;

  always_comb begin
    if (!take) begin
      {next_in_picture, next_rest, next_decoder, next_x_end, next_lines_left} =
        {in_picture, rest, a_decoder, a_x_end, a_lines_left};
    end else if (in_picture) begin
      {next_in_picture, next_rest, next_decoder, next_x_end, next_lines_left} = running_step;
    end else begin
      {next_in_picture, next_rest, next_decoder, next_x_end, next_lines_left} = start_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_picture <= 1'b0;
      rest <= '0;
      a_decoder <= 1'b0;
      a_x_end <= '0;
      a_lines_left <= '0;
    end else begin
      in_picture <= next_in_picture;
      rest <= next_rest;
      a_decoder <= next_decoder;
      a_x_end <= next_x_end;
      a_lines_left <= next_lines_left;
    end
  end

  // RATE BUFFER WRITE
  // Unit i of a decoder goes to macro i mod 3, so each macro keeps its own row
  // counter and the next unit's macro is kept one-hot.
  logic [2:0]   next_macro    [2];
  logic [5:0]   macro_row     [2][3];
  logic [15:0]  written       [2];
  logic [2:0]   write_enable  [2];
  logic [191:0] write_data    [2];
  logic [17:0]  write_address [2];
  logic [1:0]   units         [2];

  for (genvar decoder = 0; decoder < 2; decoder++) begin : g_decoder

    logic low;
    logic high;

    assign low = store & need_low[decoder];
    assign high = store & need_high[decoder];
    assign units[decoder] = {1'b0, low} + {1'b0, high};

    for (genvar macro = 0; macro < 3; macro++) begin : g_macro
      logic first;
      logic second;

      assign first = next_macro[decoder][macro];
      assign second = next_macro[decoder][(macro + 2) % 3];

      assign write_enable[decoder][macro] = (first & (low | high)) | (second & low & high);
      assign write_data[decoder][64 * macro +: 64] = (first & low) ? word_data[63:0] : word_data[127:64];
      assign write_address[decoder][6 * macro +: 6] = macro_row[decoder][macro];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_macro[decoder] <= 3'b001;
        written[decoder] <= '0;
        for (int macro = 0; macro < 3; macro++) begin
          macro_row[decoder][macro] <= '0;
        end
      end else begin
        case (units[decoder])
          2'd1: next_macro[decoder] <= {next_macro[decoder][1:0], next_macro[decoder][2]};
          2'd2: next_macro[decoder] <= {next_macro[decoder][0], next_macro[decoder][2:1]};
          default: next_macro[decoder] <= next_macro[decoder];
        endcase
        written[decoder] <= written[decoder] + 16'(units[decoder]);
        for (int macro = 0; macro < 3; macro++) begin
          if (write_enable[decoder][macro]) begin
            macro_row[decoder][macro] <= macro_row[decoder][macro] + 6'd1;
          end
        end
      end
    end

  end

  // OUTPUT AND COUNT REGISTERS
  // Decoder 1 stands far from this unit, so the write port and both counts
  // are registered here. The count follows its writes by the same cycle.
  logic [15:0] read_count [2];

  always_ff @(posedge clk) begin
    rb0_waddr <= write_address[0];
    rb0_wdata <= write_data[0];
    rb1_waddr <= write_address[1];
    rb1_wdata <= write_data[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb0_we <= '0;
      rb1_we <= '0;
      rb0_wr_count <= '0;
      rb1_wr_count <= '0;
      read_count[0] <= '0;
      read_count[1] <= '0;
    end else begin
      rb0_we <= write_enable[0];
      rb1_we <= write_enable[1];
      rb0_wr_count <= written[0];
      rb1_wr_count <= written[1];
      read_count[0] <= rb0_rd_count;
      read_count[1] <= rb1_rd_count;
    end
  end

  // FLOW CONTROL
  logic [15:0] used0;
  logic [15:0] used1;

  assign used0 = written[0] - read_count[0];
  assign used1 = written[1] - read_count[1];

  // While a commit waits, din_ready falls between pictures. Because it is a
  // flop, one start word can still arrive, and that word is held.
  logic accept;
  logic block;

  assign accept = din_valid & ready;
  assign block = hold & ~next_in_picture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      word_held <= 1'b0;
    end else begin
      // A decoder releases a line's start as soon as the line is walked, which with a
      // slow input can be ahead of the words written: the room counts are signed.
      ready <= settled & ($signed(used0) <= $signed(ROOM_LIMIT)) & ($signed(used1) <= $signed(ROOM_LIMIT)) & ~block;
      if (!keep) begin
        word_held <= accept & din_sop & ~next_in_picture & hold;
      end
    end
  end

  // The synchronized reset is asserted asynchronously, so din_ready falls with dsc_rst_n
  // and not one edge later, when the input register is already being cleared.
  assign din_ready = ready & rst_n;

  // STATUS
  logic sop_error;
  logic slices_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sop_error <= 1'b0;
      slices_error <= 1'b0;
    end else begin
      sop_error <= drop | stray_sop;
      slices_error <= start & too_many_slices;
    end
  end

  assign err_sop = sop_error;
  assign err_slices = slices_error;
  assign idle = ~in_picture & ~start;

endmodule
