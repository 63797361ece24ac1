# dscd: DSC 1.2 decoder and reformatter

dscd is the DSC 1.2 decoder of a DP-to-HDMI converter. It takes the compressed stream from
the DP receive link layer as 128-bit words on dsc_clk (800 MHz), decodes it with two slice
decoders of three pixels per cycle each, restores raster order, converts YCoCg-R to RGB or
YCbCr (optionally 4:2:2), and drives four pixels per pix_clk cycle (594 MHz) to the HDMI
transmitter, each line exactly LINE_DELAY cycles after its line strobe. Firmware loads the
picture parameter set over APB. The block is one flat level in ASAP7 with 14 SRAM macros,
signed off in three modes: functional, scan shift and at-speed capture.

![layout](doc/layout.png)

The layout picture shows run h6 (final DEF, routed): the four line banks along the north edge,
the four reorder banks at the south-east, the FIFO macros under the decoders, the logic band
between the rows, and the output stage alone in the north-east corner.

## Release 1.0

**Signed off.** The whole sign-off run s3, `signoff run signoff/dscd.toml -D flow=build/flow
-j 3 --record`, judged layout h6 as `make` rebuilt it from a clean checkout of 9b925dd with an
empty build folder, and ended `SIGNOFF PASS dscd: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record` (runs/signoff_third.rst, figures in runs/signoff.csv). The
project's own checks of `make signoff` passed on the same build. Release 1.0 is commit
cca4887. Against 9b925dd it adds documents and records, three decoder cases
in the testbench's errors run that catch the one new mutant survivor of s3, and a Makefile
variable that passes flags to the sign-off run. Its RTL, constraints, flow and sign-off
configuration equal those of 9b925dd, so `make` builds the same layout from it. The checks
that read the testbench ran again on 2685967, whose RTL and testbench are the release's, and
lock, design, bench, coverage, gatesim and mutants passed (runs/signoff_third.rst, section
Mutants).

The rebuild gave the flow figures of h6 to 0.1 ps, so the record of h6 (runs/layout_h6.rst)
and the hand-off read back on it (runs/handoff_views.rst) stand for the release. `make
signoff` was not run as one command on the release commit. Its steps ran on 9b925dd, the
sign-off step by hand with `--record` added, which `make signoff SIGNOFF_FLAGS=--record` now
does.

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
  ERROR.SLICES set. Slices must be a multiple of 12 pixels wide, so 8K as 12 slices of 640 is
  not a supported stream.
- A picture whose width is not a multiple of its slice width keeps the demultiplexer in that
  picture until a dsc reset; the specification states it.
- The block synthesizes to 128,348 cells against the 50,000 first planned; the planned size
  is corrected to the measured count in the specification.
- In shift, OpenSTA times no path from or to a port of the block with the hand-off's shift
  constraints, because their port budgets count from a register behind the dsc_clk OCC's
  scan-side gate (integration notes, section Hand-off views). Sign-off and the flow's timer
  time these paths.
- Sign-off's power figure counts the SRAMs by their Liberty views and by the specification's
  milliwatts, so it is pessimistic (integration notes, section Power and IR drop).

## Targets and results

Figures of run s3 (sign-off extraction) where sign-off gives them, otherwise of the flow's own
extraction (SS and FF) on the same build, named in the source column. runs/runs.csv has every
run. Figures that rest on the SRAM macros are estimates, because the macros have typical
timing views only.

| target | specification | measured | source |
|---|---|---|---|
| dsc_clk setup, func and capture, SS | 1.25 ns, slack >= 0 | +73.6 ps (flow +55.8 ps) | s3 slack |
| pix_clk setup, func and capture, SS | 1.6835 ns, slack >= 0 | +565.8 ps | flow, runs/capture_h6.rst |
| hold, all modes, SS, TT and FF | slack >= 0 | func and capture +11.5 ps, shift +5.8 ps | s3 slack |
| shift setup, SS | 10 ns scan_clk, slack >= 0 | +1000.4 ps | s3 slack |
| clock skew per domain, SS | <= 80 ps | dsc_clk 53.5, pix_clk 4.7, pclk 4.5 ps | flow, clock check; s3 clocks passes |
| insertion from PLL pin through OCC, SS | <= 350 ps | dsc_clk 332.5 ps, pix_clk 218.6 ps | flow, clock check |
| SLVT share | <= 28% of cells | 4.3% | flow, clock check |
| outline, utilization | 2:1, 53% at freeze | die 385.56 x 193.86 um fixed; 54.1% after placement | s3 placement, floorplan check |
| static IR drop per rail | <= 3%, 2% claimed by the block's grid | VDD 1.89%, VSS 1.91% (estimate) | s3 ir |
| power | reported | 109.09 mW, pessimistic (estimate) | s3 power |
| signal layers | M1 to M7 | M2 to M7, no router violation | s3 routing |
| DRC | kit deck clean | no judged marker in 156 of 780 windows, nor in draws 2 and 3 | s3 drc, drc --seed 2 and 3 |
| decode throughput | >= 2.376 Gpix/s | 2.845 Gpix/s | s3 bench |
| LINE_DELAY and no underflow at 8K60 | exact, none | every line exact, no underflow | s3 bench, workload run |
| decode latency | <= 10 dsc_clk cycles | 10 in all 16 cases, 80 runs | make unit-decoder |
| OCC pulses | exactly two per capture, no stray pulse | pass on the RTL and on the routed netlist at SS and FF | make signoff on the s3 build |
| at-speed capture | setup met at 800 and 594 MHz | +73.6 ps and +565.8 ps, no unconstrained endpoint | s3 slack and constrained, runs/capture_h6.rst |
| scan shift through every chain | pass | 32 of 32 chains (321 to 816 flops) | make signoff on the s3 build |
| four-state: no control output unknown after reset | pass | pass | make signoff on the s3 build |
| mutants | sign-off's bars (26 of 30, 14 of 20) | 29 of 30 and 17 of 20 caught, survivors explained in the bench notes | s3 draw, rerun on the release testbench |
| cells | about 50,000 first planned, corrected to the measured count | 128,348 synthesized (sign-off count 128,334) | make synth, s3 size |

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
| `make` | synthesis through routing, ECO, GDS and the hand-off set (GDS, LEF, Liberty, netlist, SPEF, SDC of each mode) in build/flow/handoff |
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/dscd.toml` and the project's own checks; `SIGNOFF_FLAGS=--record` writes the run's figures to runs/signoff.csv |

Open items stand in signoff/pending, each with its figure and reason.
