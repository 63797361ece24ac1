Fitting the floorplan to the measured cell area
===============================================

The first synthesis of the units in the working tree gave 150,300 cells and 20,900 um2 of
cell area, 2.2 times the plan's 9,400 um2. At the planned 53% utilization and 2:1 outline
the core grows from 323 x 161 um to 384 x 192 um. The rows, orientations, channels and halos
of the plan still fit; the placement of the logic did not.

Runs p1 to p4 in ``runs.csv``, all on the same netlist (``dscd.sv`` taken without its
``hold_sop`` connection, which the demultiplexer did not have yet).

Cause
-----

- p1: the netlist was flat, so only registers carried their unit's name. The decoder regions
  held the registers, and the decoders' logic spread over the whole die: the worst path
  (``u_rate.qp_now`` to ``u_parse.fill``) had 39 um between its ends and 1,206 um of wire.
- p2: with every cell named by its unit (units built apart, written flat), global placement
  stopped at once::

      [ERROR GPL-0301] Utilization 112.215 % exceeds 100% in region decoder0.

  Each decoder holds 8,900 um2 after the scan swap, and the band under its two line banks,
  86.5 x 106 um less three FIFO macros, offers 7,900 um2.
- p3: with wider decoder regions and no region for the small units, global placement kept
  the demultiplexer and the APB and configuration units out of the decoder regions and put
  them into the channels between the macros. A region keeps other cells out during global
  placement.

Fix
---

- The north row starts at the core's west edge, and the two decoders' line-bank pairs stand
  80 um apart. Both decoders use the gap.
- The logic band west of the reorder banks is tiled by regions: the demultiplexer in a 14 um
  strip at the west edge, APB and configuration in a 44 x 60 um block at the south between
  the decoders, and the rest halved between the decoders with their halves of the gap.
- Reformatter above the reorder banks, pixel FIFO and output stage in the north-east.
- Placement density 0.65, since the decoder regions reach 59%.

=====  ===========  ==============================  ================  ========
run    WNS func     worst path                      decoder regions   others
=====  ===========  ==============================  ================  ========
p1     -904 ps      1,206 um of wire                registers only    free
p4     -1,041 ps    settings into u_rate, 46 gates  59 and 60%        regions
=====  ===========  ==============================  ================  ========

The worst slack is worse in p4 because the settings bank now sits in the control block at the
south centre, further from both decoders, but the paths are no longer long by detour: in p4
the worst paths are logic depth (36 to 67 gates at 1.25 ns) and the wire between the control
block and the decoders.

Open
----

- The farthest dsc_clk register lies about 320 um from a south-centre pin, against the plan's
  260 um, so the floorplan check fails on the span until the clock tree shows the insertion.
- No setup repair ran in these passes; they measure the RTL.
