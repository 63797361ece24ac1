// Midpoint prediction: everything but the low bits of a is settled a cycle ahead of the loop.
module dscd_rec_mpp (
  input  logic                   clk,
  input  logic [10:0]            luma_top,
  input  logic [10:0]            chroma_top,
  input  logic [10:0]            luma_midpoint,
  input  logic [10:0]            chroma_midpoint,

  // STAGE 1
  input  logic [2:0][3:0]        s1_qlevel,
  input  logic [2:0][2:0][12:0]  s1_dequant,

  // STAGE 2: reconstructed value = s2_value | (a & s1_mask)
  output logic [2:0][2:0][10:0]  s2_value,
  output logic [2:0][2:0][10:0]  s2_mask
);

  // The predictor 2^(d-1) + (a mod 2^ql) plus a residual with ql zero low bits keeps the low
  // bits of a, so only the upper part and its clamp are computed here.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      logic signed [13:0] midpoint;
      logic signed [13:0] top;
      logic [10:0]        low_bits;
      midpoint = 14'(c == 0 ? luma_midpoint : chroma_midpoint);
      top = 14'(c == 0 ? luma_top : chroma_top);
      low_bits = 11'((12'd1 << s1_qlevel[c]) - 12'd1);
      for (int k = 0; k < 3; k++) begin
        logic signed [13:0] upper;
        upper = midpoint + 14'(signed'(s1_dequant[c][k]));
        if (upper < 0) begin
          s2_value[c][k] <= '0;
          s2_mask[c][k] <= '0;
        end else if (upper > top) begin
          s2_value[c][k] <= 11'(top);
          s2_mask[c][k] <= '0;
        end else begin
          s2_value[c][k] <= 11'(upper);
          s2_mask[c][k] <= low_bits;
        end
      end
    end
  end

endmodule
