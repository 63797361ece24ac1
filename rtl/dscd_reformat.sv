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

  // SETTINGS
  logic [15:0] pic_width;
  logic [15:0] pic_height;
  logic [15:0] slice_width;
  logic [7:0]  last_address;
  logic        eight_bits;
  logic        rgb_mode;
  logic        bt601;
  logic        sub422;

  assign pic_width = pps_pic_width(pps);
  assign pic_height = pps_pic_height(pps);
  assign slice_width = pps_slice_width(pps);
  assign last_address = slice_width[9:2] - 8'd1;
  assign eight_bits = pps_bits_per_component(pps) == 4'd8;
  assign rgb_mode = (out_format[1:0] == 2'd0) | (out_format[1:0] == 2'd3);
  assign bt601 = out_format[1:0] == 2'd2;
  assign sub422 = out_format[2] & ~rgb_mode;

  logic running;
  logic advance;

  assign running = rst_n & cfg_valid;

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
      base_lines_left = pic_height - 16'd1;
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
  // R-G and B-G. The products are sums of signed powers of two, and where the
  // two standards differ only the differing terms are selected. RGB runs
  // through the same rows with unit weights.
  localparam logic signed [26:0] ROUND = 27'sd8192;
  localparam logic signed [26:0] LUMA_OFFSET = 27'sd64 <<< 14;
  localparam logic signed [26:0] CHROMA_OFFSET = 27'sd512 <<< 14;

  logic [9:0]  luma_out   [4];
  logic [9:0]  blue_out   [4];
  logic [9:0]  red_out    [4];

  function automatic logic [9:0] limit(input logic signed [26:0] total);
    logic signed [12:0] shifted;
    shifted = 13'(total >>> 14);
    if (shifted < 0) begin
      limit = '0;
    end else if (shifted > 13'sd1023) begin
      limit = 10'd1023;
    end else begin
      limit = shifted[9:0];
    end
  endfunction

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_ycc
    logic        [9:0]  red10;
    logic        [9:0]  green10;
    logic        [9:0]  blue10;
    logic        [9:0]  green_copy;
    logic signed [11:0] red_difference;
    logic signed [11:0] blue_difference;
    logic signed [25:0] g;
    logic signed [25:0] r;
    logic signed [25:0] b;
    logic        [9:0]  green_term;
    logic signed [25:0] luma_green;
    logic signed [25:0] luma_red;
    logic signed [25:0] luma_blue;
    logic signed [25:0] blue_red;
    logic signed [25:0] blue_blue;
    logic signed [25:0] red_red;
    logic signed [25:0] red_blue;

    assign red10 = scale(red[pixel], eight_bits);
    assign green10 = scale(green[pixel], eight_bits);
    assign blue10 = scale(blue[pixel], eight_bits);
    assign g = 26'(green_copy);
    assign r = 26'(red_difference);
    assign b = 26'(blue_difference);

    always_ff @(posedge clk) begin
      if (advance) begin

        // limits and differences
        green_copy <= green10;
        red_difference <= 12'(red10) - 12'(green10);
        blue_difference <= 12'(blue10) - 12'(green10);

        // products
        green_term <= green_copy;
        if (rgb_mode) begin
          luma_green <= g <<< 14;
          luma_red <= '0;
          luma_blue <= '0;
          blue_red <= '0;
          blue_blue <= b <<< 14;
          red_red <= r <<< 14;
          red_blue <= '0;
        end else begin
          luma_green <= (g <<< 14) - (g <<< 11) - (g <<< 8) - (g <<< 6) + (g <<< 4) - (g <<< 1);
          luma_red <= (r <<< 12) - r + (bt601 ? (r <<< 2) - (r <<< 5) + (r <<< 7)
                                              : (r <<< 3) + (r <<< 5) - (r <<< 7) - (r <<< 10));
          luma_blue <= bt601 ? (b <<< 11) - (b <<< 9) + (b <<< 6) - b
                             : (b <<< 10) - (b <<< 4) + (b <<< 2) + b;
          blue_red <= (r <<< 4) - (r <<< 11) + (bt601 ? (r <<< 7) - (r <<< 9) - (r <<< 2) - r
                                                      : (r <<< 9) - (r <<< 7) + (r <<< 2));
          blue_blue <= (b <<< 13) - (b <<< 10) + (b <<< 3) - b;
          red_red <= (r <<< 13) - (r <<< 10) + (r <<< 3) - r;
          red_blue <= -(b <<< 4) - (b <<< 7) + (bt601 ? b - (b <<< 10) : -(b <<< 1) - (b <<< 9));
        end

        // sums with rounding and offset, and limits
        if (rgb_mode) begin
          luma_out[pixel] <= limit(27'(luma_green) + ROUND);
          blue_out[pixel] <= limit((27'(green_term) <<< 14) + 27'(blue_blue) + ROUND);
          red_out[pixel] <= limit((27'(green_term) <<< 14) + 27'(red_red) + ROUND);
        end else begin
          luma_out[pixel] <= limit(27'(luma_green) + 27'(luma_red) + 27'(luma_blue) + ROUND + LUMA_OFFSET);
          blue_out[pixel] <= limit(27'(blue_red) + 27'(blue_blue) + ROUND + CHROMA_OFFSET);
          red_out[pixel] <= limit(27'(red_red) + 27'(red_blue) + ROUND + CHROMA_OFFSET);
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
