source constraints/clocks.sdc

# MODE
# Capture: test mode on, scan shift off.
set_case_analysis 1 [get_ports test_mode]
# Capture: scan shift is off, so the OCCs pass their capture pulses.
set_case_analysis 0 [get_ports scan_en]

# Capture pulses come from the PLL-side OCC gates at full rate, so the scan-side gates are closed.
# The timer is told so at the gates' enables, so scan_clk never reaches the dsc_clk and pix_clk trees.
set_case_analysis 0 [get_pins {u_occ_dsc.u_scan_gate.u_cell/ENA u_occ_pix.u_scan_gate.u_cell/ENA}]

# The test mux runs the pclk domain on scan_clk.
set apb_clock scan_clk
source constraints/ports.sdc

# SCAN PORTS
# scan_in feeds only SI pins, which SE holds out of use in capture. The paths keep a loose bound
# of one scan_clk period, since a crossing without one is not allowed, and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out carries nothing in capture, since SE holds every chain out of use.
set_false_path -to [get_ports {scan_out[*]}]

source constraints/crossings.sdc
