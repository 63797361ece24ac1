// Above-line staging: reads the previous line ahead of the groups and forms each group's six-pixel window.
module dscd_rec_above
  import dscd_pkg::*;
#(
  parameter int CONTEXT_BITS = $clog2(SLICE_CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic [6:0]              line_words,

  // NEXT SLICE LINE
  input  logic                    line_valid,
  input  logic [CONTEXT_BITS-1:0] line_context,
  input  logic                    line_first,

  // GROUP TAKEN THIS CYCLE
  input  logic                    take,
  input  logic                    take_line_start,
  input  logic                    take_line_end,
  input  logic                    take_first_line,
  input  logic [CONTEXT_BITS-1:0] take_context,
  output logic                    start_ready,           // a line start can be taken next cycle
  output logic [191:0]            window,                // pixels x-2 .. x+3 above the group at x

  // LINE-BANK READS
  output logic                    read_request,
  output logic                    read_ahead,
  output logic [CONTEXT_BITS-1:0] read_context,
  output logic [6:0]              read_word,
  output logic [8:0]              read_address,
  input  logic                    read_grant,
  input  logic [511:0]            lb_rdata,

  output logic                    idle
);

  // READ TARGET
  logic                    target_valid;
  logic                    target_ahead;
  logic [CONTEXT_BITS-1:0] target_context;
  logic                    target_first;
  logic [6:0]              target_word;
  logic [8:0]              target_address;
  logic                    target_done;
  logic                    target_load;
  logic [8:0]              target_base;

  assign target_done = target_first || target_word == line_words;
  assign target_load = line_valid && (!target_valid || (target_done && !target_ahead));
  assign target_base = 9'(line_context * line_words);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      target_valid <= 1'b0;
      target_ahead <= 1'b0;
    end else if (target_load) begin
      target_valid <= 1'b1;
      target_ahead <= 1'b1;
    end else begin
      if (target_valid && target_done && !target_ahead) begin
        target_valid <= 1'b0;
      end
      if (take && take_line_start) begin
        target_ahead <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (target_load) begin
      target_context <= line_context;
      target_first <= line_first;
      target_word <= '0;
      target_address <= target_base;
    end else if (read_grant) begin
      target_word <= target_word + 7'd1;
      target_address <= target_address + 9'd1;
    end
  end

  // LANDING SLOTS
  // Two words wait here, so the first two words of the next line are in place at its start.
  logic [255:0] slot [2];
  logic [1:0]   slot_valid;
  logic         slot_write;
  logic         slot_read;
  logic         in_flight;
  logic         flight_bank;
  logic         pop;
  logic [1:0]   slot_count;
  logic [31:0]  head [8];

  assign slot_count = 2'(slot_valid[0]) + 2'(slot_valid[1]);
  assign read_request = target_valid && !target_done && (slot_count + 2'(in_flight)) < 2'd2;
  assign read_ahead = target_ahead;
  assign read_context = target_context;
  assign read_word = target_word;
  assign read_address = target_address;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_valid <= '0;
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= read_grant;
      if (in_flight) begin
        slot_valid[slot_write] <= 1'b1;
        slot_write <= !slot_write;
      end
      if (pop) begin
        slot_valid[slot_read] <= 1'b0;
        slot_read <= !slot_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      flight_bank <= read_address[0];
    end
    if (in_flight) begin
      slot[slot_write] <= lb_rdata[256 * flight_bank +: 256];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      head[k] = slot[slot_read][32 * k +: 32];
    end
  end

  // PIXEL QUEUE
  // queue[0] is the pixel above x-2 for the next group. The first word of the next line is put in
  // as soon as the current line has taken its last group, so a line start needs no special window.
  // After that a word is appended whenever fewer than six pixels would remain after the group.
  logic [31:0] queue [13];
  logic [3:0]  queue_count;
  logic [6:0]  words_loaded;
  logic [3:0]  remain;
  logic        line_open;
  logic        primed;
  logic        prime;
  logic        load;
  logic        step;

  assign step = take && !take_first_line;
  assign remain = queue_count - 4'd3;
  assign load = step && remain < 4'd6 && words_loaded < line_words;
  assign prime = (!line_open || (take && take_line_end)) && !primed && target_valid && target_ahead
                 && !target_first && slot_valid[slot_read];
  assign pop = prime || load;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      line_open <= 1'b0;
      primed <= 1'b0;
      queue_count <= '0;
      words_loaded <= '0;
    end else begin
      if (take) begin
        line_open <= !take_line_end;
      end
      if (prime) begin
        primed <= 1'b1;
        queue_count <= 4'd10;
        words_loaded <= 7'd1;
      end else if (step) begin
        if (take_line_start) begin
          primed <= 1'b0;
        end
        queue_count <= load ? remain + 4'd8 : remain;
        words_loaded <= words_loaded + 7'(load);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 13; j++) begin
      if (prime) begin
        if (j < 2) begin
          queue[j] <= head[0];
        end else if (j < 10) begin
          queue[j] <= head[j - 2];
        end
      end else if (step) begin
        if (load && 4'(j) >= remain && 4'(j) < remain + 4'd8) begin
          queue[j] <= head[3'(4'(j) - remain)];
        end else if (j < 10) begin
          queue[j] <= queue[j + 3];
        end
      end
    end
  end

  // WINDOW
  // Pixels left of the slice repeat its first pixel, pixels right of it repeat its last one.
  always_comb begin
    window = {queue[5], queue[4], queue[3], queue[2], queue[1], queue[0]};
    if (take_line_end) begin
      window[191:160] = queue[4];
    end
  end

  // Ready for the next cycle: the first word is in the queue and the second has landed by then.
  logic [1:0] slots_next;

  assign slots_next = slot_count - 2'(pop) + 2'(in_flight);
  assign start_ready = target_valid && target_ahead && (target_first || ((primed || prime) && slots_next != 2'd0));
  assign idle = !target_valid && slot_valid == '0 && !in_flight;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(pop && !slot_valid[slot_read]))
        else $error("above-line word used before it arrived");
      assert (!(load && remain < 4'd3))
        else $error("above-line queue ran short");
      assert (!(step && !take_line_end && queue_count < 4'd6))
        else $error("above-line window incomplete");
      assert (!(step && take_line_start && !primed))
        else $error("line start without its above-line words");
      assert (!(take && take_line_start) || (target_valid && target_ahead && target_context == take_context
                                              && target_first == take_first_line))
        else $error("line start does not match the line read ahead");
    end
  end

endmodule
