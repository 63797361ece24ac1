// Faulty commit destination whose valid flag has no reset.
module dscd_cfg_dest #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,          // own reset of the domain
  input  logic             p_rst_n,        // presetn synchronized into the domain
  input  logic             request,        // toggle from pclk
  input  logic [WIDTH-1:0] committed,      // held by pclk while the request is open
  input  logic             idle,
  output logic [WIDTH-1:0] settings,
  output logic             valid,
  output logic             pending,
  output logic             acknowledge,    // toggle back to pclk
  output logic             released        // pulse after the own reset ends
);

  logic request_sync;
  logic open;
  logic take;
  logic in_reset;

  // REQUEST
  dscd_sync u_request_sync (
    .clk   (clk),
    .rst_n (p_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign open = request_sync ^ acknowledge;
  assign take = open & idle & rst_n & p_rst_n;

  // HANDSHAKE
  // Only presetn clears the acknowledge, together with the request in pclk. The
  // own reset leaves it, so a request that arrives during that reset is served after it.
  always_ff @(posedge clk) begin
    if (!p_rst_n) begin
      acknowledge <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (take) begin
        acknowledge <= request_sync;
      end
      pending <= open & ~take;
    end
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings <= '0;
    end else if (take) begin
      settings <= committed;
      valid <= 1'b1;
    end
  end

  // END OF OWN RESET
  always_ff @(posedge clk) begin
    in_reset <= ~rst_n;
  end

  assign released = in_reset & rst_n;

endmodule
