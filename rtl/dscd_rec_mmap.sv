// MMAP operands: above-line filter, blend and the sums and bounds that the reconstruction loop adds to a.
module dscd_rec_mmap (
  input  logic                   clk,

  // STAGE 0: ABOVE-LINE WINDOW AND BLEND
  input  logic [191:0]           s0_window,     // pixels above x0-2 .. x0+3
  input  logic [2:0][3:0]        s0_qlevel,

  // STAGE 1: SUMS AND BOUNDS
  input  logic [2:0][2:0][12:0]  s1_dequant,

  // STAGE 2: LOOP OPERANDS
  output logic [2:0][2:0][13:0]  s2_offset,     // b - c, dd - c + R0, e - c + R0 + R1
  output logic [2:0][2:0][14:0]  s2_offset_residual,
  output logic [2:0][2:0][10:0]  s2_low,        // b, min(b, dd), min(b, dd, e)
  output logic [2:0][2:0][10:0]  s2_high        // b, max(b, dd), max(b, dd, e)
);

  // component c of window pixel j
  function automatic logic [10:0] component(input logic [191:0] window, input int j, input int c);
    logic [31:0] pixel;
    pixel = window[32 * j +: 32];
    case (c)
      0:       component = {1'b0, pixel[9:0]};
      1:       component = pixel[20:10];
      default: component = pixel[31:21];
    endcase
  endfunction

  // STAGE 0
  // The blend u + clamp(f - u, -h, h) is taken as clamp(f, u - h, u + h), so the bounds are
  // formed beside the filter and only two compares follow it.
  logic [2:0][3:0][10:0] s1_blend;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      logic [10:0] half;
      half = 11'((12'd1 << s0_qlevel[c]) >> 1);
      for (int i = 0; i < 4; i++) begin
        logic [12:0]        sum;
        logic signed [12:0] filtered;
        logic signed [12:0] centre;
        logic signed [12:0] floor;
        logic signed [12:0] ceiling;
        sum = 13'(component(s0_window, i, c)) + {1'b0, component(s0_window, i + 1, c), 1'b0}
              + 13'(component(s0_window, i + 2, c)) + 13'd2;
        filtered = 13'(sum >> 2);
        centre = 13'(component(s0_window, i + 1, c));
        floor = centre - 13'(half);
        ceiling = centre + 13'(half);
        if (filtered < floor) begin
          s1_blend[c][i] <= 11'(floor);
        end else if (filtered > ceiling) begin
          s1_blend[c][i] <= 11'(ceiling);
        end else begin
          s1_blend[c][i] <= 11'(filtered);
        end
      end
    end
  end

  // STAGE 1
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      logic signed [13:0] left;
      logic signed [13:0] centre;
      logic signed [13:0] right;
      logic signed [13:0] far;
      logic signed [13:0] r0;
      logic signed [13:0] r1;
      logic [10:0]        low_pair;
      logic [10:0]        high_pair;
      left = 14'(s1_blend[c][0]);
      centre = 14'(s1_blend[c][1]);
      right = 14'(s1_blend[c][2]);
      far = 14'(s1_blend[c][3]);
      r0 = 14'(signed'(s1_dequant[c][0]));
      r1 = 14'(signed'(s1_dequant[c][1]));

      s2_offset[c][0] <= centre - left;
      s2_offset[c][1] <= right - left + r0;
      s2_offset[c][2] <= far - left + r0 + r1;
      s2_offset_residual[c][0] <= 15'(centre - left) + 15'(signed'(s1_dequant[c][0]));
      s2_offset_residual[c][1] <= 15'(right - left + r0) + 15'(signed'(s1_dequant[c][1]));
      s2_offset_residual[c][2] <= 15'(far - left + r0 + r1) + 15'(signed'(s1_dequant[c][2]));

      low_pair = s1_blend[c][1] < s1_blend[c][2] ? s1_blend[c][1] : s1_blend[c][2];
      high_pair = s1_blend[c][1] > s1_blend[c][2] ? s1_blend[c][1] : s1_blend[c][2];
      s2_low[c][0] <= s1_blend[c][1];
      s2_high[c][0] <= s1_blend[c][1];
      s2_low[c][1] <= low_pair;
      s2_high[c][1] <= high_pair;
      s2_low[c][2] <= low_pair < s1_blend[c][3] ? low_pair : s1_blend[c][3];
      s2_high[c][2] <= high_pair > s1_blend[c][3] ? high_pair : s1_blend[c][3];
    end
  end

endmodule
