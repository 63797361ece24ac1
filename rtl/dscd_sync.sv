// Multi-stage synchronizer for signals from another clock domain.
module dscd_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  // The clear is asynchronous, so nothing but the foreign signal reaches the first stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < STAGES; index++) begin
        stage[index] <= '0;
      end
    end else begin
      stage[0] <= d;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index - 1];
      end
    end
  end

  assign q = stage[STAGES - 1];

endmodule
