First whole sign-off run
========================

We ran ``signoff run signoff/dscd.toml`` with ``-j 3`` on the routed and ECO'd layout of run r2
(RTL f7b848a, layout of 06:11, before the ECO rounds of r3 and r4). The synthesized netlist,
final DEF and GDS were copied to a folder of their own first, so the run read one consistent
set. This is the first time every check met the full-size design in all three modes.

Results
-------

The run took 134 minutes and ended ``SIGNOFF FAIL dscd (not signed off): 23 passed; failed:
crossings, drc, slack, clocks, electrical, record``. Frozen, antenna, rebuilt, levels and faults
had nothing to judge.

=========== ======= =====================================================================
check       verdict items, figure or first failing line
=========== ======= =====================================================================
lock        PASS    2 of 2
design      PASS    14 of 14
bench       PASS    18 of 18, bench_decode_gpix_s 2.8448
coverage    PASS    3 of 3
mutants     PASS    2 of 2 (survivors 1, 25, 94, 100, 104 listed in the bench notes)
gatesim     PASS    24 of 24 (twelve runs on both netlists)
size        PASS    synth_cells 147,520
equiv, rtl  PASS    6 of 6 and 7 of 7; rtl rests on 20,000 random cycles for 282 of 82,592
                    points in the rate model
structure   PASS    6 of 6
crossings   FAIL    11 of 15: ``507 crossings with no [[crossing]] entry:
                    u_cfg_sync.committed_fields[16] (pclk) to u_cfg_sync.u_pix_dest.settings[9]``
placement   PASS    die 74,745 um2, core 73,498 um2, cell area 24,020 um2
macros      PASS    15 of 15
grid        PASS    7 of 7
routing     PASS    5 of 5, wire length 1.31 m
power       PASS    124.7 mW (estimate: the SRAMs count at their stated milliwatts)
ir          PASS    VDD 1.89%, VSS 1.91% (estimate, limit 3%)
drc         FAIL    ``1 of 'V0 must exactly be the same width as M1 ...' at (141.13, 84.64)``
lvs         PASS    7 of 7 (no device extraction for ASAP7; metal traced to cell pins)
corners     PASS    14 of 14
parasitics  PASS    3 of 3
slack       FAIL    62 of 66: ``hold/shift/SS: -0.045934 ns, scan_in[2] to
                    u_cfg_sync.counters[176]/SI``; ``hold/capture/FF: -0.004466 ns``
clocks      FAIL    24 of 27: ``slew/func/TT: 92.89 ps (at most 60) ... 132 of 26486 pins over``
electrical  FAIL    9 of 19: ``slew/func/SS: 15 pins over; worst u_occ_pix.u_mode_sync ...
                    0.5104 ns``; ``port_buffers: 168 ports meet logic with no buffer``
sdc         PASS    32 of 32
constrained PASS    26 of 26
exceptions  PASS    3 of 3, 33 exceptions
goals       PASS    1 of 1
record      ERROR   ``runs/signoff.csv has no row for dscd: run once with --record``
=========== ======= =====================================================================

Timing, by sign-off's own extraction (worst slack in ns; SRAM paths are estimates because
the macros have typical views only):

======== ============ ============ ============ ============
mode     setup SS     hold SS      hold TT      hold FF
======== ============ ============ ============ ============
func     +0.048       +0.018       +0.012       +0.007
capture  +0.048       +0.016       +0.003       -0.004
shift    +0.996       -0.046       -0.037       -0.036
======== ============ ============ ============ ============

The worst setup path in func and capture runs inside decoder 0's reader, from the front end's
context index to the rate-buffer queue count. Setup therefore holds at 800 MHz and 594 MHz
in capture on this layout.

Failures and their causes
-------------------------

- crossings: 507 crossings from ``u_cfg_sync.committed_fields`` had no entry. The control unit
  had renamed the committed settings register after the entries were written. A chain also ended
  on the Gray pointer flop ``u_pix_cdc.rd_gray[0]``, which the synchronizer entry took as a
  foreign signal reaching ``scan_out[0]``. Both are fixed in the configuration (the register's
  new name, and the scan-out entry first), and the flow now ends no chain on a crossing's source.
  The crossing check has not been run again on a new layout.
- electrical: the inverted test_mode net into ``u_occ_pix`` had a slew of 0.51 ns at SS (limit
  0.32), because the flow's repair skipped nets under case analysis. 168 ports met logic with no
  buffer. The flow now buffers every switching port and repairs those nets with the case analysis
  lifted.
- slack: shift hold from ``scan_in`` to the first flop of a chain (-46 ps at SS, 305 endpoints at
  FF) and capture hold at FF from ``pwdata`` into ``u_apb.pps_work`` (-4.5 ps, 61 endpoints). The
  ECO rounds of r3 and r4 and the later flow repair hold in all three modes.

After the run
-------------

On the later layout h2 (RTL e2c8990, flow 410ac08), ``--only crossings,structure`` passes, and
``--only slack,electrical`` passes every item (electrical 19 of 19, slack with shift hold +29.9
ps at SS and +11.8 ps at FF). The clock-pin slew, the DRC marker and the record remain open in
signoff/pending until a whole run judges h2. The record item needs a whole run with
``--record``, which this one was not.
