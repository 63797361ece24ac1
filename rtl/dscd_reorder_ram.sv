// Reorder-bank macro shared by the decoder's writes and the reformatter's reads.
module dscd_reorder_ram (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic [7:0] addr;

  // The bank handshake gives each bank to one side at a time, so the write side simply wins.
  assign addr = wr_en ? wr_addr : rd_addr;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (wr_en | rd_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  // PORT PROTOCOL
  always @(posedge clk) begin
    assert (!(wr_en && rd_en)) else $error("reorder bank written and read in one cycle");
  end

endmodule
