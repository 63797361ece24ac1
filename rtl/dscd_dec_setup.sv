// Size prediction and prefix limits of the next group, registered ahead of its parse.
module dscd_dec_setup (
  input  logic        clk,

  input  logic [3:0]  bits_per_component,
  input  logic [4:0]  flatness_min_qp,
  input  logic [4:0]  flatness_max_qp,

  input  logic [4:0]  qp,                         // QP of the next group to parse
  input  logic [11:0] basis,                      // basis of the group two before it

  output logic [11:0] qlevel,                     // component c at [4c+3:4c]
  output logic [11:0] max_size,
  output logic [11:0] predicted,
  output logic [11:0] code_max,
  output logic        flatness_range              // QP lies in the flatness window
);

  // CANDIDATES PER QUANTIZATION LEVEL
  // The prediction for every level is formed from the basis while QP is
  // still being computed, and the level only selects.
  localparam int LEVELS = 11;

  logic [3:0] depth      [3];
  logic [3:0] limit_of   [3][LEVELS];
  logic [3:0] predict_of [3][LEVELS];
  logic [3:0] cap_of     [3][LEVELS];

  always_comb begin
    depth[0] = bits_per_component;
    depth[1] = bits_per_component + 4'd1;
    depth[2] = depth[1];
    for (int component = 0; component < 3; component++) begin
      logic [3:0] base;
      base = basis[4 * component +: 4];
      for (int level = 0; level < LEVELS; level++) begin
        logic [3:0] value_max;
        limit_of[component][level] = depth[component] - 4'(level);
        if (base >= depth[component] - 4'd1) begin
          predict_of[component][level] = limit_of[component][level] - 4'd1;
          value_max = 4'd1;
        end else if (base <= 4'(level)) begin
          predict_of[component][level] = 4'd0;
          value_max = limit_of[component][level];
        end else begin
          predict_of[component][level] = base - 4'(level);
          value_max = depth[component] - base;
        end
        cap_of[component][level] = (component == 0) ? value_max + 4'd1 : value_max;
      end
    end
  end

  // LEVELS FROM QP
  logic [3:0] level [3];

  always_comb begin
    logic [4:0] half_luma;
    logic [4:0] half_chroma;
    half_luma = {1'b0, qp[4:1]};
    half_chroma = 5'((6'(qp) + 6'd1) >> 1);
    level[0] = (half_luma > 5'(bits_per_component - 4'd1)) ? bits_per_component - 4'd1 : half_luma[3:0];
    level[1] = (half_chroma > 5'(bits_per_component)) ? bits_per_component : half_chroma[3:0];
    level[2] = level[1];
  end

  always_ff @(posedge clk) begin
    for (int component = 0; component < 3; component++) begin
      qlevel[4 * component +: 4] <= level[component];
      max_size[4 * component +: 4] <= limit_of[component][level[component]];
      predicted[4 * component +: 4] <= predict_of[component][level[component]];
      code_max[4 * component +: 4] <= cap_of[component][level[component]];
    end
    flatness_range <= (qp >= flatness_min_qp) & (qp <= flatness_max_qp);
  end

endmodule
