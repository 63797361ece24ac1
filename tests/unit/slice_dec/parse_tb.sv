// Random funnels, QPs and size bases through the setup stage and the parse, checked against a bit-serial parse.
module parse_tb;

  timeunit 1ns;
  timeprecision 100ps;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // STIMULUS
  logic [3:0]   bits_per_component;
  logic         block_pred_enable;
  logic [4:0]   flatness_min_qp;
  logic [4:0]   flatness_max_qp;
  logic [4:0]   qp;
  logic [11:0]  basis;
  logic         parse;
  logic         load;
  logic [287:0] load_funnel;
  logic [20:0]  load_fill;
  logic [7:0]   group_index;
  logic         slice_last;
  logic [143:0] window;
  logic [2:0]   window_beyond;

  // SETUP AND PARSE
  logic [11:0]  qlevel;
  logic [11:0]  max_size;
  logic [11:0]  predicted;
  logic [11:0]  code_max;
  logic         flatness_range;
  logic [287:0] funnel_state;
  logic [20:0]  fill_state;
  logic [1:0]   take;
  logic         take_beyond;
  logic [7:0]   group_bits;
  logic         flatness_present;
  logic [1:0]   flatness;
  logic [152:0] parsed_funnel;
  logic [14:0]  parsed_offset;
  logic [11:0]  parsed_size;
  logic [11:0]  parsed_qlevel;
  logic [2:0]   parsed_midpoint;
  logic         parsed_ich;
  logic         parsed_bp;
  logic [2:0]   parsed_bp_vector;

  dscd_dec_setup u_setup (
    .clk                (clk),
    .bits_per_component (bits_per_component),
    .flatness_min_qp    (flatness_min_qp),
    .flatness_max_qp    (flatness_max_qp),
    .qp                 (qp),
    .basis              (basis),
    .qlevel             (qlevel),
    .max_size           (max_size),
    .predicted          (predicted),
    .code_max           (code_max),
    .flatness_range     (flatness_range)
  );

  dscd_dec_parse u_parse (
    .clk                (clk),
    .bits_per_component (bits_per_component),
    .parse              (parse),
    .fill_start         (1'b0),
    .load               (load),
    .load_funnel        (load_funnel),
    .load_fill          (load_fill),
    .funnel_state       (funnel_state),
    .fill_state         (fill_state),
    .supergroup_start   (group_index[1:0] == 2'd0),
    .bp_present         (block_pred_enable & (group_index >= 8'd4)),
    .slice_last         (slice_last),
    .qlevel             (qlevel),
    .max_size           (max_size),
    .predicted          (predicted),
    .code_max           (code_max),
    .flatness_range     (flatness_range),
    .window             (window),
    .window_beyond      (window_beyond),
    .take               (take),
    .take_beyond        (take_beyond),
    .group_bits         (group_bits),
    .flatness_present   (flatness_present),
    .flatness           (flatness),
    .parsed_funnel      (parsed_funnel),
    .parsed_offset      (parsed_offset),
    .parsed_size        (parsed_size),
    .parsed_qlevel      (parsed_qlevel),
    .parsed_midpoint    (parsed_midpoint),
    .parsed_ich         (parsed_ich),
    .parsed_bp          (parsed_bp),
    .parsed_bp_vector   (parsed_bp_vector)
  );

  // REFERENCE
  // Leading ones of a funnel from position start, stopped at cap.
  function automatic int ones_from(input logic [95:0] bits, input int start, input int cap);
    int count;
    count = 0;
    while (count < cap && bits[95 - start - count]) begin
      count++;
    end
    return count;
  endfunction

  initial begin
    int errors;
    int checked;
    errors = 0;
    checked = 0;
    parse = 1'b0;
    load = 1'b0;
    for (int trial = 0; trial < 20000; trial++) begin
      int bpc;
      int depth [3];
      int level [3];
      int limit [3];
      int prediction [3];
      int fill [3];
      int element [3];
      int length [3];
      int size [3];
      int payload [3];
      int header;
      int value;
      int group_qp;
      logic ich;
      logic [95:0] bits [3];
      logic [95:0] expected_funnel [3];
      int expected_fill [3];
      int slot;
      int taken;

      // random setting, state and window
      bpc = ($urandom % 2) ? 10 : 8;
      bits_per_component = 4'(bpc);
      block_pred_enable = $urandom % 2;
      flatness_min_qp = 5'($urandom % 8);
      flatness_max_qp = 5'(8 + $urandom % 24);
      group_qp = $urandom % 32;
      qp = 5'(group_qp);
      depth[0] = bpc;
      depth[1] = bpc + 1;
      depth[2] = bpc + 1;
      element[0] = 4 * bpc + 7;
      element[1] = 4 * bpc + 4;
      element[2] = 4 * bpc + 4;
      level[0] = (group_qp >> 1) < bpc - 1 ? group_qp >> 1 : bpc - 1;
      level[1] = ((group_qp + 1) >> 1) < bpc ? (group_qp + 1) >> 1 : bpc;
      level[2] = level[1];
      for (int component = 0; component < 3; component++) begin
        int base;
        base = $urandom % (depth[component] + 1);
        basis[4 * component +: 4] = 4'(base);
        limit[component] = depth[component] - level[component];
        prediction[component] = base - level[component];
        if (prediction[component] < 0) begin
          prediction[component] = 0;
        end
        if (prediction[component] > limit[component] - 1) begin
          prediction[component] = limit[component] - 1;
        end
        for (int word = 0; word < 3; word++) begin
          bits[component][32 * word +: 32] = $urandom;
        end
        // long prefixes are rare in random bits, so some funnels start with ones
        if (($urandom % 4) == 0) begin
          bits[component][95 -: 16] = 16'hffff << ($urandom % 8);
        end
        fill[component] = element[component] + $urandom % 48;
        bits[component] = bits[component] & ~(96'(-1) >> fill[component]);
        load_funnel[96 * component +: 96] = bits[component];
        load_fill[7 * component +: 7] = 7'(fill[component]);
      end
      for (int word = 0; word < 9; word++) begin
        window[16 * word +: 16] = 16'($urandom);
      end
      window_beyond = 3'($urandom);
      group_index = 8'($urandom % 12);
      slice_last = ($urandom % 16) == 0;

      // load the state and the setup, then parse
      load = 1'b1;
      @(posedge clk);
      #0.1;
      load = 1'b0;
      parse = 1'b1;
      #0.1;

      // bit-serial parse
      header = 0;
      if (group_index % 4 == 0 && group_qp >= int'(flatness_min_qp) && group_qp <= int'(flatness_max_qp)) begin
        header = 2;
      end
      if (block_pred_enable && group_index >= 4) begin
        header = header + (bits[0][95 - header] ? 4 : 1);
      end
      ich = 1'b0;
      for (int component = 0; component < 3; component++) begin
        int cap;
        int start;
        cap = limit[component] - prediction[component] + (component == 0 ? 1 : 0);
        start = (component == 0) ? header : 0;
        if (component > 0 && ich) begin
          length[component] = 0;
          size[component] = 0;
          payload[component] = 0;
        end else begin
          value = ones_from(bits[component], start, cap);
          payload[component] = start + value + (value < cap ? 1 : 0);
          if (component == 0 && value == cap) begin
            ich = 1'b1;
            size[component] = 0;
            length[component] = payload[component] + 15;
          end else begin
            size[component] = prediction[component] + value;
            length[component] = payload[component] + 3 * size[component];
          end
        end
      end
      slot = 0;
      for (int component = 0; component < 3; component++) begin
        int left;
        left = fill[component] - length[component];
        expected_funnel[component] = bits[component] << length[component];
        expected_fill[component] = left;
        if (!slice_last && left < element[component]) begin
          expected_funnel[component] = expected_funnel[component] | ({window[48 * slot +: 48], 48'd0} >> left);
          expected_fill[component] = left + 48;
          slot++;
        end
      end
      taken = slot;

      checked++;
      if (int'(take) != taken || int'(group_bits) != length[0] + length[1] + length[2]) begin
        errors++;
        if (errors <= 5) begin
          $display("trial %0d: take %0d/%0d bits %0d/%0d", trial, take, taken, group_bits,
                   length[0] + length[1] + length[2]);
        end
      end
      @(posedge clk);
      #0.1;
      parse = 1'b0;
      for (int component = 0; component < 3; component++) begin
        if (funnel_state[96 * component +: 96] != expected_funnel[component]
            || int'(fill_state[7 * component +: 7]) != expected_fill[component]
            || !ich && int'(parsed_size[4 * component +: 4]) != size[component]
            || (!ich || component == 0) && int'(parsed_offset[5 * component +: 5]) != payload[component]
            || parsed_midpoint[component] != (!ich && size[component] == limit[component])) begin
          errors++;
          if (errors <= 5) begin
            $display("trial %0d component %0d: fill %0d/%0d size %0d/%0d offset %0d/%0d", trial, component,
                     fill_state[7 * component +: 7], expected_fill[component], parsed_size[4 * component +: 4],
                     size[component], parsed_offset[5 * component +: 5], payload[component]);
          end
        end
      end
      if (parsed_ich != ich) begin
        errors++;
      end
    end
    $display("%0d passed, %0d failed", checked - errors, errors);
    $finish;
  end

endmodule
