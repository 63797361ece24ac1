// Commit of the settings into the decode and pixel domains, counters and error events back to pclk.
module dscd_cfg_sync
  import dscd_pkg::*;
(
  input  logic                pclk,
  input  logic                p_rst_n,
  input  logic [PPS_BITS-1:0] pps_work,
  input  logic [2:0]          format_work,
  input  logic [63:0]         timing_work,
  input  logic                commit_pulse,
  output logic                commit_busy,
  input  logic                snapshot_pulse,
  output logic                snapshot_busy,
  input  logic                clear_pulse,
  output logic [255:0]        counters,
  output logic [5:0]          err_event,

  input  logic                dsc_clk,
  input  logic                dsc_rst_n,
  input  logic                p_rst_dsc_n,
  output logic [PPS_BITS-1:0] dsc_pps,
  output logic [2:0]          dsc_format,
  output logic                dsc_cfg_valid,
  input  logic                dsc_idle,
  output logic                dsc_commit_pending,
  input  logic [1:0]          dec_group,
  input  logic [1:0]          dec_slice_start,
  input  logic [1:0]          dec_parse_stall,
  input  logic [1:0]          dec_wait,
  input  logic [3:0]          dec_pixels,
  input  logic [1:0]          dsc_err_chunk,
  input  logic                dsc_err_sop,
  input  logic                dsc_err_slices,

  input  logic                pix_clk,
  input  logic                pix_rst_n,
  input  logic                p_rst_pix_n,
  output logic [15:0]         pix_line_delay,
  output logic [11:0]         pix_hsync_width,
  output logic [11:0]         pix_v_start,
  output logic [11:0]         pix_vsync_lines,
  output logic [11:0]         pix_active_words,
  output logic [15:0]         pix_active_lines,
  output logic                pix_cfg_valid,
  input  logic                pix_idle,
  input  logic                pix_err_underflow,
  input  logic                pix_frame_done
);

  // PARAMETER SET FIELDS
  // Only the bits that the decode units read are committed and copied. Each bit is
  // probed through the package accessors that those units call.
  function automatic logic [PPS_BITS-1:0] field_mask();
    logic [PPS_BITS-1:0] probe;
    logic                used;
    for (int index = 0; index < PPS_BITS; index++) begin
      probe = '0;
      probe[index] = 1'b1;
      used = |{pps_bits_per_component(probe), pps_block_pred_enable(probe), pps_bits_per_pixel(probe),
               pps_pic_height(probe), pps_pic_width(probe), pps_slice_height(probe), pps_slice_width(probe),
               pps_chunk_size(probe), pps_first_line_bpg_offset(probe), pps_nfl_bpg_offset(probe),
               pps_slice_bpg_offset(probe), pps_initial_offset(probe), pps_flatness_min_qp(probe),
               pps_flatness_max_qp(probe), pps_rc_model_size(probe), pps_rc_edge_factor(probe),
               pps_rc_quant_incr_limit0(probe), pps_rc_quant_incr_limit1(probe), pps_rc_tgt_offset_hi(probe),
               pps_rc_tgt_offset_lo(probe), pps_second_line_bpg_offset(probe), pps_nsl_bpg_offset(probe)};
      for (int threshold = 0; threshold < 14; threshold++) begin
        used = used | (|pps_rc_buf_thresh(probe, threshold));
      end
      for (int range = 0; range < 15; range++) begin
        used = used | (|pps_range_min_qp(probe, range)) | (|pps_range_max_qp(probe, range));
      end
      field_mask[index] = used;
    end
  endfunction

  localparam logic [PPS_BITS-1:0] FIELD_MASK = field_mask();
  localparam int FIELD_BITS = $countones(FIELD_MASK);
  localparam int DSC_WIDTH = FIELD_BITS + 3;
  localparam int PIX_WIDTH = 80;

  function automatic logic [FIELD_BITS-1:0] pack_fields(input logic [PPS_BITS-1:0] pps);
    int position;
    position = 0;
    pack_fields = '0;
    for (int index = 0; index < PPS_BITS; index++) begin
      if (FIELD_MASK[index]) begin
        pack_fields[position] = pps[index];
        position++;
      end
    end
  endfunction

  function automatic logic [PPS_BITS-1:0] unpack_fields(input logic [FIELD_BITS-1:0] fields);
    int position;
    position = 0;
    unpack_fields = '0;
    for (int index = 0; index < PPS_BITS; index++) begin
      if (FIELD_MASK[index]) begin
        unpack_fields[index] = fields[position];
        position++;
      end
    end
  endfunction

  // COMMITTED COPY
  // No reset, because a destination copies it only after a commit has filled it.
  logic [FIELD_BITS-1:0] committed_fields;
  logic [PPS_BITS-1:0]   committed_pps;
  logic [2:0]            committed_format;
  logic [51:0]           committed_timing;
  logic                  committed_valid;

  always_ff @(posedge pclk) begin
    if (commit_pulse) begin
      committed_fields <= pack_fields(pps_work);
      committed_format <= format_work;
      committed_timing <= timing_work[51:0];
    end
  end

  assign committed_pps = unpack_fields(committed_fields);

  // REQUESTS
  logic dsc_request;
  logic pix_request;
  logic dsc_acknowledge;
  logic pix_acknowledge;
  logic dsc_acknowledge_sync;
  logic pix_acknowledge_sync;
  logic dsc_open;
  logic pix_open;
  logic dsc_released;
  logic pix_released;
  logic dsc_reload_event;
  logic pix_reload_event;
  logic dsc_reload_wanted;
  logic pix_reload_wanted;
  logic dsc_reload_start;
  logic pix_reload_start;

  dscd_sync u_dsc_acknowledge_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (dsc_acknowledge),
    .q     (dsc_acknowledge_sync)
  );

  dscd_sync u_pix_acknowledge_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (pix_acknowledge),
    .q     (pix_acknowledge_sync)
  );

  assign dsc_open = dsc_request ^ dsc_acknowledge_sync;
  assign pix_open = pix_request ^ pix_acknowledge_sync;
  assign commit_busy = dsc_open | pix_open;

  // A domain leaving its own reset asks for the committed copy again. The request goes
  // out from pclk like a commit, so the copy cannot change while the domain takes it.
  assign dsc_reload_start = dsc_reload_wanted & ~dsc_open & ~commit_pulse;
  assign pix_reload_start = pix_reload_wanted & ~pix_open & ~commit_pulse;

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      dsc_request <= 1'b0;
      pix_request <= 1'b0;
      committed_valid <= 1'b0;
      dsc_reload_wanted <= 1'b0;
      pix_reload_wanted <= 1'b0;
    end else begin
      if (commit_pulse) begin
        dsc_request <= ~dsc_request;
        pix_request <= ~pix_request;
        committed_valid <= 1'b1;
      end else begin
        if (dsc_reload_start) begin
          dsc_request <= ~dsc_request;
        end
        if (pix_reload_start) begin
          pix_request <= ~pix_request;
        end
      end
      dsc_reload_wanted <= (dsc_reload_wanted | (dsc_reload_event & committed_valid)) & ~dsc_reload_start & ~commit_pulse;
      pix_reload_wanted <= (pix_reload_wanted | (pix_reload_event & committed_valid)) & ~pix_reload_start & ~commit_pulse;
    end
  end

  // DECODE DOMAIN DESTINATION
  logic [FIELD_BITS-1:0] dsc_fields;

  dscd_cfg_dest #(
    .WIDTH (DSC_WIDTH)
  ) u_dsc_dest (
    .clk         (dsc_clk),
    .rst_n       (dsc_rst_n),
    .p_rst_n     (p_rst_dsc_n),
    .request     (dsc_request),
    .committed   ({committed_format, committed_fields}),
    .idle        (dsc_idle),
    .settings    ({dsc_format, dsc_fields}),
    .valid       (dsc_cfg_valid),
    .pending     (dsc_commit_pending),
    .acknowledge (dsc_acknowledge),
    .released    (dsc_released)
  );

  assign dsc_pps = unpack_fields(dsc_fields);

  dscd_cfg_event u_dsc_reload_event (
    .source_clk   (dsc_clk),
    .source_rst_n (p_rst_dsc_n),
    .event_in     (dsc_released),
    .pclk         (pclk),
    .p_rst_n      (p_rst_n),
    .event_out    (dsc_reload_event)
  );

  // PIXEL DOMAIN DESTINATION
  logic [PIX_WIDTH-1:0] pix_committed;
  logic [15:0]          committed_width;

  assign committed_width = pps_pic_width(committed_pps);

  assign pix_committed = {
    committed_timing[15:0],
    committed_timing[27:16],
    committed_timing[39:28],
    committed_timing[51:40],
    committed_width[13:2],
    pps_pic_height(committed_pps)
  };

  dscd_cfg_dest #(
    .WIDTH (PIX_WIDTH)
  ) u_pix_dest (
    .clk         (pix_clk),
    .rst_n       (pix_rst_n),
    .p_rst_n     (p_rst_pix_n),
    .request     (pix_request),
    .committed   (pix_committed),
    .idle        (pix_idle),
    .settings    ({pix_line_delay, pix_hsync_width, pix_v_start, pix_vsync_lines, pix_active_words, pix_active_lines}),
    .valid       (pix_cfg_valid),
    .pending     (),
    .acknowledge (pix_acknowledge),
    .released    (pix_released)
  );

  dscd_cfg_event u_pix_reload_event (
    .source_clk   (pix_clk),
    .source_rst_n (p_rst_pix_n),
    .event_in     (pix_released),
    .pclk         (pclk),
    .p_rst_n      (p_rst_n),
    .event_out    (pix_reload_event)
  );

  // COUNTER REQUESTS
  logic         counter_request;
  logic         counter_snapshot;
  logic         counter_clear;
  logic         counter_acknowledge;
  logic         counter_acknowledge_sync;
  logic         counter_acknowledge_seen;
  logic [255:0] dsc_snapshot;

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      counter_request <= 1'b0;
      counter_snapshot <= 1'b0;
      counter_clear <= 1'b0;
      counter_acknowledge_seen <= 1'b0;
      counters <= '0;
    end else begin
      if (snapshot_pulse || clear_pulse) begin
        counter_request <= ~counter_request;
        counter_snapshot <= snapshot_pulse;
        counter_clear <= clear_pulse;
      end
      counter_acknowledge_seen <= counter_acknowledge_sync;
      if ((counter_acknowledge_sync ^ counter_acknowledge_seen) && counter_snapshot) begin
        counters <= dsc_snapshot;
      end
    end
  end

  assign snapshot_busy = counter_request ^ counter_acknowledge_seen;

  dscd_sync u_counter_acknowledge_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (counter_acknowledge),
    .q     (counter_acknowledge_sync)
  );

  dscd_cfg_counters u_counters (
    .clk           (dsc_clk),
    .rst_n         (dsc_rst_n),
    .p_rst_n       (p_rst_dsc_n),
    .group         (dec_group),
    .slice_start   (dec_slice_start),
    .parse_stall   (dec_parse_stall),
    .waiting       (dec_wait),
    .pixels        (dec_pixels),
    .request       (counter_request),
    .take_snapshot (counter_snapshot),
    .clear         (counter_clear),
    .snapshot      (dsc_snapshot),
    .acknowledge   (counter_acknowledge)
  );

  // ERROR EVENTS
  dscd_cfg_event u_chunk0_event (
    .source_clk   (dsc_clk),
    .source_rst_n (p_rst_dsc_n),
    .event_in     (dsc_err_chunk[0]),
    .pclk         (pclk),
    .p_rst_n      (p_rst_n),
    .event_out    (err_event[0])
  );

  dscd_cfg_event u_chunk1_event (
    .source_clk   (dsc_clk),
    .source_rst_n (p_rst_dsc_n),
    .event_in     (dsc_err_chunk[1]),
    .pclk         (pclk),
    .p_rst_n      (p_rst_n),
    .event_out    (err_event[1])
  );

  dscd_cfg_event u_underflow_event (
    .source_clk   (pix_clk),
    .source_rst_n (p_rst_pix_n),
    .event_in     (pix_err_underflow),
    .pclk         (pclk),
    .p_rst_n      (p_rst_n),
    .event_out    (err_event[2])
  );

  dscd_cfg_event u_sop_event (
    .source_clk   (dsc_clk),
    .source_rst_n (p_rst_dsc_n),
    .event_in     (dsc_err_sop),
    .pclk         (pclk),
    .p_rst_n      (p_rst_n),
    .event_out    (err_event[3])
  );

  dscd_cfg_event u_frame_done_event (
    .source_clk   (pix_clk),
    .source_rst_n (p_rst_pix_n),
    .event_in     (pix_frame_done),
    .pclk         (pclk),
    .p_rst_n      (p_rst_n),
    .event_out    (err_event[4])
  );

  dscd_cfg_event u_slices_event (
    .source_clk   (dsc_clk),
    .source_rst_n (p_rst_dsc_n),
    .event_in     (dsc_err_slices),
    .pclk         (pclk),
    .p_rst_n      (p_rst_n),
    .event_out    (err_event[5])
  );

endmodule
