Integration notes
=================

These notes are for the team that places dscd in the DP-to-HDMI converter. The block is
one flat hard macro, with its compressed input on the west edge, the pixel output on the
east edge, and APB, clocks, resets and test on the south edge. At the first synthesis's
area the core is 384 x 192 um, and the outline is fixed at RTL freeze. The ports, their
budgets and the register map are specified in the document Ports and registers, and the
architecture in the dscd specification.

Pin order
---------

The die is the core plus 1.08 um on each side, 386.1 x 194.1 um at the first synthesis's
area, and the coordinates below are in um from its south-west corner. Each group of pins is
held to its span, and inside a span the pin placer orders the pins by their connections.
The final order and coordinates are those of the hand-off LEF. Pins use M4 on the west and
east edges and M5 on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Edge
     - Span
     - Pins
   * - west
     - y = 1 to 97
     - din_data, din_valid, din_sop, din_ready
   * - east
     - y = 87 to 193
     - pix_data, pix_de, pix_hsync, pix_vsync, pix_line_start, pix_frame_start, pix_clk,
       pix_rst_n
   * - south
     - x = 11 to 147
     - scan_in, scan_en, test_mode
   * - south
     - x = 148 to 238
     - paddr, psel, penable, pwrite, pwdata, prdata, pready, pslverr, irq, dsc_rst_n,
       presetn
   * - south
     - x = 193.1, 183.1 and 178.1
     - dsc_clk at the centre of the edge, above the root of its tree, then pclk and
       scan_clk, each within 1 um
   * - south
     - x = 239 to 284
     - scan_out

The supply pins are the block's M7 straps. Every port is timed with a BUFx4_ASAP7_75t_R
driver and a 10 fF load, so the top must not drive a port more weakly or load an output
more heavily than that.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Source
     - Period
     - Note
   * - dsc_clk
     - system PLL
     - 1.25 ns
     - Asynchronous to the other clocks. Must run in test mode, where the OCC makes the
       capture pulses from it.
   * - pix_clk
     - video PLL
     - 1.6835 ns
     - Asynchronous to the other clocks. Must run in test mode, as dsc_clk.
   * - pclk
     - APB
     - 10 ns
     - Asynchronous. Replaced by scan_clk inside the block while test_mode is 1.
   * - scan_clk
     - tester
     - 10 ns
     - May be stopped or tied low outside test.

Insertion from each PLL clock pin through its OCC to the flops is at most 350 ps and skew
at most 80 ps in each domain, at every corner. The top balances its interface registers
against that insertion. The interfaces are timed against the clock at our port: the
compressed input and din_ready on dsc_clk, the pixel output and the strobes on pix_clk,
APB on pclk. No port uses a divided or generated clock.

Constraints by mode
-------------------

The hand-off holds one constraint set per mode. Every clock is created on its port under
the port's name in every mode, and no generated clock is added.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Case analysis
     - Port timing and exceptions
   * - func
     - test_mode 0, scan_en 0, and 0 on the enable of each OCC's scan-side gate
     - West, east and APB budgets of the port table. scan_out takes a false path and
       scan_in a 10 ns maximum delay with hold not checked, because the scan enable holds
       the chains out of use in this mode.
   * - shift
     - test_mode 1, scan_en 1, and 0 on the enable of each OCC's PLL-side gate
     - Every port at 4 ns input and output delay on scan_clk.
   * - capture
     - test_mode 1, scan_en 0, and 0 on the enable of each OCC's scan-side gate
     - West and east budgets on dsc_clk and pix_clk at full rate, APB on scan_clk. The
       OCC pulse-gating paths stay timed at full rate. scan_in and scan_out as in func.

Case analysis 0 is set on the inactive gate's enable pin because the gate enables are
flop outputs, so the port constants alone would leave both clocks on each tree. Case
analysis 1 is never set on the active gate, which would stop its clock in the timer.

In every mode the asynchronous crossings (the pixel FIFO pointers and storage, the settings
commit, status, counters and error events, and the resets into their neighbouring
domains) are bounded by a maximum delay that ignores clock latency, with hold not checked.
The top must not add clock groups that hide these bounds. Setup uncertainty is 3% of the
period and hold uncertainty 8 ps. Setup is checked at SS (0.63 V, 100 C) and hold at SS and
FF, with 5% OCV early and late.

OCC timing notes
----------------

Each OCC has a PLL-side clock gate, a scan-side clock gate and an OR2 of the SLVT library at
the root of its tree, all inside the 350 ps insertion limit (40 ps budget at SS).

* test_mode and scan_en are synchronized into each PLL clock by two stages. Both are
  constants in every mode, so the paths from the ports to those synchronizers are not
  timed, and the top only has to keep the two ports static within a mode.
* The scan-side gate enable is test_mode AND scan_en, taken straight from the ports, so
  the scan side closes without a scan_clk edge when either falls.
* The pulse controller flops run on the PLL clock and take the raw port reset of their
  domain (dsc_rst_n or pix_rst_n) asynchronously. They are not scanned.
* In capture the paths from the controller flops to the enable of the PLL-side gate are
  timed at full rate. The controller flops sit at a leaf of the PLL clock's tree while the
  gate takes its clock at the root, so these paths start late by the whole insertion.
* The scan-side gate enable has no timed path in any mode, because its two ports are
  constants and func and capture also hold the enable at 0. Its margin is the tester
  protocol below.

On layout h3 the flow's timer reads the controllers' own paths as below in capture, with
setup at SS and hold at the lower of SS and FF, 5% OCV, dsc_clk at 1.25 ns and pix_clk at
1.6835 ns (run record At-speed capture timing and OCC netlist simulation on h3, section OCC
pulse-gating paths). Capture as a whole has +41.6 ps of setup and +12.2 ps of hold there, and
no unconstrained endpoint.

==============================================  ==============  ==============
path                                            dsc_clk OCC     pix_clk OCC
==============================================  ==============  ==============
controller to PLL-side gate enable, setup       +786.0 ps       +1230.9 ps
controller to PLL-side gate enable, hold        +207.3 ps       +197.8 ps
mode synchronizer to controller, setup          +988.3 ps       +1413.8 ps
mode synchronizer to controller, hold           +37.7 ps        +32.4 ps
controller flop to controller flop, setup       +1040.6 ps      +1464.7 ps
controller flop to controller flop, hold        +30.2 ps        +29.4 ps
==============================================  ==============  ==============

In func the same paths read within 1 ps in setup, and the hold of the synchronizer paths
falls to +27.0 ps on dsc_clk and +22.9 ps on pix_clk.

Tester protocol
~~~~~~~~~~~~~~~

Both PLL clocks run throughout test. dsc_rst_n, pix_rst_n and presetn stay high while
test_mode is 1, because the controller flops take the raw port reset and a reset would open
the PLL-side gate. test_mode and scan_en change only while scan_clk is low.

1. Entry. test_mode rises with scan_en low. The PLL side closes within a few PLL cycles, and
   the first scan_clk edge comes no earlier than the wait given for it.
2. Shift. scan_en rises, and the chains shift on scan_clk at up to 100 MHz.
3. Capture. After the last shift edge scan_en falls. Each OCC gives exactly two full-rate
   pulses, launch and capture, on its own clock, while scan_clk stays low.
4. pclk capture. After the OCC pulses, and before scan_en rises, the tester gives one
   scan_clk pulse. It clocks the pclk domain alone, because the scan-side gates are closed
   while scan_en is low.
5. scan_en rises and the next shift begins.
6. Exit. test_mode falls with scan_en low. The scan side closes at once, and the PLL side
   reopens a few PLL cycles later with a whole first pulse.

The waits of steps 1 and 3 and the PLL edge counts are given in the dscd specification,
section On-chip clock controllers (the table Capture sequence and the table of pulse
timing). After leaving test mode every flop holds scan data, so all three resets must be
applied as for power-up before functional use.

Resets
------

* dsc_rst_n, pix_rst_n and presetn are asynchronous, active low and glitch-free. Each may
  be asserted alone at any time, and the outcome of each alone is given in the dscd
  specification, section Resets.
* Each must stay asserted for at least the minimum length given there, with every clock
  it reaches running. At power-up it must last until the PLL clocks run.
* Release may come at any time. It is synchronized inside the block.
* While test_mode is 1 the synchronized resets are held inactive, and all three port
  resets must stay high (see the tester protocol).
* After presetn, alone or with the others, firmware writes the settings and commits them
  before a picture can start. After a dsc or pix reset alone, that domain takes the last
  committed settings again by itself. No port accepts a transfer while the logic behind it
  is in reset.

Power and IR drop
-----------------

The static drop limit is 3% of the supply on each rail, which the block's sign-off checks
with the SRAMs at the specification's milliwatts. In the converter the drop of the chip
grid adds to ours. The block claims 2% of the supply (14 mV at 0.7 V) for its own grid,
measured from its M7 supply pins, and leaves 1% for the chip grid and the package. The
top must keep the drop at our M7 pins within that 1% at the block's power, which is 39.2 mW
for the SRAMs plus the cell power of the 8K60 workload reported with the layout. The
block's 2% share has no check of its own yet, so only the 3% of the sign-off is verified.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the routed block with its pins, merged with the standard cells. The kit's SRAM
       macros have no layout, so they appear as empty cells of the right name and size.
   * - LEF
     - the abstract with pins, obstructions and the M7 supply straps
   * - Liberty
     - timing models at SS and at FF, made from the routed and extracted layout under the
       func constraints. The SRAM timing inside rests on typical-only views, so those
       figures are estimates.
   * - netlist
     - the routed netlist with the scan chains, as Verilog
   * - SPEF
     - parasitics of the routed block at SS and at FF
   * - SDC
     - the three constraint sets of the section Constraints by mode, and the func set as
       written out with the layout

The hand-off also carries these notes and the document Ports and registers. It is built
from the repository by make, as its top-level README describes.
