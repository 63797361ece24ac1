// Parses one group a cycle from the three funnel shifters and hands mux words to them.
module dscd_dec_parse
  import dscd_dec_pkg::*;
(
  input  logic          clk,

  // settings
  input  logic [3:0]    bits_per_component,
  input  logic          block_pred_enable,

  // state control
  input  logic          parse,                    // parse a group this cycle
  input  logic          fill_start,               // slice start: each substream takes one word
  input  logic          load,                     // take the funnels from load_*
  input  logic [287:0]  load_funnel,
  input  logic [20:0]   load_fill,
  output logic [287:0]  funnel_state,
  output logic [20:0]   fill_state,

  // group
  input  logic [7:0]    group_index,              // group number inside the slice line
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
  output logic [287:0]  parsed_funnel,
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
  logic       bp_present;
  logic       bp_flag;
  logic [2:0] bp_vector;
  logic [2:0] header;

  assign flatness_present = (group_index[1:0] == 2'd0) & flatness_range;
  assign flatness = flatness_present ? funnel[0][95:94] : 2'b00;
  assign bp_present = block_pred_enable & (group_index >= 8'd4);
  assign bp_flag = bp_present & (flatness_present ? funnel[0][93] : funnel[0][95]);
  assign bp_vector = flatness_present ? funnel[0][92:90] : funnel[0][94:92];
  assign header = (flatness_present ? 3'd2 : 3'd0) + (bp_present ? (bp_flag ? 3'd4 : 3'd1) : 3'd0);

  // PREFIXES
  logic [3:0] ones      [3];
  logic [3:0] prefix    [3];
  logic [3:0] size      [3];
  logic [5:0] length    [3];
  logic [4:0] offset    [3];
  logic       ich;

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      logic [11:0] field;
      logic        run;
      field = (component == 0) ? funnel[0][95 - header -: 12] : funnel[component][95 -: 12];
      ones[component] = 4'd0;
      run = 1'b1;
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        run = run & field[11 - bit_index] & (4'(bit_index) < code_max[4 * component +: 4]);
        ones[component] = ones[component] + 4'(run);
      end
      prefix[component] = (ones[component] < code_max[4 * component +: 4]) ? ones[component] + 4'd1 : ones[component];
      size[component] = predicted[4 * component +: 4] + ones[component];
    end
  end

  assign ich = ones[0] == code_max[3:0];

  always_comb begin
    offset[0] = 5'(header) + 5'(prefix[0]);
    length[0] = 6'(offset[0]) + (ich ? 6'd15 : 6'(size[0]) * 6'd3);
    for (int component = 1; component < 3; component++) begin
      offset[component] = 5'(prefix[component]);
      length[component] = ich ? 6'd0 : 6'(prefix[component]) + 6'(size[component]) * 6'd3;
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
      if (fill_start) begin
        remaining[component] = 7'd0;
        consumed[component] = 96'd0;
      end else if (parse) begin
        remaining[component] = fill[component] - 7'(length[component]);
        consumed[component] = funnel[component] << length[component];
      end else begin
        remaining[component] = fill[component];
        consumed[component] = funnel[component];
      end
      request[component] = fill_start | (parse & ~slice_last & (remaining[component] < 7'(max_element[component])));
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
        parsed_funnel[96 * component +: 96] <= funnel[component];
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
