On-chip clock controllers
-------------------------

Each PLL clock reaches its tree through one dscd_occ: u_occ_dsc on dsc_clk and u_occ_pix on
pix_clk. The controller holds two clock gates and an OR, so the tree root is the OR output
(clk_out). The PLL-side gate passes the PLL clock in functional mode and two pulses in capture.
The scan-side gate passes scan_clk in shift. A small pulse controller on the PLL clock drives
the PLL-side enable. The pclk domain has no controller. Its root is the test mux u_pclk_mux in
the top level, which selects scan_clk whenever test_mode is 1.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Instance
     - Cell or module
     - Function
   * - u_mode_sync
     - dscd_sync, 2 stages, 2 bits
     - test_mode and scan_en on the PLL clock
   * - shift_seen, capture_second, pll_enable
     - three flops
     - pulse controller, cleared by the raw port reset
   * - u_pll_gate
     - dscd_clock_gate (ICGx2_ASAP7_75t_SL)
     - PLL-side gate, enable pll_enable
   * - u_scan_gate
     - dscd_clock_gate (ICGx2_ASAP7_75t_SL)
     - scan-side gate, enable test_mode AND scan_en
   * - u_clock_or
     - OR2x2_ASAP7_75t_SL
     - tree root

Operation
~~~~~~~~~

In functional mode (test_mode = 0) pll_enable is 1 and clk_out is the PLL clock delayed by the
gate and the OR. The scan-side enable is the AND of the test_mode and scan_en ports, so it is 0
whenever test_mode is 0, without a scan_clk edge. Outside test scan_clk is stopped or tied low,
and the functional clock never depends on it.

When test_mode rises, the PLL-side gate passes its last pulse at the third or fourth PLL
edge and then stays closed. The gate latch only takes a new enable while the PLL clock is
low, so no pulse is cut.
In shift (scan_en = 1) the scan-side gate passes scan_clk to every flop of the domain.

When scan_en falls, the controller sees the fall on its synchronized copy, opens the PLL-side
gate for exactly two PLL cycles and closes it again. These are the launch and capture pulses,
at the full PLL rate. The controller then waits until scan_en has been seen high and low
again, so a long capture phase gets no further pulses. The scan-side gate is closed while
scan_en is 0, so a scan_clk edge in capture reaches only the pclk domain. This is how the pclk
domain, which runs on scan_clk in test mode, gets its capture edge.

The pclk test mux is a plain mux, so pclk_g can show a short pulse when test_mode changes
while pclk runs. Shift overwrites the pclk domain after entry, and presetn must be applied
after exit, as for the other domains.

When test_mode falls, the PLL-side gate opens again while the PLL clock is low, and the
first functional pulse, a whole one, comes at the fourth or fifth PLL edge.

The choice of an OR over a clock mux follows from the insertion budget of the dsc_clk tree,
which gives the controller 40 ps at the slow corner. The two gated clocks are low whenever
their gates are closed and are never open at the same time, so an OR merges them without a
select signal to time or to switch safely. The OR2 cell is also a little faster than the AO22
cell of dscd_clock_mux (22 against 24 ps for a rising output). From the SLVT slow-corner tables
(10 ps input slew, the gate loaded by the OR input and the OR by about 3 fF) the gate takes 15
ps and the OR 22 to 25 ps, so the pair is 37 to 40 ps. These are table estimates. The measured
insertion comes from the clock tree.

Pulse timing
~~~~~~~~~~~~

Both mode inputs pass two synchronizer stages. The enable flop adds one cycle, and the gate
passes the edge after that. Counting PLL rising edges after a change of a mode input, with
one more edge if the first stage misses the change:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - PLL edges after the change
     - Time at pix_clk (1.6835 ns)
   * - scan_en falls, first capture pulse
     - 4th (5th)
     - 8.4 ns at most
   * - scan_en falls, second capture pulse ends
     - 5.5 (6.5)
     - 10.9 ns at most
   * - test_mode rises, last functional pulse
     - 3rd (4th)
     - 6.7 ns at most
   * - test_mode falls, first functional pulse
     - 4th (5th)
     - 8.4 ns at most

The dsc_clk figures are shorter by the ratio of the periods.

Tester protocol
~~~~~~~~~~~~~~~

The tester keeps to these rules, which the pulse simulation follows:

* test_mode changes only while scan_clk is low.
* scan_en changes only while scan_clk is low.
* dsc_rst_n, pix_rst_n and presetn stay high while test_mode is 1. The controller flops take
  the raw reset, and a reset in test mode would open the PLL-side gate.
* After a test_mode rise, the first scan_clk rising edge comes at least 20 ns later.

.. list-table:: Capture sequence
   :header-rows: 1
   :widths: 14 46 40

   * - Time
     - Tester action
     - Clocks
   * - 0
     - last shift edge of scan_clk, then scan_clk low
     - all domains shift
   * - 5 ns
     - scan_en falls
     - every gate closed
   * - 5 to 25 ns
     - scan_clk held low
     - two pulses on dsc_clk_g and on pix_clk_g at the fourth and fifth PLL edges after
       the fall, finished by 16 ns
   * - 25 ns
     - one scan_clk pulse (5 ns high)
     - captures the pclk domain, both controllers closed
   * - 35 ns
     - scan_en rises with scan_clk low
     - shift resumes at the next scan_clk edge

The 20 ns from scan_en falling to the pclk capture pulse is two scan_clk periods. It covers
the 10.9 ns of the slower controller with margin for the synchronizer. The pulse simulation
also runs capture with scan_clk running through it, which is outside the protocol. The
controllers then still give exactly two pulses, and the pclk domain takes every scan_clk edge.

Reset
~~~~~

The controller flops and the synchronizer take the raw port reset of their domain
(dsc_rst_n or pix_rst_n) asynchronously, so the PLL-side gate is open from the moment the
reset is asserted, even from an unknown power-up state. The domain reset synchronizers then get
clock edges while the reset is held. The release needs no synchronizer in functional mode,
because every controller flop already holds the value it would take next.

Timing constraints
~~~~~~~~~~~~~~~~~~

The enables of the two gates are flop or port outputs, so the mode ports alone do not remove
either clock from a tree. Each mode sets case analysis 0 on the enable pin of the gate that is
inactive, that is u_scan_gate in func and capture and u_pll_gate in shift. The paths from the
synchronizer and controller flops to the u_pll_gate enable are timed at the full PLL rate in
every mode. test_mode and scan_en are constants within each mode, so the inputs of
u_mode_sync and the AND in front of the u_scan_gate enable carry no timed path. Their changes
between modes are covered by the synchronizer on the PLL side and by the tester protocol on
the scan side. The controller flops, the synchronizer stages and the gates are not scanned.

Pulse simulation
~~~~~~~~~~~~~~~~

The simulation in tests/occ/ runs both controllers and the pclk test mux in four-state
simulation with the kit cell models. It counts rising edges of dsc_clk_g, pix_clk_g and
pclk_g in every phase and checks every high and low phase of a controller output against a
whole PLL or scan_clk phase, so a cut or merged pulse fails. From 10 ns after power-up no
clock may be unknown. The run ends with a nonzero exit on any error.

The sequence starts from unknown inputs and state, applies both resets and checks that each
output follows its PLL clock edge for edge. Four rounds follow, each at another phase of the
PLL clocks: entry into test mode (idle, or with scan_en rising together), shift, capture with
scan_clk stopped and the pclk capture pulse, shift, capture with scan_clk running, shift, and
exit from test mode with scan_clk stopped, from shift or from capture, followed by another
functional check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Design
     - Result
     - First failure
   * - rtl/dscd_occ.sv
     - passes
     -
   * - scan-side gate open while scan_en is 0 (faults/capture_leak)
     - fails
     - the pclk capture pulse reaches dsc_clk_g and pix_clk_g
   * - scan-side enable as a scan_clk flop, PLL side waiting for it (faults/scan_handshake)
     - fails
     - dsc_clk_g unknown after the reset is released

The two faulty copies are for this simulation only. The simulation models the cells without
delay, so it checks the pulse sequence, not the glitch margins of the gates. Those are left to
static timing of the enable paths.
