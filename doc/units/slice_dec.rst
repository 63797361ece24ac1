Slice decoder front end
-----------------------

dscd_slice_dec joins a front end (dscd_dec_front) and a back end (dscd_rec_top). The front end
reads the decoder's rate buffer, cuts the chunks into mux words, parses one group per cycle
from the three funnel shifters, runs the rate model and keeps the slice contexts. It hands the
back end one parsed group per cycle: quantized residuals or history indices, the quantization
levels and the prediction choice. The back end owns the line banks, the reorder banks and
stat_pixels. dscd_slice_dec adds no logic of its own except idle, the AND of both halves.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Function
   * - dscd_dec_sequencer
     - walks the chunks of a picture and lists the next two slice lines of this decoder
   * - dscd_dec_reader
     - reads three units a step, aligns them to the chunk's first byte, stages mux words
   * - dscd_dec_parse
     - funnel shifters, group syntax, mux-word hand-off
   * - dscd_dec_setup
     - size prediction and prefix limits of the next group, one cycle ahead of its parse
   * - dscd_dec_rate
     - buffer fullness and QP
   * - dscd_dec_extract
     - residuals, history indices and the size basis of a parsed group
   * - dscd_dec_context
     - SLICE_CONTEXTS (6) slice states in flops

Slice lines
~~~~~~~~~~~

The sequencer walks the chunks of a picture in stream order, one chunk a cycle, and lists
the slice lines whose slice has the decoder's parity. For each it gives the context (slice
div 2), the line inside the slice and the chunk's place in the rate buffer: the unit of its
first byte, the byte lane of that byte and the unit and lane of its last byte. Only the byte
lane of the chunk start is tracked, because the unit count of a chunk is one of two values,
(chunk_size - 1) div 8 or one more, whose macro and row steps are prepared from the
parameter set. Two chunks of this decoder share a unit only when they follow each other in
the picture and the boundary falls inside a unit (one slice per line, or slice S-1 and slice
0 of the next line for odd S). A shared unit is read again for the second chunk.

A picture starts when its first unit is written, so a picture that the demultiplexer drops
for its slice count never starts. Settings only change while the whole block is
idle, and that write ends the idle time, so the walk waits four more cycles for the values derived
from the parameter set to follow, then uses them for the whole picture. Each line carries three
flags:

* same slice: the previous line of this decoder was of the same slice (one slice per
  decoder and line), so the live state continues and no context is touched,
* extend: one slice per picture line, so the chunk continues the stream of the slice row,
* stream end: no later chunk continues this stream.

Rate-buffer reads
~~~~~~~~~~~~~~~~~

A read step takes three consecutive units, one from each macro, so it always yields 24 bytes.
Each step stages every mux word that its data completes, cut from the step's data and a held
copy of the step before, counted from the chunk's first byte. When the chunk starts in lane 0
every step gives four mux words. Otherwise the first step gives three (two from lane 7) and
each later step four, and the chunk's last read also stages its last words, the partial one at
the end included, so no step without a read follows. Two words are too few for a slice start,
so a chunk that starts in lane 7 and needs more than two steps stages nothing in its first step
and six words in its second. Bytes past the chunk end are masked to zero in the chunk's last
unit, and units past it are not read. A step is issued when its units are written, the queue
has room for the words of the step and those still in flight, and the stream does not wait for
its next chunk. The write count is registered on entry, so a read may start one cycle late but
never early. rb_rd_count releases every unit below the next one to be read. The last unit of a
chunk is kept until the next chunk has started, since the two may share it. When a slice line
ends and no listed line of the decoder continues from it, rb_rd_count moves at once to the
last unit of the line's chunk, so the unread tail of a decoder's last chunk in a picture is
released and the demultiplexer can write the chunks behind it.

With one slice per picture line the chunks of a slice row form one continuous stream, and a
chunk end is no limit for the lines inside it. Only a word past the last chunk of the slice row
reads as zero and raises err_chunk, and the next slice row starts at its own first chunk. Inside
such a stream the last unit of a chunk may hold the first bytes of the next chunk, so it is read
only after the next chunk has been added to the stream. The reader adds it itself, from the
chunk size, once fewer than six units of the stream are left, and counts the slice lines so
that it stops at the slice row's last chunk. A line can therefore read any number of chunks
ahead, independent of the two lines in the list, and the listed lines that continue the
stream only count as taken on.

Mux-word window
~~~~~~~~~~~~~~~

The parse sees a window of the next three words. The late take count of a group (0 to 3)
selects only among the window's own words, up to three words of the queue behind it and the
words arriving in the same cycle. The queue is circular, so no word is moved there.

A chunk usually ends in bytes that its line never takes. Every group takes at most three words,
so once the window and the queue hold three words for each group the line has left, the reader
leaves the rest of the chunk unread, cuts the surplus words from the queue's tail and reads the
next chunk. Those words carry the next segment number and never enter the window before the line
is released. At the release the read pointer skips what is left of the old chunk. While the window
is empty right after a release, the parse sees the first three queued words instead, so the first
line of a slice takes its first words in the switch cycle.

A word that lies wholly or partly past the chunk end is shown as zero with a beyond flag.
When the hand-off takes such a word the front end raises err_chunk, once per slice line. The
next slice line starts at its own chunk, so the error stays inside the slice.

Parse loop
~~~~~~~~~~

The group parsed in a cycle has its quantization levels, predicted sizes and prefix caps in
registers, prepared by dscd_dec_setup in the cycle before from the QP of that group and the
size basis of the group two before it. The prediction is formed for every quantization level
while QP is still being computed, and QP only selects.

For each component and every prefix value the cap allows, the element length, the funnel
fill left after it and the hand-off request are formed from registers. The leading ones of
the funnel then only select one of them. The luma header (flatness field, BP flag and vector)
sets the offset of the luma prefix and is known within a few gates of the funnel register.
The funnels shift out the group's bits, and each substream whose fill falls below maxSeSize
takes the next window word, luma first. The word of Co and Cg depends on the requests before
it, so the word select follows the requests and the shift into the funnel comes last. After
the last group of a slice nothing is taken.

The parsed group is registered with the first 51 bits of each funnel, which hold every
payload. dscd_dec_extract cuts the residuals or history indices from that window in the next
cycle and forms the size basis. The required size of the three residuals of a component comes
from one priority search over the bits that differ from each field's sign, taken where the fields
lie, so the basis does not wait for the sign extension.

Rate model
~~~~~~~~~~

At the parse of group n the rate model holds the fullness of group n-2 less the target of
line n-1, the bit counts of groups n-1 and n-2, and QP of group n. In that cycle it forms the
fullness of group n-1, its range, the QP change from the bit count of group n-1, the clamp to
the range and the flatness step of group n+1, so QP of group n+1 is ready for the setup stage.

The range counts the thresholds at or below the fullness level, so their order does not
matter. The unit sorts its copy of the 14 thresholds after every change of the parameter set
(an odd-even transposition sort, 20 cycles, during which no slice line starts). Sorted, the
compares form a thermometer, and its edge selects the QP bounds without a count. The level of
the new fullness (units of 2^17) is the held level plus 0 to 4, from the carry of the bit count
into bit 17, so the thermometer is formed for all five and the carry only selects. The raw QP
and both bounds get their flatness step in parallel, and the clamp decision picks one. Every
value derived from the parameter set sits in registers of the unit.

The widths follow from the ranges of the PPS fields. The target tgt_fx lies between
-196,605 (bits_per_pixel 0 with slice_bpg_offset, nfl_bpg_offset and nsl_bpg_offset at
65,535) and 456,320 (bits_per_pixel 1,023 and first_line_bpg_offset 31), so 28 signed bits
hold it with room to spare. F lies between 0 and 65,535 x 2,048 = 134,215,680, just below
2^27. The unit holds F less a target, which lies between -456,320 and 134,412,285, and adds
at most 255 x 2,048 = 522,240 to it, giving at most 134,934,525. Both bounds exceed 2^27 - 1
and stay below 2^28, so the held value, its slice start value and the sum are 29 bits
signed, and the rate state of a context is 52 bits. The level of the sum (bits 28 to 17)
lies between -4 and 1,029 and fits its 12 bits.

Slice contexts
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 16 24

   * - Field
     - Bits
     - Context bits
   * - funnel contents, Y, Co, Cg
     - 3 x 96
     - [386:99]
   * - funnel fill, Y, Co, Cg
     - 3 x 7
     - [98:78]
   * - rate model: fullness less target, bit counts, line class, QP
     - 52
     - [77:26]
   * - size basis of the last extracted group
     - 12
     - [25:14]
   * - size basis of the group before it
     - 12
     - [13:2]
   * - pending flatness
     - 2
     - [1:0]

The store holds six contexts behind a 3-bit index (slice div 2 of slices 0 to 11). Codes 6
and 7 name no context, and a write to either is an assertion failure in simulation.

A slice line ends when its last group is parsed. In the next cycle the group is extracted and
the line is released to the sequencer and the reader. In the switch cycle that follows, the
live state is saved into the context of the finished slice and the next slice's context is
loaded. When the next line is of the same slice nothing is saved or loaded. On the first line of
a slice the state is cleared instead, and each substream takes its first word in the same cycle.
The first group of the next line is parsed in the cycle after the switch, so a slice start costs
two cycles when the next chunk's first words are already read. It takes a third cycle when the
last groups of a line may still need up to nine words and the queue has no room yet for the next
chunk's first read, which happens at a few line ends in the cases. The back end may hold
group_ready low at a line start while it waits for a reorder bank or its above-line words, which
is counted as waiting.

Group interface
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Bits
     - Content
   * - group_valid, group_ready
     - 1, 1
     - a group moves when both are high, group_ready is a back-end flop
   * - group_line_start, group_line_end
     - 1, 1
     - first and last group of a slice line
   * - group_first_line
     - 1
     - line 0 of the slice
   * - group_context, group_slice
     - 3, 4
     - context (slice div 2) and slice in the picture line
   * - group_index, group_line
     - 8, 16
     - group inside the slice line, line inside the slice
   * - group_qp, group_qlevel
     - 5, 15
     - QP of the group, quantization level of component c at [5c+4:5c]
   * - group_midpoint
     - 3
     - component c is predicted from the midpoint
   * - group_ich, group_ich_index
     - 1, 15
     - history mode, index of pixel p at [5p+4:5p]
   * - group_residual
     - 108
     - signed quantized residual of component c and pixel p at [36c+12p+11:36c+12p]
   * - group_bp, group_bp_vector
     - 1, 3
     - block prediction and its vector index
   * - next_valid, next_context, next_first_line
     - 1, 3, 1
     - the slice line after the current one, from the transfer of its first group

Status
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Output
     - High in a cycle in which
   * - stat_group
     - a group was parsed
   * - stat_slice_start
     - the front end released a slice line or switched slice state
   * - stat_parse_stall
     - a group could not be parsed because the window was short of words that are already
       in the rate buffer
   * - stat_wait
     - a group could not be parsed for any other reason: the rate buffer lacks the units, or
       the back end holds group_ready low
   * - err_chunk
     - a slice line took its first word past its chunk end

Verification
~~~~~~~~~~~~

Two benches in tests/unit/slice_dec run every case of tests/cases in Verilator. Both feed the
case's stream through dscd_demux into the rate-buffer models.

* The front-end bench compares every parsed group with the model's trace (QP, quantization
  levels, mode and BP vector, midpoint flags, residuals or history indices, bit count) for both
  decoders. It runs once with the back end always ready and once with group_ready low every
  seventh cycle.
* The slice-decoder bench runs both dscd_slice_dec with line-bank models and compares every
  reorder-bank write with the case's decoded pixels. It runs with two release delays of the
  reorder banks (20 and 400 cycles), and three times more with a release delay of 20 and an
  input that offers a stream word only every third, fourth or ninth cycle, so the decoders
  often wait for rate-buffer data. One word in 4.3 cycles is a link's pace at 8K60 and 12 bpp.

Both check the chunk-error count of each decoder and that the picture ends.

A third bench (make unit-sequencer) runs the two sequencers alone, without rate buffers,
through pictures longer than 32,768 lines, which no case reaches. The pictures have slices
of 12 pixels, two a line with 18-byte chunks and three a line with 20-byte chunks, and
32,770 and 32,772 lines in slice rows of 3,277 and 2,731. Every slice line is compared as it
is popped with the line expected from the chunk layout: context, slice, line, flags, start
and end unit with their lanes, and chunk size. The unit counts wrap past 2^16 on the way.
After the last line both sequencers must be idle.

The slice-decoder bench also measures the decode latency of every group, as the
specification defines it in the section Decode pipeline and latency. A monitor
(latency_monitor.sv) follows each mux word by hierarchical references from the read that
completes it through the queue, the window and the funnels to the parses that take its bits.
It follows each group to the reorder write that holds its last pixel, and the cycles of
waiting are left out. As a check on its own bookkeeping, the monitor compares the bits it
holds for each substream with the funnel fill in every cycle. A run fails when a group
exceeds 10 cycles or cannot be measured. Groups decoded from zero words past their chunk end
(8 in cut, 21 in short) have no read and are listed as such. The runs give these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench
     - Cases
     - Result
   * - front end against group traces
     - 13 with traces, 2 ready patterns
     - all groups match
   * - slice decoder against reorder words
     - 16, 5 runs each
     - all words match
   * - decode latency of every group
     - 16, 5 runs each
     - 10 cycles in every case

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 20 20 20

   * - Case
     - bpp
     - Slices
     - Groups a run
     - Latency, cycles
     - Read to write, cycles
   * - carry
     - 12
     - 3
     - 384
     - 10
     - 810
   * - carry1
     - 12
     - 1
     - 512
     - 10
     - 310
   * - cut
     - 12
     - 4
     - 504
     - 10
     - 843
   * - fmt8
     - 8
     - 4
     - 1,024
     - 10
     - 500
   * - hiqp
     - 6
     - 2
     - 320
     - 10
     - 476
   * - ich
     - 8
     - 10
     - 1,280
     - 10
     - 1,296
   * - k8
     - 12
     - 10
     - 10,240
     - 10
     - 2,150
   * - one
     - 12
     - 1
     - 768
     - 10
     - 309
   * - partial
     - 6
     - 2
     - 512
     - 10
     - 395
   * - range10
     - 6
     - 4
     - 1,536
     - 10
     - 830
   * - s12
     - 10
     - 12
     - 5,088
     - 10
     - 1,831
   * - short
     - 6
     - 4
     - 235
     - 10
     - 1,242
   * - tail
     - 6
     - 2
     - 576
     - 10
     - 391
   * - three
     - 12
     - 3
     - 768
     - 10
     - 452
   * - thru
     - 12
     - 10
     - 10,240
     - 10
     - 2,168
   * - two
     - 12
     - 2
     - 768
     - 10
     - 429

The figures are from make unit-decoder on the RTL of aab9893, those of short and tail on the
RTL of 696cfda. Latency is the largest over the
five runs of a case. Read to write is the largest interval taken literally, waiting included,
over the three runs with a word every cycle or every third cycle. The slower runs stretch it
by waiting alone.

Before aab9893 the reader staged the last words of a chunk that starts off lane 0 in a read
step of their own, one cycle after the chunk's last read. Groups whose last bits lay there
took 11 cycles, which range10 showed in all five runs. The bench's list of known misses
(listed_misses.txt) held those five runs and is now empty. The script still fails a run that
is listed and passes, which we checked once by listing range10 again.

With two extra register stages in the reorder write path (on a copy of the RTL before
aab9893, with rob_done delayed to match) every word still matched, and the check failed every
run at 12 cycles, 13 in range10.

Slower inputs stopped the decoders before the fix of the room count. With a word every fourth
or ninth cycle, k8, one, two, three and thru stopped before the end of the picture (timeout at
400,000 cycles). A decoder releases a line's first unit as soon as the sequencer has walked the
line, which with a slow input is ahead of the words written; the demultiplexer's room count,
written minus released, then wrapped below zero and, compared unsigned, held ready low for good.
The room count is now compared signed, and a line's first unit counts as arrived only once the
written count is past it. The bench runs every case with a word every fourth and every ninth
cycle as well, and all 80 runs finish.

Rare read steps
~~~~~~~~~~~~~~~

The monitor also counts two read steps of the reader that only two cases reach, and the
script fails when a run of the full case list reaches either in none of its runs:

* A chunk's last step stages five words only when the bytes that its first step left over
  (1 to 5, from lanes 1 to 5 and 7) and the bytes of the last step add up to 25 or more. The
  fifth word is then the chunk's partial last word. The 187-byte chunks of tail, from lanes
  1 to 5, end 20 to 24 bytes into their last step, and its slice lines of up to 186 bytes
  take the last whole word that such a step stages. It gives 10 such steps a run.
* A chunk is read in a single step when its bytes and start lane fit in 24 bytes. The first
  line of a slice needs at least six mux words (36 bytes), so such a chunk always cuts a
  first line short. short has 18-byte chunks and reads all of its 32 chunks a run in one step,
  with a chunk error on every first line.

No other case reaches either step, and the top-level bench's twelve runs reach neither. We
checked both on copies of the RTL. With the five-word step cut to four words, tail fails in
all five runs, with 4 false chunk errors in each decoder. With the word slots of a single-step
chunk taken as after an earlier step, short fails in all five runs, with 144 of 192 reorder
words wrong. With both cases removed, the script fails on the counts.

Random unit tests cover what the cases do not reach: the setup stage and the parse against a
bit-serial parse (long prefixes, history groups, every QP), the extractor for residual sizes 0 to
11 at every offset, and the rate model over random parameter sets with unsorted thresholds and
crossed QP bounds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit test
     - Trials
     - Result
   * - setup and parse
     - 20,000 groups
     - all match
   * - extractor
     - 180,000 residuals
     - all match
   * - rate model
     - 41,762 QP values
     - all match

The depth of the single-cycle paths was estimated with a generic mapping of the whole front end
to the kit's slow LVT cells, without placement or buffering:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Gates
   * - QP update to the setup registers
     - 31
   * - extraction to the setup registers
     - 30
   * - parse loop, funnel to funnel
     - 30
   * - take count into the window and the queue pointers
     - 30
   * - fullness update
     - 30

All are above the 20 to 25 gates of a cycle at SS. The two setup paths follow from the coding's
two-group lag, because QP and the size basis of group n+1 depend on group n-1, whose bits are
known only at the end of the cycle before. Placed timing will give the real figures.
