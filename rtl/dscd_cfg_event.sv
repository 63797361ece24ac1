// Event crossing into pclk as a toggle that waits for its acknowledge, so no event is lost.
module dscd_cfg_event (
  input  logic source_clk,
  input  logic source_rst_n,     // presetn synchronized into the source domain
  input  logic event_in,
  input  logic pclk,
  input  logic p_rst_n,
  output logic event_out         // one pclk cycle
);

  logic toggle;
  logic held;                    // events since the last toggle
  logic send;
  logic acknowledge_sync;
  logic toggle_sync;
  logic toggle_seen;

  // SOURCE SIDE
  // Events that come while a toggle is on its way are held and sent as one.
  assign send = (event_in | held) & ~(toggle ^ acknowledge_sync);

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      toggle <= 1'b0;
      held <= 1'b0;
    end else begin
      if (send) begin
        toggle <= ~toggle;
      end
      held <= (event_in | held) & ~send;
    end
  end

  dscd_sync u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (toggle_seen),
    .q     (acknowledge_sync)
  );

  // PCLK SIDE
  dscd_sync u_toggle_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign event_out = toggle_sync ^ toggle_seen;

endmodule
