// Reset synchronizer with asynchronous assertion and synchronous release.
module dscd_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan owns every flop in test mode, so the reset is held inactive there.
  assign rst_n = stage[1] | test_mode;

endmodule
