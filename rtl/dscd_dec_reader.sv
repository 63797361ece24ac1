// Reads chunks from the rate buffer and stages them as 48-bit mux words.
module dscd_dec_reader
  import dscd_dec_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // rate buffer
  output logic [2:0]    rb_re,
  output logic [17:0]   rb_raddr,
  input  logic [191:0]  rb_rdata,
  input  logic [15:0]   written_count,            // units written, registered at the front's input
  output logic [15:0]   rb_rd_count,

  // slice lines
  input  logic [1:0]    line_count,
  input  line_t         line_current,
  input  line_t         line_next,
  input  logic          line_pop,                 // no take in this cycle
  input  logic [3:0]    line_need,                // most words the parse's line can still take, 15 for many
  input  logic [15:0]   last_slice_line,

  // window of the next three words
  output logic [143:0]  window,                   // word j at [48j+47:48j]
  output logic [2:0]    window_beyond,            // word j lies past the end of its chunk
  output logic          window_ready,             // three words, or the chunk is exhausted
  output logic          window_starved,           // not ready because units are not written yet
  input  logic [1:0]    take,                     // words taken this cycle
  output logic          idle
);

  // READ STATE
  logic           active;                         // a segment is being read
  logic [1:0]     absorbed;                       // listed lines the reader has taken on
  logic [1:0]     read_sequence;
  logic [1:0]     parse_sequence;
  unit_position_t position;
  logic [15:0]    end_count;
  logic [2:0]     end_byte;
  logic           stream_end;
  logic [15:0]    stream_line;                    // slice line of the extent's last chunk
  logic [15:0]    chunk_bytes;
  logic [2:0]     start_byte;
  logic           primed;                         // the segment's first step is issued
  logic           deferred;                       // the first step staged no words
  logic [16:0]    bytes_left;                     // segment bytes not yet staged as words
  logic           emit_done;

  // STEP IN FLIGHT
  logic         flight;
  logic [1:0]   flight_macro;
  logic [2:0]   flight_enable;
  logic [2:0]   flight_last;
  logic [2:0]   flight_end_byte;
  logic [2:0]   flight_start_byte;
  logic [2:0]   flight_words;
  logic [2:0]   flight_base;                      // slot of the step's first word
  logic         flight_partial;
  logic [1:0]   flight_sequence;
  logic [191:0] held;

  // STEP DECISION
  logic        absorb_current;
  logic        absorb_next;
  logic        abandon;                           // reading moves on to the next chunk
  logic [15:0] distance;                          // units of the extent left after the step start
  logic [2:0]  unit_enable;
  logic [2:0]  unit_last;
  logic        written;
  logic        units_left;
  logic        waiting_extension;
  logic        self_extend;
  logic [16:0] extend_sum;
  logic        defer;
  logic [2:0]  emit_words;
  logic [2:0]  full_words;                        // words of a step that is neither deferred nor final
  logic [2:0]  emit_base;
  logic        emit_partial;
  logic        emit_final;
  logic [3:0]  queue_count;
  logic        room;
  logic        issue;

  logic [15:0] available;
  logic [1:0]  last_offset;

  assign units_left = active & ~distance[15];

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      unit_enable[unit] = units_left & ($signed(distance - 16'(unit)) >= 0);
      unit_last[unit] = stream_end & (distance == 16'(unit));
    end
  end

  // Inside a continuous stream the extent's last unit may hold the next
  // chunk's first bytes, so it is read only once the next chunk is added.
  // The chunks of a slice follow each other in the rate buffer, so the next
  // one is added here, ahead of the reads and apart from the line list, which
  // holds two slice lines while a line can read many chunks ahead.
  assign waiting_extension = active & ~stream_end & ($signed(distance) < 16'sd3);
  assign self_extend = active & ~stream_end & ($signed(distance) < 16'sd6);
  assign extend_sum = 17'(end_byte) + 17'(chunk_bytes);

  assign available = written_count - position.count;
  assign last_offset = unit_enable[2] ? 2'd2 : unit_enable[1] ? 2'd1 : 2'd0;
  assign written = ~units_left | ($signed(available) > $signed({14'd0, last_offset}));

  // Every step stages the words it completes, and the chunk's last read also
  // stages its partial last word, so no step without a read follows. A
  // segment from lane 7 completes only two words in its first step, too few
  // for a slice start. That step stages none when the next step is not the
  // last, and the next one stages six.
  assign defer = ~primed & (start_byte == 3'd7) & ($signed(distance) >= 16'sd6);
  assign emit_final = stream_end & ($signed(distance) < 16'sd3);
  assign emit_partial = emit_final & (bytes_left[4:0] != 5'd0) & (bytes_left[4:0] != 5'd6)
                      & (bytes_left[4:0] != 5'd12) & (bytes_left[4:0] != 5'd18) & (bytes_left[4:0] != 5'd24);

  always_comb begin
    if (deferred) begin
      full_words = 3'd6;
    end else if (!primed) begin
      full_words = (start_byte == 3'd0) ? 3'd4 : (start_byte == 3'd7) ? 3'd2 : 3'd3;
    end else begin
      full_words = 3'd4;
    end
  end

  always_comb begin
    if (defer) begin
      emit_words = 3'd0;
    end else if (emit_final) begin
      case (bytes_left[4:0])
        5'd0: emit_words = 3'd0;
        5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6: emit_words = 3'd1;
        5'd7, 5'd8, 5'd9, 5'd10, 5'd11, 5'd12: emit_words = 3'd2;
        5'd13, 5'd14, 5'd15, 5'd16, 5'd17, 5'd18: emit_words = 3'd3;
        5'd19, 5'd20, 5'd21, 5'd22, 5'd23, 5'd24: emit_words = 3'd4;
        default: emit_words = 3'd5;
      endcase
    end else begin
      emit_words = full_words;
    end
  end

  // Slot j holds segment bytes 6j to 6j+5 of the held and the new step,
  // counted from the start lane of the held step.
  always_comb begin
    if (!primed) begin
      emit_base = 3'd4;
    end else if (deferred) begin
      emit_base = 3'd0;
    end else begin
      emit_base = (start_byte == 3'd0) ? 3'd4 : (start_byte == 3'd7) ? 3'd2 : 3'd3;
    end
  end

  assign room = (5'(queue_count) + 5'(flight ? flight_words : 3'd0) + 5'(emit_words)) <= 5'(QUEUE_WORDS);
  assign issue = active & ~emit_done & ~waiting_extension & written & room & ~absorb_current
               & ~(line_pop & (absorbed == 2'd1));

  // ADDRESSES
  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      logic [1:0] offset;
      offset = 2'((macro + 3 - int'(position.macro)) % 3);
      rb_re[macro] = issue & unit_enable[offset];
      rb_raddr[6 * macro +: 6] = (2'(macro) < position.macro) ? position.row + 6'd1 : position.row;
    end
  end

  // STEP IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= 1'b0;
    end else begin
      flight <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      flight_macro <= position.macro;
      flight_enable <= unit_enable;
      flight_last <= unit_last;
      flight_end_byte <= end_byte;
      flight_start_byte <= start_byte;
      flight_words <= emit_words;
      flight_base <= emit_base;
      flight_partial <= emit_partial;
      flight_sequence <= read_sequence;
    end
  end

  // UNIT ORDER AND MASK
  logic [191:0] step_data;
  logic [447:0] joined;
  logic [383:0] aligned;

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      logic [1:0]  macro;
      logic [63:0] data;
      macro = 2'((int'(flight_macro) + unit) % 3);
      data = flight_enable[unit] ? rb_rdata[64 * macro +: 64] : 64'd0;
      for (int lane = 0; lane < 8; lane++) begin
        if (flight_last[unit] && 3'(lane) > flight_end_byte) begin
          data[8 * lane +: 8] = 8'd0;
        end
      end
      step_data[64 * unit +: 64] = data;
    end
  end

  always_ff @(posedge clk) begin
    if (flight) begin
      held <= step_data;
    end
  end

  // Stream byte b of the step sits at [8b+7:8b], after the held step. The
  // zero bytes on top fill the slots past the new step.
  assign joined = {64'd0, step_data, held};
  assign aligned = joined[8 * flight_start_byte +: 384];

  logic [47:0] arrival [8];

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      for (int byte_index = 0; byte_index < 6; byte_index++) begin
        arrival[word][47 - 8 * byte_index -: 8] = aligned[8 * (6 * word + byte_index) +: 8];
      end
    end
  end

  // WINDOW AND QUEUE
  // The window holds the next three words of the parse's segment and is the
  // only place the late take count selects in. Words behind it wait in a
  // circular queue, and a new segment skips the old words by moving the read
  // pointer.
  logic [47:0] window_word   [3];
  logic [2:0]  window_flag;                       // word lies past the chunk end
  logic [1:0]  window_count;
  logic [47:0] queue_word    [QUEUE_WORDS];
  logic        queue_beyond  [QUEUE_WORDS];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  current_count;                     // words of the parse's segment in window and queue
  logic        arrival_current;
  logic        arrival_next;
  logic [2:0]  arrival_words;
  logic [2:0]  accepted;
  logic [2:0]  accepted_current;
  logic        new_segment;
  logic [1:0]  next_parse_sequence;

  assign new_segment = line_pop & ((line_count != 2'd2) | ~line_next.extend);
  assign next_parse_sequence = new_segment ? parse_sequence + 2'd1 : parse_sequence;
  assign arrival_words = flight ? flight_words : 3'd0;
  assign arrival_current = flight_sequence == next_parse_sequence;
  assign arrival_next = flight_sequence == next_parse_sequence + 2'd1;
  // Words of a chunk left behind for the next one are dropped on arrival.
  logic stale;

  assign stale = arrival_current & (read_sequence == next_parse_sequence + 2'd1) & ~abandon;
  assign accepted = ((arrival_current & ~stale) | arrival_next) ? arrival_words : 3'd0;
  assign accepted_current = (arrival_current & ~stale) ? arrival_words : 3'd0;

  // TRUNCATION
  // When the reader leaves a chunk for the next, the words beyond what the
  // line can still take are cut from the queue's tail, so the next chunk has
  // room at once.
  logic [3:0] dropped;

  // The cut repeats while the line goes on, as long as the queue's tail is
  // still this line's, so room for the next chunk appears group by group.
  logic cut_allowed;

  assign cut_allowed = (abandon | (read_sequence == parse_sequence + 2'd1))
                     & (current_count == 4'(window_count) + queue_count) & ~arrival_next
                     & (line_need >= 4'd3);
  assign dropped = (cut_allowed & ((current_count + 4'(accepted_current)) > line_need))
                 ? current_count + 4'(accepted_current) - line_need : 4'd0;

  // SOURCES
  // Stream word i after the window start: window, then queue, then arrivals.
  logic [47:0] source_word [6];
  logic        source_flag [6];

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      logic [3:0] queued;
      logic [3:0] arriving;
      logic [2:0] slot;
      queued = 4'(index) - 4'(window_count);
      arriving = queued - queue_count;
      slot = read_pointer + queued[2:0];
      if (index < int'(window_count)) begin
        source_word[index] = window_word[index];
        source_flag[index] = window_flag[index];
      end else if (queued < queue_count) begin
        source_word[index] = queue_word[slot];
        source_flag[index] = queue_beyond[slot];
      end else begin
        source_word[index] = arrival[arriving[2:0] + flight_base];
        source_flag[index] = flight_partial & (arriving == 4'(arrival_words) - 4'd1);
      end
    end
  end

  // CANDIDATES PER TAKE COUNT
  // Only words of the parse's segment enter the window.
  logic [1:0]  used     [4];
  logic [2:0]  moved    [4];
  logic [1:0]  filled   [4];
  logic [2:0]  pointer_after [4];
  logic [3:0]  queued_after  [4];
  logic [3:0]  current_after [4];

  always_comb begin
    for (int count = 0; count < 4; count++) begin
      logic [3:0] eligible;
      logic [3:0] space;
      logic [3:0] behind;
      used[count] = (4'(count) > current_count) ? 2'(current_count) : 2'(count);
      space = 4'd3 - 4'(window_count) + 4'(used[count]);
      behind = queue_count + 4'(accepted);
      eligible = current_count + 4'(accepted_current) - dropped - 4'(window_count);
      moved[count] = 3'((space < behind) ? ((space < eligible) ? space : eligible)
                                         : ((behind < eligible) ? behind : eligible));
      filled[count] = 2'(4'(window_count) - 4'(used[count]) + 4'(moved[count]));
      pointer_after[count] = read_pointer + moved[count];
      queued_after[count] = queue_count + 4'(accepted) - dropped - 4'(moved[count]);
      current_after[count] = current_count - 4'(used[count]) + 4'(accepted_current) - dropped;
    end
  end

  // UPDATE
  always_ff @(posedge clk) begin
    for (int word = 0; word < 3; word++) begin
      window_word[word] <= source_word[word + int'(used[take])];
      window_flag[word] <= source_flag[word + int'(used[take])];
    end
    for (int word = 0; word < 6; word++) begin
      if (word < int'(accepted)) begin
        queue_word[write_pointer + 3'(word)] <= arrival[3'(word) + flight_base];
        queue_beyond[write_pointer + 3'(word)] <= flight_partial & (word == int'(arrival_words) - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
      current_count <= '0;
      parse_sequence <= 2'd1;
    end else begin
      write_pointer <= write_pointer + accepted - 3'(dropped);
      if (new_segment) begin
        window_count <= '0;
        read_pointer <= read_pointer + 3'(current_count - 4'(window_count));
        queue_count <= queue_count + 4'(accepted) - (current_count - 4'(window_count));
        current_count <= queue_count - (current_count - 4'(window_count)) + 4'(accepted_current);
      end else begin
        window_count <= filled[take];
        read_pointer <= pointer_after[take];
        queue_count <= queued_after[take];
        current_count <= current_after[take];
      end
      parse_sequence <= next_parse_sequence;
    end
  end

  // WINDOW OUTPUT
  logic parse_delivered;

  assign parse_delivered = (read_sequence == parse_sequence + 2'd1)
                         | ((read_sequence == parse_sequence) & active & emit_done & ~flight);

  // Right after a release the window is empty, so the queue's head is shown
  // instead. A slice's first line then takes its first words in the switch
  // cycle itself. Only queued words are shown, to keep the macro read data
  // out of the parse loop.
  logic from_queue;

  assign from_queue = (window_count == 2'd0) & (queue_count >= 4'd3) & (current_count >= 4'd3);

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      if (from_queue) begin
        window[48 * word +: 48] = queue_word[read_pointer + 3'(word)];
        window_beyond[word] = queue_beyond[read_pointer + 3'(word)];
      end else if (word < int'(window_count)) begin
        window[48 * word +: 48] = window_word[word];
        window_beyond[word] = window_flag[word];
      end else begin
        window[48 * word +: 48] = 48'd0;
        window_beyond[word] = 1'b1;
      end
    end
  end

  // The window only ever holds words of the parse's segment, so it shows all
  // that is left once the segment is delivered and the counts agree.
  assign window_ready = (window_count == 2'd3) | from_queue
                      | (parse_delivered & (current_count == 4'(window_count)));
  assign window_starved = ~window_ready & ~written;

  // SEGMENT CONTROL
  line_t incoming;
  logic  extension;

  assign absorb_current = (absorbed == 2'd0) & (line_count != 2'd0) & ~line_pop;
  // A chunk usually ends in unused bytes. Once the window and queue hold every
  // word the line can still take, the rest of the chunk is left unread and the
  // next chunk is read ahead, so the next line finds its words in place.
  assign absorb_next = (absorbed == 2'd1) & (line_count == 2'd2) & ~line_pop
                     & (line_next.extend | (emit_done & ~flight) | (line_need <= current_count));
  assign abandon = absorb_next & ~line_next.extend;
  assign incoming = absorb_current ? line_current : line_next;
  assign extension = incoming.extend & active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      absorbed <= '0;
      read_sequence <= '0;
      position <= '0;
      distance <= '0;
      end_count <= '0;
      end_byte <= '0;
      stream_end <= 1'b0;
      stream_line <= '0;
      chunk_bytes <= '0;
      start_byte <= '0;
      bytes_left <= '0;
      emit_done <= 1'b0;
      primed <= 1'b0;
      deferred <= 1'b0;
      rb_rd_count <= '0;
    end else begin
      absorbed <= absorbed - 2'(line_pop & (absorbed != 2'd0)) + 2'(absorb_current | absorb_next);

      // A listed line that extends the stream is already covered by the extent.
      if ((absorb_current | absorb_next) & ~extension) begin
        active <= 1'b1;
        read_sequence <= read_sequence + 2'd1;
        position <= incoming.start;
        distance <= incoming.end_count - incoming.start.count;
        end_count <= incoming.end_count;
        end_byte <= incoming.end_byte;
        stream_end <= incoming.stream_end;
        stream_line <= incoming.line;
        chunk_bytes <= incoming.bytes;
        start_byte <= incoming.start_byte;
        bytes_left <= 17'(incoming.bytes);
        primed <= 1'b0;
        deferred <= 1'b0;
        emit_done <= 1'b0;
        rb_rd_count <= incoming.start.count;
      end else begin
        if (self_extend) begin
          end_count <= end_count + 16'(extend_sum[16:3]);
          end_byte <= extend_sum[2:0];
          stream_line <= stream_line + 16'd1;
          stream_end <= (stream_line + 16'd1) == last_slice_line;
        end
        if (issue) begin
          position.count <= position.count + 16'd3;
          position.row <= position.row + 6'd1;
          primed <= 1'b1;
          deferred <= defer;
          emit_done <= emit_final;
          rb_rd_count <= ($signed(distance) > 16'sd3) ? position.count + 16'd3 : end_count;
        end
        distance <= distance - (issue ? 16'd3 : 16'd0) + (self_extend ? 16'(extend_sum[16:3]) : 16'd0);
        if (issue & emit_final) begin
          bytes_left <= 17'd0;
        end else begin
          bytes_left <= bytes_left - ((issue & ~defer) ? 17'(6 * full_words) : 17'd0)
                      + (self_extend ? 17'(chunk_bytes) : 17'd0);
        end
      end

      // The slice line ends the stream. Its chunk's unread tail is released at
      // once, since no later line of this decoder moves past it.
      if (line_pop & (absorbed == 2'd1) & ~(line_count == 2'd2 & line_next.extend)) begin
        active <= 1'b0;
        rb_rd_count <= line_current.end_count;
      end
    end
  end

  assign idle = ~active & ~flight & (queue_count == 4'd0) & (window_count == 2'd0) & (absorbed == 2'd0);

endmodule
