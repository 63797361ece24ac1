Release 1.4: layout h11 and sign-off run s9
===========================================

Release 1.4 changes the RTL in the decoders' reader and rate model, the demultiplexer, the
pixel output and the counters. These reach too many units for a patch of release 1.3's h10,
so h11 is a new run from the RTL. `make` no longer chains the earlier releases' makes. It runs
synthesis, floorplan, placement with scan stitching, the clock tree and routing as for h6, then
the repair stage of h6 (``flow/eco.tcl``), a round on the routed layout that mends slew on the
test nets and hold in shift (the held layout), the spare cells in the held layout's free sites,
and the hold round again (the final layout).

New run of the flow
-------------------

Before the RTL changes were in, the new flow ran once on release 1.3's RTL, from an empty build
folder at eight threads. It closed as h6 and h10 did: setup +55.2 ps in func and capture, hold
+11.8 ps in every mode, shift setup +805.3 ps, no router violation, and the spare checks and
the clock check passed. Sign-off's slack and electrical checks alone (``--only
slack,electrical``) then gave::

    FAIL  electrical   10 of 19 items passed
      fail slew/func/SS: 2 pins over; worst load_slew17687/A 0.3493 ns (at most 0.32),
        load_slew17774/A 0.3385 ns (at most 0.32)
    PASS  slack        66 of 66 items passed

Both pins lie on the scan_en tree, on buffers that the repair stage added on estimated wires.
The flow's timing reports hold scan_en constant, so they never show these nets, and with the
case analysis lifted the flow read 345.5 and 344.6 ps. The held round therefore runs a slew
repair on the extracted routed wires with the case analysis of test_mode and scan_en lifted.

Layout h11
----------

On the new RTL (commit 50de694), the first form of h11 closed with setup +90.1 ps and hold
+11.7 ps, but the slew round repaired nothing, and sign-off's quick run failed again::

    FAIL  electrical   16 of 19 items passed, 1745 s
      fail slew/func/SS: 1 pins over; worst rebuffer75/A 0.3376 ns (at most 0.32)
    PASS  slack        66 of 66 items passed, 1748 s
    figures: period_ns=1.25 setup_slack_ns=0.099179 hold_slack_ns=0.008513

rebuffer75/A hangs on a BUFx2 of the scan_en tree that drives 44 fF of wire over 230 um. With
the case analysis lifted our extraction read 319.2 ps there, just inside the limit, against
sign-off's 337.6 ps. The slew round now keeps a 10% margin (commit cde408b). It buffered 4 nets,
after which no standard-cell pin read over 300 ps in the flow with the case analysis lifted
(rebuffer75/A 156.7 ps), and the final timing did not move.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - flow figure (SS and FF, own extraction)
     - h10 (release 1.3)
     - new flow, release 1.3's RTL
     - h11
   * - synthesized cells
     - 130,644
     - 130,658
     - 131,750
   * - setup, func and capture
     - +55.6 ps
     - +55.2 ps
     - +90.1 ps
   * - hold, every mode
     - +11.6 ps
     - +11.8 ps
     - +11.7 ps
   * - shift setup
     - +993.2 ps
     - +805.3 ps
     - +912.6 ps
   * - spare cells (clusters, tie cells)
     - 1,428 (68, 272)
     - 1,428 (68, 272)
     - 1,449 (69, 276)
   * - router violations
     - 0
     - 0
     - 0

The worst setup path of h11 runs in a decoder from the parse to the setup stage, as in h6. The
spares' leakage is 944.4 nW at TT.

Run s9: SIGNOFF PASS
--------------------

Make built h11 in the working checkout from an empty flow folder, stage by stage as the flow
scripts changed (50de694, then cde408b, each stage rebuilt when its inputs' content changed),
then the GDS and the views, and ran::

    make signoff-full SIGNOFF_FLAGS=--record

that is ``signoff run signoff/dscd.toml -D flow=build/flow -j 3 --record``, with the lock
compared. It started at 04:05 UTC, took 3 h 19 min (mutants ended last, at 11,643 s; the
project's own steps and the netlist bench shared the machine in its first hour) and ended::

    SIGNOFF PASS dscd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========== ======= =====================================================================
check      verdict figure
========== ======= =====================================================================
equiv      PASS    6 of 6, the h11 netlist against its synthesis (scan_en = 0)
rtl        PASS    7 of 7, the h11 netlist against the RTL; 314 of 78,574 compare points
                   rest on 20,000 random cycles, not on a proof
bench      PASS    18 of 18, 2.8448 Gpix/s; fewslices holds lead, ahead and unread,
                   formats rcmax
gatesim    PASS    24 of 24, the bench on the synthesized and the final netlist
slack      PASS    66 of 66; setup +99.2 ps (func and capture, SS), hold +8.5 ps (shift,
                   FF) and +11.6 ps (func and capture, FF); shift setup +918.5 ps;
                   din_ready +291.4 ps at SS from the dsc reset synchronizer
clocks     PASS    27 of 27; clock slew at TT 31.4 ps at most (limit 60), 0 of 25,182
                   pins over
electrical PASS    19 of 19
drc        PASS    no judged marker in 156 of 780 windows (78,074 markers in the 16 rules
                   that stock blocks break too, not judged); no wire, via, pin or cell of
                   the database missing from the GDS
power      PASS    109.65 mW (an estimate: SRAMs by Liberty and by stated mW)
ir         PASS    VDD 1.89% (13.2 mV), VSS 1.91% (13.4 mV), estimates
coverage   PASS    99.63% of lines, 99.07% of branches
mutants    PASS    29 of 30 (bar 85%) and 17 of 20 (bar 70%); survivors 26, 96, 103,
                   108, the four known ones, none in the changed logic
size       PASS    131,736 synthesized cells, 25,182 registers
========== ======= =====================================================================

Lock, placement, structure, design, grid, crossings, lvs, parasitics, corners, macros,
routing, exceptions, constrained, sdc and goals passed too. Frozen is not applicable, since
signoff/dscd.toml freezes nothing for a new run. The run wrote its 14 figures to
runs/signoff.csv.

Own steps
---------

Beside the run, make ran the project's own steps on the same build, one after the other:

=======================  ==============================================================
step                     result
=======================  ==============================================================
check-spares-frozen      PASS, pins, pin order, outline and placement of the held layout
                         unchanged; 1,733 cells added (1,449 spares, 276 ties, 8 hold
                         buffers), none removed, resized or moved; 376 nets rerouted
check-spares, -bad       1,449 spares judged, 0 failures; the bad case refused
scan-sim                 scan shift passed on all 32 chains (332 to 826 flops); 69 spare
                         flops off the chains
check-clock              0 failures; dsc_clk at SS 318.5 ps insertion, 54.0 ps skew;
                         pix_clk 230.1 and 9.1 ps; pclk 184.8 and 7.0 ps; SLVT 6.7%;
                         utilization 56.4%
check-pin-stubs, -bad    0 stub crossings over a V0 of 733,051 stubs; the bad case refused
occ, occ-netlist,        OCC pulse test passed on the RTL and on the routed netlist at SS
occ-netlist-faults       and FF; both bad netlists refused
capture-report, -bad     capture setup +90.1 ps (dsc_clk), +600.1 ps (pix_clk), hold
                         +11.7 ps, no unconstrained endpoint; the bad case refused
xprop                    four-state run passed
check-handoff            HANDOFF FAIL, four setup differences on port paths (run record
                         Hand-off views, section Release 1.4)
check-handoff-bad        the three bad sets refused
=======================  ==============================================================

``make netlist-bench`` on h11 with NETLIST_RUNS of fewslices, formats, reset_dsc, apb,
reset_apb, slices and errors passed every run (testbench notes, section On the routed
netlist).

Not run: ``make signoff`` as one command from a clean clone (its steps ran as above, on a
build made from the same files), ``signoff run --release``, and drc draws other than the
default one.
