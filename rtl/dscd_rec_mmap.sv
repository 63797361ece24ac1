// MMAP operands: above-line filter, blend and the sums and bounds that the reconstruction loop adds to a.
module dscd_rec_mmap (
  input  logic                   clk,

  // STAGE 0: ABOVE-LINE WINDOW
  input  logic                   s0_valid,
  input  logic [191:0]           s0_window,     // pixels above x0-2 .. x0+3

  // STAGE 1: BLEND
  input  logic                   s1_valid,
  input  logic [2:0][3:0]        s1_qlevel,

  // STAGE 2: SUMS AND BOUNDS
  input  logic                   s2_valid,
  input  logic [2:0][2:0][12:0]  s2_dequant,

  // STAGE 3: LOOP OPERANDS
  output logic [2:0][2:0][13:0]  s3_offset,     // b - c, dd - c + R0, e - c + R0 + R1
  output logic [2:0][2:0][14:0]  s3_offset_residual,
  output logic [2:0][2:0][10:0]  s3_low,        // b, min(b, dd), min(b, dd, e)
  output logic [2:0][2:0][10:0]  s3_high        // b, max(b, dd), max(b, dd, e)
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
  // Filter the four above values c, b, dd, e and keep the step from each centre to its filtered value.
  logic [2:0][3:0][10:0] s1_centre;
  logic [2:0][3:0][11:0] s1_step;

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      for (int c = 0; c < 3; c++) begin
        for (int i = 0; i < 4; i++) begin
          logic [12:0] sum;
          logic [10:0] filtered;
          sum = 13'(component(s0_window, i, c)) + {1'b0, component(s0_window, i + 1, c), 1'b0}
                + 13'(component(s0_window, i + 2, c)) + 13'd2;
          filtered = 11'(sum >> 2);
          s1_centre[c][i] <= component(s0_window, i + 1, c);
          s1_step[c][i] <= {1'b0, filtered} - {1'b0, component(s0_window, i + 1, c)};
        end
      end
    end
  end

  // STAGE 1
  logic [2:0][3:0][10:0] s2_blend;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [11:0] half;
        half = 12'((12'd1 << s1_qlevel[c]) >> 1);
        for (int i = 0; i < 4; i++) begin
          logic signed [11:0] step;
          step = s1_step[c][i];
          if (step > half) begin
            step = half;
          end else if (step < -half) begin
            step = -half;
          end
          s2_blend[c][i] <= 11'(signed'({1'b0, s1_centre[c][i]}) + step);
        end
      end
    end
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [13:0] left;
        logic signed [13:0] centre;
        logic signed [13:0] right;
        logic signed [13:0] far;
        logic signed [13:0] r0;
        logic signed [13:0] r1;
        logic [10:0]        low_pair;
        logic [10:0]        high_pair;
        left = 14'(s2_blend[c][0]);
        centre = 14'(s2_blend[c][1]);
        right = 14'(s2_blend[c][2]);
        far = 14'(s2_blend[c][3]);
        r0 = 14'(signed'(s2_dequant[c][0]));
        r1 = 14'(signed'(s2_dequant[c][1]));

        s3_offset[c][0] <= centre - left;
        s3_offset[c][1] <= right - left + r0;
        s3_offset[c][2] <= far - left + r0 + r1;
        s3_offset_residual[c][0] <= 15'(centre - left) + 15'(signed'(s2_dequant[c][0]));
        s3_offset_residual[c][1] <= 15'(right - left + r0) + 15'(signed'(s2_dequant[c][1]));
        s3_offset_residual[c][2] <= 15'(far - left + r0 + r1) + 15'(signed'(s2_dequant[c][2]));

        low_pair = s2_blend[c][1] < s2_blend[c][2] ? s2_blend[c][1] : s2_blend[c][2];
        high_pair = s2_blend[c][1] > s2_blend[c][2] ? s2_blend[c][1] : s2_blend[c][2];
        s3_low[c][0] <= s2_blend[c][1];
        s3_high[c][0] <= s2_blend[c][1];
        s3_low[c][1] <= low_pair;
        s3_high[c][1] <= high_pair;
        s3_low[c][2] <= low_pair < s2_blend[c][3] ? low_pair : s2_blend[c][3];
        s3_high[c][2] <= high_pair > s2_blend[c][3] ? high_pair : s2_blend[c][3];
      end
    end
  end

endmodule
