source constraints/clocks.sdc

# MODE
# Functional operation: test mode and scan shift are both off.
set_case_analysis 0 [get_ports test_mode]
# Functional operation: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# The scan-side OCC gates are closed outside shift. The timer is told so at the gates' enables,
# whatever drives them, so scan_clk never reaches the dsc_clk and pix_clk trees.
set_case_analysis 0 [get_pins {u_occ_dsc.u_scan_gate.u_cell/ENA u_occ_pix.u_scan_gate.u_cell/ENA}]

set apb_clock pclk
source constraints/ports.sdc

# SCAN PORTS
# scan_in feeds only SI pins, which SE holds out of use outside shift. The paths keep a loose
# bound of one scan_clk period, since a crossing without one is not allowed, and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out carries nothing outside shift, since SE holds every chain out of use.
set_false_path -to [get_ports {scan_out[*]}]

source constraints/crossings.sdc
