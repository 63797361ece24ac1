`timescale 1ps/1ps
module scan_tb;

  localparam integer CHAINS = 32;
  localparam integer WINDOW = 160;        // cycles checked past the longest chain
  localparam integer HISTORY = 4096;

  reg dsc_clk = 0;
  reg pix_clk = 0;
  reg pclk = 0;
  reg scan_clk = 0;
  reg dsc_rst_n = 0;
  reg pix_rst_n = 0;
  reg presetn = 0;
  reg test_mode = 0;
  reg scan_en = 0;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  wire din_ready;
  wire [119:0] pix_data;
  wire pix_de;
  wire pix_hsync;
  wire pix_vsync;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;

  dscd dut (
    .dsc_clk(dsc_clk), .dsc_rst_n(dsc_rst_n), .pix_clk(pix_clk), .pix_rst_n(pix_rst_n),
    .pclk(pclk), .presetn(presetn),
    .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
    .din_data(128'b0), .din_valid(1'b0), .din_sop(1'b0), .din_ready(din_ready),
    .pix_data(pix_data), .pix_de(pix_de), .pix_hsync(pix_hsync), .pix_vsync(pix_vsync),
    .pix_line_start(1'b0), .pix_frame_start(1'b0),
    .paddr(12'b0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .pwdata(32'b0),
    .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq)
  );

  // PLL clocks
  // Both run through test mode, as the OCC pulse controllers need them.
  always #625 dsc_clk = ~dsc_clk;
  always #842 pix_clk = ~pix_clk;

  integer length [0:CHAINS-1];
  reg [HISTORY-1:0] history [0:CHAINS-1];
  reg [31:0] state [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  reg first_value [0:CHAINS-1];
  reg [8*256-1:0] lengths_file;
  integer longest;
  integer chain;
  integer cycle;
  integer passed;
  integer failed;
  reg expected;

  initial begin
    if (!$value$plusargs("LENGTHS=%s", lengths_file)) begin
      $display("ERROR: no +LENGTHS=FILE");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      length[chain] = -1;
    $readmemh(lengths_file, length);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1 || ^length[chain] === 1'bx) begin
        $display("ERROR: chain %0d has no length", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h9e3779b9 * (chain + 1);
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    if (longest + WINDOW > HISTORY) begin
      $display("ERROR: chains of %0d flops exceed the history", longest);
      $finish;
    end

    // ENTER SHIFT
    // Resets are applied in functional mode and released before test mode, as the
    // tester protocol asks; scan_clk stays low across every mode change.
    #20000;
    dsc_rst_n = 1;
    pix_rst_n = 1;
    presetn = 1;
    #20000;
    test_mode = 1;
    #30000;
    scan_en = 1;
    #20000;

    // SHIFT AND COMPARE
    // After k edges the last flop of a chain of n holds the bit applied before edge k - n + 1,
    // inverted once per flop.
    for (cycle = 0; cycle < longest + WINDOW; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        history[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #4000;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = history[chain][cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              first_value[chain] = scan_out[chain];
            end
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      #1000 scan_clk = 1;
      #5000 scan_clk = 0;
      if (cycle % 100 == 99)
        $display("shifted %0d of %0d", cycle + 1, longest + WINDOW);
    end

    // RESULTS
    passed = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] == 0) begin
        passed = passed + 1;
        $display("PASS chain %0d: %0d flops, %0d bits compared", chain, length[chain], longest + WINDOW - length[chain]);
      end else begin
        failed = failed + 1;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first after %0d edges (scan_out %b)",
                 chain, length[chain], errors[chain], longest + WINDOW - length[chain], first_error[chain], first_value[chain]);
      end
    end
    $display("SCAN %0d chains pass, %0d fail", passed, failed);
    $finish;
  end

endmodule
