// Feeds a case stream through the demultiplexer into both decoder front ends and logs their groups.
module front_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // CASE FILES
  string       case_dir;
  string       log_name;
  int          ready_pattern;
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
    .err_sop      (err_sop)
  );

  // DECODERS
  logic         group_valid [2];
  logic         group_ready [2];
  logic         group_line_start [2];
  logic         group_line_end [2];
  logic         group_first_line [2];
  logic [2:0]   group_context [2];
  logic [3:0]   group_slice [2];
  logic [7:0]   group_index [2];
  logic [15:0]  group_line [2];
  logic [4:0]   group_qp [2];
  logic [14:0]  group_qlevel [2];
  logic [2:0]   group_midpoint [2];
  logic         group_ich [2];
  logic [14:0]  group_ich_index [2];
  logic [107:0] group_residual [2];
  logic [1:0]   group_flatness [2];
  logic         group_bp [2];
  logic [2:0]   group_bp_vector [2];
  logic [7:0]   group_bits [2];
  logic         next_valid [2];
  logic [2:0]   next_context [2];
  logic         next_first_line [2];
  logic         stat_group [2];
  logic         stat_slice_start [2];
  logic         stat_parse_stall [2];
  logic         stat_wait [2];
  logic         err_chunk [2];
  logic         front_idle [2];
  int           groups [2];
  int           stalls [2];
  int           starts [2];
  int           chunk_errors [2];
  int           gap [2];
  int           gaps [2][8];                      // cycles between parsed groups, 7 for longer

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

    dscd_dec_front #(.DECODER(decoder)) u_front (
      .clk              (clk),
      .rst_n            (rst_n),
      .pps              (pps),
      .cfg_valid        (1'b1),
      .rb_re            (rb_re[decoder]),
      .rb_raddr         (rb_raddr[decoder]),
      .rb_rdata         (rb_rdata[decoder]),
      .rb_wr_count      (rb_wr_count[decoder]),
      .rb_rd_count      (rb_rd_count[decoder]),
      .group_valid      (group_valid[decoder]),
      .group_ready      (group_ready[decoder]),
      .group_line_start (group_line_start[decoder]),
      .group_line_end   (group_line_end[decoder]),
      .group_first_line (group_first_line[decoder]),
      .group_context    (group_context[decoder]),
      .group_slice      (group_slice[decoder]),
      .group_index      (group_index[decoder]),
      .group_line       (group_line[decoder]),
      .group_qp         (group_qp[decoder]),
      .group_qlevel     (group_qlevel[decoder]),
      .group_midpoint   (group_midpoint[decoder]),
      .group_ich        (group_ich[decoder]),
      .group_ich_index  (group_ich_index[decoder]),
      .group_residual   (group_residual[decoder]),
      .group_flatness   (group_flatness[decoder]),
      .group_bp         (group_bp[decoder]),
      .group_bp_vector  (group_bp_vector[decoder]),
      .group_bits       (group_bits[decoder]),
      .next_valid       (next_valid[decoder]),
      .next_context     (next_context[decoder]),
      .next_first_line  (next_first_line[decoder]),
      .stat_group       (stat_group[decoder]),
      .stat_slice_start (stat_slice_start[decoder]),
      .stat_parse_stall (stat_parse_stall[decoder]),
      .stat_wait        (stat_wait[decoder]),
      .err_chunk        (err_chunk[decoder]),
      .idle             (front_idle[decoder])
    );

    // Back-end stand-in: ready is a register, low at some line starts.
    int cycle;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_ready[decoder] <= 1'b0;
        cycle <= 0;
      end else begin
        cycle <= cycle + 1;
        group_ready[decoder] <= (ready_pattern == 0) | ((cycle % 7) != decoder);
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        if (group_valid[decoder] && group_ready[decoder]) begin
          groups[decoder] <= groups[decoder] + 1;
          log_group(decoder);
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
        if (stat_group[decoder]) begin
          if (groups[decoder] > 0 || gap[decoder] > 0) begin
            gaps[decoder][(gap[decoder] < 7) ? gap[decoder] : 7] <= gaps[decoder][(gap[decoder] < 7) ? gap[decoder] : 7] + 1;
          end
          gap[decoder] <= 0;
        end else if (!front_idle[decoder]) begin
          gap[decoder] <= gap[decoder] + 1;
        end
      end
    end

  end

  // GROUP LOG
  // One line per group in the field order of the model's trace.
  function automatic string signed_list(input logic [35:0] values);
    string text;
    text = $sformatf("%0d,%0d,%0d", $signed(values[11:0]), $signed(values[23:12]), $signed(values[35:24]));
    return text;
  endfunction

  task automatic log_group(input int decoder);
    string mode;
    string detail;
    if (group_ich[decoder]) begin
      mode = "I";
      detail = $sformatf("ich=%0d,%0d,%0d", group_ich_index[decoder][4:0], group_ich_index[decoder][9:5],
                         group_ich_index[decoder][14:10]);
    end else begin
      mode = group_bp[decoder] ? $sformatf("B%0d", -(3 + int'(group_bp_vector[decoder]))) : "M";
      detail = {"q=", signed_list(group_residual[decoder][35:0]), "/", signed_list(group_residual[decoder][71:36]),
                "/", signed_list(group_residual[decoder][107:72])};
    end
    $fdisplay(log_file, "d=%0d s=%0d l=%0d j=%0d qp=%0d ql=%0d,%0d mode=%s mpp=%0d%0d%0d %s bits=%0d",
              decoder, group_slice[decoder], group_line[decoder], group_index[decoder], group_qp[decoder],
              group_qlevel[decoder][4:0], group_qlevel[decoder][9:5], mode,
              group_midpoint[decoder][0], group_midpoint[decoder][1], group_midpoint[decoder][2],
              detail, group_bits[decoder]);
  endtask

  // STIMULUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_word <= 0;
    end else if (din_valid && din_ready) begin
      next_word <= next_word + 1;
    end
  end

  assign din_valid = rst_n && (next_word < stream_words);
  assign din_data = (next_word < stream_words) ? stream[next_word] : '0;
  assign din_sop = next_word == 0;

  initial begin
    int cycles;
    int quiet;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "groups.log";
    end
    if (!$value$plusargs("ready=%d", ready_pattern)) begin
      ready_pattern = 0;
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
      gap[decoder] = 0;
      for (int length = 0; length < 8; length++) begin
        gaps[decoder][length] = 0;
      end
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    cycles = 0;
    quiet = 0;
    while (cycles < 400000 && quiet < 200) begin
      @(posedge clk);
      cycles++;
      if (next_word >= stream_words && front_idle[0] && front_idle[1] && demux_idle) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    $fclose(log_file);
    $display("FRONT cycles=%0d groups=%0d,%0d parse_stalls=%0d,%0d slice_start_cycles=%0d,%0d chunk_errors=%0d,%0d timeout=%0d",
             cycles, groups[0], groups[1], stalls[0], stalls[1], starts[0], starts[1],
             chunk_errors[0], chunk_errors[1], quiet < 200);
    for (int decoder = 0; decoder < 2; decoder++) begin
      $display("GAPS decoder %0d: 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7+:%0d", decoder, gaps[decoder][0],
               gaps[decoder][1], gaps[decoder][2], gaps[decoder][3], gaps[decoder][4], gaps[decoder][5],
               gaps[decoder][6], gaps[decoder][7]);
    end
    if (chunk_errors[0] != int'(settings[8]) || chunk_errors[1] != int'(settings[9])) begin
      $display("CHUNK_ERRORS mismatch: expected %0d,%0d", settings[8], settings[9]);
    end else begin
      $display("CHUNK_ERRORS match");
    end
    $finish;
  end

endmodule
