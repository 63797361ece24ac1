`timescale 1ns / 1ps

// Line strobes for the pixel port and the check of every word, DE, HSYNC and VSYNC.
module dscd_tb_pixel #(
  parameter int DEPTH = 131072
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         line_start,
  output logic         frame_start,
  input  logic [119:0] pix_data,
  input  logic         pix_de,
  input  logic         pix_hsync,
  input  logic         pix_vsync
);

  localparam int CHECK = 0;                // DE, data and syncs
  localparam int RECOVER = 1;              // each line the picture, or zeros from an underflow on
  localparam int FREE = 2;                 // syncs only, before the first frame
  localparam int BLANK = 3;                // DE and syncs, zero data: a dropped picture
  localparam int REARM_CYCLES = 64;        // reset released this long before a frame start
  localparam int RECOVER_FRAMES = 1;       // only the frame that a disturbance hits may be broken

  logic [119:0] expected [DEPTH];

  // TIMING OF THE FRAMES
  int next_timing [8];                     // taken at the next frame start
  int line_cycles;
  int frame_lines;
  int line_delay;
  int hsync_width;
  int v_start;
  int vsync_lines;
  int active_words;
  int active_lines;
  bit started;                             // outputs are judged from the first reset on

  // FRAME QUEUE
  int queue_base[$];
  int queue_mode[$];

  // GENERATOR
  bit running;
  int timer;
  int line;
  longint cycle;

  // LINE IN PROGRESS
  bit armed;
  bit line_valid;
  longint strobe_cycle;
  int line_number;
  int frame_mode;
  int frame_base;
  int reset_cycles;
  int released_cycles;
  bit dark_frame;                          // frame start came while the reset still acted
  bit line_judged;                         // DE of this active line was compared

  // RESULTS
  int errors;
  int frames_started;
  int frames_done;
  int frame_errors;
  int words_checked;
  int words_wrong;
  int frame_words;
  int lines_judged;
  int de_errors;
  int sync_errors;
  int data_errors;
  int recover_frames;
  bit recovering;
  bit line_zero;                           // an underflow has zeroed the rest of the line
  bit frame_short;                         // some line of the frame was not whole

  initial begin
    line_start = 1'b0;
    frame_start = 1'b0;
    next_timing = '{2250, 8, 193, 44, 2, 1, 1920, 4};
    line_cycles = 2250;
    frame_lines = 8;
    line_delay = 193;
    hsync_width = 44;
    v_start = 2;
    vsync_lines = 1;
    active_words = 1920;
    active_lines = 4;
    started = 1'b0;
    running = 1'b0;
    timer = 0;
    line = 0;
    cycle = 0;
    armed = 1'b0;
    line_valid = 1'b0;
    strobe_cycle = 0;
    line_number = 0;
    frame_mode = FREE;
    frame_base = 0;
    reset_cycles = 0;
    released_cycles = 0;
    dark_frame = 1'b0;
    line_judged = 1'b0;
    errors = 0;
    frames_started = 0;
    frames_done = 0;
    frame_errors = 0;
    words_checked = 0;
    words_wrong = 0;
    frame_words = 0;
    lines_judged = 0;
    de_errors = 0;
    sync_errors = 0;
    data_errors = 0;
    recover_frames = 0;
    recovering = 1'b0;
    line_zero = 1'b0;
    frame_short = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 12)
      $display("BENCH FAIL pixel: %s at %0t", message, $realtime);
  endtask

  // SET-UP FROM THE BENCH
  task automatic load(input string path, input int first, input int length);
    for (int i = first; i < first + length && i < DEPTH; i++)
      expected[i] = {4{30'h2BAD_CAFE}};
    $readmemh(path, expected, first);
    if (expected[first + length - 1] == {4{30'h2BAD_CAFE}})
      fail($sformatf("%s holds fewer than %0d words", path, length));
  endtask

  task automatic set_timing(input int cycles, input int lines, input int delay, input int hsync,
                            input int start, input int vsync, input int words, input int height);
    next_timing = '{cycles, lines, delay, hsync, start, vsync, words, height};
  endtask

  task automatic push(input int first, input int mode);
    queue_base.push_back(first);
    queue_mode.push_back(recovering && mode == CHECK ? RECOVER : mode);
  endtask

  // After a disturbance the frame in flight and the queued ones may show zeros from an
  // underflow on some lines, until one frame shows the whole picture again.
  task automatic recover();
    if (frame_mode == CHECK)
      frame_mode = RECOVER;
    for (int i = 0; i < queue_mode.size(); i++)
      if (queue_mode[i] == CHECK)
        queue_mode[i] = RECOVER;
    recover_frames = 0;
    recovering = 1'b1;
  endtask

  // Frames not yet started are dropped, as after a reset that loses their pictures.
  task automatic drop_queue();
    queue_base.delete();
    queue_mode.delete();
  endtask

  function automatic bit idle();
    return !running && queue_base.size() == 0;
  endfunction

  function automatic string pixel_text(input logic [29:0] pixel);
    return $sformatf("(%0d %0d %0d)", pixel[29:20], pixel[19:10], pixel[9:0]);
  endfunction

  // CHECK OF THE LINE IN PROGRESS
  task automatic check_outputs();
    longint offset;
    bit line_active;
    bit want_de;
    bit want_hsync;
    bit want_vsync;
    int row;
    int word;
    logic [119:0] want;

    if (!started)
      return;

    if (!pix_de && pix_data !== '0) begin
      data_errors++;
      if (data_errors <= 3)
        fail($sformatf("pix_data %h outside DE", pix_data));
    end

    // The outputs may clear at the first rising edge inside the reset or at the next.
    if (!rst_n) begin
      if (reset_cycles >= 2 && (pix_de || pix_hsync || pix_vsync))
        fail("DE, HSYNC or VSYNC high during pix reset");
      return;
    end

    if (!armed) begin
      if (dark_frame && (pix_de || pix_hsync || pix_vsync))
        fail("a frame start in the first cycles after a reset was not ignored");
      if (pix_de && released_cycles > REARM_CYCLES + line_cycles * frame_lines) begin
        de_errors++;
        if (de_errors <= 3)
          fail("DE high before the first frame");
      end
      return;
    end

    if (!line_valid)
      return;

    offset = cycle - strobe_cycle;
    line_active = line_number >= v_start && line_number < v_start + active_lines;
    want_hsync = offset >= 1 && offset <= hsync_width;
    want_vsync = line_number < vsync_lines;
    want_de = line_active && offset >= line_delay && offset < line_delay + active_words;
    row = line_number - v_start;
    word = int'(offset) - line_delay;

    if (pix_hsync !== want_hsync || pix_vsync !== want_vsync) begin
      sync_errors++;
      if (sync_errors <= 3)
        fail($sformatf("line %0d cycle %0d after the strobe: HSYNC %b VSYNC %b, expected %b %b",
                       line_number, offset, pix_hsync, pix_vsync, want_hsync, want_vsync));
    end

    if (frame_mode == FREE)
      return;

    if (line_active && !line_judged) begin
      line_judged = 1'b1;
      lines_judged++;
    end

    if (pix_de !== want_de) begin
      de_errors++;
      if (de_errors <= 3)
        fail($sformatf("frame %0d line %0d cycle %0d after the strobe: DE %b, expected %b (LINE_DELAY %0d, %0d words)",
                       frames_started, line_number, offset, pix_de, want_de, line_delay, active_words));
    end

    if (!(want_de && pix_de))
      return;

    frame_words++;

    if (frame_mode == BLANK) begin
      words_checked++;
      if (pix_data !== '0) begin
        words_wrong++;
        frame_errors++;
        if (words_wrong <= 3)
          fail($sformatf("frame %0d row %0d word %0d: data %h in the frame of a dropped picture",
                         frames_started, row, word, pix_data));
      end
      return;
    end

    want = expected[frame_base + row * active_words + word];

    // Recovery frame: on each line the picture until an underflow, zeros after it
    if (frame_mode == RECOVER) begin
      if (!line_zero && pix_data !== want && pix_data === '0) begin
        line_zero = 1'b1;
        frame_short = 1'b1;
      end
      if (line_zero ? pix_data !== '0 : pix_data !== want)
        frame_errors++;
      return;
    end

    words_checked++;
    if (pix_data !== want) begin
      words_wrong++;
      frame_errors++;
      if (words_wrong <= 3) begin
        for (int p = 0; p < 4; p++) begin
          if (pix_data[30*p +: 30] !== want[30*p +: 30]) begin
            fail($sformatf("frame %0d row %0d word %0d pixel %0d (x %0d): got %s, expected %s",
                           frames_started, row, word, p, 4 * word + p,
                           pixel_text(pix_data[30*p +: 30]), pixel_text(want[30*p +: 30])));
            break;
          end
        end
      end
    end
  endtask

  // FRAME BOUNDARIES
  // A recovery frame that shows the whole picture ends the recovery, and every later
  // frame of it is checked in full.
  task automatic end_frame();
    if (frames_started == 0)
      return;
    frames_done++;
    if (frame_mode == CHECK)
      $display("frame %0d: %0d words compared, %0d wrong", frames_started, frame_words, frame_errors);
    if (frame_mode == BLANK) begin
      $display("frame %0d: dropped picture, %0d zero words expected, %0d not zero, DE compared on %0d active lines",
               frames_started, frame_words, frame_errors, lines_judged);
      if (frame_words != active_words * active_lines)
        fail($sformatf("frame %0d: %0d words under DE, expected %0d", frames_started, frame_words,
                       active_words * active_lines));

      // With no active words DE is never high, so only this count shows that the lines were judged.
      if (lines_judged != active_lines)
        fail($sformatf("frame %0d: DE compared on %0d of %0d active lines", frames_started, lines_judged,
                       active_lines));
    end
    if (frame_mode != RECOVER) begin
      recover_frames = 0;
      return;
    end
    if (frame_errors == 0 && !frame_short && frame_words == active_words * active_lines) begin
      $display("frame %0d: recovered, %0d words correct", frames_started, frame_words);
      recovering = 1'b0;
      for (int i = 0; i < queue_mode.size(); i++)
        if (queue_mode[i] == RECOVER)
          queue_mode[i] = CHECK;
    end else begin
      recover_frames++;
      $display("frame %0d: recovering, %0d words, %0d neither expected nor zero", frames_started, frame_words, frame_errors);
      if (frame_errors != 0)
        fail($sformatf("frame %0d: %0d words are neither the picture nor underflow zeros", frames_started, frame_errors));
      if (recover_frames > RECOVER_FRAMES)
        fail($sformatf("no correct frame after %0d recovery frames", recover_frames));
    end
  endtask

  task automatic begin_frame();
    line_cycles = next_timing[0];
    frame_lines = next_timing[1];
    line_delay = next_timing[2];
    hsync_width = next_timing[3];
    v_start = next_timing[4];
    vsync_lines = next_timing[5];
    active_words = next_timing[6];
    active_lines = next_timing[7];
    frame_base = queue_base.pop_front();
    frame_mode = queue_mode.pop_front();
    frames_started++;
    frame_errors = 0;
    frame_words = 0;
    lines_judged = 0;
    line_zero = 1'b0;
    frame_short = 1'b0;
  endtask

  // STROBES
  // A strobe driven at falling edge s is sampled at the next rising edge, so DE is due
  // from falling edge s + LINE_DELAY and HSYNC from s + 1.
  always @(negedge clk) begin
    cycle++;
    check_outputs();

    line_start = 1'b0;
    frame_start = 1'b0;
    if (running) begin
      timer++;
      if (timer == line_cycles) begin
        timer = 0;
        line++;
        if (line == frame_lines) begin
          running = 1'b0;
          end_frame();
        end else begin
          line_start = 1'b1;
          line_number = line;
          strobe_cycle = cycle;
          line_zero = 1'b0;
          line_judged = 1'b0;
        end
      end
    end

    if (!running && queue_base.size() != 0) begin
      running = 1'b1;
      timer = 0;
      line = 0;
      line_start = 1'b1;
      frame_start = 1'b1;
      line_number = 0;
      strobe_cycle = cycle;
      line_zero = 1'b0;
      line_judged = 1'b0;
      if (!armed && released_cycles >= REARM_CYCLES)
        armed = 1'b1;
      dark_frame = !armed && released_cycles <= 2;
      line_valid = armed;
      begin_frame();
    end

    if (!rst_n) begin
      reset_cycles++;
      released_cycles = 0;
      armed = 1'b0;
      line_valid = 1'b0;
    end else begin
      reset_cycles = 0;
      released_cycles++;
    end
  end

endmodule
