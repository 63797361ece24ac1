// Walks pictures of more than 2^15 lines of 12-pixel slices and checks every slice line both sequencers list.
module sequencer_tb
  import dscd_dec_pkg::*;
;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // SEQUENCERS
  logic [767:0] pps = '0;
  logic [15:0]  written_count [2];
  logic         line_pop      [2];
  logic [1:0]   line_count    [2];
  line_t        line_current  [2];
  line_t        line_next     [2];
  logic         walking       [2];
  logic         idle          [2];

  for (genvar decoder = 0; decoder < 2; decoder++) begin : g_decoder
    dscd_dec_sequencer #(.DECODER(decoder)) u_sequencer (
      .clk           (clk),
      .rst_n         (rst_n),
      .pps           (pps),
      .cfg_valid     (1'b1),
      .written_count (written_count[decoder]),
      .line_pop      (line_pop[decoder]),
      .line_count    (line_count[decoder]),
      .line_current  (line_current[decoder]),
      .line_next     (line_next[decoder]),
      .walking       (walking[decoder]),
      .idle          (idle[decoder])
    );
  end

  // EXPECTED LINES
  // Chunk k of a picture holds stream bytes k x chunk_size onwards, and the
  // picture starts on a unit boundary. A decoder's rate buffer holds the units
  // of its own chunks in stream order, each unit once.
  line_t   expected [2][$];
  longint  last_unit [2] = '{-1, -1};             // rate-buffer unit of the decoder's last chunk end
  logic [15:0] first_count [2];
  int      errors = 0;
  int      checked = 0;

  function automatic void expect_picture(input int slices, input int chunk_size, input int height,
                                         input int slice_height);
    for (int decoder = 0; decoder < 2; decoder++) begin
      longint previous_end = -1;                  // stream unit of the previous own chunk end
      int     own_slices = (decoder == 0) ? (slices + 1) / 2 : slices / 2;
      for (int line = 0; line < height; line++) begin
        for (int slice = 0; slice < slices; slice++) begin
          longint first_byte = longint'(line * slices + slice) * chunk_size;
          longint first = first_byte / 8;
          longint last = (first_byte + chunk_size - 1) / 8;
          longint start;
          line_t  entry;
          if (slice % 2 != decoder) continue;
          start = (first == previous_end) ? last_unit[decoder] : last_unit[decoder] + 1;
          if (line == 0 && slice == decoder) first_count[decoder] = 16'(start);
          entry.slice_context = 3'(slice / 2);
          entry.slice = 4'(slice);
          entry.line = 16'(line % slice_height);
          entry.first_line = (line % slice_height) == 0;
          entry.same_slice = (own_slices == 1) && (line != 0);
          entry.extend = (slices == 1) && (line % slice_height != 0);
          entry.stream_end = (slices != 1) || (line % slice_height == slice_height - 1);
          entry.start.count = 16'(start);
          entry.start.macro = 2'(start % 3);
          entry.start.row = 6'((start / 3) % 64);
          entry.start_byte = 3'(first_byte % 8);
          entry.end_count = 16'(start + last - first);
          entry.end_byte = 3'((first_byte + chunk_size - 1) % 8);
          entry.bytes = 16'(chunk_size);
          expected[decoder].push_back(entry);
          last_unit[decoder] = start + last - first;
          previous_end = last;
        end
      end
    end
  endfunction

  function automatic void show(input string label, input line_t entry);
    $display("  %s slice=%0d context=%0d line=%0d first=%0d same=%0d extend=%0d end=%0d start=%0d/%0d/%0d lane=%0d end=%0d lane=%0d bytes=%0d",
             label, entry.slice, entry.slice_context, entry.line, entry.first_line, entry.same_slice,
             entry.extend, entry.stream_end, entry.start.count, entry.start.macro, entry.start.row,
             entry.start_byte, entry.end_count, entry.end_byte, entry.bytes);
  endfunction

  // LINE CHECK
  // Lines are popped in about three cycles of four, and each is compared as it leaves.
  int picture = 0;
  int listed [2] = '{0, 0};

  always @(negedge clk) begin
    for (int decoder = 0; decoder < 2; decoder++) begin
      line_pop[decoder] <= 1'b0;
      if (rst_n && line_count[decoder] != 2'd0 && $urandom_range(3) != 0) begin
        line_pop[decoder] <= 1'b1;
        listed[decoder]++;
        if (expected[decoder].size() == 0) begin
          errors++;
          if (errors <= 10) begin
            $display("picture %0d decoder %0d: line %0d listed after the last line", picture, decoder,
                     listed[decoder]);
            show("got", line_current[decoder]);
          end
        end else begin
          line_t entry;
          entry = expected[decoder].pop_front();
          checked++;
          if (line_current[decoder] !== entry) begin
            errors++;
            if (errors <= 10) begin
              $display("picture %0d decoder %0d: line %0d differs", picture, decoder, listed[decoder]);
              show("expected", entry);
              show("got     ", line_current[decoder]);
            end
          end
        end
      end
    end
  end

  // PICTURES
  task automatic run_picture(input int slices, input int chunk_size, input int height, input int slice_height);
    int cycles = 0;
    int lines [2];
    picture++;
    listed = '{0, 0};
    pps[8 * 6 +: 8] = 8'(height >> 8);
    pps[8 * 7 +: 8] = 8'(height);
    pps[8 * 8 +: 8] = 8'((12 * slices) >> 8);
    pps[8 * 9 +: 8] = 8'(12 * slices);
    pps[8 * 10 +: 8] = 8'(slice_height >> 8);
    pps[8 * 11 +: 8] = 8'(slice_height);
    pps[8 * 12 +: 8] = 8'd0;
    pps[8 * 13 +: 8] = 8'd12;
    pps[8 * 14 +: 8] = 8'(chunk_size >> 8);
    pps[8 * 15 +: 8] = 8'(chunk_size);
    expect_picture(slices, chunk_size, height, slice_height);
    lines[0] = expected[0].size();
    lines[1] = expected[1].size();

    // The walk starts once the picture's first unit is written. The count then
    // stays on the next picture's first unit, so no second walk starts.
    repeat (4) @(negedge clk);
    written_count[0] = first_count[0] + 16'd1;
    written_count[1] = first_count[1] + 16'd1;
    while (!(walking[0] && walking[1]) && cycles < 1000) begin
      @(negedge clk);
      cycles++;
    end
    written_count[0] = 16'(last_unit[0] + 1);
    written_count[1] = 16'(last_unit[1] + 1);

    while ((expected[0].size() != 0 || expected[1].size() != 0) && cycles < 500000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (200) @(negedge clk);
    for (int decoder = 0; decoder < 2; decoder++) begin
      $display("SEQUENCER picture=%0d slices=%0d chunk_size=%0d lines=%0d decoder=%0d listed=%0d of %0d walking=%0d idle=%0d",
               picture, slices, chunk_size, height, decoder, listed[decoder], lines[decoder],
               walking[decoder], idle[decoder]);
      if (expected[decoder].size() != 0 || walking[decoder] || !idle[decoder]) begin
        errors++;
        $display("picture %0d decoder %0d: %0d lines not listed, walking=%0d idle=%0d", picture, decoder,
                 expected[decoder].size(), walking[decoder], idle[decoder]);
      end
    end
  endtask

  initial begin
    written_count[0] = '0;
    written_count[1] = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    // Two slices of 12 pixels at 12 bpp in slice rows of 3,277 lines, then
    // three at 13.33 bpp in rows of 2,731.
    run_picture(2, 18, 32770, 3277);
    run_picture(3, 20, 32772, 2731);
    $display("%0d lines checked, %0d errors", checked, errors);
    if (errors != 0) begin
      $fatal(1, "sequencer lines differ");
    end
    $finish;
  end

endmodule
