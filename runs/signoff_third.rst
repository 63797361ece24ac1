Third whole sign-off run
========================

We ran the whole sign-off on layout h6 from a checkout of 9b925dd with an empty build folder.
``make THREADS=8`` rebuilt synthesis to GDS and the hand-off set in 23 minutes, and the
rebuild equals h6: 128,348 synthesized cells and the same flow figures to 0.1 ps::

    TIMING final func worst setup slack 55.8 ps, total 0.0 ps
    TIMING final func worst hold slack 11.6 ps, total 0.0 ps
    TIMING final shift worst hold slack 6.2 ps, total 0.0 ps

Then, from the same checkout::

    signoff run signoff/dscd.toml -D flow=build/flow -j 3 --record --out /var/cache/so/s3
    make THREADS=4 signoff SIGNOFF_STEPS="scan-sim check-clock check-pin-stubs check-pin-stubs-bad occ occ-netlist xprop capture-report capture-report-bad"

The first is the step signoff-full of ``make signoff`` with ``--record`` added, and the
second runs the rest of ``make signoff`` with the capture record added.

Verdict
-------

The run took 2 h 30 min and ended::

    SIGNOFF PASS dscd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========== ======= ======================================================================
check       verdict items, figure or note
=========== ======= ======================================================================
lock        PASS    2 of 2
size        PASS    2 of 2, synth_cells 128,334 (sign-off count)
structure   PASS    6 of 6
design      PASS    14 of 14
grid        PASS    7 of 7
equiv       PASS    6 of 6, compared with scan_en = 0
placement   PASS    4 of 4, die 74,745 um2, core 73,498 um2, cell area 22,315 um2
lvs         PASS    7 of 7, metal and vias traced to the cells' pins (the kit has no deck)
crossings   PASS    15 of 15
power       PASS    5 of 5, 109.09 mW (estimate, see below)
ir          PASS    2 of 2, VDD 1.89%, VSS 1.91% (estimate)
macros      PASS    15 of 15
bench       PASS    18 of 18, bench_decode_gpix_s 2.8448
coverage    PASS    3 of 3
parasitics  PASS    3 of 3
electrical  PASS    19 of 19
slack       PASS    66 of 66, setup +73.6 ps (func and capture, SS), hold +5.8 ps (shift, FF)
corners     PASS    14 of 14
rtl         PASS    7 of 7, 294 of 77,731 compare points rest on 20,000 random cycles
routing     PASS    5 of 5, wire length 1.40 m
gatesim     PASS    24 of 24
exceptions  PASS    3 of 3, 33 exceptions, 6,416 excepted endpoints
constrained PASS    26 of 26
clocks      PASS    27 of 27
sdc         PASS    32 of 32
drc         PASS    3 of 3, 156 of 780 windows, 75,926 markers in the 16 unjudged rules
mutants     PASS    2 of 2, survivors 4, 25, 95, 101 and 105 (see below)
goals       PASS    2 of 2
record      N/A     14 figures written to runs/signoff.csv
=========== ======= ======================================================================

Frozen, antenna, rebuilt, levels and faults had nothing to judge. On the same build the drc
check also ran alone on a third draw of windows (``--only drc --seed 3``) and passed 3 of 3,
with 76,941 markers in the unjudged rules. With the two draws on h6 before (default and
``--seed 2``), three draws of 156 windows each have no judged marker. The figures of paths
that touch the SRAMs, the power and the drop rest on the macros' typical-only views and
stated power, so they are estimates.

Timing by mode
--------------

Worst slack in the reports of the slack check, in ps:

=========  ==========  ==========  ==========  ==========  ==========  ==========
mode       setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
=========  ==========  ==========  ==========  ==========  ==========  ==========
func       +73.6       +397.2      +516.0      +30.0       +18.6       +11.5
capture    +73.6       +397.2      +516.0      +30.0       +18.6       +11.5
shift      +1000.4     +1065.4     +1104.3     +30.0       +18.6       +5.8
=========  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path runs from parsed_offset[12] of decoder 0's parser to code_max[8] of its
setup stage. The worst hold paths are those the flow names too: pwdata[11] to
u_apb.pps_work[75] in shift (+5.8 ps, flow +6.2 ps) and parsed_offset[8] to
parsed_offset[7] of decoder 1's parser in func (+11.5 ps, flow +11.6 ps). Setup reads
17.8 ps better than the flow's extraction.

Power and drop
--------------

The power check's instance table gives 24.98 mW for the cells at TT from the 8K60 workload's
activity (glitch power left out) and 44.91 mW for the 14 SRAM instances from their Liberty
views. With the specification's 39.2 mW for the SRAMs the sum is the check's 109.09 mW, so
the SRAMs count by both their views and the stated figures, and the total is pessimistic.
The drop check feeds each rail over its 36 M7 pin shapes::

    Worstcase IR drop: 1.32e-02 V
    Percentage drop  : 1.89 %          (VDD)
    Percentage drop  : 1.91 %          (VSS)

The worst point on both rails is the supply pin of the rate-buffer macro g_dec[1].g_rb[1]
at (223.9, 15.0) um on the south edge.

Mutants
-------

Sign-off drew 30 mutants over all modules and 20 in control logic. The twelve runs caught 28
and 17, against bars of 26 and 14. Survivors 25 (pixel FIFO synchronizer stage without its
clear), 95 (line bank's written-word count held at 0), 101 (bit 15 of the sequencer's
picture line, caught by make unit-sequencer) and 105 (entry 12 of the above-line pixel
queue loaded on every step) are those of the bench notes. Survivor 4 was new, because the
reader is new: bit 2 of decoder 1's write pointer stuck at 1 where the chunk-end flag of
word 1 of a read step is written to the queue.

Three decoder cases in the errors run now catch it (tail4, tail2 and trim, bench notes,
section Mutants). The RTL is unchanged, so the layout checks of s3 stand. The checks that
read the bench ran again on 2685967, the commit that brings the cases::

    signoff run signoff/dscd.toml -D flow=build/flow --only lock,design,bench,coverage,mutants,gatesim -j 3

It passed lock, design, bench (18 of 18, bench_decode_gpix_s 2.8448 as before), coverage,
gatesim (24 of 24) and mutants (2 of 2). The mutant check, which repeats the draw of s3,
caught 29 of 30 and 17 of 20, with survivors 25, 95, 101 and 105 only::

    SIGNOFF PARTIAL dscd (not signed off): 6 passed; not run: size, equiv, rtl, ...

A run with ``--only`` is no sign-off, so the verdict of s3 is the release's, with these
checks repeated on the final testbench.

Own checks
----------

All pass on the rebuild: scan shift through all 32 chains (321 to 816 flops), the clock
check at SS, TT and FF (dsc_clk SS insertion 332.5 ps, skew 53.5 ps, SLVT 4.3%), the pin
stub check and its bad case, the OCC pulse simulation on the RTL and on the routed netlist
at SS and FF (1,250 and 1,684 captures a sweep, 0 errors), the four-state simulation, and the
capture record with its bad case (capture setup +55.8 ps, no unconstrained endpoint).

Against the README before the run
---------------------------------

The README of 9b925dd gave the flow's figures of h6 and sign-off's checks in parts. The run
agrees with it. Every check that had passed in parts passed again, and clocks, sdc,
constrained, exceptions, goals and mutants, which had not finished or not run, passed. The
flow figures of the rebuild equal those quoted (setup +55.8 ps, hold +11.6 ps in func and
capture and +6.2 ps in shift, dsc_clk insertion 332.5 ps and skew 53.5 ps, SLVT 4.3%). Sign-off
reads setup 17.8 ps better and shift hold 0.4 ps worse than the flow. The bench figure,
2.8448 Gpix/s, is unchanged.
