// Shared sizes and picture parameter set fields of the DSC decoder.
package dscd_pkg;

  // SIZES
  localparam int SLICE_CONTEXTS = 6;          // slice contexts per decoder
  localparam int MAX_SLICES = 2 * SLICE_CONTEXTS;  // slices a picture line
  localparam int PPS_BYTES = 96;              // bytes 0 to 95 of the picture parameter set
  localparam int PPS_BITS = 8 * PPS_BYTES;
  localparam int MAX_SLICE_WIDTH = 768;
  localparam int LINE_STORE_PIXELS = 4096;    // per decoder
  localparam int RATE_BUFFER_UNITS = 192;     // 64-bit units per decoder

  // BYTE ACCESS
  function automatic logic [7:0] pps_byte(input logic [PPS_BITS-1:0] pps, input int index);
    pps_byte = pps[8 * index +: 8];
  endfunction

  function automatic logic [15:0] pps_word(input logic [PPS_BITS-1:0] pps, input int index);
    pps_word = {pps[8 * index +: 8], pps[8 * (index + 1) +: 8]};
  endfunction

  // CODING FORMAT
  function automatic logic [3:0] pps_bits_per_component(input logic [PPS_BITS-1:0] pps);
    pps_bits_per_component = pps[8 * 3 + 4 +: 4];
  endfunction

  function automatic logic pps_block_pred_enable(input logic [PPS_BITS-1:0] pps);
    pps_block_pred_enable = pps[8 * 4 + 5];
  endfunction

  function automatic logic pps_convert_rgb(input logic [PPS_BITS-1:0] pps);
    pps_convert_rgb = pps[8 * 4 + 4];
  endfunction

  function automatic logic pps_simple_422(input logic [PPS_BITS-1:0] pps);
    pps_simple_422 = pps[8 * 4 + 3];
  endfunction

  function automatic logic [9:0] pps_bits_per_pixel(input logic [PPS_BITS-1:0] pps);
    pps_bits_per_pixel = {pps[8 * 4 +: 2], pps[8 * 5 +: 8]};
  endfunction

  // PICTURE AND SLICE SIZE
  function automatic logic [15:0] pps_pic_height(input logic [PPS_BITS-1:0] pps);
    pps_pic_height = pps_word(pps, 6);
  endfunction

  function automatic logic [15:0] pps_pic_width(input logic [PPS_BITS-1:0] pps);
    pps_pic_width = pps_word(pps, 8);
  endfunction

  function automatic logic [15:0] pps_slice_height(input logic [PPS_BITS-1:0] pps);
    pps_slice_height = pps_word(pps, 10);
  endfunction

  function automatic logic [15:0] pps_slice_width(input logic [PPS_BITS-1:0] pps);
    pps_slice_width = pps_word(pps, 12);
  endfunction

  function automatic logic [15:0] pps_chunk_size(input logic [PPS_BITS-1:0] pps);
    pps_chunk_size = pps_word(pps, 14);
  endfunction

  // RATE BUFFER DELAYS
  function automatic logic [9:0] pps_initial_xmit_delay(input logic [PPS_BITS-1:0] pps);
    pps_initial_xmit_delay = {pps[8 * 16 +: 2], pps[8 * 17 +: 8]};
  endfunction

  function automatic logic [15:0] pps_initial_dec_delay(input logic [PPS_BITS-1:0] pps);
    pps_initial_dec_delay = pps_word(pps, 18);
  endfunction

  // RATE CONTROL SCALING
  function automatic logic [5:0] pps_initial_scale_value(input logic [PPS_BITS-1:0] pps);
    pps_initial_scale_value = pps[8 * 21 +: 6];
  endfunction

  function automatic logic [15:0] pps_scale_increment_interval(input logic [PPS_BITS-1:0] pps);
    pps_scale_increment_interval = pps_word(pps, 22);
  endfunction

  function automatic logic [11:0] pps_scale_decrement_interval(input logic [PPS_BITS-1:0] pps);
    pps_scale_decrement_interval = {pps[8 * 24 +: 4], pps[8 * 25 +: 8]};
  endfunction

  // RATE CONTROL OFFSETS
  function automatic logic [4:0] pps_first_line_bpg_offset(input logic [PPS_BITS-1:0] pps);
    pps_first_line_bpg_offset = pps[8 * 27 +: 5];
  endfunction

  function automatic logic [15:0] pps_nfl_bpg_offset(input logic [PPS_BITS-1:0] pps);
    pps_nfl_bpg_offset = pps_word(pps, 28);
  endfunction

  function automatic logic [15:0] pps_slice_bpg_offset(input logic [PPS_BITS-1:0] pps);
    pps_slice_bpg_offset = pps_word(pps, 30);
  endfunction

  function automatic logic [15:0] pps_initial_offset(input logic [PPS_BITS-1:0] pps);
    pps_initial_offset = pps_word(pps, 32);
  endfunction

  function automatic logic [15:0] pps_final_offset(input logic [PPS_BITS-1:0] pps);
    pps_final_offset = pps_word(pps, 34);
  endfunction

  function automatic logic [4:0] pps_flatness_min_qp(input logic [PPS_BITS-1:0] pps);
    pps_flatness_min_qp = pps[8 * 36 +: 5];
  endfunction

  function automatic logic [4:0] pps_flatness_max_qp(input logic [PPS_BITS-1:0] pps);
    pps_flatness_max_qp = pps[8 * 37 +: 5];
  endfunction

  // RATE MODEL
  function automatic logic [15:0] pps_rc_model_size(input logic [PPS_BITS-1:0] pps);
    pps_rc_model_size = pps_word(pps, 38);
  endfunction

  function automatic logic [3:0] pps_rc_edge_factor(input logic [PPS_BITS-1:0] pps);
    pps_rc_edge_factor = pps[8 * 40 +: 4];
  endfunction

  function automatic logic [4:0] pps_rc_quant_incr_limit0(input logic [PPS_BITS-1:0] pps);
    pps_rc_quant_incr_limit0 = pps[8 * 41 +: 5];
  endfunction

  function automatic logic [4:0] pps_rc_quant_incr_limit1(input logic [PPS_BITS-1:0] pps);
    pps_rc_quant_incr_limit1 = pps[8 * 42 +: 5];
  endfunction

  function automatic logic [3:0] pps_rc_tgt_offset_hi(input logic [PPS_BITS-1:0] pps);
    pps_rc_tgt_offset_hi = pps[8 * 43 + 4 +: 4];
  endfunction

  function automatic logic [3:0] pps_rc_tgt_offset_lo(input logic [PPS_BITS-1:0] pps);
    pps_rc_tgt_offset_lo = pps[8 * 43 +: 4];
  endfunction

  // Threshold i is stored divided by 64, as in the parameter set.
  function automatic logic [7:0] pps_rc_buf_thresh(input logic [PPS_BITS-1:0] pps, input int index);
    pps_rc_buf_thresh = pps[8 * (44 + index) +: 8];
  endfunction

  function automatic logic [4:0] pps_range_min_qp(input logic [PPS_BITS-1:0] pps, input int index);
    logic [15:0] range_word;
    range_word = pps_word(pps, 58 + 2 * index);
    pps_range_min_qp = range_word[15:11];
  endfunction

  function automatic logic [4:0] pps_range_max_qp(input logic [PPS_BITS-1:0] pps, input int index);
    logic [15:0] range_word;
    range_word = pps_word(pps, 58 + 2 * index);
    pps_range_max_qp = range_word[10:6];
  endfunction

  function automatic logic [5:0] pps_range_bpg_offset(input logic [PPS_BITS-1:0] pps, input int index);
    logic [15:0] range_word;
    range_word = pps_word(pps, 58 + 2 * index);
    pps_range_bpg_offset = range_word[5:0];
  endfunction

  // SECOND LINE
  function automatic logic [4:0] pps_second_line_bpg_offset(input logic [PPS_BITS-1:0] pps);
    pps_second_line_bpg_offset = pps[8 * 89 +: 5];
  endfunction

  function automatic logic [15:0] pps_nsl_bpg_offset(input logic [PPS_BITS-1:0] pps);
    pps_nsl_bpg_offset = pps_word(pps, 90);
  endfunction

  function automatic logic [15:0] pps_second_line_offset_adj(input logic [PPS_BITS-1:0] pps);
    pps_second_line_offset_adj = pps_word(pps, 92);
  endfunction

endpackage
