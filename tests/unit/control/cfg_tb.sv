module cfg_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import dscd_pkg::*;

  localparam time DSC_HALF = 625ps;
  localparam time PIX_HALF = 842ps;
  localparam time PCLK_HALF = 5000ps;

  // register offsets
  localparam logic [11:0] PPS0 = 12'h000;
  localparam logic [11:0] OUT_FORMAT = 12'h080;
  localparam logic [11:0] PIX_TIMING0 = 12'h084;
  localparam logic [11:0] PIX_TIMING1 = 12'h088;
  localparam logic [11:0] PIX_TIMING2 = 12'h08C;
  localparam logic [11:0] CTRL = 12'h100;
  localparam logic [11:0] STATUS = 12'h104;
  localparam logic [11:0] ERROR = 12'h108;
  localparam logic [11:0] IRQ_ENABLE = 12'h10C;
  localparam logic [11:0] CNT_PIXELS = 12'h110;
  localparam logic [11:0] ID = 12'h140;
  localparam logic [11:0] CAPS = 12'h144;

  // CLOCKS AND RESETS
  logic dsc_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic pclk = 1'b0;
  logic dsc_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(DSC_HALF) dsc_clk = ~dsc_clk;

  initial begin
    #(400ps);
    forever #(PIX_HALF) pix_clk = ~pix_clk;
  end

  initial begin
    #(1700ps);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  logic dsc_rst_dsc_n;
  logic pix_rst_pix_n;
  logic p_rst_p_n;
  logic p_rst_dsc_n;
  logic p_rst_pix_n;

  dscd_reset_sync u_dsc_rst_dsc (.clk(dsc_clk), .async_rst_n(dsc_rst_n), .test_mode(1'b0), .rst_n(dsc_rst_dsc_n));
  dscd_reset_sync u_pix_rst_pix (.clk(pix_clk), .async_rst_n(pix_rst_n), .test_mode(1'b0), .rst_n(pix_rst_pix_n));
  dscd_reset_sync u_p_rst_p (.clk(pclk), .async_rst_n(presetn), .test_mode(1'b0), .rst_n(p_rst_p_n));
  dscd_reset_sync u_p_rst_dsc (.clk(dsc_clk), .async_rst_n(presetn), .test_mode(1'b0), .rst_n(p_rst_dsc_n));
  dscd_reset_sync u_p_rst_pix (.clk(pix_clk), .async_rst_n(presetn), .test_mode(1'b0), .rst_n(p_rst_pix_n));

  // APB AND DESIGN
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
  logic                commit_busy;
  logic                snapshot_pulse;
  logic                snapshot_busy;
  logic                clear_pulse;
  logic [255:0]        counters;
  logic [5:0]          err_event;
  logic [PPS_BITS-1:0] dsc_pps;
  logic [2:0]          dsc_format;
  logic                dsc_cfg_valid;
  logic                dsc_commit_pending;
  logic [15:0]         pix_line_delay;
  logic [11:0]         pix_hsync_width;
  logic [11:0]         pix_v_start;
  logic [11:0]         pix_vsync_lines;
  logic [11:0]         pix_active_words;
  logic [15:0]         pix_active_lines;
  logic                pix_cfg_valid;

  logic       dsc_busy = 1'b0;             // a picture is in the decode domain
  logic       pix_busy = 1'b0;             // a frame is on the output
  logic [1:0] dec_group = '0;
  logic [1:0] dec_slice_start = '0;
  logic [1:0] dec_parse_stall = '0;
  logic [1:0] dec_wait = '0;
  logic [3:0] dec_pixels = '0;
  logic [1:0] dsc_err_chunk = '0;
  logic       dsc_err_sop = 1'b0;
  logic       dsc_err_slices = 1'b0;
  logic       pix_err_underflow = 1'b0;
  logic       pix_frame_done = 1'b0;

  dscd_apb u_apb (
    .clk            (pclk),
    .rst_n          (p_rst_p_n),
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
    .dsc_cfg_valid  (dsc_cfg_valid),
    .pix_cfg_valid  (pix_cfg_valid),
    .err_event      (err_event)
  );

  dscd_cfg_sync u_cfg_sync (
    .pclk               (pclk),
    .p_rst_n            (p_rst_p_n),
    .pps_work           (pps_work),
    .format_work        (format_work),
    .timing_work        (timing_work),
    .commit_pulse       (commit_pulse),
    .commit_busy        (commit_busy),
    .snapshot_pulse     (snapshot_pulse),
    .snapshot_busy      (snapshot_busy),
    .clear_pulse        (clear_pulse),
    .counters           (counters),
    .err_event          (err_event),
    .dsc_clk            (dsc_clk),
    .dsc_rst_n          (dsc_rst_dsc_n),
    .p_rst_dsc_n        (p_rst_dsc_n),
    .dsc_pps            (dsc_pps),
    .dsc_format         (dsc_format),
    .dsc_cfg_valid      (dsc_cfg_valid),
    .dsc_idle           (~dsc_busy),
    .dsc_commit_pending (dsc_commit_pending),
    .dec_group          (dec_group),
    .dec_slice_start    (dec_slice_start),
    .dec_parse_stall    (dec_parse_stall),
    .dec_wait           (dec_wait),
    .dec_pixels         (dec_pixels),
    .dsc_err_chunk      (dsc_err_chunk),
    .dsc_err_sop        (dsc_err_sop),
    .dsc_err_slices     (dsc_err_slices),
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_rst_pix_n),
    .p_rst_pix_n        (p_rst_pix_n),
    .pix_line_delay     (pix_line_delay),
    .pix_hsync_width    (pix_hsync_width),
    .pix_v_start        (pix_v_start),
    .pix_vsync_lines    (pix_vsync_lines),
    .pix_active_words   (pix_active_words),
    .pix_active_lines   (pix_active_lines),
    .pix_cfg_valid      (pix_cfg_valid),
    .pix_idle           (~pix_busy),
    .pix_err_underflow  (pix_err_underflow),
    .pix_frame_done     (pix_frame_done)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      $error("%s: 0x%08h, expected 0x%08h", what, seen, wanted);
      errors++;
    end
  endtask

  // DESTINATION WATCH
  // While a watch is on, any change of a destination's settings or valid flag is an error.
  bit watch_dsc = 1'b0;
  bit watch_pix = 1'b0;

  always @(dsc_pps or dsc_format or dsc_cfg_valid) begin
    if (watch_dsc) begin
      $error("dsc destination changed at %0t", $time);
      errors++;
    end
  end

  always @(pix_line_delay or pix_hsync_width or pix_v_start or pix_vsync_lines or pix_active_words or pix_active_lines or pix_cfg_valid) begin
    if (watch_pix) begin
      $error("pix destination changed at %0t", $time);
      errors++;
    end
  end

  // APB ACCESS
  // Signals change 1 ns after a pclk edge, and pslverr and prdata are sampled at the edge that ends the access.
  task automatic apb_access(input logic [11:0] address, input bit is_write, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #(1ns);
    paddr = address;
    pwrite = is_write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #(1ns);
    penable = 1'b1;
    @(posedge pclk);
    read_data = prdata;
    error = pslverr;
    if (pready !== 1'b1) begin
      $error("pready low at %0t", $time);
      errors++;
    end
    #(1ns);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit error_wanted = 1'b0);
    logic [31:0] unused;
    logic error;
    apb_access(address, 1'b1, data, unused, error);
    check($sformatf("pslverr of write 0x%03h", address), 32'(error), 32'(error_wanted));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit error_wanted = 1'b0);
    logic error;
    apb_access(address, 1'b0, '0, data, error);
    check($sformatf("pslverr of read 0x%03h", address), 32'(error), 32'(error_wanted));
  endtask

  task automatic expect_register(input string what, input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    read_register(address, data);
    check(what, data, wanted);
  endtask

  task automatic wait_commit_done(input string what, input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[0] && polls < limit);
    if (status[0]) begin
      $error("%s: COMMIT_BUSY still 1 after %0d polls", what, polls);
      errors++;
    end
  endtask

  // SETTINGS
  // A set of settings is derived from a seed, so every commit is told apart.
  function automatic logic [31:0] pps_value(input int seed, input int index);
    logic [31:0] value;
    logic [15:0] height;
    logic [15:0] width;
    value = {8'(seed), 8'(index), 8'(seed * 7 + index), 8'(index * 13)};
    height = 16'(64 + seed);
    width = 16'(480 + 12 * seed);

    // bytes 6 to 9 carry pic_height and pic_width, big-endian
    if (index == 1) begin
      value[31:16] = {height[7:0], height[15:8]};
    end
    if (index == 2) begin
      value[15:0] = {width[7:0], width[15:8]};
    end
    return value;
  endfunction

  function automatic logic [PPS_BITS-1:0] pps_set(input int seed);
    logic [PPS_BITS-1:0] value;
    for (int index = 0; index < PPS_BITS / 32; index++) begin
      value[32 * index +: 32] = pps_value(seed, index);
    end
    return value;
  endfunction

  task automatic write_settings(input int seed);
    for (int index = 0; index < PPS_BITS / 32; index++) begin
      write_register(PPS0 + 12'(4 * index), pps_value(seed, index));
    end
    write_register(OUT_FORMAT, 32'(seed % 3));
    write_register(PIX_TIMING0, 32'(100 + seed));
    write_register(PIX_TIMING1, {4'd0, 12'(5 + seed), 4'd0, 12'(40 + seed)});
    write_register(PIX_TIMING2, 32'(3 + seed));
  endtask

  task automatic expect_dsc(input string what, input int seed);
    check($sformatf("%s: dsc_cfg_valid", what), 32'(dsc_cfg_valid), 1);
    checks++;
    if (dsc_pps !== (pps_set(seed) & u_cfg_sync.FIELD_MASK)) begin
      $error("%s: dsc_pps differs from settings set %0d", what, seed);
      errors++;
    end
    check($sformatf("%s: chunk_size", what), 32'(pps_chunk_size(dsc_pps)), 32'(pps_chunk_size(pps_set(seed))));
    check($sformatf("%s: nsl_bpg_offset", what), 32'(pps_nsl_bpg_offset(dsc_pps)), 32'(pps_nsl_bpg_offset(pps_set(seed))));
    check($sformatf("%s: rc_buf_thresh 13", what), 32'(pps_rc_buf_thresh(dsc_pps, 13)), 32'(pps_rc_buf_thresh(pps_set(seed), 13)));
    check($sformatf("%s: range_max_qp 14", what), 32'(pps_range_max_qp(dsc_pps, 14)), 32'(pps_range_max_qp(pps_set(seed), 14)));
    check($sformatf("%s: bits_per_pixel", what), 32'(pps_bits_per_pixel(dsc_pps)), 32'(pps_bits_per_pixel(pps_set(seed))));
    check($sformatf("%s: dsc_format", what), 32'(dsc_format), 32'(seed % 3));
  endtask

  task automatic expect_pix(input string what, input int seed);
    check($sformatf("%s: pix_cfg_valid", what), 32'(pix_cfg_valid), 1);
    check($sformatf("%s: pix_line_delay", what), 32'(pix_line_delay), 32'(100 + seed));
    check($sformatf("%s: pix_hsync_width", what), 32'(pix_hsync_width), 32'(40 + seed));
    check($sformatf("%s: pix_v_start", what), 32'(pix_v_start), 32'(5 + seed));
    check($sformatf("%s: pix_vsync_lines", what), 32'(pix_vsync_lines), 32'(3 + seed));
    check($sformatf("%s: pix_active_words", what), 32'(pix_active_words), 32'((480 + 12 * seed) / 4));
    check($sformatf("%s: pix_active_lines", what), 32'(pix_active_lines), 32'(64 + seed));
  endtask

  task automatic commit();
    write_register(CTRL, 32'h1);
  endtask

  // COUNTER STIMULUS
  // The model counts every reported cycle at once, while the design registers the status first.
  bit          stimulus_on = 1'b0;
  int unsigned model [8];

  always @(posedge dsc_clk) begin
    logic [1:0] group;
    logic [1:0] slice_start;
    logic [1:0] parse_stall;
    logic [1:0] waiting;
    logic [3:0] pixels;
    if (stimulus_on) begin
      group = 2'($urandom);
      slice_start = 2'($urandom) & 2'($urandom) & ~group;
      parse_stall = 2'($urandom) & 2'($urandom) & ~group & ~slice_start;
      waiting = ~(group | slice_start | parse_stall) & 2'($urandom);
      pixels = {group[1] ? 2'(($urandom % 3) + 1) : 2'd0, group[0] ? 2'(($urandom % 3) + 1) : 2'd0};
    end else begin
      group = '0;
      slice_start = '0;
      parse_stall = '0;
      waiting = '0;
      pixels = '0;
    end
    #(100ps);
    dec_group = group;
    dec_slice_start = slice_start;
    dec_parse_stall = parse_stall;
    dec_wait = waiting;
    dec_pixels = pixels;
    model[0] += pixels[1:0] + pixels[3:2];
    model[1] += |(group | slice_start | parse_stall);
    model[2] += group[0];
    model[3] += group[1];
    model[4] += slice_start[0] | parse_stall[0];
    model[5] += slice_start[1] | parse_stall[1];
    model[6] += waiting[0];
    model[7] += waiting[1];
  end

  task automatic snapshot_and_compare(input string what, input bit also_clear);
    logic [31:0] value;
    logic [31:0] status;
    int polls;
    write_register(CTRL, also_clear ? 32'h6 : 32'h2);
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[1] && polls < 20);
    check($sformatf("%s: SNAPSHOT_BUSY falls", what), 32'(status[1]), 0);
    for (int index = 0; index < 8; index++) begin
      read_register(CNT_PIXELS + 12'(4 * index), value);
      check($sformatf("%s: counter %0d", what, index), value, model[index]);
    end
  endtask

  // ERROR PULSES
  task automatic dsc_pulse(input int which);
    @(posedge dsc_clk);
    #(100ps);
    case (which)
      0: dsc_err_chunk[0] = 1'b1;
      1: dsc_err_chunk[1] = 1'b1;
      5: dsc_err_slices = 1'b1;
      default: dsc_err_sop = 1'b1;
    endcase
    @(posedge dsc_clk);
    #(100ps);
    dsc_err_chunk = '0;
    dsc_err_sop = 1'b0;
    dsc_err_slices = 1'b0;
  endtask

  task automatic pix_pulse(input int which);
    @(posedge pix_clk);
    #(100ps);
    if (which == 2) begin
      pix_err_underflow = 1'b1;
    end else begin
      pix_frame_done = 1'b1;
    end
    @(posedge pix_clk);
    #(100ps);
    pix_err_underflow = 1'b0;
    pix_frame_done = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    #(2ms);
    $fatal(1, "control unit test timed out");
  end

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    time reload_start;

    // reset values and map
    $display("%0d parameter set bits reach the decode domain", u_cfg_sync.FIELD_BITS);
    #(50ns);
    presetn = 1'b1;
    dsc_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    #(50ns);
    $display("reset values and map");
    expect_register("ID", ID, 32'h4453_4344);
    expect_register("CAPS", CAPS, {24'd0, 4'd2, 4'(SLICE_CONTEXTS)});
    expect_register("STATUS after reset", STATUS, 0);
    expect_register("ERROR after reset", ERROR, 0);
    expect_register("PPS5 after reset", PPS0 + 12'h14, 0);
    expect_register("CNT_ACTIVE after reset", CNT_PIXELS + 12'h4, 0);
    check("irq after reset", 32'(irq), 0);
    check("dsc_cfg_valid after reset", 32'(dsc_cfg_valid), 0);
    check("pix_cfg_valid after reset", 32'(pix_cfg_valid), 0);
    read_register(12'h060, data, 1'b1);
    check("unmapped read data", data, 0);
    read_register(12'h148, data, 1'b1);
    write_register(12'h200, 32'hFFFF_FFFF, 1'b1);
    write_register(ID, 32'h0, 1'b1);
    write_register(STATUS, 32'hF, 1'b1);
    write_register(CNT_PIXELS, 32'h1, 1'b1);
    expect_register("ID after write", ID, 32'h4453_4344);
    expect_register("CTRL reads 0", CTRL, 0);
    write_register(PIX_TIMING1, 32'hFFFF_FFFF);
    expect_register("PIX_TIMING1 reserved bits", PIX_TIMING1, 32'h0FFF_0FFF);
    write_register(OUT_FORMAT, 32'hFFFF_FFFF);
    expect_register("OUT_FORMAT reserved bits", OUT_FORMAT, 32'h7);
    write_register(PPS0 + 12'h5C, 32'h1234_5678);
    write_register(PPS0 + 12'h5F, 32'hFFFF_FFFF, 1'b1);
    expect_register("PPS23 after a misaligned write", PPS0 + 12'h5C, 32'h1234_5678);
    read_register(PPS0 + 12'h5D, data, 1'b1);
    check("misaligned read data", data, 0);

    // first commit with both domains idle
    $display("commit with both domains idle");
    write_settings(1);
    expect_register("PPS2 read back", PPS0 + 12'h8, pps_value(1, 2));
    commit();
    wait_commit_done("first commit", 20);
    expect_dsc("first commit", 1);
    expect_pix("first commit", 1);
    expect_register("STATUS after first commit", STATUS, 32'hC);

    // commit while a picture and a frame run
    $display("commit while a picture runs");
    dsc_busy = 1'b1;
    pix_busy = 1'b1;
    write_settings(2);
    commit();
    read_register(STATUS, status);
    check("COMMIT_BUSY after COMMIT", 32'(status[0]), 1);
    write_register(PPS0, 32'hDEAD_BEEF, 1'b1);
    write_register(PIX_TIMING0, 32'h7777, 1'b1);
    expect_register("PPS0 after refused write", PPS0, pps_value(2, 0));
    write_register(CTRL, 32'h1, 1'b1);
    #(200ns);
    check("dsc_commit_pending while the picture runs", 32'(dsc_commit_pending), 1);
    expect_dsc("picture still on old settings", 1);
    expect_pix("frame still on old settings", 1);
    pix_busy = 1'b0;
    #(100ns);
    expect_pix("pix after its boundary", 2);
    expect_dsc("dsc still on old settings", 1);
    read_register(STATUS, status);
    check("COMMIT_BUSY while dsc waits", 32'(status[0]), 1);
    dsc_busy = 1'b0;
    wait_commit_done("running commit", 20);
    expect_dsc("dsc after its boundary", 2);
    check("dsc_commit_pending after the copy", 32'(dsc_commit_pending), 0);

    // presetn alone in mid-picture
    $display("presetn alone in mid-picture");
    dsc_busy = 1'b1;
    pix_busy = 1'b1;
    watch_dsc = 1'b1;
    watch_pix = 1'b1;
    #(3ns);
    presetn = 1'b0;
    #(60ns);
    presetn = 1'b1;
    #(100ns);
    dsc_busy = 1'b0;
    pix_busy = 1'b0;
    #(200ns);
    expect_register("PPS2 after presetn", PPS0 + 12'h8, 0);
    expect_register("STATUS after presetn", STATUS, 32'hC);
    watch_dsc = 1'b0;
    watch_pix = 1'b0;
    expect_dsc("dsc keeps its settings through presetn", 2);
    expect_pix("pix keeps its settings through presetn", 2);

    // dsc reset with no commit since presetn
    $display("dsc reset with no commit since presetn");
    dsc_rst_n = 1'b0;
    #(40ns);
    dsc_rst_n = 1'b1;
    #(300ns);
    check("dsc_cfg_valid without a commit", 32'(dsc_cfg_valid), 0);
    expect_pix("pix untouched by the dsc reset", 2);

    // dsc reset alone after one commit
    $display("dsc reset alone after one commit");
    write_settings(3);
    commit();
    wait_commit_done("commit after presetn", 20);
    expect_dsc("dsc takes the commit", 3);
    dsc_busy = 1'b1;
    watch_pix = 1'b1;
    #(7ns);
    dsc_rst_n = 1'b0;
    #(3ns);
    dsc_busy = 1'b0;
    #(37ns);
    check("dsc_cfg_valid in dsc reset", 32'(dsc_cfg_valid), 0);
    dsc_rst_n = 1'b1;
    reload_start = $time;
    fork
      wait (dsc_cfg_valid);
      #(1us);
    join_any
    disable fork;
    $display("  dsc_cfg_valid back %0t ps after dsc_rst_n rises", $time - reload_start);
    checks++;
    if ($time - reload_start > 100ns) begin
      $error("reload after the dsc reset took %0t ps", $time - reload_start);
      errors++;
    end
    #(300ns);
    expect_dsc("dsc after its reset, one commit", 3);
    wait_commit_done("reload after one commit", 20);
    watch_pix = 1'b0;

    // dsc and pix reset alone after two commits, working copy changed since
    $display("resets alone after two commits");
    write_settings(4);
    commit();
    wait_commit_done("second commit", 20);
    write_settings(5);
    watch_pix = 1'b1;
    dsc_rst_n = 1'b0;
    #(40ns);
    dsc_rst_n = 1'b1;
    #(300ns);
    watch_pix = 1'b0;
    expect_dsc("dsc after its reset, two commits", 4);
    expect_pix("pix untouched", 4);
    watch_dsc = 1'b1;
    pix_rst_n = 1'b0;
    #(40ns);
    check("pix_cfg_valid in pix reset", 32'(pix_cfg_valid), 0);
    pix_rst_n = 1'b1;
    #(300ns);
    watch_dsc = 1'b0;
    expect_pix("pix after its reset, two commits", 4);
    expect_dsc("dsc untouched by the pix reset", 4);

    // commit during a long dsc reset
    $display("commit during a dsc reset");
    wait_commit_done("before the commit in reset", 20);
    dsc_rst_n = 1'b0;
    #(40ns);
    commit();
    #(200ns);
    expect_pix("pix takes the commit made in dsc reset", 5);
    read_register(STATUS, status);
    check("COMMIT_BUSY while dsc is in reset", 32'(status[0]), 1);
    dsc_rst_n = 1'b1;
    wait_commit_done("commit in dsc reset", 20);
    expect_dsc("dsc takes the commit made in its reset", 5);

    // counters
    $display("counters");
    write_register(CTRL, 32'h4);
    wait (!snapshot_busy);
    #(20ns);
    for (int index = 0; index < 8; index++) begin
      model[index] = 0;
    end
    stimulus_on = 1'b1;
    #(3us);
    stimulus_on = 1'b0;
    #(20ns);
    checks++;
    if (model[1] >= model[2] + model[3] + model[4] + model[5] || model[6] == 0) begin
      $error("counter stimulus has no cycles in which only one decoder waits");
      errors++;
    end
    snapshot_and_compare("snapshot", 1'b0);
    stimulus_on = 1'b1;
    #(1us);
    stimulus_on = 1'b0;
    #(20ns);
    snapshot_and_compare("snapshot with clear", 1'b1);
    for (int index = 0; index < 8; index++) begin
      model[index] = 0;
    end
    snapshot_and_compare("snapshot after clear", 1'b0);
    write_register(CTRL, 32'h2);
    write_register(CTRL, 32'h2, snapshot_busy);
    wait (!snapshot_busy);
    write_register(CTRL, 32'h3);
    wait_commit_done("commit together with snapshot", 20);

    // errors and interrupt
    $display("errors and interrupt");
    write_register(IRQ_ENABLE, 32'h3F);
    dsc_pulse(0);
    #(100ns);
    expect_register("ERROR after chunk0", ERROR, 32'h01);
    check("irq after chunk0", 32'(irq), 1);
    write_register(IRQ_ENABLE, 32'h3E);
    check("irq with chunk0 masked", 32'(irq), 0);
    fork
      dsc_pulse(1);
      pix_pulse(2);
    join
    dsc_pulse(3);
    pix_pulse(4);
    dsc_pulse(5);
    #(100ns);
    expect_register("ERROR after all events", ERROR, 32'h3F);
    write_register(ERROR, 32'h0A);
    expect_register("ERROR after clearing 1 and 3", ERROR, 32'h35);
    write_register(ERROR, 32'h1F);
    expect_register("ERROR after clearing 0 to 4", ERROR, 32'h20);
    check("irq with slices", 32'(irq), 1);
    write_register(IRQ_ENABLE, 32'h1F);
    check("irq with slices masked", 32'(irq), 0);
    write_register(ERROR, 32'h3F);
    expect_register("ERROR after clearing all", ERROR, 32'h00);
    check("irq after clearing all", 32'(irq), 0);
    repeat (2) dsc_pulse(0);
    #(100ns);
    expect_register("ERROR after a burst of chunk0", ERROR, 32'h01);
    write_register(ERROR, 32'h01);
    dsc_pulse(0);
    #(100ns);
    expect_register("ERROR after the next chunk0", ERROR, 32'h01);

    $display("%0d checks", checks);
    if (errors != 0) begin
      $fatal(1, "control unit test failed with %0d errors", errors);
    end
    $display("control unit test passed");
    $finish;
  end

endmodule
