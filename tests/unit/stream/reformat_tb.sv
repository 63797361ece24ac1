// Unit testbench of the reformatter against the decoded pixels and expected words of a case.
`timescale 1ps / 1ps

module reformat_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #625 clk = ~clk;

  logic         rst_n;
  logic [767:0] pps;
  logic [2:0]   out_format;
  logic         cfg_valid;
  logic [3:0]   rob_re;
  logic [7:0]   rob_raddr;
  logic [511:0] rob_rdata;
  logic [1:0]   rob_done;
  logic [1:0]   rob_release;
  logic         wr_valid;
  logic         wr_ready;
  logic [119:0] wr_data;
  logic         wr_sol;
  logic         wr_eol;
  logic         wr_sof;
  logic         idle;
  logic         pic_done;

  dscd_reformat u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pps         (pps),
    .out_format  (out_format),
    .cfg_valid   (cfg_valid),
    .rob_re      (rob_re),
    .rob_raddr   (rob_raddr),
    .rob_rdata   (rob_rdata),
    .rob_done    (rob_done),
    .rob_release (rob_release),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .wr_sol      (wr_sol),
    .wr_eol      (wr_eol),
    .wr_sof      (wr_sof),
    .idle        (idle),
    .pic_done    (pic_done)
  );

  // REORDER BANKS
  logic [1:0]   bank_we    [2];
  logic [7:0]   bank_addr  [2];
  logic [127:0] bank_wdata [2];

  for (genvar decoder = 0; decoder < 2; decoder++) begin : g_decoder
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      dscd_reorder_ram u_ram (
        .clk     (clk),
        .wr_en   (bank_we[decoder][bank]),
        .wr_addr (bank_addr[decoder]),
        .wr_data (bank_wdata[decoder]),
        .rd_en   (rob_re[2 * decoder + bank]),
        .rd_addr (rob_raddr),
        .rd_data (rob_rdata[128 * (2 * decoder + bank) +: 128])
      );
    end
  end

  // CASE DATA
  logic [31:0]  pps_words [24];
  logic [31:0]  settings [16];
  logic [127:0] reorder [0:16383];
  logic [119:0] expected [0:16383];
  string        case_dir;
  int           pic_width;
  int           pic_height;
  int           slice_width;
  int           slices;
  int           slice_words;
  int           line_words;
  int           errors = 0;

  // DECODERS
  // Each decoder writes its slice lines in raster order into alternating banks
  // at a random pace and holds at most two banks until they are released.
  int write_percent = 100;
  int pictures = 2;
  int held [2];
  bit abort = 1'b0;                       // a reset ends the decoders' work

  initial begin
    for (int decoder = 0; decoder < 2; decoder++) begin
      bank_we[decoder] = '0;
      bank_addr[decoder] = '0;
      bank_wdata[decoder] = '0;
    end
    rob_done = '0;
  end

  always @(posedge clk) begin
    for (int decoder = 0; decoder < 2; decoder++) begin
      if (rob_release[decoder]) begin
        held[decoder]--;
        if (held[decoder] < 0) begin
          $display("ERROR decoder %0d released more banks than it filled", decoder);
          errors++;
        end
      end
    end
  end

  task automatic run_decoder(input int decoder);
    int bank;
    bank = 0;
    for (int picture = 0; picture < pictures; picture++) begin
      for (int line = 0; line < pic_height; line++) begin
        for (int slice = decoder; slice < slices; slice += 2) begin
          while (held[decoder] == 2 && !abort) begin
            @(negedge clk);
          end
          if (abort) begin
            return;
          end
          held[decoder]++;
          for (int word = 0; word < slice_words; word++) begin
            while ($urandom_range(99) >= write_percent) begin
              @(negedge clk);
            end
            if (abort) begin
              bank_we[decoder] = '0;
              return;
            end
            bank_we[decoder][bank] = 1'b1;
            bank_addr[decoder] = 8'(word);
            bank_wdata[decoder] = reorder[(line * slices + slice) * slice_words + word];
            @(negedge clk);
            bank_we[decoder] = '0;
          end
          rob_done[decoder] = 1'b1;
          @(negedge clk);
          rob_done[decoder] = 1'b0;
          bank = 1 - bank;
        end
      end
    end
  endtask

  // OUTPUT CHECK
  int ready_percent = 100;
  int checked = 0;
  int done_pulses = 0;

  always @(negedge clk) begin
    wr_ready = $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    if (pic_done) begin
      done_pulses++;
    end
    if (wr_valid && wr_ready) begin
      int index;
      int column;
      index = checked % (line_words * pic_height);
      column = index % line_words;
      if (wr_data !== expected[index] || wr_sol !== (column == 0) || wr_eol !== (column == line_words - 1)
          || wr_sof !== (index == 0)) begin
        $display("ERROR word %0d (line %0d, word %0d): got %h %b%b%b, expected %h", checked, index / line_words,
                 column, wr_data, wr_sof, wr_eol, wr_sol, expected[index]);
        errors++;
      end
      checked++;
    end
  end

  // FORMATS
  task automatic run_format(input string name, input logic [2:0] format, input bit clear = 1'b1);
    int done_before;
    $readmemh({case_dir, "/", name, ".hex"}, expected);
    if (clear) begin
      cfg_valid = 1'b0;
      out_format = format;
      repeat (4) @(negedge clk);
      if (!idle) begin
        $display("ERROR idle low without settings");
        errors++;
      end
      cfg_valid = 1'b1;
    end
    held[0] = 0;
    held[1] = 0;
    checked = 0;
    done_before = done_pulses;
    fork
      run_decoder(0);
      run_decoder(1);
    join
    for (int wait_cycles = 0; wait_cycles < 100000 && checked < pictures * line_words * pic_height; wait_cycles++) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (checked != pictures * line_words * pic_height) begin
      $display("ERROR %s: %0d words out, expected %0d", name, checked, pictures * line_words * pic_height);
      errors++;
    end
    if (done_pulses - done_before != pictures) begin
      $display("ERROR %s: %0d picture done pulses, expected %0d", name, done_pulses - done_before, pictures);
      errors++;
    end
    if (!idle || held[0] != 0 || held[1] != 0) begin
      $display("ERROR %s: not idle or banks held after the pictures", name);
      errors++;
    end
    $display("format %s: %0d words checked, errors so far %0d", name, checked, errors);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/fmt8";
    end
    $readmemh({case_dir, "/pps.hex"}, pps_words);
    $readmemh({case_dir, "/settings.hex"}, settings);
    $readmemh({case_dir, "/reorder.hex"}, reorder);
    for (int index = 0; index < 24; index++) begin
      pps[32 * index +: 32] = pps_words[index];
    end
    pic_height = {pps[8 * 6 +: 8], pps[8 * 7 +: 8]};
    pic_width = {pps[8 * 8 +: 8], pps[8 * 9 +: 8]};
    slice_width = {pps[8 * 12 +: 8], pps[8 * 13 +: 8]};
    slices = pic_width / slice_width;
    slice_words = slice_width / 4;
    line_words = pic_width / 4;
    $display("case %s: %0dx%0d, %0d slices", case_dir, pic_width, pic_height, slices);

    rst_n = 1'b0;
    cfg_valid = 1'b0;
    out_format = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int pass = 0; pass < 2; pass++) begin
      write_percent = pass == 0 ? 100 : 40;
      ready_percent = pass == 0 ? 100 : 50;
      if (settings[10][0]) run_format("rgb", 3'd0);
      if (settings[10][1]) run_format("ycc709", 3'd1);
      if (settings[10][2]) run_format("ycc601", 3'd2);
      if (settings[10][3]) run_format("ycc709_422", 3'd5);
      if (settings[10][4]) run_format("ycc601_422", 3'd6);
    end

    // RESET IN MID-PICTURE
    // The decoders are reset with the unit, so they stop too and the next
    // pictures must come out whole.
    write_percent = 70;
    ready_percent = 70;
    $readmemh({case_dir, "/rgb.hex"}, expected);
    out_format = 3'd0;
    held[0] = 0;
    held[1] = 0;
    checked = 0;
    fork
      run_decoder(0);
      run_decoder(1);
      begin
        while (checked < line_words + 3) begin
          @(negedge clk);
        end
        abort = 1'b1;
        rst_n = 1'b0;
      end
    join
    repeat (3) @(negedge clk);
    if (wr_valid || rob_release != 2'b00 || rob_re != 4'b0000) begin
      $display("ERROR wr_valid, rob_release or rob_re high in reset");
      errors++;
    end
    rst_n = 1'b1;
    abort = 1'b0;
    run_format("rgb", 3'd0, 1'b0);

    // RGB with the 4:2:2 bit and code 3 gives RGB
    if (settings[10][0]) begin
      run_format("rgb", 3'd4);
      run_format("rgb", 3'd3);
    end

    if (errors == 0) begin
      $display("reformat_tb: 1 passed, 0 failed");
    end else begin
      $display("reformat_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
