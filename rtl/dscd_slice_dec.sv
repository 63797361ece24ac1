// One slice decoder: front end for parse and rate control, back end for reconstruction.
module dscd_slice_dec
  import dscd_pkg::*;
#(
  parameter int DECODER = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [767:0] pps,
  input  logic         cfg_valid,

  // rate buffer
  output logic [2:0]   rb_re,
  output logic [17:0]  rb_raddr,
  input  logic [191:0] rb_rdata,
  input  logic [15:0]  rb_wr_count,
  output logic [15:0]  rb_rd_count,

  // line banks
  output logic [1:0]   lb_ce,
  output logic [1:0]   lb_we,
  output logic [15:0]  lb_addr,
  output logic [511:0] lb_wdata,
  input  logic [511:0] lb_rdata,

  // reorder banks
  output logic [1:0]   rob_we,
  output logic [7:0]   rob_addr,
  output logic [127:0] rob_wdata,
  output logic         rob_done,
  input  logic         rob_release,

  // status
  output logic         stat_group,
  output logic         stat_slice_start,
  output logic         stat_parse_stall,
  output logic         stat_wait,
  output logic [1:0]   stat_pixels,
  output logic         err_chunk,
  output logic         idle
);

  // GROUPS BETWEEN FRONT AND BACK
  logic         group_valid;
  logic         group_ready;
  logic         group_line_start;
  logic         group_line_end;
  logic         group_first_line;
  logic [2:0]   group_context;
  logic [3:0]   group_slice;
  logic [7:0]   group_index;
  logic [15:0]  group_line;
  logic [4:0]   group_qp;
  logic [14:0]  group_qlevel;
  logic [2:0]   group_midpoint;
  logic         group_ich;
  logic [14:0]  group_ich_index;
  logic [107:0] group_residual;
  logic         group_bp;
  logic [2:0]   group_bp_vector;
  logic         next_valid;
  logic [2:0]   next_context;
  logic         next_first_line;
  logic         front_idle;
  logic         back_idle;

  // FRONT END
  dscd_dec_front #(.DECODER(DECODER)) u_front (
    .clk              (clk),
    .rst_n            (rst_n),
    .pps              (pps),
    .cfg_valid        (cfg_valid),
    .rb_re            (rb_re),
    .rb_raddr         (rb_raddr),
    .rb_rdata         (rb_rdata),
    .rb_wr_count      (rb_wr_count),
    .rb_rd_count      (rb_rd_count),
    .group_valid      (group_valid),
    .group_ready      (group_ready),
    .group_line_start (group_line_start),
    .group_line_end   (group_line_end),
    .group_first_line (group_first_line),
    .group_context    (group_context),
    .group_slice      (group_slice),
    .group_index      (group_index),
    .group_line       (group_line),
    .group_qp         (group_qp),
    .group_qlevel     (group_qlevel),
    .group_midpoint   (group_midpoint),
    .group_ich        (group_ich),
    .group_ich_index  (group_ich_index),
    .group_residual   (group_residual),
    .group_flatness   (),
    .group_bp         (group_bp),
    .group_bp_vector  (group_bp_vector),
    .group_bits       (),
    .next_valid       (next_valid),
    .next_context     (next_context),
    .next_first_line  (next_first_line),
    .stat_group       (stat_group),
    .stat_slice_start (stat_slice_start),
    .stat_parse_stall (stat_parse_stall),
    .stat_wait        (stat_wait),
    .err_chunk        (err_chunk),
    .idle             (front_idle)
  );

  // BACK END
  dscd_rec_top #(.DECODER(DECODER)) u_rec (
    .clk              (clk),
    .rst_n            (rst_n),
    .pps              (pps),
    .cfg_valid        (cfg_valid),
    .group_valid      (group_valid),
    .group_ready      (group_ready),
    .group_line_start (group_line_start),
    .group_line_end   (group_line_end),
    .group_first_line (group_first_line),
    .group_context    (group_context),
    .group_slice      (group_slice),
    .group_index      (group_index),
    .group_line       (group_line),
    .group_qp         ({1'b0, group_qp}),
    .group_qlevel     (group_qlevel),
    .group_midpoint   (group_midpoint),
    .group_ich        (group_ich),
    .group_ich_index  (group_ich_index),
    .group_residual   (group_residual),
    .group_bp         (group_bp),
    .group_bp_vector  (group_bp_vector),
    .next_valid       (next_valid),
    .next_context     (next_context),
    .next_first_line  (next_first_line),
    .lb_ce            (lb_ce),
    .lb_we            (lb_we),
    .lb_addr          (lb_addr),
    .lb_wdata         (lb_wdata),
    .lb_rdata         (lb_rdata),
    .rob_we           (rob_we),
    .rob_addr         (rob_addr),
    .rob_wdata        (rob_wdata),
    .rob_done         (rob_done),
    .rob_release      (rob_release),
    .stat_pixels      (stat_pixels),
    .idle             (back_idle)
  );

  assign idle = front_idle & back_idle;

endmodule
