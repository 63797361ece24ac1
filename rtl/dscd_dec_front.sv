// Decoder front end: slice lines, rate-buffer reads, parse, rate model and slice contexts.
module dscd_dec_front
  import dscd_pkg::*;
  import dscd_dec_pkg::*;
#(
  parameter int DECODER = 0
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [767:0]  pps,
  input  logic          cfg_valid,

  // rate buffer
  output logic [2:0]    rb_re,
  output logic [17:0]   rb_raddr,
  input  logic [191:0]  rb_rdata,
  input  logic [15:0]   rb_wr_count,
  output logic [15:0]   rb_rd_count,

  // groups to the back end
  output logic          group_valid,
  input  logic          group_ready,
  output logic          group_line_start,
  output logic          group_line_end,
  output logic          group_first_line,
  output logic [2:0]    group_context,
  output logic [3:0]    group_slice,
  output logic [7:0]    group_index,
  output logic [15:0]   group_line,
  output logic [4:0]    group_qp,
  output logic [14:0]   group_qlevel,
  output logic [2:0]    group_midpoint,
  output logic          group_ich,
  output logic [14:0]   group_ich_index,
  output logic [107:0]  group_residual,
  output logic [1:0]    group_flatness,
  output logic          group_bp,
  output logic [2:0]    group_bp_vector,
  output logic [7:0]    group_bits,

  // next slice line
  output logic          next_valid,
  output logic [2:0]    next_context,
  output logic          next_first_line,

  // status
  output logic          stat_group,
  output logic          stat_slice_start,
  output logic          stat_parse_stall,
  output logic          stat_wait,
  output logic          err_chunk,
  output logic          idle
);

  // SETTINGS
  // Registered, since the parameter set only changes while the decoder is
  // idle. slice_width is a multiple of 3, so the group count is an exact
  // product with the inverse of 3 modulo 2^16.
  logic [3:0]  bits_per_component;
  logic        block_pred_enable;
  logic [4:0]  flatness_min_qp;
  logic [4:0]  flatness_max_qp;
  logic [15:0] groups;
  logic [7:0]  last_group;                        // groups per slice line minus one
  logic [15:0] last_slice_line;

  always_ff @(posedge clk) begin
    bits_per_component <= pps_bits_per_component(pps);
    block_pred_enable <= pps_block_pred_enable(pps);
    flatness_min_qp <= pps_flatness_min_qp(pps);
    flatness_max_qp <= pps_flatness_max_qp(pps);
    groups <= pps_slice_width(pps) * 16'hAAAB;
    last_group <= 8'(groups - 16'd1);
    last_slice_line <= pps_slice_height(pps) - 16'd1;
  end

  // WRITE COUNT
  // Registered on arrival, since the demultiplexer sits far from decoder 1.
  // A count one cycle old only delays a read.
  logic [15:0] written_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_count <= '0;
    end else begin
      written_count <= rb_wr_count;
    end
  end

  // SLICE LINES
  logic [1:0] line_count;
  line_t      line_current;
  line_t      line_next;
  logic       line_pop;
  logic       sequencer_idle;
  logic       walking;

  dscd_dec_sequencer #(.DECODER(DECODER)) u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .pps           (pps),
    .cfg_valid     (cfg_valid),
    .written_count (written_count),
    .line_pop      (line_pop),
    .line_count    (line_count),
    .line_current  (line_current),
    .line_next     (line_next),
    .walking       (walking),
    .idle          (sequencer_idle)
  );

  // RATE BUFFER READER
  // Every group takes at most three words, so the words a line can still take
  // follow from the groups it has left.
  logic [3:0]   line_need;
  logic [143:0] window;
  logic [2:0]   window_beyond;
  logic         window_ready;
  logic         window_starved;
  logic [1:0]   take;
  logic         reader_idle;

  dscd_dec_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .rb_re          (rb_re),
    .rb_raddr       (rb_raddr),
    .rb_rdata       (rb_rdata),
    .written_count  (written_count),
    .rb_rd_count    (rb_rd_count),
    .line_count     (line_count),
    .line_current   (line_current),
    .line_next      (line_next),
    .line_pop       (line_pop),
    .line_need      (line_need),
    .last_slice_line (last_slice_line),
    .window         (window),
    .window_beyond  (window_beyond),
    .window_ready   (window_ready),
    .window_starved (window_starved),
    .take           (take),
    .idle           (reader_idle)
  );

  // LINE CONTROL
  typedef enum logic [1:0] {
    WAIT_LINE,                                    // no slice line under way
    SWITCH,                                       // save, load or clear the slice state
    PARSE,
    DRAIN                                         // last group parsed, line not yet released
  } phase_t;

  phase_t     phase;
  logic [7:0] index;                              // group inside the slice line
  logic       supergroup_start;                   // index is a multiple of 4
  logic       bp_present;                         // block prediction fields in this group
  logic       have_line;                          // the live state belongs to a slice
  logic [2:0] live_context;
  logic       parse;
  logic       fill_start;
  logic       switch_now;
  logic       stage_valid;
  logic       stage_moves;
  logic       output_free;
  logic       line_error;
  logic       take_beyond;
  logic       line_last_group;
  logic       slice_last;
  logic       rate_ready;                         // rate settings derived
  logic       last_line;                          // current line is the slice's last
  logic [1:0] line_class;

  assign output_free = ~group_valid | group_ready;
  assign stage_moves = stage_valid & output_free;
  assign line_last_group = index == last_group;

  always_comb begin
    logic [7:0] groups_left;
    groups_left = last_group - index;
    if (phase == DRAIN) begin
      line_need = 4'd0;
    end else if (phase != PARSE || groups_left > 8'd3) begin
      line_need = 4'd15;
    end else begin
      line_need = 4'(groups_left * 8'd3 + 8'd3);
    end
  end
  assign slice_last = line_last_group & last_line;

  // A group is parsed only when the window holds the words it may take and
  // the parsed-group register is free.
  assign parse = (phase == PARSE) & window_ready & (~stage_valid | stage_moves);

  // A slice line is released once its next line is listed, so the reader
  // knows whether the queue is flushed.
  assign line_pop = (phase == DRAIN) & ((line_count == 2'd2) | (~walking & (line_count == 2'd1)));

  // The last group's extraction must be done before its state is saved.
  assign switch_now = (phase == SWITCH) & ~stage_valid & (~line_current.first_line | window_ready);
  assign fill_start = switch_now & line_current.first_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= WAIT_LINE;
      index <= '0;
      supergroup_start <= 1'b0;
      bp_present <= 1'b0;
      have_line <= 1'b0;
      live_context <= '0;
      line_error <= 1'b0;
    end else begin
      case (phase)
        WAIT_LINE: begin
          if (cfg_valid & rate_ready & (line_count != 2'd0)) begin
            phase <= SWITCH;
          end
        end
        SWITCH: begin
          if (switch_now) begin
            phase <= PARSE;
            index <= '0;
            supergroup_start <= 1'b1;
            bp_present <= 1'b0;
            have_line <= 1'b1;
            live_context <= line_current.slice_context;
            line_error <= 1'b0;
          end
        end
        PARSE: begin
          if (parse) begin
            index <= index + 8'd1;
            supergroup_start <= index[1:0] == 2'd3;
            bp_present <= block_pred_enable & (index >= 8'd3);
            if (line_last_group) begin
              phase <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (line_pop) begin
            phase <= (line_count == 2'd2) ? SWITCH : WAIT_LINE;
          end
        end
      endcase
      if (parse & take_beyond) begin
        line_error <= 1'b1;
      end
    end
  end

  assign err_chunk = parse & take_beyond & ~line_error;

  // LINE FLAGS
  // line_current only changes at a release, ahead of the next parse.
  always_ff @(posedge clk) begin
    last_line <= line_current.line == last_slice_line;
    line_class <= (line_current.line == 16'd0) ? 2'd0 : (line_current.line == 16'd1) ? 2'd1 : 2'd2;
  end

  // LIVE STATE
  logic [287:0] funnel_state;
  logic [20:0]  fill_state;
  logic [51:0]  rate_state;
  logic [11:0]  basis_last;                       // basis of the last extracted group
  logic [11:0]  basis_before;                     // basis of the group before it
  logic [1:0]   pending_flatness;
  logic [386:0] live_state;
  logic [386:0] stored_state;
  logic         load;
  logic         save;

  assign live_state = {funnel_state, fill_state, rate_state, basis_last, basis_before, pending_flatness};

  // The live state continues when the next line is of the same slice, and a
  // first line starts from the slice start values, so only a change of slice
  // touches the store.
  assign load = switch_now & ~line_current.first_line & ~line_current.same_slice;
  assign save = switch_now & have_line & ~line_current.same_slice;

  dscd_dec_context #(.WIDTH(387)) u_context (
    .clk         (clk),
    .write       (save),
    .write_index (live_context),
    .write_data  (live_state),
    .read_index  (line_current.slice_context),
    .read_data   (stored_state)
  );


  // PARSE
  logic [4:0]   qp;
  logic [7:0]   bits;
  logic         flatness_present;
  logic [1:0]   flatness;
  logic [152:0] parsed_funnel;
  logic [14:0]  parsed_offset;
  logic [11:0]  parsed_size;
  logic [11:0]  parsed_qlevel;
  logic [2:0]   parsed_midpoint;
  logic         parsed_ich;
  logic         parsed_bp;
  logic [2:0]   parsed_bp_vector;
  logic [4:0]   qp_upcoming;
  logic [11:0]  basis_upcoming;
  logic [11:0]  setup_qlevel;
  logic [11:0]  setup_max_size;
  logic [11:0]  setup_predicted;
  logic [11:0]  setup_code_max;
  logic         setup_flatness_range;
  logic [11:0]  basis;

  // SETUP OF THE NEXT GROUP
  // The basis two groups back of the next parsed group is the one extracted
  // in this cycle, or one of the two already held.
  always_comb begin
    if (fill_start) begin
      basis_upcoming = '0;
    end else if (load) begin
      basis_upcoming = stored_state[13 -: 12];
    end else if (parse) begin
      basis_upcoming = stage_moves ? basis : basis_last;
    end else begin
      basis_upcoming = stage_valid ? basis_last : basis_before;
    end
  end

  dscd_dec_setup u_setup (
    .clk                (clk),
    .bits_per_component (bits_per_component),
    .flatness_min_qp    (flatness_min_qp),
    .flatness_max_qp    (flatness_max_qp),
    .qp                 (qp_upcoming),
    .basis              (basis_upcoming),
    .qlevel             (setup_qlevel),
    .max_size           (setup_max_size),
    .predicted          (setup_predicted),
    .code_max           (setup_code_max),
    .flatness_range     (setup_flatness_range)
  );

  dscd_dec_parse u_parse (
    .clk                (clk),
    .bits_per_component (bits_per_component),
    .parse              (parse),
    .fill_start         (fill_start),
    .load               (load),
    .load_funnel        (stored_state[386 -: 288]),
    .load_fill          (stored_state[98 -: 21]),
    .funnel_state       (funnel_state),
    .fill_state         (fill_state),
    .supergroup_start   (supergroup_start),
    .bp_present         (bp_present),
    .slice_last         (slice_last),
    .qlevel             (setup_qlevel),
    .max_size           (setup_max_size),
    .predicted          (setup_predicted),
    .code_max           (setup_code_max),
    .flatness_range     (setup_flatness_range),
    .window             (window),
    .window_beyond      (window_beyond),
    .take               (take),
    .take_beyond        (take_beyond),
    .group_bits         (bits),
    .flatness_present   (flatness_present),
    .flatness           (flatness),
    .parsed_funnel      (parsed_funnel),
    .parsed_offset      (parsed_offset),
    .parsed_size        (parsed_size),
    .parsed_qlevel      (parsed_qlevel),
    .parsed_midpoint    (parsed_midpoint),
    .parsed_ich         (parsed_ich),
    .parsed_bp          (parsed_bp),
    .parsed_bp_vector   (parsed_bp_vector)
  );

  // RATE MODEL
  dscd_dec_rate u_rate (
    .clk              (clk),
    .rst_n            (rst_n),
    .pps              (pps),
    .parse            (parse),
    .slice_start      (fill_start),
    .load             (load),
    .load_state       (stored_state[77 -: 52]),
    .state            (rate_state),
    .first_group      (line_current.first_line & (index == 8'd0)),
    .line_class       (line_class),
    .next_supergroup  (index[1:0] == 2'd3),
    .pending_flatness (pending_flatness),
    .group_bits       (bits),
    .ready            (rate_ready),
    .qp               (qp),
    .qp_upcoming      (qp_upcoming)
  );

  // PENDING FLATNESS
  always_ff @(posedge clk) begin
    if (fill_start) begin
      pending_flatness <= 2'd0;
    end else if (load) begin
      pending_flatness <= stored_state[1:0];
    end else if (parse & (index[1:0] == 2'd0)) begin
      pending_flatness <= flatness_present ? flatness : 2'd0;
    end
  end

  // PARSED GROUP STAGE
  logic       stage_line_start;
  logic       stage_line_end;
  logic       stage_first_line;
  logic [2:0] stage_context;
  logic [3:0] stage_slice;
  logic [7:0] stage_index;
  logic [15:0] stage_line;
  logic [4:0] stage_qp;
  logic [1:0] stage_flatness;
  logic [7:0] stage_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (parse) begin
      stage_valid <= 1'b1;
    end else if (stage_moves) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (parse) begin
      stage_line_start <= index == 8'd0;
      stage_line_end <= line_last_group;
      stage_first_line <= line_current.first_line;
      stage_context <= line_current.slice_context;
      stage_slice <= line_current.slice;
      stage_index <= index;
      stage_line <= line_current.line;
      stage_qp <= qp;
      stage_flatness <= flatness_present ? flatness : 2'b00;
      stage_bits <= bits;
    end
  end

  // EXTRACTION
  logic [107:0] residual;
  logic [14:0]  ich_index;

  dscd_dec_extract u_extract (
    .parsed_funnel  (parsed_funnel),
    .parsed_offset  (parsed_offset),
    .parsed_size    (parsed_size),
    .parsed_qlevel  (parsed_qlevel),
    .parsed_ich     (parsed_ich),
    .basis_previous (basis_last),
    .residual       (residual),
    .ich_index      (ich_index),
    .basis          (basis)
  );

  always_ff @(posedge clk) begin
    if (fill_start) begin
      basis_last <= '0;
      basis_before <= '0;
    end else if (load) begin
      basis_last <= stored_state[25 -: 12];
      basis_before <= stored_state[13 -: 12];
    end else if (stage_moves) begin
      basis_last <= basis;
      basis_before <= basis_last;
    end
  end

  // GROUP OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (stage_moves) begin
      group_valid <= 1'b1;
    end else if (group_ready) begin
      group_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_moves) begin
      group_line_start <= stage_line_start;
      group_line_end <= stage_line_end;
      group_first_line <= stage_first_line;
      group_context <= stage_context;
      group_slice <= stage_slice;
      group_index <= stage_index;
      group_line <= stage_line;
      group_qp <= stage_qp;
      group_qlevel <= {1'b0, parsed_qlevel[11:8], 1'b0, parsed_qlevel[7:4], 1'b0, parsed_qlevel[3:0]};
      group_midpoint <= parsed_midpoint;
      group_ich <= parsed_ich;
      group_ich_index <= ich_index;
      group_residual <= residual;
      group_flatness <= stage_flatness;
      group_bp <= parsed_bp;
      group_bp_vector <= parsed_bp_vector;
      group_bits <= stage_bits;
    end
  end

  // NEXT SLICE LINE
  // The next line is announced from the transfer of the current line's first
  // group on, so the back end never mistakes it for the current one.
  logic start_transfer;
  logic started;

  assign start_transfer = group_valid & group_ready & group_line_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (start_transfer) begin
      started <= 1'b1;
    end else if (line_pop) begin
      started <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (start_transfer | (~next_valid & started & ~line_pop)) begin
      next_valid <= line_count == 2'd2;
      next_context <= line_next.slice_context;
      next_first_line <= line_next.first_line;
    end
  end

  // STATUS
  assign stat_group = parse;
  assign stat_slice_start = (phase == SWITCH) | (phase == DRAIN);
  assign stat_parse_stall = (phase == PARSE) & ~parse & ~window_ready & ~window_starved;
  assign stat_wait = (phase == PARSE) & ~parse & ~stat_parse_stall;
  assign idle = sequencer_idle & reader_idle & (phase == WAIT_LINE) & ~stage_valid & ~group_valid;

endmodule
