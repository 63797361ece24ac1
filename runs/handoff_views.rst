Hand-off views of layout h3
===========================

We built the hand-off set of layout h3 (RTL 04f6168, flow 0a1fe3e) with the views script of
5809fcc, and read each view back as the top would, with
``scripts/read_back_handoff.sh``. The layout itself was not rebuilt: the stages were copied
from the h3 build and held by make's ``-o``, because the floorplan script and its settings
took the frozen outline as figures after h3 (same outline), which would have made make run
every stage again.

Building the set
----------------

::

    make handoff THREADS=2 -o build/flow/synth/synth.v -o build/flow/floorplan.odb \
      -o build/flow/global.odb -o build/flow/stitched.odb -o build/flow/placed.odb \
      -o build/flow/clocked.odb -o build/flow/routed.odb -o build/flow/final.odb

The views took 9 minutes on two threads: three mode sessions for the SDC and three corner
sessions for LEF, Liberty, netlist and SPEF. The GDS of h3 was up to date and was copied as
it stood. ``build/flow/handoff`` then held dscd.gds, dscd.lef, dscd.v, dscd_ss.lib,
dscd_tt.lib, dscd_ff.lib, dscd_ss.spef, dscd_ff.spef, dscd_func.sdc, dscd_shift.sdc,
dscd_capture.sdc and SHA256SUMS, which the read-back checks first.

Two points about the port drivers came up.

* The timing models are now written from the func SDC without its 220 ``set_driving_cell``
  lines, to keep a port's driver out of the model. On h3 the three models came out the same
  byte for byte as the models of the first views run, which were written with the drivers.
  The layout tool tabulates every arc by input slew, the clock tree paths too (dsc_clk at
  SS: 296.8 ps at 0 ps of input slew, 301.6 ps at 20 ps), so the driver never entered.
  The top timer counts the driver once, ahead of the model (7.2 ps of clock network delay
  for the BUFx4 on dsc_clk at SS in the macro read-back below).
* With SS and FF loaded, the written SDC named the SS buffer library on every port driver.
  openroad with the FF model alone stopped on it (STA-0115, library not found). The views
  now take the library name off, and the read-back below ran on SDC files without it.

LEF and Liberty at a top
------------------------

``scripts/read_back_macro.tcl`` in openroad 26Q2 reads the technology LEF, the block LEF and
one corner's model, builds a top that takes each port of the block's netlist to a top port,
places u_dscd at (20, 20) um in a die 20 um larger on each side, and times the ports. One
corner a session, SS and FF.

========================  ==================================================================
item                      read back
========================  ==================================================================
master                    dscd, class BLOCK, 385.560 x 193.860 um
LEF pins                  413: 216 signal inputs, 4 clock inputs, 191 outputs, VDD, VSS
connected                 411 signal pins on 411 top nets, none open
arc sets, SS and FF       2,382 each: 382 clock to output, 218 setup, 179 hold,
                          1,590 combinational, 4 pulse width, 3 period, 3 + 3 clock tree
========================  ==================================================================

The combinational arcs are the APB read path (paddr, psel and pwrite to prdata, and pwdata,
paddr, psel, penable and pwrite to pslverr), which is unregistered in the block.

For the ports, the top takes the func SDC's clocks, port drivers, loads, port case analysis
and port delays, with each budget against the clock at the top port instead of the block's
reference pin. The flat netlist was timed with the same budgets in the timer
(``MODE=ports``), so the two read alike:

==========  ===========  ============  ============  ============  ============
corner      view         inputs,       inputs,       outputs,      outputs,
                         setup         hold          setup         hold
==========  ===========  ============  ============  ============  ============
SS          macro        +710.5 ps     -220.8 ps     +262.4 ps     +137.0 ps
SS          macro, OCV   +710.5 ps     -220.8 ps     +240.2 ps     +129.8 ps
SS          flat         +710.0 ps     -217.2 ps     +240.2 ps     +129.8 ps
FF          macro        +721.1 ps     -158.4 ps     +445.1 ps     +68.1 ps
FF          macro, OCV   +721.1 ps     -158.4 ps     +431.9 ps     +64.4 ps
FF          flat         +720.8 ps     -156.5 ps     +432.2 ps     +64.3 ps
==========  ===========  ============  ============  ============  ============

The hold misses at the inputs are those of budgets taken against the port clock. The block's
own budgets count from the mean clock arrival of its registers, about 300 ps after the port,
and the top meets them by balancing its tree to the block's insertion.

The model reads the output paths better than the flat block, by 22.2 ps of setup at SS on
din_ready (443.0 ps from dsc_clk to din_ready in the model against 465.1 ps in the flat
path less its port driver, a ratio of 1.05). The model's arcs carry no on-chip variation,
while the block's SDC derates every cell by 0.95 and 1.05. With that derate set on the model
(``set_timing_derate -cell_delay`` on the lib cell dscd, rows "macro, OCV"), outputs agree
within 0.3 ps. The input checks do not change with the derate and stay within 3.6 ps of the
flat block, on the pessimistic side. The integration notes now ask the top for the derate.

Netlist, SPEF and SDC in the timer
----------------------------------

``scripts/read_back_timing.tcl`` in sta 3.1.0 reads the kit's SS and FF libraries, the routed
netlist, each corner's SPEF and one mode's SDC, in a session a mode as the flow does, and
reports the worst slack of each path group at each corner. The flow's figures are those of
``build/flow/reports/final_*.setup.txt`` and ``.hold.txt`` of h3, whose worst setup paths
are all at SS and worst hold paths all at FF.

=======  =======  ===============  ===============  ===============  ===============
mode     corner   setup, timer     setup, flow      hold, timer      hold, flow
=======  =======  ===============  ===============  ===============  ===============
func     SS       +42.0 ps         +41.6 ps         +31.0 ps         not reported
func     FF       +516.7 ps        not reported     +12.1 ps         +12.2 ps
shift    SS       +759.2 ps        +759.2 ps        +36.6 ps         not reported
shift    FF       +985.5 ps        not reported     +14.7 ps         +12.2 ps
capture  SS       +42.0 ps         +41.6 ps         +31.0 ps         not reported
capture  FF       +516.7 ps        not reported     +12.1 ps         +12.2 ps
=======  =======  ===============  ===============  ===============  ===============

Func and capture agree within 0.4 ps on the same paths (the decoder's setup path
u_front.u_parse.parsed_offset to u_front.u_setup.code_max, and the rate buffer's
u_rate.offset[17] to offset[18] for hold). The SDC files read without a warning, and none
sources a file of the sign-off helper.

Shift differs at FF hold, +14.7 ps against +12.2 ps, and the cause is the timer, not the
views. In shift, case analysis holds the enable of each OCC's scan-side clock gate at 1, and
OpenSTA passes no edge through a clock gate whose enable is held at 1. The 26,486 registers
that the clock network reaches from scan_clk are found, but a hold check to
g_dec[0].u_dec.u_front.u_rate.offset[18] (the flow's worst shift hold path, +12.2 ps) and any
path through u_occ_dsc.u_scan_gate.u_cell/GCLK gave "No paths found" in a session of its own
on the same views. So sta timed only the pclk domain on scan_clk in shift (worst
u_cfg_sync.counters[189] to committed_fields[99], +14.7 ps), and its shift figures leave out
every dsc_clk and pix_clk register. The flow's timer does time them, and its +12.2 ps stands
for them. A top that times shift with OpenSTA must rest on that figure, as the integration
notes now say.

GDS in KLayout
--------------

``scripts/read_back_gds.py`` with KLayout 0.30.8 reads dscd.gds and the LEF:

* one top cell, dscd, with a bounding box of 385.560 x 193.860 um from (0, 0), the die of
  the LEF;
* 413 pin labels in the top cell: 258 on the M4 label layer (40/2), 153 on M5 (50/2) and VDD
  and VSS on M7 (70/2);
* every one of the 413 LEF pins has a label of its name, and no label names anything else.

Estimates
---------

The SRAMs have typical timing views only, which the SDC derates by 10% on either side. The
worst paths of the timer's table start and end at registers or ports, so those figures do
not rest on the SRAM views. The paths into and out of the 14 SRAMs do. In the func
constraints (the ``MODE=ports`` session) the worst path into an SRAM has +129.0 ps of setup
at SS and +19.3 ps of hold at FF, and the worst path out of one +407.4 ps of setup at SS and
+175.9 ps of hold at FF. These four figures are estimates, and so is any arc of the models
whose path runs through an SRAM.

Pin order
---------

``make pin-order RUN=h3`` wrote the document dscd pin order from h3's final DEF: 411 signal
pins, 131 on the west edge, 153 on the south and 127 on the east, and VDD and VSS as 72 M7
straps. The script refused a copy of that DEF with din_data[0] moved 20 um inside the die::

    pin_order: final_pin_inside.def: pin din_data[0] is on no edge (at 20.042, 3.660 um)

and ``make check-pin-order-bad`` sees it refuse the two DEFs of tests/cases/pin_order_bad, a
pin off the edge and a pin shape with a corner missing (``cannot read its LAYER shape``).

Not checked
-----------

* The models cover the func mode only. Shift and capture were read on the netlist, not on
  a model.
* The layout tool leaves the exceptions with ``-through`` or ``-to`` out of the models (the
  crossing bounds and the scan_out false path), so those paths read tighter in a model than
  in the block. We did not time the top against such a path.
* The GDS was not run through DRC or LVS at the top, and the LEF was not routed to.
* The TT model and SPEF were written, but the TT model was not read back.
* The first run of the read-back stopped after shift, because its script was edited while the
  timer still read it. Capture and the port and SRAM session were then run on their own with
  the same scripts, and the macro sessions again once the OCV rows were added. The shift
  probe above was a session of its own and is not kept as a script. A second whole run of
  ``scripts/read_back_handoff.sh`` as committed then gave every figure of this record again
  (23 minutes on two threads).

Re-running on a new layout
--------------------------

After the flow has built the layout, with the stages up to date::

    make handoff THREADS=2
    make pin-order RUN=NAME
    sh scripts/read_back_handoff.sh build/flow/handoff /var/cache/NAME-readback 2

The read-back prints the GDS, MACRO, PORTS, READBACK and SRAM lines quoted above and stops
on the first view that does not read. From release 1.1, ``make check-handoff`` runs it into
``build/flow/readback`` and ends with the comparison of section Release 1.1.

Layout h6
---------

The hand-off of the final candidate h6 was built by ``make handoff`` (3 min 16 s at 8 threads)
and read back by ``sh scripts/read_back_handoff.sh build/flow/handoff /var/cache/h6-readback
2`` (21 min 36 s). Every view reads.

* GDS: one top cell dscd, 385.560 x 193.860 um, 413 labels, one for each of the 413 LEF pins.
* Macro: class BLOCK, 385.560 x 193.860 um, 411 signal pins all on top nets, 2,384 arc sets a
  model.
* Netlist with SPEF and each mode's SDC in the timer, against the flow's final reports:

=========  ======  ===============  ===============  ===============  ===============
mode       corner  setup, timer     setup, flow      hold, timer      hold, flow
=========  ======  ===============  ===============  ===============  ===============
func       SS      +59.3 ps         +55.8 ps         +30.1 ps
func       FF      +516.6 ps                         +11.6 ps         +11.6 ps
capture    SS      +59.3 ps         +55.8 ps         +30.1 ps
capture    FF      +516.6 ps                         +11.6 ps         +11.6 ps
shift      SS      +993.9 ps        +993.2 ps        +36.6 ps
shift      FF      +1101.5 ps                        +14.1 ps         +6.2 ps
=========  ======  ===============  ===============  ===============  ===============

Setup reads 3.5 ps better in the timer than in the flow at SS, and shift hold at FF 7.9 ps
better. The shift hold gap was traced on the rebuild of h6 that the third whole sign-off run
judged (runs/signoff_third.rst; its flow figures equal h6's): in shift the timer times no
path from or to a port at all. Every
port budget of the shift constraints counts from the scan_clk register clock pin nearest the
mean arrival, and that pin (``g_dec[1].u_dec.u_front.u_rate.target_fixed[0][10]$_DFF_P_/CLK``)
lies behind the dsc_clk OCC's scan-side clock gate. The timer passes no edge through a clock
gate whose enable is held at 1, and case analysis holds it at 1 in shift, so the reference pin
has no arrival and each budget against it is dropped. Reports of the timer in shift at FF::

    report_checks -from [get_ports {pwdata[11]}] -path_delay min    No paths found.
    from scan_in, the APB inputs, din, to all outputs, min and max  no path

The flow's worst shift hold paths (+6.2 ps, pwdata[11] to u_apb.pps_work[75]) are port
paths, so the timer's worst (+14.1 ps) is that of a register pair. In func and capture the
timer times the ports (worst input hold +24.4 ps in capture, +30.3 ps from din). The flow's
timer and sign-off pass edges through such a gate and time the shift port paths. The
integration notes say what this means for a top timed with this timer.

* Ports, macro against flat, with the top's budgets:

==========  ===========  ============  ============  ============  ============
corner      view         inputs,       inputs,       outputs,      outputs,
                         setup         hold          setup         hold
==========  ===========  ============  ============  ============  ============
SS          macro        +716.9 ps     -193.7 ps     +233.9 ps     +145.6 ps
SS          macro, OCV   +716.9 ps     -193.7 ps     +210.3 ps     +138.0 ps
SS          flat         +721.3 ps     -193.9 ps     +210.3 ps     +138.1 ps
FF          macro        +721.3 ps     -149.6 ps     +432.1 ps     +70.6 ps
FF          macro, OCV   +721.3 ps     -149.6 ps     +418.2 ps     +66.7 ps
FF          flat         +723.6 ps     -149.7 ps     +418.3 ps     +66.8 ps
==========  ===========  ============  ============  ============  ============

* SRAM paths, estimates since the macros have typical views only: into the SRAMs +152.0 ps of
  setup at SS and +17.7 ps of hold at FF, out of them +317.5 ps of setup at SS and +151.0 ps
  of hold at SS (+165.6 ps at FF).

Release 1.1
-----------

Release 1.0's hand-off left two modes untimable at a top that uses OpenSTA (section Layout
h6 above): with its shift SDC, OpenSTA timed no register behind a scan-side OCC gate or an
inferred clock gate and no port, and the only models were of the func mode. Release 1.1
writes the shift SDC in a form that OpenSTA times (integration notes, section Constraints
by mode), one model a mode and corner, and an SDC that the top adds around a model, and adds
a check that compares the read-back with the flow's final reports.

The figures below are of commit 308f4f3 on layout h6 as ``make THREADS=8`` rebuilt it on
this machine from the layout inputs of b9d7285 (flow figures equal h6's: func setup +55.8 ps,
hold +11.6 ps, shift hold +6.2 ps). ``make handoff`` wrote the views in about 10 minutes on
eight threads (12 on four): three mode sessions, three corner sessions and seven model sessions (func at SS, TT
and FF; shift and capture at SS and FF). ``make check-handoff`` (six sta sessions side by side
on two threads each, then the comparison) took 9 minutes.

The shift SDC
~~~~~~~~~~~~~

The views script traced scan_en through its buffer tree (746 buffers and inverters, every load
at 1) to 24,807 scan flop SE pins, the two OCC mode synchronizers' inputs, 872 test
enables of inferred clock gates and, through the two OCCs' enable gates, the two scan-side
gate enables. The hand-off ``dscd_shift.sdc`` replaces the port's case analysis by 24,809
lines of ``set_case_analysis 1`` on the first two kinds and gives the 874 gate pins no value.

The forms were first compared on the h6 views in sta, each read with both SPEF files:

======================================  ===================  ========================
shift SDC                               unconstrained        worst hold at FF
======================================  ===================  ========================
release 1.0: scan_en 1 on the port      48,337               +14.1 ps (a register
                                                             pair of the pclk domain)
scan_en 1 on its loads, gate pins free  874 (the gate pins)  +6.1 ps (pwdata[11] to
                                                             u_apb.pps_work[75])
same, gate pins' timing disabled        874                  not run further
same, test enables at 0 (SS, no SPEF)   2 (the OCC enables)  not run further
======================================  ===================  ========================

``set_disable_timing`` on the gate pins leaves them unconstrained, so it adds nothing and was
dropped. Case analysis 0 on the test enables hides them but states a value that the gates do
not have in shift, so it was not taken. The free gate pins have no budget (scan_en has none in
shift) and the flow holds them constant, so neither timer times them.

Comparison with the flow
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_handoff.py`` compares, per mode, the endpoints with a path in the flow's final
report (laypnr on final.odb with its own extraction, the mode's own constraints) and in sta on
the hand-off set (netlist, SPEF, hand-off SDC), then the worst slacks at SS and FF, the worst
paths from the inputs to registers, and the worst outputs (flow's figure within OpenSTA's
reading less the reference pin's spread and as read; see the integration notes, section
Timing the netlist with the SDC). Tolerance 5 ps. Endpoint counts, equal as sets::

    HANDOFF func setup endpoints: flow 52832, OpenSTA 52832
    HANDOFF func hold endpoints: flow 52740, OpenSTA 52740
    HANDOFF func unconstrained endpoints in OpenSTA: 0, of which the flow times 0
    HANDOFF shift setup endpoints: flow 52792, OpenSTA 52792
    HANDOFF shift hold endpoints: flow 52764, OpenSTA 52764
    HANDOFF shift unconstrained endpoints in OpenSTA: 874, of which the flow times 0
    HANDOFF capture setup endpoints: flow 52762, OpenSTA 52762
    HANDOFF capture hold endpoints: flow 52670, OpenSTA 52670
    HANDOFF capture unconstrained endpoints in OpenSTA: 0, of which the flow times 0

Worst slacks, flow against sta::

    HANDOFF func ss setup worst all                          +55.8     +59.3    +3.5 ok
    HANDOFF func ss setup worst inputs                      +388.3    +393.1    +4.8 ok
    HANDOFF func ss setup worst outputs                     +509.8    +492.4..+538.4 ok
    HANDOFF func ss hold worst all                           +30.1     +30.1    +0.0 ok
    HANDOFF func ss hold worst inputs                        +87.9     +87.8    -0.1 ok
    HANDOFF func ss hold worst outputs                       +96.8     +78.4..+108.6 ok
    HANDOFF func ff setup worst all                         +513.9    +516.6    +2.7 ok
    HANDOFF func ff setup worst inputs                      +513.9    +516.6    +2.7 ok
    HANDOFF func ff setup worst outputs                     +608.8    +598.4..+625.4 ok
    HANDOFF func ff hold worst all                           +11.6     +11.6    +0.0 ok
    HANDOFF func ff hold worst inputs                        +30.3     +30.3    +0.0 ok
    HANDOFF func ff hold worst outputs                       +47.9      +36.5..+55.7 ok
    HANDOFF shift ss setup worst all                        +993.2    +993.9    +0.7 ok
    HANDOFF shift ss setup worst inputs                    +1059.3   +1059.3    +0.0 ok
    HANDOFF shift ss setup worst outputs                   +1021.0  +1020.9..+1068.2 ok
    HANDOFF shift ss hold worst all                          +30.1     +30.1    +0.0 ok
    HANDOFF shift ss hold worst inputs                       +50.3     +50.3    +0.0 ok
    HANDOFF shift ss hold worst outputs                      +54.4      +48.1..+95.4 ok
    HANDOFF shift ff setup worst all                       +1101.1   +1101.5    +0.4 ok
    HANDOFF shift ff setup worst inputs                    +1149.5   +1149.5    +0.0 ok
    HANDOFF shift ff setup worst outputs                   +1332.9  +1333.1..+1361.3 ok
    HANDOFF shift ff hold worst all                           +6.2      +6.1    -0.1 ok
    HANDOFF shift ff hold worst inputs                        +6.2      +6.1    -0.1 ok
    HANDOFF shift ff hold worst outputs                      +33.6      +30.2..+58.4 ok
    HANDOFF capture ss setup worst all                       +55.8     +59.3    +3.5 ok
    HANDOFF capture ss setup worst inputs                   +389.4    +393.1    +3.7 ok
    HANDOFF capture ss setup worst outputs                  +509.8    +492.4..+538.4 ok
    HANDOFF capture ss hold worst all                        +30.1     +30.1    +0.0 ok
    HANDOFF capture ss hold worst inputs                     +69.4     +69.3    -0.1 ok
    HANDOFF capture ss hold worst outputs                    +91.4     +78.4..+108.6 ok
    HANDOFF capture ff setup worst all                      +514.5    +516.6    +2.1 ok
    HANDOFF capture ff setup worst inputs                   +514.5    +516.6    +2.1 ok
    HANDOFF capture ff setup worst outputs                  +608.8    +598.4..+625.4 ok
    HANDOFF capture ff hold worst all                        +11.6     +11.6    +0.0 ok
    HANDOFF capture ff hold worst inputs                     +24.5     +24.4    -0.1 ok
    HANDOFF capture ff hold worst outputs                    +37.3      +36.5..+55.7 ok

The worst shift paths are the ones the flow and sign-off reported for release 1.0: hold
+6.2 ps at FF from pwdata[11] to u_apb.pps_work[75] (sta +6.1 ps) and setup from paddr[2] to
prdata[30] (flow +1021.0 ps at SS; sta +1068.2 ps as read, +1020.9 ps less the reference
pin's spread of 47.3 ps). Func and capture read as in release 1.0's record (setup +59.3 ps in
sta against +55.8 ps, hold equal).

Models at a top
~~~~~~~~~~~~~~~

``scripts/read_back_macro.tcl`` read each model at a top (openroad 26Q2, the model with the
top's budgets, then with the mode's model SDC) and ``scripts/read_back_timing.tcl`` the flat
netlist with the same top budgets. Arc sets: func 2,384, capture 2,381, shift 2,411 (211 hold
arcs against 179: scan_in). Model (derate and exceptions read) against flat, tolerance 8 ps::

    HANDOFF func ss model inputs hold                       -193.9    -193.7    +0.2 ok
    HANDOFF func ss model inputs setup                      +721.3    +716.9    -4.4 ok
    HANDOFF func ss model outputs hold                      +138.1    +138.0    -0.1 ok
    HANDOFF func ss model outputs setup                     +210.3    +210.3    +0.0 ok
    HANDOFF func ff model inputs hold                       -149.7    -149.6    +0.1 ok
    HANDOFF func ff model inputs setup                      +723.6    +721.3    -2.3 ok
    HANDOFF func ff model outputs hold                       +66.8     +66.7    -0.1 ok
    HANDOFF func ff model outputs setup                     +418.3    +418.2    -0.1 ok
    HANDOFF shift ss model inputs hold                      -248.1    -241.6    +6.5 ok
    HANDOFF shift ss model inputs setup                    +1068.2   +1067.7    -0.5 ok
    HANDOFF shift ss model outputs hold                     +138.1    +138.0    -0.1 ok
    HANDOFF shift ss model outputs setup                   +1068.2   +1067.7    -0.5 ok
    HANDOFF shift ff model inputs hold                      -183.3    -182.9    +0.4 ok
    HANDOFF shift ff model inputs setup                    +1361.3   +1360.9    -0.4 ok
    HANDOFF shift ff model outputs hold                      +66.8     +66.7    -0.1 ok
    HANDOFF shift ff model outputs setup                   +1361.3   +1360.9    -0.4 ok
    HANDOFF capture ss model inputs hold                    -241.9    -240.8    +1.1 ok
    HANDOFF capture ss model inputs setup                   +721.3    +718.0    -3.3 ok
    HANDOFF capture ss model outputs hold                   +138.1    +138.0    -0.1 ok
    HANDOFF capture ss model outputs setup                  +210.3    +210.3    +0.0 ok
    HANDOFF capture ff model inputs hold                    -183.3    -182.9    +0.4 ok
    HANDOFF capture ff model inputs setup                   +723.6    +721.8    -1.8 ok
    HANDOFF capture ff model outputs hold                    +66.8     +66.7    -0.1 ok
    HANDOFF capture ff model outputs setup                  +418.3    +418.2    -0.1 ok

The largest difference is shift input hold at SS: the model reads the scan_in hold 6.5 ps
better than the flat netlist (scan_in[8]: -241.1 ps against -248.1 ps). The 8 ps tolerance of
the model comparison was set after this run, from it; the flat comparison's 5 ps was set
before. Every other model figure is within 4.4 ps, the model the more pessimistic on input
setup. Without the model SDC the outputs read up to 23.6 ps better at SS, and the shift path from
paddr to prdata 30.0 ps better, both for want of the derate on the model's arcs; the
``macro_bare_*`` lines of the read-back log give those figures.

The check's own failures
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-handoff-bad`` turns the hand-off shift SDC back into release 1.0's form
(``scripts/shift_port_form.py``: 24,809 load lines replaced by the port value) and reads it in
sta, and reads release 1.0's func model in place of the shift model at a top. The check
refuses both::

    HANDOFF shift setup endpoints: flow 52792, OpenSTA 3333
    HANDOFF shift setup: OpenSTA leaves 49459 endpoints untimed that the flow times, such as din_ready, ... FAIL
    HANDOFF shift unconstrained endpoints in OpenSTA: 48337, of which the flow times 48337
    HANDOFF shift ff hold worst all                           +6.2     +14.1    +7.9 FAIL
    HANDOFF FAIL: 11 differences
    the check refused the port form of the shift constraints
    HANDOFF shift ss model inputs setup                    +1068.2   -4158.0 -5226.2 FAIL
    the check refused the func model in shift

During development the first comparison also failed once on the good views, on shift's worst
input at SS (+1059.3 ps in sta, +1021.0 ps in the flow): the paths from the inputs then
included paddr to prdata, which ends at an output and so takes the output reading. The inputs
item now ends at registers, and port-to-port paths count with the outputs.

Not checked in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The TT model was written but not read back.
* The model SDC's exceptions were read (OpenSTA reported no error and the reset bounds and the
  scan_out false path changed the figures as expected), but no top path through a reset pin
  was compared with the flat netlist, whose report set leaves resets aside.
* The GDS was not run through DRC or LVS at a top, and the LEF was not routed to.

Release 1.2
-----------

Release 1.1's read-back found the shift model at SS reading the scan_in hold 6.5 ps better
than the flat netlist (netlist, SPEF and the top's budgets), and the model tolerance was then
set to 8 ps. A model must not read hold better than the block, so we traced the gap, gave
the top a hold budget in the model SDC, and made the check one-sided on hold and port by
port. The func TT model is now read back as well. The figures below are of layout h6 as
rebuilt for release 1.1 (flow figures unchanged), with the views of commit 1233dd2 and the
read-back of 505c436.

Cause
~~~~~

Two effects add up, both at the ports.

* The read-back's macro top left the top's port drivers without a derate, while the flat
  reading derates them by the block's 5% OCV (the driving cell at scan_in[8]: 38.9 ps in the
  flat reading, 33.8 ps at the macro; the scan_clk driver 16.7 ps against 14.0 ps). This is
  a fault of the read-back, not of the model, and it was worth 0.2 to 0.8 ps on a short
  input wire and 2.4 ps on scan_in[8].
* The model tabulates an input's hold by the slew at the pin as if an ideal ramp drove the
  pin, so each table holds the port wire's delay up to the first cell. We timed the netlist
  with an ideal ramp on scan_in[8] and scan_clk, and the model's table values came back to
  within 0.1 ps at three table points (fall, clock and data slew 0/0, 20/40 and 40/80 ps:
  263.04, 256.76, 250.21 ps in the model). At a top, the driver sees the wire as the pin's
  lumped capacitance (21.8 fF on scan_in[8]) and the table then adds the wire once more, so
  the data reaches the hold buffer later and with a slower edge than on the netlist with its
  SPEF. Underated, scan_in[8] reaches its HB4xp67 at 40.9 ps with an 84.7 ps slew in the
  flat reading, and at 43.3 ps (33.8 ps driver, 9.5 ps wire) with a 96.3 ps slew in the
  composition, and the buffer takes 91.8 ps against 94.9 ps.

The scan_in pins sit on the south edge and their wires run to the hold buffer beside the
first flop of each chain, so their wires are the long ones of the block: up to 39.3 ps of
Elmore delay and 32.5 fF (scan_in[19] and scan_in[2]). Release 1.1's check compared only the
worst input of each group, which hid the largest gains: a port-by-port probe on release
1.1's views, with release 1.1's read-back, found scan_in[19] 17.4 ps better than the flat
netlist at SS, not 6.5 ps. The same composition makes the model's setup more pessimistic,
never less (scan_in[19] setup 13.5 ps worse at SS).

Fix
~~~

* The read-back's macro top applies the block's early and late derate before it reads the
  model SDC, so the top's drivers are timed as in the flat reading. The bare reading of the
  model (``macro_bare_*``) stays without derate.
* ``scripts/port_wires.py`` computes each input port wire's Elmore delay to its farthest
  load from the SS SPEF, and ``flow/views.tcl`` writes a hold budget into each mode's model
  SDC for every data input whose hold the mode checks and whose wire is 1 ps or longer:
  ``set_min_delay`` of the wire's delay, rounded up to 0.1 ps, to the block's pin. Shift has
  33 budgets (29 scan_in from 1.4 to 39.3 ps, pix_line_start and pix_frame_start 2.5 ps,
  pwdata[5] 1.3 ps, pwdata[8] 1.2 ps), func and capture the four non-scan ones. The views
  write the Liberty models as before.
* ``scripts/check_handoff.py`` compares each model's hold one-sided: a model fails when it
  reads the worst hold of the inputs or outputs, or the hold of any single port, more than
  1 ps better than the flat netlist. A model may read hold worse by any amount. Setup is
  compared as before, the worst of each group within 8 ps either way. The 1 ps was fixed
  before the judging run: the models' tables are interpolated between slew points, which
  moved scan_in[8]'s check by 0.24 ps on h6 (252.88 ps interpolated against 253.12 ps timed
  at the same slews), and the figures are read to 0.1 ps.
* The func TT model is read back like the others. The flat TT reading takes the SS SPEF,
  which holds the same extraction.

Read-back
~~~~~~~~~

``make handoff THREADS=4`` wrote the views in 5 minutes. ``make check-handoff THREADS=4
READBACK_THREADS=1 READBACK_JOBS=3`` took 22 minutes and ended ``HANDOFF PASS: modes func
shift capture, tolerance 5 ps, models 8 ps setup, 1 ps hold gain``. The flat comparison with
the flow read as in release 1.1, line for line. Models against the flat netlist::

    HANDOFF func ss model inputs hold                       -193.9    -194.1    -0.2 ok
    HANDOFF func ss model inputs setup                      +721.3    +716.6    -4.7 ok
    HANDOFF func ss model outputs hold                      +138.1    +138.0    -0.1 ok
    HANDOFF func ss model outputs setup                     +210.3    +210.0    -0.3 ok
    HANDOFF func ss model hold by port, 338 ports        largest gain +0.4 at pwdata[23], largest loss -9.3 at prdata[11] ok
    HANDOFF func tt model inputs hold                       -164.3    -164.4    -0.1 ok
    HANDOFF func tt model inputs setup                      +723.5    +720.4    -3.1 ok
    HANDOFF func tt model outputs hold                       +93.6     +93.3    -0.3 ok
    HANDOFF func tt model outputs setup                     +345.0    +344.5    -0.5 ok
    HANDOFF func tt model hold by port, 338 ports        largest gain +0.4 at pwdata[10], largest loss -6.8 at prdata[11] ok
    HANDOFF func ff model inputs hold                       -149.7    -149.8    -0.1 ok
    HANDOFF func ff model inputs setup                      +723.6    +721.1    -2.5 ok
    HANDOFF func ff model outputs hold                       +66.8     +66.6    -0.2 ok
    HANDOFF func ff model outputs setup                     +418.3    +418.0    -0.3 ok
    HANDOFF func ff model hold by port, 338 ports        largest gain +0.3 at pwdata[11], largest loss -7.1 at prdata[5] ok
    HANDOFF shift ss model inputs hold                      -248.1    -256.7    -8.6 ok
    HANDOFF shift ss model inputs setup                    +1068.2   +1067.6    -0.6 ok
    HANDOFF shift ss model outputs hold                     +138.1    +138.0    -0.1 ok
    HANDOFF shift ss model outputs setup                   +1068.2   +1067.6    -0.6 ok
    HANDOFF shift ss model hold by port, 401 ports       largest gain +0.5 at scan_out[0], largest loss -24.7 at scan_in[19] ok
    HANDOFF shift ff model inputs hold                      -183.3    -183.5    -0.2 ok
    HANDOFF shift ff model inputs setup                    +1361.3   +1360.8    -0.5 ok
    HANDOFF shift ff model outputs hold                      +66.8     +66.6    -0.2 ok
    HANDOFF shift ff model outputs setup                   +1361.3   +1360.8    -0.5 ok
    HANDOFF shift ff model hold by port, 401 ports       largest gain +0.5 at pix_data[6], largest loss -31.5 at scan_in[19] ok
    HANDOFF capture ss model inputs hold                    -241.9    -241.9    +0.0 ok
    HANDOFF capture ss model inputs setup                   +721.3    +717.7    -3.6 ok
    HANDOFF capture ss model outputs hold                   +138.1    +138.0    -0.1 ok
    HANDOFF capture ss model outputs setup                  +210.3    +210.0    -0.3 ok
    HANDOFF capture ss model hold by port, 337 ports     largest gain +0.1 at pwdata[23], largest loss -9.3 at prdata[11] ok
    HANDOFF capture ff model inputs hold                    -183.3    -183.5    -0.2 ok
    HANDOFF capture ff model inputs setup                   +723.6    +721.7    -1.9 ok
    HANDOFF capture ff model outputs hold                    +66.8     +66.6    -0.2 ok
    HANDOFF capture ff model outputs setup                  +418.3    +418.0    -0.3 ok
    HANDOFF capture ff model hold by port, 337 ports     largest gain +0.1 at pix_de, largest loss -7.1 at prdata[5] ok

The largest hold gain of any port over the flat netlist, before and after, both with the
read-back of 505c436 (before: release 1.1's views, run on the same build before the views
were written again):

==========  ==========================  ==========================
model       release 1.1 views           views of 1233dd2
==========  ==========================  ==========================
func SS     +0.8 ps (pix_line_start)    +0.4 ps (pwdata[23])
func TT     +0.9 ps (pix_line_start)    +0.4 ps (pwdata[10])
func FF     +0.8 ps (pix_line_start)    +0.3 ps (pwdata[11])
shift SS    +14.6 ps (scan_in[19])      +0.5 ps (scan_out[0])
shift FF    +8.1 ps (scan_in[2])        +0.5 ps (pix_data[6])
capture SS  +0.8 ps (pix_line_start)    +0.1 ps (pwdata[23])
capture FF  +0.8 ps (pix_line_start)    +0.1 ps (pix_de)
==========  ==========================  ==========================

The budget is a bound, not a match. The shift model now reads scan_in[19]'s hold 24.7 ps
worse than the netlist at SS and 31.5 ps worse at FF, where the wire matters less and the
budget is the same. At a 10 ns scan clock this costs the top hold buffers on the scan_in
paths and nothing else. The worst input setup is unchanged (budgets touch hold only).

Bad cases
~~~~~~~~~

The new check, run on release 1.1's hand-off of the same build (views script of 308f4f3,
20 minutes), refuses the shift model and passes the rest::

    HANDOFF shift ss model inputs hold                      -248.1    -243.5    +4.6 FAIL
    HANDOFF shift ss model hold by port, 401 ports       largest gain +14.6 at scan_in[19], largest loss -9.3 at prdata[11] FAIL
    HANDOFF shift ff model hold by port, 401 ports       largest gain +8.1 at scan_in[2], largest loss -7.1 at prdata[5] FAIL
    HANDOFF FAIL: 3 differences

``make check-handoff-bad`` keeps a third case: the hand-off shift model SDC with its
``set_min_delay`` lines taken out, read at a top in shift at SS and FF. It took 2 min 44 s
with the two cases of release 1.1, which it still refuses::

    shift ss model hold by port: the model reads 27 ports better than the netlist by more than 1 ps, such as scan_in[19] +14.6, ...
    shift ff model hold by port: the model reads 26 ports better than the netlist by more than 1 ps, such as scan_in[2] +8.1, ...
    the check refused the shift model without hold budgets

On layout h7
~~~~~~~~~~~~

Release 1.2's layout is h7, h6 with the settings check patched in (runs/eco_release12.rst).
We wrote its hand-off set with the views of 1233dd2 and read it back with
``make check-handoff READBACK_THREADS=1 READBACK_JOBS=2``. OpenSTA timed the flow's endpoints
in every mode (setup: func 53,127, shift 53,087, capture 53,057; hold: 53,035, 53,059,
52,965), and its worst slacks lay within 2.7 ps of the flow's. The check then failed on one
line::

    HANDOFF shift ss model inputs hold      -248.7    -247.0    +1.7 FAIL

The per-port list of the same model reads every port's hold no better than the netlist
(largest gain +0.5 ps, at scan_out[0]). The group line is wrong. A port with a hold budget is
timed as a path delay and leaves the clock's path group, so the group report showed
scan_in[12] (-247.0 ps) while scan_in[8] read -257.3 ps. On h6 the same ports happened to
leave no such gap. The check now takes a group's worst hold over the ports' own figures
(a74c9c2). On the same read-back it ends::

    HANDOFF shift ss model inputs hold      -248.7    -257.3    -8.6 ok
    HANDOFF PASS: modes func shift capture, tolerance 5 ps, models 8 ps setup, 1 ps hold gain

and ``make check-handoff-bad`` still refuses release 1.0's shift SDC, the func model used in
shift and the shift model SDC without budgets.

On h8 (854734d, the release layout), ``make signoff`` of run s6 wrote the set and read it back
with the same check. OpenSTA timed the flow's endpoints in every mode (setup: func 53,127,
shift 53,087, capture 53,057; hold: 53,035, 53,059, 52,965), its worst slacks lay within
4.8 ps of the flow's (the largest gap: func input setup at SS, +393.4 ps against +388.6 ps;
all endpoints in func and capture at SS +59.3 ps against +55.8 ps; shift hold at FF +11.6 ps,
equal), outputs within their brackets, and every model line passed. The largest hold gain of a model over the
netlist was +0.5 ps (shift SS at scan_out[0], shift FF at pix_data[21]), and the budgets left
scan_in[19] reading 24.7 ps (SS) and 31.5 ps (FF) worse than the netlist. The check ended::

    HANDOFF PASS: modes func shift capture, tolerance 5 ps, models 8 ps setup, 1 ps hold gain

``check-handoff-bad`` refused release 1.0's shift SDC (49,754 endpoints untimed), the func
model used in shift, and the shift model SDC without budgets (scan_in[19] +14.6 ps at SS).

Not checked in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The budget was read back with the block's BUFx4_ASAP7_75t_R driver on every port only.
  That it bounds the gain for other drivers rests on the argument above (the composition
  counts at most the wire's own delay twice), not on a run.
* No budget is given on the output side or on the clock pins (scan_clk's wire is 1.2 ps, the
  others are under 1 ps). The models read output hold up to 0.5 ps better than the netlist
  (scan_out[0] at SS, pix_data[6] at FF), within the tolerance.
* The flat TT reading uses the SS SPEF and has no flow report to compare with, so TT is
  compared model against netlist only.
* On h6 the views, ``check-handoff`` and ``check-handoff-bad`` were run on their own. On h7
  and h8 they run in ``make signoff`` (runs s5 and s6).
* The items left open in release 1.1 (exceptions through the reset pins, DRC and LVS of the
  GDS at a top, routing to the LEF) remain open.

Release 1.3
-----------

Release 1.3's layout is h10: h8 with the spare cells of h9 and the pixel output's fix wired
from 11 of them (runs/eco_release13.rst). The views script and the comparison are those of
release 1.2. Each timing model is still written in a session that loads its one corner only,
so the FF models carry FF delays; the per-port hold lines below compare each FF model with
the flat netlist and its FF extraction, and would show a model that read hold from slower
arcs as a gain.

``make signoff`` of run s8 (runs/signoff_release13.rst) wrote the set from h10 and read it
back. OpenSTA timed the flow's endpoints in every mode, as sets (setup: func 53,127, shift
53,087, capture 53,057; hold: 53,035, 53,059, 52,965, the counts of h8, since the spares
have no timed endpoint), with 877 unconstrained gate pins in shift. Its worst slacks lay
within 4.8 ps of the flow's (func input setup at SS, +393.3 ps against +388.5 ps; all
endpoints in func and capture at SS +59.0 ps against +55.6 ps; shift hold at FF +11.6 ps,
equal), outputs within their brackets, and every model line passed. The largest hold gain of
a model over the netlist was +0.5 ps (shift SS at scan_out[0], shift FF at pix_data[21]),
and the budgets left scan_in[19] reading 24.7 ps (SS) and 31.5 ps (FF) worse than the
netlist. The check ended::

    HANDOFF PASS: modes func shift capture, tolerance 5 ps, models 8 ps setup, 1 ps hold gain

``check-handoff-bad`` refused release 1.0's shift SDC (49,754 endpoints untimed), the func
model used in shift, and the shift model SDC without budgets (scan_in[19] +14.6 ps at SS,
scan_in[2] +8.2 ps at FF). A second build at 49ff84a (7c7854c with records and the README
changed), at four threads and with the same final DEF, gave the same 95 HANDOFF lines.

The GDS read back with one top cell dscd of 385.560 x 193.860 um and a label for each of the
413 LEF pins; the LEF macro placed at a top connected its 411 signal pins, and each model
held 2,384 arc sets, as on h8.

Release 1.4
-----------

Release 1.4's layout is h11, a new run from the RTL (runs/signoff_release14.rst). The views
script and the comparison are those of release 1.3. Make wrote the set from h11 on the build
of cde408b and read it back while sign-off run s9 ran. OpenSTA timed the flow's endpoints in
every mode, as sets (setup: func 53,401, shift 53,361, capture 53,331; hold: 53,309, 53,333,
53,239), with 881 unconstrained gate pins in shift. Every hold line passed, and the largest
hold gain of a model over the netlist was +0.4 ps. The check failed on four setup lines, all
on port paths::

    HANDOFF FAIL: 4 differences
      func ff setup worst all: +471.6 against +453.8
      shift ss setup worst outputs: flow +1014.7, OpenSTA +1023.9..+1077.9
      shift ss model inputs setup: +1068.1 against +1077.9
      shift ss model outputs setup: +1068.1 against +1077.9

* In func at FF the worst endpoint of h11 is an output, din_ready, whose path now starts at
  the dsc reset synchronizer. The flow's +453.8 ps lies inside OpenSTA's reading of the
  outputs (+443.1 to +471.6 ps, line "func ff setup worst outputs", which passed), but the
  line for all endpoints compares the two figures with no bracket.
* In shift at SS the worst output path runs from paddr[10] to prdata[17] through the APB read
  multiplexer, with both budgets counted from reference pins inside the block. The bracket
  allows only for the output reference pin's spread, and the flow reads 9.2 ps below it.
* The shift SS model reads the same feed-through 9.8 ps worse than the flat netlist, over the
  8 ps tolerance. The model is pessimistic there.

None of the four changes a verdict of the timing (the paths have +454 ps and +1,015 ps of
setup), but the check does not pass, so ``make signoff`` ends with check-handoff failed. We
have not changed the check or the views. ``check-handoff-bad`` still refused release 1.0's
shift SDC, the func model used in shift, and the shift model SDC without budgets
(scan_in[17] +14.7 ps at SS, +8.2 ps at FF).
