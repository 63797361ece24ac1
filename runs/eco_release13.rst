Spare cells and metal-only ECO of release 1.3 (layouts h9 and h10)
==================================================================

Release 1.2's layout h8 had no spare cells, so no fix could be made once its base layers were
fixed. Release 1.3 puts spare cells into the base layers of h8, which gives h9, and then makes
one fix through the metal layers alone, which gives h10. The fix is the pixel output's
behaviour for a dropped picture whose active width is 0 words: release 1.2 held pix_de high
for the rest of every active line, and the specification now gives blank lines with pix_de low
(Ports and registers, section Dropped pictures). The spare plan is in the specification,
section Spare cells.

Figures below are of the build ``make FLOW=build/flow2 eco`` at b21d43b on this machine, at
six threads, unless a run is named.

Spare cells (h9)
----------------

``make`` builds h8 first, by release 1.2's own make on the files of 854734d (``git archive``
into build/base/src), which builds h6 from ec715cf in the same way. ``flow/eco_spares.tcl``
reads h8, takes the fill out, locks every released cell and adds 68 clusters of the 21-cell mix
at the middles of the units' parts. Legalizing put every spare within 11.9 um of its cluster's
place. Each cluster's inputs are tied low by four TIELOx1 cells. Only the 272 tie nets were new,
and detailed routing ended with no violation. The released flow's last hold round then ran on
the extracted layout in shift mode, as on h8, and added 8 hold buffers of padding (RSZ-9495)
with no endpoint failing.

================================  ==========  ==========
figure                            h8          h9
================================  ==========  ==========
spare cells                       0           1,428
tie cells of the spares           0           272
func and capture setup, SS        +55.8 ps    +55.6 ps
hold, every mode, FF              +11.6 ps    +11.6 ps
shift setup, SS                   +993.2 ps   +993.2 ps
================================  ==========  ==========

Sign-off's frozen check with its own configuration (``make check-spares-frozen``, a signoff
run of signoff/dscd_spares.toml against h8 with placement, pins, pin order and outline kept)
passed on h9::

    PASS  frozen       4 of 4 items passed, 243 s

with 1,708 cells added (the spares, their ties and the 8 hold buffers), none removed, resized
or moved, and 372 nets rerouted (the tie nets, the hold round's nets and the nets that the
router rerouted beside them). The stage gave the same DEF at four threads as at six. The leakage
of the spares at TT, with every input low, is 931 nW (``scripts/spare_leakage.py``).

The metal-only fix (h10)
------------------------

No tool here computes a functional patch, so ``scripts/eco_metal_patch.py`` finds it. It
reads h9's netlist and the synthesized netlist of the changed RTL, pairs their registers by
name, and simulates both on 4,096 patterns in which each bus of registers, input port or macro
output is uniform, mostly 0 or mostly 1, chosen anew in each block of 32 patterns. With
uniform patterns alone it found no changed register, since the fix acts only where the 12
bits of the active width are all 0 at a line strobe of an active line. Registers whose next
value differs are changed, here exactly one, u_pix_out.pending. From its D the script walks
back through the new netlist and stops at every net whose values equal those of a net that a
released cell drives in h9. The walk kept 8 gates of the new netlist and reused 22 signals of
h9, the active width's settings bits among them, through the buffers that drive them. Sign-off's
equiv check proves the result.

``tools/synth_patch.tcl`` then maps those gates onto the spare cell types alone, for area, into
11 cells: three OR4x1, two OR2x2, two AO21x1, one AO32x1, one AND4x1, one INVx1 and one
NOR2x1. ``flow/eco_metal.tcl`` places each of them where its connections are: at the mean of
the drivers of the layout nets it reads, the register it drives and its neighbours in the
patch, over eight rounds. Of the copies of a layout signal (a register's output and the
buffers after it) it reads the one whose driver is nearest, and it takes the free spare of its
type nearest to its place. The zero detect of the active width (the three OR4x1 and two OR2x2)
thus takes spares of decoder 1's clusters beside the pixel settings registers, and the rest
sits in the output stage's clusters and one of the pixel FIFO's, within 20.2 um of its place.
The script moves their inputs from the tie nets to the patch's nets and the register's D to
the patch's output, routes only the 44 nets whose pins changed, with no router violation, and
checks that every cell and its place are as in h9.

=====================================  ==========  ==========
figure                                 h9          h10
=====================================  ==========  ==========
func and capture setup, SS             +55.6 ps    +55.6 ps
hold, every mode, FF                   +11.6 ps    +11.6 ps
shift setup, SS                        +993.2 ps   +993.2 ps
u_pix_out.pending/D setup, SS          --          +603.5 ps
u_pix_out.pending/D hold, FF           --          +66.4 ps
slew over the limit, SS                0           0
spare cells used                       0           11
=====================================  ==========  ==========

Every wire layer changed: between h9 and h10 the DEF's routed segments differ on each of M1 to
M7 (on M7, 37 of 24,706 segments removed and 60 added; on M2, 257 and 345), so the frozen
table names no wire layer as held.

The fix's worst setup path starts at u_cfg_sync.u_pix_dest.settings[0], runs through the
released adder of the last active line and its compare to u_pix_out._2053_ (AO221x1), then
through the spares spare_u_pix_out_0_14 (AND4x1), spare_u_pix_out_0_9 and spare_u_pix_out_1_9
(AO21x1). Its worst hold path starts at u_pix_out.strobe and passes the two AO21x1
(reports/final_func.patch.txt). The layout's worst setup path is a released one, as in h8.

The first form of the patch put every patch cell beside the pending register. Sign-off's
electrical check (``signoff run --only slack,electrical,...`` on that h10) then failed::

    FAIL  electrical   13 of 19 items passed, 1784 s
            fail slew/func/SS: 6 pins over; worst spare_u_pix_out_1_16/D 0.4627 ns (at most 0.32),
            u_cfg_sync._09115_/B 0.4428 ns (at most 0.32)

Two of the reused settings bits come from INVx1 cells of u_cfg_sync at about (165, 57) um,
and the patch had hung about 180 um of wire on them to reach the output stage. The flow's own
report of that layout (reports/final_func.electrical.txt) showed the same six pins. The
placement by connection above mends it: those inputs now reach an OR4x1 some 25 um away, and
only the OR2x2 at the end of the zero detect drives the long net to the output stage. On that
first form, slack (66 of 66), parasitics, corners and crossings (15 of 15) passed.

On the first h10 of all (from the first h9 above, with the patch beside the register),
sign-off ran ``--only frozen,equiv,rtl,structure``::

    PASS  structure    6 of 6 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  frozen       4 of 4 items passed, 323 s
    PASS  rtl          7 of 7 items passed, 1220 s
            note: not a full proof: 292 of 78269 compare points rest on 20000 random cycles

The frozen check kept base layers, pins, pin order and outline against h9. On the first form
of h10 (at b21d43b), the project's own steps passed too:

- the clock check (``make check-clock``): dsc_clk at SS 334.3 ps insertion and 53.9 ps skew as
  on h8, SLVT share 4.2%, utilization 55.9%, and the 68 spare flops counted apart as held by
  their ties,
- scan shift through all 32 chains (321 to 962 flops), with the 68 spare flops off the chains,
- the OCC test on the routed netlist at SS and FF, and its two bad netlists refused,
- ``make netlist-bench``: the slices run, with u_width0, and the errors run pass on the routed
  netlist,
- the spare check (``make check-spares``, 1,417 of the 1,428 spares judged, the 11 wired ones
  left out) and its bad case (a spare inverter driven by a spare NAND), refused with both
  faults::

    FAIL loaded spare_g_dec0_0_0/Y drives 1 pins on fault_spare_net
    FAIL untied spare_g_dec0_0_4/A is on fault_spare_net, which no tie cell drives

On the final form, sign-off's frozen and equiv checks passed on their own before the whole
run, and ``make netlist-bench`` passed again (built in 1,162 s; slices, with u_width0, in
91 s and errors in 79 s). The whole run then repeats every check on it.

What failed or was changed on the way
-------------------------------------

- The settings named the decoders' extra clusters with escaped brackets, which the unit
  names did not match, so the first h9 had 66 clusters. The stage now compares the unit name
  without its escapes, and h9 has 68.
- A make call with FLOW on its command line passed it to the release's own make, which then
  began a new flow in a folder of its own. The base stage now gives the release FLOW=build/flow.
- A third OR4x1 came from the pixel FIFO's cluster, 48.6 um away, when each cluster held one.
  The mix now holds two.
