Port buffers, test-net slew and shift hold
==========================================

Runs h1 and h2 in ``runs.csv``: clean clones through synthesis, floorplan, placement with scan,
clock tree, route, ECO, views and GDS, on the RTL as of e2c8990. They answer what the first
whole sign-off found on the 06:11 layout.

Causes
------

- The test_mode net ran unbuffered from its port to both OCCs, the pclk mux and an inverter
  (0.51 ns of slew at SS on a 0.32 ns limit). Every mode holds test_mode and scan_en by case
  analysis, and repair leaves the nets of constant ports alone, so placement never buffered it.
- 168 ports met logic with no buffer between. The flow put no buffer on any port.
- Shift hold was never repaired. The ECO named capture and then shift as modes, and only the
  first named mode takes over the scenes of the default one, so shift had none and its repair
  timed nothing. The tool warned of this only in passing.
- The pix_clk chain ended on ``u_pix_cdc.rd_gray[0]``, the source of a crossing, so that scan_out[0]
  hung on it.

Fixes
-----

- Placement puts a buffer on every input and output port (``buffer_ports``), and one by hand on
  test_mode and scan_en, which ``buffer_ports`` skips because they are under case analysis. The
  two hand-placed buffers are kept from repair. The scan inputs keep the delay cell that
  stitching puts behind them, so ``buffer_ports`` leaves them alone.
- Electrical repair runs with the case analysis of test_mode and scan_en lifted, at placement
  and again in the ECO on extracted wires. In h1 only the port nets themselves were repaired,
  and the inverted test_mode net behind its port buffer still read 0.354 ns at SS. h2 lifts the
  case analysis for the repair.
- The ECO gives shift one scene per corner and extracts again, so the new scenes see the wires.
  Before the repair it read -17.8 ps in h1, the same figure a fresh shift session reads.
- Stitching ends each chain on a flop whose output, through inverters and buffers, reaches no
  register outside the chain's own scan flops. In h1, chain 0 now ends two flops earlier, on
  ``u_pix_cdc.rd_binary[2]``.
- The clock check leaves fill and decaps out of utilization, so it reads the same after the
  route (57.7% on h1's routed layout, 94.9% before).

Results
-------

Flow timing, extracted wires, SS and FF in one session, one session per mode:

=============  ========  ==========  ==========  ==========
run            mode      setup WNS   hold WNS    hold TNS
=============  ========  ==========  ==========  ==========
r4 (06:52)     func      +41.2 ps    +11.7 ps    0
r4             capture   +41.2 ps    +11.7 ps    0
r4             shift     +982 ps     -20.4 ps    -203 ps
h1 (07:39)     func      +49.4 ps    +11.9 ps    0
h1             capture   +49.4 ps    +11.9 ps    0
h1             shift     +978.7 ps   +11.9 ps    0
h2 (08:02)     func      +50.6 ps    +11.8 ps    0
h2             capture   +50.6 ps    +11.8 ps    0
h2             shift     +980.7 ps   +8.1 ps     0
=============  ========  ==========  ==========  ==========

The ECO of h2 added 3,524 hold buffers in func, 1,496 in capture and 2,105 in shift. Every route
and ECO route ended with no violation.

Clock tree by the project's check on the final DEF with each corner's SPEF, without OCV on the
tree:

=========  ======  ===================  ===================
clock      corner  h1 insertion, skew   h2 insertion, skew
=========  ======  ===================  ===================
dsc_clk    SS      325.4 ps, 50.9 ps    320.7 ps, 49.0 ps
dsc_clk    FF      213.7 ps, 30.0 ps    208.3 ps, 32.5 ps
pix_clk    SS      230.4 ps, 7.5 ps     230.0 ps, 9.4 ps
pclk       SS      165.0 ps, 4.7 ps     170.3 ps, 7.1 ps
=========  ======  ===================  ===================

dsc_clk at SS was 347.9 ps on the 06:11 layout, whose SRAM clock pins still hung on the leaf
nets. They now hang one buffer earlier, and the latest sink is a register (``u_rec.u_above`` of
decoder 1), not a FIFO macro's read clock. With the SDC's 5% derate the figure would be about
342 ps (337 ps on h2). A tree with the non-default rule on half of its levels (``-apply_ndr half``) read
323.2 ps after the route, only 2.3 ps better, so we left it at ``root_only``.

Checks on h1 and h2: scan shift simulation of the final netlist passed on all 32 chains, the
floorplan check passed, and the bad floorplan, bad cell and bad clock-tree cases failed as they
must. The placed netlist of h2 is equivalent to the RTL (scan_en held at 0). The routed skew of
dsc_clk (49 ps, where the tree builder gave 7 ps on placement wires) was not worked on.
