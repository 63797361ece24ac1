// Unit testbench of the pixel output stage: line timing, sync pulses, underflow and resets.
`timescale 1ps / 1ps

module pix_out_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #842 clk = ~clk;

  localparam int WORDS = 8;               // active words a line
  localparam int LINES = 6;               // active lines
  localparam int V_START = 3;
  localparam int TOTAL_LINES = 12;
  localparam int PERIOD = 40;             // cycles from strobe to strobe
  localparam int HSYNC_WIDTH = 5;
  localparam int VSYNC_LINES = 2;

  logic         rst_n;
  logic         peer_rst_n;
  logic [15:0]  line_delay;
  logic         cfg_valid;
  logic         pix_line_start;
  logic         pix_frame_start;
  logic         rd_valid;
  logic         rd_en;
  logic [119:0] rd_data;
  logic         rd_sol;
  logic         rd_eol;
  logic         rd_sof;
  logic [119:0] pix_data;
  logic         pix_de;
  logic         pix_hsync;
  logic         pix_vsync;
  logic         idle;
  logic         err_underflow;
  logic         frame_done;

  dscd_pix_out u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .peer_rst_n      (peer_rst_n),
    .line_delay      (line_delay),
    .hsync_width     (12'(HSYNC_WIDTH)),
    .v_start         (12'(V_START)),
    .vsync_lines     (12'(VSYNC_LINES)),
    .active_words    (12'(WORDS)),
    .active_lines    (16'(LINES)),
    .cfg_valid       (cfg_valid),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .rd_valid        (rd_valid),
    .rd_en           (rd_en),
    .rd_data         (rd_data),
    .rd_sol          (rd_sol),
    .rd_eol          (rd_eol),
    .rd_sof          (rd_sof),
    .pix_data        (pix_data),
    .pix_de          (pix_de),
    .pix_hsync       (pix_hsync),
    .pix_vsync       (pix_vsync),
    .idle            (idle),
    .err_underflow   (err_underflow),
    .frame_done      (frame_done)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [119:0] pixel_word(input int picture, input int line, input int word);
    pixel_word = {24'h5a5a5a, 32'(picture), 32'(line), 32'(word)};
  endfunction

  // FIFO MODEL
  // Words become visible at their release cycle, in order.
  typedef struct {
    logic [122:0] word;
    int           release_cycle;
  } entry_t;

  entry_t queue [$];
  logic   popped = 1'b0;

  always @(posedge clk) begin
    popped <= rd_en & rd_valid;
  end

  always @(negedge clk) begin
    if (popped) begin
      void'(queue.pop_front());
    end
    rd_valid = queue.size() != 0 && queue[0].release_cycle <= cycle;
    {rd_sof, rd_eol, rd_sol, rd_data} = queue.size() != 0 ? queue[0].word : '0;
  end

  // Lines released late, from word late_word on, at cycle late_cycle
  task automatic push_picture(input int picture, input int release_cycle, input int late_line,
                              input int late_word, input int late_cycle);
    for (int line = 0; line < LINES; line++) begin
      for (int word = 0; word < WORDS; word++) begin
        entry_t entry;
        entry.word = {line == 0 && word == 0, word == WORDS - 1, word == 0, pixel_word(picture, line, word)};
        entry.release_cycle = release_cycle;
        if (line > late_line || (line == late_line && word >= late_word)) begin
          entry.release_cycle = late_cycle;
        end
        queue.push_back(entry);
      end
    end
  endtask

  // EXPECTED OUTPUT
  // The schedule maps a cycle to what is sampled at its rising edge.
  int   de_picture [int];
  int   de_line [int];
  int   de_word [int];
  bit   hsync_expected [int];
  bit   vsync_level = 1'b0;
  int   vsync_change [int];
  int   shown [int];                       // words shown of line picture * 100 + line
  int   underflows = 0;
  int   underflows_expected = 0;
  int   frames_done = 0;
  int   words_checked = 0;

  always @(posedge clk) begin
    logic         de_expected;
    logic [119:0] data_expected;
    de_expected = de_picture.exists(cycle);
    data_expected = '0;
    if (de_expected) begin
      int key;
      key = de_picture[cycle] * 100 + de_line[cycle];
      if (!shown.exists(key) || de_word[cycle] < shown[key]) begin
        data_expected = pixel_word(de_picture[cycle], de_line[cycle], de_word[cycle]);
      end
      words_checked++;
    end
    if (vsync_change.exists(cycle)) begin
      vsync_level = vsync_change[cycle] != 0;
    end
    if (pix_de !== de_expected || pix_data !== data_expected) begin
      $display("ERROR cycle %0d: de %b data %h, expected de %b data %h", cycle, pix_de, pix_data,
               de_expected, data_expected);
      errors++;
    end
    if (pix_hsync !== hsync_expected.exists(cycle)) begin
      $display("ERROR cycle %0d: hsync %b", cycle, pix_hsync);
      errors++;
    end
    if (pix_vsync !== vsync_level) begin
      $display("ERROR cycle %0d: vsync %b", cycle, pix_vsync);
      errors++;
    end
    if (err_underflow) begin
      underflows++;
    end
    if (frame_done) begin
      frames_done++;
    end
  end

  // STROBES
  int  delay;
  bit  framed = 1'b0;
  bit  reset_now = 1'b0;

  int frames_expected = 0;

  // Called at a falling edge; the strobe is sampled at the next rising edge,
  // whose index is the current count. A reset may be asserted some cycles later.
  task automatic line_strobe(input int picture, input int line, input int reset_after = -1,
                             input bit own = 1'b1);
    int edge_cycle;
    edge_cycle = cycle;
    pix_line_start = 1'b1;
    pix_frame_start = line == 0;
    if (line == 0 && !reset_now) begin
      framed = 1'b1;
    end
    if (framed && !reset_now) begin
      for (int offset = 1; offset <= HSYNC_WIDTH; offset++) begin
        hsync_expected[edge_cycle + offset] = 1'b1;
      end
      vsync_change[edge_cycle + 1] = line < VSYNC_LINES;
      if (line >= V_START && line < V_START + LINES) begin
        for (int word = 0; word < WORDS; word++) begin
          de_picture[edge_cycle + delay + word] = picture;
          de_line[edge_cycle + delay + word] = line - V_START;
          de_word[edge_cycle + delay + word] = word;
        end
        if (line == V_START + LINES - 1) begin
          frames_expected++;
        end
      end
    end
    @(negedge clk);
    pix_line_start = 1'b0;
    pix_frame_start = 1'b0;
    for (int count = 1; count < PERIOD; count++) begin
      if (count == reset_after) begin
        start_reset(own);
      end
      @(negedge clk);
    end
  endtask

  // The outputs are sampled low from the second edge after the assertion, and
  // the FIFO is emptied with the reset.
  int keys [$];

  task automatic start_reset(input bit own);
    reset_now = 1'b1;
    framed = 1'b0;
    vsync_change[cycle + 1] = 0;
    keys.delete();
    foreach (de_picture[key]) begin
      if (key > cycle) begin
        keys.push_back(key);
      end
    end
    foreach (keys[index]) begin
      if (de_line[keys[index]] == LINES - 1 && de_word[keys[index]] == WORDS - 1) begin
        frames_expected--;
      end
      de_picture.delete(keys[index]);
    end
    keys.delete();
    foreach (hsync_expected[key]) begin
      if (key > cycle) begin
        keys.push_back(key);
      end
    end
    foreach (keys[index]) begin
      hsync_expected.delete(keys[index]);
    end
    if (own) begin
      rst_n = 1'b0;
    end else begin
      peer_rst_n = 1'b0;
    end
    queue.delete();
  endtask

  task automatic frame(input int picture);
    for (int line = 0; line < TOTAL_LINES; line++) begin
      line_strobe(picture, line);
    end
  endtask

  // Cycle at which line of the coming frame is sampled
  function automatic int strobe_cycle(input int line);
    strobe_cycle = cycle + line * PERIOD;
  endfunction

  task automatic expect_missing(input int picture, input int line, input int words);
    shown[picture * 100 + line] = words;
    underflows_expected++;
  endtask

  // RESETS
  task automatic reset_inside_frame(input int picture, input bit own);
    for (int line = 0; line < TOTAL_LINES; line++) begin
      if (line == V_START + 4) begin
        rst_n = 1'b1;
        peer_rst_n = 1'b1;
        reset_now = 1'b0;
      end
      line_strobe(picture, line, line == V_START + 2 ? delay + 3 : -1, own);
    end
  endtask

  task automatic run_delay(input int programmed, input int effective);
    int base;
    line_delay = 16'(programmed);
    delay = effective;
    base = 10 * (programmed + 1);

    // NORMAL FRAMES
    push_picture(base, cycle, LINES, 0, 0);
    frame(base);
    push_picture(base + 1, cycle, LINES, 0, 0);
    frame(base + 1);

    // WHOLE LINE LATE
    push_picture(base + 2, cycle, 2, 0, strobe_cycle(V_START + 2) + effective + 3);
    expect_missing(base + 2, 2, 0);
    frame(base + 2);

    // HALF A LINE LATE
    push_picture(base + 3, cycle, 4, 3, strobe_cycle(V_START + 4) + effective + 10);
    expect_missing(base + 3, 4, 3);
    frame(base + 3);

    // PICTURE LATE BY TWO LINES
    push_picture(base + 4, cycle, 0, 0, strobe_cycle(V_START + 2) + effective + 2);
    expect_missing(base + 4, 0, 0);
    expect_missing(base + 4, 1, 0);
    expect_missing(base + 4, 2, 0);
    frame(base + 4);

    // NEXT PICTURE WAITING BEHIND THE CURRENT ONE
    push_picture(base + 5, cycle, LINES, 0, 0);
    push_picture(base + 6, cycle, LINES, 0, 0);
    frame(base + 5);
    frame(base + 6);
  endtask

  initial begin
    rst_n = 1'b0;
    peer_rst_n = 1'b0;
    cfg_valid = 1'b0;
    pix_line_start = 1'b0;
    pix_frame_start = 1'b0;
    line_delay = 16'd3;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    peer_rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // NO SETTINGS
    reset_now = 1'b1;
    delay = 3;
    line_strobe(0, 0);
    line_strobe(0, 1);
    reset_now = 1'b0;
    cfg_valid = 1'b1;
    @(negedge clk);
    if (!idle) begin
      $display("ERROR idle low before the first frame");
      errors++;
    end

    // Strobes before the first frame start are ignored
    line_strobe(0, 5);

    run_delay(3, 3);
    run_delay(4, 4);
    run_delay(31, 31);
    run_delay(2, 3);

    // RESETS INSIDE A FRAME
    delay = 9;
    line_delay = 16'd9;
    push_picture(90, cycle, LINES, 0, 0);
    reset_inside_frame(90, 1'b1);
    push_picture(91, cycle, LINES, 0, 0);
    frame(91);
    push_picture(92, cycle, LINES, 0, 0);
    reset_inside_frame(92, 1'b0);
    push_picture(93, cycle, LINES, 0, 0);
    frame(93);

    repeat (10) @(negedge clk);
    if (underflows != underflows_expected) begin
      $display("ERROR %0d underflow pulses, expected %0d", underflows, underflows_expected);
      errors++;
    end
    if (frames_done != frames_expected) begin
      $display("ERROR %0d frame done pulses, expected %0d", frames_done, frames_expected);
      errors++;
    end
    if (words_checked < 1000) begin
      $display("ERROR only %0d words checked", words_checked);
      errors++;
    end
    $display("words checked %0d, underflows %0d, frames done %0d", words_checked, underflows, frames_done);
    if (errors == 0) begin
      $display("pix_out_tb: 1 passed, 0 failed");
    end else begin
      $display("pix_out_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
