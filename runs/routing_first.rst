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

The timing we first read after extraction (+129 ps of setup, -40 ps of hold) does not count:
the extraction was not handed to the timer, which the layout tool notes only in passing (its
message is kept in tools/log_excerpts.rst). Every extraction in the flow now goes through
``extract_wires``, which hands it over. Run r2 below has the real figures.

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

Second run (r2)
---------------

A clean clone of f7b848a (the APB now reads ``paddr[1:0]``) through routing and the ECO, with
real wires in the timer, SS and FF, one session per mode:

=======  ==========  ==========  ===========
mode     setup WNS   hold WNS    hold TNS
=======  ==========  ==========  ===========
func     +41.4 ps    +6.6 ps     0
capture  +41.4 ps    -1.8 ps     -11 ps
shift    +990.8 ps   -42.3 ps    -979 ps
=======  ==========  ==========  ===========

The route and the ECO's incremental route ended with no violation, and KLayout merged the GDS
(260 MB). The flow repaired hold in func only; the ECO stage now repairs hold in capture and
shift as well.

Run r3 repeats r2 with the ECO repairing hold in capture and shift after func (3,534, 1,803
and 348 hold buffers):

=======  ==========  ==========  ===========
mode     setup WNS   hold WNS    hold TNS
=======  ==========  ==========  ===========
func     +41.4 ps    +12.2 ps    0
capture  +41.4 ps    +12.2 ps    0
shift    +980.5 ps   -42.3 ps    -984 ps
=======  ==========  ==========  ===========

The shift misses run from the ``scan_in`` ports, held to -min 0 from the mean clock arrival, to
the first flop of each chain (``scan_in[2]`` to ``u_cfg_sync.counters[176]``, -42.3 ps at SS);
repair left them.

Run r4 adds a kept delay cell (HB4xp67) behind each scan input in the stitch step:

=======  ==========  ==========  ===========
mode     setup WNS   hold WNS    hold TNS
=======  ==========  ==========  ===========
func     +41.2 ps    +11.7 ps    0
capture  +41.2 ps    +11.7 ps    0
shift    +982.1 ps   -20.4 ps    -203 ps
=======  ==========  ==========  ===========

What is left in shift are the crossings into unscanned synchronizer first stages, which shift
times on scan_clk across two trees (``u_cfg_sync.u_sop_event.toggle_seen`` to its
``u_acknowledge_sync.stage[0]``, -20.4 ps at FF), the risk the plan names.

Open
----

- Shift hold on the crossings into synchronizer first stages: a second hold round in shift, or
  delay cells at those stages.
- The ECO's incremental route.
- ``paddr[1:0]`` are unread, and after routing the timer lists them as unconstrained endpoints.
