# dscd: DSC 1.2 decoder and reformatter

dscd is the DSC 1.2 decoder of a DP-to-HDMI converter. It takes the compressed stream from
the DP receive link layer as 128-bit words on dsc_clk (800 MHz), decodes it with two slice
decoders of three pixels per cycle each, restores raster order, converts YCoCg-R to RGB or
YCbCr (optionally 4:2:2), and drives four pixels per pix_clk cycle (594 MHz) to the HDMI
transmitter, each line exactly LINE_DELAY cycles after its line strobe. Firmware loads the
picture parameter set over APB. The block is one flat level in ASAP7 with 14 SRAM macros,
signed off in three modes: functional, scan shift and at-speed capture.

![layout](doc/layout.png)

The layout picture shows h11 (final DEF, routed, `make picture` on the build of cde408b), the
layout of release 1.4: the four line banks along the north edge, the four reorder banks at the
south-east, the FIFO macros under the decoders, the logic band between the rows, and the output
stage alone in the north-east corner. h11 is a new run from the RTL on the outline fixed at the
RTL freeze, with 1,449 spare cells in its free sites.

## Releases

| release | commit | what changed | whole sign-off run |
|---|---|---|---|
| 1.4 | cde408b | six RTL faults mended (decoder stops on one-slice streams that read ahead and on an unread chunk tail, the fullness sum's width, din_ready at a dsc reset, sync pulses across a commit, counters at presetn); the layout is a new run from the RTL (h11) with spare cells | s9: `make signoff-full SIGNOFF_FLAGS=--record` on the build of cde408b (SIGNOFF PASS, 28 passed; own steps pass but for check-handoff, which fails on four port-path differences) |
| 1.3 | 7c7854c | spare cells in the base layers: 1,428 spares in free sites of h8 as h9, no released cell moved; a dropped picture of pic_width 0 now gives blank lines with pix_de low, made as a metal-only ECO that wires 11 spares of h9 (h10), base layers frozen against h9 | s8: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 7c7854c with an empty build folder, frozen judged (SIGNOFF PASS, 29 passed; own steps, spare checks and hand-off checks pass). s7, the same run before it, ended SIGNOFF PASS but its own steps were cut off by a machine shutdown |
| 1.2 | 854734d | functional ECO: settings that hung release 1.1 now drop the picture with ERROR.DROPPED (ERROR.SLICES widened and renamed) and the next commit decodes with no reset; the settings check is patched into layout h6 as h8, no released cell moved; make signoff also runs the capture record, its bad case and the OCC bad netlists | s6: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 854734d with an empty build folder, frozen judged (SIGNOFF PASS, 29 passed; own steps and hand-off checks pass). s5, at a74c9c2, failed on the ECO's new cells (below) |
| 1.1 | ec715cf | hand-off only: the shift SDC in a form that OpenSTA times, a timing model for each mode at SS and FF (func also at TT) with the SDC a top adds around it, and `make check-handoff`, which compares the read-back with the flow's final reports; RTL, constraints, layout scripts and sign-off configuration are those of 1.0 | s4: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of ec715cf with an empty build folder (SIGNOFF PASS, 28 passed; own steps and hand-off checks pass) |
| 1.0 | cca4887 | first release | s3: `signoff run ... --record` on h6 rebuilt from 9b925dd (SIGNOFF PASS, 28 passed) |

Earlier releases stay buildable from their commits. Release 1.4's `make` takes the layout
from the RTL in one run. `git checkout 7c7854c && make` rebuilds release 1.3's h10: it unpacks
854734d into build/base/src and ec715cf below it, runs release 1.2's make there to get h8 (which
runs release 1.1's make for h6), and adds the spares (h9) and the metal-only fix (h10), so a
checkout of 1.2 or 1.3 needs the repository's history. `git checkout ec715cf && make` rebuilds
h6 and release 1.1's hand-off set, and `git checkout cca4887 && make` h6 and release 1.0's. The
metal-only ECO's scripts (flow/eco_metal.tcl, scripts/eco_metal_patch.py,
scripts/eco_metal_tcl.py, tools/synth_patch.tcl) stay in the tree, outside the build and CI,
and run at commit 7c7854c.

## Release 1.4

**Functional changes.** Six faults of release 1.3's RTL are mended, each with a test in the
project's own testbench that fails on release 1.3's RTL (ec03dce) and passes on the new RTL
(testbench notes, sections Runs and Checks seen to fail):

| fault on release 1.3 | mend | test |
|---|---|---|
| with one slice per line a slice line that needed words beyond the next chunk stopped the decoder for good (the reader held the stream's last units until the sequencer listed the next chunk, and the list holds two lines) | the reader adds the slice row's next chunk to its stream itself, from the chunk size, up to the row's last chunk | fewslices, cases lead (12 x 4, 24-byte chunks) and ahead (48 x 24, chunks of the average line) |
| the unread tail of a decoder's last chunk in a picture stayed held, so din_ready stayed low and the next picture never started | when a slice line ends and no listed line continues from it, the reader releases its chunk up to the last unit | fewslices, case unread (two slices of 768 at 24 bpp, 2,304-byte chunks) |
| the rate model's fullness sum wrapped at 2^27, so rc_model_size near 65,535 gave a wrong QP | fullness less target, its sums and the slice contexts' copy in 29 signed bits, derived from the field ranges | formats, case rcmax (rc_model_size 65,535) |
| din_ready stayed high at the first dsc_clk edge after dsc_rst_n fell, so a word was counted as taken and lost | din_ready is gated by the synchronized dsc reset, which asserts at once | reset_dsc, a reset 0.1 cycle after a taken word with the next start word at the port |
| a commit that lowered HSYNC_WIDTH during a pulse stretched it to the next strobe; V_START and VSYNC_LINES changed after the last active line could open a second window or a long vsync | both sync pulses count down the length loaded at their start, vsync starts only at a frame start, and the region after the picture lasts to the frame start | apb, two commits after the last active line |
| presetn alone cleared the live counters after an odd number of CLEAR_COUNTERS requests | the counters' handshake is taken only out of presetn, as the commit's is | reset_apb, CNT_PIXELS read after presetn alone |

Each change is described where it now stands: the reader in the slice decoder unit (section
Rate-buffer reads), the rate model's widths in the same unit, din_ready in Ports and
registers, the sync pulses in the pixel output unit and the counters in the control unit.

**Layout.** The changes reach the decoders, the demultiplexer, the pixel output and the
counters, too widely for a patch of h10, so h11 is a new run from the RTL with the flow of h6
on the outline fixed at the RTL freeze: synthesis (131,750 cells by its own count), placement, clock tree,
routing, the repair stage, a round that mends slew on the routed test nets and hold in shift
(held), then 69 clusters of 21 spares (1,449 cells with 276 tie cells) in free sites of the held
layout with none of its cells moved, and the hold round again (final). The flow's figures on h11
are setup +90.1 ps in func and capture, hold +11.7 ps in every mode and shift setup +912.6 ps,
with no router violation. Sign-off's frozen check with its own configuration
(signoff/dscd_spares.toml, `make check-spares-frozen`) finds pins, pin order, outline and
placement of the held layout unchanged in h11. The spares leak 944 nW at TT. A quick run of
sign-off's slack and electrical checks on the first form of h11 failed one pin of the scan_en
tree (337.6 ps at SS against the 320 ps limit, where our extraction read 319.2 ps), so the slew
round keeps a 10% margin; it buffers 4 nets and leaves the timing unchanged
(runs/signoff_release14.rst).

**Netlist.** `make netlist-bench NETLIST_RUNS="fewslices formats reset_dsc apb reset_apb slices
errors"` ran the runs that hold the six new tests, and slices and errors, on h11's routed
netlist. It built the testbench in 1,785 s and every run passed with the RTL's counts
(fewslices 14 frames, formats 10, reset_dsc 38, apb 5, reset_apb 23, slices 23, errors 10,
no word wrong).

**Signed off.** Run s9 is `make signoff-full SIGNOFF_FLAGS=--record` on the build of
cde408b, which make built from an empty flow folder and brought up to the commit's flow
scripts stage by stage as they changed (each stage rebuilt when its inputs' content changed),
with the lock compared
(runs/signoff_release14.rst). Its sign-off step ended `SIGNOFF PASS dscd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` after 3 h 19 min.
Equiv, rtl, bench 18 of 18, gatesim 24 of 24, slack 66 of 66 (setup +99.2 ps in func
and capture at SS, hold +8.5 ps in shift at FF and +11.6 ps in func and capture, shift setup
+918.5 ps), clocks 27 of 27, electrical 19 of 19, drc, lvs, routing, power (109.65 mW, an
estimate), ir (1.89% and 1.91%, estimates) and mutants (29 of 30 and 17 of 20; survivors 26, 96,
103, 108, the four known ones, none in the changed logic) passed. Frozen is not applicable,
since a new run keeps nothing of an earlier layout. Beside it, make ran the project's own steps on the same build: the spares'
frozen check against the held layout, the spare check and its bad case, scan shift through
all 32 chains, the clock check, the pin stubs and their bad case, the OCC tests on the RTL and
on the routed netlist at SS and FF with the bad netlists, the capture record and its bad case
and the four-state run passed, and `check-handoff-bad` refused its three bad sets.
`check-handoff` failed on four setup differences of port paths (Known gaps below), so `make
signoff` as one command would end with that step failed. Run s9's figures are in
runs/signoff.csv and in the table of targets below. The two items in signoff/pending stand
unchanged; they do not fail the run, and `signoff run --release`, which admits no open item,
was not run.

## Testbench after release 1.4

The reset_apb run reads every settings register ahead of the first presetn, with each field
of PIX_TIMING0 to PIX_TIMING2 nonzero, and wants PPS0 to PPS23, OUT_FORMAT and PIX_TIMING0 to
PIX_TIMING2 to read 0 after that presetn and after each of the eight resets around a COMMIT
(testbench notes, sections Runs and Checks seen to fail). It fails on a copy of the RTL whose
HSYNC_WIDTH keeps its value through presetn (9 reports) and on one whose OUT_FORMAT does (4),
and passes on the RTL, which is release 1.4's. `make signoff-function` with this testbench
passed bench 18 of 18, coverage (99.63% of lines, 99.07% of branches) and mutants (29 of 30
and 17 of 20, survivors 26, 96, 103, 108). Run s9 and the figures below ran the testbench of
cde408b, which read PPS0, OUT_FORMAT and CNT_PIXELS after presetn but no PIX_TIMING register.

## Release 1.3

**Spare cells.** The base layers now hold spare cells, so that a late fix can go through the
metal masks alone. `make` builds release 1.2's h8 from 854734d by its own make and places 68
clusters of 21 spares each (1,428 cells, with 272 tie cells that hold their inputs low) in
free sites of h8, by each unit's share of the cells, with more at the output stage, the APB
registers, the demultiplexer and the decoders (specification, section Spare cells). No
released cell moves. The released last hold round then runs (8 buffers of padding). This is
layout h9: setup +55.6 ps in func and capture, hold +11.6 ps in every mode. Sign-off's frozen
check with its own configuration (signoff/dscd_spares.toml, `make check-spares-frozen`)
finds pins, pin order, outline and placement unchanged against h8, with 1,708 cells added and
none removed, resized or moved. The spares' leakage at TT is 931 nW.

**Functional fix.** A dropped picture of pic_width 0 now gives blank lines with pix_de low,
as the specification gives for dropped pictures (Ports and registers, section Dropped
pictures). Release 1.2 loaded the pixel output's word counter with 0 words and counted 4,096,
so pix_de stayed high to the end of every active line. The slices run has a new case,
u_width0, that commits pic_width 0 with a start word, checks pix_de low on every line, then a
supported picture exact with no reset. It fails on release 1.2's RTL and passes on the new RTL
(testbench notes, section Width of 0).

**Metal-only ECO.** The fix goes into h9 through its metal layers alone (runs/eco_release13.rst).
A script finds the logic that the changed RTL adds, by simulating h9's netlist and the
synthesis of the new RTL side by side: one register changes (u_pix_out.pending), and 8 gates
of the new netlist compute it from 22 signals that h9 already has. Synthesis maps them onto
the spare cell types, into 11 cells. Each goes where its connections are and takes the nearest
free spare of its type, so the zero detect of the active width sits beside the pixel settings
registers and the rest at the output stage. No cell is added, removed, resized or moved, and
only 44 nets are routed again. This is layout h10: setup +55.6 ps in func and capture, as on
h9, and hold +11.6 ps in every mode; the fix's worst paths are +603.5 ps (setup, from the pixel
settings) and +66.4 ps (hold, from the line strobe). A first form with every patch cell beside
the pixel output failed sign-off's electrical check (6 pins over the 320 ps slew limit at SS,
on the long wires that it hung on two settings bits). Sign-off's frozen
table keeps base layers, pins, pin order and outline against h9. No wire layer is held, since
the router takes the touched nets on M2 to M7. On the first form of h10, equiv, rtl, structure
and frozen passed (`signoff run --only`), as did the clock check, scan shift through all 32
chains, the OCC test on the routed netlist at SS and FF, `make netlist-bench` (slices, with
u_width0, and errors) and the spare check with its bad case; on the final form, equiv,
frozen and `make netlist-bench` passed before the whole run.

**Signed off.** Run s8 is `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
7c7854c with no build folder, the lock compared and the frozen table judged
(runs/signoff_release13.rst). Make rebuilt h6, h8, h9 and h10 in 14.4 minutes at eight
threads (h6 in 7, h8 in 4, h9 and h10 in 3.2), with the flow figures above, and the DEFs of
h9 and h10 equal those of the earlier builds byte for byte. Its sign-off step ended `SIGNOFF
PASS dscd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record` after 3 h
9 min. Frozen (base layers, pins, pin order and outline against h9, 0 changes each; no cell
added, removed, resized or moved; 46 nets rerouted), equiv, rtl, bench 18 of 18, gatesim 24
of 24, slack 66 of 66 (setup +73.1 ps, hold +11.5 ps in every mode), clocks 27 of 27,
electrical 19 of 19, drc, lvs, routing, power (109.34 mW, an estimate), ir (1.89% and 1.91%,
estimates) and mutants (29 of 30 and 17 of 20; survivors 26, 95, 101, 106, none in the changed
logic) passed. Make then ran the project's own steps on the same build, and all passed: the
spares' frozen check against h8, the spare check and its bad case, scan shift through all 32
chains, the clock check, the pin stubs, the OCC tests on the RTL and on the routed netlist at
SS and FF with the bad netlists, the capture record and its bad case, the four-state run,
`check-handoff` (HANDOFF PASS) and `check-handoff-bad`; make printed `sign-off passed` and
exited 0 after 4 h 23 min. Its figures are in runs/signoff.csv and in the table of targets below. An
earlier run of the same command, s7, ended its sign-off step with the same verdict and figures
but was cut off by a machine shutdown during the hand-off read-back, and its logs were lost.
The two items in signoff/pending (table in the section Release 1.1) stand unchanged; they do
not fail the run, and `signoff run --release`, which admits no open item, was not run.

## Release 1.2

**Functional change.** Release 1.1 stayed in a picture until a dsc reset when its settings gave
a width that is no whole number of slices, a zero picture width, picture height or slice width,
chunks under 16 bytes, or slices not a multiple of 12 or wider than 768. Each of these now
drops the picture as too many slices did: its words are taken at the link's pace, nothing is
decoded or written, ERROR.DROPPED (bit 5, named SLICES up to release 1.1) is set once, the
pixel output shows blank lines, and the next commit of supported settings decodes with no
reset. The specification records what each setting outside the supported streams did on
release 1.1 (section Settings outside the supported streams); settings that decoded still
decode, with one exception: slice widths that are not a multiple of 12 all drop, since 484
hung and 100 decoded with a wrong pixel count. A check in the demultiplexer reads the settings
in 98 dsc_clk cycles after each change, and din_ready stays low between pictures until it ends
(Ports and registers, section Dropped pictures). The slices run now ends with a part that
commits each of eight such settings, checks the drop, and ends with pictures that decode
exactly with no reset; that part fails on release 1.1's RTL on every case, and the other runs
still pass. The
demultiplexer's unit bench drops seven settings at the specified length and fails on release
1.1's unit.

**ECO.** `make` builds h6 from the release commit and patches the settings check into it
(runs/eco_release12.rst): 717 cells with 146 flops added (the check, its glue and its clock
branch), 53 released pins rewired, no released cell moved, the new flops in one segment of scan
chain 5, 1,152 nets routed again, then a slew round (71 buffers, 138 nets) and the released last
hold round (91 buffers), with no router violation. The new flops hang on a clock branch of their
own, a BUFx8 fed two levels above the nearest released leaf with eight BUFx6f leaves under it,
so their clock passes as many buffers as their neighbours'. The flow's final timing on h8: setup
+55.8 ps in func and capture (a released path, as in h6; the new logic's worst is +94.4 ps),
hold +11.6 ps in every mode, shift setup +993.2 ps. The final DEF is the same at 4, 6 and 8
threads. Sign-off's frozen check compares pins, pin order, outline and placement with h6, and
its equiv check proves the ECO netlist equal to the synthesis of the changed RTL; both pass in
run s6.

**Netlist.** `make netlist-bench` runs the slices run, with the dropped settings, and the
errors run on the routed netlist. Both pass on h8 (and on h7, also from random start values),
and the dropped settings fail on release 1.1's netlist as on its RTL (testbench notes, section
On the routed netlist).

**Hand-off.** The set is written from h8. The model SDC gives the top a hold budget of each
long input wire's Elmore delay, so no model reads a port's hold better than the netlist (it
did by up to 14.6 ps on scan_in[19] in release 1.1), and the func TT model is read back too.
Each model is written in a session that loads one corner only. In run s6, `make signoff` read
the set of h8 back and passed (`HANDOFF PASS: modes func shift capture, tolerance 5 ps, models
8 ps setup, 1 ps hold gain`; largest model hold gain +0.5 ps), and `check-handoff-bad` refused
its three bad sets (runs/handoff_views.rst, section Release 1.2).

**Signed off.** Run s6 is `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
854734d with no build folder, the lock compared and the frozen table judged
(runs/signoff_release12.rst). It rebuilt h6 with its flow figures, patched it into h8 with the
figures above, and its sign-off step ended `SIGNOFF PASS dscd: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record` after 2 h 21 min. Frozen (0 changes to pins, pin order,
outline and placement; 1,053 cells added, none removed, resized or moved; 1,603 nets rerouted),
equiv, rtl, bench 18 of 18, gatesim 24 of 24, slack 66 of 66 (setup +73.1 ps, hold +11.5 ps in
every mode), clocks 27 of 27 (clock slew at TT 32.9 ps at most), electrical 19 of 19, drc, lvs,
routing, power (109.34 mW, an estimate), ir (1.89% and 1.91%, estimates) and mutants (29 of 30
and 17 of 20; survivors 26, 95, 101, 106, none in the new unit) passed. The project's own steps
then passed: scan shift through all 32 chains (321 to 962 flops), the clock check (dsc_clk at
SS: insertion 334.3 ps, skew 53.9 ps), pin stubs and their bad case, OCC on the RTL and the
routed netlist with its bad netlists, the capture record and its bad case, the four-state run,
check-handoff and check-handoff-bad. Make exited 0 after 3 h 2 min. Its figures are in
runs/signoff.csv and in the table of targets below. The flow figures that this README gave
before the run (setup +55.8 ps, hold +11.6 ps, the clock check's 334.3 ps and 53.9 ps) are
those of the run's build. The two items in signoff/pending (table in the section Release 1.1)
stand unchanged; they do not fail the run, and `signoff run --release`, which admits no open
item, was not run.

Run s5 (at a74c9c2, layout h7) had failed `electrical` (491 pins over the 320 ps slew limit at
SS on the patch's long nets, before the slew round after routing existed) and `clocks` (83.1 ps
of clock slew at TT on the new flops, hung on eight released leaves), and the project's clock
check (369.2 ps, 88.7 ps). Commits fac8dbf and 854734d fixed them; the forms of the clock branch
tried in between are in runs/eco_release12.rst, section Clock branch of the new flops.

## Release 1.1

**Signed off.** `make signoff SIGNOFF_FLAGS=--record`, run from a clean checkout of ec715cf
with no build folder (run s4, runs/signoff_release11.rst), rebuilt layout h6 with its flow
figures, and its sign-off step ended `SIGNOFF PASS dscd: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`. The 14 recorded figures equal those of s3 digit for
digit, so runs/signoff.csv is unchanged. The project's own steps (scan shift, clock check, pin
stubs and their bad case, OCC on RTL and routed netlist, four-state) and the new hand-off
checks then passed, and `make signoff` exited 0 after 3 h 27 min. Run s4's figures equal those
the README gave for release 1.0 from s3; the table of targets below now gives release 1.2.
Commits after ec715cf up to release 1.2's changes held records and this README only.

**Hand-off.** A top can time the block in func, shift and capture at SS and FF from the
hand-off set alone, by the netlist with its SPEF and each mode's SDC, or by each mode's timing
models with the mode's model SDC. The read-back on h6 (runs/handoff_views.rst, section Release
1.1, commit 308f4f3) found that OpenSTA on the hand-off set times the same endpoints as the
flow in each mode (setup: func 52,832, shift 52,792, capture 52,762), its worst slacks within
5 ps of the flow's (shift hold +6.1 ps against +6.2 ps at FF), and each model's port paths
within 8 ps of the flat netlist's. `make check-handoff-bad` shows the check refusing release
1.0's shift constraints (49,459 endpoints untimed) and its func model used for shift. The
integration notes (sections Constraints by mode and Hand-off views) say how the top reads each
view.

Two items stand in signoff/pending, both stated by the specification. They do not fail the
run, and `signoff run --release`, which admits no open item, was not run.

| item | figure | reason |
|---|---|---|
| dsc12_conformance | no VESA-conformant stream decodes; conformance not checked | the coding departs from DSC 1.2 (Coding definition, section Differences from DSC 1.2) |
| chunk_carry_over | about 92,160 bits in flight against 24,576 in the rate buffers | carry-over with more than one slice per line conflicts with the fixed macro set |

**RTL freeze.** The RTL was frozen at commit e2c8990 with the outline that 53% starting
utilization gave for its synthesized area: core 383.4 x 191.7 um, die 385.56 x 193.86 um. The
outline stays fixed and the floorplan sets it as figures. Later RTL changes name their
reason in their commit: 04f6168 (decoders stopped under input at a link's pace), aab9893
(decode latency of 11 cycles in one case, review finding 17) and a45d058 (six slice contexts,
set from the area that synthesis reports, and pictures that need more are dropped).

Known gaps and weaknesses:

- The decoders implement the coding of the Coding definition, which follows the structure of
  DSC 1.2 but departs from it where a rule could not be stated with confidence or would not
  close in one cycle (explicit block-prediction vectors, a two-group QP lag, shift-based
  quantization, among others). Streams from a VESA-conformant encoder therefore do not
  decode, and conformance has not been checked.
- With more than one slice per line, streams whose chunks do not end with their slice line
  (rate-buffer carry-over) are not decoded. This is a conflict between the requirement and the
  fixed macro set (about 92,160 bits in flight against 24,576), stated in the specification.
- Each decoder keeps six slice contexts, so pictures of up to 12 slices a line decode (8K as
  10 slices of 768). A picture of more slices, such as 16 of 480, is taken and dropped with
  ERROR.DROPPED set. Slices must be a multiple of 12 pixels wide, so 8K as 12 slices of 640 is
  not a supported stream and is dropped.
- A dropped picture is counted to its end exactly for lines of 16 to 65,535 bytes. Shorter or
  longer lines (such as a pic_width of 0) are counted as 16 or 65,535 bytes, so the next
  picture's start word can be taken as data or words before it dropped; the block realigns at
  the following start word. Neither the model nor the bench covers that bound.
- Settings outside the supported streams that are not dropped (over 8,192 pixels, over the
  line store, a height that is no whole number of slices, 6 or 12 bits a component) decode to
  undefined pixels and leave the block ready for the next commit; only one or two values of
  each were run.
- The spare cells of h11 serve small fixes only: each of the 69 clusters holds 20 gates and
  one flop, with no full adder, wide AND-OR gate or delay cell, so a fix that needs an adder,
  a compare of two buses or more than one register bit near one place cannot be made through
  the metal layers. A used spare flop stays off the scan chains, so its faults are not tested
  (specification, section Spare cells). The patch takes the nearest free spare of each type
  to the register it drives, which is not timing-driven.
- The metal-only ECO's scripts (run at 7c7854c) find the patch by matching signals on 4,096
  biased random patterns. A wrong match would show as a failing equiv check, not as a wrong
  layout, and uniform patterns alone missed release 1.3's fix, so a fix that acts only on a
  rarer state may be missed and reported as no change.
- The scan chains are stitched by location, so their lengths differ: on h11 the 32 chains hold
  332 to 826 flops, and a shift takes as many cycles as the longest.
- The block synthesizes to 131,736 cells (release 1.4's RTL, by sign-off's size check)
  against the 50,000 first planned; the planned size is corrected to the measured count in the
  specification.
- A metal-only fix made with the scripts at 7c7854c changes routed wires on every metal layer
  (on h10 the router took the touched nets on M2 to M7 and moved neighbouring wires), so it
  needs a new set of all metal and via masks, not of a few upper ones. Routing the changed nets
  on a few layers with every other net held was not tried.
- Our extraction reads some long nets of the scan_en tree up to 6% faster than sign-off's, and
  the flow's timing reports hold scan_en constant, so slew on the test nets is repaired with a
  10% margin after routing (run record of release 1.4). Functional nets have no such margin
  and rest on sign-off's electrical check.
- The case rcmax drives the fullness sum past 2^27 but keeps every target positive, so the
  stored fullness less target above 2^27 and negative targets (large bpg offsets) were run only
  in a probe case outside the bench, which passed on the new RTL.
- The apb run's checks of a VSYNC_LINES change after the last active line were not seen to fail
  on release 1.3's RTL on their own, because the earlier HSYNC and window failures of the same
  commit come first in its report.
- When the pix domain takes new settings at the edge that samples a frame start, that frame's
  vsync pulse keeps the old VSYNC_LINES. A frame with no line after its last active line never
  lets the pix domain take a commit, so COMMIT_BUSY stays 1 until such a line comes (Ports and
  registers, section Configuration commit).
- din_ready is now gated by the synchronized dsc reset, so the port's worst path starts at the
  reset synchronizer. It meets its output budget with +254.6 ps at SS on h11 (flow's
  extraction), and a top must see that din_ready can fall without a dsc_clk edge.
- OpenSTA reads an output budget against its reference pin differently from the flow's timer
  (sign-off reads it as OpenSTA does: din_ready +541.0 ps in s4 against the flow's +509.8 ps):
  it takes the pin's late arrival for a setup required time (early for hold), so
  a top that times the block's own SDC with OpenSTA reads outputs better than the block was
  closed with, by up to the pin's spread and, on a path from an input to an output, by up to
  both pins' spreads (integration notes, section Timing the netlist with the SDC, which gives
  the figures of h11). The read-back checks the flow's figure against the single pin's bracket.
- Release 1.1's shift model reads the scan_in hold up to 14.6 ps better than the flat netlist
  at SS (scan_in[19]); its check compared only the worst input and showed 6.5 ps. Since
  commit 1233dd2 the model SDC gives the top a hold budget of each long input wire's Elmore
  delay, and the check fails a model that reads any port's hold more than 1 ps better (run
  record Hand-off views, section Release 1.2). The budget is a bound, so scan_in[19] now
  reads up to 31.5 ps worse than the netlist.
- With the hand-off shift SDC, OpenSTA lists the clock gate enable pins as unconstrained (881
  on h11, 877 on h10): they carry scan_en, which has no budget in shift, and the flow holds
  them constant and does not time them either.
- `make check-handoff` fails on h11 with four setup differences on port paths, so `make
  signoff` ends with that step failed (run record Hand-off views, section Release 1.4). The
  worst func endpoint at FF is now an output (din_ready), which the line for all endpoints
  compares without the output bracket; the worst shift output path at SS is the APB
  feed-through from paddr to prdata, which the flow reads 9.2 ps below OpenSTA's bracket; and
  the shift SS model reads that feed-through 9.8 ps worse than the netlist, over the 8 ps
  tolerance. The check and the views were not changed.
- Sign-off's power figure counts the SRAMs by their Liberty views and by the specification's
  milliwatts, so it is pessimistic (integration notes, section Power and IR drop).

## Targets and results

The table gives release 1.4 on layout h11, signed off in run s9. Figures of run s9 (sign-off
extraction) where sign-off gives them, otherwise of the flow's own extraction (SS and FF) or
the project's own steps on the same build, named in the source column. Release 1.3's figures
(layout h10, run s8) are in runs/signoff_release13.rst, release 1.2's (h8, s6) in
runs/signoff_release12.rst and release 1.1's (h6, s4) in runs/signoff_release11.rst.
runs/runs.csv has every run. Figures that rest on the SRAM macros are estimates, because the
macros have typical timing views only.

| target | specification | measured | source |
|---|---|---|---|
| dsc_clk setup, func and capture, SS | 1.25 ns, slack >= 0 | +99.2 ps (flow +90.1 ps) | s9 slack |
| pix_clk setup, func and capture, SS | 1.6835 ns, slack >= 0 | +600.1 ps | flow, capture record on the s9 build |
| hold, all modes, SS, TT and FF | slack >= 0 | +8.5 ps (shift, FF); func and capture +11.6 ps | s9 slack |
| shift setup, SS | 10 ns scan_clk, slack >= 0 | +918.5 ps | s9 slack |
| clock skew per domain, SS | <= 80 ps | dsc_clk 54.0, pix_clk 9.1, pclk 7.0 ps | flow, clock check on the s9 build; s9 clocks passes |
| insertion from PLL pin through OCC, SS | <= 350 ps | dsc_clk 318.5 ps, pix_clk 230.1 ps | flow, clock check |
| SLVT share | <= 28% of cells | 6.7% | flow, clock check |
| outline, utilization | 2:1, 53% at freeze | die 385.56 x 193.86 um fixed; 56.4% of the core in h11 | s9 placement; clock check |
| static IR drop per rail | <= 3%, 2% claimed by the block's grid | VDD 1.89%, VSS 1.91% (estimate) | s9 ir |
| power | reported | 109.65 mW, pessimistic (estimate); the spares leak 0.94 uW of it at TT | s9 power; spare stage |
| signal layers | M1 to M7 | M2 to M7, no router violation | s9 routing |
| DRC | kit deck clean | no judged marker in 156 of 780 windows | s9 drc |
| decode throughput | >= 2.376 Gpix/s | 2.845 Gpix/s | s9 bench |
| LINE_DELAY and no underflow at 8K60 | exact, none | every line exact, no underflow | s9 bench, workload run |
| decode latency | <= 10 dsc_clk cycles | 10 in all 24 cases, 120 runs | make unit-decoder on cde408b |
| OCC pulses | exactly two per capture, no stray pulse | pass on the RTL and on the routed netlist at SS and FF | own steps on the s9 build |
| at-speed capture | setup met at 800 and 594 MHz | +99.2 ps and +600.1 ps, no unconstrained endpoint | s9 slack and constrained, capture record |
| scan shift through every chain | pass | 32 of 32 chains (332 to 826 flops); the 69 spare flops stand off them | own steps on the s9 build |
| four-state: no control output unknown after reset | pass | pass | own steps on the s9 build |
| dropped settings, next picture with no reset | each setting that hung release 1.1, and pic_width 0 with blank lines | 9 settings dropped with ERROR.DROPPED, pic_width 0 with pix_de low on every line, next pictures exact | s9 bench and gatesim (slices run); make netlist-bench on h11 |
| release 1.4's six fixes | each test fails on release 1.3's RTL | all six tests pass on the RTL and on h11's netlist | s9 bench and gatesim; make netlist-bench on h11 |
| spare cells | in the base layers, none of the layout's cells moved | 1,449 spares in 69 clusters; h11 against its held layout: 1,733 cells added, none removed, resized or moved | check-spares-frozen on the s9 build |
| mutants | sign-off's bars (26 of 30, 14 of 20) | 29 of 30 and 17 of 20 caught, survivors 26, 96, 103, 108 explained in the bench notes | s9 mutants |
| cells | about 50,000 first planned, corrected to the measured count | 131,736 synthesized | s9 size |
| hand-off read-back | HANDOFF PASS | fails on four setup differences of port paths (open) | check-handoff on the s9 build |

## Documents

| document | content |
|---|---|
| doc/plan.rst | specification: data path, supported streams, memories, loops, latency, clocks, resets, OCC, scan, floorplan, power |
| doc/coding.rst | the coding that the decoders implement, to the bit, and where it departs from DSC 1.2 |
| doc/interface.rst | ports, stream and pixel protocols, registers, and the outcome wherever requests meet |
| doc/integration.rst | notes for the converter's top level: pins, clocks, OCC and tester protocol, constraints, views |
| doc/pin_order.rst | every signal pin's edge, order, layer and offset, generated from the final DEF (`make pin-order RUN=NAME`) |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/units/ | unit descriptions, included by the specification |
| runs/ | table of layout runs and records of the runs that decided something |
| tools/README.rst | the tools, their versions and which tool runs each step |

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in tools/README.rst, Verilator, OpenROAD,
KLayout and Python 3 with pytest. The ASAP7 kit and its flow scripts are read from
`$PDK_ROOT` and `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, case check, unit tests, OCC and four-state simulations, sign-off of lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence and the early sign-off check |
| `make` | the layout from the RTL (synthesis, floorplan, placement with scan stitching, clock tree, routing, repair, the slew and hold round, the spare cells and a last hold round), GDS and the hand-off set (GDS, LEF, netlist, SPEF, and for each mode its SDC, its timing models and the SDC around them) in build/flow/handoff |
| `make check-spares` | every spare stands where the spare stage put it, inputs tied and outputs open; `make check-spares-bad` shows it refusing a spare driven by another, and `make check-spares-frozen` runs sign-off's frozen check of the final layout against the layout before the spares |
| `make check-handoff` | reads the hand-off set back as a top would and compares it with the flow's final reports; `make check-handoff-bad` shows it refusing release 1.0's shift views and a shift model SDC without hold budgets |
| `make netlist-bench` | the top-level testbench around the routed netlist (runs slices and errors unless NETLIST_RUNS names others, about 20 minutes to build); not part of `make signoff`, whose sign-off run simulates the bench on the netlist itself |
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/dscd.toml` and the project's own checks, the spare and hand-off checks among them; `SIGNOFF_FLAGS=--record` writes the run's figures to runs/signoff.csv |

Open items stand in signoff/pending, each with its figure and reason.
