Sign-off of release 1.3 (runs s7 and s8)
========================================

Run s8 signs off release 1.3 at commit 7c7854c (layout h10). Run s7, at the same commit, ended
its sign-off step with SIGNOFF PASS, but the machine was shut down while make ran the
project's own steps after it, before the hand-off read-back had ended; its build folder and
logs were lost with the machine. Run s8 repeats the whole run. Its record follows, then s7's.

Run s8: SIGNOFF PASS
--------------------

We cloned the repository into a new folder at 7c7854c and ran, with no build folder::

    make signoff SIGNOFF_FLAGS=--record

The clone lay inside the work area, so sign-off compared the lock. The run started at 13:26
UTC. Make unpacked 854734d and ec715cf, built h6 with release 1.1's own make (final DEF at
13:33, setup +55.8 ps, hold +11.6 ps), patched it into h8 with release 1.2's own make (13:37,
setup +55.8 ps, hold +11.6 ps), then placed the spares (h9) and wired the fix (h10 at 13:41:
setup +55.6 ps, hold +11.6 ps in every mode, shift setup +993.2 ps). The DEFs of h9 (before
and after its hold round) and of h10 are the same, byte for byte, as those of the build of
runs/eco_release13.rst and of run s7 (SHA-256 cffa71de92c2..., d5e76ca2add9... and
dfbfb584872a...). Rebuilding the chain from an empty folder to h10 took 14.4 minutes at eight
threads (h6 in 7, h8 in 4, h9 with h10 in 3.2), while a second build of four threads ran
beside it. The GDS and the views followed, and the sign-off step began at 13:45.

The sign-off step, ``signoff run signoff/dscd.toml -D flow=build/flow -j 3 --record``, took
3 h 9 min (mutants ended last, at 11,329 s; a second build and a CI run shared the machine in
its first hour) and ended::

    SIGNOFF PASS dscd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========== ======= =====================================================================
check      verdict figure
========== ======= =====================================================================
frozen     PASS    4 of 4 against h9: base layers, pins, pin order and outline, 0 changes
                   each; no cell added, removed, resized or moved; 46 nets rerouted
equiv      PASS    6 of 6, the h10 netlist against the synthesis of the changed RTL
                   (scan_en = 0)
rtl        PASS    7 of 7, the h10 netlist against the RTL; 317 of 78,269 compare points
                   rest on 20,000 random cycles, not on a proof
bench      PASS    18 of 18, 2.8448 Gpix/s; the slices run holds u_width0
gatesim    PASS    24 of 24, the bench on the synthesized and the final netlist
slack      PASS    66 of 66; setup +73.1 ps (func and capture, SS), hold +11.5 ps (every
                   mode, FF); shift setup +1,000.4 ps
clocks     PASS    27 of 27; clock slew at TT 32.9 ps at most (limit 60), 0 of 25,047
                   pins over; dsc_clk port registers within 8.9 ps of the mean at SS
electrical PASS    19 of 19
drc        PASS    no judged marker in 156 of 780 windows (77,029 markers in the 16 rules
                   that stock blocks break too, not judged); no wire, via, pin or cell of
                   the database missing from the GDS
power      PASS    109.34 mW (an estimate: SRAMs by Liberty and by stated mW)
ir         PASS    VDD 1.89% (13.2 mV), VSS 1.91% (13.4 mV), estimates
coverage   PASS    99.63% of lines, 99.07% of branches
mutants    PASS    29 of 30 (bar 85%) and 17 of 20 (bar 70%); survivors 26, 95, 101,
                   106, the four known ones, none in the changed logic
========== ======= =====================================================================

Every other check passed too: lock, size (130,644 synthesized cells, 25,047 registers),
placement, structure, design, grid, crossings, lvs, parasitics, corners, macros, routing,
constrained, exceptions, sdc and goals.

``--record`` wrote the run's figures to runs/signoff.csv in the clone; that file is committed
with them (setup 0.073095 ns, hold 0.011546 ns, 130,644 synthesized cells, cell area
22,613 um2, 109.341 mW, 159,271 timed endpoints, wire 1.427 m).

After the sign-off step, make ran the project's own steps on the same build, and all passed:

- the spares' frozen check (``signoff run signoff/dscd_spares.toml --only frozen`` with its own
  output folder): pins, pin order, outline and placement of h9 against h8, 0 changes each;
  1,708 cells added, none removed, resized or moved; 372 nets rerouted;
- the spare check (1,428 spares, 11 wired by the ECO, 1,417 judged, 272 tie cells, 0
  failures) and its bad case, which finds the loaded output and the untied input it plants;
- scan shift through all 32 chains (321 to 962 flops; 24,953 scan flops, the 68 spare flops
  off the chains);
- the clock check (``make check-clock``): at SS dsc_clk insertion 334.6 ps and skew 53.9 ps,
  pix_clk 218.6 ps and 4.8 ps, pclk 178.0 ps and 4.6 ps; 25,135 clock pins, 68 spare flops
  held by their ties; SLVT share 4.2% (6,261 of 147,775 cells) and utilization 55.9%;
- pin stubs (717,468 stubs, no crossing over a V0) and their bad case;
- the OCC pulse test on the RTL, and on the routed netlist at SS and FF (1,250 and 1,684
  captures of the phase sweeps, no error; widest departure of a pulse from a half period
  12 ps and 6 ps), and the OCC bad netlists, each refused;
- the capture record (worst capture setup +55.6 ps for dsc_clk and +565.8 ps for pix_clk at
  SS, hold +11.6 ps and +14.4 ps at FF) and its bad case;
- the four-state run;
- ``check-handoff`` on the hand-off set written from h10 (``HANDOFF PASS: modes func shift
  capture, tolerance 5 ps, models 8 ps setup, 1 ps hold gain``; run record Hand-off views,
  section Release 1.3) and ``check-handoff-bad``, which refused the port form of the shift
  constraints (49,754 endpoints untimed), the func model in shift and the shift model
  without hold budgets.

Make printed ``sign-off passed`` and exited 0 at 17:49 UTC, 4 h 23 min after the start.

Compared with the README
~~~~~~~~~~~~~~~~~~~~~~~~

Before the run the README gave, for h10, the flow's setup +55.6 ps and hold +11.6 ps in every
mode, the fix's paths (+603.5 ps setup, +66.4 ps hold), the frozen check of h9 against h8
(1,708 cells added, none removed, resized or moved) and, from s7, the sign-off verdict and
figures. Run s8 gives the same flow figures, the same
frozen figures and the same sign-off verdict and figures (runs/signoff.csv equal line for
line with s7's), and its own steps and hand-off checks, which s7 had not finished, pass. The
README now names s8 as the release's run.

Run s7
------

Run s7 was the same command on a new clone of 7c7854c with no build folder, started at 09:45
UTC. Make rebuilt the chain to h10 in 16 minutes, with the DEFs named above, and the sign-off
step took 2 h 43 min and ended ``SIGNOFF PASS dscd: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``, with the figures of s8 above to the digits shown, save the
rtl check's compare points on random cycles (305 of 78,169). ``--record`` wrote the runs/signoff.csv that s8 wrote
again, equal line for line. Of the project's own steps that followed, the spare frozen check,
the spare check and its bad case, the scan shift, the clock check, the pin stubs, the OCC
tests on the RTL and the routed netlist, the capture record and its bad case and the
four-state run had passed when the machine was shut down; ``check-handoff`` had not ended,
and make never printed its last line. Since the logs went with the machine, s7 is not the
release's sign-off run; s8 is.
