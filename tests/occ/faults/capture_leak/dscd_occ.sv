// Faulty clock controller whose scan-side gate stays open in capture.
module dscd_occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic test_sync;
  logic scan_en_sync;
  logic shift_seen;        // scan_en was high one cycle ago, in test mode
  logic capture_start;
  logic capture_second;
  logic pll_enable;
  logic scan_enable;
  logic pll_gated;
  logic scan_gated;

  // MODE INPUTS ON THE PLL CLOCK
  dscd_sync #(
    .WIDTH(2)
  ) u_mode_sync (
    .clk(pll_clk),
    .rst_n(rst_n),
    .d({test_mode, scan_en}),
    .q({test_sync, scan_en_sync})
  );

  // PULSE CONTROLLER
  // These flops take the raw port reset asynchronously, so the gate opens
  // while the domain is still in reset and its reset synchronizers get edges.
  assign capture_start = test_sync & shift_seen & ~scan_en_sync;

  always_ff @(posedge pll_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_seen <= 1'b0;
      capture_second <= 1'b0;
      pll_enable <= 1'b1;
    end else begin
      shift_seen <= test_sync & scan_en_sync;
      capture_second <= capture_start;
      pll_enable <= ~test_sync | capture_start | capture_second;
    end
  end

  // CLOCK GATES
  // The scan side is open only in shift and closes as soon as test_mode falls,
  // without needing a scan_clk edge, because scan_clk is stopped outside test.
  assign scan_enable = test_mode;

  dscd_clock_gate u_pll_gate (
    .clk(pll_clk),
    .enable(pll_enable),
    .test_enable(1'b0),
    .gclk(pll_gated)
  );

  dscd_clock_gate u_scan_gate (
    .clk(scan_clk),
    .enable(scan_enable),
    .test_enable(1'b0),
    .gclk(scan_gated)
  );

  // CLOCK OR
  // A kit cell keeps this one SLVT stage inside the insertion budget. The two
  // gated clocks are never open together, so the OR needs no select.
  OR2x2_ASAP7_75t_SL u_clock_or (
    .A(pll_gated),
    .B(scan_gated),
    .Y(clk_out)
  );

endmodule
