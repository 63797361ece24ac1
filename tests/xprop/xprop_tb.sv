module xprop_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam time DSC_HALF = 625ps;
  localparam time PIX_HALF = 842ps;
  localparam time PCLK_HALF = 5000ps;
  localparam int LINE_CYCLES = 400;       // pix_clk cycles from one line strobe to the next
  localparam int FRAME_LINES = 10;

  // PORTS
  logic         dsc_clk = 1'b0;
  logic         pix_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         dsc_rst_n = 1'b0;
  logic         pix_rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [31:0]  scan_out;
  logic [127:0] din_data = 'x;
  logic         din_valid = 1'b0;
  logic         din_sop = 1'bx;
  logic         din_ready;
  logic [119:0] pix_data;
  logic         pix_de;
  logic         pix_hsync;
  logic         pix_vsync;
  logic         pix_line_start = 1'b0;
  logic         pix_frame_start = 1'b0;
  logic [11:0]  paddr = 'x;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'bx;
  logic [31:0]  pwdata = 'x;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;

  always #(DSC_HALF) dsc_clk = ~dsc_clk;

  initial begin
    #(300ps);
    forever #(PIX_HALF) pix_clk = ~pix_clk;
  end

  initial begin
    #(1300ps);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // Functional mode, scan_clk held at 0.
  dscd u_dscd (
    .dsc_clk         (dsc_clk),
    .dsc_rst_n       (dsc_rst_n),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_clk        (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (32'd0),
    .scan_out        (scan_out),
    .din_data        (din_data),
    .din_valid       (din_valid),
    .din_sop         (din_sop),
    .din_ready       (din_ready),
    .pix_data        (pix_data),
    .pix_de          (pix_de),
    .pix_hsync       (pix_hsync),
    .pix_vsync       (pix_vsync),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .irq             (irq)
  );

  // WATCHED SIGNALS
  logic [6:0] outputs;
  logic [9:0] clocks;

  assign outputs = {din_ready, pix_de, pix_hsync, pix_vsync, pready, pslverr, irq};
  assign clocks = {
    u_dscd.u_occ_dsc.clk_out,
    u_dscd.u_occ_dsc.pll_gated,
    u_dscd.u_occ_dsc.scan_gated,
    u_dscd.u_occ_dsc.pll_enable,
    u_dscd.u_occ_pix.clk_out,
    u_dscd.u_occ_pix.pll_gated,
    u_dscd.u_occ_pix.scan_gated,
    u_dscd.u_occ_pix.pll_enable,
    u_dscd.pclk_g,
    u_dscd.u_occ_dsc.scan_enable | u_dscd.u_occ_pix.scan_enable
  };

  // X CHECK
  // Once the resets have been held for 40 ns, every change and every clock edge is checked.
  bit check_on = 1'b0;
  int errors = 0;
  int samples = 0;

  task automatic check_known();
    if (check_on) begin
      samples++;
      if ($isunknown(outputs) && errors < 20) begin
        $error("unknown control output at %0t: din_ready %b pix_de %b pix_hsync %b pix_vsync %b pready %b pslverr %b irq %b",
               $time, outputs[6], outputs[5], outputs[4], outputs[3], outputs[2], outputs[1], outputs[0]);
        errors++;
      end
      if ($isunknown(clocks) && errors < 20) begin
        $error("unknown clock or gate enable at %0t: %b", $time, clocks);
        errors++;
      end
    end
  endtask

  always @(outputs or clocks) begin
    #1;
    check_known();
  end

  always @(posedge dsc_clk or posedge pix_clk or posedge pclk) begin
    #1;
    check_known();
  end

  // The count only shows that the picture reached the output.
  int de_cycles = 0;

  always @(posedge pix_clk) begin
    if (pix_de === 1'b1) begin
      de_cycles++;
    end
  end

  // APB
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #(1ns);
    paddr = address;
    pwrite = 1'b1;
    pwdata = data;
    psel = 1'b1;
    @(posedge pclk);
    #(1ns);
    penable = 1'b1;
    @(posedge pclk);
    #(1ns);
    psel = 1'b0;
    penable = 1'b0;
    paddr = 'x;
    pwrite = 1'bx;
    pwdata = 'x;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #(1ns);
    paddr = address;
    pwrite = 1'b0;
    psel = 1'b1;
    @(posedge pclk);
    #(1ns);
    penable = 1'b1;
    @(posedge pclk);
    data = prdata;
    #(1ns);
    psel = 1'b0;
    penable = 1'b0;
    paddr = 'x;
    pwrite = 1'bx;
  endtask

  // LINE STROBES
  bit strobes_on = 1'b0;

  initial begin
    int line;
    line = 0;
    forever begin
      @(posedge pix_clk);
      if (strobes_on) begin
        #(100ps);
        pix_line_start = 1'b1;
        pix_frame_start = (line == 0);
        @(posedge pix_clk);
        #(100ps);
        pix_line_start = 1'b0;
        pix_frame_start = 1'b0;
        repeat (LINE_CYCLES - 2) @(posedge pix_clk);
        line = (line + 1) % FRAME_LINES;
      end
    end
  end

  // STREAM
  logic [127:0] stream [216];
  logic [31:0]  pps [24];
  logic [31:0]  settings [12];

  task automatic send_picture();
    int index;
    index = 0;
    @(posedge dsc_clk);
    #(100ps);
    while (index < 216) begin
      din_valid = 1'b1;
      din_data = stream[index];
      din_sop = (index == 0);
      @(posedge dsc_clk);
      if (din_ready) begin
        index++;
      end
      #(100ps);
    end
    din_valid = 1'b0;
    din_data = 'x;
    din_sop = 1'bx;
  endtask

  // SEQUENCE
  initial begin
    #(400us);
    $fatal(1, "four-state run timed out");
  end

  initial begin
    logic [31:0] data;
    $readmemh("tests/cases/two/stream.hex", stream);
    $readmemh("tests/cases/two/pps.hex", pps);
    $readmemh("tests/cases/two/settings.hex", settings);

    // resets from power-up, released one after the other
    #(40ns);
    check_on = 1'b1;
    #(60ns);
    presetn = 1'b1;
    #(17ns);
    dsc_rst_n = 1'b1;
    #(23ns);
    pix_rst_n = 1'b1;
    #(500ns);
    apb_read(12'h140, data);
    if (data !== 32'h4453_4344) begin
      $error("ID read 0x%08h", data);
      errors++;
    end
    $display("after reset: %0d samples, %0d errors", samples, errors);

    // settings, commit, strobes and one picture
    for (int index = 0; index < 24; index++) begin
      apb_write(12'(4 * index), pps[index]);
    end
    apb_write(12'h080, settings[0]);
    apb_write(12'h084, settings[1]);
    apb_write(12'h088, settings[2]);
    apb_write(12'h08C, settings[3]);
    apb_write(12'h10C, 32'h1F);
    apb_write(12'h100, 32'h1);
    strobes_on = 1'b1;
    send_picture();
    #(2 * FRAME_LINES * LINE_CYCLES * 2 * PIX_HALF);
    apb_read(12'h108, data);
    $display("ERROR register 0x%08h, %0d pix_de cycles, %0d samples, %0d errors", data, de_cycles, samples, errors);
    if (de_cycles == 0) begin
      $error("the picture never reached the output");
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "four-state run failed with %0d errors", errors);
    end
    $display("four-state run passed");
    $finish;
  end

endmodule
