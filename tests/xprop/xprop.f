tests/cells/ICGx2_ASAP7_75t_SL.v
tests/cells/INVx1_ASAP7_75t_SL.v
tests/cells/AO22x2_ASAP7_75t_SL.v
tests/cells/OR2x2_ASAP7_75t_SL.v
rtl/models/fakeregfile_64x64.v
rtl/models/fakeram7_256x256.v
rtl/models/fakeram_256x128.v
rtl/dscd_pkg.sv
rtl/dscd_dec_pkg.sv
rtl/dscd.sv
rtl/dscd_apb.sv
rtl/dscd_cfg_counters.sv
rtl/dscd_cfg_dest.sv
rtl/dscd_cfg_event.sv
rtl/dscd_cfg_sync.sv
rtl/dscd_clock_gate.sv
rtl/dscd_clock_mux.sv
rtl/dscd_dec_context.sv
rtl/dscd_dec_extract.sv
rtl/dscd_dec_front.sv
rtl/dscd_dec_parse.sv
rtl/dscd_dec_rate.sv
rtl/dscd_dec_reader.sv
rtl/dscd_dec_sequencer.sv
rtl/dscd_dec_setup.sv
rtl/dscd_demux.sv
rtl/dscd_demux_check.sv
rtl/dscd_fifo_ram.sv
rtl/dscd_line_ram.sv
rtl/dscd_occ.sv
rtl/dscd_pix_cdc.sv
rtl/dscd_pix_out.sv
rtl/dscd_rec_above.sv
rtl/dscd_rec_bp.sv
rtl/dscd_rec_dequant.sv
rtl/dscd_rec_ich.sv
rtl/dscd_rec_linebank.sv
rtl/dscd_rec_loop.sv
rtl/dscd_rec_mmap.sv
rtl/dscd_rec_mpp.sv
rtl/dscd_rec_reorder.sv
rtl/dscd_rec_top.sv
rtl/dscd_reformat.sv
rtl/dscd_reorder_ram.sv
rtl/dscd_reset_sync.sv
rtl/dscd_slice_dec.sv
rtl/dscd_sync.sv
tests/xprop/xprop_tb.sv
