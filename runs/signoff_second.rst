Second whole sign-off run
=========================

We ran ``signoff run signoff/dscd.toml -j 3 --record`` on layout h3 (RTL 04f6168, flow
0a1fe3e), from the checkout at 2be14a8. Two changes separate h3 from the layout of the first
whole run: the fixes of runs h1 and h2 for crossings, port buffers and shift hold, and a clock
buffer of each SRAM's own.

SRAM clock buffers
------------------

The first run failed its clock-slew check with 92.9 ps at TT against 60 ps. In the flow's
extraction of h2 the registers' clock pins were below 30 ps, and the SRAM clock pins read 64 to
107 ps. Each SRAM clock pin hung on the net ahead of the leaf buffer of its nearest register,
which is an upper branch net that runs far across the die to reach a macro's edge.

Each SRAM now gets a BUFx12f of its own (sram_clkbuf_0 to 13), placed 3 um outside the macro
beside its clock pins and fed from the net two levels above the nearest register's leaf
buffer. The SRAM sees about the same edge as before, one buffer ahead of its neighbours'
registers, which keeps the hold margin into its inputs.

================================= ============ ============
figure (flow extraction, TT)      h2           h3
================================= ============ ============
worst SRAM clock-pin slew         107 ps       32.6 ps
worst register clock-pin slew     under 30 ps  24.4 ps
dsc_clk insertion, SS             320.7 ps     309.3 ps
dsc_clk skew, SS                  49.0 ps      51.6 ps
worst setup slack, func, SS       +50.6 ps     +41.6 ps
worst hold slack, all modes       +8.1 ps      +12.2 ps
================================= ============ ============

Results
-------

The run took 4 h 40 min, most of it in the DRC deck (156 of the die's 780 windows), and ended
``SIGNOFF FAIL dscd (not signed off): 26 passed; failed: clocks, record; open: drc``. Clocks
and record failed only with ``nothing fails under the pending row ...: remove the row``, so
the clock-pin slew of the first run is met and the record row now stands in runs/signoff.csv.
Both rows were removed from signoff/pending after the run. A whole run with that list has not
been made, so its verdict, SIGNOFF OPEN with drc open by our reading, is not yet observed.

=========== ======= =====================================================================
check       verdict items, figure or first failing line
=========== ======= =====================================================================
lock        PASS    2 of 2
design      PASS    14 of 14
bench       PASS    18 of 18, bench_decode_gpix_s 2.8448
coverage    PASS    3 of 3
mutants     PASS    2 of 2 (survivors 25, 94, 100, 104 listed in the bench notes)
gatesim     PASS    24 of 24
size        PASS    synth_cells 147,522 (sign-off count)
equiv, rtl  PASS    6 of 6 and 7 of 7
structure   PASS    6 of 6
crossings   PASS    15 of 15
placement   PASS    die 74,745 um2, core 73,498 um2, cell area 24,402 um2
macros      PASS    15 of 15
grid        PASS    7 of 7
routing     PASS    5 of 5, wire length 1.32 m
power       PASS    124.96 mW (estimate: the SRAMs count at their stated milliwatts)
ir          PASS    VDD 1.89%, VSS 1.91% (estimate, limit 3%)
drc         OPEN    3 of 4: ``3 of 'V0 must exactly be the same width as M1 ...' at
                    (178.71, 72.77) in dscd, (179.47, 73.84) in dscd, (116.18, 41.45)``
lvs         PASS    7 of 7
corners     PASS    14 of 14
parasitics  PASS    3 of 3
slack       PASS    66 of 66, setup +52.97 ps (func and capture, SS), hold +8.47 ps (shift, FF)
clocks      FAIL    27 of 28: ``nothing fails under the pending row dscd:clocks: remove the row``
electrical  PASS    19 of 19
sdc         PASS    32 of 32
constrained PASS    26 of 26
exceptions  PASS    33 exceptions, 6,412 excepted endpoints
goals       PASS    1 of 1
record      FAIL    ``nothing fails under the pending row dscd:record: remove the row``;
                    14 figures written to runs/signoff.csv
=========== ======= =====================================================================

Not run or not judged: frozen, antenna, rebuilt, levels and faults had nothing to judge. The
DRC deck ran on 156 of 780 windows, as sign-off draws them. The flow's own scripts on h3 pass:
scan shift through all 32 chains, the clock check (skew and insertion at SS, TT and FF) and
the SLVT share (5.7%).
