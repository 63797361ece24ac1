// Rate model: buffer fullness and the QP of the group after next.
module dscd_dec_rate
  import dscd_pkg::*;
(
  input  logic         clk,
  input  logic [767:0] pps,

  // state control
  input  logic         parse,                     // a group is parsed this cycle
  input  logic         slice_start,               // load the slice start state
  input  logic         load,
  input  logic [49:0]  load_state,
  output logic [49:0]  state,

  // group being parsed
  input  logic         first_group,               // group 0 of the slice
  input  logic [1:0]   line_class,                // line of the group: 0 first, 1 second, 2 later
  input  logic         next_supergroup,           // the next group starts a supergroup
  input  logic [1:0]   pending_flatness,          // 2 somewhat, 3 very
  input  logic [7:0]   group_bits,

  output logic [4:0]   qp,                        // QP of the group parsed now
  output logic [4:0]   qp_upcoming                // QP of the next group to parse
);

  // RANGE OF A FULLNESS
  function automatic logic [3:0] fullness_range(input logic [26:0] value, input logic [767:0] parameters);
    logic [3:0] count;
    count = 4'd0;
    for (int index = 0; index < 14; index++) begin
      if (value[26:17] >= 10'(pps_rc_buf_thresh(parameters, index))) begin
        count = count + 4'd1;
      end
    end
    return count;
  endfunction

  // SETTINGS
  // Derived from the parameter set in three register stages; the settings
  // only change while the decoder is idle.
  logic [15:0]        rc_model_size;
  logic signed [27:0] base;
  logic signed [27:0] offset_line   [3];
  logic signed [17:0] initial_room;
  logic signed [27:0] target_fixed  [3];
  logic signed [11:0] target        [3];
  logic signed [12:0] high          [3];
  logic signed [12:0] low           [3];
  logic [26:0]        fullness_max;
  logic [26:0]        fullness_initial;
  logic [4:0]         qp_initial;

  assign rc_model_size = pps_rc_model_size(pps);

  always_ff @(posedge clk) begin
    base <= 28'sd384 * $signed({18'd0, pps_bits_per_pixel(pps)}) - $signed({12'd0, pps_slice_bpg_offset(pps)});
    offset_line[0] <= $signed({12'd0, pps_first_line_bpg_offset(pps), 11'd0});
    offset_line[1] <= $signed({12'd0, pps_second_line_bpg_offset(pps), 11'd0}) - $signed({12'd0, pps_nfl_bpg_offset(pps)});
    offset_line[2] <= -$signed({12'd0, pps_nfl_bpg_offset(pps)}) - $signed({12'd0, pps_nsl_bpg_offset(pps)});
    initial_room <= $signed({2'b00, rc_model_size}) - $signed({2'b00, pps_initial_offset(pps)});
    fullness_max <= {rc_model_size, 11'd0};

    for (int index = 0; index < 3; index++) begin
      target_fixed[index] <= base + offset_line[index];
    end
    fullness_initial <= (initial_room > 0) ? {initial_room[15:0], 11'd0} : 27'd0;

    for (int index = 0; index < 3; index++) begin
      logic signed [27:0] rounded;
      rounded = (target_fixed[index] + 28'sd1024) >>> 11;
      target[index] <= rounded[11:0];
      high[index] <= 13'(rounded[11:0]) + $signed({9'd0, pps_rc_tgt_offset_hi(pps)});
      low[index] <= 13'(rounded[11:0]) - $signed({9'd0, pps_rc_tgt_offset_lo(pps)});
    end
    qp_initial <= pps_range_max_qp(pps, int'(fullness_range(fullness_initial, pps)));
  end

  // STATE
  // At the parse of group n, fullness holds F of group n-2, bits_last and
  // bits_before the bit counts of groups n-1 and n-2, qp_now the QP of group n.
  logic [26:0] fullness;
  logic [7:0]  bits_last;
  logic [7:0]  bits_before;
  logic [1:0]  line_last;
  logic [4:0]  qp_now;
  logic [11:0] edge_product;                      // rc_edge_factor x bits_before

  // The product follows bits_before, so the edge test is a compare only.
  always_ff @(posedge clk) begin
    if (slice_start) begin
      edge_product <= 12'd0;
    end else if (load) begin
      edge_product <= 12'(pps_rc_edge_factor(pps) * load_state[14:7]);
    end else if (parse) begin
      edge_product <= 12'(pps_rc_edge_factor(pps) * bits_last);
    end
  end

  assign state = {fullness, bits_last, bits_before, line_last, qp_now};

  // UPDATE FROM THE PREVIOUS GROUP
  logic signed [28:0] sum;
  logic [26:0]        fullness_next;
  logic [3:0]         range_index;
  logic [4:0]         range_min;
  logic [4:0]         range_max;
  logic               edge_test;
  logic signed [6:0]  delta;
  logic signed [7:0]  raw;
  logic [4:0]         clamped;
  logic [4:0]         qp_next;

  always_comb begin
    sum = $signed({2'b00, fullness}) + $signed({10'd0, bits_last, 11'd0}) - 29'(target_fixed[line_last]);
    if (sum < 0) begin
      fullness_next = 27'd0;
    end else if (sum > $signed({2'b00, fullness_max})) begin
      fullness_next = fullness_max;
    end else begin
      fullness_next = sum[26:0];
    end
    range_index = fullness_range(fullness_next, pps);
    range_min = pps_range_min_qp(pps, int'(range_index));
    range_max = pps_range_max_qp(pps, int'(range_index));

    edge_test = {4'd0, bits_last, 1'b0} > edge_product;
    if ($signed({5'd0, bits_last}) > high[line_last]) begin
      logic signed [12:0] step;
      logic [4:0]         limit;
      step = 13'sd1 + (($signed({5'd0, bits_last}) - high[line_last]) >>> 3);
      limit = edge_test ? pps_rc_quant_incr_limit1(pps) : pps_rc_quant_incr_limit0(pps);
      delta = (step > $signed({8'd0, limit})) ? $signed({2'b00, limit}) : step[6:0];
    end else if ($signed({5'd0, bits_last}) < low[line_last]) begin
      delta = -7'sd1;
    end else begin
      delta = 7'sd0;
    end

    raw = $signed({3'b000, qp_now}) + 8'(delta);
    if (raw > $signed({3'b000, range_max})) begin
      raw = $signed({3'b000, range_max});
    end
    if (raw < $signed({3'b000, range_min})) begin
      raw = $signed({3'b000, range_min});
    end
    clamped = raw[4:0];
    if (first_group) begin
      clamped = qp_now;
    end

    // flatness of the next group
    qp_next = clamped;
    if (next_supergroup && pending_flatness == 2'd3) begin
      qp_next = (clamped < pps_flatness_min_qp(pps)) ? clamped : pps_flatness_min_qp(pps);
    end else if (next_supergroup && pending_flatness == 2'd2) begin
      logic [4:0] lowered;
      lowered = (clamped > 5'd4) ? clamped - 5'd4 : 5'd0;
      if (lowered < pps_flatness_min_qp(pps)) begin
        lowered = pps_flatness_min_qp(pps);
      end
      qp_next = (clamped < lowered) ? clamped : lowered;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_start) begin
      fullness <= fullness_initial;
      bits_last <= 8'd0;
      bits_before <= 8'd0;
      line_last <= 2'd0;
      qp_now <= qp_initial;
    end else if (load) begin
      {fullness, bits_last, bits_before, line_last, qp_now} <= load_state;
    end else if (parse) begin
      if (!first_group) begin
        fullness <= fullness_next;
      end
      bits_before <= bits_last;
      bits_last <= group_bits;
      line_last <= line_class;
      qp_now <= qp_next;
    end
  end

  assign qp = qp_now;

  always_comb begin
    if (slice_start) begin
      qp_upcoming = qp_initial;
    end else if (load) begin
      qp_upcoming = load_state[4:0];
    end else if (parse) begin
      qp_upcoming = qp_next;
    end else begin
      qp_upcoming = qp_now;
    end
  end

endmodule
