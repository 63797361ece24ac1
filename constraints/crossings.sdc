# CROSSINGS
# Every crossing between the asynchronous clocks lands on a synchronizer's first stage or on
# registers qualified by a synchronized toggle. Each is bounded by the shorter of the two periods,
# so no crossing takes longer than a cycle on either side, without clock latency and with no hold
# check. The pclk domain runs on scan_clk in capture, so pclk sources are named with scan_clk.

# PCLK TO DSC_CLK
set dsc_from_pclk [get_cells {u_cfg_sync.u_dsc_dest.* u_cfg_sync.u_counters.* u_cfg_sync.u_chunk0_event.u_acknowledge_sync.* u_cfg_sync.u_chunk1_event.u_acknowledge_sync.* u_cfg_sync.u_sop_event.u_acknowledge_sync.* u_cfg_sync.u_slices_event.u_acknowledge_sync.* u_cfg_sync.u_dsc_reload_event.u_acknowledge_sync.*}]
# Commit request and committed settings, counter request with its snapshot and clear flags,
# and the acknowledges of the decode-side events, all into dsc_clk registers.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {pclk scan_clk}] -to $dsc_from_pclk
# Asynchronous crossing: the synchronizers and the toggle qualification make hold meaningless.
set_false_path -hold -from [get_clocks {pclk scan_clk}] -to $dsc_from_pclk

# DSC_CLK TO PCLK
set pclk_from_dsc [get_cells {u_cfg_sync.u_dsc_acknowledge_sync.* u_cfg_sync.u_counter_acknowledge_sync.* u_cfg_sync.counters* u_cfg_sync.u_chunk0_event.u_toggle_sync.* u_cfg_sync.u_chunk1_event.u_toggle_sync.* u_cfg_sync.u_sop_event.u_toggle_sync.* u_cfg_sync.u_slices_event.u_toggle_sync.* u_cfg_sync.u_dsc_reload_event.u_toggle_sync.* u_apb.u_valid_sync.*}]
# Commit and counter acknowledges, the counter snapshot taken by pclk, the event toggles and
# the settings-valid flag, all into pclk registers.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks dsc_clk] -to $pclk_from_dsc
# Asynchronous crossing: the synchronizers and the toggle qualification make hold meaningless.
set_false_path -hold -from [get_clocks dsc_clk] -to $pclk_from_dsc

# PCLK TO PIX_CLK
set pix_from_pclk [get_cells {u_cfg_sync.u_pix_dest.* u_cfg_sync.u_underflow_event.u_acknowledge_sync.* u_cfg_sync.u_frame_done_event.u_acknowledge_sync.* u_cfg_sync.u_pix_reload_event.u_acknowledge_sync.*}]
# Commit request with the committed timing fields, and the acknowledges of the pixel-side
# events, all into pix_clk registers.
set_max_delay 1683.5 -ignore_clock_latency -from [get_clocks {pclk scan_clk}] -to $pix_from_pclk
# Asynchronous crossing: the synchronizers and the toggle qualification make hold meaningless.
set_false_path -hold -from [get_clocks {pclk scan_clk}] -to $pix_from_pclk

# PIX_CLK TO PCLK
set pclk_from_pix [get_cells {u_cfg_sync.u_pix_acknowledge_sync.* u_cfg_sync.u_underflow_event.u_toggle_sync.* u_cfg_sync.u_frame_done_event.u_toggle_sync.* u_cfg_sync.u_pix_reload_event.u_toggle_sync.* u_apb.u_valid_sync.*}]
# Commit acknowledge, the event toggles and the settings-valid flag, all into pclk registers.
set_max_delay 1683.5 -ignore_clock_latency -from [get_clocks pix_clk] -to $pclk_from_pix
# Asynchronous crossing: the synchronizers and the toggle qualification make hold meaningless.
set_false_path -hold -from [get_clocks pix_clk] -to $pclk_from_pix

# PIXEL FIFO
# Write pointer in Gray code into the pix_clk synchronizer. The bound keeps the bits' skew
# within one dsc_clk period, so the reader never sees two bits change.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks dsc_clk] -to [get_cells {u_pix_cdc.u_wr_pointer_sync.*}]
# Asynchronous crossing: Gray pointer into a synchronizer, so hold is meaningless.
set_false_path -hold -from [get_clocks dsc_clk] -to [get_cells {u_pix_cdc.u_wr_pointer_sync.*}]

# Read pointer in Gray code into the dsc_clk synchronizer, under the same skew bound.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_cells {u_pix_cdc.u_rd_pointer_sync.*}]
# Asynchronous crossing: Gray pointer into a synchronizer, so hold is meaningless.
set_false_path -hold -from [get_clocks pix_clk] -to [get_cells {u_pix_cdc.u_rd_pointer_sync.*}]

# FIFO words are written in dsc_clk and read through the mux in pix_clk only after the write
# pointer has passed its synchronizer, so they are stable when read.
set_max_delay 1250 -ignore_clock_latency -from [get_cells {u_pix_cdc.storage*}] -to [get_clocks pix_clk]
# Asynchronous crossing: words qualified by the synchronized write pointer, so hold is meaningless.
set_false_path -hold -from [get_cells {u_pix_cdc.storage*}] -to [get_clocks pix_clk]
