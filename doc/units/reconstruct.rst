Slice decoder back end
----------------------

dscd_rec_top takes one parsed group a cycle from the front end and turns it into three
reconstructed pixels. It owns the line banks, the reorder banks and stat_pixels. The work is
split so that only the additions of the left neighbour ``a``, the clamps and the final select
remain in the loop cycle. Everything else is computed from the group fields and the above line
while the group waits for the loop.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Stage
     - Work
     - Module
   * - 0
     - transfer (cycle 4 of the decode pipeline), dequantization, above-line filter and blend
     - dscd_rec_dequant, dscd_rec_mmap, dscd_rec_above
   * - 1
     - MMAP sums and bounds, midpoint values, block-prediction sources, ICH selects
     - dscd_rec_mmap, dscd_rec_mpp, dscd_rec_bp, dscd_rec_ich
   * - 2
     - reconstruction loop, ICH read and update
     - dscd_rec_loop, dscd_rec_ich
   * - 3
     - reconstructed group registered, reorder-bank and line-bank writes at the end of the cycle
     - dscd_rec_reorder, dscd_rec_linebank

A group transferred in cycle 4 is written into the reorder bank at the edge that ends cycle 7,
so the back end takes four of the ten cycles of the decode latency. A reorder word that needs
the first pixel of the next group is written one group later.

Interface to the front end
~~~~~~~~~~~~~~~~~~~~~~~~~~

A group moves when group_valid and group_ready are both high. group_ready is a flop output. It
stays high inside a slice line, so the front end can hand over a group every cycle once a line
has started. Before a line start it is high only when a reorder bank is free and the first two
above-line words of the line are staged.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Port
     - Width
     - Meaning
   * - group_valid, group_ready
     - 1, 1
     - transfer handshake, group_ready is a flop
   * - group_line_start, group_line_end
     - 1, 1
     - first and last group of a slice line
   * - group_first_line
     - 1
     - line 0 of the slice, no above line
   * - group_context
     - 3
     - slice context (slice div 2)
   * - group_qlevel
     - 15
     - quantization level of component c at [5c+4:5c]
   * - group_midpoint
     - 3
     - component c uses midpoint prediction
   * - group_ich, group_ich_index
     - 1, 15
     - ICH group and the index of pixel k at [5k+4:5k]
   * - group_bp, group_bp_vector
     - 1, 3
     - block prediction and its vector index vi (vector -(3 + vi))
   * - group_residual
     - 108
     - quantized residual of component c, pixel k, signed, at [36c+12k+11:36c+12k]
   * - group_slice, group_index, group_line, group_qp
     - 4, 8, 16, 6
     - used only by assertions that check the other fields
   * - next_valid, next_context, next_first_line
     - 1, 3, 1
     - the slice line after the last line start transferred, for the read-ahead

From the cycle after a line-start transfer, next_* must describe the following line or
next_valid must be low. Without a descriptor the waiting line-start group itself gives the
line, which costs a few cycles of read-ahead at that line start.

Reconstruction loop
~~~~~~~~~~~~~~~~~~~

The MMAP predictor of pixel k is a clamp of ``a + K`` between ``min(a, low)`` and
``max(a, high)``, where ``K``, ``low`` and ``high`` come from the blended above values and the
earlier residuals of the group (stage 1). We rewrite it as a choice among four clamped sums,
``a + R``, ``a + K + R``, ``low + R`` and ``high + R``, and let the compares of ``a`` against
``low``, ``high``, ``low - K`` and ``high - K`` pick one. The sums and the compares run side by
side, so the loop is one add, one clamp and a few levels of select. Block prediction adds the
residual to its source pixel, the midpoint predictor ORs the low ql bits of ``a`` into a value
settled in stage 1, and an ICH group takes its history entries. ``a`` is loaded with ``u(0)`` or
the midpoint while a line-start group is in stage 1, so the loop never selects it.

Block prediction sources lie three to ten pixels to the left. Stage 1 picks those of the groups
before the previous one from a history of three groups. Only vectors that reach into the
previous group are selected in the loop cycle, from the register that holds that group.

Indexed color history
~~~~~~~~~~~~~~~~~~~~~

The history is 32 words of flops, read and updated in the loop cycle. Stage 1 decodes the three
indices into one-hot selects, and for every entry j the one shift t in 0..3 such that new
entry j is old entry j - t. A P-mode group shifts by three and writes its reconstructed pixels
into entries 0 to 2. An ICH group puts its distinct entries at the front, newest pixel first,
and the rest move down by the number of moved entries above them. A clear (first group of a
slice, or of every slice line with more than one slice per picture line) makes the group read
black and leaves black behind it.

Line banks and the above line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write side packs groups into 8-pixel words and writes each word in the cycle after its
last pixel is reconstructed. A line whose width is 4 modulo 8 writes a half-filled last word.
The read side fetches the previous line of the same context word by word into two landing
registers, and a pixel queue of 13 entries forms the six-pixel window ``u(x0-2) .. u(x0+3)`` of
each group. Pixels left of the slice repeat ``u(0)``. At the last group ``u(x0+3)`` repeats the
last pixel.

* Writes cannot wait, so a write takes its bank and a read to the same bank retries in the
  next cycle. Two writes in a row always go to different banks, so a read waits one cycle at
  most.
* The first word of the next line enters the queue at the last group of the current line and
  the second word waits in a landing register, so a line start needs no special window.
* A read of the next line waits while an older line of the same context has not written that
  word yet. This only happens with one slice per decoder and very narrow slices.
* A read for the current line never waits for a write, because the window of a group needs
  the above word before the group can complete the word of the same position.

Reorder banks
~~~~~~~~~~~~~

Up to three pixels wait for the next group, and every group that finds some waiting completes
one 4-pixel word. Since slice_width is a multiple of 12, a line ends with nothing waiting. The
bank toggles at each line end, rob_done follows the last write by one cycle, and a line start
is taken only while fewer than two lines hold banks (a bank is held from the line start to its
rob_release).

Verification
~~~~~~~~~~~~

Two testbenches under Verilator with assertions enabled cover the back end.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Testbench
     - Checks
     - Runs
   * - tests/unit/reconstruct/run_lines.sh
     - every above-line window and every reorder word, against generated pixels, for widths
       12 to 768 and one to six contexts, with gaps and slow bank release
     - 9 settings, all pass
   * - tests/unit/reconstruct/run_top.sh
     - every reconstructed group, line-bank write and reorder word of dscd_rec_top against the
       model's per-group trace of each decoder, with gaps, slow release and without next_*
     - 60 runs over 11 cases (the three large ones traced by the case generator), all pass

Mutants of the MMAP bounds, the blend clamp, the ICH front entries, the block-prediction
source and the midpoint low bits each fail the second testbench. The whole slice decoder is
checked against the model's reorder words by the front end's testbench.

Size
~~~~

A synthesis of dscd_rec_top alone at 1250 ps with the LVT slow-corner cells gives about 25,200
cells, 4,126 of them registers. Its latest path is the loop, from ``a`` through a P-mode pixel
into the history, and it meets the period by the synthesis estimate of wires. These figures are
estimates from a netlist without layout. The larger parts are the history (about 7,000 cells,
1,247 registers), the above-line staging (about 4,700 with 969 registers), the loop (about
4,400) and the MMAP operands (about 3,600). The back end alone is therefore larger than the
19,000 cells first planned for a whole decoder.

The stage registers have no load enable, because the back end never stalls and each stage's
data is used exactly one cycle later. We also tried a loop that picks the predictor first and
adds the residual once. It saved no cells, since synthesis spent the area on the longer path,
so the loop keeps its four clamped sums.
