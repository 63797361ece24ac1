// Dequantization of the nine residuals of a group.
module dscd_rec_dequant (
  input  logic [107:0]           residual,     // component c pixel k at [36c+12k+11:36c+12k]
  input  logic [14:0]            qlevel,       // component c at [5c+4:5c]
  output logic [2:0][2:0][12:0]  dequant       // [component][pixel]
);

  // The shifted value always fits 13 bits, because a residual of ql levels has at most d - ql bits.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 3; k++) begin
        logic signed [12:0] value;
        value = 13'(signed'(residual[36 * c + 12 * k +: 12]));
        dequant[c][k] = value <<< qlevel[5 * c +: 4];
      end
    end
  end

endmodule
