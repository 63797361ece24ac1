`timescale 1ns / 1ps

// Self-checking testbench of the DSC decoder and reformatter, one run per +test.
module dscd_tb;

  // REGISTER MAP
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

  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] SNAPSHOT = 32'h2;
  localparam logic [31:0] CLEAR_COUNTERS = 32'h4;
  localparam logic [31:0] COMMIT_BUSY = 32'h1;
  localparam logic [31:0] SNAPSHOT_BUSY = 32'h2;
  localparam logic [31:0] CFG_VALID = 32'hC;
  localparam logic [31:0] CHUNK0 = 32'h1;
  localparam logic [31:0] CHUNK1 = 32'h2;
  localparam logic [31:0] UNDERFLOW = 32'h4;
  localparam logic [31:0] SOP = 32'h8;
  localparam logic [31:0] FRAME_DONE = 32'h10;
  localparam logic [31:0] DROPPED = 32'h20;
  localparam logic [31:0] ALL_FLAGS = 32'h3F;

  // OUTPUT FORMATS
  localparam int RGB = 0;
  localparam int YCC709 = 1;
  localparam int YCC601 = 2;
  localparam int YCC709_422 = 3;
  localparam int YCC601_422 = 4;
  localparam int FORMATS = 5;

  // FRAME MODES OF THE PIXEL MONITOR
  localparam int CHECK = 0;
  localparam int RECOVER = 1;
  localparam int BLANK = 3;

  localparam real PCLK_PERIOD = 10.0;
  localparam real SCAN_CLK_PERIOD = 10.0;
  localparam real DOMAIN_RESET_NS = 13.5;   // shortest dsc_rst_n and pix_rst_n, eight pix_clk cycles
  localparam int APB_RESET_CYCLES = 3;      // shortest presetn, 30 ns
  localparam real POWER_ON_NS = 90.0;
  localparam real THROUGHPUT_GOAL = 2.376;
  localparam int STALL_BUDGET = 3;          // slice-start and parse-stall cycles a slice line
  localparam string CASES = "tests/cases";
  localparam int MAX_CASES = 16;
  localparam int MAX_SLICES = 12;           // two decoders of six slice contexts
  localparam int MAX_SLICE_WIDTH = 768;
  localparam int MIN_CHUNK = 16;

  // CLOCKS AND RESETS
  real  dsc_period;
  real  pix_period;
  logic dsc_clk = 1'b0;                     // declared values, so no edge at time 0
  logic pix_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic dsc_rst_n = 1'b1;
  logic pix_rst_n = 1'b1;
  logic presetn = 1'b1;

  // DUT PORTS
  logic [31:0]  scan_out;
  logic [127:0] din_data;
  logic         din_valid;
  logic         din_sop;
  logic         din_ready;
  logic [119:0] pix_data;
  logic         pix_de;
  logic         pix_hsync;
  logic         pix_vsync;
  logic         pix_line_start;
  logic         pix_frame_start;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;

  // RUN STATE
  string test_name;
  int    seed;
  int    errors;
  real   watchdog_ns;

  dscd dut (
    .dsc_clk         (dsc_clk),
    .dsc_rst_n       (dsc_rst_n),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_clk        (scan_clk),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (32'h0),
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

  dscd_tb_stream u_stream (
    .clk       (dsc_clk),
    .rst_n     (dsc_rst_n),
    .din_data  (din_data),
    .din_valid (din_valid),
    .din_sop   (din_sop),
    .din_ready (din_ready)
  );

  // Either reset clears the output stage, which then waits for a frame start.
  dscd_tb_pixel u_pixel (
    .clk         (pix_clk),
    .rst_n       (pix_rst_n && dsc_rst_n),
    .line_start  (pix_line_start),
    .frame_start (pix_frame_start),
    .pix_data    (pix_data),
    .pix_de      (pix_de),
    .pix_hsync   (pix_hsync),
    .pix_vsync   (pix_vsync)
  );

  // RESET LENGTHS
  localparam string RESET_NAMES [3] = '{"dsc_rst_n", "pix_rst_n", "presetn"};
  real reset_fall [3];
  real reset_shortest [3];
  int  reset_count [3];

  initial
    for (int n = 0; n < 3; n++) begin
      reset_count[n] = 0;
      reset_shortest[n] = 1.0e9;
    end

  task automatic reset_ended(input int n);
    if (reset_fall[n] < 1.0)
      return;
    reset_count[n]++;
    if ($realtime - reset_fall[n] < reset_shortest[n])
      reset_shortest[n] = $realtime - reset_fall[n];
  endtask

  always @(negedge dsc_rst_n) reset_fall[0] = $realtime;
  always @(negedge pix_rst_n) reset_fall[1] = $realtime;
  always @(negedge presetn) reset_fall[2] = $realtime;
  always @(posedge dsc_rst_n) reset_ended(0);
  always @(posedge pix_rst_n) reset_ended(1);
  always @(posedge presetn) reset_ended(2);

  // REPORTING
  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %s at %0t", message, $realtime);
  endtask

  task automatic finish_run();
    int total;
    for (int n = 0; n < 3; n++)
      if (reset_count[n] != 0)
        $display("%s asserted %0d times in mid-run, shortest %0.3f ns", RESET_NAMES[n], reset_count[n], reset_shortest[n]);
    if (u_pixel.words_checked == 0)
      fail("no pixel word was compared");
    total = errors + u_stream.errors + u_pixel.errors + u_pixel.words_wrong + u_pixel.de_errors
          + u_pixel.sync_errors + u_pixel.data_errors;
    $display("run %s: %0d frames, %0d words compared, %0d wrong, %0d din words taken",
             test_name, u_pixel.frames_done, u_pixel.words_checked, u_pixel.words_wrong, u_stream.accepted);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  // PREADY
  // Low from the assertion of presetn to the second rising edge after its release, then high.
  int apb_edges;

  initial
    apb_edges = 0;

  always @(posedge pclk)
    apb_edges = presetn ? apb_edges + 1 : 0;

  always @(negedge pclk)
    if (u_pixel.started && pready !== (presetn && apb_edges >= 2))
      fail($sformatf("pready %b with presetn %b, %0d edges after its release", pready, presetn, apb_edges));

  // WATCHDOG
  initial begin
    watchdog_ns = 1.0e6;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // APB MASTER
  // Inputs change at the falling edge of pclk, and pready, read data and pslverr are
  // taken a quarter period before each rising edge of the access phase.
  task automatic apb_phases(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit refused);
    int waits;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    #(PCLK_PERIOD / 4.0);
    while (pready !== 1'b1 && waits < 8) begin
      waits++;
      @(negedge pclk);
      #(PCLK_PERIOD / 4.0);
    end
    if (pready !== 1'b1)
      fail($sformatf("access to offset %h still waits after %0d cycles", address, waits));
    read_data = prdata;
    refused = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'($urandom);
    pwdata = $urandom;
  endtask

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                     output logic [31:0] read_data, output bit refused);
    @(negedge pclk);
    apb_phases(write, address, write_data, read_data, refused);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit refused;
    apb(1'b1, address, value, data, refused);
    if (refused)
      fail($sformatf("write of %h to offset %h refused", value, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit refused;
    apb(1'b0, address, 32'h0, value, refused);
    if (refused)
      fail($sformatf("read of offset %h refused", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("offset %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic expect_refused(input bit write, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit refused;
    apb(write, address, value, data, refused);
    if (!refused)
      fail($sformatf("%s of offset %h not refused", write ? "write" : "read", address));
    if (!write && data !== 32'h0)
      fail($sformatf("refused read of offset %h returns %h", address, data));
  endtask

  // CASES
  // A case folder holds pps.hex (PPS0 to PPS23), stream.hex (din words), settings.hex
  // (sizes and the expected chunk errors) and one file of expected pix_data words for
  // each output format.
  logic [31:0] pps_words [MAX_CASES * 24];
  logic [31:0] case_settings [MAX_CASES * 12];
  string case_name [MAX_CASES];
  int    case_width [MAX_CASES];
  int    case_height [MAX_CASES];
  int    case_slice_width [MAX_CASES];
  int    case_slice_height [MAX_CASES];
  int    case_chunk [MAX_CASES];
  int    case_bpc [MAX_CASES];
  int    case_stream_base [MAX_CASES];
  int    case_stream_words [MAX_CASES];
  int    case_expected [MAX_CASES * FORMATS];
  bit    case_dropped [MAX_CASES];             // settings that the block drops whole
  int    case_count;
  int    stream_next;
  int    expected_next;

  function automatic string format_name(input int format);
    case (format)
      RGB:        return "rgb";
      YCC709:     return "ycc709";
      YCC601:     return "ycc601";
      YCC709_422: return "ycc709_422";
      default:    return "ycc601_422";
    endcase
  endfunction

  function automatic logic [31:0] format_code(input int format);
    case (format)
      RGB:        return 32'h0;
      YCC709:     return 32'h1;
      YCC601:     return 32'h2;
      YCC709_422: return 32'h5;
      default:    return 32'h6;
    endcase
  endfunction

  function automatic int pps_byte(input int id, input int k);
    return int'(pps_words[id * 24 + k / 4][8 * (k % 4) +: 8]);
  endfunction

  function automatic int pps_field(input int id, input int k);
    return pps_byte(id, k) * 256 + pps_byte(id, k + 1);
  endfunction

  // A partial last slice counts, as the link sends its chunks too, and a slice_width of 0
  // counts as one slice.
  function automatic int slices(input int id);
    if (case_slice_width[id] == 0)
      return 1;
    return (case_width[id] + case_slice_width[id] - 1) / case_slice_width[id];
  endfunction

  // Settings outside the supported streams that the block drops whole
  function automatic bit drops(input int id);
    if (case_width[id] == 0 || case_height[id] == 0 || case_slice_width[id] == 0)
      return 1'b1;
    return case_width[id] % case_slice_width[id] != 0 || case_slice_width[id] % 12 != 0
           || case_slice_width[id] > MAX_SLICE_WIDTH || case_chunk[id] < MIN_CHUNK || slices(id) > MAX_SLICES;
  endfunction

  // A dropped picture without whole chunks is counted as lines of at least 16 bytes, and at
  // least one line.
  function automatic int stream_words(input int id);
    int line_bytes;
    line_bytes = slices(id) * case_chunk[id];
    if (line_bytes < MIN_CHUNK)
      line_bytes = MIN_CHUNK;
    return (line_bytes * (case_height[id] == 0 ? 1 : case_height[id]) + 15) / 16;
  endfunction

  function automatic int picture_words(input int id);
    return case_width[id] / 4 * case_height[id];
  endfunction

  task automatic load_case(input string name, input int formats, output int id);
    string folder;
    id = case_count;
    case_count++;
    folder = {CASES, "/", name};
    case_name[id] = name;
    for (int n = 0; n < 24; n++)
      pps_words[id * 24 + n] = 32'hDEAD_BEEF;
    $readmemh({folder, "/pps.hex"}, pps_words, id * 24);
    if (pps_words[id * 24 + 23] === 32'hDEAD_BEEF)
      fail($sformatf("%s/pps.hex holds fewer than 24 words", folder));

    case_bpc[id] = pps_byte(id, 3) >> 4;
    case_height[id] = pps_field(id, 6);
    case_width[id] = pps_field(id, 8);
    case_slice_height[id] = pps_field(id, 10);
    case_slice_width[id] = pps_field(id, 12);
    case_chunk[id] = pps_field(id, 14);
    if (case_width[id] % 4 != 0) begin
      fail($sformatf("case %s: picture width %0d and slice width %0d do not fit", name, case_width[id], case_slice_width[id]));
      finish_run();
    end
    case_dropped[id] = drops(id);

    for (int n = 0; n < 12; n++)
      case_settings[id * 12 + n] = 32'hDEAD_BEEF;
    $readmemh({folder, "/settings.hex"}, case_settings, id * 12);

    case_stream_base[id] = stream_next;
    case_stream_words[id] = stream_words(id);
    if (case_settings[id * 12 + 4] != 32'(case_stream_words[id]) || case_settings[id * 12 + 5] != 32'(case_width[id] / 4)
        || case_settings[id * 12 + 6] != 32'(case_height[id])
        || case_settings[id * 12 + 7][5] != case_dropped[id]
        || case_settings[id * 12 + 11] != (case_dropped[id] ? 32'h0 : 32'(case_width[id] * case_height[id])))
      fail($sformatf("case %s: settings.hex does not match the parameter set", name));
    u_stream.load({folder, "/stream.hex"}, stream_next, case_stream_words[id]);
    stream_next += case_stream_words[id];

    for (int format = 0; format < FORMATS; format++) begin
      case_expected[id * FORMATS + format] = -1;
      if (formats[format]) begin
        case_expected[id * FORMATS + format] = expected_next;
        u_pixel.load({folder, "/", format_name(format), ".hex"}, expected_next, picture_words(id));
        expected_next += picture_words(id);
      end
    end

    $display("case %s: %0dx%0d, %0d slices of %0dx%0d, chunk %0d bytes, %0d bpc, %0d words",
             name, case_width[id], case_height[id], slices(id), case_slice_width[id],
             case_slice_height[id], case_chunk[id], case_bpc[id], case_stream_words[id]);
  endtask

  // PIXEL TIMING OF THE RUN
  int line_cycles;
  int line_delay;
  int hsync_width;
  int v_start;
  int vsync_lines;
  int bottom_lines;

  task automatic set_timing(input int cycles, input int delay, input int hsync, input int start,
                            input int vsync, input int bottom);
    line_cycles = cycles;
    line_delay = delay;
    hsync_width = hsync;
    v_start = start;
    vsync_lines = vsync;
    bottom_lines = bottom;
  endtask

  // SETTINGS AND COMMIT
  task automatic write_settings(input int id, input int format);
    for (int n = 0; n < 24; n++)
      write_register(12'(4 * n), pps_words[id * 24 + n]);
    write_register(OUT_FORMAT, format_code(format));
    write_register(PIX_TIMING0, 32'(line_delay));
    write_register(PIX_TIMING1, 32'(v_start) << 16 | 32'(hsync_width));
    write_register(PIX_TIMING2, 32'(vsync_lines));
    u_pixel.set_timing(line_cycles, v_start + case_height[id] + bottom_lines, line_delay, hsync_width,
                       v_start, vsync_lines, case_width[id] / 4, case_height[id]);
  endtask

  task automatic wait_commit();
    logic [31:0] status;
    status = COMMIT_BUSY;
    while (status & COMMIT_BUSY)
      read_register(STATUS, status);
    if ((status & CFG_VALID) != CFG_VALID)
      fail($sformatf("STATUS %h after the commit, settings not valid", status));
  endtask

  task automatic commit();
    write_register(CTRL, COMMIT);
    wait_commit();
  endtask

  task automatic configure(input int id, input int format);
    write_settings(id, format);
    commit();
  endtask

  // PICTURES
  task automatic send_picture(input int id, input int format, input int mode);
    int base;
    base = case_expected[id * FORMATS + format];
    if (base < 0) begin
      fail($sformatf("case %s has no %s pixels loaded", case_name[id], format_name(format)));
      finish_run();
    end
    u_pixel.push(base, mode);
    u_stream.push(case_stream_base[id], case_stream_words[id]);
  endtask

  // A dropped picture has no pixels, so its frame must show DE with zero data.
  task automatic send_dropped(input int id);
    if (!case_dropped[id]) begin
      fail($sformatf("case %s is not dropped", case_name[id]));
      finish_run();
    end
    u_pixel.push(0, BLANK);
    u_stream.push(case_stream_base[id], case_stream_words[id]);
  endtask

  task automatic wait_frames(input int count);
    while (u_pixel.frames_done < count)
      @(negedge pix_clk);
  endtask

  task automatic wait_idle();
    while (!u_pixel.idle() || u_stream.busy())
      @(negedge pix_clk);
  endtask

  task automatic wait_stream(input int words);
    while (u_stream.accepted < words)
      @(negedge dsc_clk);
  endtask

  task automatic expect_error(input logic [31:0] flags, input logic [31:0] mask);
    logic [31:0] value;
    read_register(ERROR, value);
    if ((value & mask) !== (flags & mask))
      fail($sformatf("ERROR reads %h, expected %h in mask %h", value, flags, mask));
  endtask

  task automatic clear_error();
    write_register(ERROR, ALL_FLAGS);
  endtask

  // COUNTERS
  logic [31:0] counters [8];

  task automatic wait_counters();
    logic [31:0] status;
    status = SNAPSHOT_BUSY;
    while (status & SNAPSHOT_BUSY)
      read_register(STATUS, status);
  endtask

  task automatic snapshot();
    write_register(CTRL, SNAPSHOT);
    wait_counters();
    for (int n = 0; n < 8; n++)
      read_register(12'(CNT_PIXELS + 4 * n), counters[n]);
  endtask

  // Slice starts and parse stalls of each decoder, at most three cycles a slice line on average
  // when the chunks are read ahead. Decoder 0 takes the even slices of a line.
  task automatic expect_stall_budget(input int id, input int pictures);
    int lines [2];
    lines[0] = pictures * case_height[id] * ((slices(id) + 1) / 2);
    lines[1] = pictures * case_height[id] * (slices(id) / 2);
    for (int n = 0; n < 2; n++)
      if (counters[4 + n] > 32'(STALL_BUDGET * lines[n]))
        fail($sformatf("CNT_STALL%0d %0d over %0d slice lines, more than %0d a line",
                       n, counters[4 + n], lines[n], STALL_BUDGET));
  endtask

  // RESETS
  // The resets fall 1 ps after time 0, ahead of every clock edge, so that the reset
  // synchronizers see a falling edge whatever value they started from.
  task automatic power_on();
    #0.001;
    dsc_rst_n = 1'b0;
    pix_rst_n = 1'b0;
    presetn = 1'b0;
    #(POWER_ON_NS - 30.0);
    u_pixel.started = 1'b1;
    #30.0;
    fork
      begin
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        @(negedge dsc_clk);
        dsc_rst_n = 1'b1;
      end
      begin
        @(negedge pix_clk);
        pix_rst_n = 1'b1;
      end
    join
    repeat (4)
      @(negedge pclk);
  endtask

  // PICTURE FEEDER
  // Keeps pictures coming, each with its frame, at most two frames ahead of the output.
  bit feeding;
  int feed_id;
  int feed_format;

  initial
    feeding = 1'b0;

  always @(negedge dsc_clk)
    if (feeding && !u_stream.busy() && u_pixel.queue_base.size() < 2)
      send_picture(feed_id, feed_format, CHECK);

  // Pictures without frames, so that a frame never waits on a picture a reset has lost.
  task automatic stop_feeding(input int spare);
    feeding = 1'b0;
    for (int n = 0; n < spare; n++)
      u_stream.push(case_stream_base[feed_id], case_stream_words[feed_id]);
  endtask

  // TIMING HELPERS
  task automatic small_timing(input int id);
    set_timing(case_width[id] / 4 + 256, 128, 16, 2, 1, 1);
  endtask

  // Returns at the given cycle of a line, or at once when the frame is already past it.
  task automatic wait_line(input int frame, input int line, input int offset);
    while (u_pixel.frames_started < frame
           || (u_pixel.frames_started == frame && u_pixel.running
               && (u_pixel.line_number < line
                   || (u_pixel.line_number == line && u_pixel.cycle - u_pixel.strobe_cycle < offset))))
      @(negedge pix_clk);
  endtask

  task automatic wait_recovered();
    while (u_pixel.recovering)
      @(negedge pix_clk);
  endtask

  // RESETS IN MID-RUN
  localparam int DSC = 1;
  localparam int PIX = 2;
  localparam int APB = 4;

  task automatic assert_resets(input int domains);
    if (domains & DSC) begin
      dsc_rst_n = 1'b0;
      u_stream.flush();
      u_pixel.drop_queue();
      u_pixel.recover();
    end
    if (domains & PIX) begin
      pix_rst_n = 1'b0;
      u_pixel.recover();
    end
    if (domains & APB)
      presetn = 1'b0;
  endtask

  // The din word and the APB access wait at the port while the reset ends.
  task automatic release_resets(input int domains);
    fork
      if (domains & DSC) begin
        dsc_rst_n = 1'b1;
        repeat (2) begin
          @(negedge dsc_clk);
          if (din_ready)
            fail("din_ready high in the first cycles after dsc reset");
        end
      end
      if (domains & PIX)
        pix_rst_n = 1'b1;
      if (domains & APB) begin
        logic [31:0] data;
        bit refused;
        presetn = 1'b1;
        apb_phases(1'b1, IRQ_ENABLE, UNDERFLOW | SOP, data, refused);
        if (refused)
          fail("write in the first cycle after presetn refused");
      end
    join
  endtask

  // Each reset lasts exactly its minimum. presetn starts and ends just after a rising pclk
  // edge, so that the access which follows its release is set up for the next edge.
  task automatic pulse_resets(input int domains);
    if (domains & APB) begin
      @(posedge pclk);
      #0.5;
    end
    assert_resets(domains);
    fork
      if (domains & (DSC | PIX)) begin
        #(DOMAIN_RESET_NS);
        release_resets(domains & (DSC | PIX));
      end
      if (domains & APB) begin
        #(APB_RESET_CYCLES * PCLK_PERIOD);
        release_resets(APB);
      end
    join
  endtask

  // WORKLOAD RUN
  // 8K60, 10 slices of 768, 10 bpc, RGB, 594 MHz pixel clock
  task automatic run_workload();
    int id;
    watchdog_ns = 400.0e3;
    load_case("k8", 1 << RGB, id);
    set_timing(2250, 256, 44, 2, 1, 1);
    configure(id, RGB);
    u_stream.gap_percent = 10;
    send_picture(id, RGB, CHECK);
    send_picture(id, RGB, CHECK);
    wait_frames(2);

    expect_error(FRAME_DONE, ALL_FLAGS);
    snapshot();
    if (counters[0] != 32'(2 * case_width[id] * case_height[id]))
      fail($sformatf("CNT_PIXELS %0d, expected %0d", counters[0], 2 * case_width[id] * case_height[id]));
    $display("workload counters: pixels %0d active %0d groups %0d %0d stalls %0d %0d waits %0d %0d",
             counters[0], counters[1], counters[2], counters[3], counters[4], counters[5], counters[6], counters[7]);
    expect_stall_budget(id, 2);
  endtask

  // THROUGHPUT RUN
  // 10 slices of 768 with the pixel side at 1.4 ns, so that it never paces the decoders
  task automatic run_throughput();
    int id;
    int pixels;
    real figure;
    logic [31:0] value;
    watchdog_ns = 400.0e3;
    load_case("thru", 1 << RGB, id);
    set_timing(2120, 150, 44, 2, 1, 1);
    configure(id, RGB);
    write_register(CTRL, CLEAR_COUNTERS);
    value = SNAPSHOT_BUSY;
    while (value & SNAPSHOT_BUSY)
      read_register(STATUS, value);
    send_picture(id, RGB, CHECK);
    send_picture(id, RGB, CHECK);
    wait_frames(2);

    snapshot();
    pixels = 2 * case_width[id] * case_height[id];
    if (counters[0] != 32'(pixels))
      fail($sformatf("CNT_PIXELS %0d, expected %0d", counters[0], pixels));
    if (counters[2] + counters[3] != 32'(pixels / 3))
      fail($sformatf("CNT_GROUPS0 + CNT_GROUPS1 = %0d, expected %0d", counters[2] + counters[3], pixels / 3));
    if (counters[1] == 0) begin
      fail("CNT_ACTIVE is 0");
      return;
    end
    figure = real'(counters[0]) / (real'(counters[1]) * 1.25);
    $display("decoder 0: groups %0d, stalls %0d, waits %0d", counters[2], counters[4], counters[6]);
    $display("decoder 1: groups %0d, stalls %0d, waits %0d", counters[3], counters[5], counters[7]);
    $display("pixels %0d in %0d active cycles", counters[0], counters[1]);
    $display("FIGURE decode_gpix_s %0.4f", figure);
    if (figure < THROUGHPUT_GOAL)
      fail($sformatf("decode_gpix_s %0.4f below %0.3f", figure, THROUGHPUT_GOAL));
    expect_stall_budget(id, 2);
    expect_error(FRAME_DONE, ALL_FLAGS);
  endtask

  // FORMATS RUN
  // 8 bpc in every output format, with a commit between pictures, and the high-QP case
  task automatic run_formats();
    int id;
    watchdog_ns = 600.0e3;
    load_case("fmt8", 5'b11111, id);
    small_timing(id);
    configure(id, RGB);
    u_stream.gap_percent = 20;
    send_picture(id, RGB, CHECK);
    for (int format = YCC709; format < FORMATS; format++) begin
      while (u_stream.pictures_started < format)
        @(negedge dsc_clk);
      write_register(OUT_FORMAT, format_code(format));
      write_register(CTRL, COMMIT);
      send_picture(id, format, CHECK);
      wait_commit();
    end
    wait_frames(FORMATS);
    expect_error(FRAME_DONE, ALL_FLAGS);

    // noise at the highest QP, in RGB and in BT.601 4:2:2
    load_case("hiqp", 1 << RGB | 1 << YCC601_422, id);
    wait_idle();
    small_timing(id);
    configure(id, RGB);
    send_picture(id, RGB, CHECK);
    while (u_stream.pictures_started < FORMATS + 1)
      @(negedge dsc_clk);
    write_register(OUT_FORMAT, format_code(YCC601_422));
    write_register(CTRL, COMMIT);
    send_picture(id, YCC601_422, CHECK);
    wait_commit();
    wait_frames(FORMATS + 2);
    expect_error(FRAME_DONE, ALL_FLAGS);

    // 10 bpc with one QP for each rate range, so that the fullness shows in every group
    load_case("range10", 1 << RGB, id);
    wait_idle();
    small_timing(id);
    configure(id, RGB);
    send_picture(id, RGB, CHECK);
    wait_frames(FORMATS + 3);
    expect_error(FRAME_DONE, ALL_FLAGS);

    // largest model size, fullness at the top of its range
    load_case("rcmax", 1 << RGB, id);
    wait_idle();
    small_timing(id);
    configure(id, RGB);
    send_picture(id, RGB, CHECK);
    send_picture(id, RGB, CHECK);
    wait_frames(FORMATS + 5);
    expect_error(FRAME_DONE, ALL_FLAGS);
  endtask

  // SLICES RUN
  // 12 slices of 636 at 8K60 line timing, chunks start in mid-word. Then 16 slices of 480,
  // more than the decoders hold: the picture is taken at the full input rate and dropped,
  // its frame shows DE with zero data, and ERROR.DROPPED raises irq. The next picture after a
  // new commit must be exact.
  task automatic run_slices();
    int id;
    int dropped_id;
    int stalls;
    logic [31:0] pixels;
    watchdog_ns = 500.0e3;
    load_case("s12", 1 << RGB, id);
    load_case("s16", 0, dropped_id);
    set_timing(2250, 256, 44, 2, 1, 1);
    configure(id, RGB);
    u_stream.gap_percent = 10;
    send_picture(id, RGB, CHECK);
    wait_frames(1);
    expect_error(FRAME_DONE, ALL_FLAGS);
    clear_error();

    wait_idle();
    configure(dropped_id, RGB);
    write_register(IRQ_ENABLE, DROPPED);
    snapshot();
    pixels = counters[0];
    u_stream.gap_percent = 0;
    stalls = u_stream.stall_cycles;
    send_dropped(dropped_id);
    wait_frames(2);
    if (u_stream.stall_cycles != stalls)
      fail($sformatf("din_ready low for %0d cycles inside the dropped picture", u_stream.stall_cycles - stalls));
    expect_error(DROPPED | UNDERFLOW | FRAME_DONE, ALL_FLAGS);
    if (!irq)
      fail("irq low with DROPPED set and enabled");
    snapshot();
    if (counters[0] != pixels)
      fail($sformatf("CNT_PIXELS grew by %0d over the dropped picture", counters[0] - pixels));
    write_register(ERROR, DROPPED);
    if (irq)
      fail("irq high after DROPPED was cleared");
    write_register(IRQ_ENABLE, 32'h0);
    clear_error();

    // screen content in ten slices of 96, mostly ICH groups
    load_case("ich", 1 << YCC709, id);
    wait_idle();
    small_timing(id);
    configure(id, YCC709);
    send_picture(id, YCC709, CHECK);
    wait_frames(3);
    expect_error(FRAME_DONE, ALL_FLAGS);
  endtask

  // FEWSLICES RUN
  // One, two and three slices a line, and a one-slice stream with carry-over
  task automatic run_fewslices();
    localparam int PICTURES = 7;
    int id [PICTURES];
    string names [PICTURES];
    string only;
    int frames;
    watchdog_ns = 800.0e3;
    only = "";
    void'($value$plusargs("only=%s", only));
    names = '{"one", "two", "three", "carry1", "lead", "ahead", "unread"};
    for (int n = 0; n < PICTURES; n++)
      load_case(names[n], 1 << RGB, id[n]);
    frames = 0;
    // The same pictures twice, the second time with words at the pace of a link at 8K60 and
    // 12 bpp, about one word in 4.3 dsc_clk cycles, so the decoders wait for the rate buffers.
    for (int pass = 0; pass < 2; pass++) begin
      u_stream.gap_percent = pass == 0 ? 10 : 77;
      for (int n = 0; n < PICTURES; n++) begin
        if (only != "" && only != names[n])
          continue;
        wait_idle();
        small_timing(id[n]);
        configure(id[n], RGB);
        send_picture(id[n], RGB, CHECK);
        frames++;
        wait_frames(frames);
        expect_error(FRAME_DONE, ALL_FLAGS);
      end
    end
  endtask

  // APB RUN
  // Reset values, access types, refusals, commit in mid-picture, snapshot, irq
  task automatic run_apb();
    int id;
    int pixels;
    int frame;
    logic [31:0] value;
    logic [31:0] held;
    logic [11:0] unmapped [8];
    logic [11:0] read_only [11];
    logic [31:0] read_only_value [11];
    watchdog_ns = 800.0e3;
    load_case("fmt8", 1 << RGB | 1 << YCC709, id);
    small_timing(id);
    pixels = case_width[id] * case_height[id];

    // reset values, with a picture waiting at din
    u_stream.expect_not_ready = 1'b1;
    u_stream.push(case_stream_base[id], case_stream_words[id]);
    for (int n = 0; n < 24; n++)
      expect_register(12'(4 * n), 32'h0, 32'hFFFF_FFFF);
    expect_register(OUT_FORMAT, 32'h0, 32'hFFFF_FFFF);
    expect_register(PIX_TIMING0, 32'h0, 32'hFFFF_FFFF);
    expect_register(PIX_TIMING1, 32'h0, 32'hFFFF_FFFF);
    expect_register(PIX_TIMING2, 32'h0, 32'hFFFF_FFFF);
    expect_register(CTRL, 32'h0, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h0, 32'hFFFF_FFFF);
    expect_register(ERROR, 32'h0, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF);
    for (int n = 0; n < 8; n++)
      expect_register(12'(CNT_PIXELS + 4 * n), 32'h0, 32'hFFFF_FFFF);
    expect_register(ID, 32'h4453_4344, 32'hFFFF_FFFF);
    expect_register(CAPS, 32'h26, 32'hFFFF_FFFF);
    if (irq)
      fail("irq high after reset");

    // read-write registers and their reserved bits
    for (int n = 0; n < 24; n++) begin
      write_register(12'(4 * n), 32'hFFFF_FFFF);
      expect_register(12'(4 * n), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      write_register(12'(4 * n), 32'hA5C3_0F00 ^ 32'(n));
    end
    for (int n = 0; n < 24; n++)
      expect_register(12'(4 * n), 32'hA5C3_0F00 ^ 32'(n), 32'hFFFF_FFFF);
    write_register(OUT_FORMAT, 32'hFFFF_FFFF);
    expect_register(OUT_FORMAT, 32'h7, 32'hFFFF_FFFF);
    write_register(PIX_TIMING0, 32'hFFFF_FFFF);
    expect_register(PIX_TIMING0, 32'hFFFF, 32'hFFFF_FFFF);
    write_register(PIX_TIMING1, 32'hFFFF_FFFF);
    expect_register(PIX_TIMING1, 32'h0FFF_0FFF, 32'hFFFF_FFFF);
    write_register(PIX_TIMING2, 32'hFFFF_FFFF);
    expect_register(PIX_TIMING2, 32'hFFF, 32'hFFFF_FFFF);
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, ALL_FLAGS, 32'hFFFF_FFFF);
    write_register(IRQ_ENABLE, 32'h0);
    write_register(ERROR, 32'hFFFF_FFFF);
    expect_register(ERROR, 32'h0, 32'hFFFF_FFFF);

    // read-only registers
    read_only = '{STATUS, CNT_PIXELS, 12'h114, 12'h118, 12'h11C, 12'h120, 12'h124, 12'h128, 12'h12C, ID, CAPS};
    read_only_value = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h4453_4344, 32'h26};
    for (int n = 0; n < 11; n++) begin
      expect_refused(1'b1, read_only[n], 32'hFFFF_FFFF);
      expect_register(read_only[n], read_only_value[n], 32'hFFFF_FFFF);
    end

    // unmapped offsets
    unmapped = '{12'h060, 12'h07C, 12'h090, 12'h0FC, 12'h130, 12'h13C, 12'h148, 12'hFFC};
    for (int n = 0; n < 8; n++) begin
      expect_refused(1'b0, unmapped[n], 32'h0);
      expect_refused(1'b1, unmapped[n], 32'hFFFF_FFFF);
    end

    // offsets that are not a multiple of 4
    expect_refused(1'b0, 12'h143, 32'h0);
    expect_refused(1'b0, 12'h081, 32'h0);
    expect_refused(1'b1, 12'h05E, 32'h0);
    expect_refused(1'b1, 12'h083, 32'h0);
    expect_refused(1'b1, 12'h10F, 32'hFFFF_FFFF);
    expect_register(12'h05C, 32'hA5C3_0F00 ^ 32'd23, 32'hFFFF_FFFF);
    expect_register(OUT_FORMAT, 32'h7, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF);
    if (u_stream.accepted != 0)
      fail($sformatf("%0d din words taken before the first commit", u_stream.accepted));

    // first commit lets the waiting picture in
    write_settings(id, RGB);
    u_stream.expect_not_ready = 1'b0;
    commit();
    u_pixel.push(case_expected[id * FORMATS + RGB], CHECK);

    // commit in mid-picture takes effect with the next picture
    wait_line(1, v_start + 1, 0);
    write_register(OUT_FORMAT, format_code(YCC709));
    write_register(CTRL, COMMIT);
    read_register(STATUS, value);
    if (!(value & COMMIT_BUSY))
      fail($sformatf("STATUS %h, COMMIT_BUSY low in mid-picture", value));
    expect_refused(1'b1, PIX_TIMING0, 32'h1234);
    expect_refused(1'b1, 12'h000, 32'h0);
    expect_refused(1'b1, CTRL, COMMIT);
    expect_register(PIX_TIMING0, 32'(line_delay), 32'hFFFF_FFFF);
    expect_register(12'h000, pps_words[id * 24], 32'hFFFF_FFFF);
    send_picture(id, YCC709, CHECK);
    wait_commit();

    // snapshot in mid-picture holds still while the counters run
    wait_line(2, v_start, line_delay + 8);
    snapshot();
    held = counters[0];
    if (held <= 32'(pixels) || held >= 32'(2 * pixels))
      fail($sformatf("CNT_PIXELS %0d in mid-picture, expected between %0d and %0d", held, pixels, 2 * pixels));
    wait_line(2, v_start + case_height[id] - 1, 0);
    expect_register(CNT_PIXELS, held, 32'hFFFF_FFFF);
    wait_frames(2);
    snapshot();
    if (counters[0] != 32'(2 * pixels))
      fail($sformatf("CNT_PIXELS %0d after two pictures, expected %0d", counters[0], 2 * pixels));
    if (counters[2] + counters[3] != 32'(2 * pixels / 3))
      fail($sformatf("CNT_GROUPS0 + CNT_GROUPS1 = %0d, expected %0d", counters[2] + counters[3], 2 * pixels / 3));
    if (counters[1] < counters[2] || counters[1] < counters[3])
      fail($sformatf("CNT_ACTIVE %0d below a decoder's group count", counters[1]));

    // snapshot with clear keeps the counts from before the clear
    write_register(CTRL, SNAPSHOT | CLEAR_COUNTERS);
    value = SNAPSHOT_BUSY;
    while (value & SNAPSHOT_BUSY)
      read_register(STATUS, value);
    expect_register(CNT_PIXELS, 32'(2 * pixels), 32'hFFFF_FFFF);
    snapshot();
    expect_zero_counters();

    // interrupt
    expect_register(ERROR, FRAME_DONE, 32'hFFFF_FFFF);
    @(negedge pclk);
    if (irq)
      fail("irq high with IRQ_ENABLE 0");
    write_register(IRQ_ENABLE, UNDERFLOW | SOP);
    @(negedge pclk);
    if (irq)
      fail("irq high for a disabled flag");
    write_register(IRQ_ENABLE, FRAME_DONE);
    @(negedge pclk);
    if (!irq)
      fail("irq low with FRAME_DONE set and enabled");
    write_register(ERROR, ~FRAME_DONE);
    @(negedge pclk);
    if (!irq)
      fail("ERROR bit cleared by a write of 0");
    write_register(ERROR, FRAME_DONE);
    @(negedge pclk);
    if (irq)
      fail("irq high after FRAME_DONE was cleared");
    expect_register(ERROR, 32'h0, 32'hFFFF_FFFF);

    // Commits after the last active line while a sync pulse runs. The first comes during the
    // 40-cycle HSYNC pulse of the first blank line, with HSYNC_WIDTH 2, V_START below the
    // frame and more VSYNC_LINES. The second comes while VSYNC is high and lowers it. Each
    // pulse must keep the length it began with, and no line of the old frame may turn active.
    frame = u_pixel.frames_started + 1;
    set_timing(line_cycles, line_delay, 40, 2, 1, 3);
    configure(id, RGB);
    send_picture(id, RGB, CHECK);
    commit_after_picture(id, frame, 2, 7, 13);
    send_picture(id, RGB, CHECK);
    commit_after_picture(id, frame + 1, 40, 2, 1);
    send_picture(id, RGB, CHECK);
    wait_frames(frame + 2);
    expect_error(FRAME_DONE, ALL_FLAGS);
  endtask

  // Commits new sync and start settings just after the strobe of the first line below the
  // picture. The pixel monitor takes the new HSYNC_WIDTH from the next line on and the rest
  // with the next frame.
  task automatic commit_after_picture(input int id, input int frame, input int hsync, input int start, input int vsync);
    int line;
    int offset;
    line = v_start + case_height[id];
    write_register(PIX_TIMING1, 32'(start) << 16 | 32'(hsync));
    write_register(PIX_TIMING2, 32'(vsync));
    wait_line(frame, line, 0);
    write_register(CTRL, COMMIT);
    offset = int'(u_pixel.cycle - u_pixel.strobe_cycle);
    $display("commit written %0d pix_clk cycles after the strobe of line %0d, HSYNC_WIDTH %0d", offset, line, hsync_width);
    if (u_pixel.frames_started != frame || u_pixel.line_number != line || (hsync < hsync_width && offset + 4 > hsync_width))
      fail("commit not written inside the HSYNC pulse it shortens");
    wait_line(frame, line, (hsync > hsync_width ? hsync : hsync_width) + 1);
    u_pixel.hsync_width = hsync;
    wait_commit();
    set_timing(line_cycles, line_delay, hsync, start, vsync, 3);
    u_pixel.set_timing(line_cycles, v_start + case_height[id] + bottom_lines, line_delay, hsync_width,
                       v_start, vsync_lines, case_width[id] / 4, case_height[id]);
  endtask

  // RESET_DSC, RESET_PIX AND RESET_APB RUNS
  // One domain's reset with the pixel FIFO full, at about one word, empty, and after a second commit
  task automatic reset_sequence(input int domain);
    int id;
    int frames;
    int format;
    watchdog_ns = 1.5e6;
    load_case("fmt8", 1 << RGB | 1 << YCC709, id);
    small_timing(id);
    configure(id, RGB);
    u_stream.gap_percent = 5;
    feed_id = id;
    feed_format = RGB;
    feeding = 1'b1;

    if (domain == APB)
      expect_settings(id, RGB);

    // FIFO full: the decoders are ahead during the first blanking lines
    wait_line(2, 1, line_cycles / 2);
    $display("reset with the pixel FIFO full at %0t", $realtime);
    pulse_resets(domain);
    if (domain == APB)
      check_apb_after_reset();
    wait_recovered();
    wait_frames(u_pixel.frames_done + 1);

    // FIFO crossing in use, at five points of an active line
    for (int k = 0; k < 5; k++) begin
      wait_line(u_pixel.frames_started + 1, v_start + 1, line_delay + 3 * k + 1);
      $display("reset in an active line, word %0d, at %0t", 3 * k + 1, $realtime);
      pulse_resets(domain);
      wait_recovered();
    end

    // frame start strobe in the first cycle after the release, which must be ignored
    if (domain != APB) begin
      frames = u_pixel.frames_started;
      wait_line(frames, u_pixel.frame_lines - 1, line_cycles - 60);
      $display("reset released just before a frame start at %0t", $realtime);
      assert_resets(domain);
      wait_line(frames, u_pixel.frame_lines - 1, line_cycles - 1);
      release_resets(domain);
      wait_recovered();
    end

    // about one word left: the last word of the last frame is on its way out
    stop_feeding(0);
    frames = u_pixel.frames_started + u_pixel.queue_base.size();
    wait_line(frames, v_start + case_height[id] - 1, line_delay + case_width[id] / 4 - 3);
    $display("reset with about one word in the pixel FIFO at %0t", $realtime);
    pulse_resets(domain);
    wait_idle();

    // FIFO empty, nothing in flight; a dsc reset also zeroes the live counters
    #500;
    $display("reset with the pixel FIFO empty at %0t", $realtime);
    pulse_idle(domain);
    if (domain == DSC) begin
      snapshot();
      expect_zero_counters();
    end
    send_picture(id, RGB, CHECK);
    wait_idle_pixels();
    if (domain == DSC) begin
      snapshot();
      if (counters[0] != 32'(case_width[id] * case_height[id]))
        fail($sformatf("CNT_PIXELS %0d after one picture since the reset", counters[0]));
    end

    // dsc reset just after the last word of a picture was taken, with the next start word
    // offered. The source keeps that word through the reset, so its picture must be exact.
    if (domain == DSC) begin
      u_stream.gap_percent = 0;
      send_picture(id, RGB, CHECK);
      u_stream.push(case_stream_base[id], case_stream_words[id]);
      do begin
        @(negedge dsc_clk);
        #(0.05 * dsc_period);
      end while (!(din_valid && din_ready && u_stream.index == u_stream.count - 1 && u_stream.queue_base.size() == 1));
      @(posedge dsc_clk);
      #(0.1 * dsc_period);
      $display("reset with a start word at the port at %0t", $realtime);
      dsc_rst_n = 1'b0;
      u_pixel.drop_queue();
      u_pixel.recover();
      #(DOMAIN_RESET_NS);
      release_resets(DSC);
      u_pixel.recovering = 1'b0;
      u_pixel.push(case_expected[id * FORMATS + RGB], CHECK);
      wait_idle();
      expect_error(32'h0, SOP);
      u_stream.gap_percent = 5;
    end

    // presetn alone after a clear of the counters must leave the live counters running
    if (domain == APB) begin
      write_register(CTRL, SNAPSHOT | CLEAR_COUNTERS);
      wait_counters();
      read_register(CNT_PIXELS, counters[0]);
      if (counters[0] == 0)
        fail("CNT_PIXELS 0 before the clear");
      send_picture(id, RGB, CHECK);
      wait_idle_pixels();
      $display("presetn after a counter clear at %0t", $realtime);
      pulse_idle(domain);
      expect_register(CNT_PIXELS, 32'h0, 32'hFFFF_FFFF);
      snapshot();
      if (counters[0] != 32'(case_width[id] * case_height[id]))
        fail($sformatf("CNT_PIXELS %0d after presetn, expected %0d", counters[0], case_width[id] * case_height[id]));
    end

    // each pclk cycle of a commit's crossing; the next picture must be exact
    for (int k = 0; k < 8; k++) begin
      format = k % 2 ? RGB : YCC709;
      if (domain == APB)
        write_settings(id, format);
      else
        write_register(OUT_FORMAT, format_code(format));
      write_register(CTRL, COMMIT);
      repeat (k)
        @(posedge pclk);
      #(0.7 * k + 0.3);
      $display("reset %0d pclk cycles after COMMIT at %0t", k, $realtime);
      pulse_idle(domain);
      // OUT_FORMAT held YCbCr BT.709 (code 1) ahead of the resets with k even
      if (domain == APB) begin
        expect_settings_reset();
        configure(id, format);
      end
      else
        wait_commit();
      send_picture(id, format, CHECK);
      wait_idle_pixels();
    end

    // second commit, then the reset in mid-traffic again
    set_timing(line_cycles, line_delay + 7, hsync_width + 3, v_start, vsync_lines + 1, 1);
    configure(id, YCC709);
    feed_format = YCC709;
    feeding = 1'b1;
    wait_line(u_pixel.frames_started + 1, v_start + 1, 5);
    $display("reset after the second commit at %0t", $realtime);
    pulse_resets(domain);
    wait_recovered();
    wait_frames(u_pixel.frames_done + 2);
    stop_feeding(2);
    wait_idle_pixels();
    expect_error(32'h0, CHUNK0 | CHUNK1 | SOP);
  endtask

  task automatic expect_zero_counters();
    for (int n = 0; n < 8; n++)
      if (counters[n] != 0)
        fail($sformatf("counter %0d reads %0d, expected 0", n, counters[n]));
  endtask

  // A reset with nothing in flight loses nothing, so the next frame is checked in full.
  task automatic pulse_idle(input int domain);
    pulse_resets(domain);
    u_pixel.recovering = 1'b0;
    #200;
  endtask

  // Every settings register reads what write_settings wrote. Each PIX_TIMING field must be
  // nonzero, so that a field that presetn leaves alone reads wrong afterwards.
  task automatic expect_settings(input int id, input int format);
    if (line_delay == 0 || hsync_width == 0 || v_start == 0 || vsync_lines == 0)
      fail("a PIX_TIMING field is 0 ahead of presetn, so its reset value cannot be seen");
    for (int n = 0; n < 24; n++)
      expect_register(12'(4 * n), pps_words[id * 24 + n], 32'hFFFF_FFFF);
    expect_register(OUT_FORMAT, format_code(format), 32'hFFFF_FFFF);
    expect_register(PIX_TIMING0, 32'(line_delay), 32'hFFFF_FFFF);
    expect_register(PIX_TIMING1, 32'(v_start) << 16 | 32'(hsync_width), 32'hFFFF_FFFF);
    expect_register(PIX_TIMING2, 32'(vsync_lines), 32'hFFFF_FFFF);
  endtask

  // PPS0 to PPS23, OUT_FORMAT and PIX_TIMING0 to PIX_TIMING2 read 0 after presetn.
  task automatic expect_settings_reset();
    for (int n = 0; n < 24; n++)
      expect_register(12'(4 * n), 32'h0, 32'hFFFF_FFFF);
    expect_register(OUT_FORMAT, 32'h0, 32'hFFFF_FFFF);
    expect_register(PIX_TIMING0, 32'h0, 32'hFFFF_FFFF);
    expect_register(PIX_TIMING1, 32'h0, 32'hFFFF_FFFF);
    expect_register(PIX_TIMING2, 32'h0, 32'hFFFF_FFFF);
  endtask

  // Registers are back at their reset values, and the domains kept their settings.
  task automatic check_apb_after_reset();
    expect_register(IRQ_ENABLE, UNDERFLOW | SOP, 32'hFFFF_FFFF);
    write_register(IRQ_ENABLE, 32'h0);
    expect_settings_reset();
    expect_register(CNT_PIXELS, 32'h0, 32'hFFFF_FFFF);
    expect_register(STATUS, CFG_VALID, 32'hFFFF_FFFF);
    if (irq)
      fail("irq high after presetn");
  endtask

  task automatic run_reset_dsc();
    reset_sequence(DSC);
  endtask

  task automatic run_reset_pix();
    reset_sequence(PIX);
  endtask

  task automatic run_reset_apb();
    reset_sequence(APB);
  endtask

  // RESET_ALL RUN
  // All three asserted together, each released after its own minimum
  task automatic reset_everything();
    $display("all resets at %0t", $realtime);
    assert_resets(DSC | PIX | APB);
    #(DOMAIN_RESET_NS);
    dsc_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    #(APB_RESET_CYCLES * PCLK_PERIOD - DOMAIN_RESET_NS);
    presetn = 1'b1;
    u_stream.push(0, 1);
    u_stream.expect_not_ready = 1'b1;
    repeat (3)
      @(negedge pclk);
    expect_register(STATUS, 32'h0, 32'hFFFF_FFFF);
    expect_register(12'h000, 32'h0, 32'hFFFF_FFFF);
    expect_register(ERROR, 32'h0, 32'hFFFF_FFFF);
    snapshot();
    expect_zero_counters();
    wait_idle_pixels();
    u_stream.flush();
    u_stream.expect_not_ready = 1'b0;
    u_pixel.recovering = 1'b0;
  endtask

  task automatic wait_idle_pixels();
    while (!u_pixel.idle())
      @(negedge pix_clk);
  endtask

  task automatic run_reset_all();
    int id;
    watchdog_ns = 1.5e6;
    load_case("fmt8", 1 << RGB, id);
    small_timing(id);
    u_stream.gap_percent = 5;

    // Each dsc_clk cycle from the pclk edge that takes COMMIT, while the request crosses
    // into the dsc and pix domains and is taken there, then each pclk cycle while the
    // answer crosses back.
    for (int k = 0; k < 16; k++) begin
      write_settings(id, RGB);
      fork
        write_register(CTRL, COMMIT);
        begin
          do
            @(posedge pclk);
          while (!(psel && penable && pready === 1'b1));
          #(0.3 + k * dsc_period);
          reset_everything();
        end
      join
    end
    for (int k = 2; k < 8; k++) begin
      write_settings(id, RGB);
      write_register(CTRL, COMMIT);
      repeat (k)
        @(posedge pclk);
      #(1.3 * k);
      reset_everything();
    end

    // points of a picture in flight, in the blanking lines and ahead of the active window
    for (int k = 0; k < 4; k++) begin
      configure(id, RGB);
      send_picture(id, RGB, CHECK);
      wait_line(u_pixel.frames_started + 1, v_start - 1 + k, 37 * k);
      reset_everything();
    end

    // Successive pix_clk cycles of an active line, over more than the eight words of the
    // pixel FIFO, at a different phase of dsc_clk each time.
    for (int k = 0; k < 12; k++) begin
      configure(id, RGB);
      send_picture(id, RGB, CHECK);
      wait_line(u_pixel.frames_started + 1, v_start + 1, line_delay - 2 + k);
      #(0.1 + 0.13 * k);
      reset_everything();
    end

    // back to work
    configure(id, RGB);
    send_picture(id, RGB, CHECK);
    send_picture(id, RGB, CHECK);
    wait_frames(u_pixel.frames_done + 2);
    expect_error(FRAME_DONE, ALL_FLAGS);
  endtask

  // UNDERFLOW RUN
  // LINE_DELAY too short, then the input starved in mid-picture
  task automatic run_underflow();
    int id;
    int start;
    watchdog_ns = 1.0e6;
    load_case("fmt8", 1 << RGB, id);

    // no blanking lines and a line delay far below the decoder start-up
    set_timing(case_width[id] / 4 + 256, 24, 16, 0, 1, 1);
    configure(id, RGB);
    send_picture(id, RGB, RECOVER);
    wait_frames(1);
    expect_error(UNDERFLOW, UNDERFLOW);
    clear_error();
    expect_error(32'h0, ALL_FLAGS);

    // proper timing again
    small_timing(id);
    configure(id, RGB);
    send_picture(id, RGB, CHECK);
    wait_frames(2);
    expect_error(FRAME_DONE, ALL_FLAGS);
    clear_error();

    // input held for four lines in mid-picture
    start = u_stream.accepted;
    send_picture(id, RGB, RECOVER);
    wait_stream(start + case_stream_words[id] / 2);
    u_stream.hold = 1'b1;
    #(4.0 * line_cycles * pix_period);
    u_stream.hold = 1'b0;
    wait_frames(3);
    expect_error(UNDERFLOW, UNDERFLOW);
    clear_error();

    // the next frame is whole again
    wait_idle();
    send_picture(id, RGB, CHECK);
    wait_frames(4);
    expect_error(FRAME_DONE, ALL_FLAGS);
  endtask

  // ERRORS RUN
  // Chunk cut short and carry-over at several slices a line, din_sop missing or out of place
  // The expected words hold the lost slice lines as decoded, so every word is compared.
  task automatic lost_slice_lines(input string name);
    int id;
    load_case(name, 1 << RGB, id);
    wait_idle();
    small_timing(id);
    configure(id, RGB);
    clear_error();
    send_picture(id, RGB, CHECK);
    wait_idle();
    if (case_settings[id * 12 + 7] == 0)
      fail($sformatf("case %s expects no chunk error", name));
    expect_error(case_settings[id * 12 + 7], CHUNK0 | CHUNK1 | UNDERFLOW | SOP);
  endtask

  task automatic clean_chunk_ends(input string name);
    int id;
    load_case(name, 1 << RGB, id);
    wait_idle();
    small_timing(id);
    configure(id, RGB);
    clear_error();
    send_picture(id, RGB, CHECK);
    wait_idle();
    expect_error(FRAME_DONE, ALL_FLAGS);
  endtask

  task automatic run_errors();
    int id;
    int sets;
    logic [31:0] value;
    bit refused;
    watchdog_ns = 1.0e6;
    lost_slice_lines("cut");
    lost_slice_lines("carry");

    // Chunks that end in a partial mux word, and slice lines that take nearly all of them,
    // must give no chunk error. From lanes 1 to 6 the last read step of a chunk stages four
    // words in tail4 and two in tail2, the last of them partial, and every slice line there
    // takes all but at most three whole words of its chunk.
    clean_chunk_ends("partial");
    clean_chunk_ends("tail4");
    clean_chunk_ends("tail2");

    // A trim chunk ends in eight whole words and a partial one that its slice line leaves. The
    // reader cuts them from its queue, and the next chunk's words take their places.
    clean_chunk_ends("trim");

    // a word without din_sop between pictures is dropped
    load_case("fmt8", 1 << RGB, id);
    wait_idle();
    small_timing(id);
    configure(id, RGB);
    clear_error();
    u_stream.push(case_stream_base[id] + 1, 1, 1'b0);
    send_picture(id, RGB, CHECK);
    wait_idle();
    expect_error(SOP | FRAME_DONE, ALL_FLAGS);

    // Two such words in a row are two events. The second is held while the first crosses,
    // so it sets ERROR.SOP again after the first has been cleared.
    clear_error();
    write_register(IRQ_ENABLE, SOP);
    u_stream.push(case_stream_base[id] + 1, 2, 1'b0);
    sets = 0;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge pclk);
      if (irq) begin
        sets++;
        apb_phases(1'b1, ERROR, SOP, value, refused);
      end
    end
    if (sets != 2)
      fail($sformatf("two words without din_sop set ERROR.SOP %0d times after clearing, expected 2", sets));
    write_register(IRQ_ENABLE, 32'h0);
    send_picture(id, RGB, CHECK);
    wait_idle();
    expect_error(FRAME_DONE, ALL_FLAGS);

    // a din_sop inside a picture is taken as data of that picture
    clear_error();
    u_pixel.push(case_expected[id * FORMATS + RGB], CHECK);
    u_stream.push(case_stream_base[id], case_stream_words[id], 1'b1, case_stream_words[id] / 2);
    wait_idle();
    expect_error(SOP | FRAME_DONE, ALL_FLAGS);
    clear_error();
    send_picture(id, RGB, CHECK);
    wait_idle();
    expect_error(FRAME_DONE, ALL_FLAGS);
  endtask

  // UNSUPPORTED RUN
  // Settings outside the supported streams that would otherwise hold the block in the picture
  // or stall the link. Each picture is taken at the link's pace and dropped: DE with zero data,
  // one DROPPED event, no pixel counted. A supported picture after the next commit must be
  // exact, and fmt8 at the end shows the recovery without a reset.
  localparam int UNSUPPORTED_CASES = 9;
  localparam string UNSUPPORTED [UNSUPPORTED_CASES] = '{"u_width", "u_narrow", "u_slice484", "u_slice780", "u_chunk8",
                                                        "u_slice0", "u_height0", "u_chunk0", "u_width0"};
  localparam real STEP_LIMIT_NS = 20.0e3;

  logic [31:0] settings_held [28];          // settings registers as last written by the run
  bit          settings_known;
  logic [31:0] pixels_seen;                 // CNT_PIXELS after the last picture

  // Short lines keep the run short. Two blank lines ahead of the picture cover the decode.
  task automatic compact_timing(input int id);
    set_timing(case_width[id] / 4 + 48, 24, 16, 2, 1, 1);
  endtask

  // Writes only the settings registers that change, as a driver that keeps a copy does.
  task automatic update_settings(input int id);
    logic [31:0] value [28];
    logic [11:0] address [28];
    for (int n = 0; n < 24; n++) begin
      value[n] = pps_words[id * 24 + n];
      address[n] = 12'(4 * n);
    end
    value[24] = format_code(RGB);
    value[25] = 32'(line_delay);
    value[26] = 32'(v_start) << 16 | 32'(hsync_width);
    value[27] = 32'(vsync_lines);
    address[24] = OUT_FORMAT;
    address[25] = PIX_TIMING0;
    address[26] = PIX_TIMING1;
    address[27] = PIX_TIMING2;
    for (int n = 0; n < 28; n++)
      if (!settings_known || value[n] != settings_held[n]) begin
        write_register(address[n], value[n]);
        settings_held[n] = value[n];
      end
    settings_known = 1'b1;
    u_pixel.set_timing(line_cycles, v_start + case_height[id] + bottom_lines, line_delay, hsync_width,
                       v_start, vsync_lines, case_width[id] / 4, case_height[id]);
  endtask

  task automatic commit_within(input int id);
    logic [31:0] status;
    real start;
    write_register(CTRL, COMMIT);
    start = $realtime;
    status = COMMIT_BUSY;
    while ((status & COMMIT_BUSY) && $realtime - start < STEP_LIMIT_NS)
      read_register(STATUS, status);
    if (status & COMMIT_BUSY) begin
      fail($sformatf("case %s: COMMIT_BUSY still set %0.0f ns after COMMIT", case_name[id], STEP_LIMIT_NS));
      finish_run();
    end
  endtask

  // CNT_PIXELS must have grown by the pixels of the picture since the last one.
  task automatic expect_pixel_count(input int id, input int pixels);
    logic [31:0] value;
    write_register(CTRL, SNAPSHOT);
    value = SNAPSHOT_BUSY;
    while (value & SNAPSHOT_BUSY)
      read_register(STATUS, value);
    read_register(CNT_PIXELS, value);
    if (value - pixels_seen != 32'(pixels))
      fail($sformatf("case %s: CNT_PIXELS grew by %0d, expected %0d", case_name[id], value - pixels_seen, pixels));
    pixels_seen = value;
  endtask

  // Clears DROPPED whenever irq shows it, so that a second event of the same picture sets it
  // again and is counted.
  task automatic count_dropped(inout int events);
    logic [31:0] value;
    bit refused;
    @(negedge pclk);
    if (irq) begin
      events++;
      apb_phases(1'b1, ERROR, DROPPED, value, refused);
    end
  endtask

  task automatic wait_picture(input int id, output int events);
    real start;
    events = 0;
    start = $realtime;
    while ((u_stream.busy() || !u_pixel.idle()) && $realtime - start < STEP_LIMIT_NS)
      count_dropped(events);
    if (u_stream.busy()) begin
      fail($sformatf("case %s: picture not taken after %0.0f ns, din_ready %b", case_name[id], STEP_LIMIT_NS, din_ready));
      finish_run();
    end
    if (!u_pixel.idle()) begin
      fail($sformatf("case %s: frame not done after %0.0f ns", case_name[id], STEP_LIMIT_NS));
      finish_run();
    end
  endtask

  task automatic unsupported_picture(input int id);
    int stalls;
    int events;
    int started;
    real start;
    $display("case %s: commit and send at %0t", case_name[id], $realtime);
    compact_timing(id);
    update_settings(id);
    commit_within(id);
    clear_error();
    write_register(IRQ_ENABLE, DROPPED);

    // The settings check may still hold the first word, which is not yet inside the picture.
    started = u_stream.pictures_started;
    send_dropped(id);
    start = $realtime;
    while (u_stream.pictures_started == started && $realtime - start < STEP_LIMIT_NS)
      @(negedge dsc_clk);
    stalls = u_stream.stall_cycles;
    wait_picture(id, events);
    repeat (16)
      count_dropped(events);
    write_register(IRQ_ENABLE, 32'h0);
    if (u_stream.stall_cycles != stalls)
      fail($sformatf("case %s: din_ready low for %0d cycles inside the dropped picture", case_name[id],
                     u_stream.stall_cycles - stalls));
    if (events != 1)
      fail($sformatf("case %s: DROPPED set %0d times for one picture", case_name[id], events));

    // A frame without active lines or without active words has no word to miss and no last word.
    expect_error(case_height[id] == 0 || case_width[id] == 0 ? 32'h0 : UNDERFLOW | FRAME_DONE, ALL_FLAGS);
    expect_pixel_count(id, 0);
  endtask

  task automatic supported_picture(input int id);
    int events;
    compact_timing(id);
    update_settings(id);
    commit_within(id);
    clear_error();
    send_picture(id, RGB, CHECK);
    wait_picture(id, events);
    expect_error(FRAME_DONE, ALL_FLAGS);
    expect_pixel_count(id, case_width[id] * case_height[id]);
  endtask

  // The part of the slices run for settings outside the supported streams. It starts from
  // whatever the run before it left: all settings are written again, and CNT_PIXELS is read.
  task automatic run_unsupported();
    int id [UNSUPPORTED_CASES];
    int tiny;
    int last;
    string only;
    logic [31:0] value;
    watchdog_ns = $realtime + 400.0e3;
    only = "";
    void'($value$plusargs("only=%s", only));
    settings_known = 1'b0;
    write_register(CTRL, SNAPSHOT);
    value = SNAPSHOT_BUSY;
    while (value & SNAPSHOT_BUSY)
      read_register(STATUS, value);
    read_register(CNT_PIXELS, pixels_seen);
    load_case("tiny", 1 << RGB, tiny);
    load_case("fmt8", 1 << RGB, last);
    for (int n = 0; n < UNSUPPORTED_CASES; n++) begin
      load_case(UNSUPPORTED[n], 0, id[n]);
      if (!case_dropped[id[n]])
        fail($sformatf("case %s is not dropped", UNSUPPORTED[n]));
    end

    supported_picture(tiny);
    for (int n = 0; n < UNSUPPORTED_CASES; n++) begin
      if (only != "" && only != UNSUPPORTED[n])
        continue;
      unsupported_picture(id[n]);
      supported_picture(tiny);
    end
    supported_picture(last);
  endtask

  // MAIN
  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    errors = 0;
    case_count = 0;
    stream_next = 0;
    expected_next = 0;
    line_cycles = 2250;
    line_delay = 193;
    hsync_width = 44;
    v_start = 2;
    vsync_lines = 1;
    bottom_lines = 1;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    dsc_period = 1.25;
    void'($value$plusargs("period_ns=%f", dsc_period));
    pix_period = test_name == "throughput" ? 1.4 : 1.6835;
    void'($urandom(seed));

    fork
      forever #(dsc_period / 2.0) dsc_clk = ~dsc_clk;
      begin
        #0.37;
        forever #(pix_period / 2.0) pix_clk = ~pix_clk;
      end
      begin
        #1.9;
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
    join_none

    // scan_clk runs in the apb run only, to show that functional operation ignores it
    if (test_name == "apb")
      fork
        begin
          #4.3;
          forever #(SCAN_CLK_PERIOD / 2.0) scan_clk = ~scan_clk;
        end
      join_none

    $display("run %s: dsc_clk %0.4f ns, pix_clk %0.4f ns, pclk %0.1f ns, seed %0d",
             test_name, dsc_period, pix_period, PCLK_PERIOD, seed);
    power_on();

    case (test_name)
      "workload":   run_workload();
      "throughput": run_throughput();
      "formats":    run_formats();
      "slices": begin
        run_slices();
        run_unsupported();
      end
      "fewslices":  run_fewslices();
      "apb":        run_apb();
      "reset_dsc":  run_reset_dsc();
      "reset_pix":  run_reset_pix();
      "reset_apb":  run_reset_apb();
      "reset_all":  run_reset_all();
      "underflow":  run_underflow();
      "errors":     run_errors();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
