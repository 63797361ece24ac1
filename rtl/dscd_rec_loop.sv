// Reconstruction stage: the single-cycle loop from the last pixel of one group to the next group's pixels.
module dscd_rec_loop
  import dscd_pkg::*;
#(
  parameter int CONTEXT_BITS = $clog2(SLICE_CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic [10:0]             luma_top,
  input  logic [10:0]             chroma_top,

  // STAGE 1: LEFT NEIGHBOUR OF A LINE START
  input  logic                    s1_valid,
  input  logic                    s1_line_start,
  input  logic [31:0]             s1_left,

  // STAGE 2: GROUP
  input  logic                    s2_valid,
  input  logic                    s2_line_start,
  input  logic                    s2_line_end,
  input  logic                    s2_first_line,
  input  logic [CONTEXT_BITS-1:0] s2_context,
  input  logic                    s2_ich,
  input  logic [2:0]              s2_midpoint,
  input  logic                    s2_bp,
  input  logic [2:0][2:0][12:0]   s2_dequant,

  // STAGE 2: PREDICTION OPERANDS
  input  logic [2:0][2:0][13:0]   s2_offset,
  input  logic [2:0][2:0][14:0]   s2_offset_residual,
  input  logic [2:0][2:0][10:0]   s2_low,
  input  logic [2:0][2:0][10:0]   s2_high,
  input  logic [2:0][2:0][10:0]   s2_mpp_value,
  input  logic [2:0][2:0][10:0]   s2_mpp_mask,
  input  logic [95:0]             s2_bp_prediction,
  input  logic [95:0]             s2_ich_lookup,

  // RECONSTRUCTED GROUP
  output logic [95:0]             recon,          // combinational, for the history update
  output logic                    post_valid,
  output logic                    post_line_start,
  output logic                    post_line_end,
  output logic [CONTEXT_BITS-1:0] post_context,
  output logic [95:0]             post_pixels
);

  function automatic logic [10:0] component(input logic [31:0] pixel, input int c);
    case (c)
      0:       component = {1'b0, pixel[9:0]};
      1:       component = pixel[20:10];
      default: component = pixel[31:21];
    endcase
  endfunction

  function automatic logic [10:0] limit(input logic signed [15:0] value, input logic [10:0] top);
    if (value < 0) begin
      limit = '0;
    end else if (value > signed'({5'd0, top})) begin
      limit = top;
    end else begin
      limit = value[10:0];
    end
  endfunction

  logic [2:0][10:0] top;

  always_comb begin
    top[0] = luma_top;
    top[1] = chroma_top;
    top[2] = top[1];
  end

  // LEFT NEIGHBOUR
  // a is loaded with u(0) or the midpoint while the line-start group waits in stage 1, so the
  // loop itself never selects it.
  logic [2:0][10:0] left;

  always_ff @(posedge clk) begin
    if (s1_valid && s1_line_start) begin
      for (int c = 0; c < 3; c++) begin
        left[c] <= component(s1_left, c);
      end
    end else if (s2_valid) begin
      for (int c = 0; c < 3; c++) begin
        left[c] <= component(recon[64 +: 32], c);
      end
    end
  end

  // LOOP
  // Every candidate is a or a value known a cycle ahead, plus a residual, clamped. The compares
  // of a against the bounds run beside the adds and only pick among the clamped sums.
  logic [2:0][2:0][10:0] value;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [15:0] a;
      a = signed'({5'd0, left[c]});
      for (int k = 0; k < 3; k++) begin
        logic signed [15:0] residual;
        logic signed [15:0] low;
        logic signed [15:0] high;
        logic signed [15:0] offset;
        logic [10:0]        from_left;
        logic [10:0]        from_sum;
        logic [10:0]        from_low;
        logic [10:0]        from_high;
        logic [10:0]        from_block;
        logic [10:0]        mmap;
        logic               below;
        logic               beyond;

        residual = 16'(signed'(s2_dequant[c][k]));
        low = signed'({5'd0, s2_low[c][k]});
        high = signed'({5'd0, s2_high[c][k]});
        offset = 16'(signed'(s2_offset[c][k]));

        from_left = limit(a + residual, top[c]);
        from_sum = limit(a + 16'(signed'(s2_offset_residual[c][k])), top[c]);
        from_low = limit(low + residual, top[c]);
        from_high = limit(high + residual, top[c]);
        from_block = limit(signed'({5'd0, component(s2_bp_prediction[32 * k +: 32], c)}) + residual, top[c]);

        // a + offset outside [min(a, low), max(a, high)] is clamped to that bound
        below = offset < 0 && a + offset < low;
        beyond = offset > 0 && a + offset > high;
        if (below) begin
          mmap = a < low ? from_left : from_low;
        end else if (beyond) begin
          mmap = a > high ? from_left : from_high;
        end else begin
          mmap = from_sum;
        end

        if (s2_ich) begin
          value[c][k] = component(s2_ich_lookup[32 * k +: 32], c);
        end else if (s2_midpoint[c]) begin
          value[c][k] = s2_mpp_value[c][k] | (left[c] & s2_mpp_mask[c][k]);
        end else if (s2_bp) begin
          value[c][k] = from_block;
        end else if (s2_first_line) begin
          value[c][k] = from_left;
        end else begin
          value[c][k] = mmap;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      recon[32 * k +: 32] = {value[2][k], value[1][k], value[0][k][9:0]};
    end
  end

  // POST STAGE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      post_valid <= 1'b0;
    end else begin
      post_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      post_pixels <= recon;
      post_line_start <= s2_line_start;
      post_line_end <= s2_line_end;
      post_context <= s2_context;
    end
  end

endmodule
