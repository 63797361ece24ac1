Integration notes
=================

These notes are for the team that places dscd in the DP-to-HDMI converter. The block is
one flat hard macro, with its compressed input on the west edge, the pixel output on the
east edge, and APB, clocks, resets and test on the south edge. The die is 385.56 x
193.86 um around a core of 383.4 x 191.7 um, fixed at RTL freeze. The ports, their
budgets and the register map are specified in the document Ports and registers, and the
architecture in the dscd specification.

Pin order
---------

The die is the core plus 1.08 um on each side, 385.56 x 193.86 um, and it was fixed at RTL
freeze, so the edges and spans below do not move. Each group of pins is held to a span of
its edge, and inside the span the pin placer orders the pins by their connections, so the
order within a group follows the layout. Pins use M4 on the west and east edges and M5 on
the south edge, and the north edge has none.

The full order, with every pin's layer and offset, is the document dscd pin order. It is
generated from the final DEF by ``make pin-order RUN=NAME`` and names the layout it was
read from. The figures below are those of layout h6, in um from the south end of the west
and east edges and from the west end of the south edge, to the pin centres.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 46

   * - Edge
     - Span allowed
     - Pins in h6
     - Pins
   * - west
     - 1.08 to 96.93
     - 2.89 to 44.46
     - din_data (128 pins, 2.89 to 29.20), then din_sop, din_valid, din_ready
   * - east
     - reorder banks' top to 192.78
     - 111.85 to 145.55
     - pix_clk, pix_rst_n, pix_data (120 pins, 133.16 to 144.59), pix_hsync, pix_de,
       pix_vsync, pix_frame_start, pix_line_start
   * - south
     - 11.08 to 146.78
     - 11.15 to 146.70
     - scan_in (32 pins), scan_en, test_mode
   * - south
     - 147.78 to 237.78
     - 147.85 to 187.98
     - prdata, pwdata, paddr, psel, penable, pwrite, pslverr, irq interleaved from 147.85
       to 165.52, then presetn, pready and dsc_rst_n
   * - south
     - 192.78 within 1 um, then 10 and 15 um west of it
     - 191.82, 181.84, 176.84
     - dsc_clk at the centre of the edge, above the root of its tree, then pclk and
       scan_clk
   * - south
     - 238.78 to the reorder banks' west edge
     - 280.62 to 283.60
     - scan_out (32 pins)

The supply pins are the block's M7 straps. Every port is timed with a BUFx4_ASAP7_75t_R
driver and a 10 fF load, so the top must not drive a port more weakly or load an output
more heavily than that.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Source
     - Period
     - Note
   * - dsc_clk
     - system PLL
     - 1.25 ns
     - Asynchronous to the other clocks. Must run in test mode, where the OCC makes the
       capture pulses from it.
   * - pix_clk
     - video PLL
     - 1.6835 ns
     - Asynchronous to the other clocks. Must run in test mode, as dsc_clk.
   * - pclk
     - APB
     - 10 ns
     - Asynchronous. Replaced by scan_clk inside the block while test_mode is 1.
   * - scan_clk
     - tester
     - 10 ns
     - May be stopped or tied low outside test.

Insertion from each PLL clock pin through its OCC to the flops is at most 350 ps and skew
at most 80 ps in each domain, at every corner. The top balances its interface registers
against that insertion. The interfaces are timed against the clock at our port: the
compressed input and din_ready on dsc_clk, the pixel output and the strobes on pix_clk,
APB on pclk. No port uses a divided or generated clock.

Constraints by mode
-------------------

The hand-off holds one constraint set per mode. Every clock is created on its port under
the port's name in every mode, and no generated clock is added.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Case analysis
     - Port timing and exceptions
   * - func
     - test_mode 0, scan_en 0, and 0 on the enable of each OCC's scan-side gate
     - West, east and APB budgets of the port table. scan_out takes a false path and
       scan_in a 10 ns maximum delay with hold not checked, because the scan enable holds
       the chains out of use in this mode.
   * - shift
     - test_mode 1, scan_en 1, and 0 on the enable of each OCC's PLL-side gate. The hand-off
       SDC gives scan_en's 1 at its loads rather than at the port (below).
     - Every port at 4 ns input and output delay on scan_clk.
   * - capture
     - test_mode 1, scan_en 0, and 0 on the enable of each OCC's scan-side gate
     - West and east budgets on dsc_clk and pix_clk at full rate, APB on scan_clk. The
       OCC pulse-gating paths stay timed at full rate. scan_in and scan_out as in func.

Case analysis 0 is set on the inactive gate's enable pin because the gate enables are
flop outputs, so the port constants alone would leave both clocks on each tree. Case
analysis 1 is never set on the active gate, which would stop its clock in the timer.

The shift constraints that the block is closed and signed off with hold scan_en at 1 on
its port. OpenSTA (openroad and sta) passes no rising edge through an integrated clock gate
whose enable or test enable case analysis holds at 1: the kit's gate has conditional arcs
for an open enable, and a true condition switches off the arc that carries the rising edge.
From the port, scan_en 1 reaches the enable of each OCC's scan-side gate (through the OCC's
enable gate, with test_mode) and the test enable of each of the 872 clock gates that
synthesis inferred, so OpenSTA would time no register behind them and, since the shift port
budgets count from such a register, no port. The hand-off's ``dscd_shift.sdc`` therefore
gives scan_en's value at its loads behind the buffer tree, and not at the port:

* ``set_case_analysis 1`` on the SE pin of each of the 24,807 scan flops and on the input of
  each OCC's mode synchronizer (24,809 pins);
* no value on the 874 clock gate pins that scan_en reaches (the 872 test enables and, through
  the OCC's enable gate, the two scan-side gate enables).

Everything else is as in the block's own shift constraints: test_mode 1 on its port, 0 on
each PLL-side gate's enable, the same clocks, budgets and exceptions. The form is
equivalent for timing: every pin other than the 874 gate pins (and the two enable gates'
outputs) keeps the value that scan_en 1 gives it, so every scan flop takes SI, the pclk mux
selects scan_clk, the reset synchronizers are bypassed and the PLL-side gates stay closed.
At the 874 gate pins the value only decides whether the timer passes the clock: without
one, OpenSTA passes it, as the flow's timer and sign-off do with the value, and in shift
these gates are open. These pins have no budget, so OpenSTA lists them as unconstrained
endpoints; the flow holds them constant and does not time them either. The views script
traces scan_en's tree on the layout and stops on a load of any other kind, so the pin list
follows the layout. The hand-off read-back shows the equivalence: OpenSTA on the views
times the same endpoints as the flow in every mode (section Hand-off views).

In func and capture, scan_en is 0, and no gate enable is held at 1, so the hand-off SDC of
those modes is the block's own.

In every mode the asynchronous crossings (the pixel FIFO pointers and storage, the settings
commit, status, counters and error events, and the resets into their neighbouring
domains) are bounded by a maximum delay that ignores clock latency, with hold not checked.
The top must not add clock groups that hide these bounds. Setup uncertainty is 3% of the
period and hold uncertainty 8 ps. Setup is checked at SS (0.63 V, 100 C) and hold at SS and
FF, with 5% OCV early and late.

OCC timing notes
----------------

Each OCC has a PLL-side clock gate, a scan-side clock gate and an OR2 of the SLVT library at
the root of its tree, all inside the 350 ps insertion limit (40 ps budget at SS).

* test_mode and scan_en are synchronized into each PLL clock by two stages. Both are
  constants in every mode, so the paths from the ports to those synchronizers are not
  timed, and the top only has to keep the two ports static within a mode.
* The scan-side gate enable is test_mode AND scan_en, taken straight from the ports, so
  the scan side closes without a scan_clk edge when either falls.
* The pulse controller flops run on the PLL clock and take the raw port reset of their
  domain (dsc_rst_n or pix_rst_n) asynchronously. They are not scanned.
* In capture the paths from the controller flops to the enable of the PLL-side gate are
  timed at full rate. The controller flops sit at a leaf of the PLL clock's tree while the
  gate takes its clock at the root, so these paths start late by the whole insertion.
* The scan-side gate enable has no timed path in any mode, because its two ports are
  constants and func and capture also hold the enable at 0. Its margin is the tester
  protocol below.

On layout h6 the flow's timer reads the controllers' own paths as below in capture, with
setup at SS and hold at the lower of SS and FF, 5% OCV, dsc_clk at 1.25 ns and pix_clk at
1.6835 ns (run record At-speed capture timing and OCC netlist simulation on h6, section OCC
pulse-gating paths). Capture as a whole has +55.8 ps of setup and +11.6 ps of hold there, and
no unconstrained endpoint. The whole sign-off run on the rebuilt h6 reads capture at +73.6 ps
of setup (pix_clk +561.7 ps) and +11.5 ps of hold, with every endpoint constrained. On layout
h8 of release 1.2 the flow reads capture at +55.8 ps of setup (pix_clk +565.8 ps) and
+11.6 ps of hold, and its whole sign-off run (s6) at +73.1 ps and +11.5 ps, again with every
endpoint constrained. On layout h10 of release 1.3 the flow reads capture at +55.6 ps of setup
(pix_clk +565.8 ps) and +11.6 ps of hold, and its whole sign-off run (s8) at +73.1 ps and
+11.5 ps, with every endpoint constrained. On layout h11 of release 1.4, a new run, the flow
reads capture at +90.1 ps of setup (pix_clk +600.1 ps) and +11.7 ps of hold with no
unconstrained endpoint, and its whole sign-off run (s9) at +99.2 ps and +11.6 ps, with
every endpoint constrained. The controllers' own paths read on h11 as in the table below.

==============================================  ==============  ==============
path                                            dsc_clk OCC     pix_clk OCC
==============================================  ==============  ==============
controller to PLL-side gate enable, setup       +796.1 ps       +1264.9 ps
controller to PLL-side gate enable, hold        +203.8 ps       +176.0 ps
mode synchronizer to controller, setup          +988.3 ps       +1416.5 ps
mode synchronizer to controller, hold           +33.5 ps        +33.4 ps
controller flop to controller flop, setup       +1039.9 ps      +1462.3 ps
controller flop to controller flop, hold        +30.7 ps        +30.4 ps
==============================================  ==============  ==============

In func the same paths read within 1 ps in setup, and the hold of the synchronizer paths
falls to +23.7 ps on dsc_clk and +24.2 ps on pix_clk.

Tester protocol
~~~~~~~~~~~~~~~

Both PLL clocks run throughout test. dsc_rst_n, pix_rst_n and presetn stay high while
test_mode is 1, because the controller flops take the raw port reset and a reset would open
the PLL-side gate. test_mode and scan_en change only while scan_clk is low.

1. Entry. test_mode rises with scan_en low. The PLL side closes within a few PLL cycles, and
   the first scan_clk edge comes no earlier than the wait given for it.
2. Shift. scan_en rises, and the chains shift on scan_clk at up to 100 MHz.
3. Capture. After the last shift edge scan_en falls. Each OCC gives exactly two full-rate
   pulses, launch and capture, on its own clock, while scan_clk stays low.
4. pclk capture. After the OCC pulses, and before scan_en rises, the tester gives one
   scan_clk pulse. It clocks the pclk domain alone, because the scan-side gates are closed
   while scan_en is low.
5. scan_en rises and the next shift begins.
6. Exit. test_mode falls with scan_en low. The scan side closes at once, and the PLL side
   reopens a few PLL cycles later with a whole first pulse.

The waits of steps 1 and 3 and the PLL edge counts are given in the dscd specification,
section On-chip clock controllers (the table Capture sequence and the table of pulse
timing). After leaving test mode every flop holds scan data, so all three resets must be
applied as for power-up before functional use.

Resets
------

* dsc_rst_n, pix_rst_n and presetn are asynchronous, active low and glitch-free. Each may
  be asserted alone at any time, and the outcome of each alone is given in the dscd
  specification, section Resets.
* Each must stay asserted for at least the minimum length given there, with every clock
  it reaches running. At power-up it must last until the PLL clocks run.
* Release may come at any time. It is synchronized inside the block.
* While test_mode is 1 the synchronized resets are held inactive, and all three port
  resets must stay high (see the tester protocol).
* After presetn, alone or with the others, firmware writes the settings and commits them
  before a picture can start. After a dsc or pix reset alone, that domain takes the last
  committed settings again by itself. No port accepts a transfer while the logic behind it
  is in reset.

Power and IR drop
-----------------

The static drop limit is 3% of the supply on each rail, which the block's sign-off checks
with the SRAMs at the specification's milliwatts. In the converter the drop of the chip
grid adds to ours. The block claims 2% of the supply (14 mV at 0.7 V) for its own grid,
measured from its M7 supply pins, and leaves 1% for the chip grid and the package. The
top must keep the drop at our M7 pins within that 1% at the block's power.

Sign-off feeds each rail over its 36 M7 pin shapes with ideal supplies, so its figure is the
drop of the block's own grid, the share that the block claims. On layout h11 of release 1.4,
in its whole sign-off run (run record Release 1.4, run s9), the figures are those of layouts
h6, h8 and h10 to the digit shown:

=====================================  ===============  ===============
figure                                 VDD              VSS
=====================================  ===============  ===============
worst static drop                      13.2 mV, 1.89%   13.4 mV, 1.91%
block's own share, claimed             14 mV, 2%        14 mV, 2%
left of the claimed share              0.8 mV           0.6 mV
=====================================  ===============  ===============

The worst drop on both rails sits at the supply pin of the rate-buffer macro g_dec[1].g_rb[1]
at (223.9, 15.0) um on the south edge. The block's power in run s9 is 109.65 mW (109.34 mW
on h10 in run s8 and on h8 in run s6, 109.09 mW on h6). Of it, 25.54 mW is cell power at TT from
the 8K60 workload's activity (glitch power left out) and 84.11 mW is the 14 SRAM instances,
with 2.15 mW of leakage in the total. The SRAM figure is what they draw by their Liberty views
and the specification's 39.2 mW, so the SRAMs count twice and the total is pessimistic. The
1,449 spare cells and their 276 tie cells leak 0.94 uW at TT with every input low (the spare stage's report, from the cells' Liberty
leakage), and draw nothing else while they are unused. With
the specification's SRAM figure alone the block draws 64.7 mW. The drop figures rest on the SRAMs' views and stated power, so they are
estimates.

Hand-off views
--------------

The hand-off set is built from the repository with ``make handoff``, after the layout, and
lands in one folder (``build/flow/handoff``) with a SHA-256 list of its files. Each mode's
constraints are written in a session of their own with SS and FF loaded, and each timing
model in a session of its own with one corner loaded, because with several corners loaded
every model takes the slow clock-to-output and a fast model would hide hold misses.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - View
     - File
     - Content
   * - GDS
     - dscd.gds
     - the routed block with its pins, merged with the standard cells, top cell dscd. The
       kit's SRAM macros have no layout, so they appear as empty cells of the right name
       and size.
   * - LEF
     - dscd.lef
     - the abstract (class BLOCK) with the 411 signal pins, obstructions and the M7 supply
       straps VDD and VSS
   * - Liberty
     - dscd_func_ss.lib, dscd_func_tt.lib, dscd_func_ff.lib, dscd_shift_ss.lib,
       dscd_shift_ff.lib, dscd_capture_ss.lib, dscd_capture_ff.lib
     - timing models, one a mode and corner (library dscd_MODE_CORNER, cell dscd), made
       from the routed and extracted layout with the mode's constraints less the port
       drivers. Their arcs are tables of input slew and load, so the top's own drivers and
       loads set the point. The SRAM timing inside rests on typical-only views, so those
       figures are estimates.
   * - model SDC
     - dscd_func_model.sdc, dscd_shift_model.sdc, dscd_capture_model.sdc
     - what the top adds around a model in each mode: the block's derate on the model, the
       mode's port exceptions through the block's pins and a hold budget at each input with
       a long port wire (below)
   * - netlist
     - dscd.v
     - the routed netlist with the scan chains, as Verilog. Fill, decap and tap cells are
       in it and have no timing view.
   * - SPEF
     - dscd_ss.spef, dscd_ff.spef
     - parasitics of the routed block. The kit has one set of extraction rules, so both
       hold the same extraction, and either serves TT.
   * - SDC
     - dscd_func.sdc, dscd_shift.sdc, dscd_capture.sdc
     - the three constraint sets of the section Constraints by mode, as written against
       the layout, shift in the form given there

The SDC files stand alone and need none of the sign-off helpers. Each port budget is given
against a register clock pin of the block (``-reference_pin``), the one nearest the mean
clock arrival of its domain at SS and FF, as the mode files choose it when they are read on
the layout. The files therefore name the block's own pins and cells, and they serve the
timing of the netlist with its SPEF, at the block or in place at the top. The port drivers
name the cell BUFx4_ASAP7_75t_R without a library, so each corner takes the cell of its own
library.

Timing the netlist with the SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the netlist, both SPEF files and a mode's SDC, OpenSTA times every endpoint that the
flow's timer times, in each of the three modes, and its worst slacks and worst paths from
the inputs agree with the flow's within 5 ps at SS and FF. One reading differs, on the
outputs. For the required time of an output, OpenSTA takes the reference pin's late arrival
in a setup check and its early arrival in a hold check. The flow's timer takes the early
arrival for setup and the late for hold, and credits the clock path that the pin shares with
the launching register. OpenSTA therefore reads an output's slack better than the block was
closed with, by at most the reference pin's spread (late less early arrival on h11: 47.2 ps
at SS and 28.5 ps at FF on dsc_clk in func, 54.0 ps at SS in shift). Through a path from an
input to an output, whose two budgets both count from reference pins inside the block,
OpenSTA can read up to the spreads of both reference pins better (63.2 ps for paddr to prdata
in shift at SS). A top that times the block's own budgets with OpenSTA should take that much
off its output slacks, or rest on the flow's figures, which the read-back record lists beside
OpenSTA's. Sign-off's slack check reads the outputs as OpenSTA does (din_ready +541.0 ps at
SS in func in run s4, against +538.4 ps in OpenSTA and +509.8 ps in the flow), so the flow's
figure is the pessimistic one.

Timing the block by its models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A top that times the block as a macro reads, for each mode, the models of that mode and the
mode's model SDC, after setting the Tcl variable ``::dscd_instance`` to the block's instance
name. The model SDC holds:

* the block's on-chip variation, 0.95 early and 1.05 late, on the model cell
  (``set_timing_derate -cell_delay`` on ``*/dscd``). The models carry none, and without the
  derate the output paths read up to 24 ps better at SS than in the block;
* each exception of the mode that names ports only, given through the block's pins: the
  maximum delay of 1.25 ns from the resets with hold not checked, in every mode, and in func
  and capture the 10 ns maximum delay from scan_in with hold not checked and the false path
  to scan_out. The layout tool leaves every exception with ``-through`` or ``-to`` out of a
  model, so without this file scan_out would be timed and the bounded paths would read
  tighter than in the block.

* a hold budget (``set_min_delay`` to the block's pin) at each input whose hold the mode
  checks and whose port wire has an Elmore delay of 1 ps or more. The budget is that delay,
  rounded up to 0.1 ps. A model checks an input's hold by a table of the slew at the pin,
  made as if an ideal ramp drove the pin, so the table holds the wire's delay up to its
  first cell. The top's driver sees the same wire as the pin's capacitance, so the two
  together read the data later than the netlist with its SPEF does, and the model reads
  hold better than the block. On h6, without the budgets, the shift model read scan_in[19]'s
  hold 14.6 ps better than the netlist at SS. The scan_in wires are the long ones (up to
  39.3 ps on scan_in[19]), and shift carries 33 budgets, func and capture 4 each. The budget
  is a bound, so the model with it reads scan_in[19] up to 31.5 ps worse than the netlist.
  Setup needs none, because the same reading makes setup the more pessimistic.

The exceptions between the block's own clocks (the crossing bounds) end at the block's
registers and lie wholly inside it, so no arc of a model carries them and the top needs
nothing for them. The top gives its own clocks, drivers, loads, derates and port budgets,
as a top does for any macro.

Each model was read back at a top and compared with the flat netlist under the same top
budgets, in its mode, at SS and FF and, for func, at TT (read-back record, section Release
1.4). The top's port drivers take the block's derate in both readings. No model reads a
port's hold more than 0.4 ps better than the netlist (the check allows 1 ps), and each
model's worst port setup lies within 9.8 ps of the netlist's (the check allows 8 ps): the
shift model at SS reads the feed-through from paddr to prdata 9.8 ps worse than the netlist,
so it is pessimistic there. The models of the three modes differ: on h6 the func model has
2,384 arc sets, the capture model 2,381 and the shift model 2,411, with hold arcs from
scan_in that the other modes' exceptions leave out. Each mode has its own, so the top times
each mode with that mode's model.

The hand-off also carries these notes, the document dscd pin order and the document Ports
and registers. The hand-off of layouts h3 and h6 was read back as the top would read it,
and the figures are in the run record Hand-off views, section Layout h6 for the final
candidate.
