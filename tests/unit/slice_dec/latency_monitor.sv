// Measures the decode latency of one slice decoder from each group's rate-buffer reads to its reorder-bank write.
module latency_monitor #(
  parameter int DECODER = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // rate-buffer reads and the reader
  input  logic [2:0]  rb_re,
  input  logic        flight,
  input  logic [2:0]  flight_words,
  input  logic [1:0]  flight_sequence,
  input  logic        read_restart,              // the reader starts a new segment
  input  logic [1:0]  read_sequence,
  input  logic [1:0]  parse_sequence,
  input  logic [1:0]  shown,                     // words the parse sees, 0 to 3
  input  logic        window_ready,
  input  logic        reader_blocked,            // no step for lack of queue room or of the next chunk
  input  logic        step,                      // the reader issues a read step
  input  logic        final_step,                // the step is the last of its chunk
  input  logic        first_step,                // the step is the first of its segment
  input  logic [2:0]  step_words,                // words the step stages

  // parse and slice state
  input  logic [1:0]  phase,
  input  logic        first_line,
  input  logic        stage_valid,
  input  logic        stage_moves,
  input  logic        parse,
  input  logic        fill_start,
  input  logic        load,
  input  logic        save,
  input  logic [2:0]  live_context,
  input  logic [2:0]  load_context,
  input  logic [2:0]  request,
  input  logic [17:0] length,                    // substream c at [6c+5:6c]
  input  logic [20:0] fill,                      // substream c at [7c+6:7c]

  // back end
  input  logic        group_valid,
  input  logic        group_ready,
  input  logic        take,
  input  logic [1:0]  rob_we
);

  localparam logic [1:0] SWITCH = 2'd1;
  localparam logic [1:0] PARSE = 2'd2;

  // Cycle c is the cycle that ends at the c-th rising edge after reset.
  int cycle;
  int last_read [4];                             // latest rate-buffer read of each segment

  // PER-CYCLE STATE
  // A parse held for window words, and the latest read of the words it
  // still lacked; words not yet arrived count as read in that cycle.
  bit held_window [$];
  int held_read [$];
  bit back_hold [$];
  bit reader_hold [$];

  // WORDS
  // Every word the reader delivered, by segment and in stream order.
  typedef struct {
    int read;                                    // rate-buffer read that completed the word
    int arrive;
    int visible;                                 // first cycle in the parse's window
    int queued;                                  // cycles out of the window behind earlier words
  } word_t;

  word_t emitted [4][$];
  int    taken [4];
  int    hidden [4];                             // first word not yet seen by the parse

  // FUNNELS
  typedef struct {
    word_t word;
    int    handed;                               // parse cycle the word reached
    int    handoff_group;                        // group parsed then, -1 at a slice start
    int    bits;
  } piece_t;

  typedef struct {
    piece_t piece [3][4];
    int     count [3];
    bit     known [3];
  } funnels_t;

  funnels_t live;
  funnels_t stored [8];

  // GROUPS
  typedef struct {
    int     group;
    piece_t piece;
  } use_t;

  use_t   uses [$];                              // every word piece each group took bits from
  piece_t window_words [$];                      // words in the window at each parse
  int     group_parse [$];
  int     group_transfer [$];
  int     writes [$];                            // cycle of every reorder-bank write
  bit     group_beyond [$];                      // took bits of a zero word past its chunk end
  int     parsed;
  int     transferred;
  int     errors;

  // READ STEPS
  int     final_steps;
  int     final_five;                            // last steps that stage five words
  int     single_steps;                          // chunks read in one step

  initial begin
    cycle = 0;
    for (int segment = 0; segment < 4; segment++) begin
      last_read[segment] = -1;
    end
    parsed = 0;
    transferred = 0;
    errors = 0;
    final_steps = 0;
    final_five = 0;
    single_steps = 0;
    held_window.push_back(1'b0);
    held_read.push_back(-1);
    back_hold.push_back(1'b0);
    reader_hold.push_back(1'b0);
    for (int segment = 0; segment < 4; segment++) begin
      taken[segment] = 0;
      hidden[segment] = 0;
    end
    for (int component = 0; component < 3; component++) begin
      live.count[component] = 0;
      live.known[component] = 1'b0;
    end
    for (int slot = 0; slot < 8; slot++) begin
      stored[slot] = live;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      int base;
      int slot;
      int lacking;
      bit beyond;

      cycle++;

      // CYCLE STATE
      base = taken[parse_sequence];
      lacking = -1;
      for (int index = base + int'(shown); index < base + 3; index++) begin
        if (index < emitted[parse_sequence].size()) begin
          lacking = (emitted[parse_sequence][index].read > lacking) ? emitted[parse_sequence][index].read : lacking;
        end else begin
          lacking = cycle;
        end
      end
      held_window.push_back(~window_ready & (((phase == PARSE) & (~stage_valid | stage_moves))
                                             | ((phase == SWITCH) & first_line & ~stage_valid)));
      held_read.push_back(lacking);
      back_hold.push_back(group_valid & ~group_ready);
      reader_hold.push_back(reader_blocked);

      // FUNNEL FILLS
      for (int component = 0; component < 3; component++) begin
        if (live.known[component]) begin
          int bits;
          bits = 0;
          for (int piece = 0; piece < live.count[component]; piece++) begin
            bits += live.piece[component][piece].bits;
          end
          if (bits != int'(fill[7 * component +: 7])) begin
            $error("decoder %0d: latency monitor holds %0d bits of substream %0d, the funnel %0d",
                   DECODER, bits, component, fill[7 * component +: 7]);
            errors++;
            live.known[component] = 1'b0;
          end
        end
      end

      // WORDS IN THE READER
      // A word outside the window waits behind earlier words when the window
      // is full or the word belongs to a later slice line.
      for (int segment = 0; segment < 4; segment++) begin
        for (int index = hidden[segment]; index < emitted[segment].size(); index++) begin
          if (2'(segment) == parse_sequence && index < taken[segment] + int'(shown)) begin
            emitted[segment][index].visible = cycle;
            hidden[segment] = index + 1;
          end else if (2'(segment) != parse_sequence || shown == 2'd3) begin
            emitted[segment][index].queued++;
          end
        end
      end
      if (read_restart) begin
        emitted[2'(read_sequence + 2'd1)].delete();
        taken[2'(read_sequence + 2'd1)] = 0;
        hidden[2'(read_sequence + 2'd1)] = 0;
      end
      if (flight) begin
        for (int word = 0; word < int'(flight_words); word++) begin
          emitted[flight_sequence].push_back('{last_read[flight_sequence], cycle, -1, 0});
        end
      end
      if (rb_re != 3'b000) begin
        last_read[read_sequence] = cycle;
      end
      if (step && final_step) begin
        final_steps++;
        final_five += int'(step_words == 3'd5);
        single_steps += int'(first_step);
      end

      // PARSE AND HAND-OFF
      // The words in the window at a parse are needed by it as well, so they
      // count as used by the parsed group and, through the funnel, by the
      // groups whose bits the hand-off brings.
      if (parse || fill_start) begin
        for (int index = base; index < base + int'(shown); index++) begin
          window_words.push_back('{emitted[parse_sequence][index], cycle, fill_start ? -1 : parsed, 0});
        end
      end
      if (save) begin
        stored[live_context] = live;
      end
      if (load) begin
        live = stored[load_context];
      end
      beyond = 1'b0;
      if (!load && (parse || fill_start)) begin
        slot = 0;
        for (int component = 0; component < 3; component++) begin
          if (fill_start) begin
            live.count[component] = 0;
            live.known[component] = 1'b1;
          end
          if (parse) begin
            int left;
            left = int'(length[6 * component +: 6]);
            while (left > 0 && live.count[component] > 0) begin
              piece_t head;
              head = live.piece[component][0];
              if (head.word.read >= 0) begin
                uses.push_back('{parsed, head});
              end else begin
                beyond = 1'b1;
              end
              if (head.bits > left) begin
                live.piece[component][0].bits = head.bits - left;
                left = 0;
              end else begin
                left -= head.bits;
                for (int piece = 0; piece < 3; piece++) begin
                  live.piece[component][piece] = live.piece[component][piece + 1];
                end
                live.count[component]--;
              end
            end
            if (left > 0 && live.known[component]) begin
              $error("decoder %0d: group %0d takes more bits of substream %0d than the monitor holds",
                     DECODER, parsed, component);
              errors++;
            end
          end
          if (request[component]) begin
            word_t word;
            // A zero word past the chunk end was never read.
            word = '{-1, -1, -1, 0};
            if (base + slot < emitted[parse_sequence].size()) begin
              word = emitted[parse_sequence][base + slot];
            end
            live.piece[component][live.count[component]] = '{word, cycle, fill_start ? -1 : parsed, 48};
            live.count[component]++;
            slot++;
          end
        end
        taken[parse_sequence] = base + slot;
      end
      if (parse) begin
        group_parse.push_back(cycle);
        group_transfer.push_back(-1);
        group_beyond.push_back(beyond);
        parsed++;
      end

      // BACK END
      if (take) begin
        group_transfer[transferred] = cycle;
        transferred++;
      end
      if (rob_we != 2'b00) begin
        writes.push_back(cycle);
      end
    end
  end

  // LATENCY
  // Literal: from the read of a word the group needed to the write of its
  // last pixel. Decode latency: the same less the cycles in which the group
  // waited behind earlier words or groups, for a later slice line, for a
  // reorder bank, for a word read later, or for the first pixel of a next
  // group that stalled.
  function automatic int held_for(input int first, input int last, input int after, input int read);
    int count;
    count = 0;
    for (int index = first; index <= last; index++) begin
      if (held_window[index] && index > after && held_read[index] <= read) begin
        count++;
      end
    end
    return count;
  endfunction

  // A reorder word holds four pixels and a group three, and every slice line
  // ends on a word boundary, so pixel 3g+2 of a decoder's groups is in its
  // write (3g+2) div 4. That write holds the next group's first pixel too
  // unless it ends with pixel 3g+2.
  function automatic int group_write(input int group);
    return ((3 * group + 2) / 4 < writes.size()) ? writes[(3 * group + 2) / 4] : -1;
  endfunction

  function automatic bit group_carried(input int group);
    return (3 * group + 2) % 4 != 3;
  endfunction

  function automatic int parse_before(input int group);
    return (group > 0) ? group_parse[group - 1] : -1;
  endfunction

  function automatic int decode_latency(input int group, input piece_t reached, output int literal);
    int waits;
    int parse_cycle;
    parse_cycle = group_parse[group];
    literal = group_write(group) - reached.word.read + 1;

    // in the reader
    // The last words of a chunk can be cut from bytes already read and wait
    // for queue room before the step that stages them.
    waits = reached.word.queued;
    for (int index = reached.word.read + 1; index < reached.word.arrive - 1; index++) begin
      waits += int'(reader_hold[index]);
    end
    waits += reached.handed - reached.word.visible
           - held_for(reached.word.visible, reached.handed - 1,
                      (reached.handoff_group < 0) ? -1 : parse_before(reached.handoff_group), reached.word.read);

    // in the funnel
    if (reached.handed < parse_cycle) begin
      waits += parse_cycle - reached.handed - 1
             - held_for(reached.handed + 1, parse_cycle - 1, parse_before(group), reached.word.read);
    end

    // to the back end and the reorder bank
    for (int index = parse_cycle + 1; index < group_transfer[group]; index++) begin
      waits += int'(back_hold[index]);
    end
    if (group_carried(group)) begin
      waits += group_transfer[group + 1] - group_transfer[group] - 1;
    end
    return literal - waits;
  endfunction

  function automatic void measure(input int group, input piece_t reached, ref int decode [], ref int literal []);
    int total;
    int measured;
    measured = decode_latency(group, reached, total);
    decode[group] = (measured > decode[group]) ? measured : decode[group];
    literal[group] = (total > literal[group]) ? total : literal[group];
  endfunction

  task automatic report(input string name, output int worst, output int worst_literal, output int groups,
                        output int past_end, output int failures);
    int file;
    int decode [];
    int literal [];
    int window_first [int];

    decode = new[parsed];
    literal = new[parsed];
    for (int entry = 0; entry < parsed; entry++) begin
      decode[entry] = -1;
      literal[entry] = -1;
    end
    foreach (window_words[entry]) begin
      if (!window_first.exists(window_words[entry].handed)) begin
        window_first[window_words[entry].handed] = entry;
      end
    end

    // A group needs the words it takes bits from, the window at the parse
    // that handed each of them over, and the window at its own parse.
    foreach (uses[entry]) begin
      int group;
      int handed;
      group = uses[entry].group;
      handed = uses[entry].piece.handed;
      if (group_write(group) < 0) begin
        continue;
      end
      measure(group, uses[entry].piece, decode, literal);
      if (window_first.exists(handed)) begin
        for (int index = window_first[handed]; index < window_words.size() && window_words[index].handed == handed;
             index++) begin
          measure(group, window_words[index], decode, literal);
        end
      end
    end
    for (int group = 0; group < parsed; group++) begin
      if (group_write(group) >= 0 && window_first.exists(group_parse[group])) begin
        for (int index = window_first[group_parse[group]];
             index < window_words.size() && window_words[index].handed == group_parse[group]; index++) begin
          measure(group, window_words[index], decode, literal);
        end
      end
    end

    worst = -1;
    worst_literal = -1;
    groups = 0;
    past_end = 0;
    failures = errors;
    file = $fopen(name, "w");
    for (int entry = 0; entry < parsed; entry++) begin
      $fdisplay(file, "d=%0d group=%0d parse=%0d transfer=%0d write=%0d latency=%0d literal=%0d", DECODER, entry,
                group_parse[entry], group_transfer[entry], group_write(entry), decode[entry], literal[entry]);
      // A group decoded from zero words past its chunk end has no read to
      // count from; every other group must be measured.
      if (decode[entry] >= 0) begin
        groups++;
        worst = (decode[entry] > worst) ? decode[entry] : worst;
        worst_literal = (literal[entry] > worst_literal) ? literal[entry] : worst_literal;
      end else if (group_beyond[entry]) begin
        past_end++;
      end else begin
        failures++;
      end
    end
    $fclose(file);
  endtask

endmodule
