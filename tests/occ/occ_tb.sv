module occ_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam time DSC_HALF = 625ps;
  localparam time PIX_HALF = 842ps;       // 1.684 ns, the nearest picosecond to 1.6835 ns
  localparam time SCAN_HALF = 5000ps;
  localparam time PCLK_HALF = 5000ps;
  localparam time SETTLE = 30ns;
  localparam time PROTOCOL_WAIT = 20ns;   // tester minimum after test_mode rises and after scan_en falls

  // CLOCKS AND PORTS
  logic dsc_pll = 1'b0;
  logic pix_pll = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic dsc_rst_n;
  logic pix_rst_n;
  logic test_mode;
  logic scan_en;
  logic dsc_clk_g;
  logic pix_clk_g;
  logic pclk_g;

  always #(DSC_HALF) dsc_pll = ~dsc_pll;

  initial begin
    #(313ps);
    forever #(PIX_HALF) pix_pll = ~pix_pll;
  end

  initial begin
    #(2771ps);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // DESIGN
  dscd_occ u_occ_dsc (
    .pll_clk(dsc_pll),
    .scan_clk(scan_clk),
    .rst_n(dsc_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(dsc_clk_g)
  );

  dscd_occ u_occ_pix (
    .pll_clk(pix_pll),
    .scan_clk(scan_clk),
    .rst_n(pix_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(pix_clk_g)
  );

  dscd_clock_mux u_pclk_mux (
    .clk0(pclk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(pclk_g)
  );

  // EDGE COUNTERS
  int dsc_rises = 0;
  int pix_rises = 0;
  int pclk_rises = 0;
  int dsc_pll_rises = 0;
  int pix_pll_rises = 0;
  int errors = 0;
  bit check_x = 1'b0;

  always @(posedge dsc_pll) dsc_pll_rises++;
  always @(posedge pix_pll) pix_pll_rises++;
  always @(posedge pclk_g) pclk_rises++;

  // PULSE SHAPE
  // Every high phase of a controller output is a whole PLL or scan high phase,
  // and every low phase at least a PLL low phase. A cut or merged pulse fails.
  time dsc_rise_time = 0;
  time dsc_previous_rise = 0;
  time dsc_fall_time = 0;
  time pix_rise_time = 0;
  time pix_previous_rise = 0;
  time pix_fall_time = 0;

  always @(posedge dsc_clk_g) begin
    dsc_rises++;
    if (check_x && dsc_fall_time != 0 && $time - dsc_fall_time < DSC_HALF) begin
      $error("dsc_clk_g low for %0t ps only at %0t", $time - dsc_fall_time, $time);
      errors++;
    end
    dsc_previous_rise = dsc_rise_time;
    dsc_rise_time = $time;
  end

  always @(negedge dsc_clk_g) begin
    if (check_x && dsc_rise_time != 0 && $time - dsc_rise_time != DSC_HALF && $time - dsc_rise_time != SCAN_HALF) begin
      $error("dsc_clk_g high for %0t ps at %0t", $time - dsc_rise_time, $time);
      errors++;
    end
    dsc_fall_time = $time;
  end

  always @(posedge pix_clk_g) begin
    pix_rises++;
    if (check_x && pix_fall_time != 0 && $time - pix_fall_time < PIX_HALF) begin
      $error("pix_clk_g low for %0t ps only at %0t", $time - pix_fall_time, $time);
      errors++;
    end
    pix_previous_rise = pix_rise_time;
    pix_rise_time = $time;
  end

  always @(negedge pix_clk_g) begin
    if (check_x && pix_rise_time != 0 && $time - pix_rise_time != PIX_HALF && $time - pix_rise_time != SCAN_HALF) begin
      $error("pix_clk_g high for %0t ps at %0t", $time - pix_rise_time, $time);
      errors++;
    end
    pix_fall_time = $time;
  end

  // UNKNOWN CLOCKS
  always @(dsc_pll or pix_pll or scan_clk or pclk) begin
    #1;
    if (check_x && $isunknown({dsc_clk_g, pix_clk_g, pclk_g})) begin
      $error("unknown clock at %0t: dsc %b pix %b pclk %b", $time, dsc_clk_g, pix_clk_g, pclk_g);
      errors++;
    end
  end

  // COMMON TASKS
  task automatic expect_count(input string what, input int seen, input int wanted);
    $display("  %-44s %4d (expected %0d)", what, seen, wanted);
    if (seen != wanted) begin
      $error("%s: %0d edges, expected %0d", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(SCAN_HALF);
  endtask

  // Functional mode: the output follows its PLL edge for edge.
  task automatic check_functional(input string name);
    int dsc_start;
    int pix_start;
    int dsc_pll_start;
    int pix_pll_start;
    int pclk_start;
    dsc_start = dsc_rises;
    pix_start = pix_rises;
    dsc_pll_start = dsc_pll_rises;
    pix_pll_start = pix_pll_rises;
    pclk_start = pclk_rises;
    repeat (80) begin
      @(dsc_pll);
      #1;
      if (dsc_clk_g !== dsc_pll || pix_clk_g !== pix_pll) begin
        $error("%s: output differs from its PLL clock at %0t", name, $time);
        errors++;
      end
    end
    $display("%s", name);
    expect_count("dsc_clk_g rises against PLL rises", dsc_rises - dsc_start, dsc_pll_rises - dsc_pll_start);
    expect_count("pix_clk_g rises against PLL rises", pix_rises - pix_start, pix_pll_rises - pix_pll_start);
    if (pclk_rises - pclk_start < 4) begin
      $error("%s: pclk_g does not follow pclk", name);
      errors++;
    end
  endtask

  // Enter test mode idle, or straight into shift with scan_en rising together.
  task automatic enter_test(input string name, input time offset, input bit with_shift);
    int dsc_start;
    int pix_start;
    int pclk_start;
    #(offset);
    test_mode = 1'b1;
    scan_en = with_shift;
    #(PROTOCOL_WAIT);
    dsc_start = dsc_rises;
    pix_start = pix_rises;
    pclk_start = pclk_rises;
    $display("%s", name);
    if (with_shift) begin
      repeat (6) scan_pulse();
      expect_count("dsc_clk_g rises in first shift", dsc_rises - dsc_start, 6);
      expect_count("pix_clk_g rises in first shift", pix_rises - pix_start, 6);
      expect_count("pclk_g rises in first shift", pclk_rises - pclk_start, 6);
    end else begin
      #(100ns);
      expect_count("dsc_clk_g rises, test mode idle", dsc_rises - dsc_start, 0);
      expect_count("pix_clk_g rises, test mode idle", pix_rises - pix_start, 0);
    end
  endtask

  task automatic shift(input string name, input int pulses);
    int dsc_start;
    int pix_start;
    int pclk_start;
    scan_en = 1'b1;
    #(PROTOCOL_WAIT);
    dsc_start = dsc_rises;
    pix_start = pix_rises;
    pclk_start = pclk_rises;
    repeat (pulses) scan_pulse();
    $display("%s", name);
    expect_count("dsc_clk_g rises in shift", dsc_rises - dsc_start, pulses);
    expect_count("pix_clk_g rises in shift", pix_rises - pix_start, pulses);
    expect_count("pclk_g rises in shift", pclk_rises - pclk_start, pulses);
  endtask

  // Capture: two full-rate pulses per controller, then the pclk domain pulse.
  // With scan_running, scan_clk keeps toggling through the whole capture.
  task automatic capture(input string name, input bit scan_running);
    int dsc_start;
    int pix_start;
    int pclk_start;
    int scan_pulses;
    scan_pulses = 0;
    dsc_start = dsc_rises;
    pix_start = pix_rises;
    pclk_start = pclk_rises;
    scan_en = 1'b0;
    if (scan_running) begin
      #(SCAN_HALF / 2);
      repeat (3 * SETTLE / (2 * SCAN_HALF)) begin
        scan_pulse();
        scan_pulses++;
      end
    end else begin
      #(PROTOCOL_WAIT);
    end
    if (dsc_rise_time - dsc_previous_rise != 2 * DSC_HALF || pix_rise_time - pix_previous_rise != 2 * PIX_HALF) begin
      $error("%s: capture pulses not one PLL period apart", name);
      errors++;
    end
    $display("%s", name);
    expect_count("dsc_clk_g rises in capture", dsc_rises - dsc_start, 2);
    expect_count("pix_clk_g rises in capture", pix_rises - pix_start, 2);
    expect_count("pclk_g rises before the pclk pulse", pclk_rises - pclk_start, scan_pulses);

    // pclk domain capture pulse
    dsc_start = dsc_rises;
    pix_start = pix_rises;
    pclk_start = pclk_rises;
    scan_pulse();
    #(SETTLE);
    expect_count("pclk_g rises for the pclk capture pulse", pclk_rises - pclk_start, 1);
    expect_count("dsc_clk_g rises after capture", dsc_rises - dsc_start, 0);
    expect_count("pix_clk_g rises after capture", pix_rises - pix_start, 0);
  endtask

  // Leave test mode with scan_clk stopped low, from shift or from capture.
  task automatic leave_test(input string name, input time offset, input bit from_shift);
    scan_en = from_shift;
    #(SETTLE);
    #(offset);
    test_mode = 1'b0;
    #(1ps);
    scan_en = 1'b0;
    #(SETTLE);
    check_functional(name);
  endtask

  // SEQUENCE
  initial begin
    #(20us);
    $fatal(1, "OCC pulse test timed out");
  end

  initial begin
    dsc_rst_n = 1'bx;
    pix_rst_n = 1'bx;
    test_mode = 1'bx;
    scan_en = 1'bx;

    // power-up from unknown state
    #(2ns);
    dsc_rst_n = 1'b0;
    pix_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(8ns);
    check_x = 1'b1;
    #(20ns);
    dsc_rst_n = 1'b1;
    #(3ns);
    pix_rst_n = 1'b1;
    #(10ns);
    check_functional("power-up, functional");

    for (int round = 0; round < 4; round++) begin
      if (round % 2 == 0) begin
        enter_test($sformatf("round %0d: enter test mode", round), 137ps * round, 1'b0);
        shift($sformatf("round %0d: shift", round), 6);
      end else begin
        enter_test($sformatf("round %0d: enter test mode and shift", round), 137ps * round, 1'b1);
      end
      capture($sformatf("round %0d: capture, scan_clk stopped", round), 1'b0);
      shift($sformatf("round %0d: shift", round), 3);
      capture($sformatf("round %0d: capture, scan_clk running", round), 1'b1);
      shift($sformatf("round %0d: shift", round), 2);
      leave_test($sformatf("round %0d: leave test mode from %s", round, round % 2 ? "capture" : "shift"), 211ps * round, round % 2 == 0);
    end

    if (errors != 0) begin
      $fatal(1, "OCC pulse test failed with %0d errors", errors);
    end
    $display("OCC pulse test passed");
    $finish;
  end

endmodule
