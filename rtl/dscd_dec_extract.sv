// Cuts the residuals or history indices of a parsed group out of its funnel bits.
module dscd_dec_extract (
  input  logic [152:0] parsed_funnel,            // first 51 bits of each funnel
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
  // A payload starts within the first 18 bits and spans at most 33, so the
  // fields are cut from a 51-bit window in two short shifts. The size basis
  // does not wait for the sign extension: each field is searched where it
  // lies, top-aligned in 12 bits, for its highest bit that differs from its
  // sign, and one priority search covers the OR of the three.
  logic [32:0] payload [3];

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      logic [3:0]  size;
      logic [11:0] field_body;                    // field bits below the sign
      logic [11:0] differing;
      logic        negative;
      logic [3:0]  highest;
      logic        found;
      logic [3:0]  required;
      payload[component] = 33'(parsed_funnel[51 * component +: 51] >> (5'd18 - parsed_offset[5 * component +: 5]));
      size = parsed_size[4 * component +: 4];
      field_body = 12'h7ff & ~(12'hfff >> size);
      differing = 12'd0;
      negative = 1'b0;
      for (int pixel = 0; pixel < 3; pixel++) begin
        logic [11:0] field;
        field = 12'({payload[component], 1'b0} >> (6'd22 - 6'(size) * 6'(pixel)));
        residual[36 * component + 12 * pixel +: 12] = (size == 4'd0 || parsed_ich) ? 12'd0
                                                    : 12'($signed(field) >>> (5'd12 - 5'(size)));
        differing = differing | ((field ^ {12{field[11]}}) & field_body);
        negative = negative | (field[11] & (size != 4'd0));
      end

      // smallest two's complement width holding all three
      highest = 4'd0;
      found = 1'b0;
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        if (differing[bit_index]) begin
          highest = 4'(bit_index);
          found = 1'b1;
        end
      end
      if (found) begin
        required = highest + size - 4'd10;
      end else begin
        required = negative ? 4'd1 : 4'd0;
      end
      basis[4 * component +: 4] = parsed_ich ? basis_previous[4 * component +: 4]
                                             : required + parsed_qlevel[4 * component +: 4];
    end
  end

  // HISTORY INDICES
  assign ich_index = parsed_ich ? {payload[0][22:18], payload[0][27:23], payload[0][32:28]} : 15'd0;

endmodule
