// Random fields of every size and offset through the residual extractor, checked bit by bit.
module extract_tb;

  logic [152:0] parsed_funnel;
  logic [14:0]  parsed_offset;
  logic [11:0]  parsed_size;
  logic [11:0]  parsed_qlevel;
  logic         parsed_ich;
  logic [11:0]  basis_previous;
  logic [107:0] residual;
  logic [14:0]  ich_index;
  logic [11:0]  basis;

  dscd_dec_extract u_extract (
    .parsed_funnel  (parsed_funnel),
    .parsed_offset  (parsed_offset),
    .parsed_size    (parsed_size),
    .parsed_qlevel  (parsed_qlevel),
    .parsed_ich     (parsed_ich),
    .basis_previous (basis_previous),
    .residual       (residual),
    .ich_index      (ich_index),
    .basis          (basis)
  );

  // REFERENCE
  function automatic int field_value(input logic [50:0] bits, input int start, input int size);
    int value;
    value = 0;
    for (int index = 0; index < size; index++) begin
      value = value * 2 + int'(bits[50 - start - index]);
    end
    if (size > 0 && bits[50 - start]) begin
      value = value - (1 << size);
    end
    return value;
  endfunction

  function automatic int required_size(input int value);
    int size;
    if (value == 0) begin
      return 0;
    end
    size = 1;
    while (value < -(1 << (size - 1)) || value > (1 << (size - 1)) - 1) begin
      size++;
    end
    return size;
  endfunction

  initial begin
    int errors;
    int checked;
    errors = 0;
    checked = 0;
    for (int trial = 0; trial < 20000; trial++) begin
      for (int word = 0; word < 5; word++) begin
        parsed_funnel[32 * word +: 32] = $urandom;
      end
      parsed_ich = ($urandom % 8) == 0;
      basis_previous = 12'($urandom);
      for (int component = 0; component < 3; component++) begin
        int size;
        int offset;
        size = (component == 0) ? $urandom % 11 : $urandom % 12;
        offset = $urandom % 19;
        parsed_size[4 * component +: 4] = 4'(size);
        parsed_offset[5 * component +: 5] = 5'(offset);
        parsed_qlevel[4 * component +: 4] = 4'($urandom % 4);
      end
      #1;
      for (int component = 0; component < 3; component++) begin
        int size;
        int offset;
        int largest;
        int expected_basis;
        size = int'(parsed_size[4 * component +: 4]);
        offset = int'(parsed_offset[5 * component +: 5]);
        largest = 0;
        for (int pixel = 0; pixel < 3; pixel++) begin
          int expected;
          expected = parsed_ich ? 0 : field_value(parsed_funnel[51 * component +: 51], offset + pixel * size, size);
          if (required_size(expected) > largest) begin
            largest = required_size(expected);
          end
          checked++;
          if ($signed(residual[36 * component + 12 * pixel +: 12]) != expected) begin
            errors++;
            if (errors <= 5) begin
              $display("residual c=%0d p=%0d size=%0d offset=%0d: got %0d expected %0d", component, pixel, size,
                       offset, $signed(residual[36 * component + 12 * pixel +: 12]), expected);
            end
          end
        end
        expected_basis = parsed_ich ? int'(basis_previous[4 * component +: 4])
                                    : largest + int'(parsed_qlevel[4 * component +: 4]);
        if (int'(basis[4 * component +: 4]) != expected_basis) begin
          errors++;
          if (errors <= 5) begin
            $display("basis c=%0d: got %0d expected %0d", component, basis[4 * component +: 4], expected_basis);
          end
        end
      end
      if (parsed_ich) begin
        for (int pixel = 0; pixel < 3; pixel++) begin
          int expected;
          expected = 0;
          for (int index = 0; index < 5; index++) begin
            expected = expected * 2 + int'(parsed_funnel[50 - int'(parsed_offset[4:0]) - 5 * pixel - index]);
          end
          if (int'(ich_index[5 * pixel +: 5]) != expected) begin
            errors++;
          end
        end
      end
    end
    $display("%0d passed, %0d failed", checked - errors, errors);
    $finish;
  end

endmodule
