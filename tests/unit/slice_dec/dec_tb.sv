// Feeds a case stream through the demultiplexer into both slice decoders and logs their reorder-bank writes.
module dec_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // CASE FILES
  string       case_dir;
  string       log_name;
  int          release_delay;
  logic [31:0] pps_words [24];
  logic [31:0] settings [16];
  logic [127:0] stream [65536];
  logic [767:0] pps;
  int          stream_words;
  int          log_file;

  // STREAM INPUT
  logic [127:0] din_data;
  logic         din_valid;
  logic         din_sop;
  logic         din_ready;
  int           next_word;

  // RATE BUFFERS
  logic [2:0]   rb_we    [2];
  logic [17:0]  rb_waddr [2];
  logic [191:0] rb_wdata [2];
  logic [15:0]  rb_wr_count [2];
  logic [15:0]  rb_rd_count [2];
  logic [2:0]   rb_re    [2];
  logic [17:0]  rb_raddr [2];
  logic [191:0] rb_rdata [2];
  logic         demux_idle;
  logic         err_sop;

  dscd_demux u_demux (
    .clk          (clk),
    .rst_n        (rst_n),
    .pps          (pps),
    .cfg_valid    (1'b1),
    .din_data     (din_data),
    .din_valid    (din_valid),
    .din_sop      (din_sop),
    .hold_sop     (1'b0),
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
    .err_sop      (err_sop),
    .err_slices   ()
  );

  // DECODERS
  logic [1:0]   lb_ce    [2];
  logic [1:0]   lb_we    [2];
  logic [15:0]  lb_addr  [2];
  logic [511:0] lb_wdata [2];
  logic [511:0] lb_rdata [2];
  logic [1:0]   rob_we   [2];
  logic [7:0]   rob_addr [2];
  logic [127:0] rob_wdata [2];
  logic         rob_done [2];
  logic         rob_release [2];
  logic         stat_group [2];
  logic         stat_slice_start [2];
  logic         stat_parse_stall [2];
  logic         stat_wait [2];
  logic [1:0]   stat_pixels [2];
  logic         err_chunk [2];
  logic         dec_idle [2];
  int           groups [2];
  int           stalls [2];
  int           starts [2];
  int           chunk_errors [2];
  int           pixels [2];

  for (genvar decoder = 0; decoder < 2; decoder++) begin : g_decoder

    for (genvar macro = 0; macro < 3; macro++) begin : g_macro
      dscd_fifo_ram u_ram (
        .wclk  (clk),
        .we    (rb_we[decoder][macro]),
        .waddr (rb_waddr[decoder][6 * macro +: 6]),
        .wdata (rb_wdata[decoder][64 * macro +: 64]),
        .rclk  (clk),
        .re    (rb_re[decoder][macro]),
        .raddr (rb_raddr[decoder][6 * macro +: 6]),
        .rdata (rb_rdata[decoder][64 * macro +: 64])
      );
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      dscd_line_ram u_line (
        .clk   (clk),
        .ce    (lb_ce[decoder][bank]),
        .we    (lb_we[decoder][bank]),
        .addr  (lb_addr[decoder][8 * bank +: 8]),
        .wdata (lb_wdata[decoder][256 * bank +: 256]),
        .rdata (lb_rdata[decoder][256 * bank +: 256])
      );
    end

    dscd_slice_dec #(.DECODER(decoder)) u_dec (
      .clk              (clk),
      .rst_n            (rst_n),
      .pps              (pps),
      .cfg_valid        (1'b1),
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
      .rob_addr         (rob_addr[decoder]),
      .rob_wdata        (rob_wdata[decoder]),
      .rob_done         (rob_done[decoder]),
      .rob_release      (rob_release[decoder]),
      .stat_group       (stat_group[decoder]),
      .stat_slice_start (stat_slice_start[decoder]),
      .stat_parse_stall (stat_parse_stall[decoder]),
      .stat_wait        (stat_wait[decoder]),
      .stat_pixels      (stat_pixels[decoder]),
      .err_chunk        (err_chunk[decoder]),
      .idle             (dec_idle[decoder])
    );

    // LATENCY
    latency_monitor #(.DECODER(decoder)) u_latency (
      .clk             (clk),
      .rst_n           (rst_n),
      .rb_re           (rb_re[decoder]),
      .flight          (u_dec.u_front.u_reader.flight),
      .flight_words    (u_dec.u_front.u_reader.flight_words),
      .flight_sequence (u_dec.u_front.u_reader.flight_sequence),
      .read_restart    ((u_dec.u_front.u_reader.absorb_current | u_dec.u_front.u_reader.absorb_next)
                        & ~u_dec.u_front.u_reader.extension),
      .read_sequence   (u_dec.u_front.u_reader.read_sequence),
      .parse_sequence  (u_dec.u_front.u_reader.parse_sequence),
      .shown           (u_dec.u_front.u_reader.from_queue ? 2'd3 : u_dec.u_front.u_reader.window_count),
      .window_ready    (u_dec.u_front.window_ready),
      .reader_blocked  (~u_dec.u_front.u_reader.room | u_dec.u_front.u_reader.waiting_extension),
      .step            (u_dec.u_front.u_reader.issue),
      .final_step      (u_dec.u_front.u_reader.emit_final),
      .first_step      (~u_dec.u_front.u_reader.primed),
      .step_words      (u_dec.u_front.u_reader.emit_words),
      .phase           (u_dec.u_front.phase),
      .first_line      (u_dec.u_front.line_current.first_line),
      .stage_valid     (u_dec.u_front.stage_valid),
      .stage_moves     (u_dec.u_front.stage_moves),
      .parse           (u_dec.u_front.parse),
      .fill_start      (u_dec.u_front.fill_start),
      .load            (u_dec.u_front.load),
      .save            (u_dec.u_front.save),
      .live_context    (u_dec.u_front.live_context),
      .load_context    (u_dec.u_front.line_current.slice_context),
      .request         ({u_dec.u_front.u_parse.request[2], u_dec.u_front.u_parse.request[1],
                         u_dec.u_front.u_parse.request[0]}),
      .length          ({u_dec.u_front.u_parse.length[2], u_dec.u_front.u_parse.length[1],
                         u_dec.u_front.u_parse.length[0]}),
      .fill            (u_dec.u_front.fill_state),
      .group_valid     (u_dec.group_valid),
      .group_ready     (u_dec.group_ready),
      .take            (u_dec.u_rec.take),
      .rob_we          (rob_we[decoder])
    );

    // Reader stand-in: each completed bank is released a fixed time later.
    int release_timer [2];
    int done_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        release_timer[0] <= 0;
        release_timer[1] <= 0;
        done_count <= 0;
        rob_release[decoder] <= 1'b0;
      end else begin
        rob_release[decoder] <= 1'b0;
        for (int bank = 0; bank < 2; bank++) begin
          if (release_timer[bank] == 1) begin
            rob_release[decoder] <= 1'b1;
          end
          if (release_timer[bank] != 0) begin
            release_timer[bank] <= release_timer[bank] - 1;
          end
        end
        if (rob_done[decoder]) begin
          release_timer[done_count % 2] <= release_delay;
          done_count <= done_count + 1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        if (rob_we[decoder] != 2'b00) begin
          $fdisplay(log_file, "d=%0d bank=%0d addr=%0d data=%h", decoder, rob_we[decoder][1],
                    rob_addr[decoder], rob_wdata[decoder]);
        end
        if (rob_done[decoder]) begin
          $fdisplay(log_file, "d=%0d done", decoder);
        end
        if (stat_group[decoder]) begin
          groups[decoder] <= groups[decoder] + 1;
        end
        if (stat_parse_stall[decoder]) begin
          stalls[decoder] <= stalls[decoder] + 1;
        end
        if (stat_slice_start[decoder]) begin
          starts[decoder] <= starts[decoder] + 1;
        end
        if (err_chunk[decoder]) begin
          chunk_errors[decoder] <= chunk_errors[decoder] + 1;
        end
        pixels[decoder] <= pixels[decoder] + int'(stat_pixels[decoder]);
      end
    end

  end

  // STIMULUS
  // With +gap=N the stream offers a word only every N+1 cycles, so the
  // decoders run short of rate-buffer data and wait for each read.
  int input_gap;
  int gap_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_word <= 0;
      gap_count <= 0;
    end else if (din_valid && din_ready) begin
      next_word <= next_word + 1;
      gap_count <= input_gap;
    end else if (gap_count != 0) begin
      gap_count <= gap_count - 1;
    end
  end

  assign din_valid = rst_n && (next_word < stream_words) && (gap_count == 0);
  assign din_data = (next_word < stream_words) ? stream[next_word] : '0;
  assign din_sop = next_word == 0;

  localparam int LATENCY_BOUND = 10;

  initial begin
    int cycles;
    int quiet;
    int worst [2];
    int literal [2];
    int measured [2];
    int past_end [2];
    int unmeasured [2];
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "groups.log";
    end
    if (!$value$plusargs("release=%d", release_delay)) begin
      release_delay = 20;
    end
    if (!$value$plusargs("gap=%d", input_gap)) begin
      input_gap = 0;
    end
    $readmemh({case_dir, "/pps.hex"}, pps_words);
    $readmemh({case_dir, "/settings.hex"}, settings);
    stream_words = int'(settings[4]);
    $readmemh({case_dir, "/stream.hex"}, stream);
    for (int word = 0; word < 24; word++) begin
      pps[32 * word +: 32] = pps_words[word];
    end
    log_file = $fopen(log_name, "w");
    for (int decoder = 0; decoder < 2; decoder++) begin
      groups[decoder] = 0;
      stalls[decoder] = 0;
      starts[decoder] = 0;
      chunk_errors[decoder] = 0;
      pixels[decoder] = 0;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    cycles = 0;
    quiet = 0;
    while (cycles < 400000 && quiet < 200) begin
      @(posedge clk);
      cycles++;
      if (next_word >= stream_words && dec_idle[0] && dec_idle[1] && demux_idle) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    $fclose(log_file);
    $display("DECODER cycles=%0d groups=%0d,%0d pixels=%0d,%0d parse_stalls=%0d,%0d slice_start_cycles=%0d,%0d chunk_errors=%0d,%0d timeout=%0d",
             cycles, groups[0], groups[1], pixels[0], pixels[1], stalls[0], stalls[1], starts[0], starts[1],
             chunk_errors[0], chunk_errors[1], quiet < 200);
    if (chunk_errors[0] != int'(settings[8]) || chunk_errors[1] != int'(settings[9])) begin
      $display("CHUNK_ERRORS mismatch: expected %0d,%0d", settings[8], settings[9]);
    end else begin
      $display("CHUNK_ERRORS match");
    end

    // LATENCY
    g_decoder[0].u_latency.report({log_name, ".latency0"}, worst[0], literal[0], measured[0], past_end[0], unmeasured[0]);
    g_decoder[1].u_latency.report({log_name, ".latency1"}, worst[1], literal[1], measured[1], past_end[1], unmeasured[1]);
    $display("LATENCY max %0d cycles over %0d groups (decoder 0 %0d, decoder 1 %0d), literal max %0d, past chunk end %0d, unmeasured %0d",
             (worst[0] > worst[1]) ? worst[0] : worst[1], measured[0] + measured[1], worst[0], worst[1],
             (literal[0] > literal[1]) ? literal[0] : literal[1], past_end[0] + past_end[1], unmeasured[0] + unmeasured[1]);
    $display("READER final steps %0d, of five words %0d, chunks read in one step %0d",
             g_decoder[0].u_latency.final_steps + g_decoder[1].u_latency.final_steps,
             g_decoder[0].u_latency.final_five + g_decoder[1].u_latency.final_five,
             g_decoder[0].u_latency.single_steps + g_decoder[1].u_latency.single_steps);
    if (worst[0] > LATENCY_BOUND || worst[1] > LATENCY_BOUND || measured[0] + measured[1] == 0
        || unmeasured[0] + unmeasured[1] != 0) begin
      $error("decode latency above %0d cycles or not measured for every group", LATENCY_BOUND);
    end
    $finish;
  end

endmodule
