// Checks the committed settings for a picture that the cut logic cannot count and gives the sizes that count it.
module dscd_demux_check
  import dscd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [767:0] pps,

  output logic         busy,
  output logic         unsupported,
  output logic [15:0]  count_pic_width,
  output logic [15:0]  count_slice_width,
  output logic [15:0]  count_pic_height,
  output logic [15:0]  count_chunk_size
);

  // FIELDS
  logic [15:0] pic_width;
  logic [15:0] pic_height;
  logic [15:0] slice_width;
  logic [15:0] chunk_size;

  assign pic_width = pps_pic_width(pps);
  assign pic_height = pps_pic_height(pps);
  assign slice_width = pps_slice_width(pps);
  assign chunk_size = pps_chunk_size(pps);

  // SNAPSHOT
  // The sequence works on its own copy of the fields and starts again whenever the
  // settings differ from it, so a result always belongs to the settings in force.
  logic [15:0] seen_pic_width;
  logic [15:0] seen_pic_height;
  logic [15:0] seen_slice_width;
  logic [15:0] seen_chunk_size;
  logic        changed;

  assign changed = {pic_width, pic_height, slice_width, chunk_size} !=
                   {seen_pic_width, seen_pic_height, seen_slice_width, seen_chunk_size};

  always_ff @(posedge clk) begin
    seen_pic_width <= pic_width;
    seen_pic_height <= pic_height;
    seen_slice_width <= slice_width;
    seen_chunk_size <= chunk_size;
  end

  // SEQUENCE
  // One shift-and-add unit serves two runs of 16 steps: slices a line as
  // pic_width / slice_width rounded up, then the bytes of a picture line as
  // slices x chunk_size, held at 65,535. A step of its own between the runs rounds. Each
  // step takes three cycles, the low and the high half of the sum and then the choice, so
  // no cycle holds a carry chain of more than 9 bits.
  typedef enum logic [1:0] {
    DIVIDE,
    ROUND,
    MULTIPLY,
    DONE
  } phase_t;

  phase_t      phase;
  logic [3:0]  step;
  logic [1:0]  stage;                    // cycle of a step
  logic [16:0] partial;                  // remainder, or the product so far
  logic [15:0] operand;                  // dividend into quotient, or multiplier
  logic        width_rest;
  logic        line_overflow;
  logic        remainder_left;

  assign remainder_left = partial != 17'd0;

  // The division adds the complement of slice_width and a carry of 1.
  logic [17:0] base;
  logic [17:0] addend;
  logic        carry_in;
  logic [9:0]  sum_low;
  logic [8:0]  sum_high;
  logic [17:0] sum;

  assign base = phase == DIVIDE ? {1'b0, partial[15:0], operand[15]} : {1'b0, partial[15:0], 1'b0};
  assign addend = phase == DIVIDE ? ~{2'b0, seen_slice_width} : (operand[15] ? {2'b0, seen_chunk_size} : 18'd0);
  assign carry_in = phase == DIVIDE;
  assign sum = {sum_high, sum_low[8:0]};

  always_ff @(posedge clk) begin
    if (stage == 2'd0) begin
      sum_low <= {1'b0, base[8:0]} + {1'b0, addend[8:0]} + 10'(carry_in);
    end
    if (stage == 2'd1) begin
      sum_high <= base[17:9] + addend[17:9] + 9'(sum_low[9]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || changed) begin
      phase <= DIVIDE;
      step <= '0;
      stage <= '0;
      partial <= '0;
      operand <= pic_width;
      width_rest <= 1'b0;
      line_overflow <= 1'b0;
    end else begin
      case (phase)
        DIVIDE: begin
          stage <= stage == 2'd2 ? 2'd0 : stage + 2'd1;
          if (stage == 2'd2) begin
            step <= step + 4'd1;
            if (!sum[17]) begin
              partial <= sum[16:0];
              operand <= {operand[14:0], 1'b1};
            end else begin
              partial <= {partial[15:0], operand[15]};
              operand <= {operand[14:0], 1'b0};
            end
            if (step == 4'd15) begin
              phase <= ROUND;
            end
          end
        end
        ROUND: begin
          // A slice_width of 0 counts as one slice a line.
          width_rest <= remainder_left;
          partial <= '0;
          operand <= (seen_slice_width == 16'd0) ? 16'd1 : operand + 16'(remainder_left);
          phase <= MULTIPLY;
        end
        MULTIPLY: begin
          stage <= stage == 2'd2 ? 2'd0 : stage + 2'd1;
          if (stage == 2'd2) begin
            step <= step + 4'd1;
            partial <= sum[16:0];
            operand <= {operand[14:0], 1'b0};
            line_overflow <= line_overflow | (sum[17:16] != 2'd0);
            if (step == 4'd15) begin
              phase <= DONE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The results are registered in the cycle after the last step.
  logic fresh;

  always_ff @(posedge clk) begin
    if (!rst_n || changed) begin
      fresh <= 1'b0;
    end else begin
      fresh <= phase == DONE;
    end
  end

  assign busy = ~fresh;

  // RULES
  // Settings that hung the cut logic or the decoders: a width that is no whole number of
  // slices, a zero size, chunks under 16 bytes, and slices that are not a multiple of 12
  // pixels or wider than 768. Other settings outside the supported streams decode.
  logic [4:0] digit_sum;
  logic       slice_width_by_3;

  // slice_width mod 3 from its base-4 digits, since 4 = 1 mod 3.
  always_comb begin
    digit_sum = '0;
    for (int digit = 0; digit < 8; digit++) begin
      digit_sum += 5'(seen_slice_width[2 * digit +: 2]);
    end
  end

  assign slice_width_by_3 = (digit_sum % 5'd3) == 5'd0;

  logic slice_width_wrong;
  logic count_apart;

  always_ff @(posedge clk) begin
    slice_width_wrong <= (seen_slice_width[1:0] != 2'd0) | ~slice_width_by_3 |
                         (seen_slice_width > 16'(MAX_SLICE_WIDTH));
  end

  // The cut logic counts a picture by chunks of at least 16 bytes that end exactly at the
  // picture's right edge. Settings that break that are counted as one chunk a line.
  assign count_apart = (seen_slice_width == 16'd0) | (seen_pic_width == 16'd0) | width_rest |
                       (seen_pic_height == 16'd0) | (seen_chunk_size < 16'd16);

  // RESULTS
  logic        apart;
  logic [15:0] line_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apart <= 1'b0;
      unsupported <= 1'b0;
    end else if (phase == DONE && !changed) begin
      apart <= count_apart;
      unsupported <= count_apart | slice_width_wrong;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == DONE && !changed) begin
      line_bytes <= line_overflow ? 16'hFFFF : (partial[15:0] < 16'd16 ? 16'd16 : partial[15:0]);
    end
  end

  assign count_pic_width = apart ? 16'd1 : pic_width;
  assign count_slice_width = apart ? 16'd1 : slice_width;
  assign count_chunk_size = apart ? line_bytes : chunk_size;
  assign count_pic_height = (pic_height == 16'd0) ? 16'd1 : pic_height;

endmodule
