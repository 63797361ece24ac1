// Unit testbench of the pixel FIFO with resets of each side at several fill levels.
`timescale 1ps / 1ps

module pix_cdc_tb;

  // CLOCKS AND RESETS
  logic dsc_clk = 1'b0;
  logic pix_clk = 1'b0;
  always #625 dsc_clk = ~dsc_clk;
  always #842 pix_clk = ~pix_clk;

  localparam int PIX_PERIOD = 1684;
  localparam int DEPTH = 8;
  localparam int RESET_LENGTH = 8 * PIX_PERIOD;

  logic dsc_rst_n;
  logic pix_rst_n;
  logic dsc_rst_dsc_n;
  logic dsc_rst_pix_n;
  logic pix_rst_pix_n;
  logic pix_rst_dsc_n;

  dscd_reset_sync u_dsc_dsc (.clk(dsc_clk), .async_rst_n(dsc_rst_n), .test_mode(1'b0), .rst_n(dsc_rst_dsc_n));
  dscd_reset_sync u_dsc_pix (.clk(pix_clk), .async_rst_n(dsc_rst_n), .test_mode(1'b0), .rst_n(dsc_rst_pix_n));
  dscd_reset_sync u_pix_pix (.clk(pix_clk), .async_rst_n(pix_rst_n), .test_mode(1'b0), .rst_n(pix_rst_pix_n));
  dscd_reset_sync u_pix_dsc (.clk(dsc_clk), .async_rst_n(pix_rst_n), .test_mode(1'b0), .rst_n(pix_rst_dsc_n));

  // DUT
  logic         wr_valid;
  logic         wr_ready;
  logic [122:0] wr_word;
  logic         rd_valid;
  logic         rd_en;
  logic [119:0] rd_data;
  logic         rd_sol;
  logic         rd_eol;
  logic         rd_sof;

  dscd_pix_cdc u_dut (
    .wr_clk        (dsc_clk),
    .wr_rst_n      (dsc_rst_dsc_n),
    .wr_peer_rst_n (pix_rst_dsc_n),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_word[119:0]),
    .wr_sol        (wr_word[120]),
    .wr_eol        (wr_word[121]),
    .wr_sof        (wr_word[122]),
    .rd_clk        (pix_clk),
    .rd_rst_n      (pix_rst_pix_n),
    .rd_peer_rst_n (dsc_rst_pix_n),
    .rd_valid      (rd_valid),
    .rd_en         (rd_en),
    .rd_data       (rd_data),
    .rd_sol        (rd_sol),
    .rd_eol        (rd_eol),
    .rd_sof        (rd_sof)
  );

  int errors = 0;

  // WRITER
  // Frames of 3 lines of 5 words, every word numbered.
  localparam int LINES = 3;
  localparam int WORDS = 5;

  int write_percent = 100;
  int write_limit = -1;
  int sequence_number = 0;
  int word_index = 0;
  int line_index = 0;

  function automatic logic [122:0] make_word(input int number, input int line, input int word);
    make_word = '0;
    make_word[31:0] = number;
    make_word[47:32] = 16'(line);
    make_word[63:48] = 16'(word);
    make_word[119:64] = {56{1'b1}} ^ {24'd0, number};
    make_word[120] = word == 0;
    make_word[121] = word == WORDS - 1;
    make_word[122] = word == 0 && line == 0;
  endfunction

  task automatic restart_frame();
    word_index = 0;
    line_index = 0;
  endtask

  // EXPECTED WORDS
  // Words accepted in the few cycles before the clear reaches the write side may
  // still be read before the clear reaches the read side, so they are kept apart.
  logic [122:0] expected [$];
  logic [122:0] stale [$];
  logic         gate = 1'b0;
  int           uncertain_writes = 0;
  int           stale_reads = 0;
  int           accepted = 0;
  int           delivered = 0;

  always @(posedge dsc_clk) begin
    if (wr_valid && wr_ready) begin
      accepted++;
      if (uncertain_writes > 0) begin
        stale.push_back(wr_word);
      end else begin
        if (wr_word[122]) begin
          gate = 1'b1;
        end
        if (gate) begin
          expected.push_back(wr_word);
        end
      end
    end
    if (uncertain_writes > 0) begin
      uncertain_writes--;
    end
  end

  always @(negedge dsc_clk) begin
    if (wr_valid && wr_ready_taken) begin
      sequence_number++;
      word_index++;
      if (word_index == WORDS) begin
        word_index = 0;
        line_index = (line_index + 1) % LINES;
      end
      if (write_limit > 0) begin
        write_limit--;
      end
    end
    wr_valid = write_limit != 0 && $urandom_range(99) < write_percent;
    wr_word = make_word(sequence_number, line_index, word_index);
  end

  // Transfer seen at the last rising edge
  logic wr_ready_taken = 1'b0;

  always @(posedge dsc_clk) begin
    wr_ready_taken <= wr_ready;
  end

  // READER
  int read_percent = 100;

  initial begin
    rd_en = 1'b0;
  end

  always @(negedge pix_clk) begin
    rd_en = $urandom_range(99) < read_percent;
  end

  always @(posedge pix_clk) begin
    if (stale_reads > 0) begin
      stale_reads--;
      if (stale_reads == 0) begin
        stale.delete();
      end
    end
    if (rd_valid && rd_en) begin
      logic [122:0] got;
      got = {rd_sof, rd_eol, rd_sol, rd_data};
      if (stale.size() != 0 && got == stale[0]) begin
        void'(stale.pop_front());
      end else if (expected.size() == 0) begin
        $display("ERROR %0t: word %0d read with nothing written", $time, got[31:0]);
        errors++;
      end else if (got != expected[0]) begin
        $display("ERROR %0t: read word %0d, expected word %0d", $time, got[31:0], expected[0][31:0]);
        errors++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
        delivered++;
      end
    end
  end

  // RESET CHECKS
  int peer_low_edges = 0;

  always @(posedge dsc_clk) begin
    peer_low_edges = pix_rst_dsc_n ? 0 : peer_low_edges + 1;
    if (wr_ready && (!dsc_rst_dsc_n || peer_low_edges > 3)) begin
      $display("ERROR %0t: wr_ready high while the write side is in reset", $time);
      errors++;
    end
  end

  always @(posedge pix_clk) begin
    if (rd_valid && (!pix_rst_pix_n || !dsc_rst_pix_n)) begin
      $display("ERROR %0t: rd_valid high while the read side is in reset", $time);
      errors++;
    end
  end

  // SEQUENCES
  // A reset is asserted away from the clock edges, lasts the minimum length and
  // starts a new epoch for the expected words.
  task automatic pulse_reset(input bit dsc, input bit pix, input int length);
    #($urandom_range(1000) + 3);
    uncertain_writes = 4;
    stale_reads = 4;
    foreach (expected[index]) begin
      stale.push_back(expected[index]);
    end
    expected.delete();
    gate = 1'b0;
    if (dsc) dsc_rst_n = 1'b0;
    if (pix) pix_rst_n = 1'b0;
    #(length);
    dsc_rst_n = 1'b1;
    pix_rst_n = 1'b1;
  endtask

  task automatic drain(input string name);
    write_limit = 0;
    read_percent = 100;
    repeat (60) @(posedge pix_clk);
    if (expected.size() != 0) begin
      $display("ERROR %s: %0d words written and never read", name, expected.size());
      errors++;
      expected.delete();
    end
    if (rd_valid) begin
      $display("ERROR %s: rd_valid high after the drain", name);
      errors++;
    end
    $display("case %s: accepted %0d, delivered %0d, errors so far %0d", name, accepted, delivered, errors);
  endtask

  // Both sides start from empty pointers and the writer from a frame start.
  task automatic clean_start();
    write_limit = 0;
    repeat (4) @(posedge dsc_clk);
    pulse_reset(1'b1, 1'b1, RESET_LENGTH);
    repeat (20) @(posedge pix_clk);
    @(negedge dsc_clk);
    restart_frame();
  endtask

  task automatic fill(input int words);
    @(negedge dsc_clk);
    write_percent = 100;
    write_limit = words;
    repeat (words + 20) @(posedge dsc_clk);
    repeat (10) @(posedge pix_clk);
  endtask

  task automatic single_reset(input string name, input bit dsc, input int passed, input int held);
    clean_start();
    read_percent = 100;
    if (passed > 0) begin
      fill(passed);
    end
    read_percent = 0;
    @(negedge pix_clk);
    fill(held);
    if (held == DEPTH && wr_ready) begin
      $display("ERROR %s: wr_ready high with %0d words held", name, DEPTH);
      errors++;
    end
    pulse_reset(dsc, !dsc, RESET_LENGTH);
    write_limit = -1;
    write_percent = 70;
    read_percent = 80;
    repeat (300) @(posedge pix_clk);
    drain(name);
  endtask

  initial begin
    dsc_rst_n = 1'b0;
    pix_rst_n = 1'b0;
    wr_valid = 1'b0;
    wr_word = '0;
    #20000;
    dsc_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    repeat (10) @(posedge pix_clk);

    // STREAMING
    write_percent = 90;
    read_percent = 60;
    repeat (2000) @(posedge pix_clk);
    drain("streaming, slow reader");
    write_limit = -1;
    write_percent = 40;
    read_percent = 100;
    repeat (2000) @(posedge pix_clk);
    drain("streaming, slow writer");

    // FULL RATE
    // With the writer always ready the reader takes a word every pix_clk cycle.
    write_limit = -1;
    write_percent = 100;
    read_percent = 100;
    repeat (50) @(posedge pix_clk);
    begin
      int start;
      start = delivered;
      repeat (1000) @(posedge pix_clk);
      if (delivered - start < 999) begin
        $display("ERROR full rate: %0d words in 1000 pix_clk cycles", delivered - start);
        errors++;
      end
    end
    drain("full rate");

    // ONE SIDE RESET AT FILL LEVELS
    single_reset("dsc reset, empty", 1'b1, 0, 0);
    single_reset("pix reset, empty", 1'b0, 0, 0);
    single_reset("dsc reset, one word", 1'b1, 0, 1);
    single_reset("pix reset, one word", 1'b0, 0, 1);
    single_reset("dsc reset, full", 1'b1, 0, DEPTH);
    single_reset("pix reset, full", 1'b0, 0, DEPTH);
    single_reset("dsc reset, write 21 read 13", 1'b1, 13, 8);
    single_reset("pix reset, write 21 read 13", 1'b0, 13, 8);
    single_reset("dsc reset, write 23 read 18", 1'b1, 18, 5);
    single_reset("pix reset, write 23 read 18", 1'b0, 18, 5);

    // RESETS IN MID-TRAFFIC
    for (int trial = 0; trial < 40; trial++) begin
      int choice;
      write_limit = -1;
      write_percent = $urandom_range(30, 100);
      read_percent = $urandom_range(30, 100);
      repeat ($urandom_range(20, 200)) @(posedge dsc_clk);
      choice = $urandom_range(2);
      pulse_reset(choice != 1, choice != 0, RESET_LENGTH + $urandom_range(3 * PIX_PERIOD));
      repeat ($urandom_range(50, 200)) @(posedge pix_clk);
    end
    drain("resets in mid-traffic");

    if (delivered < 1000) begin
      $display("ERROR only %0d words delivered", delivered);
      errors++;
    end
    if (errors == 0) begin
      $display("pix_cdc_tb: 1 passed, 0 failed");
    end else begin
      $display("pix_cdc_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
