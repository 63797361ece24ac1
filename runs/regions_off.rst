Regions off before repair and clock tree
========================================

The unit regions draw each unit to its place in global placement. Legalization keeps every cell
that joins no group out of a region, and the buffers of repair and of the clock tree join none.
With the regions in place they were pushed into the few free rows between the macros.

Cause
-----

The first trial tree (c0, not recorded as a row) gave the dsc_clk tree 453 to 835 ps of
latency, 382 ps of skew and 628 ps of slew at registers. Its leaf nets spanned up to 253 um
for some 55 sinks that lay within 8 um of each other: the leaf buffers stood far from their
sinks. The placement's repair buffers had the same fate, which showed as 500 to 980 ps of wire
and buffer delay on the worst paths in p4.

Fix
---

The detailed placement stage removes the groups and regions before repair. Global placement
has already put each unit in its place, and the legalizer moves cells only a little.

=====  ===========  ===========  ==============================================
run    WNS func     TNS func     dsc_clk tree (SS, placement wires)
=====  ===========  ===========  ==============================================
p4     -1,041 ps    -1,503 ns    latency 453 to 835 ps, skew 382 ps (on p4')
p5     -867 ps      -959 ns      latency 294 to 302 ps, skew 7.6 ps
=====  ===========  ===========  ==============================================

The tree in c1 had SLVT buffers from x4 to x16, a BUFx24 root, the OCC cells fixed at the
dsc_clk pin and each SRAM clock pin on a buffer of its own behind the nearest register's leaf.
pix_clk reached 251 to 254 ps and pclk 175 to 178 ps.

Open
----

- The tree figures rest on placement wires; routing and extraction are still to come.
- The remaining misses are logic depth, reported to the RTL owners.
