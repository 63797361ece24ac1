First pass through routing
==========================

Run r1 in ``runs.csv``: a clean clone of the RTL at 88c97e3 through floorplan, placement,
clock tree, global and detailed routing, then the ECO stage on the routed database.

Route
-----

The first detailed route stopped before it began::

    [ERROR DRT-0073] No access point for g_dec\[1\].g_rb\[2\].u_rb.u_macro/rdata_out[0] ...
    4408 pins have none

The macros had been placed at exact coordinates, so in their mirrored orientations the M4 pins
fell between routing tracks. ``place_macro`` without ``-exact`` moves each macro by up to a
track to put its pins on the grid; the north row now starts 0.2 um below the core's top edge so
the move stays inside the core, and the floorplan check allows 0.5 um. The route then ended with
no violation, on 1.31 m of wire (M2 198 mm, M3 327, M4 253, M5 191, M6 246, M7 94).

Timing after extraction, SS and FF, one session per mode:

=======  ==========  ==========  ===========
mode     setup WNS   hold WNS    hold TNS
=======  ==========  ==========  ===========
func     +129.3 ps   -39.8 ps    -11.4 ns
capture  +129.3 ps   -39.8 ps    -12.1 ns
shift    +979.6 ps   -80.9 ps    -22.5 ns
=======  ==========  ==========  ===========

The worst hold paths end at the rate-buffer SRAMs of decoder 1 (``u_demux.rb1_waddr`` and
``rb1_wdata`` registers into ``g_rb[1]``), at the FF corner. The SRAM pins stand on one edge in a
20 um channel, and hold repair found no room beside them.

Clock tree on the routed, extracted layout, by ``scripts/check_clock_tree.tcl`` with the SDC's
5% OCV: dsc_clk at SS 353.4 ps of insertion (limit 350; latest a FIFO macro's ``rclk``) and
59.3 ps of skew; pix_clk 276.7 and 5.7 ps; pclk 235.5 and 8.5 ps.

ECO
---

The first ECO try added no hold cell::

    [WARNING RSZ-9913] No room was found in the rows for more hold cells.

The route stage's decaps fill every gap and are no spacers to ``remove_fillers``; the stage now
deletes fill and decaps itself before repair. The second try added 207 hold buffers but left the
worst hold paths as they were (the same SRAM inputs), and its incremental route ended with four
M7 violations in the routed nets and 11,055 markers in the final check (2,021 M1 corner spacing
among them), which we have not yet understood.

Open
----

- Hold into the SRAMs: room for delay cells beside the pins, or a larger hold margin before
  routing.
- The ECO's incremental route.
- ``paddr[1:0]`` are unread, and after routing the timer lists them as unconstrained endpoints.
