source constraints/clocks.sdc

# MODE
# Shift: test mode on.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# Every scan flop shifts on scan_clk through the scan-side OCC gates. The PLL-side enables are
# flop outputs that the port constants do not reach, so case analysis closes those gates and
# leaves the PLL clocks on the OCC pulse controllers alone.
set_case_analysis 0 [get_pins {u_occ_dsc.u_pll_gate.u_cell/ENA u_occ_pix.u_pll_gate.u_cell/ENA}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# EVERY PORT ON SCAN_CLK
set timed_inputs [get_ports {din_data[*] din_valid din_sop pix_line_start pix_frame_start paddr[*] psel penable pwrite pwdata[*] scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $timed_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $timed_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]

# RESETS
# The raw resets are asynchronous and reach only reset synchronizers and OCC flops.
# Bounded to one dsc_clk period, as in the functional modes; no hold check.
foreach reset {dsc_rst_n pix_rst_n presetn} {
  set_max_delay 1250 -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}
