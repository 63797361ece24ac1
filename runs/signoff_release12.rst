Sign-off of release 1.2 (runs s5 and s6)
========================================

Run s6 signs off release 1.2 at commit 854734d (layout h8). Run s5, at a74c9c2 (layout h7),
failed on the ECO's new cells; its record follows the record of s6.

Run s6: SIGNOFF PASS
--------------------

We cloned the repository into a new folder at 854734d and ran, with no build folder::

    make signoff SIGNOFF_FLAGS=--record

The clone lay inside the work area, so sign-off compared the lock. The run started at
04:03 UTC, and its sign-off step began at 04:18. Make first built h6 from ec715cf with release 1.1's own make, with h6's flow
figures (setup +55.8 ps, hold +11.6 ps, shift hold +6.2 ps). It then patched the settings
check in and got h8, whose final DEF is the same, line for line past its header, as that of
the ECO runs at four and six threads on this machine (runs/eco_release12.rst: setup +55.8 ps
and hold +11.6 ps in every mode). The sign-off step,
``signoff run signoff/dscd.toml -D flow=build/flow -j 3 --record``, took 2 h 21 min (mutants
ended last, at 8,460 s) and ended::

    SIGNOFF PASS dscd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========== ======= =====================================================================
check      verdict figure
========== ======= =====================================================================
frozen     PASS    4 of 4 against h6: pins, pin order, outline and placement, 0 changes
                   each; 1,053 cells added, none removed, resized or moved; 1,603 nets
                   rerouted
equiv      PASS    6 of 6, the ECO netlist against the synthesis of the changed RTL
                   (scan_en = 0)
rtl        PASS    7 of 7, the ECO netlist against the RTL
bench      PASS    18 of 18, 2.8448 Gpix/s
gatesim    PASS    24 of 24, the bench on the synthesized and the final netlist
slack      PASS    66 of 66; setup +73.1 ps (func and capture, SS), hold +11.5 ps (every
                   mode, FF); shift setup +1,000.4 ps
clocks     PASS    27 of 27; clock slew at TT 32.9 ps at most (limit 60), 0 of 25,047
                   pins over; dsc_clk port registers within 10.5 ps of the mean
electrical PASS    19 of 19
drc        PASS    no judged marker in 156 of 780 windows
power      PASS    109.34 mW (an estimate: SRAMs by Liberty and by stated mW)
ir         PASS    VDD 1.89% (13.2 mV), VSS 1.91% (13.4 mV), estimates
mutants    PASS    29 of 30 (bar 26) and 17 of 20 (bar 14); survivors 26, 95, 101, 106,
                   none in the new unit
========== ======= =====================================================================

Every other check passed too: lock, size, placement, structure, design, grid, lvs,
crossings, macros, coverage (99.6% lines, 99.1% branches), parasitics, corners, routing (0
router violations), constrained, exceptions, sdc and goals. The hold figure is now +11.5 ps in
shift as well (+5.8 ps in s3 and s4), since the ECO's last hold round repairs shift on the
routed layout.

``--record`` wrote the run's figures to runs/signoff.csv in the clone; that file is committed
with them (setup 0.073105 ns, hold 0.011544 ns, 131,205 synthesized cells, cell area
22,450 um2, 109.337 mW, 159,271 timed endpoints, wire 1.425 m).

After the sign-off step, make ran the project's own steps on the same build, and all passed:

- scan shift through all 32 chains (321 to 962 flops);
- the clock check (``make check-clock``), at SS dsc_clk insertion 334.3 ps and skew 53.9 ps,
  pix_clk 218.6 ps and 4.7 ps, pclk 178.0 ps and 4.6 ps; SLVT share 4.3% and utilization
  55.7%, within their limits;
- pin stubs (713,126 stubs, no crossing over a V0) and their bad case, which finds the
  planted crossing;
- the OCC pulse test on the RTL, and on the routed netlist at SS and FF (1,250 and 1,684
  captures of the phase sweeps, no error; widest departure of a pulse from a half period
  12 ps and 6 ps), and the OCC bad netlists, each refused;
- the capture record (worst capture setup +55.8 ps for dsc_clk and +565.8 ps for pix_clk at
  SS, hold +11.6 ps and +14.4 ps at FF, no unconstrained endpoint) and its bad case;
- the four-state run;
- ``check-handoff`` (``HANDOFF PASS: modes func shift capture, tolerance 5 ps, models 8 ps
  setup, 1 ps hold gain``) and ``check-handoff-bad``, which refused release 1.0's shift
  constraints, the func model in shift and the shift model without hold budgets.

Make printed ``sign-off passed`` and exited 0 at 07:05 UTC, 3 h 2 min after the start.

Compared with the README
~~~~~~~~~~~~~~~~~~~~~~~~

Before the run the README gave, for h8, the flow's setup +55.8 ps and hold +11.6 ps in every
mode and the clock check at SS (334.3 ps, 53.9 ps); the run's build gave the same. Its
sign-off figures (setup +73.1 ps, hold +11.5 ps) lie 17.3 ps above and 0.1 ps below the
flow's, as on h6 (+73.6 ps against +55.8 ps).

Run s5
------

We cloned the repository into a new folder at a74c9c2 and ran, with no build folder::

    make signoff SIGNOFF_FLAGS=--record

The clone lay inside the work area, so sign-off compared the lock. Make first built h6 from
ec715cf with release 1.1's own make, with h6's flow figures (setup +55.8 ps, hold +11.6 ps,
shift hold +6.2 ps). It then patched the settings check in and got h7 with the figures of
runs/eco_release12.rst (setup +26.5 ps, hold +11.6 ps). The run started at 23:29 UTC, and its
sign-off step began at 23:47.

Verdict
~~~~~~~

``signoff run signoff/dscd.toml -D flow=build/flow -j 3 --record`` took 2 h 35 min (mutants
ended last, at 9,303 s) and ended::

    SIGNOFF FAIL dscd (not signed off): 27 passed; failed: clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

========== ======= =====================================================================
check      verdict figure
========== ======= =====================================================================
frozen     PASS    4 of 4: pins, pin order, outline, placement against h6
equiv      PASS    6 of 6, the ECO netlist against the synthesis of the changed RTL
rtl        PASS    7 of 7, the ECO netlist against the RTL
bench      PASS    18 of 18, the twelve runs with the dropped settings in slices
gatesim    PASS    24 of 24, the bench on the synthesized and the final netlist
slack      PASS    66 of 66; setup +58.4 ps, hold +11.5 ps
mutants    PASS    survivors 26, 95, 101 and 106, none in the new unit
drc        PASS    no judged marker in 156 of 780 windows
electrical FAIL    10 of 19: 491 pins over the 320 ps slew limit at SS, the worst
                   586 ps at u_demux.u_check.boundary_1/B
clocks     FAIL    24 of 27: clock slew 83.1 ps at TT (limit 60) at the new flops,
                   84 pins over, in func, shift and capture
========== ======= =====================================================================

Every other check passed: lock, design, structure, crossings, placement, grid, lvs,
parasitics, corners, coverage, power (109.31 mW, an estimate), macros, ir, routing,
constrained, exceptions, sdc and goals.

Both failures are of the ECO's new cells. The first repair in the ECO ran before the patch
was routed and saw no wire on its nets. The copies beside the settings registers drive up to
100 um to the patch, and the scan enable nets took the new flops. The flow's own slew report
showed the violations, and we had not read it. The new flops also hung on eight existing
clock leaves directly, 14 new sinks a leaf.

``--record`` wrote the run's figures to runs/signoff.csv in the clone (setup +58.4 ps, hold
+11.5 ps, 131,205 cells, 109.31 mW, wire 1.43 m). They were not committed, because the run
failed and the layout changed after it.

Fixes after the run
~~~~~~~~~~~~~~~~~~~

- fac8dbf adds a repair round after routing, which put 70 buffers on 66 nets. A partial run
  on that layout (``--only`` with frozen, equiv, structure, crossings, placement, grid, size,
  electrical, slack, corners, parasitics, constrained, exceptions, sdc) passed every check it
  ran: electrical 19 of 19, slack 66 of 66.
- 9804b88 hangs each leaf's new sinks, eight at most, on clock buffers of their own on that
  leaf, and uses ICGx5 for the patch's clock gates. With the flow's extraction at SS, the new
  flops' clock pins now reach at most 68 ps, and h6's own leaves reach 62 ps. The flow's setup
  is +50.7 ps and hold +11.6 ps. Sign-off's clocks check on this layout is given in the
  README.

The project's own steps
~~~~~~~~~~~~~~~~~~~~~~~

After the sign-off step, make ran the project's own steps on the s5 build. The scan shift
passed through all 32 chains (321 to 962 flops), and the pin stubs and their bad case
passed. So did the OCC pulse test on the RTL and on the routed netlist at SS and FF, the OCC
bad netlists, the capture record (no unconstrained endpoint, capture setup +26.5 ps, hold
+11.6 ps) and its bad case, the four-state run, and ``check-handoff`` (``HANDOFF PASS: modes
func shift capture, tolerance 5 ps, models 8 ps setup, 1 ps hold gain``) with
``check-handoff-bad``. The clock check failed::

    FAIL dsc_clk_ss_insertion         369.2 ps (at most 350), 0 sinks without an arrival
    FAIL dsc_clk_ss_skew              88.7 ps (at most 80)

Its latest sink is u_demux.u_check.line_bytes[7], behind the patch's clock gate. Make ended
``sign-off failed: signoff-full check-clock`` with exit 2. The clock buffers of 9804b88 made
this worse (378.7 ps and 98.4 ps), since the gate then sat behind a new buffer on the leaf.
