module occ_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam time DSC_HALF = 625ps;
  localparam time PIX_HALF = 842ps;       // 1.684 ns, the nearest picosecond to 1.6835 ns
  localparam time SCAN_HALF = 5000ps;
  localparam time PCLK_HALF = 5000ps;
  localparam time SETTLE = 30ns;
  localparam time PROTOCOL_WAIT = 20ns;   // tester minimum after test_mode rises and after scan_en falls

  // The routed clock cells rise and fall at slightly different speeds, so a pulse of the netlist
  // with delays may differ from a PLL or scan half period by up to WIDTH_TOLERANCE. Its outputs
  // trail the PLL by the insertion delay, so they are compared OUTPUT_DELAY after each PLL edge.
`ifdef OCC_SDF
  localparam time WIDTH_TOLERANCE = 20ps;
  localparam time OUTPUT_DELAY = 300ps;
`else
  localparam time WIDTH_TOLERANCE = 0ps;
  localparam time OUTPUT_DELAY = 1ps;
`endif
  localparam time PHASE_STEP = 1ps;       // scan_en falls at every tick of each PLL period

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
`ifdef OCC_NETLIST
  int timing_faults;
  int faults_at_power_up = 0;

  dscd_occ_netlist u_netlist (
    .dsc_clk(dsc_pll),
    .pix_clk(pix_pll),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .dsc_rst_n(dsc_rst_n),
    .pix_rst_n(pix_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .dsc_occ_clk(dsc_clk_g),
    .pix_occ_clk(pix_clk_g),
    .pclk_mux_clk(pclk_g),
    .timing_faults(timing_faults)
  );

`ifdef OCC_SDF
  initial $sdf_annotate(`OCC_SDF, u_netlist);
`endif
`else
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
`endif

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
  time widest_departure = 0;

  function automatic bit near(input time width, input time half);
    time departure;
    departure = width > half ? width - half : half - width;
    if (departure <= WIDTH_TOLERANCE && departure > widest_departure) begin
      widest_departure = departure;
    end
    return departure <= WIDTH_TOLERANCE;
  endfunction

  time dsc_rise_time = 0;
  time dsc_previous_rise = 0;
  time dsc_fall_time = 0;
  time pix_rise_time = 0;
  time pix_previous_rise = 0;
  time pix_fall_time = 0;

  always @(posedge dsc_clk_g) begin
    dsc_rises++;
    if (check_x && dsc_fall_time != 0 && $time - dsc_fall_time < DSC_HALF - WIDTH_TOLERANCE) begin
      $error("dsc_clk_g low for %0t ps only at %0t", $time - dsc_fall_time, $time);
      errors++;
    end
    dsc_previous_rise = dsc_rise_time;
    dsc_rise_time = $time;
  end

  always @(negedge dsc_clk_g) begin
    if (check_x && dsc_rise_time != 0 && !near($time - dsc_rise_time, DSC_HALF) && !near($time - dsc_rise_time, SCAN_HALF)) begin
      $error("dsc_clk_g high for %0t ps at %0t", $time - dsc_rise_time, $time);
      errors++;
    end
    dsc_fall_time = $time;
  end

  always @(posedge pix_clk_g) begin
    pix_rises++;
    if (check_x && pix_fall_time != 0 && $time - pix_fall_time < PIX_HALF - WIDTH_TOLERANCE) begin
      $error("pix_clk_g low for %0t ps only at %0t", $time - pix_fall_time, $time);
      errors++;
    end
    pix_previous_rise = pix_rise_time;
    pix_rise_time = $time;
  end

  always @(negedge pix_clk_g) begin
    if (check_x && pix_rise_time != 0 && !near($time - pix_rise_time, PIX_HALF) && !near($time - pix_rise_time, SCAN_HALF)) begin
      $error("pix_clk_g high for %0t ps at %0t", $time - pix_rise_time, $time);
      errors++;
    end
    pix_fall_time = $time;
  end

  // UNKNOWN CLOCKS
  always @(dsc_pll or pix_pll or scan_clk or pclk or dsc_clk_g or pix_clk_g or pclk_g) begin
    #1;
    if (check_x && $isunknown({dsc_clk_g, pix_clk_g, pclk_g})) begin
      $error("unknown clock at %0t: dsc %b pix %b pclk %b", $time, dsc_clk_g, pix_clk_g, pclk_g);
      errors++;
    end
  end

  // COMMON TASKS
  bit quiet = 1'b0;

  task automatic expect_count(input string what, input int seen, input int wanted);
    if (!quiet || seen != wanted) begin
      $display("  %-44s %4d (expected %0d)", what, seen, wanted);
    end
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
    int pclk_start;
    pclk_start = pclk_rises;
    fork
      begin
        int dsc_start;
        int dsc_pll_start;
        @(dsc_pll);
        #(OUTPUT_DELAY);
        dsc_start = dsc_rises;
        dsc_pll_start = dsc_pll_rises;
        repeat (80) begin
          @(dsc_pll);
          #(OUTPUT_DELAY);
          if (dsc_clk_g !== dsc_pll) begin
            $error("%s: dsc_clk_g differs from its PLL clock at %0t", name, $time);
            errors++;
          end
        end
        $display("%s", name);
        expect_count("dsc_clk_g rises against PLL rises", dsc_rises - dsc_start, dsc_pll_rises - dsc_pll_start);
      end
      begin
        int pix_start;
        int pix_pll_start;
        @(pix_pll);
        #(OUTPUT_DELAY);
        pix_start = pix_rises;
        pix_pll_start = pix_pll_rises;
        repeat (60) begin
          @(pix_pll);
          #(OUTPUT_DELAY);
          if (pix_clk_g !== pix_pll) begin
            $error("%s: pix_clk_g differs from its PLL clock at %0t", name, $time);
            errors++;
          end
        end
        #(DSC_HALF);
        expect_count("pix_clk_g rises against PLL rises", pix_rises - pix_start, pix_pll_rises - pix_pll_start);
      end
    join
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
    if (!quiet) begin
      $display("%s", name);
    end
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
    if (!quiet) begin
      $display("%s", name);
    end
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

  // Capture with scan_en falling at every phase of one PLL clock, the other PLL running free.
  task automatic sweep_phases(input string name, input bit on_pix);
    time period;
    int start_errors;
    period = on_pix ? 2 * PIX_HALF : 2 * DSC_HALF;
    start_errors = errors;
    quiet = 1'b1;
    for (time phase = 0; phase < period; phase += PHASE_STEP) begin
      shift(name, 1);
      if (on_pix) begin
        @(posedge pix_pll);
      end else begin
        @(posedge dsc_pll);
      end
      #(phase);
      capture($sformatf("%s, scan_en falling %0t ps after the edge", name, phase), 1'b0);
    end
    quiet = 1'b0;
    $display("%s: %0d captures, %0d errors", name, period / PHASE_STEP, errors - start_errors);
  endtask

  // SEQUENCE
  initial begin
    #(400us);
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
`ifdef OCC_NETLIST
    faults_at_power_up = timing_faults;
`endif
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

    enter_test("phase sweep: enter test mode", 0ps, 1'b0);
    sweep_phases("phase sweep on dsc_pll", 1'b0);
    sweep_phases("phase sweep on pix_pll", 1'b1);
    leave_test("phase sweep: leave test mode from shift", 0ps, 1'b1);

`ifdef OCC_NETLIST
    $display("widest departure of a pulse from a half period: %0t ps", widest_departure);
    if (timing_faults != faults_at_power_up) begin
      $error("%0d timing check failures after power-up", timing_faults - faults_at_power_up);
      errors++;
    end
`endif
    if (errors != 0) begin
      $fatal(1, "OCC pulse test failed with %0d errors", errors);
    end
    $display("OCC pulse test passed");
    $finish;
  end

endmodule
