// Back end of a slice decoder: prediction, reconstruction, line banks and reorder banks.
module dscd_rec_top
  import dscd_pkg::*;
#(
  parameter int DECODER = 0,
  parameter int CONTEXT_BITS = $clog2(SLICE_CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [PPS_BITS-1:0]     pps,
  input  logic                    cfg_valid,

  // GROUPS FROM THE FRONT END
  input  logic                    group_valid,
  output logic                    group_ready,
  input  logic                    group_line_start,
  input  logic                    group_line_end,
  input  logic                    group_first_line,
  input  logic [CONTEXT_BITS-1:0] group_context,
  input  logic [3:0]              group_slice,
  input  logic [7:0]              group_index,
  input  logic [15:0]             group_line,
  input  logic [5:0]              group_qp,
  input  logic [14:0]             group_qlevel,
  input  logic [2:0]              group_midpoint,
  input  logic                    group_ich,
  input  logic [14:0]             group_ich_index,
  input  logic [107:0]            group_residual,
  input  logic                    group_bp,
  input  logic [2:0]              group_bp_vector,

  // NEXT SLICE LINE
  input  logic                    next_valid,
  input  logic [CONTEXT_BITS-1:0] next_context,
  input  logic                    next_first_line,

  // LINE BANKS
  output logic [1:0]              lb_ce,
  output logic [1:0]              lb_we,
  output logic [15:0]             lb_addr,
  output logic [511:0]            lb_wdata,
  input  logic [511:0]            lb_rdata,

  // REORDER BANKS
  output logic [1:0]              rob_we,
  output logic [7:0]              rob_addr,
  output logic [127:0]            rob_wdata,
  output logic                    rob_done,
  input  logic                    rob_release,

  output logic [1:0]              stat_pixels,
  output logic                    idle
);

  // SETTINGS
  logic        clear;
  logic [3:0]  bits_per_component;
  logic [15:0] slice_width;
  logic [6:0]  line_words;
  logic        several_slices;
  logic [10:0] luma_top;
  logic [10:0] chroma_top;
  logic [10:0] luma_midpoint;
  logic [10:0] chroma_midpoint;

  assign clear = !cfg_valid;
  assign bits_per_component = pps_bits_per_component(pps);
  assign slice_width = pps_slice_width(pps);

  // The settings are copied every cycle, so that no path starts at the shared parameter-set
  // registers. The parameter set only changes while the decoder is idle.
  always_ff @(posedge clk) begin
    line_words <= slice_width[9:3] + 7'(slice_width[2:0] != 3'd0);
    several_slices <= pps_pic_width(pps) != slice_width;
    luma_top <= 11'((12'd1 << bits_per_component) - 12'd1);
    chroma_top <= 11'((12'd1 << (bits_per_component + 4'd1)) - 12'd1);
    luma_midpoint <= 11'(12'd1 << (bits_per_component - 4'd1));
    chroma_midpoint <= 11'(12'd1 << bits_per_component);
  end

  // TRANSFER
  logic take;
  logic in_line;
  logic start_ready;
  logic bank_ready;

  assign take = group_valid && group_ready;

  // group_ready is a flop. Inside a line it stays high; before a line start it waits for a
  // reorder bank and for the first above-line words.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      in_line <= 1'b0;
      group_ready <= 1'b0;
    end else begin
      logic in_line_next;
      in_line_next = take ? !group_line_end : in_line;
      in_line <= in_line_next;
      group_ready <= in_line_next || (start_ready && bank_ready && !(take && group_line_start));
    end
  end

  // LINE DESCRIPTOR FOR THE READ-AHEAD
  // Without a descriptor from the front end, the waiting line-start group describes its line.
  logic                    line_valid;
  logic [CONTEXT_BITS-1:0] line_context;
  logic                    line_first;

  always_comb begin
    if (next_valid) begin
      line_valid = 1'b1;
      line_context = next_context;
      line_first = next_first_line;
    end else begin
      line_valid = group_valid && group_line_start && !in_line;
      line_context = group_context;
      line_first = group_first_line;
    end
  end

  // ABOVE LINE
  logic [191:0]            window;
  logic                    read_request;
  logic                    read_ahead;
  logic [CONTEXT_BITS-1:0] read_context;
  logic [6:0]              read_word;
  logic [8:0]              read_address;
  logic                    read_grant;
  logic                    above_idle;

  dscd_rec_above #(.CONTEXT_BITS(CONTEXT_BITS)) u_above (
    .clk,
    .rst_n,
    .clear,
    .line_words,
    .line_valid,
    .line_context,
    .line_first,
    .take,
    .take_line_start (group_line_start),
    .take_line_end   (group_line_end),
    .take_first_line (group_first_line),
    .take_context    (group_context),
    .start_ready,
    .window,
    .read_request,
    .read_ahead,
    .read_context,
    .read_word,
    .read_address,
    .read_grant,
    .lb_rdata,
    .idle            (above_idle)
  );

  // STAGE 0
  logic [2:0][2:0][12:0] s0_dequant;
  logic [31:0]           s0_left;
  logic                  s0_clear;

  dscd_rec_dequant u_dequant (
    .residual (group_residual),
    .qlevel   (group_qlevel),
    .dequant  (s0_dequant)
  );

  // u(0) is window pixel 2 at a line start; the first line starts from the midpoints.
  assign s0_left = group_first_line ? {chroma_midpoint, chroma_midpoint, luma_midpoint[9:0]} : window[64 +: 32];
  assign s0_clear = group_line_start && (group_first_line || several_slices);

  // STAGE REGISTERS
  // Stage 0 is the transfer cycle, stage 1 prepares the loop operands, stage 2 is the loop.
  // The back end never stalls, so the data of a stage is used exactly one cycle later and the
  // data registers load every cycle; only the valid bits and the loop state hold.
  logic                    s1_valid;
  logic                    s2_valid;
  logic                    s1_line_start;
  logic                    s2_line_start;
  logic                    s1_line_end;
  logic                    s2_line_end;
  logic                    s1_first_line;
  logic                    s2_first_line;
  logic [CONTEXT_BITS-1:0] s1_context;
  logic [CONTEXT_BITS-1:0] s2_context;
  logic                    s1_ich;
  logic                    s2_ich;
  logic [2:0]              s1_midpoint;
  logic [2:0]              s2_midpoint;
  logic                    s1_bp;
  logic                    s2_bp;
  logic [2:0]              s1_bp_vector;
  logic [14:0]             s1_ich_index;
  logic                    s1_clear;
  logic [2:0][3:0]         s0_qlevel;
  logic [2:0][3:0]         s1_qlevel;
  logic [2:0][2:0][12:0]   s1_dequant;
  logic [2:0][2:0][12:0]   s2_dequant;
  logic [31:0]             s1_left;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      s0_qlevel[c] = group_qlevel[5 * c +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= take;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_line_start <= group_line_start;
    s1_line_end <= group_line_end;
    s1_first_line <= group_first_line;
    s1_context <= group_context;
    s1_ich <= group_ich;
    s1_midpoint <= group_midpoint;
    s1_bp <= group_bp;
    s1_bp_vector <= group_bp_vector;
    s1_ich_index <= group_ich_index;
    s1_clear <= s0_clear;
    s1_qlevel <= s0_qlevel;
    s1_dequant <= s0_dequant;
    s1_left <= s0_left;
    s2_line_start <= s1_line_start;
    s2_line_end <= s1_line_end;
    s2_first_line <= s1_first_line;
    s2_context <= s1_context;
    s2_ich <= s1_ich;
    s2_midpoint <= s1_midpoint;
    s2_bp <= s1_bp;
    s2_dequant <= s1_dequant;
  end

  // PREDICTION OPERANDS
  logic [2:0][2:0][13:0]   s2_offset;
  logic [2:0][2:0][14:0]   s2_offset_residual;
  logic [2:0][2:0][10:0]   s2_low;
  logic [2:0][2:0][10:0]   s2_high;
  logic [2:0][2:0][10:0]   s2_mpp_value;
  logic [2:0][2:0][10:0]   s2_mpp_mask;
  logic [95:0]             s2_bp_prediction;
  logic [95:0]             s2_ich_lookup;
  logic [95:0]             recon;
  logic                    post_valid;
  logic                    post_line_start;
  logic                    post_line_end;
  logic [CONTEXT_BITS-1:0] post_context;
  logic [95:0]             post_pixels;

  dscd_rec_mmap u_mmap (
    .clk,
    .s0_window          (window),
    .s0_qlevel,
    .s1_dequant,
    .s2_offset,
    .s2_offset_residual,
    .s2_low,
    .s2_high
  );

  dscd_rec_mpp u_mpp (
    .clk,
    .luma_top,
    .chroma_top,
    .luma_midpoint,
    .chroma_midpoint,
    .s1_qlevel,
    .s1_dequant,
    .s2_value (s2_mpp_value),
    .s2_mask  (s2_mpp_mask)
  );

  dscd_rec_bp u_bp (
    .clk,
    .s1_vector     (s1_bp_vector),
    .s2_valid,
    .last_group    (post_pixels),
    .s2_prediction (s2_bp_prediction)
  );

  dscd_rec_ich u_ich (
    .clk,
    .black     ({chroma_midpoint, chroma_midpoint, 10'd0}),
    .s1_ich,
    .s1_clear,
    .s1_index  (s1_ich_index),
    .s2_valid,
    .s2_lookup (s2_ich_lookup),
    .recon
  );

  // RECONSTRUCTION
  dscd_rec_loop #(.CONTEXT_BITS(CONTEXT_BITS)) u_loop (
    .clk,
    .rst_n,
    .clear,
    .luma_top,
    .chroma_top,
    .s1_valid,
    .s1_line_start,
    .s1_left,
    .s2_valid,
    .s2_line_start,
    .s2_line_end,
    .s2_first_line,
    .s2_context,
    .s2_ich,
    .s2_midpoint,
    .s2_bp,
    .s2_dequant,
    .s2_offset,
    .s2_offset_residual,
    .s2_low,
    .s2_high,
    .s2_mpp_value,
    .s2_mpp_mask,
    .s2_bp_prediction,
    .s2_ich_lookup,
    .recon,
    .post_valid,
    .post_line_start,
    .post_line_end,
    .post_context,
    .post_pixels
  );

  // LINE BANKS
  logic linebank_idle;

  dscd_rec_linebank #(.CONTEXT_BITS(CONTEXT_BITS)) u_linebank (
    .clk,
    .rst_n,
    .clear,
    .line_words,
    .line_accept         (take && group_line_start),
    .line_accept_context (group_context),
    .post_valid,
    .post_line_start,
    .post_line_end,
    .post_context,
    .post_pixels,
    .read_request,
    .read_ahead,
    .read_context,
    .read_word,
    .read_address,
    .read_grant,
    .lb_ce,
    .lb_we,
    .lb_addr,
    .lb_wdata,
    .idle                (linebank_idle)
  );

  // REORDER BANKS
  logic reorder_idle;

  dscd_rec_reorder u_reorder (
    .clk,
    .rst_n,
    .clear,
    .line_accept (take && group_line_start),
    .bank_ready,
    .post_valid,
    .post_line_end,
    .post_pixels,
    .rob_we,
    .rob_addr,
    .rob_wdata,
    .rob_done,
    .rob_release,
    .idle        (reorder_idle)
  );

  // STATUS
  assign stat_pixels = s2_valid ? 2'd3 : 2'd0;
  assign idle = !in_line && !s1_valid && !s2_valid && !post_valid
                && above_idle && linebank_idle && reorder_idle;

  // CHECKS
  logic [15:0] last_index;

  assign last_index = slice_width / 16'd3 - 16'd1;

  always_ff @(posedge clk) begin
    if (rst_n && !clear && take) begin
      assert (in_line != group_line_start)
        else $error("decoder %0d: line start out of place", DECODER);
      assert (group_line_start == (group_index == 8'd0) && group_line_end == (16'(group_index) == last_index))
        else $error("decoder %0d: group %0d marked wrongly as line start or end", DECODER, group_index);
      assert (group_first_line == (group_line == 16'd0))
        else $error("decoder %0d: first line flag does not match line %0d", DECODER, group_line);
      assert (group_slice[0] == 1'(DECODER) && 32'(group_context) == 32'(group_slice >> 1))
        else $error("decoder %0d: slice %0d in context %0d", DECODER, group_slice, group_context);
      assert (32'(group_qlevel[3:0]) == ((group_qp >> 1) < 6'(bits_per_component - 4'd1) ? 32'(group_qp >> 1) : 32'(bits_per_component - 4'd1)))
        else $error("decoder %0d: luma quantization level does not match QP %0d", DECODER, group_qp);
    end
  end

endmodule
