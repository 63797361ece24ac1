// Slice context store in flops.
module dscd_dec_context
  import dscd_pkg::*;
#(
  parameter int WIDTH = 385
) (
  input  logic                              clk,
  input  logic                              write,
  input  logic [$clog2(SLICE_CONTEXTS)-1:0] write_index,
  input  logic [WIDTH-1:0]                  write_data,
  input  logic [$clog2(SLICE_CONTEXTS)-1:0] read_index,
  output logic [WIDTH-1:0]                  read_data
);

  logic [WIDTH-1:0] store [SLICE_CONTEXTS];

  always_ff @(posedge clk) begin
    if (write) begin
      store[write_index] <= write_data;
    end
  end

  assign read_data = store[read_index];

  // CHECKS
  always_ff @(posedge clk) begin
    if (write) begin
      assert (32'(write_index) < SLICE_CONTEXTS)
        else $error("slice context %0d written, %0d exist", write_index, SLICE_CONTEXTS);
    end
  end

endmodule
