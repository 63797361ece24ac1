// Unit test of the line-bank controller, the above-line staging and the reorder-bank writer.
module tb_rec_lines;
  import dscd_pkg::*;

  localparam int CONTEXT_BITS = $clog2(SLICE_CONTEXTS);
  localparam int LAG = 4;                       // take to post stage, as in the reconstruction pipeline

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = !clk;

  // SETTINGS OF THE RUN
  int slice_width;
  int contexts;
  int slice_height;
  int lines;
  int gap_percent;
  int release_delay;
  int seed;
  logic [6:0] line_words;

  // PIXEL OF CONTEXT c, LINE y, POSITION x
  function automatic logic [31:0] pixel(int c, int y, int x);
    logic [31:0] h;
    h = 32'(seed) ^ 32'(c * 7919) ^ 32'(y * 104729) ^ 32'(x * 2654435761);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    pixel = h;
  endfunction

  // DEVICES UNDER TEST
  logic                    clear;
  logic                    line_valid;
  logic [CONTEXT_BITS-1:0] line_context;
  logic                    line_first;
  logic                    take;
  logic                    take_line_start;
  logic                    take_line_end;
  logic                    take_first_line;
  logic [CONTEXT_BITS-1:0] take_context;
  logic                    start_ready;
  logic [191:0]            window;
  logic                    read_request;
  logic                    read_ahead;
  logic [CONTEXT_BITS-1:0] read_context;
  logic [6:0]              read_word;
  logic [8:0]              read_address;
  logic                    read_grant;
  logic [1:0]              lb_ce;
  logic [1:0]              lb_we;
  logic [15:0]             lb_addr;
  logic [511:0]            lb_wdata;
  logic [511:0]            lb_rdata;
  logic                    post_valid;
  logic                    post_line_start;
  logic                    post_line_end;
  logic [CONTEXT_BITS-1:0] post_context;
  logic [95:0]             post_pixels;
  logic                    bank_ready;
  logic [1:0]              rob_we;
  logic [7:0]              rob_addr;
  logic [127:0]            rob_wdata;
  logic                    rob_done;
  logic                    rob_release;
  logic [1:0]              rob_rd_en;
  logic [7:0]              rob_rd_addr;
  logic [127:0]            rob_rd_data [2];
  logic                    above_idle;
  logic                    linebank_idle;
  logic                    reorder_idle;

  dscd_rec_above u_above (
    .clk, .rst_n, .clear, .line_words,
    .line_valid, .line_context, .line_first,
    .take, .take_line_start, .take_line_end, .take_first_line, .take_context,
    .start_ready, .window,
    .read_request, .read_ahead, .read_context, .read_word, .read_address, .read_grant,
    .lb_rdata, .idle(above_idle)
  );

  dscd_rec_linebank u_linebank (
    .clk, .rst_n, .clear, .line_words,
    .line_accept(take && take_line_start), .line_accept_context(take_context),
    .post_valid, .post_line_start, .post_line_end, .post_context, .post_pixels,
    .read_request, .read_ahead, .read_context, .read_word, .read_address, .read_grant,
    .lb_ce, .lb_we, .lb_addr, .lb_wdata, .idle(linebank_idle)
  );

  dscd_rec_reorder u_reorder (
    .clk, .rst_n, .clear,
    .line_accept(take && take_line_start), .bank_ready,
    .post_valid, .post_line_end, .post_pixels,
    .rob_we, .rob_addr, .rob_wdata, .rob_done, .rob_release, .idle(reorder_idle)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    dscd_line_ram u_line (
      .clk, .ce(lb_ce[b]), .we(lb_we[b]), .addr(lb_addr[8 * b +: 8]),
      .wdata(lb_wdata[256 * b +: 256]), .rdata(lb_rdata[256 * b +: 256])
    );
    dscd_reorder_ram u_rob (
      .clk, .wr_en(rob_we[b]), .wr_addr(rob_addr), .wr_data(rob_wdata),
      .rd_en(rob_rd_en[b]), .rd_addr(rob_rd_addr), .rd_data(rob_rd_data[b])
    );
  end

  // FRONT END STAND-IN
  // Lines go context 0..contexts-1 for each line of the slice; the descriptor of the next line
  // is shown from the cycle after a line start is taken.
  int  line_index;                 // line being presented
  int  group_index;
  int  groups;
  int  taken_lines;
  logic ready;
  logic in_line;
  logic present;
  int  errors;
  int  windows_checked;
  int  words_checked;
  int  start_waits;

  function automatic int line_context_of(int n);
    line_context_of = n % contexts;
  endfunction

  function automatic int line_y_of(int n);
    line_y_of = n / contexts;
  endfunction

  assign groups = slice_width / 3;
  assign take = present && ready;
  assign take_line_start = group_index == 0;
  assign take_line_end = group_index == groups - 1;
  assign take_context = CONTEXT_BITS'(line_context_of(line_index));
  assign take_first_line = (line_y_of(line_index) % slice_height) == 0;

  assign line_valid = taken_lines < lines;
  assign line_context = CONTEXT_BITS'(line_context_of(taken_lines));
  assign line_first = (line_y_of(taken_lines) % slice_height) == 0;

  // the ready flop of the back end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      in_line <= 1'b0;
    end else begin
      logic in_line_next;
      in_line_next = take ? !take_line_end : in_line;
      in_line <= in_line_next;
      ready <= in_line_next || (start_ready && bank_ready && !(take && take_line_start));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_index <= 0;
      group_index <= 0;
      taken_lines <= 0;
      present <= 1'b0;
    end else begin
      if (take) begin
        if (take_line_start) begin
          taken_lines <= taken_lines + 1;
        end
        if (take_line_end) begin
          group_index <= 0;
          line_index <= line_index + 1;
        end else begin
          group_index <= group_index + 1;
        end
      end
      if (!present || take) begin
        present <= (line_index + ((take && take_line_end) ? 1 : 0)) < lines && ($urandom_range(99) >= gap_percent);
      end
    end
  end

  // WINDOW CHECK
  always_ff @(posedge clk) begin
    if (rst_n && present && !ready) begin
      start_waits <= start_waits + 1;
    end
    if (rst_n && take && !take_first_line) begin
      for (int j = 0; j < 6; j++) begin
        int x;
        logic [31:0] expected;
        x = 3 * group_index - 2 + j;
        if (x < 0) x = 0;
        if (x > slice_width - 1) x = slice_width - 1;
        expected = pixel(line_context_of(line_index), line_y_of(line_index) - 1, x);
        if (window[32 * j +: 32] !== expected) begin
          if (errors < 10) begin
            $display("window mismatch line %0d group %0d pixel %0d: %h expected %h",
                     line_index, group_index, j, window[32 * j +: 32], expected);
          end
          errors <= errors + 1;
        end
      end
      windows_checked <= windows_checked + 1;
    end
  end

  // POST STAGE STAND-IN
  logic                    lag_valid [LAG];
  logic                    lag_start [LAG];
  logic                    lag_end [LAG];
  logic [CONTEXT_BITS-1:0] lag_context [LAG];
  logic [95:0]             lag_pixels [LAG];

  always_ff @(posedge clk) begin
    lag_valid[0] <= rst_n && take;
    lag_start[0] <= take_line_start;
    lag_end[0] <= take_line_end;
    lag_context[0] <= take_context;
    for (int p = 0; p < 3; p++) begin
      lag_pixels[0][32 * p +: 32] <= pixel(line_context_of(line_index), line_y_of(line_index), 3 * group_index + p);
    end
    for (int i = 1; i < LAG; i++) begin
      lag_valid[i] <= rst_n && lag_valid[i - 1];
      lag_start[i] <= lag_start[i - 1];
      lag_end[i] <= lag_end[i - 1];
      lag_context[i] <= lag_context[i - 1];
      lag_pixels[i] <= lag_pixels[i - 1];
    end
  end

  assign post_valid = lag_valid[LAG - 1];
  assign post_line_start = lag_start[LAG - 1];
  assign post_line_end = lag_end[LAG - 1];
  assign post_context = lag_context[LAG - 1];
  assign post_pixels = lag_pixels[LAG - 1];

  // REFORMATTER STAND-IN
  // Reads a finished bank back word by word, compares it and releases it after a delay.
  int read_line;
  int read_bank;
  int read_position;
  int read_wait;
  int pending;
  logic reading;
  logic read_check;
  int check_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_line <= 0;
      read_bank <= 0;
      pending <= 0;
      reading <= 1'b0;
      read_check <= 1'b0;
      rob_release <= 1'b0;
      read_wait <= 0;
    end else begin
      rob_release <= 1'b0;
      read_check <= 1'b0;
      pending <= pending + (rob_done ? 1 : 0) - ((!reading && pending > 0 && read_wait == 0) ? 1 : 0);
      if (!reading && pending > 0 && read_wait == 0) begin
        reading <= 1'b1;
        read_position <= 0;
      end
      if (read_wait > 0) begin
        read_wait <= read_wait - 1;
      end
      if (reading) begin
        read_check <= 1'b1;
        check_position <= read_position;
        if (read_position == slice_width / 4 - 1) begin
          reading <= 1'b0;
          rob_release <= 1'b1;
          read_bank <= 1 - read_bank;
          read_line <= read_line + 1;
          read_wait <= release_delay;
        end else begin
          read_position <= read_position + 1;
        end
      end
    end
  end

  assign rob_rd_en = reading ? (read_bank == 0 ? 2'b01 : 2'b10) : 2'b00;
  assign rob_rd_addr = 8'(read_position);

  // reorder data is compared one cycle after its read, against the line being read
  int compare_line;
  int compare_bank;
  always_ff @(posedge clk) begin
    compare_line <= read_line;
    compare_bank <= read_bank;
    if (rst_n && read_check) begin
      for (int p = 0; p < 4; p++) begin
        logic [31:0] expected;
        expected = pixel(line_context_of(compare_line), line_y_of(compare_line), 4 * check_position + p);
        if (rob_rd_data[compare_bank][32 * p +: 32] !== expected) begin
          if (errors < 10) begin
            $display("reorder mismatch line %0d word %0d pixel %0d: %h expected %h",
                     compare_line, check_position, p, rob_rd_data[compare_bank][32 * p +: 32], expected);
          end
          errors <= errors + 1;
        end
      end
      words_checked <= words_checked + 1;
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("width=%d", slice_width)) slice_width = 48;
    if (!$value$plusargs("contexts=%d", contexts)) contexts = 2;
    if (!$value$plusargs("height=%d", slice_height)) slice_height = 3;
    if (!$value$plusargs("lines=%d", lines)) lines = 12;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 10;
    if (!$value$plusargs("release=%d", release_delay)) release_delay = 5;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    line_words = 7'((slice_width + 7) / 8);
    if (contexts < 1 || contexts > SLICE_CONTEXTS) begin
      $display("FAIL: %0d contexts, a decoder holds %0d", contexts, SLICE_CONTEXTS);
      $finish;
    end
    if (contexts * int'(line_words) > LINE_STORE_PIXELS / 8) begin
      $display("FAIL: %0d contexts of %0d pixels do not fit the line store", contexts, slice_width);
      $finish;
    end
    clear = 1'b0;
    errors = 0;
    windows_checked = 0;
    words_checked = 0;
    start_waits = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    fork
      begin
        wait (read_line == lines);
        repeat (5) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("time-out at line %0d, read %0d", line_index, read_line);
        errors = errors + 1;
      end
    join_any
    if (words_checked != lines * slice_width / 4) begin
      $display("reorder words checked %0d, expected %0d", words_checked, lines * slice_width / 4);
      errors = errors + 1;
    end
    if (!above_idle || !linebank_idle || !reorder_idle) begin
      $display("not idle at the end");
      errors = errors + 1;
    end
    $display("width %0d contexts %0d height %0d lines %0d: %0d windows, %0d reorder words, %0d start waits, %0d errors",
             slice_width, contexts, slice_height, lines, windows_checked, words_checked, start_waits, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
