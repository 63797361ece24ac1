// Line-bank controller: packs reconstructed pixels into 8-pixel words and shares the bank ports with the above-line reads.
module dscd_rec_linebank
  import dscd_pkg::*;
#(
  parameter int CONTEXT_BITS = $clog2(SLICE_CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic [6:0]              line_words,

  // LINE STARTS TAKEN FROM THE FRONT END
  input  logic                    line_accept,
  input  logic [CONTEXT_BITS-1:0] line_accept_context,

  // RECONSTRUCTED GROUPS
  input  logic                    post_valid,
  input  logic                    post_line_start,
  input  logic                    post_line_end,
  input  logic [CONTEXT_BITS-1:0] post_context,
  input  logic [95:0]             post_pixels,

  // ABOVE-LINE READS
  input  logic                    read_request,
  input  logic                    read_ahead,            // read for a line not taken yet
  input  logic [CONTEXT_BITS-1:0] read_context,
  input  logic [6:0]              read_word,
  input  logic [8:0]              read_address,
  output logic                    read_grant,

  // LINE BANKS
  output logic [1:0]              lb_ce,
  output logic [1:0]              lb_we,
  output logic [15:0]             lb_addr,
  output logic [511:0]            lb_wdata,

  output logic                    idle
);

  localparam int DEPTH = 3;

  // WRITE GEARBOX
  logic [31:0] pack [8];
  logic [2:0]  fill;
  logic [8:0]  write_address;
  logic [6:0]  words_written;

  logic [31:0] merged [8];
  logic [31:0] write_pixel [8];
  logic [3:0]  fill_sum;
  logic        write_now;
  logic [8:0]  write_base;

  assign fill_sum = {1'b0, fill} + 4'd3;
  assign write_now = post_valid && (fill_sum[3] || post_line_end);
  assign write_base = 9'(post_context * line_words);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] slot;
      slot = 3'(k) - fill;
      merged[k] = pack[k];
      if (slot < 3'd3) begin
        merged[k] = post_pixels[32 * slot +: 32];
      end
      write_pixel[k] = (3'(k) >= fill) ? merged[k] : pack[k];
    end
  end

  always_ff @(posedge clk) begin
    if (post_valid) begin
      for (int k = 0; k < 8; k++) begin
        pack[k] <= merged[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill <= '0;
      write_address <= '0;
    end else if (post_valid) begin
      fill <= post_line_end ? 3'd0 : fill_sum[2:0];
      if (post_line_start) begin
        write_address <= write_base;
      end else if (write_now) begin
        write_address <= write_address + 9'd1;
      end
    end
  end

  // LINES IN FLIGHT
  // Lines taken but not yet fully written, oldest first. The head is the line being written.
  logic [CONTEXT_BITS-1:0] flight_context [DEPTH];
  logic [1:0]              flight_count;
  logic                    flight_pop;

  assign flight_pop = write_now && post_line_end;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      flight_count <= '0;
      words_written <= '0;
    end else begin
      flight_count <= flight_count + 2'(line_accept) - 2'(flight_pop);
      if (flight_pop) begin
        words_written <= '0;
      end else if (write_now) begin
        words_written <= words_written + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flight_pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        flight_context[i] <= flight_context[i + 1];
      end
    end
    if (line_accept) begin
      flight_context[flight_count - 2'(flight_pop)] <= line_accept_context;
    end
  end

  // READ HAZARD
  // A read must wait while an older line of the same context has not written that word yet.
  logic [1:0] older_count;
  logic       hazard;

  assign older_count = (read_ahead || flight_count == '0) ? flight_count : flight_count - 2'd1;

  always_comb begin
    hazard = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (2'(i) < older_count && flight_context[i] == read_context) begin
        if (i != 0 || words_written <= read_word) begin
          hazard = 1'b1;
        end
      end
    end
  end

  // PORT SHARING
  // The write cannot wait, so it takes the bank and the read retries next cycle.
  logic write_bank;

  assign write_bank = write_address[0];
  assign read_grant = read_request && !hazard && !(write_now && write_bank == read_address[0]);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lb_we[b] = write_now && write_bank == 1'(b);
      lb_ce[b] = lb_we[b] || (read_grant && read_address[0] == 1'(b));
      lb_addr[8 * b +: 8] = lb_we[b] ? write_address[8:1] : read_address[8:1];
      for (int k = 0; k < 8; k++) begin
        lb_wdata[256 * b + 32 * k +: 32] = write_pixel[k];
      end
    end
  end

  assign idle = flight_count == '0;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(line_accept && flight_count == 2'(DEPTH) && !flight_pop))
        else $error("too many slice lines in flight");
      assert (!(flight_pop && flight_count == '0))
        else $error("slice line written without being taken");
      assert (!(post_valid && post_line_start && fill != '0))
        else $error("slice line starts with a partial word");
    end
  end

endmodule
