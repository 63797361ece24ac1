// Random parameter sets and bit counts through the rate model, checked against a direct form of its rules.
module rate_tb;

  timeunit 1ns;
  timeprecision 100ps;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic [767:0] pps;
  logic         parse;
  logic         slice_start;
  logic         first_group;
  logic [1:0]   line_class;
  logic         next_supergroup;
  logic [1:0]   pending_flatness;
  logic [7:0]   group_bits;
  logic [51:0]  state;
  logic [4:0]   qp;
  logic [4:0]   qp_upcoming;
  logic         ready;

  dscd_dec_rate u_rate (
    .clk              (clk),
    .rst_n            (1'b1),
    .pps              (pps),
    .parse            (parse),
    .slice_start      (slice_start),
    .load             (1'b0),
    .load_state       ('0),
    .state            (state),
    .first_group      (first_group),
    .line_class       (line_class),
    .next_supergroup  (next_supergroup),
    .pending_flatness (pending_flatness),
    .group_bits       (group_bits),
    .ready            (ready),
    .qp               (qp),
    .qp_upcoming      (qp_upcoming)
  );

  // PARAMETER SET
  int bits_per_pixel;
  int rc_model_size;
  int initial_offset;
  int slice_bpg_offset;
  int first_line_bpg_offset;
  int second_line_bpg_offset;
  int nfl_bpg_offset;
  int nsl_bpg_offset;
  int threshold [14];
  int range_min [15];
  int range_max [15];
  int edge_factor;
  int limit_plain;
  int limit_edge;
  int offset_hi;
  int offset_lo;
  int flatness_min_qp;

  task automatic set_byte(input int index, input int value);
    pps[8 * index +: 8] = 8'(value);
  endtask

  task automatic set_word(input int index, input int value);
    pps[8 * index +: 8] = 8'(value >> 8);
    pps[8 * (index + 1) +: 8] = 8'(value);
  endtask

  task automatic build_pps();
    pps = '0;
    set_byte(4, 8'h10 | ((bits_per_pixel >> 8) & 3));
    set_byte(5, bits_per_pixel & 255);
    set_word(30, slice_bpg_offset);
    set_word(32, initial_offset);
    set_byte(27, first_line_bpg_offset);
    set_word(28, nfl_bpg_offset);
    set_byte(36, flatness_min_qp);
    set_word(38, rc_model_size);
    set_byte(40, edge_factor);
    set_byte(41, limit_plain);
    set_byte(42, limit_edge);
    set_byte(43, (offset_hi << 4) | offset_lo);
    for (int index = 0; index < 14; index++) begin
      set_byte(44 + index, threshold[index]);
    end
    for (int index = 0; index < 15; index++) begin
      set_word(58 + 2 * index, (range_min[index] << 11) | (range_max[index] << 6));
    end
    set_byte(89, second_line_bpg_offset);
    set_word(90, nsl_bpg_offset);
  endtask

  // REFERENCE
  function automatic int target_fixed(input int line);
    int base;
    base = 3 * bits_per_pixel * 128 - slice_bpg_offset;
    if (line == 0) begin
      return base + first_line_bpg_offset * 2048;
    end
    if (line == 1) begin
      return base + second_line_bpg_offset * 2048 - nfl_bpg_offset;
    end
    return base - nfl_bpg_offset - nsl_bpg_offset;
  endfunction

  function automatic int range_of(input int fullness);
    int count;
    count = 0;
    for (int index = 0; index < 14; index++) begin
      if ((fullness >> 17) >= threshold[index]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int flattened(input int value, input int pending);
    if (pending == 3) begin
      return value < flatness_min_qp ? value : flatness_min_qp;
    end
    if (pending == 2) begin
      int lowered;
      lowered = value - 4 > flatness_min_qp ? value - 4 : flatness_min_qp;
      return value < lowered ? value : lowered;
    end
    return value;
  endfunction

  initial begin
    int errors;
    int checked;
    errors = 0;
    checked = 0;
    parse = 1'b0;
    slice_start = 1'b0;
    first_group = 1'b0;
    for (int slice = 0; slice < 300; slice++) begin
      int fullness;
      int model_qp;
      int bits_previous;
      int bits_before;
      int line_previous;
      int groups;
      int target_bits;

      // random parameter set, thresholds unsorted in every third slice
      bits_per_pixel = 96 + $urandom % 200;
      rc_model_size = 4096 + $urandom % 8192;
      initial_offset = $urandom % rc_model_size;
      slice_bpg_offset = $urandom % 400;
      first_line_bpg_offset = $urandom % 16;
      second_line_bpg_offset = $urandom % 16;
      nfl_bpg_offset = $urandom % 1500;
      nsl_bpg_offset = $urandom % 800;
      for (int index = 0; index < 14; index++) begin
        threshold[index] = (slice % 3 == 0) ? $urandom % 200 : (index + 1) * rc_model_size / 1024;
      end
      for (int index = 0; index < 15; index++) begin
        range_min[index] = $urandom % 20;
        range_max[index] = (slice % 5 == 0) ? $urandom % 32 : range_min[index] + $urandom % 12;
      end
      edge_factor = $urandom % 16;
      limit_plain = $urandom % 16;
      limit_edge = $urandom % 16;
      offset_hi = $urandom % 16;
      offset_lo = $urandom % 16;
      flatness_min_qp = $urandom % 16;
      build_pps();

      // settle the registered settings, then start the slice
      repeat (2) @(posedge clk);
      while (!ready) begin
        @(posedge clk);
      end
      repeat (2) @(posedge clk);
      #0.1;
      slice_start = 1'b1;
      @(posedge clk);
      #0.1;
      slice_start = 1'b0;

      fullness = rc_model_size > initial_offset ? (rc_model_size - initial_offset) * 2048 : 0;
      model_qp = range_max[range_of(fullness)];
      bits_previous = 0;
      bits_before = 0;
      line_previous = 0;
      groups = 40 + $urandom % 200;
      for (int group = 0; group < groups; group++) begin
        int bits;
        int line;
        int next_qp;
        int supergroup;
        int pending;
        line = (group < 8) ? 0 : (group < 16) ? 1 : 2;
        target_bits = (target_fixed(line) + 1024) >>> 11;
        bits = target_bits - 12 + $urandom % 40;
        if (($urandom % 8) == 0) begin
          bits = $urandom % 136;
        end
        if (bits < 0) begin
          bits = 0;
        end
        supergroup = $urandom % 2;
        pending = $urandom % 4;

        checked++;
        if (int'(qp) != model_qp) begin
          errors++;
          if (errors <= 5) begin
            $display("slice %0d group %0d: qp %0d expected %0d", slice, group, qp, model_qp);
          end
        end

        // model step for group n: QP of n+1 from group n-1, then fullness of group n
        if (group == 0) begin
          next_qp = model_qp;
        end else begin
          int low_qp;
          int high_qp;
          int step;
          int high_bits;
          int low_bits;
          low_qp = range_min[range_of(fullness)];
          high_qp = range_max[range_of(fullness)];
          high_bits = ((target_fixed(line_previous) + 1024) >>> 11) + offset_hi;
          low_bits = ((target_fixed(line_previous) + 1024) >>> 11) - offset_lo;
          if (bits_previous > high_bits) begin
            int limit;
            limit = (2 * bits_previous > edge_factor * bits_before) ? limit_edge : limit_plain;
            step = 1 + ((bits_previous - high_bits) >>> 3);
            step = step < limit ? step : limit;
          end else if (bits_previous < low_bits) begin
            step = -1;
          end else begin
            step = 0;
          end
          next_qp = model_qp + step;
          next_qp = next_qp < high_qp ? next_qp : high_qp;
          next_qp = next_qp > low_qp ? next_qp : low_qp;
          if (supergroup != 0) begin
            next_qp = flattened(next_qp, pending);
          end
        end
        fullness = fullness + bits * 2048 - target_fixed(line);
        fullness = fullness < 0 ? 0 : fullness > rc_model_size * 2048 ? rc_model_size * 2048 : fullness;
        bits_before = bits_previous;
        bits_previous = bits;
        line_previous = line;

        parse = 1'b1;
        first_group = group == 0;
        line_class = 2'(line);
        group_bits = 8'(bits);
        next_supergroup = supergroup != 0;
        pending_flatness = 2'(pending);
        @(posedge clk);
        #0.1;
        parse = 1'b0;
        model_qp = next_qp;
      end
    end
    $display("%0d passed, %0d failed", checked - errors, errors);
    $finish;
  end

endmodule
