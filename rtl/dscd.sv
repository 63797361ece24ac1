// DSC 1.2 decoder and reformatter from the DP link layer to the HDMI transmitter.
module dscd
  import dscd_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         dsc_clk,
  input  logic         dsc_rst_n,
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // COMPRESSED INPUT
  input  logic [127:0] din_data,
  input  logic         din_valid,
  input  logic         din_sop,
  output logic         din_ready,

  // PIXEL OUTPUT
  output logic [119:0] pix_data,
  output logic         pix_de,
  output logic         pix_hsync,
  output logic         pix_vsync,
  input  logic         pix_line_start,
  input  logic         pix_frame_start,

  // APB
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq
);

  // CLOCK ROOTS
  logic dsc_clk_g;
  logic pix_clk_g;
  logic pclk_g;

  dscd_occ u_occ_dsc (
    .pll_clk   (dsc_clk),
    .scan_clk  (scan_clk),
    .rst_n     (dsc_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (dsc_clk_g)
  );

  dscd_occ u_occ_pix (
    .pll_clk   (pix_clk),
    .scan_clk  (scan_clk),
    .rst_n     (pix_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (pix_clk_g)
  );

  dscd_clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (pclk_g)
  );

  // RESET SYNCHRONIZERS
  logic dsc_rst_dsc_n;
  logic dsc_rst_pix_n;
  logic pix_rst_pix_n;
  logic pix_rst_dsc_n;
  logic p_rst_p_n;
  logic p_rst_dsc_n;
  logic p_rst_pix_n;

  dscd_reset_sync u_dsc_rst_dsc (.clk(dsc_clk_g), .async_rst_n(dsc_rst_n), .test_mode(test_mode), .rst_n(dsc_rst_dsc_n));
  dscd_reset_sync u_dsc_rst_pix (.clk(pix_clk_g), .async_rst_n(dsc_rst_n), .test_mode(test_mode), .rst_n(dsc_rst_pix_n));
  dscd_reset_sync u_pix_rst_pix (.clk(pix_clk_g), .async_rst_n(pix_rst_n), .test_mode(test_mode), .rst_n(pix_rst_pix_n));
  dscd_reset_sync u_pix_rst_dsc (.clk(dsc_clk_g), .async_rst_n(pix_rst_n), .test_mode(test_mode), .rst_n(pix_rst_dsc_n));
  dscd_reset_sync u_p_rst_p     (.clk(pclk_g),    .async_rst_n(presetn),   .test_mode(test_mode), .rst_n(p_rst_p_n));
  dscd_reset_sync u_p_rst_dsc   (.clk(dsc_clk_g), .async_rst_n(presetn),   .test_mode(test_mode), .rst_n(p_rst_dsc_n));
  dscd_reset_sync u_p_rst_pix   (.clk(pix_clk_g), .async_rst_n(presetn),   .test_mode(test_mode), .rst_n(p_rst_pix_n));

  // REGISTERS AND SETTINGS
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
  logic                dsc_idle;
  logic                dsc_commit_pending;

  logic [15:0]         pix_line_delay;
  logic [11:0]         pix_hsync_width;
  logic [11:0]         pix_v_start;
  logic [11:0]         pix_vsync_lines;
  logic [11:0]         pix_active_words;
  logic [15:0]         pix_active_lines;
  logic                pix_cfg_valid;
  logic                pix_idle;
  logic                pix_err_underflow;
  logic                pix_frame_done;

  dscd_apb u_apb (
    .clk            (pclk_g),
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

  // DECODER STATUS
  logic [1:0] dec_group;
  logic [1:0] dec_slice_start;
  logic [1:0] dec_parse_stall;
  logic [1:0] dec_wait;
  logic [3:0] dec_pixels;
  logic [1:0] dec_err_chunk;
  logic [1:0] dec_idle;
  logic       demux_idle;
  logic       demux_err_sop;
  logic       demux_err_slices;
  logic       reformat_idle;
  logic       reformat_pic_done;

  assign dsc_idle = demux_idle & dec_idle[0] & dec_idle[1] & reformat_idle;

  dscd_cfg_sync u_cfg_sync (
    .pclk              (pclk_g),
    .p_rst_n           (p_rst_p_n),
    .pps_work          (pps_work),
    .format_work       (format_work),
    .timing_work       (timing_work),
    .commit_pulse      (commit_pulse),
    .commit_busy       (commit_busy),
    .snapshot_pulse    (snapshot_pulse),
    .snapshot_busy     (snapshot_busy),
    .clear_pulse       (clear_pulse),
    .counters          (counters),
    .err_event         (err_event),
    .dsc_clk           (dsc_clk_g),
    .dsc_rst_n         (dsc_rst_dsc_n),
    .p_rst_dsc_n       (p_rst_dsc_n),
    .dsc_pps           (dsc_pps),
    .dsc_format        (dsc_format),
    .dsc_cfg_valid     (dsc_cfg_valid),
    .dsc_idle          (dsc_idle),
    .dsc_commit_pending(dsc_commit_pending),
    .dec_group         (dec_group),
    .dec_slice_start   (dec_slice_start),
    .dec_parse_stall   (dec_parse_stall),
    .dec_wait          (dec_wait),
    .dec_pixels        (dec_pixels),
    .dsc_err_chunk     (dec_err_chunk),
    .dsc_err_sop       (demux_err_sop),
    .dsc_err_slices    (demux_err_slices),
    .pix_clk           (pix_clk_g),
    .pix_rst_n         (pix_rst_pix_n),
    .p_rst_pix_n       (p_rst_pix_n),
    .pix_line_delay    (pix_line_delay),
    .pix_hsync_width   (pix_hsync_width),
    .pix_v_start       (pix_v_start),
    .pix_vsync_lines   (pix_vsync_lines),
    .pix_active_words  (pix_active_words),
    .pix_active_lines  (pix_active_lines),
    .pix_cfg_valid     (pix_cfg_valid),
    .pix_idle          (pix_idle),
    .pix_err_underflow (pix_err_underflow),
    .pix_frame_done    (pix_frame_done)
  );

  // SUBSTREAM DEMULTIPLEXER
  logic [2:0]   rb_we    [2];
  logic [17:0]  rb_waddr [2];
  logic [191:0] rb_wdata [2];
  logic [2:0]   rb_re    [2];
  logic [17:0]  rb_raddr [2];
  logic [191:0] rb_rdata [2];
  logic [15:0]  rb_wr_count [2];
  logic [15:0]  rb_rd_count [2];

  dscd_demux u_demux (
    .clk          (dsc_clk_g),
    .rst_n        (dsc_rst_dsc_n),
    .pps          (dsc_pps),
    .cfg_valid    (dsc_cfg_valid),
    .hold_sop     (dsc_commit_pending),
    .din_data     (din_data),
    .din_valid    (din_valid),
    .din_sop      (din_sop),
    .din_ready    (din_ready),
    .rb0_we       (rb_we[0]),
    .rb0_waddr    (rb_waddr[0]),
    .rb0_wdata    (rb_wdata[0]),
    .rb1_we       (rb_we[1]),
    .rb1_waddr    (rb_waddr[1]),
    .rb1_wdata    (rb_wdata[1]),
    .rb0_wr_count (rb_wr_count[0]),
    .rb0_rd_count (rb_rd_count[0]),
    .rb1_wr_count (rb_wr_count[1]),
    .rb1_rd_count (rb_rd_count[1]),
    .idle         (demux_idle),
    .err_sop      (demux_err_sop),
    .err_slices   (demux_err_slices)
  );

  // SLICE DECODERS AND THEIR MEMORIES
  logic [1:0]   lb_ce    [2];
  logic [1:0]   lb_we    [2];
  logic [15:0]  lb_addr  [2];
  logic [511:0] lb_wdata [2];
  logic [511:0] lb_rdata [2];
  logic [1:0]   rob_we    [2];
  logic [7:0]   rob_waddr [2];
  logic [127:0] rob_wdata [2];
  logic [1:0]   rob_done;
  logic [1:0]   rob_release;
  logic [3:0]   rob_re;
  logic [7:0]   rob_raddr;
  logic [511:0] rob_rdata;

  for (genvar decoder = 0; decoder < 2; decoder++) begin : g_dec

    for (genvar macro = 0; macro < 3; macro++) begin : g_rb
      dscd_fifo_ram u_rb (
        .wclk  (dsc_clk_g),
        .we    (rb_we[decoder][macro]),
        .waddr (rb_waddr[decoder][6 * macro +: 6]),
        .wdata (rb_wdata[decoder][64 * macro +: 64]),
        .rclk  (dsc_clk_g),
        .re    (rb_re[decoder][macro]),
        .raddr (rb_raddr[decoder][6 * macro +: 6]),
        .rdata (rb_rdata[decoder][64 * macro +: 64])
      );
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_lb
      dscd_line_ram u_lb (
        .clk   (dsc_clk_g),
        .ce    (lb_ce[decoder][bank]),
        .we    (lb_we[decoder][bank]),
        .addr  (lb_addr[decoder][8 * bank +: 8]),
        .wdata (lb_wdata[decoder][256 * bank +: 256]),
        .rdata (lb_rdata[decoder][256 * bank +: 256])
      );
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_rob
      dscd_reorder_ram u_rob (
        .clk     (dsc_clk_g),
        .wr_en   (rob_we[decoder][bank]),
        .wr_addr (rob_waddr[decoder]),
        .wr_data (rob_wdata[decoder]),
        .rd_en   (rob_re[2 * decoder + bank]),
        .rd_addr (rob_raddr),
        .rd_data (rob_rdata[128 * (2 * decoder + bank) +: 128])
      );
    end

    dscd_slice_dec #(.DECODER(decoder)) u_dec (
      .clk              (dsc_clk_g),
      .rst_n            (dsc_rst_dsc_n),
      .pps              (dsc_pps),
      .cfg_valid        (dsc_cfg_valid),
      .rb_re            (rb_re[decoder]),
      .rb_raddr         (rb_raddr[decoder]),
      .rb_rdata         (rb_rdata[decoder]),
      .rb_wr_count      (rb_wr_count[decoder]),
      .rb_rd_count      (rb_rd_count[decoder]),
      .lb_ce            (lb_ce[decoder]),
      .lb_we            (lb_we[decoder]),
      .lb_addr          (lb_addr[decoder]),
      .lb_wdata         (lb_wdata[decoder]),
      .lb_rdata         (lb_rdata[decoder]),
      .rob_we           (rob_we[decoder]),
      .rob_addr         (rob_waddr[decoder]),
      .rob_wdata        (rob_wdata[decoder]),
      .rob_done         (rob_done[decoder]),
      .rob_release      (rob_release[decoder]),
      .stat_group       (dec_group[decoder]),
      .stat_slice_start (dec_slice_start[decoder]),
      .stat_parse_stall (dec_parse_stall[decoder]),
      .stat_wait        (dec_wait[decoder]),
      .stat_pixels      (dec_pixels[2 * decoder +: 2]),
      .err_chunk        (dec_err_chunk[decoder]),
      .idle             (dec_idle[decoder])
    );

  end

  // REFORMATTER
  logic         fifo_wr_valid;
  logic         fifo_wr_ready;
  logic [119:0] fifo_wr_data;
  logic         fifo_wr_sol;
  logic         fifo_wr_eol;
  logic         fifo_wr_sof;

  dscd_reformat u_reformat (
    .clk         (dsc_clk_g),
    .rst_n       (dsc_rst_dsc_n),
    .pps         (dsc_pps),
    .out_format  (dsc_format),
    .cfg_valid   (dsc_cfg_valid),
    .rob_re      (rob_re),
    .rob_raddr   (rob_raddr),
    .rob_rdata   (rob_rdata),
    .rob_done    (rob_done),
    .rob_release (rob_release),
    .wr_valid    (fifo_wr_valid),
    .wr_ready    (fifo_wr_ready),
    .wr_data     (fifo_wr_data),
    .wr_sol      (fifo_wr_sol),
    .wr_eol      (fifo_wr_eol),
    .wr_sof      (fifo_wr_sof),
    .idle        (reformat_idle),
    .pic_done    (reformat_pic_done)
  );

  // PIXEL FIFO
  logic         fifo_rd_valid;
  logic         fifo_rd_en;
  logic [119:0] fifo_rd_data;
  logic         fifo_rd_sol;
  logic         fifo_rd_eol;
  logic         fifo_rd_sof;

  dscd_pix_cdc u_pix_cdc (
    .wr_clk        (dsc_clk_g),
    .wr_rst_n      (dsc_rst_dsc_n),
    .wr_peer_rst_n (pix_rst_dsc_n),
    .wr_valid      (fifo_wr_valid),
    .wr_ready      (fifo_wr_ready),
    .wr_data       (fifo_wr_data),
    .wr_sol        (fifo_wr_sol),
    .wr_eol        (fifo_wr_eol),
    .wr_sof        (fifo_wr_sof),
    .rd_clk        (pix_clk_g),
    .rd_rst_n      (pix_rst_pix_n),
    .rd_peer_rst_n (dsc_rst_pix_n),
    .rd_valid      (fifo_rd_valid),
    .rd_en         (fifo_rd_en),
    .rd_data       (fifo_rd_data),
    .rd_sol        (fifo_rd_sol),
    .rd_eol        (fifo_rd_eol),
    .rd_sof        (fifo_rd_sof)
  );

  // PIXEL OUTPUT STAGE
  dscd_pix_out u_pix_out (
    .clk             (pix_clk_g),
    .rst_n           (pix_rst_pix_n),
    .peer_rst_n      (dsc_rst_pix_n),
    .line_delay      (pix_line_delay),
    .hsync_width     (pix_hsync_width),
    .v_start         (pix_v_start),
    .vsync_lines     (pix_vsync_lines),
    .active_words    (pix_active_words),
    .active_lines    (pix_active_lines),
    .cfg_valid       (pix_cfg_valid),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .rd_valid        (fifo_rd_valid),
    .rd_en           (fifo_rd_en),
    .rd_data         (fifo_rd_data),
    .rd_sol          (fifo_rd_sol),
    .rd_eol          (fifo_rd_eol),
    .rd_sof          (fifo_rd_sof),
    .pix_data        (pix_data),
    .pix_de          (pix_de),
    .pix_hsync       (pix_hsync),
    .pix_vsync       (pix_vsync),
    .idle            (pix_idle),
    .err_underflow   (pix_err_underflow),
    .frame_done      (pix_frame_done)
  );

  // SCAN PORTS
  // The chains are stitched in the layout, so the outputs stand tied low until then.
  assign scan_out = '0;

endmodule
