// Unit testbench of the chunk demultiplexer against a byte-level model of the rate buffers.
`timescale 1ns / 1ps

module demux_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #0.625 clk = ~clk;

  logic         rst_n;
  logic [767:0] pps;
  logic         cfg_valid;
  logic         hold_sop = 1'b0;
  logic [127:0] din_data;
  logic         din_valid;
  logic         din_sop;
  logic         din_ready;
  logic [2:0]   rb_we    [2];
  logic [17:0]  rb_waddr [2];
  logic [191:0] rb_wdata [2];
  logic [15:0]  wr_count [2];
  logic [15:0]  rd_count [2];
  logic         idle;
  logic         err_sop;
  logic         err_slices;

  dscd_demux u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pps          (pps),
    .cfg_valid    (cfg_valid),
    .hold_sop     (hold_sop),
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
    .rb0_wr_count (wr_count[0]),
    .rb0_rd_count (rd_count[0]),
    .rb1_wr_count (wr_count[1]),
    .rb1_rd_count (rd_count[1]),
    .idle         (idle),
    .err_sop      (err_sop),
    .err_slices   (err_slices)
  );

  // RATE BUFFER MACROS
  logic [2:0]  rb_re    [2];
  logic [5:0]  rb_raddr [2];
  logic [63:0] rb_rdata [2][3];

  for (genvar decoder = 0; decoder < 2; decoder++) begin : g_decoder
    for (genvar macro = 0; macro < 3; macro++) begin : g_macro
      dscd_fifo_ram u_ram (
        .wclk  (clk),
        .we    (rb_we[decoder][macro]),
        .waddr (rb_waddr[decoder][6 * macro +: 6]),
        .wdata (rb_wdata[decoder][64 * macro +: 64]),
        .rclk  (clk),
        .re    (rb_re[decoder][macro]),
        .raddr (rb_raddr[decoder]),
        .rdata (rb_rdata[decoder][macro])
      );
    end
  end

  // EXPECTED UNITS
  logic [63:0] expected [2][$];
  int          errors = 0;
  int          sop_errors = 0;
  int          slices_errors = 0;
  int          stall_cycles = 0;
  int          checked [2] = '{0, 0};

  // Two decoders of six contexts take at most twelve slices a line.
  localparam int SLICE_LIMIT = 12;

  always @(posedge clk) begin
    if (rst_n && err_sop) begin
      sop_errors++;
    end
    if (rst_n && err_slices) begin
      slices_errors++;
    end
    if (rst_n && !idle && din_valid && !din_ready) begin
      stall_cycles++;
    end
  end

  // Every half that holds a byte of one of its chunks goes to a decoder once.
  task automatic add_picture(input int pic_width, input int slice_width, input int pic_height,
                             input int chunk_size, ref byte picture[$]);
    int slices;
    int total;
    int halves;
    slices = pic_width / slice_width;
    total = slices * pic_height * chunk_size;
    halves = (total + 15) / 16 * 2;
    if (slices > SLICE_LIMIT) begin
      return;
    end
    for (int half = 0; half < halves; half++) begin
      logic [1:0]  owners;
      logic [63:0] value;
      owners = 2'b00;
      value = '0;
      for (int index = 0; index < 8; index++) begin
        int position;
        position = 8 * half + index;
        if (position < total) begin
          owners[(position / chunk_size) % slices % 2] = 1'b1;
          value[8 * index +: 8] = picture[position];
        end
      end
      for (int decoder = 0; decoder < 2; decoder++) begin
        if (owners[decoder]) begin
          expected[decoder].push_back(value);
        end
      end
    end
  endtask

  // CONSUMER
  // Each decoder reads its units in order at a random pace and releases them.
  int   read_percent = 100;
  int   next_unit [2] = '{0, 0};
  logic pending   [2] = '{1'b0, 1'b0};
  int   pending_macro [2];
  logic [63:0] received [2][$];           // every unit read since reset, in order

  initial begin
    rb_re[0] = '0;
    rb_re[1] = '0;
    rb_raddr[0] = '0;
    rb_raddr[1] = '0;
    rd_count[0] = '0;
    rd_count[1] = '0;
  end

  always @(negedge clk) begin
    for (int decoder = 0; decoder < 2; decoder++) begin
      if (!rst_n) begin
        pending[decoder] = 1'b0;
        next_unit[decoder] = 0;
        rd_count[decoder] = '0;
        rb_re[decoder] = '0;
      end else begin
        if (pending[decoder]) begin
          logic [63:0] got;
          got = rb_rdata[decoder][pending_macro[decoder]];
          received[decoder].push_back(got);
          if (expected[decoder].size() == 0) begin
            $display("ERROR decoder %0d unit %0d written beyond the expected stream", decoder, rd_count[decoder]);
            errors++;
          end else begin
            logic [63:0] want;
            want = expected[decoder].pop_front();
            if (got !== want) begin
              $display("ERROR decoder %0d unit %0d got %h expected %h", decoder, rd_count[decoder], got, want);
              errors++;
            end
          end
          checked[decoder]++;
          rd_count[decoder] = rd_count[decoder] + 16'd1;
          pending[decoder] = 1'b0;
        end
        rb_re[decoder] = '0;
        if (16'(wr_count[decoder] - 16'(next_unit[decoder])) != 16'd0 && $urandom_range(99) < read_percent) begin
          pending_macro[decoder] = next_unit[decoder] % 3;
          rb_re[decoder][pending_macro[decoder]] = 1'b1;
          rb_raddr[decoder] = 6'((next_unit[decoder] / 3) % 64);
          next_unit[decoder]++;
          pending[decoder] = 1'b1;
        end
      end
    end
  end

  // Never more units in a buffer than it holds
  always @(negedge clk) begin
    for (int decoder = 0; decoder < 2; decoder++) begin
      if (rst_n && 16'(wr_count[decoder] - rd_count[decoder]) > 16'd192) begin
        $display("ERROR decoder %0d holds %0d units", decoder, 16'(wr_count[decoder] - rd_count[decoder]));
        errors++;
      end
    end
  end

  // A start word taken while the hold is high waits until the hold falls
  int   hold_cycles = 0;
  logic armed = 1'b0;
  logic last_word = 1'b0;
  int   after_last = 0;
  int   holds_seen = 0;
  int   words_held = 0;

  // The write port is registered, so a write seen now was decided one edge earlier
  logic armed_before = 1'b0;
  logic hold_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && armed_before && hold_before && (rb_we[0] != 3'd0 || rb_we[1] != 3'd0)) begin
      $display("ERROR %0t: a picture started while its start word was held", $time);
      errors++;
    end
    if (rst_n && hold_cycles >= 2 && idle && din_ready) begin
      $display("ERROR %0t: din_ready high between pictures while held", $time);
      errors++;
    end
    if (hold_cycles >= 2 && idle) begin
      holds_seen++;
    end
    if (rst_n && after_last > 1 && hold_sop && din_valid && din_ready) begin
      $display("ERROR %0t: two words were taken after the last word of a picture while held", $time);
      errors++;
    end
    if (!hold_sop) begin
      after_last = 0;
    end else if (din_valid && din_ready && last_word) begin
      after_last = 1;
    end else if (after_last > 0) begin
      after_last++;
    end
    armed_before = armed;
    hold_before = hold_sop;
    if (!hold_sop) begin
      armed = 1'b0;
    end else if (din_valid && din_ready && din_sop) begin
      armed = 1'b1;
      words_held++;
    end
    hold_cycles = hold_sop ? hold_cycles + 1 : 0;
  end

  // STIMULUS
  int gap_percent = 0;

  // The settings change like a commit: the hold is high up to the change.
  task automatic set_pps(input int pic_width, input int slice_width, input int pic_height, input int chunk_size);
    hold_sop = 1'b1;
    @(negedge clk);
    hold_sop = 1'b0;
    pps = '0;
    pps[8 * 6 +: 8] = 8'(pic_height >> 8);
    pps[8 * 7 +: 8] = 8'(pic_height);
    pps[8 * 8 +: 8] = 8'(pic_width >> 8);
    pps[8 * 9 +: 8] = 8'(pic_width);
    pps[8 * 12 +: 8] = 8'(slice_width >> 8);
    pps[8 * 13 +: 8] = 8'(slice_width);
    pps[8 * 14 +: 8] = 8'(chunk_size >> 8);
    pps[8 * 15 +: 8] = 8'(chunk_size);
  endtask

  // Called at a falling edge; returns at a falling edge after the transfer.
  task automatic send_word(input logic [127:0] data, input logic sop);
    while ($urandom_range(99) < gap_percent) begin
      @(negedge clk);
    end
    din_data = data;
    din_sop = sop;
    din_valid = 1'b1;
    while (!din_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    din_valid = 1'b0;
    din_sop = 1'b0;
  endtask

  task automatic make_picture(input int total, ref byte picture[$]);
    picture.delete();
    for (int index = 0; index < total; index++) begin
      picture.push_back(byte'($urandom_range(255)));
    end
  endtask

  task automatic send_picture(input int pic_width, input int slice_width, input int pic_height,
                              input int chunk_size, input int sop_at, input int word_limit = -1);
    byte picture[$];
    int  total;
    int  words;
    total = pic_width / slice_width * pic_height * chunk_size;
    words = (total + 15) / 16;
    make_picture(total, picture);
    add_picture(pic_width, slice_width, pic_height, chunk_size, picture);
    if (word_limit >= 0) begin
      words = word_limit;
    end
    for (int word = 0; word < words; word++) begin
      logic [127:0] data;
      data = '0;
      for (int index = 0; index < 16; index++) begin
        if (16 * word + index < total) begin
          data[8 * index +: 8] = picture[16 * word + index];
        end
      end
      last_word = word == words - 1;
      send_word(data, word == 0 || word == sop_at);
      last_word = 1'b0;
      if (word == 0 && idle && !hold_sop) begin
        $display("ERROR idle high inside a picture");
        errors++;
      end
    end
  endtask

  // A picture that the unit drops for its settings, of the length the specification gives:
  // slices rounded up (one for a slice_width of 0), at least 16 bytes a line and one line.
  task automatic send_dropped(input int pic_width, input int slice_width, input int pic_height,
                              input int chunk_size);
    int slices;
    int line;
    int words;
    slices = slice_width == 0 ? 1 : (pic_width + slice_width - 1) / slice_width;
    line = slices * chunk_size;
    line = line < 16 ? 16 : line > 65535 ? 65535 : line;
    words = (line * (pic_height == 0 ? 1 : pic_height) + 15) / 16;
    for (int word = 0; word < words; word++) begin
      logic [127:0] data;
      data = {$urandom, $urandom, $urandom, $urandom};
      send_word(data, word == 0);
    end
  endtask

  task automatic drain(input string name);
    int timeout;
    timeout = 0;
    while ((expected[0].size() != 0 || expected[1].size() != 0 || pending[0] || pending[1]) && timeout < 100000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (4) @(negedge clk);
    if (expected[0].size() != 0 || expected[1].size() != 0) begin
      $display("ERROR %s: %0d and %0d units never arrived", name, expected[0].size(), expected[1].size());
      errors++;
      expected[0].delete();
      expected[1].delete();
    end
    if (!idle) begin
      $display("ERROR %s: idle low after the picture", name);
      errors++;
    end
    $display("case %s: units checked %0d and %0d, errors so far %0d", name, checked[0], checked[1], errors);
  endtask

  task automatic run_case(input string name, input int pic_width, input int slice_width,
                          input int pic_height, input int chunk_size, input int pictures);
    set_pps(pic_width, slice_width, pic_height, chunk_size);
    @(negedge clk);
    for (int picture = 0; picture < pictures; picture++) begin
      send_picture(pic_width, slice_width, pic_height, chunk_size, -1);
    end
    drain(name);
  endtask

  // GENERATED CASE
  // The stream of a case goes through the unit, and every mux word that the
  // model's decoder took must start at the unit and lane that the model gives.
  task automatic run_generated(input string case_dir);
    logic [31:0]  pps_words [24];
    logic [31:0]  settings [16];
    logic [127:0] stream [0:16383];
    byte          picture[$];
    int           words;
    int           file;
    int           line_number;
    int           checked_words;
    string        text;
    $readmemh({case_dir, "/pps.hex"}, pps_words);
    $readmemh({case_dir, "/settings.hex"}, settings);
    $readmemh({case_dir, "/stream.hex"}, stream);
    for (int index = 0; index < 24; index++) begin
      pps[32 * index +: 32] = pps_words[index];
    end
    words = settings[4];
    for (int word = 0; word < words; word++) begin
      for (int index = 0; index < 16; index++) begin
        picture.push_back(byte'(stream[word][8 * index +: 8]));
      end
    end
    received[0].delete();
    received[1].delete();
    add_picture({pps[8 * 8 +: 8], pps[8 * 9 +: 8]}, {pps[8 * 12 +: 8], pps[8 * 13 +: 8]},
                {pps[8 * 6 +: 8], pps[8 * 7 +: 8]}, {pps[8 * 14 +: 8], pps[8 * 15 +: 8]}, picture);
    @(negedge clk);
    for (int word = 0; word < words; word++) begin
      send_word(stream[word], word == 0);
    end
    drain(case_dir);
    file = $fopen({case_dir, "/words.txt"}, "r");
    if (file == 0) begin
      $display("ERROR %s: words.txt missing", case_dir);
      errors++;
      return;
    end
    checked_words = 0;
    line_number = 0;
    while ($fgets(text, file) != 0) begin
      int y;
      int s;
      int substream;
      int m;
      int position;
      int unit;
      int lane;
      line_number++;
      // A word past the end of its chunk has no unit, since the decoder reads zeros there.
      if ($sscanf(text, "y=%d s=%d sub=%d m=%d byte=%d unit=%d lane=%d", y, s, substream, m, position, unit,
                  lane) == 7 && unit >= 0) begin
        if (unit >= received[s % 2].size()
            || received[s % 2][unit][8 * lane +: 8] !== picture[position]) begin
          $display("ERROR %s line %0d: byte %0d not at unit %0d lane %0d of decoder %0d", case_dir,
                   line_number, position, unit, lane, s % 2);
          errors++;
        end
        checked_words++;
      end
    end
    $fclose(file);
    if (checked_words == 0) begin
      $display("ERROR %s: no mux word checked", case_dir);
      errors++;
    end
    $display("case %s: %0d mux words at their unit and lane", case_dir, checked_words);
  endtask

  task automatic reset_for(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  string case_dir;

  initial begin
    int sop_count;
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    din_valid = 1'b0;
    din_sop = 1'b0;
    din_data = '0;
    set_pps(1440, 480, 6, 540);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // CONFIGURATION GATES THE INPUT
    // The settings check after the reset ends takes 98 cycles and holds the input 3 more.
    repeat (104) @(negedge clk);
    if (din_ready) begin
      $display("ERROR din_ready high without settings");
      errors++;
    end
    cfg_valid = 1'b1;
    repeat (3) @(negedge clk);
    if (!din_ready || !idle) begin
      $display("ERROR din_ready or idle low with settings");
      errors++;
    end

    if ($value$plusargs("case=%s", case_dir)) begin
      run_generated(case_dir);
      if (errors == 0) begin
        $display("demux_tb: 1 passed, 0 failed");
      end else begin
        $display("demux_tb: 0 passed, 1 failed (%0d errors)", errors);
      end
      $finish;
    end

    // SETTINGS CHECK
    // New settings hold the input between pictures while the unit checks them.
    begin
      int low_cycles;
      set_pps(1536, 768, 3, 1536);
      low_cycles = 0;
      while (!din_ready && low_cycles < 100) begin
        @(negedge clk);
        low_cycles++;
      end
      if (low_cycles < 98 || low_cycles > 104) begin
        $display("ERROR din_ready low for %0d cycles after a settings change, expected 98 to 104", low_cycles);
        errors++;
      end
    end

    // NORMAL STREAMS
    run_case("three slices, 540-byte chunks", 1440, 480, 6, 540, 2);
    run_case("twelve slices, 600-byte chunks", 7632, 636, 2, 600, 1);
    run_case("one slice, 16-byte chunks", 12, 12, 5, 16, 2);
    run_case("five slices, 17-byte chunks", 120, 24, 4, 17, 2);
    run_case("two slices, 1536-byte chunks", 1536, 768, 3, 1536, 1);

    // FLOW CONTROL
    read_percent = 10;
    gap_percent = 30;
    run_case("slow reader, three slices", 1440, 480, 4, 540, 2);
    run_case("slow reader, two slices", 1536, 768, 2, 1536, 1);
    read_percent = 100;
    gap_percent = 0;

    // MORE SLICES THAN CONTEXTS
    // Such a picture is taken at the full input rate and dropped with one error, and
    // the next picture is written as usual.
    begin
      int written [2];
      int errors_before;
      foreach (written[decoder]) begin
        written[decoder] = int'(wr_count[decoder]);
      end
      errors_before = slices_errors;
      stall_cycles = 0;
      run_case("sixteen slices, dropped", 7680, 480, 2, 600, 1);
      run_case("thirteen slices, dropped", 6240, 480, 2, 600, 1);
      if (slices_errors - errors_before != 2 || stall_cycles != 0) begin
        $display("ERROR dropped pictures: %0d slice errors, expected 2, and %0d stall cycles", slices_errors - errors_before,
                 stall_cycles);
        errors++;
      end
      foreach (written[decoder]) begin
        if (int'(wr_count[decoder]) != written[decoder]) begin
          $display("ERROR dropped pictures: decoder %0d got %0d units", decoder, int'(wr_count[decoder]) - written[decoder]);
          errors++;
        end
      end
      run_case("twelve slices after the dropped ones", 7632, 636, 2, 600, 1);
      if (slices_errors - errors_before != 2) begin
        $display("ERROR twelve slices: %0d slice errors in all, expected 2", slices_errors - errors_before);
        errors++;
      end
    end

    // SETTINGS THAT THE CUT LOGIC CANNOT COUNT
    // Each picture is taken at the full input rate and dropped with one error, it ends at
    // the word the specification gives (a longer count would take the next start word as
    // data, a shorter one would drop words before it), and the next picture is written as
    // usual with no reset.
    begin
      int written [2];
      int errors_before;
      int sops_before;
      int settings [7][4] = '{'{1540, 480, 4, 540}, '{96, 192, 3, 96}, '{768, 0, 2, 192},
                              '{768, 192, 4, 8}, '{768, 192, 0, 192}, '{0, 192, 2, 192},
                              '{968, 484, 2, 484}};
      foreach (written[decoder]) begin
        written[decoder] = int'(wr_count[decoder]);
      end
      errors_before = slices_errors;
      sops_before = sop_errors;
      stall_cycles = 0;
      foreach (settings[index]) begin
        set_pps(settings[index][0], settings[index][1], settings[index][2], settings[index][3]);
        @(negedge clk);
        send_dropped(settings[index][0], settings[index][1], settings[index][2], settings[index][3]);
        send_dropped(settings[index][0], settings[index][1], settings[index][2], settings[index][3]);
        drain($sformatf("dropped settings %0d", index));
      end
      if (slices_errors - errors_before != 14 || sop_errors != sops_before || stall_cycles != 0) begin
        $display("ERROR dropped settings: %0d drop errors, expected 14, %0d start word errors and %0d stall cycles",
                 slices_errors - errors_before, sop_errors - sops_before, stall_cycles);
        errors++;
      end
      foreach (written[decoder]) begin
        if (int'(wr_count[decoder]) != written[decoder]) begin
          $display("ERROR dropped settings: decoder %0d got %0d units", decoder, int'(wr_count[decoder]) - written[decoder]);
          errors++;
        end
      end
      run_case("three slices after the dropped settings", 1440, 480, 6, 540, 2);
    end

    // WORDS BEFORE THE FIRST SOP
    sop_count = sop_errors;
    set_pps(96, 48, 2, 37);
    send_word({4{32'hdeadbeef}}, 1'b0);
    send_word({4{32'hfeedface}}, 1'b0);
    send_picture(96, 48, 2, 37, -1);
    drain("words before sop");
    if (sop_errors - sop_count != 2) begin
      $display("ERROR words before sop: %0d sop errors, expected 2", sop_errors - sop_count);
      errors++;
    end

    // SOP INSIDE A PICTURE
    sop_count = sop_errors;
    set_pps(96, 48, 4, 37);
    send_picture(96, 48, 4, 37, 3);
    drain("sop inside a picture");
    if (sop_errors - sop_count != 1) begin
      $display("ERROR sop inside a picture: %0d sop errors, expected 1", sop_errors - sop_count);
      errors++;
    end

    // HOLD OF THE START WORD
    // The hold rises and falls at random, also right at picture ends.
    set_pps(96, 48, 2, 37);
    fork
      begin
        for (int picture = 0; picture < 24; picture++) begin
          send_picture(96, 48, 2, 37, -1);
        end
      end
      begin
        repeat (60) begin
          repeat ($urandom_range(1, 40)) @(negedge clk);
          hold_sop = 1'b1;
          repeat ($urandom_range(1, 30)) @(negedge clk);
          hold_sop = 1'b0;
        end
      end
    join
    hold_sop = 1'b0;
    drain("hold of the start word");
    if (holds_seen == 0 || words_held == 0) begin
      $display("ERROR hold of the start word: %0d boundaries and %0d start words met the hold", holds_seen,
               words_held);
      errors++;
    end

    // RESET IN MID-PICTURE
    // The reset clears the buffers too, so the words of the cut picture are forgotten
    // and the next picture must arrive whole.
    set_pps(1440, 480, 4, 540);
    send_picture(1440, 480, 4, 540, -1, 40);
    din_valid = 1'b1;
    din_sop = 1'b1;
    din_data = '1;
    reset_for(3);
    expected[0].delete();
    expected[1].delete();
    if (din_ready) begin
      $display("ERROR din_ready high in the first cycle after reset");
      errors++;
    end
    @(negedge clk);
    din_valid = 1'b0;
    din_sop = 1'b0;
    if (!idle) begin
      $display("ERROR idle low after reset");
      errors++;
    end
    send_picture(1440, 480, 4, 540, -1);
    drain("picture after a reset");

    if (errors == 0) begin
      $display("demux_tb: 1 passed, 0 failed");
    end else begin
      $display("demux_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
