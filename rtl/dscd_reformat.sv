// Reads the reorder banks in raster order and converts four pixels a cycle to the output format.
module dscd_reformat
  import dscd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [767:0] pps,
  input  logic [2:0]   out_format,
  input  logic         cfg_valid,

  output logic [3:0]   rob_re,
  output logic [7:0]   rob_raddr,
  input  logic [511:0] rob_rdata,
  input  logic [1:0]   rob_done,
  output logic [1:0]   rob_release,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [119:0] wr_data,
  output logic         wr_sol,
  output logic         wr_eol,
  output logic         wr_sof,

  output logic         idle,
  output logic         pic_done
);

  localparam int STAGES = 7;

  // LOCAL SETTINGS
  // The settings are copied here and derived one cycle later. A new picture
  // cannot reach the reorder banks within two cycles of a commit, and the
  // first settings are used only after cfg_valid has been high for two cycles.
  logic [15:0] pic_width;
  logic [15:0] pic_height;
  logic [15:0] slice_width;
  logic [15:0] last_line;
  logic [7:0]  last_address;
  logic [3:0]  bits_per_component;
  logic        eight_bits;
  logic        rgb_mode;
  logic        bt601;
  logic        sub422;
  logic [2:0]  format;
  logic [1:0]  valid_delay;

  always_ff @(posedge clk) begin
    pic_width <= pps_pic_width(pps);
    pic_height <= pps_pic_height(pps);
    slice_width <= pps_slice_width(pps);
    bits_per_component <= pps_bits_per_component(pps);
    format <= out_format;
    eight_bits <= bits_per_component == 4'd8;
    last_line <= pic_height - 16'd1;
    last_address <= slice_width[9:2] - 8'd1;
    rgb_mode <= (format[1:0] == 2'd0) | (format[1:0] == 2'd3);
    bt601 <= format[1:0] == 2'd2;
    sub422 <= format[2] & (format[1:0] != 2'd0) & (format[1:0] != 2'd3);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[0], cfg_valid};
    end
  end

  logic running;
  logic advance;

  assign running = rst_n & cfg_valid & (valid_delay == 2'b11);

  // BANK HANDSHAKE
  // Each decoder fills its banks alternately in raster order of its slices, so
  // the reader only counts completed banks and follows the same alternation.
  logic [1:0] ready_banks [2];
  logic [1:0] next_bank;
  logic [1:0] finish;                     // last word of a bank issued, per decoder

  for (genvar decoder = 0; decoder < 2; decoder++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!running) begin
        ready_banks[decoder] <= '0;
        next_bank[decoder] <= 1'b0;
      end else begin
        ready_banks[decoder] <= ready_banks[decoder] + 2'(rob_done[decoder]) - 2'(finish[decoder]);
        if (finish[decoder]) begin
          next_bank[decoder] <= ~next_bank[decoder];
        end
      end
    end
  end

  // READ ORDER
  logic        active;
  logic [7:0]  address;
  logic        decoder;
  logic [15:0] x_end;                     // first pixel after the current slice
  logic [15:0] lines_left;
  logic        first_line;

  logic [7:0]  base_address;
  logic        base_decoder;
  logic [15:0] base_x_end;
  logic [15:0] base_lines_left;
  logic        base_first_line;

  always_comb begin
    if (active) begin
      base_address = address;
      base_decoder = decoder;
      base_x_end = x_end;
      base_lines_left = lines_left;
      base_first_line = first_line;
    end else begin
      base_address = '0;
      base_decoder = 1'b0;
      base_x_end = slice_width;
      base_lines_left = last_line;
      base_first_line = 1'b1;
    end
  end

  logic issue;
  logic slice_end;
  logic line_end;
  logic picture_end;

  assign issue = advance & running & (ready_banks[base_decoder] != 2'd0);
  assign slice_end = base_address == last_address;
  assign line_end = slice_end & (base_x_end == pic_width);
  assign picture_end = line_end & (base_lines_left == 16'd0);
  assign finish = {issue & slice_end & base_decoder, issue & slice_end & ~base_decoder};

  always_ff @(posedge clk) begin
    if (!running) begin
      active <= 1'b0;
      address <= '0;
      decoder <= 1'b0;
      x_end <= '0;
      lines_left <= '0;
      first_line <= 1'b0;
    end else if (issue) begin
      active <= ~picture_end;
      address <= slice_end ? 8'd0 : base_address + 8'd1;
      decoder <= line_end ? 1'b0 : base_decoder ^ slice_end;
      x_end <= line_end ? slice_width : base_x_end + (slice_end ? slice_width : 16'd0);
      lines_left <= base_lines_left - 16'(line_end);
      first_line <= base_first_line & ~line_end;
    end
  end

  always_comb begin
    rob_re = '0;
    rob_re[{base_decoder, next_bank[base_decoder]}] = issue;
  end

  assign rob_raddr = base_address;

  // PIPELINE TAGS
  // Every stage moves together when the output word is taken or empty.
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] sol;
  logic [STAGES-1:0] eol;
  logic [STAGES-1:0] sof;
  logic [STAGES-1:0] last;                // last word of the picture
  logic [1:0]        read_bank;
  logic              read_finish;

  always_ff @(posedge clk) begin
    if (!running) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sol <= {sol[STAGES-2:0], (base_address == 8'd0) & (base_x_end == slice_width)};
      eol <= {eol[STAGES-2:0], line_end};
      sof <= {sof[STAGES-2:0], (base_address == 8'd0) & (base_x_end == slice_width) & base_first_line};
      last <= {last[STAGES-2:0], picture_end};
      read_bank <= {base_decoder, next_bank[base_decoder]};
      read_finish <= slice_end;
    end
  end

  // The bank goes back to its decoder once its last word sits in the pipeline,
  // so a stall never leaves the word only in the macro output.
  always_ff @(posedge clk) begin
    if (!running) begin
      rob_release <= '0;
    end else begin
      rob_release <= {2{advance & valid[0] & read_finish}} & {read_bank[1], ~read_bank[1]};
    end
  end

  // READ DATA
  logic [127:0] word;

  always_ff @(posedge clk) begin
    if (advance) begin
      word <= rob_rdata[128 * read_bank +: 128];
    end
  end

  // YCOCG-R TO RGB
  logic signed [12:0] red   [4];
  logic signed [12:0] green [4];
  logic signed [12:0] blue  [4];

  function automatic logic [9:0] scale(input logic signed [12:0] value, input logic eight);
    logic [9:0] limited;
    if (value < 0) begin
      limited = '0;
    end else if (eight && value > 13'sd255) begin
      limited = 10'd255;
    end else if (value > 13'sd1023) begin
      limited = 10'd1023;
    end else begin
      limited = value[9:0];
    end
    scale = eight ? {limited[7:0], 2'b00} : limited;
  endfunction

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_rgb
    logic signed [12:0] luma;
    logic signed [12:0] orange_half;
    logic signed [12:0] green_half;
    logic signed [12:0] half;

    assign luma = 13'(word[32 * pixel +: 10]);
    assign orange_half = 13'(word[32 * pixel + 11 +: 10]);
    assign green_half = 13'(word[32 * pixel + 22 +: 10]);
    assign half = eight_bits ? 13'sd128 : 13'sd512;

    always_ff @(posedge clk) begin
      if (advance) begin
        red[pixel] <= luma - green_half + orange_half + 13'(word[32 * pixel + 10]);
        green[pixel] <= luma + green_half + 13'(word[32 * pixel + 21]) - half;
        blue[pixel] <= luma - green_half - orange_half + 2 * half;
      end
    end
  end

  // RGB TO YCBCR
  // Each row sums to 14030 or 0, so it is computed from G and the differences
  // R-G and B-G. Every coefficient is a sum of signed powers of two, listed
  // below for each standard, and the standard selects single terms. A term
  // enters as a 12-bit value with its sign bit inverted, which is the value
  // plus 2048, and a negative term as its complement, which is minus the value
  // minus 1. The row constant takes back these offsets together with rounding
  // and the output offset. The terms are reduced to a sum and a carry word in
  // one cycle and added in the next. RGB passes the limited components around
  // the rows.
  //
  // With components in 0..1023 the rows stay in 64..940 (Y) and 64..960 (Cb,
  // Cr), so the clamp of the definition never acts and the rows are computed
  // modulo 2^24.
  typedef struct packed {
    logic [1:0] source;                   // 0 none, 1 R-G, 2 B-G, 3 G
    logic       negative;
    logic [3:0] shift;
  } term_t;

  localparam int ROW_TERMS = 16;
  localparam int TERMS = 18;

  typedef term_t       row_t   [ROW_TERMS];
  typedef logic [23:0] terms_t [TERMS];

  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] RD = 2'd1;
  localparam logic [1:0] BD = 2'd2;
  localparam logic [1:0] GR = 2'd3;

  localparam row_t LUMA_709 = '{
    '{GR, 0, 14}, '{GR, 1, 11}, '{GR, 1, 8}, '{GR, 1, 6}, '{GR, 0, 4}, '{GR, 1, 1},
    '{RD, 0, 12}, '{RD, 1, 0}, '{RD, 0, 3}, '{RD, 0, 5}, '{RD, 1, 7}, '{RD, 1, 10},
    '{BD, 0, 10}, '{BD, 1, 4}, '{BD, 0, 2}, '{BD, 0, 0}};
  localparam row_t LUMA_601 = '{
    '{GR, 0, 14}, '{GR, 1, 11}, '{GR, 1, 8}, '{GR, 1, 6}, '{GR, 0, 4}, '{GR, 1, 1},
    '{RD, 0, 12}, '{RD, 1, 0}, '{RD, 0, 2}, '{RD, 1, 5}, '{RD, 0, 7}, '{NONE, 0, 0},
    '{BD, 0, 11}, '{BD, 1, 9}, '{BD, 0, 6}, '{BD, 1, 0}};
  localparam row_t BLUE_709 = '{
    '{RD, 0, 4}, '{RD, 1, 11}, '{RD, 0, 9}, '{RD, 1, 7}, '{RD, 0, 2}, '{NONE, 0, 0},
    '{BD, 0, 13}, '{BD, 1, 10}, '{BD, 0, 3}, '{BD, 1, 0},
    '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0}};
  localparam row_t BLUE_601 = '{
    '{RD, 0, 4}, '{RD, 1, 11}, '{RD, 0, 7}, '{RD, 1, 9}, '{RD, 1, 2}, '{RD, 1, 0},
    '{BD, 0, 13}, '{BD, 1, 10}, '{BD, 0, 3}, '{BD, 1, 0},
    '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0}};
  localparam row_t RED_709 = '{
    '{RD, 0, 13}, '{RD, 1, 10}, '{RD, 0, 3}, '{RD, 1, 0},
    '{BD, 1, 4}, '{BD, 1, 7}, '{BD, 1, 1}, '{BD, 1, 9},
    '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0},
    '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0}};
  localparam row_t RED_601 = '{
    '{RD, 0, 13}, '{RD, 1, 10}, '{RD, 0, 3}, '{RD, 1, 0},
    '{BD, 1, 4}, '{BD, 1, 7}, '{BD, 0, 0}, '{BD, 1, 10},
    '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0},
    '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0}, '{NONE, 0, 0}};

  localparam logic [23:0] ROUND = 24'd8192;
  localparam logic [23:0] LUMA_OFFSET = 24'd64 << 14;
  localparam logic [23:0] CHROMA_OFFSET = 24'd512 << 14;

  function automatic logic [23:0] row_constant(input row_t row, input logic [23:0] offset);
    row_constant = ROUND + offset;
    for (int index = 0; index < ROW_TERMS; index++) begin
      if (row[index].source != NONE) begin
        row_constant = row_constant - (24'd2048 << row[index].shift);
        if (row[index].negative) begin
          row_constant = row_constant + (24'd1 << row[index].shift);
        end
      end
    end
  endfunction

  localparam logic [23:0] LUMA_CONSTANT_709 = row_constant(LUMA_709, LUMA_OFFSET);
  localparam logic [23:0] LUMA_CONSTANT_601 = row_constant(LUMA_601, LUMA_OFFSET);
  localparam logic [23:0] BLUE_CONSTANT_709 = row_constant(BLUE_709, CHROMA_OFFSET);
  localparam logic [23:0] BLUE_CONSTANT_601 = row_constant(BLUE_601, CHROMA_OFFSET);
  localparam logic [23:0] RED_CONSTANT_709 = row_constant(RED_709, CHROMA_OFFSET);
  localparam logic [23:0] RED_CONSTANT_601 = row_constant(RED_601, CHROMA_OFFSET);

  function automatic logic [23:0] term_value(input term_t term, input logic [11:0] red_difference,
                                             input logic [11:0] blue_difference, input logic [11:0] green_value);
    logic [11:0] value;
    case (term.source)
      RD: value = red_difference;
      BD: value = blue_difference;
      GR: value = green_value;
      default: value = '0;
    endcase
    if (term.negative) begin
      value = ~value;
    end
    value[11] = ~value[11];
    term_value = (term.source == NONE) ? '0 : 24'(value) << term.shift;
  endfunction

  function automatic terms_t row_terms(input row_t row_709, input row_t row_601, input logic [23:0] constant_709,
                                       input logic [23:0] constant_601, input logic standard_601,
                                       input logic [11:0] red_difference, input logic [11:0] blue_difference,
                                       input logic [11:0] green_value);
    row_terms = '{default: '0};
    for (int index = 0; index < ROW_TERMS; index++) begin
      row_terms[index] = standard_601 ? term_value(row_601[index], red_difference, blue_difference, green_value)
                                      : term_value(row_709[index], red_difference, blue_difference, green_value);
    end
    row_terms[ROW_TERMS] = standard_601 ? constant_601 : constant_709;
  endfunction

  // One level of 3:2 compressors over the first count terms
  function automatic terms_t reduce(input terms_t terms, input int count);
    int groups;
    groups = count / 3;
    reduce = '{default: '0};
    for (int group = 0; group < TERMS / 3; group++) begin
      if (group < groups) begin
        reduce[2 * group] = terms[3 * group] ^ terms[3 * group + 1] ^ terms[3 * group + 2];
        reduce[2 * group + 1] = ((terms[3 * group] & terms[3 * group + 1]) | (terms[3 * group] & terms[3 * group + 2])
                                 | (terms[3 * group + 1] & terms[3 * group + 2])) << 1;
      end
    end
    for (int index = 0; index < TERMS; index++) begin
      if (index >= 3 * groups && index < count) begin
        reduce[2 * groups + index - 3 * groups] = terms[index];
      end
    end
  endfunction

  function automatic terms_t compress(input terms_t terms);
    compress = reduce(terms, 18);
    compress = reduce(compress, 12);
    compress = reduce(compress, 8);
    compress = reduce(compress, 6);
    compress = reduce(compress, 4);
    compress = reduce(compress, 3);
  endfunction

  logic [9:0] luma_out [4];
  logic [9:0] blue_out [4];
  logic [9:0] red_out  [4];

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_ycc
    logic [9:0]  red10;
    logic [9:0]  green10;
    logic [9:0]  blue10;
    logic [9:0]  red_copy;
    logic [9:0]  green_copy;
    logic [9:0]  blue_copy;
    logic [11:0] red_difference;
    logic [11:0] blue_difference;
    terms_t      luma_pair;
    terms_t      blue_pair;
    terms_t      red_pair;
    logic [9:0]  red_term;
    logic [9:0]  green_term;
    logic [9:0]  blue_term;
    logic        luma_low_carry;
    logic        blue_low_carry;
    logic        red_low_carry;
    logic [9:0]  luma_sum;
    logic [9:0]  luma_carry;
    logic        luma_round;
    logic [9:0]  blue_sum;
    logic [9:0]  blue_carry;
    logic        blue_round;
    logic [9:0]  red_sum;
    logic [9:0]  red_carry;
    logic        red_round;

    assign red10 = scale(red[pixel], eight_bits);
    assign green10 = scale(green[pixel], eight_bits);
    assign blue10 = scale(blue[pixel], eight_bits);

    assign luma_pair = compress(row_terms(LUMA_709, LUMA_601, LUMA_CONSTANT_709, LUMA_CONSTANT_601, bt601,
                                          red_difference, blue_difference, 12'(green_copy)));
    assign blue_pair = compress(row_terms(BLUE_709, BLUE_601, BLUE_CONSTANT_709, BLUE_CONSTANT_601, bt601,
                                          red_difference, blue_difference, 12'(green_copy)));
    assign red_pair = compress(row_terms(RED_709, RED_601, RED_CONSTANT_709, RED_CONSTANT_601, bt601,
                                         red_difference, blue_difference, 12'(green_copy)));

    // Below bit 14 only the carry into the result is kept: a + b carries
    // exactly when a > ~b.
    assign luma_low_carry = luma_pair[0][13:0] > ~luma_pair[1][13:0];
    assign blue_low_carry = blue_pair[0][13:0] > ~blue_pair[1][13:0];
    assign red_low_carry = red_pair[0][13:0] > ~red_pair[1][13:0];

    always_ff @(posedge clk) begin
      if (advance) begin

        // limits and differences
        red_copy <= red10;
        green_copy <= green10;
        blue_copy <= blue10;
        red_difference <= 12'(red10) - 12'(green10);
        blue_difference <= 12'(blue10) - 12'(green10);

        // rows as sum and carry words
        red_term <= red_copy;
        green_term <= green_copy;
        blue_term <= blue_copy;
        luma_sum <= luma_pair[0][23:14];
        luma_carry <= luma_pair[1][23:14];
        luma_round <= luma_low_carry;
        blue_sum <= blue_pair[0][23:14];
        blue_carry <= blue_pair[1][23:14];
        blue_round <= blue_low_carry;
        red_sum <= red_pair[0][23:14];
        red_carry <= red_pair[1][23:14];
        red_round <= red_low_carry;

        // sums and limits
        if (rgb_mode) begin
          luma_out[pixel] <= green_term;
          blue_out[pixel] <= blue_term;
          red_out[pixel] <= red_term;
        end else begin
          luma_out[pixel] <= luma_sum + luma_carry + 10'(luma_round);
          blue_out[pixel] <= blue_sum + blue_carry + 10'(blue_round);
          red_out[pixel] <= red_sum + red_carry + 10'(red_round);
        end
      end
    end
  end

  // OUTPUT WORD
  logic [119:0] packed_word;

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pack
    logic [9:0] pair;

    if (pixel % 2 == 0) begin : g_blue
      assign pair = 10'((11'(blue_out[pixel]) + 11'(blue_out[pixel + 1]) + 11'd1) >> 1);
    end else begin : g_red
      assign pair = 10'((11'(red_out[pixel - 1]) + 11'(red_out[pixel]) + 11'd1) >> 1);
    end

    assign packed_word[30 * pixel +: 30] = sub422 ? {10'd0, luma_out[pixel], pair}
                                                  : {red_out[pixel], luma_out[pixel], blue_out[pixel]};
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      wr_data <= packed_word;
    end
  end

  assign wr_valid = valid[STAGES-1];
  assign wr_sol = sol[STAGES-1];
  assign wr_eol = eol[STAGES-1];
  assign wr_sof = sof[STAGES-1];
  assign advance = ~valid[STAGES-1] | wr_ready;

  // STATUS
  always_ff @(posedge clk) begin
    if (!running) begin
      pic_done <= 1'b0;
    end else begin
      pic_done <= wr_valid & wr_ready & last[STAGES-1];
    end
  end

  assign idle = ~active & (valid == '0);

endmodule
