// Parses one group a cycle from the three funnel shifters and hands mux words to them.
module dscd_dec_parse
  import dscd_dec_pkg::*;
(
  input  logic          clk,

  // settings
  input  logic [3:0]    bits_per_component,

  // state control
  input  logic          parse,                    // parse a group this cycle
  input  logic          fill_start,               // slice start: each substream takes one word
  input  logic          load,                     // take the funnels from load_*
  input  logic [287:0]  load_funnel,
  input  logic [20:0]   load_fill,
  output logic [287:0]  funnel_state,
  output logic [20:0]   fill_state,

  // group
  input  logic          supergroup_start,         // first group of a supergroup
  input  logic          bp_present,               // the luma element carries the BP flag
  input  logic          slice_last,               // last group of the slice, no hand-off after it
  input  logic [11:0]   qlevel,                   // component c at [4c+3:4c], from the setup stage
  input  logic [11:0]   max_size,
  input  logic [11:0]   predicted,
  input  logic [11:0]   code_max,
  input  logic          flatness_range,

  // mux words
  input  logic [143:0]  window,
  input  logic [2:0]    window_beyond,
  output logic [1:0]    take,
  output logic          take_beyond,

  // result
  output logic [7:0]    group_bits,
  output logic          flatness_present,
  output logic [1:0]    flatness,

  // parsed group, registered
  output logic [152:0]  parsed_funnel,            // first 51 bits of each funnel at the parse
  output logic [14:0]   parsed_offset,            // payload start of component c at [5c+4:5c]
  output logic [11:0]   parsed_size,
  output logic [11:0]   parsed_qlevel,
  output logic [2:0]    parsed_midpoint,
  output logic          parsed_ich,
  output logic          parsed_bp,
  output logic [2:0]    parsed_bp_vector
);

  // MAXIMUM ELEMENT SIZES
  logic [5:0] max_element [3];

  always_comb begin
    max_element[0] = 6'({bits_per_component, 2'b00}) + 6'd7;
    max_element[1] = 6'({bits_per_component, 2'b00}) + 6'd4;
    max_element[2] = max_element[1];
  end

  // FUNNEL SHIFTERS
  logic [95:0] funnel [3];
  logic [6:0]  fill   [3];

  // HEADER OF THE LUMA ELEMENT
  logic       bp_flag;
  logic [2:0] bp_vector;
  logic [2:0] header;

  assign flatness_present = supergroup_start & flatness_range;
  assign flatness = flatness_present ? funnel[0][95:94] : 2'b00;
  assign bp_flag = bp_present & (flatness_present ? funnel[0][93] : funnel[0][95]);
  assign bp_vector = flatness_present ? funnel[0][92:90] : funnel[0][94:92];
  assign header = (flatness_present ? 3'd2 : 3'd0) + (bp_present ? (bp_flag ? 3'd4 : 3'd1) : 3'd0);

  // PREFIX CANDIDATES
  // The lengths and hand-off decisions of every prefix value the cap allows
  // are formed from registers, so the leading-ones count only selects one.
  localparam int VALUES = 12;

  logic [VALUES-1:0] hit        [3];              // one-hot prefix value
  logic [5:0]        length_of  [3][VALUES];
  logic [6:0]        left_of    [3][VALUES];
  logic              request_of [3][VALUES];

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      logic [11:0] field;
      logic        all_ones;
      logic [3:0]  cap;
      logic [5:0]  base;                          // header and three predicted sizes
      cap = code_max[4 * component +: 4];
      base = 6'(predicted[4 * component +: 4]) * 6'd3 + ((component == 0) ? 6'(header) : 6'd0);
      field = (component == 0) ? funnel[0][95 - 7'(header) -: 12] : funnel[component][95 -: 12];
      all_ones = 1'b1;
      for (int value = 0; value < VALUES; value++) begin
        logic [5:0] step;                         // prefix and three size steps of this value
        hit[component][value] = all_ones & ((4'(value) == cap) | ~field[11 - value]) & (4'(value) <= cap);
        all_ones = all_ones & field[11 - value];
        step = 6'(4 * value) + 6'(4'(value) < cap);
        if (component == 0 && 4'(value) == cap) begin
          length_of[component][value] = 6'(header) + 6'(cap) + 6'd15;
        end else begin
          length_of[component][value] = base + step;
        end
        left_of[component][value] = fill[component] - 7'(length_of[component][value]);
        request_of[component][value] = left_of[component][value] < 7'(max_element[component]);
      end
    end
  end

  // SELECTION BY THE PREFIX
  // Offset and size only go to the parsed-group register, so they are formed
  // from the selected prefix value rather than selected themselves.
  logic [3:0] value     [3];
  logic [5:0] length    [3];
  logic [4:0] offset    [3];
  logic [3:0] size      [3];
  logic [6:0] left      [3];
  logic       wants     [3];
  logic       ich;

  always_comb begin
    ich = 1'b0;
    for (int candidate = 0; candidate < VALUES; candidate++) begin
      ich = ich | (hit[0][candidate] & (4'(candidate) == code_max[3:0]));
    end
    for (int component = 0; component < 3; component++) begin
      value[component] = '0;
      length[component] = '0;
      left[component] = '0;
      wants[component] = 1'b0;
      for (int candidate = 0; candidate < VALUES; candidate++) begin
        value[component] = value[component] | (hit[component][candidate] ? 4'(candidate) : 4'd0);
        length[component] = length[component] | (hit[component][candidate] ? length_of[component][candidate] : 6'd0);
        left[component] = left[component] | (hit[component][candidate] ? left_of[component][candidate] : 7'd0);
        wants[component] = wants[component] | (hit[component][candidate] & request_of[component][candidate]);
      end
      size[component] = predicted[4 * component +: 4] + value[component];
      offset[component] = 5'(value[component]) + 5'(value[component] < code_max[4 * component +: 4]);
      if (component == 0) begin
        offset[component] = offset[component] + 5'(header);
      end
      // History groups carry no chroma element.
      if (component != 0 && ich) begin
        length[component] = '0;
        size[component] = '0;
        left[component] = fill[component];
        wants[component] = fill[component] < 7'(max_element[component]);
      end
    end
  end

  assign group_bits = 8'(length[0]) + 8'(length[1]) + 8'(length[2]);

  // HAND-OFF
  // Substreams below maxSeSize after the parse take the next words in Y, Co,
  // Cg order, so the word of Co and Cg depends on the requests before them.
  logic [6:0]  remaining [3];
  logic        request   [3];
  logic [1:0]  slot      [3];
  logic [95:0] consumed  [3];

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      remaining[component] = fill_start ? 7'd0 : left[component];
      consumed[component] = fill_start ? 96'd0 : funnel[component] << length[component];
      request[component] = fill_start | (parse & ~slice_last & wants[component]);
    end
    slot[0] = 2'd0;
    slot[1] = 2'(request[0]);
    slot[2] = 2'(request[0]) + 2'(request[1]);
    take = slot[2] + 2'(request[2]);
    take_beyond = (request[0] & window_beyond[0]) | (request[1] & window_beyond[slot[1]])
                 | (request[2] & window_beyond[slot[2]]);
  end

  always_ff @(posedge clk) begin
    for (int component = 0; component < 3; component++) begin
      if (load) begin
        funnel[component] <= load_funnel[96 * component +: 96];
        fill[component] <= load_fill[7 * component +: 7];
      end else if (parse | fill_start) begin
        logic [95:0] word;
        word = {window[48 * slot[component] +: 48], 48'd0};
        if (request[component]) begin
          funnel[component] <= consumed[component] | (word >> remaining[component]);
          fill[component] <= remaining[component] + 7'd48;
        end else begin
          funnel[component] <= consumed[component];
          fill[component] <= remaining[component];
        end
      end
    end
  end

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      funnel_state[96 * component +: 96] = funnel[component];
      fill_state[7 * component +: 7] = fill[component];
    end
  end

  // PARSED GROUP
  always_ff @(posedge clk) begin
    if (parse) begin
      for (int component = 0; component < 3; component++) begin
        parsed_funnel[51 * component +: 51] <= funnel[component][95 -: 51];
        parsed_offset[5 * component +: 5] <= offset[component];
        parsed_size[4 * component +: 4] <= size[component];
        parsed_qlevel[4 * component +: 4] <= qlevel[4 * component +: 4];
        parsed_midpoint[component] <= ~ich & (size[component] == max_size[4 * component +: 4]);
      end
      parsed_ich <= ich;
      parsed_bp <= bp_flag;
      parsed_bp_vector <= bp_flag ? bp_vector : 3'd0;
    end
  end

endmodule
