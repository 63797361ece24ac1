Functional ECO of release 1.2 (layout h7)
=========================================

Release 1.1 left the block in a picture until a dsc reset when its settings gave a width
that is no whole number of slices, and several other settings outside the supported streams
did the same. Release 1.2 drops every such picture, as pictures with too many slices were
already dropped. The specification gives the outcome of each setting in its section
Settings outside the supported streams, and Ports and registers gives the behaviour in its
section Dropped pictures. The RTL change is a new unit in the demultiplexer,
dscd_demux_check (instance u_demux.u_check), and four connections in the demultiplexer. It
goes into the released layout h6 as an ECO, so h6 stays as it was signed off and only the new
logic is placed and routed. We call the result h7 (at a74c9c2), and h8 from 854734d on,
where the new flops got a clock branch of their own.

The RTL change
--------------

The check copies pic_width, pic_height, slice_width and chunk_size, and starts again on any
change of them. In 98 cycles it rounds the slice count up, multiplies it by chunk_size, and
registers two flags. The first flag marks settings that the cut logic cannot count. When it
is set, the cut logic's copies of the settings take sizes of one chunk a line, with the
bytes of a whole picture line, so the dropped picture still ends at its last word. The second
flag marks every setting that the specification drops. It is ORed into the flag of too many
slices, which stops the rate-buffer writes and raises ERROR.DROPPED (bit 5, named SLICES up
to release 1.1). While the check runs, its busy output joins the commit hold, so a start word
waits for the check exactly as it waits for a commit.

The check took four rounds to meet 800 MHz on the released layout (the flow's SS setup in ECO
runs in a scratch folder, whose databases were not kept):

========================================================== =========
version                                                    worst
========================================================== =========
every rule of the supported streams, a step in one cycle   -166.6 ps
the rules that hung release 1.1, a step in one cycle       -84.2 ps
two cycles a step, one shared 18-bit sum                   -151.6 ps
three cycles a step, the sum in two 9-bit halves           +26.5 ps
========================================================== =========

Synthesis builds these sums as ripple chains of full adders (17 of them on the -151.6 ps
path, 856 ps of cells), and the patch lies where free sites are left, with 326 to 387 ps of
wire on those paths. The worst path of the new logic is now the slice_width rule, at +24.9 ps
on h7 and +94.4 ps on h8, whose legalized places differ.

The patch
---------

``make eco`` builds the released layout first. ``make -C build/base/src eco`` runs release
1.1's own Makefile on the files of ec715cf, from ``git archive``. This rebuilds h6, with the
flow figures of runs/layout_h6.rst, unless it is already there. Synthesis of the changed RTL
keeps the check as a unit of its own, and ``scripts/eco_patch.py`` cuts that unit's cells out
of the synthesized netlist (704 cells, 146 registers, one clock gate). Other net and cell names
of a netlist are not stable from one synthesis to the next, but register names are. The
script therefore traces each input of the unit back to its source, which can be a released
register (65, the committed settings and the reset synchronizer), the test_mode port, a tie
or the clock. The cells on the way (67 inverters and the reset's test-mode gate) are copied
into the patch. It lists the released registers whose pins the unit now drives: the 49
D pins of the demultiplexer's copies of pic_width, slice_width, chunk_size and pic_height
bit 0.

``flow/eco_function.tcl`` reads the released database, takes the fill out and locks every
released cell. It adds the patch's cells, with the flops as scan flops, as the swap after the
floorplan makes them. It then rewires the 49 copy registers and adds the two gates that the
RTL change gives the demultiplexer: an OR of the unsupported flag into the drop flag's D, and
an OR of the busy flag into the commit hold, after the inverter behind the pending flag. Each
new cell starts at the mean place of the cells it connects to. A copy at the boundary starts
beside its source register, so the released settings nets gain a short stub. Without that,
the decoders' paths from the settings lost 45 ps (worst +11.1 ps instead of +55.8 ps).
Legalizing found free sites within 12.4 um. A new flop takes the scan enable of the nearest
released flop of the unit. In h7 the 114 cells on the clock joined 8 existing leaves; in h8
they hang on a branch of their own (section Clock branch of the new flops). The 146 new flops form one segment ahead of u_demux.pic_width[6] in chain 5,
which grows from 816 to 962 flops, the longest chain. Repair then ran in func, capture and shift, as in the
released repair stage: in h7 1 buffer for slew, 307 hold buffers and 18 resized cells; in h8
1 buffer for slew, 173 hold buffers and 7 resized cells. Only the nets whose pins changed were
routed again (1,314 in h7, 1,152 in h8), and detailed routing ended with no violation.

That first repair saw no wire on the patch's nets, since they were not yet routed, and the
layout it left (at a74c9c2) failed sign-off's electrical check in run s5: 491 pins over the
320 ps slew limit at SS, the worst 586 ps at a copy beside a settings register, and scan enable
pins of the unit at 426 ps at FF. The copies at the boundary drive wires of up to 100 um to
the patch, and the scan enable nets took the new flops. The flow's own slew report showed
the same, and we had not read it. Since fac8dbf a second round repairs slew on the extracted
wires after routing (70 buffers on 66 nets) and routes the 137 nets it changed, again with no
violation. Run s5 also failed sign-off's clocks check on the new flops: hung on eight
existing leaves directly, 14 new sinks a leaf, they saw 83 ps of clock slew at TT against a
limit of 60 ps. The new sinks now get a branch of their own, built as the released tree's
last two levels (section Clock branch of the new flops): a BUFx8 fed from the net two levels
above the leaf of the released flop nearest to them, and under it eight BUFx6f leaf buffers
of 14 sinks each; the patch's three clock gates (ICGx5, since the gated branch of 16 registers
reached 78 ps at SS behind an ICGx2) hang on the branch net beside the leaf buffers. The released last hold round
(``flow/eco_hold.tcl``) followed, with 89 hold buffers and 2 resized cells in h7, 91 and 2 in
h8. The figures of h8 are of ``make THREADS=4 eco`` at 854734d on this machine.

========================================= ==================== ====================
figure                                    h7 against h6        h8 against h6
========================================= ==================== ====================
cells without fill                        154,246 to 155,332   154,246 to 155,299
cells of the patch and its glue           708, then 70 slew    717 (with 9 clock
                                          buffers              buffers), then 71
                                                               slew buffers
flops added                               146                  146
released pins rewired                     53                   53
nets rerouted                             1,314, then 137      1,152, then 138
released cells moved                      none                 none
========================================= ==================== ====================

The 53 released pins are the 49 copy D pins, the drop flag's D, the two loads of the pending
flag and one scan input. Sign-off's frozen check (placement) confirms that no released cell
moved.

Timing after the ECO
--------------------

The flow's final reports on h8 (``make eco`` at 854734d), with no slew, capacitance or fanout
violation in any mode::

    TIMING final func worst setup slack 55.8 ps, total 0.0 ps
    TIMING final func worst hold slack 11.6 ps, total 0.0 ps
    TIMING final capture worst setup slack 55.8 ps, total 0.0 ps
    TIMING final capture worst hold slack 11.6 ps, total 0.0 ps
    TIMING final shift worst setup slack 993.2 ps, total 0.0 ps
    TIMING final shift worst hold slack 11.6 ps, total 0.0 ps

On h8 the worst setup path is a released one (+55.8 ps, as in h6). The new logic's worst
paths, at SS for setup and FF for hold:

==================================================== ======= =========
endpoint                                             mode    slack
==================================================== ======= =========
u_demux.u_check.slice_width_wrong/D (setup)          func    +94.4 ps
u_demux.u_check.operand[7]/D (setup)                 func    +102.1 ps
u_demux.u_check.operand[3]/D (setup, from settings)  func    +109.6 ps
u_demux.u_check.sum_low[8]/SI (hold)                 all     +17.9 ps
u_demux.u_check.line_bytes[7]/SI (hold)              all     +18.8 ps
==================================================== ======= =========

The same reports on h7 (at fac8dbf); at 9804b88, with clock buffers on the leaves, setup was
+50.7 ps and hold +11.6 ps::

    TIMING final func worst setup slack 24.9 ps, total 0.0 ps
    TIMING final func worst hold slack 11.6 ps, total 0.0 ps
    TIMING final capture worst setup slack 24.9 ps, total 0.0 ps
    TIMING final capture worst hold slack 11.6 ps, total 0.0 ps
    TIMING final shift worst setup slack 993.2 ps, total 0.0 ps
    TIMING final shift worst hold slack 11.6 ps, total 0.0 ps

The worst paths of the new logic on h7:

==================================================== ======= =========
endpoint                                             mode    slack
==================================================== ======= =========
u_demux.u_check.slice_width_wrong/D (setup)          func    +24.9 ps
u_demux.u_check.operand[3]/D (setup, from settings)  func    +147.1 ps
u_demux.u_check.operand[7]/D (setup)                 func    +149.1 ps
u_demux.u_check.sum_low[8]/SI (hold)                 all     +18.5 ps
u_demux.u_check.line_bytes[14]/SI (hold)             all     +19.9 ps
==================================================== ======= =========

The released paths keep their slack. The worst of them is +55.8 ps, as in h6.

Equivalence
-----------

Sign-off's equiv check compares the ECO netlist with the synthesis of the changed RTL, and
passed (6 of 6 items, with scan_en = 0) in a partial run on h7 (``--only``, 22:07 UTC).

Clock branch of the new flops
-----------------------------

Four placements of the new sinks' clock failed either the clock check (``make check-clock``:
dsc_clk insertion at most 350 ps and skew at most 80 ps at each corner) or the clock slew,
which sign-off limits to 60 ps at TT. Each was judged in a scratch ECO run on this build by
the clock check and by the clock slew at SS with the flow's extraction. The fifth form is the
one the flow now builds, and the last row is the same with a BUFx12f as the branch buffer:

=================================================================== ========= ======= ==========
new sinks and clock gates                                           insertion skew    worst slew
=================================================================== ========= ======= ==========
9804b88: buffers of 8 sinks on the leaf, gates behind them          378.7 ps  98.4 ps 68 ps
gates on the net ahead of the leaf buffer, buffers on the leaf      368.6 ps  88.4 ps 69 ps
gates and buffers of 8 sinks on the net ahead, beside the leaf      347.0 ps  66.7 ps 96 ps
the same with one BUFx16f a leaf                                    350.3 ps  69.4 ps 94 ps
own branch: BUFx8 from two levels above, 8 leaf buffers, gates on   334.3 ps  53.9 ps 60.3 ps
the same with a BUFx12f branch buffer                               333.5 ps  53.0 ps 62 ps
=================================================================== ========= ======= ==========

With the branch hung ahead of the leaf buffer, the new flops saw the leaf's latency, but the
net ahead (the one that feeds clkbuf_leaf_219 and _220, driven by a BUFx4f) took their loads,
and its slew rose to about 95 ps at SS; its driver could not be upsized in place, since a
BUFx16f there overlapped a released flop. The branch of its own leaves the released nets with
one more load: the net two levels above (clknet_leaf_7, driven by a BUFx12f with seven loads)
gains the BUFx8's input. The new flops' clock then passes the same number of buffers as their
neighbours', and the clock check passes at every corner: at SS 280.4 to 334.3 ps over all
23,020 dsc_clk flops (h6: 332.5 ps, skew 53.5 ps). The worst clock slew at SS is 62.2 ps on a
released leaf of decoder 1, as in h6, and 60.3 ps on the input of one new leaf buffer; at TT
no clock pin reaches 60 ps. The BUFx12f form left the patch's slice_width_wrong path at +33.7 ps
of setup at SS against the BUFx8 form's worst of +55.8 ps (a released path), so the flow takes
the BUFx8.

Not done here
-------------

- The patch's placement is not timing-driven. The two rounds of mean places and the
  legalizer leave its cells over about 40 um, so the 9-bit sums still carry 300 ps of wire.
- The new clock buffers are placed at the mean of their sinks, with no skew target; the clock
  check and the timing reports judge the result, and no useful skew is taken.
