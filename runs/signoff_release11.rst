Sign-off of release 1.1 (run s4)
================================

We cloned the repository into a new folder, checked out the release commit ec715cf, and
ran, with no build folder::

    make signoff SIGNOFF_FLAGS=--record

The clone lay inside the work area, so sign-off compared the lock. Make rebuilt synthesis to
GDS in 9 minutes on eight threads (16:08 UTC), with the flow figures of layout h6::

    TIMING final func worst setup slack 55.8 ps, total 0.0 ps
    TIMING final func worst hold slack 11.6 ps, total 0.0 ps
    TIMING final shift worst setup slack 993.2 ps, total 0.0 ps
    TIMING final shift worst hold slack 6.2 ps, total 0.0 ps

then wrote the views and ran the steps of ``make signoff`` in turn.

Sign-off
--------

``signoff run signoff/dscd.toml -D flow=build/flow -j 3 --record`` took 2 h 57 min (checks
ran side by side; routing ended 2 h 22 min in, drc 2 h 51 min, mutants 2 h 53 min) and
ended::

    SIGNOFF PASS dscd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that passed in s3 passed with the same items (runs/signoff_third.rst, section
Verdict). The 14 figures that ``--record`` wrote to runs/signoff.csv equal s3's digit for
digit, so the file did not change: setup +73.6 ps (func and capture, SS, parsed_offset[12] to
code_max[8] in decoder 0), hold +5.8 ps (shift, FF), 128,334 cells, cell area 22,315 um2,
power 109.09 mW and wire 1.40 m. From the run's report:

========== ======= ===================================================================
check      verdict figure
========== ======= ===================================================================
ir         PASS    VDD 1.8926%, VSS 1.9094% (13.4 mV) at g_dec[1].g_rb[1] (estimates)
drc        PASS    0 judged markers in 156 of 780 windows; 75,926 in the 16 unjudged rules
mutants    PASS    29 of 30 caught (at least 85%), control 17 of 20 (at least 70%);
                   survivors 25, 95, 101 and 105, each explained in the testbench notes
slack      PASS    66 of 66; output setup in func at SS +541.0 ps (din_ready)
========== ======= ===================================================================

The output figure shows that sign-off reads an output budget's reference pin as OpenSTA
does (+538.4 ps for din_ready in the hand-off read-back), not as the flow's timer (+509.8 ps);
see the integration notes, section Timing the netlist with the SDC.

The project's own steps
-----------------------

After the sign-off run, on the same build: scan shift through all 32 chains (321 to 816
flops), the clock check (insertion at SS 332.5 ps on dsc_clk, skew 53.5 ps), the pin stubs
and their bad case, the OCC pulse test on the RTL and on the routed netlist at SS and FF,
and the four-state run all passed. The hand-off checks came last; their result is in the
next section.

Hand-off checks
---------------

``make check-handoff`` on the release build ended ``HANDOFF PASS: modes func shift capture,
tolerance 5 ps, models 8 ps``, with every comparison line equal to those of the read-back
record (runs/handoff_views.rst, section Release 1.1): the same endpoint sets as the flow in
each mode (setup 52,832 in func, 52,792 in shift, 52,762 in capture), shift hold +6.1 ps in
OpenSTA against +6.2 ps in the flow at FF. ``make check-handoff-bad`` then printed ``the
check refused the port form of the shift constraints`` (49,459 endpoints untimed) and ``the
check refused the func model in shift``. ``make signoff`` ended ``sign-off passed`` and
exited 0 at 19:26 UTC, 3 h 27 min after it started.

Against the README
------------------

The verdict and every figure that the README's targets table takes from s3 came out equal in
s4; the README now names s4 for release 1.1.
