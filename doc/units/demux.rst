Demultiplexer
-------------

dscd_demux runs on dsc_clk with dsc_rst_dsc_n. It takes the 128-bit input words, cuts the
picture into chunks at byte granularity and writes every 64-bit half of a word into the
rate buffer of each decoder that owns at least one byte of it. Slice s belongs to decoder
s mod 2, and a picture holds its chunks in the order line 0 slice 0, line 0 slice 1, and so
on. The unit never looks inside a chunk, so the decoder finds the start of each chunk from
chunk_size alone (Coding definition, section Chunks and the rate buffer).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Function
   * - pps, cfg_valid
     - 768, 1
     - in
     - settings of the dsc domain; pic_width, pic_height, slice_width and chunk_size are
       copied into registers of the unit
   * - hold_sop
     - 1
     - in
     - a commit waits for the dsc domain; no new picture may start
   * - din_data, din_valid, din_sop
     - 128, 1, 1
     - in
     - input word, taken when din_valid and din_ready are both high
   * - din_ready
     - 1
     - out
     - flop output
   * - rb0_we, rb0_waddr, rb0_wdata
     - 3, 18, 192
     - out
     - write port of the three rate-buffer macros of decoder 0 (macro m at we[m],
       waddr[6m+5:6m], wdata[64m+63:64m]), flop outputs
   * - rb1_we, rb1_waddr, rb1_wdata
     - 3, 18, 192
     - out
     - the same for decoder 1
   * - rb0_wr_count, rb1_wr_count
     - 16, 16
     - out
     - units written since reset, modulo 2^16, flop outputs that change at the edge at which
       the macros take the last of these units
   * - rb0_rd_count, rb1_rd_count
     - 16, 16
     - in
     - units released by the decoder, modulo 2^16, registered at the input
   * - idle
     - 1
     - out
     - no picture in progress and no start word waiting to be processed
   * - err_sop
     - 1
     - out
     - one-cycle pulse for a word dropped before a start word or a start word inside a picture
   * - err_slices
     - 1
     - out
     - one-cycle pulse when a dropped picture starts (more than 2 x SLICE_CONTEXTS slices a
       line, or settings that the check flags)

Chunk cutting
~~~~~~~~~~~~~

Every word taken at the port is first registered, so that the path from the din pins ends
at a flop and the cut logic starts from flops. The cut state describes the registered word:
chunk A holds its byte 0, rest is the number of bytes of A from there on, and chunk B is the
chunk after A. For A we keep its decoder, the first pixel after its slice and the number of
picture lines below its line. The decoder of B follows from A: slice parity toggles, and at
a line wrap it returns to decoder 0. With an odd slice count, the last slice of a line and
slice 0 of the next line both belong to decoder 0.

chunk_size must be at least 16 bytes. A word then holds bytes of at most two chunks, and
the first word of a picture belongs to decoder 0 alone. The halves of the registered word
(bytes 0 to 7 and 8 to 15) are owned as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Half
     - Chunk A owns it
     - Chunk B owns it
   * - low
     - always
     - when rest < 8 and A is not the last chunk of the picture
   * - high
     - when rest > 8
     - when rest < 16 and A is not the last chunk of the picture

A half is written to the union of the decoders of its owners, so a half shared by chunks of
both decoders reaches both in the same cycle, and a half shared by two chunks of one decoder
is written once. Halves that hold only the zero padding after the last chunk of a picture
are not written. When the word ends inside A, rest drops by 16. When A ends inside the word
or at its end, B becomes A with rest increased by chunk_size minus 16.

Each decoder gets up to two units a cycle, the low half first. Unit i goes to macro i mod 3
at row (i div 3) mod 64. We keep the macro of the next unit one-hot and a row counter per
macro that counts the writes to that macro. The write enables, addresses and data of both
decoders are registered at the output, together with the two unit counts, so a write
reaches its macro one cycle after the word is cut and the count shows it at the same edge.
Decoder 1 is placed about 250 um from the unit, and these flops leave that distance to a
path without logic.

Flow control
~~~~~~~~~~~~

din_ready is a flop gated with the unit's reset. It is high in a cycle when the dsc domain holds settings, the unit is
out of reset, no commit blocks a new picture, and each buffer holds at most 186 units, that
is the unit's own write count minus the registered rb_rd_count is at most 192 minus 6. When
din_ready is decided, up to three words can still reach a buffer before the count shows
them: the word in the input register, the word taken in the same cycle and the next one.
Each brings at most two units, so a buffer never holds more than 192 units. Both buffers are
checked for every word, because the check has to be decided a cycle before the word is
seen. This never deadlocks (see the section Rate buffer).

The registers at both ends of the counts keep this margin. The room check uses the count of
cut units, which runs one cycle ahead of the units in the macros, so units in the output
register already count as held. The release count arrives one cycle late (and later still
through the decoder's own registers), so the room looks smaller than it is and never larger.
Neither lag can overwrite an unread unit, so the margin stays at six units. The lag only
delays din_ready after a release by a few cycles, which the 192-unit buffer absorbs at any
rate the decoders can read.

Picture start and end
~~~~~~~~~~~~~~~~~~~~~

Between pictures the unit waits for a word with din_sop. Words without din_sop are taken and
dropped, each with an err_sop pulse, so a source that starts in mid-picture cannot stall the
input. A word with din_sop inside a picture pulses err_sop and is taken as data of the
running picture, because the decoders cannot be stopped in mid-picture short of a reset.
The unit counts the picture to its end by slice position and line, and the next word is
again expected to carry din_sop, so the stream realigns at the first start word after the
running picture.

The unit copies pic_width, pic_height, slice_width and chunk_size from pps into registers in
every cycle and derives the last line number from the copy one cycle later, so no path
starts at the settings of the dsc domain and runs through the cut logic. cfg_valid is
delayed by two cycles, and hold_sop is stretched by two, so a picture starts only when both
stages hold the settings of the commit. A start word is cut with the copies of the cycle in
which it leaves the input register.

A commit that waits for the dsc domain raises hold_sop. din_ready then falls between
pictures, after the last word of the running picture has been taken. Because din_ready is a
flop, one more word can arrive in the first cycle of the hold. If it carries din_sop, it
stays in the input register, idle stays high so that the commit can be made, and the word is
processed in the third cycle after hold_sop falls, with the new settings.

idle is high when no picture is in progress and the input register holds no start word that
is about to be processed.

Dropping a picture
~~~~~~~~~~~~~~~~~~

Beside the last line number, the unit derives one more flag from its copies of the settings:
pic_width > 2 x SLICE_CONTEXTS x slice_width, a 20-bit compare of registers into a register,
ORed with the result of the settings check below. While the flag is set, the words of a
picture are taken and cut as usual, but the write enables of both decoders stay low, so no
unit is written and neither count moves. din_ready then depends only on the settings and
the commit hold, and the link is never held. err_slices pulses in the cycle after the start
word is cut, once a picture, and sets ERROR.DROPPED. The flag follows the same settling as
the last line number, so it holds the settings of the commit for the whole picture.

The settings check (dscd_demux_check, instance u_check) flags the settings that the
specification drops besides too many slices. It keeps its own copy of pic_width,
pic_height, slice_width and chunk_size and starts again whenever the settings differ from
it. Its sequence and the sizes it gives the cut logic are derived in the specification,
section Settings outside the supported streams. Its results are registered, and its busy
output joins hold_sop in front of the commit stretch, so a start word waits for the
check exactly as it waits for a commit. The copies of pic_width, slice_width, chunk_size
and pic_height take the check's counting sizes, which equal the settings for every picture
that is not dropped.

Reset
~~~~~

dsc_rst_dsc_n clears the cut state, the unit counts, the input register's valid flag and
din_ready. The decoders are cleared by the same reset, so both sides of each rate buffer
restart from unit 0. A picture cut by the reset is lost, and the next picture must start
with its start word. din_ready is low during the reset and in the first cycle after it, and
stays low until cfg_valid has been high for three cycles and the settings check, which
restarts with the reset, has ended (101 cycles).

The ready flop is cleared only at the first dsc_clk edge inside the reset, and that edge
also clears the input register. din_ready is therefore gated with dsc_rst_dsc_n, which
falls together with dsc_rst_n, so a word offered at that edge is not counted as taken by
the source.

Outcomes at one edge
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - din word offered in the first cycle after the reset ends
     - Not taken, since din_ready is still low from the reset.
   * - Start word taken in the cycle in which the last word of a picture is processed
     - The next picture starts in the following cycle, without a gap.
   * - din_sop in a word that straddles two chunks inside a picture
     - Taken as data. Both halves are written to their owners as usual, and err_sop pulses.
   * - hold_sop rises in the cycle in which a start word is taken
     - The word is held in the input register until hold_sop falls.
   * - Settings change at the edge at which hold_sop falls, with a start word held
     - The word waits two more cycles and is cut with the new settings.
   * - Release count and write count change at the same edge
     - The order is free. The room check uses the registered release count and is always on
       the safe side.

Timing
~~~~~~

The path from the din pins ends at the input register. The write pins of the macros and the
unit counts are flop outputs, and rb_rd_count ends at a flop, so the long wires to decoder 1
carry no logic. The loop of the cut state (rest, slice position and lines) computes the step
from the registers and from the picture start side by side and selects between them last.
Its settings come from the unit's own copies. A generic synthesis (yosys, ASAP7 LVT SS cells
through abc, an estimate and not the project's synthesis) gives a longest path of 12 cells
and 2,600 cells with 831 flops, of which 426 hold the registered write ports.

Verification
~~~~~~~~~~~~

tests/unit/stream/demux_tb.sv drives pictures of random bytes through the unit into the
six macro models and reads every unit back at a random pace, releasing it after the read.
A byte model in the testbench computes, for each 64-bit half of the stream, the decoders
that own one of its bytes, and every unit read must equal the next half expected for its
decoder. The testbench also checks that no buffer ever holds more than 192 units. Like a commit, a
change of settings raises hold_sop for a cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Result
   * - din_ready low without settings, high three cycles after cfg_valid once the settings
       check after the reset has ended
     - passed
   * - din_ready low for 98 to 104 cycles after a change of settings between pictures
     - passed
   * - three slices of 480 at 9 bpp, 540-byte chunks, two pictures
     - passed
   * - twelve slices of 636, 600-byte chunks
     - passed
   * - sixteen and thirteen slices of 480, 600-byte chunks: no unit written, no cycle with
       din_valid high and din_ready low inside the picture, one err_slices pulse each, then
       twelve slices of 636 written as usual
     - passed
   * - one slice with 16-byte chunks, five slices with 17-byte chunks, two slices with
       1,536-byte chunks
     - passed
   * - two pictures each of 1,540 wide in slices of 480, 96 in slices of 192, slice_width
       0, 8-byte chunks, pic_height 0, pic_width 0 and slices of 484, at the length the
       specification counts: no unit written, no stall, one err_slices pulse a picture, no
       err_sop (the count ends exactly at the picture's last word), then three slices of
       480 written as usual
     - passed
   * - slow reader (10% of cycles) with gaps in din_valid
     - passed
   * - two words before the first start word (two err_sop pulses)
     - passed
   * - start word inside a picture (one err_sop pulse, taken as data)
     - passed
   * - hold_sop toggled at random over 24 back-to-back pictures
     - passed
   * - reset in mid-picture with din_valid high across it, then a whole picture
     - passed
   * - streams of the generated cases one, two, three, fmt8, ich, hiqp, cut, carry and
       carry1: every mux word that the model's decoder takes starts at the unit and lane
       that the model gives (words past a chunk end have none and are skipped)
     - passed

Each check was seen to fail on a changed copy of the unit (room limit, ownership compare,
decoder of B at a line wrap, start-word hold). The check of dropped pictures failed with the
write enables left on (units written beyond the expected stream) and with the compare taken
as greater or equal (the twelve-slice pictures never arrived). The new checks failed on the
unit of release 1.1, which has no settings check: din_ready low for 3 cycles after a change,
then units written for the dropped settings, no err_slices pulse among 14 pictures, 13 start
words taken as data and 60 stall cycles, and the three-slice picture after them never
arriving.
