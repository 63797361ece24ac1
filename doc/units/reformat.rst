Reformatter
-----------

dscd_reformat runs on dsc_clk with dsc_rst_dsc_n. It reads the complete reorder banks in
raster order, one word of four pixels a cycle, converts the pixels to the output format and
writes them into the pixel FIFO with the line and picture markers. The arithmetic is the one
of the Coding definition, section Reformatter, bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Width
     - Dir
     - Function
   * - pps, out_format, cfg_valid
     - 768, 3, 1
     - in
     - settings; pic_width, pic_height, slice_width, bits_per_component and out_format are
       copied into registers of the unit
   * - rob_re, rob_raddr
     - 4, 8
     - out
     - read enable of bank 2d+b and the shared read address
   * - rob_rdata
     - 512
     - in
     - read data of bank k at [128k+127:128k], valid in the cycle after the read
   * - rob_done
     - 2
     - in
     - pulse per decoder: a slice line is complete in its bank
   * - rob_release
     - 2
     - out
     - pulse per decoder: the reformatter has finished with one bank
   * - wr_valid, wr_ready, wr_data, wr_sol, wr_eol, wr_sof
     - 1, 1, 120, 1, 1, 1
     - out, in, out
     - write side of the pixel FIFO
   * - idle
     - 1
     - out
     - no picture in progress and nothing in the pipeline
   * - pic_done
     - 1
     - out
     - pulse when the last word of a picture is handed to the pixel FIFO

Read order
~~~~~~~~~~

Each decoder fills its two banks alternately, starting with bank 0 after reset or while
cfg_valid is 0, and it fills them with its slice lines in raster order. The reformatter
therefore keeps, for each decoder, the number of complete banks that it has not started
(incremented by rob_done) and the bank that comes next, and it never needs to know which
slice line a bank holds. It reads slice 0 of line 0 from decoder 0, slice 1 from decoder 1,
and so on, returns to decoder 0 at every line start, and starts the next picture after the
last line without a gap. With an odd slice count the last slice of a line and slice 0 of the
next line both come from decoder 0, in its two banks one after the other.

A read is issued in a cycle when the bank of the current slice is complete and the pipeline
moves. rob_re and rob_raddr are driven from the read position and the move signal. The
release of a bank is a flop pulse, sent once the last word of the bank has left the macro
output for the first pipeline register, so a stall never leaves a word only in the macro's
output latch while its decoder may write the bank again.

The markers come from the read position: sol on word 0 of slice 0, eol on the last word of
the last slice of a line, sof on the first word of line 0.

Pipeline
~~~~~~~~

The pipeline has seven stages, and all of them move together when the output word is taken
or the output is empty (advance = not wr_valid or wr_ready). This stalls the whole pipeline
on a full FIFO and needs no skid buffer. At four pixels a cycle the reformatter can deliver
3.2 Gpix/s, so a full FIFO is the normal case at the output rate. The first read of a bank
is issued in the cycle after its rob_done pulse, and a word reaches wr_data six cycles after
its read, so the first word of a slice line is offered to the FIFO eight cycles after the
decoder's rob_done.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 0
     - read issued, bank and markers registered, macro read
   * - 1
     - bank word selected and registered
   * - 2
     - YCoCg-R to R, G, B as signed sums: R = Y - (Cg >> 1) + (Co >> 1) + Co[0],
       G = Y + (Cg >> 1) + Cg[0] - 2^(bpc-1), B = Y - (Cg >> 1) - (Co >> 1) + 2^bpc
   * - 3
     - clamp to 0 .. 2^bpc - 1, shift to 10 bits, then R, G, B and the differences R - G
       and B - G
   * - 4
     - terms of each row reduced by 3:2 compressors to a sum and a carry word, bits 14 to
       23 of both kept with the carry out of bits 0 to 13
   * - 5
     - the two words and the carry added (YCbCr), or R, G, B passed on (RGB)
   * - 6
     - 4:2:2 pair average and packing into wr_data

The stage 2 sums are the definition's steps with the offsets of Co and Cg folded in. Every
coefficient row of the definition sums to 14030 (Y) or to 0 (Cb, Cr), so a row equals
14030 G + yr (R - G) + yb (B - G) for Y and br (R - G) + bb (B - G) or rr (R - G) + rb (B - G)
for the chroma rows, with bb = rr = 7175 in both standards. Every coefficient is written as
a sum of signed powers of two, and the two standards are two tables of terms of the same
length, so the standard selects single terms and never a finished product. A row has at most
16 terms plus a constant:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Row
     - BT.709
     - BT.601
   * - Y
     - 14030 G + 2983 (R - G) + 1013 (B - G)
     - 14030 G + 4195 (R - G) + 1599 (B - G)
   * - Cb
     - -1644 (R - G) + 7175 (B - G)
     - -2421 (R - G) + 7175 (B - G)
   * - Cr
     - 7175 (R - G) - 658 (B - G)
     - 7175 (R - G) - 1167 (B - G)

A term enters the compressors as its 12-bit value with the sign bit inverted, which is the
value plus 2048, so it needs no sign extension. A negative term enters as the complement of
the value with the sign bit inverted. The row constant takes back the 2048 of each term and
the 1 of each complement, and adds the rounding (8192) and the offset (64 or 512, shifted by
14). Both constants of a row are computed from the term tables when the RTL is elaborated.

With R, G and B in 0 .. 1023 the rows stay in 64 .. 940 (Y) and 64 .. 960 (Cb, Cr), so the
clamp to 0 .. 1023 of the definition never acts. We therefore compute the rows modulo 2^24,
keep bits 14 to 23 of the sum and carry words, and keep of bits 0 to 13 only their carry
into bit 14 (a + b carries exactly when a > ~b). The last stage adds two 10-bit words and
that carry. Each cycle thus holds one carry chain: the 12-bit differences in stage 3, the
14-bit carry in stage 4 and the 10-bit sum in stage 5.

RGB output passes R, G and B around the rows in two registers per component. OUT_FORMAT
colour 3 and the 4:2:2 bit together with RGB give RGB, as the definition says.

Reset and settings
~~~~~~~~~~~~~~~~~~

dsc_rst_dsc_n or cfg_valid low clears the read position, the bank counts and the pipeline
valid flags, and sets both next banks to 0, as the decoders do. The data registers carry no
reset. The unit copies its settings from pps and out_format into registers in every cycle
and derives the last line, the last word address of a slice line, the bit depth flag and
the colour selection from the copies one cycle later, so no path starts at the settings of
the dsc domain. The unit leaves its cleared state only when cfg_valid has been high for two
cycles. Settings change only while the dsc domain is idle, which includes this unit's idle,
and the first bank of a new picture is complete many cycles after the change, so a picture
never sees two sets of settings.

Outcomes at one edge
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - rob_done of a decoder at the edge at which its last complete bank is read out
     - Both are counted. The count goes up and down in the same cycle.
   * - wr_ready falls at the edge at which a word reaches the output
     - The word stays on wr_data with wr_valid until it is taken.
   * - Reset ends while a decoder holds complete banks
     - Cannot happen. The decoders are cleared by the same reset.

Timing and size
~~~~~~~~~~~~~~~

The first placed timing showed the product stage 30 cells deep (-57 ps at SS), because a
product was a sum of terms, then a select between the standards, then a second addition.
The rows are now one compressor tree per row and cycle. A generic synthesis (yosys, ASAP7
LVT SS cells through abc, an estimate and not the project's synthesis) gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Version
     - Cells
     - Flops
     - Longest path (cells)
   * - products and row sums
     - 13,463
     - 1,414
     - 19
   * - compressor rows, modulo 2^24
     - 12,564
     - 1,263
     - 15

The longest path of the new version lies in the read order, not in the rows. Most of the
logic is the three rows of the four pixels, and the hold select of the stalled pipeline
registers adds one cell per flop in the kit. The plan's first split gave the reformatter
4,000 cells.

Verification
~~~~~~~~~~~~

tests/unit/stream/reformat_tb.sv reads a generated case (pps.hex, reorder.hex and the
expected output files), emulates both decoders writing their slice lines into four bank
models at a random pace with the rob_done and rob_release handshake, and compares every
word and marker that reaches the FIFO with the expected file of each output format that the
case lists. Each format is run twice, at full pace and with writes and wr_ready at random,
for two pictures in a row. A reset in the second line of a picture, with the emulated
decoders stopped by it, is followed by two whole pictures without a change of settings. The
bank model asserts that a bank is never written and read in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - Formats
     - Result
   * - fmt8
     - RGB, BT.709, BT.601, both 4:2:2, 8 bpc, RGB with the 4:2:2 bit and with colour 3
     - passed
   * - one, two
     - all five
     - passed
   * - three
     - RGB, BT.601
     - passed
   * - s12
     - RGB, BT.709
     - passed
   * - ich
     - RGB, BT.709
     - passed

Changed copies of the unit (a coefficient off by one, the 4:2:2 rounding, the bank
alternation, the decoder order with an odd slice count, the Co rounding bit, a reset that
does not clear) each failed.
