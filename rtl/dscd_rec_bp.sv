// Block-prediction sources: recent pixels of the line, picked a cycle ahead except those of the previous group.
module dscd_rec_bp (
  input  logic        clk,

  // STAGE 1
  input  logic [2:0]  s1_vector,        // vector index vi, vector -(3 + vi)

  // STAGE 2
  input  logic        s2_valid,
  input  logic [95:0] last_group,       // pixels of the group reconstructed last
  output logic [95:0] s2_prediction     // source pixel of each pixel of the group
);

  // HISTORY
  // The three groups before last_group, oldest first.
  logic [31:0] history [9];

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      for (int i = 0; i < 6; i++) begin
        history[i] <= history[i + 3];
      end
      for (int k = 0; k < 3; k++) begin
        history[6 + k] <= last_group[32 * k +: 32];
      end
    end
  end

  // PRESELECT
  // Pixel k of group g takes the pixel at 9 + k - vi of {history, last_group} as they stand
  // when g reconstructs. While g-1 reconstructs in this cycle everything is one group older,
  // so the position moves up by three. Sources in g-1 itself are picked in the loop cycle.
  logic [31:0] recent [12];
  logic [31:0] s2_early [3];
  logic        s2_from_last [3];
  logic [1:0]  s2_last_pixel [3];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      recent[i] = history[i];
    end
    for (int k = 0; k < 3; k++) begin
      recent[9 + k] = last_group[32 * k +: 32];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      logic [3:0] position;
      position = 4'd9 + 4'(k) - {1'b0, s1_vector} + (s2_valid ? 4'd3 : 4'd0);
      if (position > 4'd11) begin
        position = 4'd11;
      end
      s2_early[k] <= recent[position];
      s2_from_last[k] <= {1'b0, s1_vector} <= 4'(k);
      s2_last_pixel[k] <= 2'(4'(k) - {1'b0, s1_vector});
    end
  end

  // LOOP SELECT
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      s2_prediction[32 * k +: 32] = s2_from_last[k] ? last_group[32 * s2_last_pixel[k] +: 32] : s2_early[k];
    end
  end

endmodule
