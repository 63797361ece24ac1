At-speed capture timing and OCC netlist simulation on h6
========================================================

Layout h6 is the final candidate: inferred clock gates, six slice contexts, the reader of
review finding 17, the router kept to M2 to M7 and the last hold round (RTL and flow of
d8340d2). ``make capture-report`` read its final database in capture and func, one session a
mode, with the flow's extraction, dsc_clk at 1.25 ns and pix_clk at 1.6835 ns, 5% OCV early
and late, setup at SS and hold at SS and FF. ``make occ-netlist`` ran the OCC pulse test on
the routed netlist with the SDF of each corner. Sign-off's own timing of h6 is recorded apart
(runs/layout_h6.rst).

Capture timing
--------------

=========  ========  ==============  ============  ============
clock      mode      setup WNS, SS   hold WNS, SS  hold WNS, FF
=========  ========  ==============  ============  ============
dsc_clk    capture   +55.8 ps        +30.1 ps      +11.6 ps
pix_clk    capture   +565.8 ps       +36.7 ps      +14.4 ps
dsc_clk    func      +55.8 ps        +30.1 ps      +11.6 ps
pix_clk    func      +565.7 ps       +36.7 ps      +14.4 ps
=========  ========  ==============  ============  ============

No endpoint is unconstrained in capture (``UNCONSTRAINED capture 0 endpoints``), and no path
has negative slack. The worst capture paths of each clock::

    PATH capture worst dsc_clk  setup ss  55.8 ps  g_dec[1].u_dec.u_front.u_setup.code_max[3]$_DFF_P_/QN -> g_dec[1].u_dec.u_front.u_parse.funnel[2][1]$_DFFE_PP_/D
    PATH capture worst dsc_clk  hold  ff  11.6 ps  g_dec[1].u_dec.u_front.u_parse.parsed_offset[8]$_DFFE_PP_/QN -> g_dec[1].u_dec.u_front.u_parse.parsed_offset[7]$_DFFE_PP_/SI
    PATH capture worst pix_clk  setup ss 565.8 ps  pix_frame_start -> u_pix_out.line[14]$_SDFFE_PP0P_/D
    PATH capture worst pix_clk  hold  ff  14.4 ps  u_cfg_sync.u_pix_dest.settings[49]$_DFFE_PP_/QN -> u_cfg_sync.u_pix_dest.settings[44]$_DFFE_PP_/SI

The worst dsc_clk path is the parse and QP loop of decoder 1, from the code-size bound to the
funnel, as the plan expects.

OCC pulse-gating paths
----------------------

======================  =========  ============  ============  ============
path                    mode       setup, SS     hold, SS      hold, FF
======================  =========  ============  ============  ============
dsc sync to controller  capture    +993.8 ps     +73.7 ps      +35.3 ps
dsc controller          capture    +1045.5 ps    +63.6 ps      +28.7 ps
dsc to PLL-side enable  capture    +778.9 ps     +358.6 ps     +214.6 ps
pix sync to controller  capture    +1414.8 ps    +69.8 ps      +33.6 ps
pix controller          capture    +1459.7 ps    +62.8 ps      +29.2 ps
pix to PLL-side enable  capture    +1279.0 ps    +286.4 ps     +167.8 ps
dsc sync to controller  func       +993.2 ps     +60.8 ps      +25.9 ps
dsc controller          func       +1045.3 ps    +63.4 ps      +28.7 ps
dsc to PLL-side enable  func       +778.9 ps     +358.6 ps     +214.6 ps
pix sync to controller  func       +1414.2 ps    +57.5 ps      +24.9 ps
pix controller          func       +1459.6 ps    +62.6 ps      +29.1 ps
pix to PLL-side enable  func       +1279.0 ps    +286.4 ps     +167.8 ps
======================  =========  ============  ============  ============

The scan-side gate enable is test_mode AND scan_en, constant in every mode
(``CONSTANT capture u_occ_dsc scan_enable 0``), so it has no timed path.

OCC netlist simulation
----------------------

Both corners pass: exactly two full-rate pulses in every capture, 1,250 captures in the
dsc_clk phase sweep and 1,684 in the pix_clk sweep with 0 errors, and no stray or short pulse
on entering or leaving test mode. The cut netlist holds 101 cells and 168 wires. Both bad
netlists fail (``make occ-netlist-faults``): the second-pulse flop with its D tied low gives
``dsc_clk_g rises in capture: 1 edges, expected 2``, and the swapped pix_clk gate enables give
``pix_clk_g differs from its PLL clock``.

Not run: the netlist test with sign-off's extraction, which the simulator cannot take, and the
clock at the registers rather than at the OCC outputs.

In the whole sign-off run
-------------------------

The third whole sign-off run judged a rebuild of h6 with the same flow figures
(runs/signoff_third.rst). Worst slack by clock group in its capture reports, sign-off
extraction with 5% OCV:

==========  ============  ============  ============  ============
group       setup SS      setup FF      hold SS       hold FF
==========  ============  ============  ============  ============
dsc_clk     +73.6 ps      +516.0 ps     +30.0 ps      +11.5 ps
pix_clk     +561.7 ps     +722.4 ps     +36.5 ps      +14.1 ps
scan_clk    +1082.2 ps    +1367.6 ps    +36.0 ps      +13.2 ps
==========  ============  ============  ============  ============

Its constrained check passed 26 of 26, so no endpoint in capture is unconstrained there
either. The run reports no OCC path by name, so the OCC table above stays the flow's.
