Clock gates inferred in synthesis
=================================

Layout h3 (RTL 04f6168) held every enabled register behind a hold select, and synthesis
counted 147,536 cells. We let synthesis infer an SLVT integrated clock gate (ICGx2) for
each register bank that shares an enable. It keeps the select where the enable arrives late,
so the reconstruction and QP loops stay ungated. On the same RTL it placed 976 gates over
14,907 bits and left 992 bits with a late or untimed enable. Layout h5 is h3's RTL with
the gates, built by the flow of 36b22b9.

Test enable and scan order
--------------------------

Synthesis ties each gate's test enable low. The swap to scan flops moves the 976 inferred
gates onto scan_en and leaves the OCC wrappers' own gates tied, so shift clocks every flop
and capture runs on the functional enables. The placed netlist was proved equal to the RTL
with scan_en held at 0 (1 min 41 s, registers free, the synthesis stages as hints).

The first clock stage on h5 inserted 6,220 hold buffers, against 1,582 on h3. Nearly all of
them drove SI pins: the chains were stitched by location alone, so neighbouring flops hung
on different gates and the direct QN to SI paths saw the skew between gated branches. The
stitch now runs the flops behind one gate in sequence, at the place of their mean height,
and the same stage inserted 2,887.

The SRAM clock buffers are fed two levels above the leaf buffer of the nearest register.
A gated register would have handed its enable to the SRAM, so only registers whose clock
reaches the OCC through buffers alone are taken.

Results
-------

Figures by the flow's extraction (setup SS, hold SS and FF) unless named. Power and IR drop
are sign-off's (``signoff run --only power,ir`` on h5, 42 min at -j 2; s2 for h3) from the
8K60 workload's activity and are estimates, since the SRAMs count at their stated milliwatts.

================================== ============ ============
figure                             h3           h5
================================== ============ ============
synthesized cells                  147,536      125,265
synthesized area (cells, macros)   38,632 um2   36,577 um2
layout cells (check_clock_tree)    167,191      143,813
cell area in the core              24,672 um2   22,783 um2
clock gates (inferred)             0            976
worst setup slack, func            +41.6 ps     +63.9 ps
worst hold slack, all modes        +12.2 ps     +11.7 ps
worst setup slack, shift           +759.2 ps    +996.2 ps
dsc_clk insertion, SS              309.3 ps     331.4 ps
dsc_clk skew, SS                   51.6 ps      42.4 ps
SLVT share                         4.7%         5.9%
router violations                  0            0
power (sign-off)                   124.96 mW    109.41 mW
IR drop (sign-off)                 1.91%        pass, at most 3%
================================== ============ ============

The gates take 15% of the synthesized cells and 12% of the power, and add 22 ps to the
dsc_clk insertion, which leaves 18.6 ps of the 350 ps limit at SS. The worst paths stay in
the decoders' front ends (queue count, rate offset, funnel), 22 ps better than on h3.

Not run on h5: the DRC deck, the scan shift simulation and the rest of sign-off. h5 is a
step, not a candidate: it keeps 8 contexts and the old reader.
