// Throughput counters of both decoders with snapshot and clear on request from pclk.
module dscd_cfg_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         p_rst_n,          // presetn synchronized into dsc_clk
  input  logic [1:0]   group,
  input  logic [1:0]   slice_start,
  input  logic [1:0]   parse_stall,
  input  logic [1:0]   waiting,
  input  logic [3:0]   pixels,
  input  logic         request,          // toggle from pclk
  input  logic         take_snapshot,    // held by pclk while the request is open
  input  logic         clear,
  output logic [255:0] snapshot,
  output logic         acknowledge       // toggle back to pclk
);

  logic [1:0]  group_q;
  logic [1:0]  slice_start_q;
  logic [1:0]  parse_stall_q;
  logic [1:0]  waiting_q;
  logic [3:0]  pixels_q;
  logic        request_sync;
  logic        open;
  logic [2:0]  step [8];
  logic [31:0] live [8];

  // STATUS REGISTERS
  // The decoders sit far from here, so their status is registered once before the adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q <= '0;
      slice_start_q <= '0;
      parse_stall_q <= '0;
      waiting_q <= '0;
      pixels_q <= '0;
    end else begin
      group_q <= group;
      slice_start_q <= slice_start;
      parse_stall_q <= parse_stall;
      waiting_q <= waiting;
      pixels_q <= pixels;
    end
  end

  // REQUEST
  dscd_sync u_request_sync (
    .clk   (clk),
    .rst_n (p_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // presetn clears request_sync at once but acknowledge only at the next edge, while the
  // flags from pclk still hold the last request. Gating with p_rst_n keeps that edge from
  // clearing the live counters or loading the snapshot.
  assign open = (request_sync ^ acknowledge) & p_rst_n;

  always_ff @(posedge clk) begin
    if (!p_rst_n) begin
      acknowledge <= 1'b0;
    end else if (open) begin
      acknowledge <= request_sync;
    end
  end

  // SNAPSHOT
  always_ff @(posedge clk) begin
    if (open && take_snapshot) begin
      for (int index = 0; index < 8; index++) begin
        snapshot[32 * index +: 32] <= live[index];
      end
    end
  end

  // LIVE COUNTERS
  // A cycle in which both decoders only wait adds to neither CNT_ACTIVE nor a stall count.
  assign step[0] = {1'b0, pixels_q[1:0]} + {1'b0, pixels_q[3:2]};
  assign step[1] = {2'b00, |(group_q | slice_start_q | parse_stall_q)};
  assign step[2] = {2'b00, group_q[0]};
  assign step[3] = {2'b00, group_q[1]};
  assign step[4] = {2'b00, slice_start_q[0] | parse_stall_q[0]};
  assign step[5] = {2'b00, slice_start_q[1] | parse_stall_q[1]};
  assign step[6] = {2'b00, waiting_q[0]};
  assign step[7] = {2'b00, waiting_q[1]};

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (!rst_n || (open && clear)) begin
        live[index] <= '0;
      end else begin
        live[index] <= live[index] + {29'd0, step[index]};
      end
    end
  end

endmodule
