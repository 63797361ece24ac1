// Unit test of the decoder back end against the model's per-group trace of one decoder.
module tb_rec_top;
  import dscd_pkg::*;

  localparam int CONTEXT_BITS = $clog2(SLICE_CONTEXTS);
  localparam int MAX_GROUPS = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = !clk;

  // VECTORS
  logic [767:0] pps_file [1];
  logic [287:0] vectors [MAX_GROUPS];
  int           groups;
  int           gap_percent;
  int           release_delay;
  int           use_next;
  int           seed;
  int           slice_width;
  int           line_words;

  function automatic logic [31:0] expected_pixel(int group, int k);
    expected_pixel = vectors[group][187 + 32 * k +: 32];
  endfunction

  // DEVICE UNDER TEST
  logic [767:0]            pps;
  logic                    cfg_valid;
  logic                    group_valid;
  logic                    group_ready;
  logic [287:0]            current;
  logic                    next_valid;
  logic [CONTEXT_BITS-1:0] next_context;
  logic                    next_first_line;
  logic [1:0]              lb_ce;
  logic [1:0]              lb_we;
  logic [15:0]             lb_addr;
  logic [511:0]            lb_wdata;
  logic [511:0]            lb_rdata;
  logic [1:0]              rob_we;
  logic [7:0]              rob_addr;
  logic [127:0]            rob_wdata;
  logic                    rob_done;
  logic                    rob_release;
  logic [1:0]              stat_pixels;
  logic                    idle;
  logic [1:0]              rob_rd_en;
  logic [7:0]              rob_rd_addr;
  logic [127:0]            rob_rd_data [2];

  dscd_rec_top #(.DECODER(0)) u_dut (
    .clk,
    .rst_n,
    .pps,
    .cfg_valid,
    .group_valid,
    .group_ready,
    .group_line_start (current[0]),
    .group_line_end   (current[1]),
    .group_first_line (current[2]),
    .group_ich        (current[3]),
    .group_bp         (current[4]),
    .group_bp_vector  (current[7:5]),
    .group_midpoint   (current[10:8]),
    .group_context    (current[11 +: CONTEXT_BITS]),
    .group_slice      ({current[18:16], 1'b0}),
    .group_index      (current[26:19]),
    .group_line       (current[42:27]),
    .group_qp         (current[48:43]),
    .group_qlevel     (current[63:49]),
    .group_ich_index  (current[78:64]),
    .group_residual   (current[186:79]),
    .next_valid,
    .next_context,
    .next_first_line,
    .lb_ce,
    .lb_we,
    .lb_addr,
    .lb_wdata,
    .lb_rdata,
    .rob_we,
    .rob_addr,
    .rob_wdata,
    .rob_done,
    .rob_release,
    .stat_pixels,
    .idle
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
  // The decoder's group slice numbers are 2 x context (decoder 0); the vectors of decoder 1
  // are run through the same instance with their slice bit dropped.
  int   position;
  int   line_starts_taken;
  int   last_start;
  int   errors;
  logic take;

  assign take = group_valid && group_ready;
  assign current = vectors[position];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 0;
      group_valid <= 1'b0;
      line_starts_taken <= 0;
      last_start <= -1;
    end else begin
      int next_position;
      next_position = position + (take ? 1 : 0);
      position <= next_position;
      if (take && current[0]) begin
        line_starts_taken <= line_starts_taken + 1;
        last_start <= position;
      end
      if (!group_valid || take) begin
        group_valid <= next_position < groups && $urandom_range(99) >= gap_percent;
      end
    end
  end

  // next_* describe the line after the last line start taken, from the next cycle on
  always_comb begin
    int search;
    next_valid = 1'b0;
    next_context = '0;
    next_first_line = 1'b0;
    search = last_start + 1;
    while (search < groups && !vectors[search][0]) begin
      search++;
    end
    if (use_next != 0 && search < groups) begin
      next_valid = 1'b1;
      next_context = vectors[search][11 +: CONTEXT_BITS];
      next_first_line = vectors[search][2];
    end
  end

  // RECONSTRUCTED PIXELS
  int post_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_group <= 0;
    end else if (u_dut.post_valid) begin
      for (int k = 0; k < 3; k++) begin
        if (u_dut.post_pixels[32 * k +: 32] !== expected_pixel(post_group, k)) begin
          if (errors < 12) begin
            $display("group %0d (line %0d index %0d) pixel %0d: %h expected %h",
                     post_group, vectors[post_group][42:27], vectors[post_group][26:19], k,
                     u_dut.post_pixels[32 * k +: 32], expected_pixel(post_group, k));
          end
          errors <= errors + 1;
        end
      end
      post_group <= post_group + 1;
    end
  end

  // LINE-BANK WRITES
  // Slice lines write their words in order; word k of a line of context c goes to word
  // c x ceil(slice_width / 8) + k of the line store.
  int lb_group;
  int lb_word;
  int lb_writes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_group <= 0;
      lb_word <= 0;
      lb_writes <= 0;
    end else if (lb_we != 2'b00) begin
      int bank;
      int address;
      int expected_address;
      int context_index;
      bank = lb_we[1] ? 1 : 0;
      address = 2 * int'(lb_addr[8 * bank +: 8]) + bank;
      context_index = int'(vectors[lb_group][11 +: CONTEXT_BITS]);
      expected_address = context_index * line_words + lb_word;
      if (address != expected_address) begin
        if (errors < 12) begin
          $display("line-bank write to word %0d, expected word %0d", address, expected_address);
        end
        errors <= errors + 1;
      end
      for (int p = 0; p < 8; p++) begin
        int x;
        int group;
        x = 8 * lb_word + p;
        group = lb_group + x / 3;
        if (x < slice_width && lb_wdata[256 * bank + 32 * p +: 32] !== expected_pixel(group, x % 3)) begin
          if (errors < 12) begin
            $display("line-bank word %0d pixel %0d: %h expected %h", address, p,
                     lb_wdata[256 * bank + 32 * p +: 32], expected_pixel(group, x % 3));
          end
          errors <= errors + 1;
        end
      end
      lb_writes <= lb_writes + 1;
      if (lb_word == line_words - 1) begin
        lb_word <= 0;
        lb_group <= lb_group + slice_width / 3;
      end else begin
        lb_word <= lb_word + 1;
      end
    end
  end

  // REFORMATTER STAND-IN
  int   read_line;
  int   read_bank;
  int   read_position;
  int   read_wait;
  int   pending;
  int   rob_words;
  logic reading;
  logic read_check;
  int   check_position;
  int   check_line;
  int   check_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_line <= 0;
      read_bank <= 0;
      pending <= 0;
      reading <= 1'b0;
      read_check <= 1'b0;
      rob_release <= 1'b0;
      read_wait <= 0;
      rob_words <= 0;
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
        check_line <= read_line;
        check_bank <= read_bank;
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
      if (read_check) begin
        for (int p = 0; p < 4; p++) begin
          int x;
          int group;
          x = 4 * check_position + p;
          group = check_line * (slice_width / 3) + x / 3;
          if (rob_rd_data[check_bank][32 * p +: 32] !== expected_pixel(group, x % 3)) begin
            if (errors < 12) begin
              $display("reorder line %0d word %0d pixel %0d: %h expected %h", check_line,
                       check_position, p, rob_rd_data[check_bank][32 * p +: 32], expected_pixel(group, x % 3));
            end
            errors <= errors + 1;
          end
        end
        rob_words <= rob_words + 1;
      end
    end
  end

  assign rob_rd_en = reading ? (read_bank == 0 ? 2'b01 : 2'b10) : 2'b00;
  assign rob_rd_addr = 8'(read_position);

  // STATUS
  int cycles;
  int pixels;
  int waits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= 0;
      pixels <= 0;
      waits <= 0;
    end else begin
      cycles <= cycles + 1;
      pixels <= pixels + int'(stat_pixels);
      waits <= waits + ((group_valid && !group_ready) ? 1 : 0);
    end
  end

  // records in a vector file: lines that are not comments
  function automatic int count_records(string path);
    int    file;
    string text;
    count_records = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      return 0;
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() > 2 && text.substr(0, 1) != "//") begin
        count_records++;
      end
    end
    $fclose(file);
  endfunction

  // RUN
  initial begin
    string vector_prefix;
    if (!$value$plusargs("vectors=%s", vector_prefix)) begin
      $display("FAIL: no +vectors=PREFIX");
      $finish;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("release=%d", release_delay)) release_delay = 0;
    if (!$value$plusargs("next=%d", use_next)) use_next = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({vector_prefix, ".pps.hex"}, pps_file);
    $readmemh({vector_prefix, ".groups.hex"}, vectors);
    groups = count_records({vector_prefix, ".groups.hex"});
    pps = pps_file[0];
    slice_width = int'(pps_slice_width(pps));
    line_words = (slice_width + 7) / 8;
    cfg_valid = 1'b1;
    errors = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    fork
      begin
        wait (read_line * (slice_width / 3) == groups);
        repeat (5) @(posedge clk);
      end
      begin
        repeat (20 * groups + 2000) @(posedge clk);
        $display("time-out: group %0d of %0d presented, %0d reconstructed", position, groups, post_group);
        errors = errors + 1;
      end
    join_any
    if (post_group != groups || rob_words != groups * 3 / 4 || lb_writes != groups / (slice_width / 3) * line_words) begin
      $display("counts: %0d groups reconstructed, %0d reorder words, %0d line-bank words", post_group,
               rob_words, lb_writes);
      errors = errors + 1;
    end
    if (!idle) begin
      $display("back end not idle at the end");
      errors = errors + 1;
    end
    if (pixels != 3 * groups) begin
      $display("stat_pixels counted %0d pixels", pixels);
      errors = errors + 1;
    end
    $display("%s: %0d groups, %0d cycles, %0d cycles waiting for group_ready, %0d errors", vector_prefix,
             groups, cycles, waits, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
