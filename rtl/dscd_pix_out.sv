// Pixel output stage that places the FIFO words on the line and frame timing.
module dscd_pix_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         peer_rst_n,

  input  logic [15:0]  line_delay,
  input  logic [11:0]  hsync_width,
  input  logic [11:0]  v_start,
  input  logic [11:0]  vsync_lines,
  input  logic [11:0]  active_words,
  input  logic [15:0]  active_lines,
  input  logic         cfg_valid,

  input  logic         pix_line_start,
  input  logic         pix_frame_start,

  input  logic         rd_valid,
  output logic         rd_en,
  input  logic [119:0] rd_data,
  input  logic         rd_sol,
  input  logic         rd_eol,
  input  logic         rd_sof,

  output logic [119:0] pix_data,
  output logic         pix_de,
  output logic         pix_hsync,
  output logic         pix_vsync,

  output logic         idle,
  output logic         err_underflow,
  output logic         frame_done
);

  typedef enum logic [1:0] {
    NO_FRAME,                             // no frame start seen since reset
    BEFORE,                               // lines above the picture
    ACTIVE,
    AFTER                                 // lines below the picture
  } region_t;

  logic running;

  assign running = rst_n & peer_rst_n & cfg_valid;

  // LINE COUNT
  logic        strobe;
  logic        frame_strobe;
  logic        framed;                    // a frame start was seen
  logic [15:0] line;
  logic [15:0] active_end;

  always_ff @(posedge clk) begin
    if (!running) begin
      strobe <= 1'b0;
      frame_strobe <= 1'b0;
      framed <= 1'b0;
      line <= '0;
    end else begin
      strobe <= pix_line_start & (framed | pix_frame_start);
      frame_strobe <= pix_line_start & pix_frame_start;
      if (pix_line_start & pix_frame_start) begin
        framed <= 1'b1;
        line <= '0;
      end else if (pix_line_start & framed & (line != 16'hffff)) begin
        line <= line + 16'd1;
      end
    end
  end

  assign active_end = {4'd0, v_start} + active_lines;

  // SYNC PULSES
  // Each pulse counts down the length loaded at its start. New settings can arrive after
  // the last active line while a pulse runs, and a compare with the live width could then
  // miss its end.
  logic        hsync;
  logic        vsync;
  logic [11:0] hsync_left;                // cycles of the pulse still to come
  logic [11:0] vsync_left;                // lines of the pulse still to come

  always_ff @(posedge clk) begin
    if (!running) begin
      hsync <= 1'b0;
      hsync_left <= '0;
    end else if (pix_line_start & (framed | pix_frame_start)) begin
      hsync <= hsync_width != 12'd0;
      hsync_left <= hsync_width;
    end else if (hsync) begin
      hsync <= hsync_left != 12'd1;
      hsync_left <= hsync_left - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      vsync <= 1'b0;
      vsync_left <= '0;
    end else if (pix_line_start & pix_frame_start) begin
      vsync <= vsync_lines != 12'd0;
      vsync_left <= vsync_lines;
    end else if (pix_line_start & framed & vsync) begin
      vsync <= vsync_left != 12'd1;
      vsync_left <= vsync_left - 12'd1;
    end
  end

  // REGION AND LINE SCHEDULE
  // A strobe sampled at edge n is classified at edge n+1. The wait then runs
  // down so that the first word is due in the cycle before edge n+LINE_DELAY-1,
  // which loads pix_de for edge n+LINE_DELAY.
  region_t     region;
  logic [15:0] out_line;                  // picture line on the output
  logic        last_line;
  logic        pending;                   // active line whose words are not all due yet
  logic [15:0] wait_count;
  logic [11:0] words_left;
  logic        first_word;
  logic        broken;                    // a word of this line was missing
  logic        bound;                     // the picture of this frame has started in the FIFO
  logic        started;                   // the first active line of this frame is due
  logic        due;
  logic        last_word;
  logic [15:0] wait_load;
  logic        blank_width;               // no active words: every line stays blank

  region_t     next_region;

  // The region after the picture lasts to the frame start, so settings taken there with
  // another V_START or height cannot open a second active window in the same frame.
  always_comb begin
    if (region == AFTER && !frame_strobe) begin
      next_region = AFTER;
    end else if (line == active_end) begin
      next_region = AFTER;
    end else if (line == {4'd0, v_start}) begin
      next_region = ACTIVE;
    end else if (frame_strobe) begin
      next_region = BEFORE;
    end else begin
      next_region = region;
    end
  end

  assign due = pending & (wait_count == 16'd0);
  assign last_word = words_left == 12'd1;
  assign wait_load = (line_delay < 16'd3) ? 16'd0 : line_delay - 16'd3;
  assign blank_width = active_words == 12'd0;

  // HEAD OF THE FIFO
  logic [15:0] head_line;                 // picture line of the head word unless it has sof
  logic        head_in_line;
  logic        line_match;
  logic        take;
  logic        drop;
  logic        missing;

  assign head_in_line = rd_sof ? (out_line == 16'd0) : (head_line == out_line);
  assign line_match = head_in_line & (rd_sol == first_word) & (rd_eol == last_word)
                    & (rd_sof == (first_word & (out_line == 16'd0))) & (bound | rd_sof);

  assign take = due & ~broken & rd_valid & line_match;
  assign missing = due & ~broken & ~take;

  // Words that can no longer be shown are dropped: words of another picture,
  // words of earlier lines, and the rest of a broken line. A frame start word
  // is dropped only when line 0 of its own frame has already begun.
  always_comb begin
    drop = 1'b0;
    if (rd_valid & ~take) begin
      if (rd_sof) begin
        drop = (region == ACTIVE) & ~bound & started;
      end else if (!bound) begin
        drop = 1'b1;
      end else if (region == ACTIVE) begin
        drop = (head_line < out_line) | ((head_line == out_line) & (broken | ~pending));
      end else begin
        drop = 1'b1;
      end
    end
  end

  assign rd_en = take | drop;

  always_ff @(posedge clk) begin
    if (!running) begin
      head_line <= '0;
    end else if (rd_en & rd_valid) begin
      if (rd_sof) begin
        head_line <= rd_eol ? 16'd1 : 16'd0;
      end else if (rd_eol) begin
        head_line <= head_line + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      region <= NO_FRAME;
      out_line <= '0;
      pending <= 1'b0;
      wait_count <= '0;
      words_left <= '0;
      first_word <= 1'b0;
      broken <= 1'b0;
      bound <= 1'b0;
      started <= 1'b0;
    end else begin

      // line classification
      if (strobe) begin
        if (frame_strobe) begin
          bound <= 1'b0;
          started <= 1'b0;
        end
        region <= next_region;
        out_line <= (next_region == ACTIVE && region == ACTIVE && !frame_strobe) ? out_line + 16'd1 : 16'd0;
        pending <= (next_region == ACTIVE) & ~blank_width;
        wait_count <= wait_load;
        words_left <= active_words;
        first_word <= 1'b1;
        broken <= 1'b0;
      end else if (pending) begin
        if (wait_count != 16'd0) begin
          wait_count <= wait_count - 16'd1;
        end else begin
          words_left <= words_left - 12'd1;
          first_word <= 1'b0;
          pending <= ~last_word;
          started <= 1'b1;
          if (missing) begin
            broken <= 1'b1;
          end
        end
      end

      // picture bound to the frame by its first word
      if (rd_en & rd_valid & rd_sof) begin
        bound <= 1'b1;
      end
    end
  end

  assign last_line = out_line == active_lines - 16'd1;

  // OUTPUT REGISTERS
  logic [119:0] data_out;
  logic         de_out;
  logic         underflow;
  logic         done;

  always_ff @(posedge clk) begin
    if (!running) begin
      data_out <= '0;
      de_out <= 1'b0;
      underflow <= 1'b0;
      done <= 1'b0;
    end else begin
      data_out <= take ? rd_data : 120'd0;
      de_out <= due;
      underflow <= missing;
      done <= due & last_word & last_line & (region == ACTIVE);
    end
  end

  assign pix_data = data_out;
  assign pix_de = de_out;
  assign pix_hsync = hsync;
  assign pix_vsync = vsync;
  assign err_underflow = underflow;
  assign frame_done = done;
  // Settings may change at any edge while idle, so idle falls while a strobe
  // waits to be classified.
  assign idle = ~running | (((region == NO_FRAME) | (region == AFTER)) & ~strobe);

endmodule
