At-speed capture timing and OCC netlist simulation on h3
========================================================

Layout h3 in ``runs.csv``, the routed and ECO'd layout that the second whole sign-off run
judged. Nothing was rebuilt. We read its timing again in capture and func and ran the OCC
pulse test on its netlist, to see that both controllers still give their two full-rate pulses
once the clock cells have real delays.

Capture timing
--------------

The flow's timer read the final database with its own extraction (the platform's RC rules),
as ``flow/report_timing.tcl`` does, one session per mode. The clocks are at their full rate,
dsc_clk at 1.25 ns and pix_clk at 1.6835 ns, with 5% OCV early and late. Setup is read at SS
and hold at SS and FF. The script is ``flow/report_capture.tcl`` (``make capture-report``).

=========  ========  ==============  ============  ============
clock      mode      setup WNS, SS   hold WNS, SS  hold WNS, FF
=========  ========  ==============  ============  ============
dsc_clk    capture   +41.6 ps        +31.0 ps      +12.2 ps
pix_clk    capture   +595.6 ps       +32.0 ps      +12.8 ps
dsc_clk    func      +41.6 ps        +31.0 ps      +12.2 ps
pix_clk    func      +595.6 ps       +32.0 ps      +12.8 ps
=========  ========  ==============  ============  ============

The whole-mode figures are those of the flow's own final report of h3, 41.6 ps of setup and
12.2 ps of hold, with no negative slack. The worst capture paths of each clock::

    PATH capture worst dsc_clk  setup ss  41.6 ps  g_dec[0].u_dec.u_front.u_parse.parsed_offset[2]$_DFFE_PP_/QN -> g_dec[0].u_dec.u_front.u_setup.code_max[2]$_DFF_P_/D
    PATH capture worst dsc_clk  hold  ff  12.2 ps  g_dec[0].u_dec.u_front.u_rate.offset[17]$_DFFE_PP_/QN -> g_dec[0].u_dec.u_front.u_rate.offset[18]$_DFFE_PP_/SI
    PATH capture worst pix_clk  setup ss 595.6 ps  pix_line_start -> u_pix_out.hsync_count[5]$_SDFFE_PP0P_/D
    PATH capture worst pix_clk  hold  ff  12.8 ps  u_pix_out.data_out[46]$_SDFF_PP0_/QN -> u_pix_out.data_out[105]$_SDFF_PP0_/SI

The worst pix_clk setup paths start at the pixel strobe ports. Inside the domain no register
path comes closer.

OCC pulse-gating paths
----------------------

Each controller's paths are reported by cell name: the second stage of the mode synchronizer
into the pulse controller, the controller's flops among themselves, and the controller into the
enable of the PLL-side gate, where the gate's clock gating check ends. The script stops when a
group has no path or a path has no constraint.

======================  =========  ============  ============  ============
path                    mode       setup, SS     hold, SS      hold, FF
======================  =========  ============  ============  ============
dsc sync to controller  capture    +988.3 ps     +77.9 ps      +37.7 ps
dsc controller          capture    +1040.6 ps    +67.3 ps      +30.2 ps
dsc to PLL-side enable  capture    +786.0 ps     +351.1 ps     +207.3 ps
pix sync to controller  capture    +1413.8 ps    +67.4 ps      +32.4 ps
pix controller          capture    +1464.7 ps    +65.2 ps      +29.4 ps
pix to PLL-side enable  capture    +1230.9 ps    +330.5 ps     +197.8 ps
dsc sync to controller  func       +987.7 ps     +63.5 ps      +27.0 ps
dsc controller          func       +1040.4 ps    +67.1 ps      +30.1 ps
dsc to PLL-side enable  func       +786.0 ps     +351.1 ps     +207.3 ps
pix sync to controller  func       +1413.3 ps    +54.4 ps      +22.9 ps
pix controller          func       +1464.5 ps    +65.0 ps      +29.3 ps
pix to PLL-side enable  func       +1230.9 ps    +330.5 ps     +197.8 ps
======================  =========  ============  ============  ============

The controller flops hang on a leaf of the PLL clock's tree, 315.4 ps from the dsc_clk port at
SS, while the PLL-side gate takes its clock at the root, 27.9 ps from the port. The enable path
therefore starts late by the whole insertion and still keeps 786 ps::

    315.4  315.4 ^ u_occ_dsc.pll_enable$_DFF_PN1_/CLK (DFFASRHQNx1_ASAP7_75t_L)
     72.9  388.3 v u_occ_dsc.pll_enable$_DFF_PN1_/QN (DFFASRHQNx1_ASAP7_75t_L)
     32.4  420.7 ^ u_occ_dsc._23_/Y (INVx1_ASAP7_75t_L)
      0.7  421.5 ^ u_occ_dsc.u_pll_gate.u_cell/ENA (ICGx2_ASAP7_75t_SL)
          1245.2 ^ u_occ_dsc.u_pll_gate.u_cell/CLK, after uncertainty and pessimism
    -37.8 1207.4   library setup time
           786.0   slack (MET)

The scan-side gate enable is test_mode AND scan_en. Both ports are constants in every mode,
and func and capture also hold the enable pin at 0, so the timer has no path to it and no slack
to give. The script reports the constant and stops if a timed path ever reaches the pin::

    CONSTANT capture u_occ_dsc scan_enable  0
    CONSTANT capture u_occ_pix scan_enable  0

Its margin is the tester protocol of the integration notes, under which test_mode and scan_en
change only while scan_clk is low.

No endpoint is unconstrained in either mode (``check_setup -verbose`` and the flow's own
endpoint check)::

    UNCONSTRAINED capture 0 endpoints
    UNCONSTRAINED func 0 endpoints

OCC netlist simulation
----------------------

``tests/occ/cut_netlist.py`` cuts both OCCs, the pclk test mux and every cell that drives them,
back to the ports, out of ``final.v``: 122 cells, among them the 15 tree buffers in front of the
dsc_clk controller's flops and the 13 in front of the pix_clk controller's. The cells take the kit's Verilog models with their timing checks. The
delays are an SDF that the flow's timer writes from the views' SPEF (``flow/write_sdf.tcl``),
cut to those cells and the 183 wires between them, with the late values at SS and the early
ones at FF. The bench is the RTL pulse test with the netlist in place of the controllers, plus
a sweep in which scan_en falls at every picosecond of each PLL period, 1250 captures on dsc_clk
and 1684 on pix_clk. ``make occ-netlist`` runs both corners and is a step of ``make signoff``.

======  =========================  ==============================  ========
corner  captures, two pulses each  widest pulse off a half period  result
======  =========================  ==============================  ========
SS      8 + 1250 + 1684            11 ps                           passed
FF      8 + 1250 + 1684            5 ps                            passed
======  =========================  ==============================  ========

In the netlist a pulse may differ from a half period by up to 20 ps and the outputs are
compared with the PLL 300 ps after each edge, because the clock cells rise and fall at slightly
different speeds and the outputs trail the PLL by the insertion delay. The RTL run keeps the
exact checks. The sweep gave 242 setup and hold violations on the scan_en first stage of the
dsc_clk synchronizer at SS and 158 on that of pix_clk, as it must. Those two flops report but
stay 0 or 1. Every other flop and gate of the cut counts its violations, and the bench fails
on any after power-up. The three seen at 2.2 ns come while the inputs leave X under reset.

``make occ-netlist-faults`` runs the two bad netlists of ``tests/cases/occ_netlist_bad``, and
both fail::

    fault: u_occ_dsc.capture_second$_DFF_PN0_/D tied to 0
    ERROR: occ_tb.sv:187: dsc_clk_g rises in capture: 1 edges, expected 2
    FATAL: occ_tb.sv:423: OCC pulse test failed with 5884 errors

    fault: u_occ_pix.u_pll_gate.u_cell/ENA and u_occ_pix.u_scan_gate.u_cell/ENA swapped
    ERROR: occ_tb.sv:233: power-up, functional: pix_clk_g differs from its PLL clock at 45239
    FATAL: occ_tb.sv:423: OCC pulse test failed with 6075 errors

The violation count was seen to fail once by hand, in a cut with no first stage exempted. The
bench then stopped on the sweep's violations, beside the unknown clocks they caused::

    ERROR: occ_tb.sv:418: 238 timing check failures after power-up

``make capture-report-bad`` disconnects the enable of the dsc_clk PLL-side gate, and the
record stops on the missing path::

    fault: u_occ_dsc.u_pll_gate.u_cell/ENA disconnected
    Error: report_capture.tcl, 95 u_occ_dsc controller->pll_enable: no setup path found

Not checked
-----------

- The scan-side gate enables have no setup or hold figure in any mode, as above.
- The SDF comes from the views' extraction, not from sign-off's, and covers the OCC cone only.
  Loads outside the cut are in the delays but not simulated, and the clock is observed at the
  OCC outputs, not at the registers.
- A synchronizer first stage in violation takes the new or the old value by the simulator's
  order of events. Settling time is not modelled.
- The netlist bench runs in the simulator only, since Verilator takes no SDF. The RTL bench,
  with the new sweep, still passes in Verilator 5.046.
- The build folder's stage checksums predate the frozen-outline change of ``flow/settings.tcl``
  and ``flow/floorplan.tcl``, so a plain make on it would redo the flow from the floorplan. The
  runs above were made with the stage results marked as old (``-o``, see the commands below).

Commands, on a layout whose stages are current::

    make THREADS=2 capture-report capture-report-bad
    make THREADS=2 occ-netlist occ-netlist-faults

and on h3's build folder::

    make THREADS=2 -o build/flow/final.odb capture-report capture-report-bad
    make THREADS=2 -o build/flow/views/dscd.lef -o build/flow/final.odb occ-netlist occ-netlist-faults
