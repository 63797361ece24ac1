Pixel FIFO
----------

dscd_pix_cdc carries the reformatter's words from dsc_clk to pix_clk. It holds 8 words of
123 bits in flops: four pixels in 120 bits and the markers sol (first word of a line), eol
(last word of a line) and sof (first word of a picture). Each side keeps a 4-bit binary
pointer and its Gray code, and each Gray pointer reaches the other side through a
two-stage dscd_sync. The write side is full when its pointer equals the synchronized read
pointer with the two upper bits inverted, and the read side holds a word when the pointers
differ. The read side shows the head word on rd_data while rd_valid is high, and rd_en
takes it.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Width
     - Dir
     - Function
   * - wr_clk, wr_rst_n
     - 1, 1
     - in
     - dsc_clk_g and dsc_rst_dsc_n
   * - wr_peer_rst_n
     - 1
     - in
     - pix reset synchronized into dsc_clk (pix_rst_dsc_n)
   * - wr_valid, wr_ready
     - 1, 1
     - in, out
     - a word moves when both are high
   * - wr_data, wr_sol, wr_eol, wr_sof
     - 120, 1, 1, 1
     - in
     - word and markers
   * - rd_clk, rd_rst_n
     - 1, 1
     - in
     - pix_clk_g and pix_rst_pix_n
   * - rd_peer_rst_n
     - 1
     - in
     - dsc reset synchronized into pix_clk (dsc_rst_pix_n)
   * - rd_valid, rd_en
     - 1, 1
     - out, in
     - the head word is taken when both are high
   * - rd_data, rd_sol, rd_eol, rd_sof
     - 120, 1, 1, 1
     - out
     - head word and markers

Depth
~~~~~

Eight words is the smallest power of two that keeps the full output rate. After the reader
takes a word, the write side sees the free place two or three dsc_clk cycles later, writes
it in the next cycle, and the read side sees the new word two or three pix_clk cycles after
that, about 10 ns or six pix_clk cycles in all. With four words the reader was measured to
get 834 words in 1,000 cycles, with eight it gets one every cycle. In trial syntheses the
FIFO took about 2,800 cells with 8 words and about 7,200 with 16, almost all of it storage
and read select, which is why we did not take 16.

Clearing both sides
~~~~~~~~~~~~~~~~~~~

A reset of either domain clears both pointers, so neither side can see words of the other
side's past. The write side runs when wr_rst_n is high and wr_peer_rst_n, passed through two
more dscd_sync stages, is high. The extra stages are there because the pix reset is
asserted asynchronously and the reformatter, which samples wr_ready, is not reset by it. The
read side runs when rd_rst_n and rd_peer_rst_n are both high. While a side does not run, its
pointer is 0 and wr_ready or rd_valid is low.

After a clear the write side takes and drops words until a word with sof, which it writes
as the first word, so the read side sees nothing until the next picture starts. The FIFO is
empty all that time, so a word is never refused while dropping.

Take the FIFO with write pointer 21 and read pointer 13 (the FIFO is full, the pointers
wrapped). A pix reset alone clears the read pointer at the next pix_clk edge and the write
pointer at most three dsc_clk edges later, so the write side can add at most two words into
places that are cleared with it. A dsc reset alone clears the write pointer at the next
dsc_clk edge and the read pointer at the next pix_clk edge. In both cases each side leaves
its clear with both pointers at 0, and its synchronizer has held the other side's cleared
pointer for at least two cycles.

The synchronizers are cleared only by their own side's reset and keep sampling through a
clear caused by the other side. This needs a minimum reset length. A pix reset reaches the
write pointer at most 3 x 1.25 ns after its assertion. The read side leaves its clear at
least one pix_clk cycle after the release, and its synchronizer needs the cleared write
pointer for two read cycles and one more for a late sample, so T + 1.68 ns must cover 3.75 ns
plus three read cycles, which gives T of at least 7.1 ns. A dsc reset needs 4.6 ns by the
same count. We ask for 8 pix_clk cycles (13.5 ns), which is the specification's minimum length of
dsc_rst_n and pix_rst_n.

Outcomes at one edge
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Word offered in the first cycle after the write side's clear ends
     - Taken. It is written if it carries sof, otherwise dropped.
   * - rd_en in the first cycle after the read side's clear ends
     - No effect. rd_valid stays low until a word written after the clear has crossed.
   * - Write and read in the same cycle with the FIFO full
     - The write waits. wr_ready shows the read two or three dsc_clk cycles later.
   * - Write and read in the same cycle with one word
     - Both take place. The new word is seen by the read side two or three pix_clk cycles
       later.

The storage flops are written on dsc_clk and read through the read select on pix_clk. A
word is written at least two pix_clk edges before its pointer can be seen, so the path from
the storage to the output stage takes the same maximum delay as the Gray pointers and has
no hold check.

Pixel output stage
------------------

dscd_pix_out runs on pix_clk with pix_rst_pix_n and takes the dsc reset as peer_rst_n. It
counts the lines from the frame start strobe, classifies each line, and for an active line
takes active_words words from the FIFO, one a cycle, so that the first one is sampled at
edge n + LINE_DELAY after the strobe sampled at edge n. Every output is a flop, and pix_data
is 0 outside data enable.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Width
     - Dir
     - Function
   * - line_delay, hsync_width, v_start, vsync_lines
     - 16, 12, 12, 12
     - in
     - PIX_TIMING0 to PIX_TIMING2 of the pix domain
   * - active_words, active_lines, cfg_valid
     - 12, 16, 1
     - in
     - pic_width / 4, pic_height and the pix domain's settings flag
   * - pix_line_start, pix_frame_start
     - 1, 1
     - in
     - strobes from the timing generator
   * - rd_valid, rd_en, rd_data, rd_sol, rd_eol, rd_sof
     - 1, 1, 120, 1, 1, 1
     - in, out, in
     - read side of the pixel FIFO
   * - pix_data, pix_de, pix_hsync, pix_vsync
     - 120, 1, 1, 1
     - out
     - pixel outputs
   * - idle
     - 1
     - out
     - between frames, the pix domain may take new settings
   * - err_underflow, frame_done
     - 1, 1
     - out
     - one-cycle pulses

Line timing
~~~~~~~~~~~

For a strobe sampled at edge n:

* pix_hsync is loaded at edge n and is sampled high from edge n+1 to edge n+HSYNC_WIDTH.
  HSYNC_WIDTH 0 gives no pulse.
* pix_vsync is loaded at edge n, so it changes where pix_hsync rises. It is high on lines 0
  to VSYNC_LINES-1.
* Each pulse counts down the length loaded with it, in cycles for pix_hsync and in line
  strobes for pix_vsync, which rises only at a frame start strobe. Settings taken after the
  last active line therefore change the next pulse and never the one that runs.
* At edge n+1 the line is classified against V_START and V_START + pic_height, and for an
  active line a counter is loaded with LINE_DELAY - 3.
* When the counter reaches 0, a word is due in each of the next active_words cycles. The
  word due in the cycle before edge e is taken at edge e into pix_data together with
  pix_de, so pix_de is sampled high from edge n+LINE_DELAY for active_words cycles.

The smallest LINE_DELAY at which this holds is 3, and values 0 to 2 act as 3. A word is
taken at edge n + LINE_DELAY - 1 when it is at the FIFO head in the cycle before, that is,
when the reformatter wrote it at least about three pix_clk cycles earlier, the time of the
Gray-pointer synchronizer.

An active width of 0 words comes only with a pic_width of 0, whose picture is dropped. Such
a line is still classified as active, but blank_width keeps pending low, so no word is due,
pix_de stays low and neither err_underflow nor frame_done pulses. pending must stay low
there because words_left, loaded with 0, would wrap and count 4,096 words, keeping pix_de
high until the next strobe (release 1.2 and earlier did this).

The frame has four regions: no frame (after reset, until the first frame start strobe),
before the picture (lines 0 to V_START-1), active, and after the picture. The region after
the picture lasts until the next frame start strobe, so settings taken there with another
V_START or pic_height cannot open a second active window in that frame. Strobes before
the first frame start are ignored and the sync outputs stay low. Lines are counted from the
frame start strobe. The strobe spacing rule of the section Pixel output of Ports and
registers applies. A strobe sampled at edge n while the words of the previous line are
still due starts the new line. The old line's words sampled at edges n+1 and n+2 are
still sent at their positions, and the later ones are dropped.

Taking words
~~~~~~~~~~~~

A word due is taken when the FIFO head belongs to the current output line at the current
position: its sol and eol markers must match the first and last position, and its picture
line must be the output line. The picture line of the head is counted from the sof word by
the eol words taken or dropped since. A picture is bound to a frame by its sof word, which
can only be taken as the first word of the first active line.

Words that can no longer be shown are dropped as soon as they reach the head:

* words of a picture that is not bound to the current frame, in any region,
* words of lines above the current output line, and words of the current line after a word
  of it was missing,
* words after the last active line of the frame, except a sof word,
* a sof word that arrives after the first active line of its frame has begun, together with
  the rest of its line, so the later lines of that picture are still shown at their own
  places.

A sof word that reaches the head before the first active line, or after the last active
line of a frame, waits for the next first active line.

Underflow
~~~~~~~~~

A word due that cannot be taken is an underflow. err_underflow pulses once for that line,
pix_data is 0 for the rest of the line while pix_de keeps its timing, and the late words of
the line are dropped as they arrive, up to and including its eol word. The next line is
taken normally if its words are at the head in time. Every word of the FIFO is therefore
either shown at its own line and position or dropped, and a picture is never shifted.

frame_done pulses when the last word of the last active line is due, shown or not. idle is
high after the last active line until a frame start strobe is classified, while no frame has
started since reset, while cfg_valid is 0 and during a reset. It is low in the cycle in
which a strobe waits to be classified, so that settings never change between a strobe and
its classification.

Reset
~~~~~

While pix_rst_pix_n, peer_rst_n or cfg_valid is low, the unit is cleared at every pix_clk
edge. From the first such edge pix_de, pix_hsync and pix_vsync are low, pix_data is 0,
rd_en is low, and strobes are ignored. After
the last of them rises, the unit waits for the next frame start strobe. The FIFO is cleared
by the same resets, and the first word that it then delivers is a sof word, which binds the
next picture to the first frame that can take it.

Outcomes at one edge
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Strobe in the first cycle after a reset ends
     - Taken if it is a frame start strobe and cfg_valid is high, otherwise ignored.
   * - Settings taken at the edge that samples a frame start strobe
     - The new settings apply to the whole frame, except the pix_hsync pulse of line 0 and
       the pix_vsync pulse, which start at that edge with the settings held before it.
   * - Word reaches the FIFO head in the cycle in which it is due
     - Taken.
   * - Word reaches the FIFO head one cycle after it was due
     - Underflow for that line. The word and the rest of its line are dropped.
   * - sof word at the head after the last active line
     - Waits for the first active line of the next frame.
   * - Peer reset during data enable
     - pix_de falls at the next edge and the outputs stay low until the next frame start.

Verification
~~~~~~~~~~~~

tests/unit/stream/pix_cdc_tb.sv runs the FIFO with dsc_clk at 1.25 ns and pix_clk at
1.684 ns through the project's reset synchronizers. Every word carries its number, and a
model keeps the words that must come out: a read that does not match the next expected word
is an error, so a stale, phantom or lost word is found. Words taken in the cycles between a
reset and the write side's clear may only be read before the read side's clear. It also
checks that wr_ready and rd_valid are low while their side is cleared.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Result
   * - streaming with a slow reader and with a slow writer
     - passed
   * - full rate, at least 999 words in 1,000 pix_clk cycles
     - passed
   * - dsc reset alone and pix reset alone, each with the FIFO empty, at one word and full
     - passed
   * - each reset alone at write 21 read 13 and at write 23 read 18
     - passed
   * - 40 resets of one or both domains at random points of traffic, at the minimum length
       of 8 pix_clk cycles and up to three cycles more
     - passed

tests/unit/stream/pix_out_tb.sv drives the strobes with 12 lines of 40 cycles, 6 active
lines of 8 words from line 3, HSYNC_WIDTH 5 and VSYNC_LINES 2, feeds a FIFO model whose
words become visible at set cycles, and checks pix_de, pix_data, pix_hsync and pix_vsync at
every edge against a schedule computed from the strobes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Result
   * - strobes without settings and before the first frame start are ignored
     - passed
   * - LINE_DELAY 3, 4, 31 exact, and 2 acting as 3
     - passed
   * - a whole line late, half a line late, a picture two lines late (one underflow pulse
       for each line, the rest of the frame exact)
     - passed
   * - next picture waiting behind the current one in the FIFO
     - passed
   * - own reset and peer reset during data enable, then a whole frame
     - passed
   * - frame_done once for each frame
     - passed

Each of these checks was seen to fail on a changed copy of its unit.
