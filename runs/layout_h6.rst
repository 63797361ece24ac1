Layout h6, the final candidate
==============================

Layout h6 is the first built from the RTL and flow of d8340d2 with all the changes after
freeze: inferred clock gates (runs/clock_gating.rst), six slice contexts with pictures of more
than 12 slices a line dropped, the reader that stages a chunk's last words with its last read
(review finding 17), the frozen outline set as figures, and the router kept to M2 to M7
(runs/pin_stub_vias.rst). ``make`` built it from the checkout of 2bb1da6 at 8 threads in
about 30 minutes, synthesis to GDS and views.

Last hold round
---------------

The first build ended with shift hold at -0.3 ps (total -0.7 ps) at FF, on two paths from the
APB data ports to pclk registers. The repair stage times shift in a second mode of its
session, where these port paths read about 6 ps better than in a session of shift alone, as
the timing reports and sign-off read them::

    TIMING final shift worst hold slack -0.3 ps, total -0.7 ps

A last hold round, ``flow/eco_hold.tcl``, now follows the repair stage on the routed database.
It reads shift alone, repairs hold with the same 10 ps margin on the extracted layout (315
endpoints, 703 buffers), and reroutes only the nets it touched (2 min 40 s)::

    worst slack min -0.3
    [INFO RSZ-0032] Inserted 703 hold buffers.
    worst slack min 11.4
    TIMING final shift worst hold slack 6.2 ps, total 0.0 ps

Flow results
------------

=================================  ============  ============
figure (flow extraction)           h3            h6
=================================  ============  ============
synthesized cells                  147,536       128,348
clock gates                        0             872
worst setup slack, func, SS        +41.6 ps      +55.8 ps
worst hold slack, func, FF         +12.2 ps      +11.6 ps
worst hold slack, shift, FF        +12.2 ps      +6.2 ps
worst setup slack, shift, SS       +759.2 ps     +993.2 ps
dsc_clk insertion / skew, SS       309.3/51.6    332.5/53.5 ps
pix_clk insertion / skew, SS       261.9/4.6     218.6/4.7 ps
pclk insertion / skew, SS          228.5/10.1    177.8/4.5 ps
SLVT share                         5.7%          4.3%
utilization after placement        57.3%         54.1%
router violations                  0             0
M1 signal wire                     2,563 um      0 um
=================================  ============  ============

The project's own checks on h6 all pass: the floorplan and scan check (32 chains, dsc_clk
chains of 815 and 816 flops, farthest dsc_clk register 327.7 um from its pin) and its bad
case, the cell report and its bad case, equivalence of the placed netlist with the RTL, the
clock check at SS, TT and FF, scan shift through all 32 chains (321 to 816 flops), the pin
stub check (0 crossings over a V0) and its bad case, the OCC netlist simulation at SS and FF
and its two bad netlists, the capture record (runs/capture_h6.rst) and its bad case, and the
pin-order table (doc/pin_order.rst) and its bad cases.

Sign-off in parts
-----------------

Sign-off ran on h6 from a worktree at 2bb1da6 with ``-D flow`` set to h6, in three runs beside
each other, since a whole run takes over four hours::

    signoff run signoff/dscd.toml --only lock,design,bench,coverage,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,power,ir -j 3
    signoff run signoff/dscd.toml --only drc -j 5
    signoff run signoff/dscd.toml --only drc --seed 2 -j 5

Results when this record was written: lock, design, bench (18 of 18, decode_gpix_s 2.8448),
coverage, size, placement, structure, grid, equiv, rtl, crossings, lvs, macros, power,
parasitics, electrical, slack (66 of 66), corners, ir, routing and gatesim passed. The first
drc run passed 3 of 4 items and failed only with ``nothing fails under the pending row
dscd:drc: remove the row``, and the row was removed. The second draw passed 3 of 3. In both,
the judged rules had no marker, and 75,926 and 76,587 markers lay in the 16 rules that stock
blocks break too. Clocks, sdc, constrained, exceptions and goals had not finished.

Not run on h6: sign-off's mutant check (over three hours; it last ran on the RTL of
f7b848a), and a whole run with ``--record``, so runs/signoff.csv has no row for h6.

Both ran later, with the whole sign-off, on a rebuild of h6 that gave the same flow figures
(runs/signoff_third.rst): SIGNOFF PASS with 28 checks passed.
