module apb_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import dscd_pkg::*;

  localparam logic [11:0] CTRL = 12'h100;
  localparam logic [11:0] STATUS = 12'h104;
  localparam logic [11:0] ERROR = 12'h108;
  localparam logic [11:0] IRQ_ENABLE = 12'h10C;
  localparam logic [11:0] CNT_WAIT1 = 12'h12C;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [11:0]         paddr = '0;
  logic                psel = 1'b0;
  logic                penable = 1'b0;
  logic                pwrite = 1'b0;
  logic [31:0]         pwdata = '0;
  logic [31:0]         prdata;
  logic                pready;
  logic                pslverr;
  logic                irq;
  logic [PPS_BITS-1:0] pps_work;
  logic [2:0]          format_work;
  logic [63:0]         timing_work;
  logic                commit_pulse;
  logic                commit_busy = 1'b0;
  logic                snapshot_pulse;
  logic                snapshot_busy = 1'b0;
  logic                clear_pulse;
  logic [255:0]        counters = '0;
  logic [5:0]          err_event = '0;

  always #(5ns) clk = ~clk;

  dscd_apb u_apb (
    .clk            (clk),
    .rst_n          (rst_n),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .pps_work       (pps_work),
    .format_work    (format_work),
    .timing_work    (timing_work),
    .commit_pulse   (commit_pulse),
    .commit_busy    (commit_busy),
    .snapshot_pulse (snapshot_pulse),
    .snapshot_busy  (snapshot_busy),
    .clear_pulse    (clear_pulse),
    .counters       (counters),
    .dsc_cfg_valid  (1'b0),
    .pix_cfg_valid  (1'b0),
    .err_event      (err_event)
  );

  int errors = 0;

  // CONTROL PULSES
  int commit_pulses = 0;
  int snapshot_pulses = 0;
  int clear_pulses = 0;

  always @(posedge clk) begin
    commit_pulses += commit_pulse;
    snapshot_pulses += snapshot_pulse;
    clear_pulses += clear_pulse;
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      $error("%s: 0x%08h, expected 0x%08h", what, seen, wanted);
      errors++;
    end
  endtask

  // The setup phase starts after the next edge, and the access phase ends at the edge after that.
  // Events are driven in the access phase, so they act at its last edge.
  task automatic access(input logic [11:0] address, input bit is_write, input logic [31:0] data,
                        input logic [5:0] events, output logic [31:0] read_data, output logic error);
    @(posedge clk);
    #(1ns);
    paddr = address;
    pwrite = is_write;
    pwdata = data;
    psel = 1'b1;
    @(posedge clk);
    #(1ns);
    penable = 1'b1;
    err_event = events;
    #(8ns);
    read_data = prdata;
    error = pslverr;
    @(posedge clk);
    #(1ns);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    err_event = '0;
  endtask

  initial begin
    logic [31:0] data;
    logic error;

    #(22ns);
    rst_n = 1'b1;

    // an event and a clearing write on one bit
    access(ERROR, 1'b0, 0, 6'b100101, data, error);
    check("ERROR read at the edge of three events", data, 0);
    access(ERROR, 1'b0, 0, 6'b000000, data, error);
    check("ERROR read after the events", data, 32'h25);
    access(ERROR, 1'b1, 32'h25, 6'b000001, data, error);
    access(ERROR, 1'b0, 0, 6'b000000, data, error);
    check("ERROR after clear of 0, 2 and 5 with event on 0", data, 32'h01);

    // irq follows both registers at their edge
    access(IRQ_ENABLE, 1'b1, 32'h01, 6'b000000, data, error);
    #(1ns);
    check("irq with ERROR 0 enabled", 32'(irq), 1);
    access(ERROR, 1'b1, 32'h01, 6'b000000, data, error);
    #(1ns);
    check("irq after clearing", 32'(irq), 0);

    // busy inputs against CTRL bits
    commit_busy = 1'b1;
    access(CTRL, 1'b1, 32'h3, 6'b000000, data, error);
    check("pslverr of COMMIT and SNAPSHOT while commit busy", 32'(error), 1);
    access(STATUS, 1'b0, 0, 6'b000000, data, error);
    check("STATUS while commit busy", data, 32'h1);
    commit_busy = 1'b0;
    snapshot_busy = 1'b1;
    access(CTRL, 1'b1, 32'h4, 6'b000000, data, error);
    check("pslverr of CLEAR while snapshot busy", 32'(error), 1);
    snapshot_busy = 1'b0;

    // counters read in place
    counters[255:224] = 32'hCAFE_0007;
    counters[31:0] = 32'h1234_0000;
    access(CNT_WAIT1, 1'b0, 0, 6'b000000, data, error);
    check("CNT_WAIT1", data, 32'hCAFE_0007);
    access(12'h110, 1'b0, 0, 6'b000000, data, error);
    check("CNT_PIXELS", data, 32'h1234_0000);

    // only the SNAPSHOT bit of the write of 3 was taken
    check("commit pulses", commit_pulses, 0);
    check("snapshot pulses", snapshot_pulses, 1);
    check("clear pulses", clear_pulses, 0);

    if (errors != 0) begin
      $fatal(1, "APB edge test failed with %0d errors", errors);
    end
    $display("APB edge test passed");
    $finish;
  end

endmodule
