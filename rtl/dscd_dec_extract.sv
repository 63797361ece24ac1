// Cuts the residuals or history indices of a parsed group out of its funnel bits.
module dscd_dec_extract (
  input  logic [287:0] parsed_funnel,
  input  logic [14:0]  parsed_offset,
  input  logic [11:0]  parsed_size,
  input  logic [11:0]  parsed_qlevel,
  input  logic         parsed_ich,
  input  logic [11:0]  basis_previous,            // basis of the group before, kept by history groups

  output logic [107:0] residual,                  // component c pixel p at [36c+12p+11:36c+12p]
  output logic [14:0]  ich_index,
  output logic [11:0]  basis
);

  // RESIDUALS
  logic [3:0] required [3];

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      logic [95:0] bits;
      logic [4:0]  offset;
      logic [3:0]  size;
      bits = parsed_funnel[96 * component +: 96];
      offset = parsed_offset[5 * component +: 5];
      size = parsed_size[4 * component +: 4];
      required[component] = 4'd0;
      for (int pixel = 0; pixel < 3; pixel++) begin
        logic [95:0]        aligned;
        logic signed [11:0] value;
        logic [11:0]        magnitude;
        logic [3:0]         needed;
        aligned = bits << (7'(offset) + 7'(size) * 7'(pixel));
        value = (size == 4'd0) ? 12'sd0 : $signed(aligned[95 -: 12]) >>> (5'd12 - 5'(size));
        if (parsed_ich) begin
          value = 12'sd0;
        end
        residual[36 * component + 12 * pixel +: 12] = value;

        // Smallest two's complement width that holds the value
        magnitude = value[11] ? ~value : value;
        needed = 4'd0;
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
          if (magnitude[bit_index]) begin
            needed = 4'(bit_index + 2);
          end
        end
        if (value == 12'sd0) begin
          needed = 4'd0;
        end else if (value == -12'sd1) begin
          needed = 4'd1;
        end
        if (needed > required[component]) begin
          required[component] = needed;
        end
      end
      basis[4 * component +: 4] = parsed_ich ? basis_previous[4 * component +: 4]
                                             : required[component] + parsed_qlevel[4 * component +: 4];
    end
  end

  // HISTORY INDICES
  always_comb begin
    logic [95:0] aligned;
    aligned = parsed_funnel[95:0] << parsed_offset[4:0];
    ich_index = parsed_ich ? {aligned[85:81], aligned[90:86], aligned[95:91]} : 15'd0;
  end

endmodule
