// Reorder-bank writer: turns groups of three pixels into four-pixel words and hands full banks to the reformatter.
module dscd_rec_reorder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  // LINE STARTS TAKEN FROM THE FRONT END
  input  logic         line_accept,
  output logic         bank_ready,               // a bank is free for a line taken next cycle

  // RECONSTRUCTED GROUPS
  input  logic         post_valid,
  input  logic         post_line_end,
  input  logic [95:0]  post_pixels,

  // REORDER BANKS
  output logic [1:0]   rob_we,
  output logic [7:0]   rob_addr,
  output logic [127:0] rob_wdata,
  output logic         rob_done,
  input  logic         rob_release,

  output logic         idle
);

  // GEARBOX
  // Up to three pixels wait for the next group; every group with some waiting completes a word.
  logic [31:0] carry [3];
  logic [1:0]  carry_count;
  logic [31:0] word [4];
  logic        write_now;
  logic [7:0]  write_address;
  logic        write_bank;

  assign write_now = post_valid && carry_count != 2'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] slot;
      slot = 2'(k) - carry_count;
      word[k] = (2'(k) < carry_count) ? carry[k] : post_pixels[32 * slot +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (post_valid) begin
      for (int k = 0; k < 3; k++) begin
        logic [1:0] slot;
        slot = 2'(3'(k) + 3'd4 - 3'(carry_count));
        if (carry_count == 2'd0) begin
          carry[k] <= post_pixels[32 * k +: 32];
        end else if (2'(k) < carry_count - 2'd1) begin
          carry[k] <= post_pixels[32 * slot +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      carry_count <= '0;
      write_address <= '0;
    end else if (post_valid) begin
      carry_count <= carry_count == 2'd0 ? 2'd3 : carry_count - 2'd1;
      if (post_line_end) begin
        write_address <= '0;
      end else if (write_now) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  assign rob_we = {write_now && write_bank, write_now && !write_bank};
  assign rob_addr = write_address;
  assign rob_wdata = {word[3], word[2], word[1], word[0]};

  // BANK HANDSHAKE
  // A line holds a bank from its first group until the reformatter releases it.
  logic [1:0] held;
  logic [1:0] held_next;

  assign held_next = held + 2'(line_accept) - 2'(rob_release);
  assign bank_ready = held_next < 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held <= '0;
      write_bank <= 1'b0;
      rob_done <= 1'b0;
    end else begin
      held <= held_next;
      rob_done <= post_valid && post_line_end;
      if (post_valid && post_line_end) begin
        write_bank <= !write_bank;
      end
    end
  end

  assign idle = held == '0 && carry_count == '0;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(rob_release && held == '0))
        else $error("reorder bank released while none is held");
      assert (!(line_accept && held == 2'd2 && !rob_release))
        else $error("slice line taken without a free reorder bank");
      assert (!(post_valid && post_line_end && carry_count != 2'd1))
        else $error("slice line ends inside a reorder word");
    end
  end

endmodule
