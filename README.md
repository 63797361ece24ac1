# dscd: DSC 1.2 decoder and reformatter

dscd is the DSC 1.2 decoder of a DP-to-HDMI converter. It takes the compressed stream from
the DP receive link layer as 128-bit words on dsc_clk (800 MHz), decodes it with two slice
decoders of three pixels per cycle each, restores raster order, converts YCoCg-R to RGB or
YCbCr (optionally 4:2:2), and drives four pixels per pix_clk cycle (594 MHz) to the HDMI
transmitter, each line exactly LINE_DELAY cycles after its line strobe. Firmware loads the
picture parameter set over APB. The block is one flat level in ASAP7 with 14 SRAM macros,
signed off in three modes: functional, scan shift and at-speed capture.

![layout](doc/layout.png)

The layout picture shows run h2 (final DEF, routed): the four line banks along the north edge,
the four reorder banks at the south-east, the FIFO macros under the decoders, the logic band
between the rows.

**Not signed off.** The whole sign-off has run once, on the routed layout of run r2 (RTL
f7b848a): 16 checks passed, crossings, electrical and slack failed, and DRC, mutants and the
timing-constraint checks had not finished when the figures below were taken (record in
runs/signoff_first.rst). The later layout h2 (RTL e2c8990, flow 410ac08) fixes the causes of all
three failures in the flow and configuration; on it, crossings and structure pass by sign-off,
the flow's own timing meets setup and hold in all three modes, and no whole sign-off run has
judged it yet. Open items are listed in signoff/pending.

**RTL freeze.** The RTL is frozen as of commit e2c8990 (rtl/ and design.json's files), with
the outline that 53% starting utilization gives for its synthesized cell area of 20,744 um2:
core 383.4 x 191.7 um, die 385.56 x 193.86 um. Coverage reaches 90% of lines and branches
with no exclusion, and the mutant bars are met. Later RTL changes need a reason from a report,
a review or a failing test, named in their commit.

Known gaps against the requirements:

- The decoders implement the coding of the Coding definition, which follows the structure of DSC 1.2
  but departs from it where a rule could not be stated with confidence or would not close in
  one cycle (explicit block-prediction vectors, a two-group QP lag, shift-based quantization,
  among others). Streams from a VESA-conformant encoder therefore do not decode, and
  conformance has not been checked.
- With more than one slice per line, streams whose chunks do not end with their slice line
  (rate-buffer carry-over) are not decoded. This is a conflict between the requirement and the
  fixed macro set (about 92,160 bits in flight against 24,576), stated in the specification.
- The block is about three times the planned 50,000 cells (147,532 synthesized). Synthesis
  settings explain under 2% of it. Clock-gate inference would save about 14% and is the next
  area step.

## Targets and results

Figures from the flow's run h2 (RTL e2c8990, flow 410ac08, extracted, SS and FF) unless
another run is named; runs/runs.csv has every run. Figures that rest on the SRAM macros are
estimates, because the macros have typical timing views only.

| target | specification | measured | source |
|---|---|---|---|
| dsc_clk setup, func and capture, SS | 1.25 ns, slack >= 0 | +50.6 ps (sign-off on r2: +48.5 ps) | h2, signoff_first |
| pix_clk setup, func and capture, SS | 1.6835 ns, slack >= 0 | met (worst paths are dsc_clk) | h2 |
| hold, all modes, SS and FF | slack >= 0 | func and capture +11.8 ps, shift +8.1 ps | h2 |
| clock skew per domain, SS | <= 80 ps | dsc_clk 49.0, pix_clk 9.4, pclk 7.1 ps | h2, clock check |
| insertion from PLL pin through OCC, SS | <= 350 ps | dsc_clk 320.7 ps (about 342 ps with 5% OCV on the tree), pix_clk 230.0 ps | h2, clock check |
| SLVT share | <= 28% of cells | 5% | h2 |
| starting utilization, outline | 53%, 2:1 | core 383.4 x 191.7 um; 57.2% after placement | h2 |
| static IR drop per rail | <= 3% | VDD 1.89%, VSS 1.91% (estimate) | signoff_first (r2) |
| signal layers | M1 to M7 | M1 to M7, no router violation | h2 |
| decode throughput | >= 2.376 Gpix/s | 2.845 Gpix/s | bench throughput run |
| LINE_DELAY and no underflow at 8K60 | exact, none | every line exact, no underflow | bench workload run |
| decode latency | <= 10 dsc_clk cycles | 9 by the pipeline (front 5, back 4); not measured by a script | doc/units |
| OCC pulses | exactly two per capture, no stray pulse | pass | tests/occ |
| scan shift through every chain | pass | 32 of 32 chains | tests/scan on h2 |
| four-state: no control output unknown after reset | pass | pass | tests/xprop |
| cells | about 50,000 planned | 147,532 synthesized | h2 |

## Documents

| document | content |
|---|---|
| doc/plan.rst | specification: data path, supported streams, memories, loops, latency, clocks, resets, OCC, scan, floorplan, power |
| doc/coding.rst | the coding that the decoders implement, to the bit, and where it departs from DSC 1.2 |
| doc/interface.rst | ports, stream and pixel protocols, registers, and the outcome wherever requests meet |
| doc/integration.rst | notes for the converter's top level: pins, clocks, OCC and tester protocol, constraints, views |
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
| `make ci` | the test command: model tests, case check, unit tests, OCC and four-state simulations, sign-off of lock, design, bench and mutants, the flow through placement with its checks, equivalence and the early sign-off check |
| `make` | synthesis through routing, ECO, GDS and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/dscd.toml` and the project's own checks |

Open items stand in signoff/pending, each with its figure and reason.
