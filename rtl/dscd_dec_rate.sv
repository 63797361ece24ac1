// Rate model: buffer fullness and the QP of the group after next.
module dscd_dec_rate
  import dscd_pkg::*;
#(
  parameter int STATE_BITS = 52
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [767:0]          pps,

  // state control
  input  logic                  parse,            // a group is parsed this cycle
  input  logic                  slice_start,      // take the slice start state
  input  logic                  load,
  input  logic [STATE_BITS-1:0] load_state,
  output logic [STATE_BITS-1:0] state,

  // group being parsed
  input  logic                  first_group,      // group 0 of the slice
  input  logic [1:0]            line_class,       // line of the group: 0 first, 1 second, 2 later
  input  logic                  next_supergroup,  // the next group starts a supergroup
  input  logic [1:0]            pending_flatness, // 2 somewhat, 3 very
  input  logic [7:0]            group_bits,

  output logic                  ready,            // settings derived and thresholds sorted
  output logic [4:0]            qp,               // QP of the group parsed now
  output logic [4:0]            qp_upcoming       // QP of the next group to parse
);

  // SETTINGS
  // Derived from the parameter set in registers, since the parameter set
  // only changes while the decoder is idle.
  logic [15:0]        rc_model_size;
  logic signed [17:0] initial_room;
  logic signed [27:0] target_fixed   [3];
  logic signed [12:0] high           [3];
  logic signed [12:0] low            [3];
  logic signed [27:0] fullness_max;
  logic signed [27:0] fullness_initial;
  logic signed [28:0] start_offset;               // F at the slice start less the line 0 target
  logic [7:0]         threshold      [14];
  logic [13:0]        threshold_zero;
  logic [13:0]        threshold_fits;             // threshold within the model size
  logic [4:0]         range_min      [15];
  logic [4:0]         range_max      [15];
  logic [4:0]         limit_plain;
  logic [4:0]         limit_edge;
  logic [3:0]         edge_factor;
  logic [4:0]         flatness_min_qp;
  logic [4:0]         qp_initial;

  assign rc_model_size = pps_rc_model_size(pps);

  always_ff @(posedge clk) begin
    logic signed [27:0] base;
    logic signed [27:0] offset_line [3];
    base = 28'sd384 * $signed({18'd0, pps_bits_per_pixel(pps)}) - $signed({12'd0, pps_slice_bpg_offset(pps)});
    offset_line[0] = $signed({12'd0, pps_first_line_bpg_offset(pps), 11'd0});
    offset_line[1] = $signed({12'd0, pps_second_line_bpg_offset(pps), 11'd0}) - $signed({12'd0, pps_nfl_bpg_offset(pps)});
    offset_line[2] = -$signed({12'd0, pps_nfl_bpg_offset(pps)}) - $signed({12'd0, pps_nsl_bpg_offset(pps)});
    for (int index = 0; index < 3; index++) begin
      target_fixed[index] <= base + offset_line[index];
    end
    initial_room <= $signed({2'b00, rc_model_size}) - $signed({2'b00, pps_initial_offset(pps)});
    fullness_max <= $signed({1'b0, rc_model_size, 11'd0});
    for (int index = 0; index < 14; index++) begin
      threshold_zero[index] <= threshold[index] == 8'd0;
      threshold_fits[index] <= {2'b00, threshold[index], 6'd0} <= rc_model_size;
    end
    for (int index = 0; index < 15; index++) begin
      range_min[index] <= pps_range_min_qp(pps, index);
      range_max[index] <= pps_range_max_qp(pps, index);
    end
    limit_plain <= pps_rc_quant_incr_limit0(pps);
    limit_edge <= pps_rc_quant_incr_limit1(pps);
    edge_factor <= pps_rc_edge_factor(pps);
    flatness_min_qp <= pps_flatness_min_qp(pps);

    fullness_initial <= (initial_room > 0) ? $signed({1'b0, initial_room[15:0], 11'd0}) : 28'sd0;

    for (int index = 0; index < 3; index++) begin
      high[index] <= 13'((target_fixed[index] + 28'sd1024) >>> 11) + $signed({9'd0, pps_rc_tgt_offset_hi(pps)});
      low[index] <= 13'((target_fixed[index] + 28'sd1024) >>> 11) - $signed({9'd0, pps_rc_tgt_offset_lo(pps)});
    end
    start_offset <= fullness_initial - target_fixed[0];
    qp_initial <= table_value(range_select(counted_at({fullness_initial[27], fullness_initial[27:17]})), range_max);
  end

  // SORTED THRESHOLDS
  // The range only counts thresholds at or below a level, so their order does
  // not matter. Sorted ascending they turn the compares into a thermometer,
  // whose edge selects the range without a count. An odd-even transposition
  // sort runs every cycle and is restarted whenever the parameter set holds
  // other thresholds than the ones it started from. Reset starts it as well,
  // so the copy is never left unknown.
  logic [7:0]  threshold_given [14];
  logic        thresholds_changed;
  logic [4:0]  settle;                            // cycles left until the settings are stable

  always_comb begin
    thresholds_changed = 1'b0;
    for (int index = 0; index < 14; index++) begin
      thresholds_changed = thresholds_changed | (threshold_given[index] != pps_rc_buf_thresh(pps, index));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || thresholds_changed) begin
      for (int index = 0; index < 14; index++) begin
        threshold_given[index] <= pps_rc_buf_thresh(pps, index);
        threshold[index] <= pps_rc_buf_thresh(pps, index);
      end
      settle <= 5'd20;
    end else begin
      for (int index = 0; index < 13; index++) begin
        if ((index % 2 == int'(settle[0])) && (threshold[index] > threshold[index + 1])) begin
          threshold[index] <= threshold[index + 1];
          threshold[index + 1] <= threshold[index];
        end
      end
      if (settle != 5'd0) begin
        settle <= settle - 5'd1;
      end
    end
  end

  assign ready = settle == 5'd0;

  // RANGE OF A FULLNESS
  // Thresholds at 0 always count, those above the model size never do, so the
  // clamp of F needs no compare. The count is the edge of the thermometer.
  function automatic logic [14:0] range_select(input logic [13:0] counted);
    logic [14:0] select;
    for (int index = 0; index < 15; index++) begin
      select[index] = ((index == 0) || counted[index - 1]) && ((index == 14) || !counted[index]);
    end
    return select;
  endfunction

  function automatic logic [13:0] counted_at(input logic signed [11:0] level);
    logic [13:0] counted;
    for (int index = 0; index < 14; index++) begin
      counted[index] = threshold_zero[index] || (threshold_fits[index] && level >= $signed({4'd0, threshold[index]}));
    end
    return counted;
  endfunction

  function automatic logic [4:0] table_value(input logic [14:0] select, input logic [4:0] values [15]);
    logic [4:0] value;
    value = 5'd0;
    for (int index = 0; index < 15; index++) begin
      value = value | (select[index] ? values[index] : 5'd0);
    end
    return value;
  endfunction

  // STATE
  // At the parse of group n, offset holds F of group n-2 less the target of
  // line n-1, bits_last and bits_before the bit counts of groups n-1 and n-2,
  // qp_now the QP of group n, edge_product rc_edge_factor x bits_before.
  logic signed [28:0] offset;
  logic [7:0]         bits_last;
  logic [7:0]         bits_before;
  logic [1:0]         line_last;
  logic [4:0]         qp_now;
  logic [11:0]        edge_product;

  assign state = {offset[27:0], bits_last, bits_before, line_last, qp_now, offset[28]};

  // FULLNESS OF THE PREVIOUS GROUP
  // The level of the sum (units of 2^17) is the held level plus 0 to 4, from
  // the carry of the bit count into bit 17. The compares of every such level
  // are formed from registers, and the carry only selects.
  logic signed [28:0] unclamped;
  logic signed [28:0] offset_next;
  logic [2:0]         level_step;
  logic [13:0]        counted_of [5];
  logic [14:0]        range_one_hot;

  always_comb begin
    logic signed [11:0] above [14];               // held level less threshold i
    unclamped = offset + $signed({10'd0, bits_last, 11'd0});

    // The three outcomes of the clamp are formed beside the compares, the
    // in-range one carry-saved from three terms.
    begin
      logic [28:0] partial;
      logic [28:0] carries;
      logic [28:0] target;
      target = ~{target_fixed[line_class][27], target_fixed[line_class]};
      partial = offset ^ {10'd0, bits_last, 11'd0} ^ target;
      carries = {(offset[27:0] & {9'd0, bits_last, 11'd0}) | (offset[27:0] & target[27:0])
                 | ({9'd0, bits_last, 11'd0} & target[27:0]), 1'b1};
      if (unclamped < 0) begin
        offset_next = -target_fixed[line_class];
      end else if (unclamped > 29'(fullness_max)) begin
        offset_next = fullness_max - target_fixed[line_class];
      end else begin
        offset_next = partial + carries;
      end
    end

    level_step = 3'(({3'b000, offset[16:11]} + {1'b0, bits_last}) >> 6);
    for (int index = 0; index < 14; index++) begin
      above[index] = $signed(offset[28:17]) - $signed({4'd0, threshold[index]});
    end
    for (int step = 0; step < 5; step++) begin
      logic signed [11:0] reach;
      reach = -$signed(12'(step));
      for (int index = 0; index < 14; index++) begin
        counted_of[step][index] = threshold_zero[index] || (threshold_fits[index] && above[index] >= reach);
      end
    end
    range_one_hot = range_select(counted_of[level_step]);
  end

  // QP CHANGE
  // The raw QP and both range bounds get their flatness step in parallel,
  // and the clamp decision picks one of the three.
  logic signed [12:0] high_last;
  logic signed [12:0] low_last;
  logic               edge_test;
  logic signed [7:0]  raw;
  logic [4:0]         bound_min;
  logic [4:0]         bound_max;
  logic               bounds_crossed;
  logic               take_min;
  logic               take_max;
  logic [4:0]         qp_next;

  assign high_last = high[line_last];
  assign low_last = low[line_last];

  function automatic logic [4:0] flattened(input logic [4:0] value, input logic supergroup,
                                           input logic [1:0] pending, input logic [4:0] floor_qp);
    logic [4:0] lowered;
    lowered = (value > 5'd4) ? value - 5'd4 : 5'd0;
    if (lowered < floor_qp) begin
      lowered = floor_qp;
    end
    if (supergroup && pending == 2'd3 && floor_qp < value) begin
      return floor_qp;
    end else if (supergroup && pending == 2'd2 && lowered < value) begin
      return lowered;
    end
    return value;
  endfunction

  always_comb begin
    logic signed [12:0] difference;
    logic signed [7:0]  step_qp;
    logic signed [7:0]  limit_qp;
    logic [4:0]         limit;

    edge_test = {4'd0, bits_last, 1'b0} > {1'b0, edge_product};
    limit = edge_test ? limit_edge : limit_plain;
    difference = $signed({5'd0, bits_last}) - high_last;
    step_qp = $signed({3'b000, qp_now}) + 8'sd1 + 8'(difference >>> 3);
    limit_qp = $signed({3'b000, qp_now}) + $signed({3'b000, limit});
    if (difference > 0) begin
      raw = (step_qp < limit_qp) ? step_qp : limit_qp;
    end else if ($signed({5'd0, bits_last}) < low_last) begin
      raw = $signed({3'b000, qp_now}) - 8'sd1;
    end else begin
      raw = $signed({3'b000, qp_now});
    end

    bound_min = table_value(range_one_hot, range_min);
    bound_max = table_value(range_one_hot, range_max);
    bounds_crossed = bound_max < bound_min;
    take_max = (raw > $signed({3'b000, bound_max})) & ~bounds_crossed;
    take_min = ((raw > $signed({3'b000, bound_max})) & bounds_crossed) | (raw < $signed({3'b000, bound_min}));

    if (first_group) begin
      qp_next = qp_now;
    end else if (take_min) begin
      qp_next = flattened(bound_min, next_supergroup, pending_flatness, flatness_min_qp);
    end else if (take_max) begin
      qp_next = flattened(bound_max, next_supergroup, pending_flatness, flatness_min_qp);
    end else begin
      qp_next = flattened(raw[4:0], next_supergroup, pending_flatness, flatness_min_qp);
    end
  end

  // UPDATE
  always_ff @(posedge clk) begin
    if (slice_start) begin
      offset <= start_offset;
      bits_last <= 8'd0;
      bits_before <= 8'd0;
      line_last <= 2'd0;
      qp_now <= qp_initial;
      edge_product <= 12'd0;
    end else if (load) begin
      offset <= {load_state[0], load_state[STATE_BITS-1 -: 28]};
      {bits_last, bits_before, line_last, qp_now} <= load_state[23:1];
      edge_product <= 12'(edge_factor * load_state[15:8]);
    end else if (parse) begin
      if (!first_group) begin
        offset <= offset_next;
      end
      bits_before <= bits_last;
      bits_last <= group_bits;
      line_last <= line_class;
      qp_now <= qp_next;
      edge_product <= 12'(edge_factor * bits_last);
    end
  end

  assign qp = qp_now;

  always_comb begin
    if (slice_start) begin
      qp_upcoming = qp_initial;
    end else if (load) begin
      qp_upcoming = load_state[5:1];
    end else if (parse) begin
      qp_upcoming = qp_next;
    end else begin
      qp_upcoming = qp_now;
    end
  end

endmodule
