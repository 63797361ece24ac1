// Pixel FIFO from dsc_clk to pix_clk with Gray-coded pointers.
module dscd_pix_cdc (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_peer_rst_n,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [119:0] wr_data,
  input  logic         wr_sol,
  input  logic         wr_eol,
  input  logic         wr_sof,

  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_peer_rst_n,
  output logic         rd_valid,
  input  logic         rd_en,
  output logic [119:0] rd_data,
  output logic         rd_sol,
  output logic         rd_eol,
  output logic         rd_sof
);

  localparam int DEPTH = 8;
  localparam int INDEX = $clog2(DEPTH);
  localparam int WORD = 123;

  function automatic logic [INDEX:0] to_gray(input logic [INDEX:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  logic [WORD-1:0] storage [DEPTH];

  // WRITE SIDE CLEAR
  // The pix reset is asserted asynchronously, so it is synchronized once more
  // before it reaches wr_ready, which the reformatter samples.
  logic peer_running;
  logic wr_running;

  dscd_sync #(.WIDTH(1), .STAGES(2)) u_peer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (wr_peer_rst_n),
    .q     (peer_running)
  );

  assign wr_running = wr_rst_n & peer_running;

  // WRITE POINTER
  logic [INDEX:0] wr_binary;
  logic [INDEX:0] wr_gray;
  logic [INDEX:0] rd_gray;
  logic [INDEX:0] rd_gray_wr;
  logic           wr_frame;               // a frame start has been written since the clear
  logic           full;
  logic           accept;
  logic           write;

  // The synchronizers keep sampling during a clear, so a reset of the minimum
  // length leaves them holding the cleared pointer of the other side.
  dscd_sync #(.WIDTH(INDEX + 1), .STAGES(2)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  assign full = wr_gray == {~rd_gray_wr[INDEX:INDEX-1], rd_gray_wr[INDEX-2:0]};
  // Words before a frame start are taken and dropped, and the FIFO is empty then.
  assign wr_ready = wr_running & ~full;
  assign accept = wr_valid & wr_ready;
  assign write = accept & (wr_frame | wr_sof);

  always_ff @(posedge wr_clk) begin
    if (!wr_running) begin
      wr_binary <= '0;
      wr_gray <= '0;
      wr_frame <= 1'b0;
    end else if (write) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray <= to_gray(wr_binary + 1'b1);
      wr_frame <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      storage[wr_binary[INDEX-1:0]] <= {wr_sof, wr_eol, wr_sol, wr_data};
    end
  end

  // READ POINTER
  logic           rd_running;
  logic [INDEX:0] rd_binary;
  logic [INDEX:0] wr_gray_rd;
  logic [WORD-1:0] head;

  assign rd_running = rd_rst_n & rd_peer_rst_n;

  dscd_sync #(.WIDTH(INDEX + 1), .STAGES(2)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rd)
  );

  assign rd_valid = rd_running & (rd_gray != wr_gray_rd);

  always_ff @(posedge rd_clk) begin
    if (!rd_running) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_en & rd_valid) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray <= to_gray(rd_binary + 1'b1);
    end
  end

  assign head = storage[rd_binary[INDEX-1:0]];
  assign rd_data = head[119:0];
  assign rd_sol = head[120];
  assign rd_eol = head[121];
  assign rd_sof = head[122];

endmodule
