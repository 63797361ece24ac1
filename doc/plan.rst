==================
dscd specification
==================

The dscd block decodes a DSC 1.2 stream from the DP receive link layer and drives four
pixels per pix_clk cycle to the HDMI transmitter of the converter. Two slice decoders take
alternate slices and each reconstructs one group of three pixels per dsc_clk cycle. A
reformatter puts the slice lines back into raster order, converts them to RGB or YCbCr
and hands them across to the pixel clock, where the output stage places every line at a
fixed distance from the timing generator's line strobe.

The block is built flat in ASAP7 as one level with 14 SRAM macros. It was planned at about
50,000 cells. Synthesis counts about 128,000, and the planned size is corrected to that
figure (see `Cell count`_).
It runs on four clocks: dsc_clk at 800 MHz, pix_clk at 594 MHz, pclk at 100 MHz for APB
and scan_clk at 100 MHz for test. The ports and registers are specified in the document
Ports and registers, the arithmetic of the decoder in the document Coding definition, and
the review of this plan in the document Design review.

Data path
---------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Function
   * - dscd_demux
     - dsc_clk
     - Takes the 128-bit input words, cuts chunks at byte granularity by chunk_size and
       writes each 64-bit half to the rate buffer of every decoder that owns one of its
       bytes. Slice s goes to decoder s mod 2.
   * - dscd_slice_dec (two)
     - dsc_clk
     - Rate-buffer reader and substream demultiplexer, funnel shifters, entropy decode of
       Y, Co and Cg, rate model and QP, dequantization, MMAP, block, midpoint and ICH
       prediction, reconstruction of one group a cycle, slice contexts, line-bank and
       reorder-bank control.
   * - dscd_reformat
     - dsc_clk
     - Reads the reorder banks in raster order four pixels a cycle, converts YCoCg-R to
       RGB, optionally to YCbCr (BT.709 or BT.601) and to 4:2:2.
   * - dscd_pix_cdc
     - both
     - Asynchronous FIFO of flops with Gray-coded pointers. A word holds four pixels and
       the start-of-line, end-of-line and start-of-frame markers.
   * - dscd_pix_out
     - pix_clk
     - Places the first active pixel of each line LINE_DELAY cycles after its strobe and
       drives data enable, horizontal and vertical sync. Detects underflow.
   * - dscd_apb
     - pclk
     - APB slave with the parameter set, output format, pixel timing, control, status,
       error flags, counters and interrupt.
   * - dscd_cfg_sync
     - all
     - Commit handshake that copies the settings into the dsc and pix domains, counter
       snapshots and error events back to pclk.
   * - dscd_occ (two)
     - PLL and scan
     - On-chip clock controllers of dsc_clk and pix_clk.

The compressed words enter at the west edge and the pixels leave at the east edge. Both
wide buses therefore run from west to east through the logic band between the two macro
rows (see `Floorplan`_).

Supported streams
-----------------

The decoder implements the coding of the document Coding definition. It follows the
structure of DSC 1.2, but where a rule of the standard could not be stated with confidence
or does not close in one dsc_clk cycle it has its own, listed in its section Differences
from DSC 1.2. Streams from a VESA-conformant encoder therefore do not decode bit-exactly,
and conformance with the VESA reference model has not been checked. Our test streams come
from the reference model's encoder. A stream is supported when its parameter set meets
all of the following:

* convert_rgb = 1 (RGB coded through YCoCg-R), with 8 or 10 bits per component.
* Native 4:2:0 and 4:2:2 coding and simple_422 are off. Block prediction may be on or off.
* slice_width is a multiple of 12 and at most 768, and pic_width = S x slice_width with S
  from 1 to 2 x SLICE_CONTEXTS = 12 slices per line and pic_width at most 8,192.
* The slices of one decoder fit its line store, so ceil(S/2) x ceil(slice_width/8) is at
  most 512 words of 8 pixels. For odd S this is tighter than the 8,192-pixel width (15
  slices of 516 do not fit).
* pic_height is a multiple of slice_height.
* chunk_size is at least 16 bytes.
* With more than one slice per line, every slice line ends inside its own chunk.

An 8K line of 7,680 pixels therefore has one supported slicing, 10 slices of 768. Twelve
slices of 640 do not qualify, because 640 is not a multiple of 3 and a slice line must hold
whole groups. The widest 12-slice picture is 12 x 672 = 8,064 pixels, and the nearest to 8K
is 12 x 636 = 7,632.

Dropped pictures
~~~~~~~~~~~~~~~~

A picture with more slices a line than the two decoders hold contexts for is dropped, as
the document Ports and registers specifies in its section Dropped pictures. The
demultiplexer compares pic_width with 2 x SLICE_CONTEXTS x slice_width on its registered
copy of the committed settings, so the compare is a register of its own and no path runs
from it into the cut loop except one AND at the rate-buffer write enables. The picture is
cut and counted as usual, none of its halves is written to a rate buffer, and ERROR.DROPPED
pulses when its first word is cut. A decoder starts a picture only when its first unit is
written, so neither decoder starts, no context is written, and the reformatter finds no
complete bank. The block stays idle, so the next commit is taken as soon as the last word
of the dropped picture has been cut.

The case arises because SLICE_CONTEXTS is 6 (see `Cell count`_). With 8 contexts a line
held 16 slices, and 8K streams of 16 slices of 480 decoded. With 6 they need more contexts
than a decoder has. Dropping at the input keeps the link running and needs no reset, where
decoding part of the line would write contexts that do not exist. The context store asserts
in simulation that no write reaches an index of 6 or 7.

Settings outside the supported streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 dropped only pictures with too many slices. We ran one or two settings that
break each rule of `Supported streams`_ through the top-level testbench on that release's
RTL: the setting committed, one picture of the length a link would send for it (random
bytes where no encoder makes the stream, 16 lines), then a supported picture committed and
sent, which had to come out exact with no reset.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Setting
     - Release 1.1
     - What was seen, and the outcome now
   * - pic_width 1,540 with slices of 480; pic_width 96 with slices of 192
     - hangs
     - The cut logic never finds the picture's end (its slice position never equals
       pic_width), the next commit never completes. Dropped.
   * - slice_width 0
     - hangs
     - As above, with ERROR.SLICES set. Dropped.
   * - pic_width 0, or pic_height 0, with a start word sent
     - hangs
     - The start word opens a picture of 65,536 lines, or one that never ends. Dropped,
       and with pic_width 0 every line is blank with pix_de low (below).
   * - chunk_size 8; chunk_size 0 with a start word sent
     - hangs
     - The cut logic steps over chunk ends and never finds the picture's end. Dropped.
   * - slice_width 484 (two slices)
     - hangs
     - din_ready stays low after 310 of 968 words; the reconstruction marks groups as line
       ends wrongly. Dropped.
   * - slice_width 100 (four slices)
     - decodes
     - The next picture is exact, but CNT_PIXELS grows by 39,168 for 6,400 pixels. A slice
       of whole groups but not whole output words, or the reverse, is not predictable, so
       every slice_width that is not a multiple of 12 is dropped.
   * - slice_width 780 (two slices)
     - hangs
     - din_ready stays low after 438 of 1,560 words. Dropped.
   * - 11 slices of 756 (wider than 8,192 pixels)
     - decodes
     - Next picture exact. Unchanged.
   * - 11 slices of 744 (over the line store, 558 words)
     - decodes
     - Next picture exact. Unchanged.
   * - pic_height 18 with slices of 4 lines; slice_height 0
     - decodes
     - Next picture exact. Unchanged.
   * - bits_per_component 6 or 12
     - decodes
     - Next picture exact. Unchanged.
   * - convert_rgb 0, simple_422 1, native 4:2:0 or 4:2:2
     - decodes
     - The commit does not carry these bits, so the stream decodes as with the supported
       values. Unchanged.
   * - slice lines that end past their chunk
     - decodes
     - The error is contained as `Chunk-end limit`_ gives. Unchanged.

No setting decoded and then damaged the picture after it. Up to release 1.2 a pic_width
of 0 also held pix_de high from LINE_DELAY to the end of every active line, because the
pixel output loaded its word counter with the active width of 0 words and counted it as
4,096. The pixel output now schedules no word on a line of 0 words, so pix_de stays low on
every line of the frame. No word can be missed and there is no last word, so neither
ERROR.UNDERFLOW nor ERROR.FRAME_DONE is set, as with a pic_height of 0. The case u_width0
of the slices run fails on the RTL of release 1.2 (854734d), with pix_de high from cycle
24 of the first active line and ERROR.UNDERFLOW set, and passes on the changed RTL
(Testbench, section Width of 0).

Dropping a picture that the cut logic cannot count means counting it some other way. A
check of its own in the demultiplexer reads the committed pic_width, pic_height,
slice_width and chunk_size after each change. In 16 cycles it divides pic_width by
slice_width, in one it rounds the quotient up to the slice count S, and in 16 more it
multiplies S by chunk_size to the bytes of a picture line, held at 65,535. When the cut
logic could not count the picture, its registered copies of the settings take pic_width
and slice_width 1, chunk_size the bytes of a line (at least 16) and pic_height at least 1.
The cut logic then counts one chunk a line, which ends at the same word as the picture,
since the link sends S x chunk_size bytes a line, for lines of 16 to 65,535 bytes. The
flag of dropped pictures takes the check's result together with the slice count compare.

The check takes 98 cycles and starts again at any change of the four fields, and while it
runs it holds new pictures as a waiting commit does, stretched by the same two cycles. All
its paths are single-cycle paths between registers, so it needs no timing exception.

Chunk-end limit
~~~~~~~~~~~~~~~

The last rule is a conflict between the requirement to decode DSC 1.2 and the fixed macro
set, not a choice of ours. A standard encoder drains its rate buffer with a delay of
initial_xmit_delay pixels, so the bits of a slice line run on into the next chunk of the
same slice. With more than one slice per line that chunk arrives a whole line of chunks
later. Our decoders are time-shared between slices and read each decoder's chunks in
arrival order from one buffer, so they would need about one compressed line in flight,
which at 8K with 12 bpp is 7,680 x 12 = 92,160 bits. The six 64x64 macros hold 6 x 4,096 =
24,576 bits, a factor of 3.75 short. The limit stands until the customer chooses between
larger rate-buffer macros and a link layer that holds a line.

With one slice per line no other chunk comes between two lines of a slice, and the next
chunk is the next bytes on the input. The chunks of a slice row are then read as one
continuous stream across chunk ends, so streams with rate-buffer carry-over, as a
standard encoder makes them, decode there.

Containment. With more than one slice per line, a slice line that would read past the
end of its chunk reads zeros, its decoder raises a chunk error (ERROR.CHUNK0 or CHUNK1),
and the next slice line of the decoder starts at its own chunk. A cut or non-conforming
chunk therefore never shifts the rest of the picture, and every other slice decodes
correctly. The damaged slice line does spoil the rest of its own slice down to the end of
the slice row, because the later lines of that slice predict from it and carry on its rate
state and funnel contents. Exactly one slice line is lost only when the error falls on the
last line of a slice. With one slice per line a chunk end is never an error, and only a
read past the last chunk of the slice row's stream gets zeros and the flag.

Rate buffer
-----------

DSC hands mux words to the three substreams in the order in which the decoder's funnel
shifters ask for them, so the split into Y, Co and Cg can only be made against the
decoder's own requests. Each decoder therefore reads its three 64x64 macros side by side
as one buffer of 64 rows of 192 bits, 12,288 bits, that holds its chunks in arrival order.
That is one 768-pixel chunk at 16 bpp (768 x 16 = 12,288), so the demultiplexer can move on
to the other decoder's chunk while this one decodes.

* The buffer is a sequence of 64-bit units. Unit i (counted from reset) is stored in
  macro i mod 3 at row (i div 3) mod 64, so 192 units are held.
* The demultiplexer writes up to two consecutive units a cycle, which always fall into
  two different macros.
* A half of an input word is written once to each decoder that owns one of its bytes.
  A half that holds bytes of chunks of both decoders is written to both in the same cycle.
  A half that holds the end of one chunk and the start of the next chunk of the same
  decoder is written once, and the second chunk starts at its byte offset inside it. This
  happens with one slice per line, and at the line wrap with an odd slice count (three
  slices of 480 at 9 bpp give 540-byte chunks, and bytes 1,619 and 1,620 of line 0's
  slice 2 and line 1's slice 0 share the half of bytes 1,616 to 1,623).
* The demultiplexer counts units written and the decoder counts units released, both
  modulo 2^16, and din_ready falls when either buffer is close to full (see Ports and
  registers, section Compressed input).

The decoder computes where each of its chunks starts with the unit formula of the
Coding definition, section Chunks and the rate buffer, and releases the units of a chunk
once it has moved past them, including unread bytes at the end of a chunk.

No deadlock arises from the in-order writes. When the demultiplexer waits on a full
buffer of decoder d at chunk j, the lowest slice line that is not yet complete has a chunk
below j, so it is already in its decoder's buffer, and its decoder can take a reorder bank
as soon as the reformatter drains the older one.

.. include:: units/demux.rst

Slice decoders
--------------

Slice contexts
~~~~~~~~~~~~~~

A decoder works on slice s of line y, then slice s+2 of line y, and comes back to slice s
on line y+1. Everything that must survive that round trip is kept in flops, one context
per slice of the decoder. The content is defined in the Coding definition, section Slice
state and contexts, at 371 bits for 10 bpc. The decoder holds the funnels as three full
96-bit registers and the rate state as 52 bits, so a context is 387 bits in the RTL:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Coding definition
     - RTL
   * - rate model: fullness, QP, bit counts of the last two groups
     - 48
     - 52
   * - size-prediction bases of the last two groups
     - 24
     - 24
   * - pending flatness
     - 2
     - 2
   * - funnel fullness of the three substreams
     - 21
     - 21
   * - funnel residue bits
     - 276
     - 288
   * - total
     - 371
     - 387

The ICH is not part of a context, because it is cleared at every slice-line start when a
line holds more than one slice. Each decoder keeps one working ICH.

SLICE_CONTEXTS = 6 gives 6 x 387 = 2,322 flops a decoder and 4,644 for the block. The
planned range of 6 to 10 gives 4,644 to 7,740 flops, and the plan's first value of 8 gives
6,192. With scan flops of 0.36 um2, an enable select in front of every flop and a 387-bit
6-to-1 read select in each decoder, the 6-context store comes to about 2,400 um2, against
about 3,200 um2 for 8. That is a quarter of the planned cell area of 9,400 um2, which is why
the plan made SLICE_CONTEXTS its size parameter, but only about 12% of the 20,875 um2 of the
first synthesis. The context index stays 3 bits wide, and codes 6 and 7 name no context.

Save and load. Between two slice lines of different slices the decoder spends one switch
cycle. In it the live state is written into the context of the finished slice, and the
state of the next slice is read through the 6-to-1 select straight into the live
registers. When the next slice line is of the same slice, nothing is saved or loaded and the
live state continues. This is the case with one or two slices per line, and for decoder 1
with three. Loading the context there would start line y+1 with the state saved after line
y-1. The first line of a slice starts from the initial state and loads no context. A slice
start costs two cycles, and three at the few line ends where the queue has no room yet for
the next chunk's first read. The other decoder absorbs them, and the throughput figure counts
them.

Decode pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decode latency, from the rate-buffer read of a group's last mux word to the write of
its pixels into the reorder bank, is at most 10 dsc_clk cycles. Cycle 0 is the cycle in
which the read enable is presented to the macros.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Stage
     - Part
   * - 0
     - read enable and unit addresses to the three macros
     - front end
   * - 1
     - read data into the mux-word queue
     - front end
   * - 2
     - word taken into a funnel by the hand-off after the previous group's parse
     - front end
   * - 3
     - parse (single-cycle loop), with the setup of the next group and its QP beside it
     - front end
   * - 4
     - residuals or history indices extracted and registered at the back-end interface
     - front end
   * - 5
     - transfer, dequantization, above-line filter and blend
     - back end
   * - 6
     - MMAP sums and bounds, midpoint values, block-prediction sources, ICH selects
     - back end
   * - 7
     - reconstruction (single-cycle loop), ICH read and update
     - back end
   * - 8
     - group registered, reorder-bank and line-bank writes at the edge that ends the cycle
     - back end
   * - 9
     - a reorder word that needs the first pixel of the next group is written here
     - back end

Inside a slice line the back end takes one group every cycle. The latency bound holds for
groups that follow each other without a stall. During a parse stall, the last reorder word
of the group before it waits for the first pixel of the group after it.

Every read step stages the mux words it completes, and a chunk's last read stages its last
words too, so the table holds for every word of a chunk, whatever byte lane the chunk
starts in. The one exception is a chunk that starts in lane 7 and takes more than two read
steps. Its first step completes only two words, which are staged with the second step's
words so that a slice start finds three words at once.

Measurement. The slice-decoder bench measures the latency of every group in simulation of
the RTL. Read literally, the interval from a group's read to its write is mostly waiting.
The reader runs up to eleven words ahead of the parse, one read step carries the bits of
about ten groups at 6 bpp, which the parse takes one a cycle, and the first groups of a
line use funnel bits saved with their context a slice line earlier. This interval reaches
2,260 cycles in the cases. We therefore measure the following, with both ends counted, so a group
read in cycle 0 and written in cycle 8 takes 9 cycles:

* Start: the cycle with rb_re asserted for the read that completed a mux word the group
  needs. A group needs the words it takes bits from, the window at the parse that handed
  each of them to a funnel, and the window at its own parse. Each needed word is followed
  separately, and the group's latency is the largest result.
* End: the cycle with rob_we asserted for the reorder word that holds the group's last
  pixel.
* Not counted: cycles in which the word or the group waited. These are cycles behind earlier
  words in a full window or for a later slice line, for queue room before the step that stages
  the word, while the parse handled or waited for the words of earlier groups, while the back
  end held group_ready low, and, for a last pixel that shares its word with the next group,
  while the back end waited for that group.

A parse held for window words that were all read no later than the followed word counts as
latency, because the hold then belongs to the word's own path. Every cycle left in the
interval is therefore one that the group would also spend in an idle decoder, and the largest
result over all groups bounds the requirement's interval for any group that does not wait
behind other work.

The bench fails a run when a group exceeds 10 cycles, or when a group cannot be measured
other than one decoded from zero words past its chunk end. In the 80 runs of make
unit-decoder on the RTL of 696cfda (16 cases, five runs each, see the slice-decoder unit),
every case reaches 10 cycles and none more.

Single-cycle loops
~~~~~~~~~~~~~~~~~~

A dsc_clk cycle of 1,250 ps at SS leaves about 1,050 ps of logic after the 37.5 ps setup
uncertainty, the 5% OCV derate of the path, the flop's clock-to-output and setup times and
the local skew inside one region. At SS this is about 20 to 25 gate levels. Three loops
must close within it, and each is kept to one region beside its operands:

* Reconstruction. The last pixel of group n, a, feeds the prediction of group n+1. The
  MMAP clamp of a + K between bounds from the above line is rewritten as a choice among
  four clamped sums, which are formed beside the compares of a against the precomputed
  bounds, so the loop is one add, one clamp and a few levels of select. Block prediction
  selects in the loop only the vectors that reach into the previous group, midpoint
  prediction ORs the low bits of a into a value settled a cycle earlier, and the ICH is
  read and updated with selects decoded a cycle earlier. The above-line operands come
  from staging registers that are filled ahead from the line banks, which this logic sits
  beside.
* QP update. QP of group n uses the bit count and fullness of group n-2, so the update has
  a cycle of its own beside the parse. In that cycle the fullness, its range, the QP
  change, the clamp to the range and the flatness step of the group after next are formed,
  with the range counted for every step the bit count can make and selected by the carry.
  This path and the setup of the next group were the longest in the first estimates. The
  first routed and extracted layout meets setup at SS in func and capture, these loops
  included, with 41 ps to spare.
* Parse with mux-word hand-off. The funnel position and the size of the syntax element
  give the next position. After each group every substream whose fullness is below
  maxSeSize takes the next 48-bit word, in the order Y, Co, Cg, and group n+1 may need
  those bits. The three fullness compares, the select of 0 to 3 words from a window that
  always holds the next three words, and the shift are therefore inside the loop, with the
  leading-ones count of the prefix and the length add. This loop is the first candidate
  for the critical path and is judged at the first placed timing. A stall there costs a
  whole cycle and is counted in CNT_STALL0 and CNT_STALL1.

Line banks
~~~~~~~~~~

Each decoder's two 256x256 macros hold the previous line of all its slices, 4,096 pixels
in 512 words of 8 pixels. Pixel p of context c is in word c x ceil(slice_width/8) + p div 8,
and word w lies in bank w mod 2 at address w div 2. A pixel is 32 bits, {Cg, Co, Y} with
11, 11 and 10 bits. At three pixels a cycle each bank sees one read of line y-1 and one
write-back of line y every 16/3 cycles, so the single port is busy about 38% of the time.
A write takes its bank at once and a read of the same bank retries in the next cycle, and
since two writes in a row go to different banks, a read waits one cycle at most. The read
of word w of line y-1 always comes before the write of word w of line y. The first two
words of the next slice line are read while the current line runs, so a line start needs
no extra cycle for them.

Reorder banks
~~~~~~~~~~~~~

Each decoder has two 256x128 macros used as ping-pong banks of one slice line each, 192
words of 4 pixels at 768 pixels. A bank belongs to its decoder until the slice line in it
is complete (rob_done), and then to the reformatter until the reformatter has read it
(rob_release). The write side and the read side never address one bank in the same cycle,
and the wrapper asserts this in simulation.

.. include:: units/slice_dec.rst

.. include:: units/reconstruct.rst

Pixel output
------------

The reformatter reads the complete banks in raster order, slice 0 from decoder 0, slice 1
from decoder 1, and so on, one word of four pixels a cycle, and writes the converted words
into the 8-word pixel FIFO through a 7-stage pipeline. At 4 pixels a dsc_clk cycle it can
deliver 3.2 Gpix/s, more than the output's 2.376 Gpix/s, so the FIFO and the pipeline stay
full while a complete bank waits. A bank is released when its last word has left the macro
for the pipeline. The output stage takes one word a pix_clk cycle on active lines. Line and
frame timing are given in the document Ports and registers, section Pixel output.

Line delay
~~~~~~~~~~

At 8K60 the frame is 7,680 x 4,320 active pixels in a total of 9,000 x 4,400 at 60 Hz, which
is 2.376 Gpix/s or 594 MHz at four pixels a cycle. A line takes 9,000 / 4 = 2,250 pix_clk
cycles (3,788 ns), of which 1,920 are active and 330 blank. Each decoder peaks at 3 pixels
x 800 MHz = 2.4 Gpix/s, so one decoder alone nearly keeps pace, and two decoders have twice
the rate they need.

We take the case of 10 slices of 768 pixels. A slice line is 256 groups, which a decoder
finishes in 256 + 2 slice-start cycles, 322.5 ns, and the output sends in 192 cycles, 323.2
ns. The timing is the following:

* Ping-pong. Slice k is written into the bank that slice k-4 of the same decoder used. That
  bank is released when the last word of slice k-4 enters the reformatter's pipeline,
  which is at the latest 7 + 8 = 15 words before that word leaves the east edge. Decoding
  slice k then takes 258 + 10 cycles = 335 ns = 199 pix_clk cycles until its bank is
  complete. Slice k is due 3 x 192 = 576 cycles after slice k-4 ends, so the margin is
  576 + 15 - 199 = 392 cycles, or 477 + 15 - 167 = 325 cycles with 12 slices of 636. A line
  end adds the 330 blank cycles to it.
* Next line. Slice 0 of line y+1 is complete before slice 7 of line y ends. By the end of
  line y the reformatter has therefore filled its pipeline and the FIFO with the first
  words of line y+1, well within the 330 blank cycles.
* Decoder start-up. On the first line of a picture, and when the stream of a line arrives
  only with its strobe, nothing is decoded in advance. Slice 0 is complete after 268
  dsc_clk cycles. Its first word then needs the 7 pipeline stages and the FIFO write, 8
  dsc_clk cycles, and the Gray-pointer synchronizer, about 3 pix_clk cycles. That is 276 x
  1.25 ns = 345 ns = 205 pix_clk cycles plus 3, about 208 cycles after the start.
  Slices 0 and 1 are decoded side by side, slices 2 and 3 follow into the other two banks,
  and slice 4 starts as soon as slice 0 is released.

The output stage takes the first word of a line at edge n + LINE_DELAY - 1 when it is at the
FIFO head in the cycle before. LINE_DELAY must therefore be at least about 210 cycles for
the block to meet the 8K60 timing without underflow from a cold start of each line. At 8K60
it must also be at most 330 cycles, so that a line's data enable ends before the next
strobe. We set 256 in the 8K60 workload. The condition on the input is that the chunks of a
picture line are fully received by its strobe, or arrive at least as fast as the decoders
consume them. Whether the link layer meets it is part of the converter's timing and is not
decided here. Within a running picture the lines after the first are decoded ahead, and the
output stage's own minimum of 3 cycles is the only bound.

.. include:: units/reformat.rst

.. include:: units/pixel_output.rst

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 7 12 45

   * - Use
     - Macro
     - Count
     - Word
     - Organization
   * - rate buffer
     - fakeregfile_64x64, 8.36 x 28 um
     - 6
     - 64 bits
     - three per decoder read as 64 rows of 192 bits, both clocks on dsc_clk
   * - line banks
     - fakeram7_256x256, 33.25 x 84 um
     - 4
     - 8 pixels
     - two per decoder, even and odd words, one region per context
   * - reorder banks
     - fakeram_256x128, 16.72 x 84 um
     - 4
     - 4 pixels
     - two per decoder, ping-pong, one slice line each

The macros total 6 x 234.1 + 4 x 2,793 + 4 x 1,404.5 = 18,195 um2. Each sits behind its
wrapper. The kit provides typical timing views only, so the macros take a 10% derate and
every timing and power figure that rests on them is an estimate.

Cell count
----------

The plan split about 50,000 placed cells as 19,000 for each decoder, 4,000 for the
reformatter, 3,000 for the pixel FIFO and output stage, 2,000 for the demultiplexer and
3,000 for APB and configuration. Synthesis at SS, with the units kept apart, counts the
following. The first column is the first synthesis, before every unit was finished, the
second the RTL at freeze (8 contexts, no inferred clock gates), and the third the current
RTL with inferred clock gates, 6 contexts and the reader of review finding 17 (RTL of
147857f).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Unit
     - First synthesis
     - RTL freeze
     - Current
     - Current area um2
     - Plan
   * - dscd_slice_dec, decoder 0
     - 59,698
     - 59,884
     - 50,303
     - 7,438
     - 19,000
   * - dscd_slice_dec, decoder 1
     - 59,686
     - 60,074
     - 50,460
     - 7,440
     - 19,000
   * - dscd_reformat
     - 11,186
     - 9,875
     - 9,802
     - 1,318
     - 4,000
   * - dscd_pix_cdc and dscd_pix_out
     - 8,308
     - 4,920
     - 5,066
     - 717
     - 3,000
   * - dscd_demux
     - 1,622
     - 2,929
     - 2,810
     - 413
     - 2,000
   * - dscd_apb and dscd_cfg_sync
     - 9,635
     - 9,687
     - 9,738
     - 1,408
     - 3,000
   * - whole block
     - 150,324
     - 147,536
     - 128,348
     - 18,742
     - 50,000

Inside a decoder the largest flop groups are the slice contexts (3,088 at 8 contexts, now
2,316), the ICH (about 1,250), the above-line staging (969), MMAP and the rate-buffer reader.
The pixel FIFO shrank when it went from 16 to 8 words, and the demultiplexer grew by the
registers that its timing needed on the long wires to decoder 1.

Three changes after freeze moved the count:

* Inferred clock gates. Synthesis puts an SLVT integrated clock gate in front of each bank of
  registers that shares an enable, in place of the hold select in front of every flop, and
  keeps the select where the enable arrives late (the reconstruction and QP loops). At 8
  contexts this took 976 gates over 14,907 bits and the count from 147,536 to 125,265 cells.
  Each gate's test enable is scan_en, so shift clocks every flop and capture runs on the
  functional enables.
* SLICE_CONTEXTS = 6, the lowest accepted value and the one nearest the planned size. The two
  contexts of each decoder cost 5,285 cells and 1,541 registers at freeze. Streams of more
  than 12 slices a line no longer decode and are dropped (see `Dropped pictures`_).
* The reader that stages a chunk's last words with its last read (review finding 17) adds
  about 6,000 cells.

With all three the block counts 128,348 cells, 24,901 of them registers, and 878 clock
gates over 13,325 bits. About 2% of the cells come from timing-driven duplication and
buffering, and the Vt mix adds none, so the size is the RTL's.

We therefore correct the planned size to the measured count, about 128,000 synthesized
cells. The plan's 19,000 cells a decoder did not count the ICH, the above-line staging and
the funnel contexts at their real widths, and the back end alone synthesizes to about
25,000 cells. The outline was fixed at freeze and does not follow the count.

With the fixes of release 1.4 the RTL synthesizes to 131,736 cells (25,182 registers) by
sign-off's size check (run s9). The layout of release 1.4 is a new run from that synthesis on
the outline fixed at freeze, with the spare cells placed in its free sites (`Spare cells`_).

Throughput figure
-----------------

The figure decode_gpix_s is the decode rate of both decoders while at least one of them
works:

decode_gpix_s = CNT_PIXELS / (CNT_ACTIVE x 1.25 ns)

CNT_PIXELS counts the pixels reconstructed by both decoders, and CNT_ACTIVE the dsc_clk
cycles in which at least one decoder advanced a group, stood in a slice start or in a
parse stall. Cycles in which both wait for a reorder bank or for rate-buffer data are not
counted. The specification's minimum is 2.376.

The figure is taken from a throughput run whose pixel side is not the limit, with pix_clk at
1.4 ns and 1,920 active and 200 blank cycles a line. It is not measured at 594 MHz (Design
review, finding 5), because there the decoders are paced by the output. A decoder then gets a free bank every 2 x 323.2 ns and decodes a slice in 322.5 ns,
so the two decoders alternate and never overlap. The figure would then come out near
2.38 on a correct design, and one more stall cycle a slice or 480-pixel slices would put it
below 2.376. At 1.4 ns a decoder gets a bank every 2 x 192 x 1.4 = 537.6 ns, the busy times
of the two decoders overlap, and the expected figure is the output rate of about 2.86. The
594 MHz workload keeps the power activity and the LINE_DELAY and underflow checks.

Because the output sets the figure at 1.4 ns, a decoder that stands still longer at its
slice starts hardly moves it, so the decoders' own rate is bounded by their stall counts.
With the chunks read ahead, each decoder spends at most 3 cycles a slice line on average in
slice starts and parse stalls (CNT_STALL0 and CNT_STALL1). That allows two cycles for every
slice start, a third at the few line ends where the queue has no room yet for the next
chunk's first read, and the occasional parse stall. A 768-pixel slice line then takes at most
259 cycles, and one decoder runs at 2.37 Gpix/s or more.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 56

   * - Clock
     - Source
     - Period
     - Root
   * - dsc_clk
     - system PLL
     - 1.25 ns
     - OCC 0 (u_occ_dsc) at the centre of the south edge, output dsc_clk_g
   * - pix_clk
     - video PLL
     - 1.6835 ns
     - OCC 1 (u_occ_pix) at the east edge, output pix_clk_g
   * - pclk
     - APB
     - 10 ns
     - test mux u_pclk_mux at the south edge, output pclk_g
   * - scan_clk
     - tester
     - 10 ns
     - slow inputs of both OCCs and the pclk test mux

The functional clocks are asynchronous to each other. The crossings are the pixel FIFO
(Gray pointers), the settings commit (toggle synchronizer with the settings as qualified
data), status and counters back to pclk, error events into pclk, the resets into the
neighbouring domains, and test_mode into the OCCs. Each crossing is bounded by a maximum
delay that ignores clock latency, with hold not checked, and never by clock groups.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Mode
     - Port constants
     - Flops clocked by
   * - func
     - test_mode 0, scan_en 0
     - dsc_clk, pix_clk and pclk
   * - shift
     - test_mode 1, scan_en 1
     - scan_clk, every scan flop. The OCC pulse controllers stay on their PLL clocks.
   * - capture
     - test_mode 1, scan_en 0
     - dsc_clk and pix_clk at full rate through the OCC gates, pclk domain on scan_clk

Every clock is created on its port under the port's name in every mode, and no generated
clock is added. The case analysis that removes the inactive side of each OCC, and the timing
of the pulse-gating paths, are given in the section On-chip clock controllers below. In func
and capture scan_out carries nothing and takes a false path. scan_in feeds only scan inputs
that the scan enable holds out of use, and keeps a loose maximum delay of 10 ns with hold not
checked, so that the crossing check still sees it bounded.

Timing is closed for setup at SS (0.63 V, 100 C) and for hold at SS and FF, in all three
modes, with 5% OCV early and late. Setup uncertainty is 3% of the period (37.5 ps for
dsc_clk, 50.5 ps for pix_clk), hold uncertainty 8 ps.

Resets
------

dsc_rst_n, pix_rst_n and presetn are asynchronous and active low. Each is synchronized by
a two-stage reset synchronizer (asynchronous assertion, release after two edges) into
every clock that uses it, and test_mode holds the synchronized resets inactive.
Functional flops use the synchronized resets synchronously, because the ASAP7 scan flops
have no asynchronous reset. Only the reset synchronizers, the crossing synchronizers and
the OCC flops take a reset asynchronously, and the OCC flops take the raw port reset of
their domain.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Reaches
     - Outcome of this reset alone
   * - dsc_rst_n
     - dsc_clk, pix_clk
     - The demultiplexer, both decoders with their contexts and rate-buffer counts, the
       reformatter, the write side of the pixel FIFO, the live counters and the dsc copy
       of the settings are cleared. The read side of the pixel FIFO and the output stage
       are cleared too, so pix_de, pix_hsync and pix_vsync are low from the first pix_clk
       edge after the reset is asserted until it ends,
       and the output waits for the next frame start strobe. din_ready is low until the dsc
       domain has taken the committed settings again, and the next picture starts with its
       din_sop word. A commit made during the reset is taken after it, and a counter
       snapshot is answered even during the reset.
   * - pix_rst_n
     - pix_clk, dsc_clk
     - The output stage and the read side of the pixel FIFO are cleared, and pix_de,
       pix_hsync and pix_vsync are low from the first pix_clk edge after the reset is
       asserted. The write side of the pixel FIFO is cleared too, and it takes and drops
       the reformatter's words up to the first word of the next picture. Decoding goes on.
       After the reset the pix domain takes the committed
       settings again and waits for the next frame start strobe.
   * - presetn
     - pclk, dsc_clk, pix_clk
     - Every register returns to its reset value, including the working and committed
       settings, ERROR, IRQ_ENABLE and the snapshot. The dsc and pix domains keep their
       settings and keep running, and they ignore the commit toggle while presetn is
       asserted, so no commit is seen. After presetn no commit counts as made, so a
       later reset of the dsc or pix domain leaves it without settings until the next
       commit.

All three together clear everything. Neither domain holds settings, din_ready and the
pixel outputs stay low, and the block waits for a commit and then a picture.

Minimum length. A reset must stay asserted, with every clock that it reaches running, until
every side that it clears has left its clear holding the cleared state of the other sides:

* presetn must last at least 3 pclk cycles (30 ns). One cycle puts a pclk edge inside the
  reset, which clears the commit toggles and the snapshot request. Two more cover the
  two-stage synchronizers, so that the cleared toggles have reached the dsc and pix
  destinations before those leave their clear.
* dsc_rst_n and pix_rst_n must last at least 8 pix_clk cycles (13.5 ns). The pixel FIFO sets
  this figure, because the side that is reset only through its peer must see the other
  side's cleared pointer through its two-stage synchronizer before it runs again. That
  takes at least 7.1 ns for a pix reset and 4.6 ns for a dsc reset, as the section Pixel
  FIFO derives, and 8 cycles leave margin. The control units need only one edge of each
  clock inside the reset.

The synchronized resets then stay asserted for two more edges of each clock after the port
is released. Pipelines need no more, because every valid flag is reset at once and the data
registers behind them carry no reset. At power-up each reset must last until the PLL clocks
run, and then for the same length. The testbench applies every reset in mid-run at its
minimum, 13.5 ns for dsc_rst_n and pix_rst_n and 30 ns for presetn, alone and together.
Because the simulation has no delays, a shorter reset passes there too, so the minimum
itself rests on the count above and on the pixel FIFO's own unit test.

.. include:: units/control.rst

.. include:: units/occ.rst

Scan
----

The block has 32 scan chains. Each chain stays inside one clock domain, so no chain crosses
trees:

* one chain in pix_clk, which holds all of that domain's scan flops,
* pclk chains sized to their domain, none longer than a dsc_clk chain,
* and the rest in dsc_clk, balanced within 10% of each other.

The number of pclk chains follows from the flop count of each domain. At the first placed
layout this gives one pix_clk chain of 323 flops, two pclk chains of about 820 and 29
dsc_clk chains of 845 or 846.
Flops are swapped to scan flops after the floorplan and stitched by location after the
first global placement. The OCC pulse controllers, the first stages of synchronizers and
the reset synchronizers are not scanned. scan_en gets a buffer tree. Shift hold between the
trees is left on the functional crossings into the unscanned synchronizer stages, which
are timed on scan_clk in shift. Our own scripts simulate shift through every chain on the
final netlist.

Floorplan
---------

Outline
~~~~~~~

The core area follows from the macro area and the cell area at the starting utilization of
53%: core area = (18,195 um2 + cell area) / 0.53, with width = 2 x height and the long side
running east to west. The plan's estimate of about 9,400 um2 of cells gave 52,066 um2 and a
core of 323 x 161 um. The first synthesis reports 20,875 um2 of cells, so the core is now
(18,195 + 20,875) / 0.53 = 73,717 um2, which is 384 x 192 um. The current RTL gives about
20,500 um2 and 382 x 191 um, and the coordinates below move with the outline.

At RTL freeze the synthesis of the finished units gives 20,744 um2 of cells, so the core is
(18,195 + 20,744) / 0.53 = 73,470 um2, which is 383.4 x 191.7 um, and the die with its margin
is 385.56 x 193.86 um. This outline is now fixed, and the floorplan sets it as figures. The
utilization follows from what the core holds, and the floorplan check reports it: the current
RTL places 51.2% of the core at the floorplan (19,400 um2 of cells and 18,194 um2 of macros)
and about 56% after the clock tree and repair.

The macros are 84 um tall, and two rows of them leave only 192 - 2 x 84 = 24 um between
them. The line banks therefore take the north row, the reorder banks the east end of the
south row, and only the 28 um rate-buffer macros stand at the south edge under the logic.
At the first synthesis's area a decoder holds about 8,900 um2 of cells after the scan swap,
more than the band under its two line banks offers (about 7,900 um2), so the two line-bank
pairs stand 80 um apart and both decoders share the gap between them. Coordinates below are
in um from the core's south-west corner.

Macro rows
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 52

   * - Row
     - Macros
     - Orientation
     - Placement
   * - north
     - line banks
     - S, FS
     - Top edge at the core edge, y from 108 to 192, less up to a routing track so that the
       pins fall on the grid (the same holds for every macro). Decoder 0's pair from the west edge,
       x = 0 to 86.5, and decoder 1's pair at x = 166.5 to 253. The two macros of a pair
       face each other across a 20 um channel (S on the west, FS on the east), so their
       data pins are on the channel side and their clock, control and address pins at the
       lower end, next to the logic.
   * - south
     - rate buffers
     - N
     - Three macros of each decoder at the south edge, each with a 20 um channel on its pin
       side, pins facing west toward the demultiplexer that writes them. Decoder 0's from
       x = 34, decoder 1's from x = 190.5, east of the control block. Clock and control
       pins at the upper end.
   * - south
     - reorder banks
     - FN, N
     - Flush with the east edge, y from 0 to 84, x = 285 to 384, in two facing pairs (FN on
       the west, N on the east) with 14 um channels. Clock and control pins at the upper
       end.

Every macro has a 2 um halo, and the mouths of the line-bank channels carry soft
blockages 8 um deep. Macro placement, pins and the power grid are scripted by query on
instance and master names.

Logic regions
~~~~~~~~~~~~~

Placement regions draw each unit to its place along the data flow during global placement.
They are removed before detailed placement, so that repair buffers can stay beside their
loads.

* The demultiplexer takes a 14 um strip at the west edge, in the southern half beside the
  din pins.
* APB and configuration take a block of 44 x 60 um at the south edge, between the decoders,
  at x = 126.5 to 170.5.
* The logic band under the north row and west of the reorder banks is halved between the
  decoders at x = 148.5, around the control block. Each decoder also takes its half of the
  80 um gap between the line-bank pairs, so it sits beside its own line banks, which the
  reconstruction loop reads.
* The reorder write logic sits in the reorder channels.
* The reformatter and the pixel FIFO take a 50 um band above the reorder banks (y = 86 to
  136), and the output stage the north-east corner east of the north row, beside the east
  pins.
* The north-west corner is line bank and the north-east corner is the pix_clk region, so no
  dsc_clk register lies there. The dsc_clk pin sits at the centre of the south edge, and
  the farthest dsc_clk register may be up to 320 um from it.

The north-east corner, east of the north row and above the reformatter (x = 256 to 384, y =
136 to 192, about 7,000 um2), holds only the output stage and stays so. We judged it at
placement on layout h5 (clock gates in, 8 contexts) and left it as it is for three reasons:

* A dsc_clk register there would lie about 300 um from the root at the south centre. The
  dsc_clk tree already reaches 331 ps of its 350 ps at SS on h5, so neither decoder 1 nor
  the reformatter can take the corner.
* The decoders' regions are placed at about 55% density, below the placement target of
  65%, so they are not short of room. Their worst paths (the parse, setup and rate paths of
  the front end) lie inside one decoder and get no shorter from a larger region.
* Global routing of h5 overflows by two or three tracks in a few hundred grid cells, all at
  the south edge by the APB and test pins and the rate-buffer macros, and none next to the
  corner. Moving the north row east would bring dsc_clk registers into the north-west
  corner instead and move the line banks away from the reorder banks.

Pins
~~~~

* West edge: the compressed input and din_ready, in the southern half beside the
  demultiplexer, where the link layer meets us.
* East edge: the pixel output, the strobes, pix_clk and pix_rst_n, from the top of the
  reorder banks to the north edge, beside the reformatter and the output stage.
* South edge: APB, dsc_rst_n and presetn in the middle 90 um, dsc_clk at the centre above
  the root of its tree with pclk 10 um and scan_clk 15 um west of it, scan_in, scan_en and
  test_mode to the west, and scan_out to the east up to the reorder banks.

Signal pins use M4 on the west and east edges and M5 on the south edge. Signals route on M1
to M7. The pin spans and order are given in the document Integration notes, section Pin
order.

Clock trees
~~~~~~~~~~~

Skew is at most 80 ps in each domain, and insertion at most 350 ps from each PLL clock pin
through its OCC, at every corner. The dsc_clk budget at SS is:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - ps
     - Means
   * - OCC
     - 40
     - SLVT clock gates and OR at the south-edge root
   * - trunk
     - 150
     - non-default-rule trunk on M7 with SLVT buffers over about 320 um
   * - branches
     - 110
     - SLVT buffers to the regions
   * - leaf
     - 50
     - last buffer to the flop and SRAM clock pins
   * - total
     - 350
     - the specification's insertion limit

The inferred clock gates form the leaf level of the trees, and the tree builder balances the
branches behind them against the free ones. On h5 the dsc_clk registers behind gates see
their edge within 7 ps of the free ones at the clock stage, and the skew at SS is 42.4 ps.
The SRAM clock pins hang on the register tree, fed only from branches that no gate closes. The pix_clk tree starts at the east edge and
covers only the north-east region, so it is far shorter. Our own script measures insertion
and skew per domain at every corner, with the SLVT share (at most 28% of cells) and the
utilization.

Spare cells
~~~~~~~~~~~

From release 1.3 the base layers hold spare cells, so that a late fix can be made through the
metal masks alone. They are placed in the free sites of the layout after its repair and hold
rounds, with none of its cells moved (``flow/eco_spares.tcl``), and the hold round then runs
once more. A metal-only ECO can wire them into the logic.

Every spare cluster holds the same 21 cells. The mix follows what the block's own ECO rounds
used. The hold and slew rounds of the released layouts added buffers only (on h6: 4,440
BUFx2, 489 BUFx4, 101 BUFx3 and 60 BUFx5), and release 1.2's functional patch was mostly
inverters, AND, OR and AND-OR gates and XNORs for its compares (of its 1,053 cells: 305
BUFx2, 193 INVx1, 145 scan flops, 52 XNOR2, 46 AO32, 42 AND2, 28 full adders, 26 OR2, 18 NAND2,
12 OR4 and 10 each of AO21 and AND4). A metal-only fix has no full adder or wide AND-OR, so
the mix keeps the simple gates from which synthesis builds both.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell (LVT)
     - Count
     - Use
   * - NAND2x1, NOR2x1, INVx1
     - 2 each
     - any function, inversions
   * - AND2x2, OR2x2
     - 2, 1
     - qualifiers such as an enable or a blank flag
   * - AO21x1, OA21x2, AO22x1, AO32x1
     - 1 each
     - multiplexers and the AND-OR forms of next-state logic
   * - XNOR2x2
     - 1
     - equality compares
   * - AND4x1, OR4x1
     - 1, 2
     - zero and all-ones detection of a field
   * - BUFx2, BUFx4
     - 2, 1
     - hold delay and long wires
   * - SDFHx1
     - 1
     - one register bit

The clusters are spread over the logic band by each unit's share of the cells. Sixty
clusters are shared out and rounded, with at least one a unit, which gives 63 on h11. A unit's cells are halved along their longer side
until each part gets one cluster, which stands at the middle of its part. The units that a
late fix is most likely to touch get more: two more at the pixel output stage in the
north-east corner, one more each at the APB registers, beside the demultiplexer and beside
each decoder. Layout h11 holds 69 clusters, 1,449 spares and 276 tie cells:

.. list-table::
   :header-rows: 1
   :widths: 25 20 15 40

   * - Unit
     - Cells
     - Clusters
     - Flop clock
   * - g_dec[0]
     - 51,197
     - 25
     - dsc_clk
   * - g_dec[1]
     - 51,031
     - 25
     - dsc_clk
   * - u_reformat
     - 9,775
     - 5
     - dsc_clk
   * - u_cfg_sync
     - 6,322
     - 3
     - dsc_clk
   * - u_pix_cdc
     - 3,604
     - 2
     - dsc_clk
   * - u_demux
     - 3,461
     - 3
     - dsc_clk
   * - u_apb
     - 3,298
     - 3
     - pclk
   * - u_pix_out
     - 1,364
     - 3
     - pix_clk

Every spare input is tied low, by one TIELOx1 for each 16 inputs of its cluster, and every
output is left open. Spares take the LVT flavour of the logic around them, so the SLVT share
stays what the clock check reports against its 28%. Their leakage at TT, with every input
low, is 931 nW (``scripts/spare_leakage.py``), against a block power of about 109 mW.

The spare flop of a cluster serves the clock of most flops around it. Its clock pin is tied
too, so that it loads no tree, and a fix that uses it connects the clock pin to the nearest
leaf net of that clock, whose buffer then drives one more pin. The clock check then judges it
as any sink. A used spare flop stays off the scan chains: its scan enable and scan input stay
on the tie, so it works as a plain flop in every mode, the chains keep the lengths that the
tester's chain table gives, and the flop's own faults are not tested. A fix that must scan
it moves the chain through it by metal, and the chain table changes with it.

A metal-only fix can use only what a cluster holds within reach of its logic: a few gates,
one register bit and short buffers. It cannot add a wide adder, a comparator of two buses or
more than about one register a cluster, and its timing rests on the wires to the nearest
free spares.

Power and IR drop
-----------------

The power grid has rails on M1 and M2 along the rows, M5 and M6 straps at a 5.4 um pitch,
and M7 straps at a 10.8 um pitch that are the block's supply pins. The M5 straps run over
the macros and pick up their M4 supply bars.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Load
     - Count
     - mW each
     - mW
   * - rate buffers (64x64)
     - 6
     - 1.2
     - 7.2
   * - reorder banks (256x128)
     - 4
     - 3.0
     - 12.0
   * - line banks (256x256)
     - 4
     - 5.0
     - 20.0
   * - SRAM total
     -
     -
     - 39.2

The SRAM figures are the specification's at 800 MHz and are taken as they are. The cell
power comes from the 8K60 workload's activity once the first layout exists, and until
then it is not known. The static drop must stay within 3% of the supply on each rail.
When the block sits in the converter's hierarchy, the chip grid above our M7 pins adds its
own drop to ours. We therefore claim 2% of the supply (14 mV at 0.7 V) for the block's own
grid, measured from its M7 pins, and leave 1% to the levels above. The block's sign-off
checks the full 3% limit, feeding each rail at its M7 pins, so its figure is the drop of the
block's own grid. The 2% share is a design target that no check fails on; the document
Integration notes sets the sign-off figure of the final layout beside it (1.89% on VDD and
1.91% on VSS on h6, estimates resting on the SRAMs' stated power) and states the share for
the top.

Verification
------------

The specification and a Python reference model of the decoder and of the encoder that
makes the test streams came before the RTL. The self-checking testbench below is written
from the specification, independently of the RTL. Our own scripts add the OCC
pulse simulation, the scan shift simulation through every chain and a four-state
simulation in which no control output is unknown after reset.

.. include:: units/bench.rst

Risks
-----

* The parse loop with the mux-word hand-off and the QP update at 800 MHz at SS. They meet
  at the first routed layout, but their logic depth stays close to a cycle, and any change
  of the coding there reopens them.
* Streams with rate-buffer carry-over are not decoded with more than one slice per line, a
  conflict between the requirements and the macro set that the customer has to settle.
* The coding departs from DSC 1.2 where the standard's rules were not known to us or do not
  close in one cycle, so streams of a VESA-conformant encoder do not decode bit-exactly.
* Insertion of the dsc_clk tree over about 320 um with the OCC inside the 350 ps limit. The
  review's budget assumed 260 um. At the review's 0.55 ps/um the larger core costs about
  175 ps of trunk against its 150 ps. The first routed layout measures 365 ps at SS with the
  5% OCV derate on the tree and 348 ps without it (skew 55 ps), with a rate-buffer macro's
  read clock the latest pin. Against the specification's 350 ps this is a miss if the derate
  counts.
* The cell count, three times the plan and above the specification's ceiling (see `Cell
  count`_).
* Shift hold between the dsc_clk and pix_clk trees.
* The 1,046 signal pins of two line banks into each 20 um channel.
* Hold into the SRAMs, whose pins all lie on one edge, at the typical-only views.
* The line delay at 8K60 depends on when the link layer delivers each line, which is
  outside the block.
