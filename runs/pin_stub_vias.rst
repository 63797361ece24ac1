V0 markers at pin stubs
=======================

The second whole sign-off run on layout h3 left the DRC deck open with three markers of
V0.M1.AUX.3 (a V0 must be exactly as wide as its M1 across the M1's length), at (178.71,
72.77), (179.47, 73.84) and (116.18, 41.45) um. The deck ran on 156 of the die's 780 windows.

Cause
-----

All three lie on an input pin whose V0 sits in a horizontal M1 stub 18 nm high, at the middle
of the row. The M2 tracks of the platform lie 117 and 153 nm above the row's edge, so the
stub's centre (135 nm) is half a track off both. Route and ECO ran the detailed router with
M1 as its bottom layer. Where a net leaves such a pin on both neighbouring tracks, the router
drops a VIA12 on each track and joins them by an M1 jog through the pin's access point. The
jog passes the stub's top and bottom edges over the whole V0, and the stub itself passes its
left and right edges, so the merged M1 no longer has the cut's width in either direction.

================= ========= ====== === ============================= =============================
place (um)        cell      orient pin instance                      net
================= ========= ====== === ============================= =============================
178.713, 72.765   AO22x1 L  MX     A1  ``g_dec[1].u_dec._093297_``   ``net3558``
179.469, 73.845   AO22x1 L  R180   A1  ``g_dec[1].u_dec._093298_``   ``g_dec[1].u_dec._029545_``
116.178, 41.446   AOI21x1 L MX     A2  ``g_dec[0].u_dec._081437_``   ``g_dec[0].u_dec._030421_``
================= ========= ====== === ============================= =============================

The wires are the same in routed.def and final.def, so the detailed route made them and the
ECO's reroute left them alone. Fill, decaps, the OCC cells, the SRAM clock buffers and the
power rails play no part. At the third place the jog lies 3 nm off the cut, with patches of
7 nm filling the gap, which gives the same shape.

Check
-----

``scripts/check_stub_crossings.tcl`` reads the final database and looks, net by net, at
every horizontal pin stub one wire high that the net's own routed M1 touches (wire segments,
patches and the M1 of its vias). It reports a V0 of the cell over which routed M1 passes both
the stub's top and bottom edges, where pin or routed M1 also runs on past the cut on both
sides. The LEF has no V0, so ``scripts/v0_cuts.py`` writes the cuts of every cell from the
kit's cell GDS first. The check exits 1 on any crossing, and also when no stub meets routed
M1 at all, since that means the design was read wrongly::

    make check-pin-stubs          # final layout
    make check-pin-stubs-bad      # same layout, one M1 wire laid across an AO22x1 A1 cut

Both are sign-off steps. On h3 the check fails::

    CHECK 6 stub crossings over a V0
    NOTE 175 stub crossings away from every V0
    NOTE 1 stub crossings over a V0 at the stub's end, whose end stays drawn

The six are the three markers above and three in windows that sign-off did not draw:
AO21x1 R180 A1 at (52.893, 37.665), OR2x2 MX B at (346.365, 113.265) and OAI21x1 MY A2 at
(305.940, 145.936). routed.odb gives the same six. ``scripts/drc_windows.py`` cut windows of
4 um around each place from dscd.gds and ran the deck's own V0 and M1 layer lines and its
rule line on them. All six have a marker, and windows at the one cut at a stub's end and at
three crossings away from a cut have none. An earlier run on windows around all 182 stub
crossings found the same six markers and no others.

Fix
---

Route and ECO now give the detailed router the signal layers of ``settings.tcl`` (M2 to M7).
We took h3's clock-tree database through ``flow/route.tcl`` and ``flow/eco.tcl`` with the fix,
with 2 threads, and then made its GDS.

============================== ================ ================
figure                         h3               fix test
============================== ================ ================
M1 wire after the ECO          2,563 um         0 um
router violations, route / ECO 0 / 0            0 / 0
total wire after the ECO       1.324 m          1.323 m
crossings over a V0, routed    6                0
crossings over a V0, final     6                0
stub crossings away from a V0  175              0
deck markers at the 6 places   6                0
worst setup, func and capture  +41.6 ps         +44.3 ps
worst setup, shift             +759.2 ps        +763.8 ps
worst hold, all three modes    +12.2 ps         +11.9 ps
============================== ================ ================

The timing figures come from the flow's timing report on the final database in each mode
(SS for setup, FF for hold). With one fault laid on the test layout, the bad case reports
exactly that cut, at (41.823, 87.615), and fails.

We expect the next sign-off to find no V0.M1.AUX.3 marker, because the router now lays no M1
wire that could cross a stub.

Not run
-------

The full deck did not run on our windows, since it takes minutes per window of 10 um. The test
layout has had no whole sign-off, no views, no scan shift and no clock check, and the flow was
not rebuilt from synthesis. The router may still lay M1 to reach a pin below its bottom
layer, which it did not do on this layout. The check sees only the stubs of pin shapes, so an
M1 crossing of an obstruction's V0 would go unseen.
