Testbench
---------

The top-level testbench dscd_tb drives the block through its ports alone and checks every
output against the specification and the reference model's expected words. It instantiates
the block once, as dut, and reaches into it nowhere. Three files make it up:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Module
     - File
     - Role
   * - dscd_tb
     - tb/dscd_tb.sv
     - clocks and resets, APB master, test cases, the runs, summary
   * - dscd_tb_stream
     - tb/dscd_tb_stream.sv
     - din source with random idle cycles, din_ready checks
   * - dscd_tb_pixel
     - tb/dscd_tb_pixel.sv
     - line and frame strobes, check of pix_data, pix_de, pix_hsync and pix_vsync

Clocks and resets
~~~~~~~~~~~~~~~~~

dsc_clk takes its period from +period_ns (1.25 ns), pix_clk runs at 1.6835 ns (1.4 ns in the
throughput run only) and pclk at 10 ns. scan_clk, test_mode, scan_en and scan_in are held
at 0. The clocks start at unrelated phases. All three resets fall 1 ps after time 0, ahead
of every clock edge, so that the reset synchronizers see a falling edge from any start
value, and are released after 90 ns. The outputs are judged from 60 ns on.

Every reset applied in mid-run lasts exactly its minimum from the section Resets:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Length
     - Placement
   * - dsc_rst_n, pix_rst_n
     - 13.5 ns
     - at a falling pix_clk edge, or a set delay after a pix_clk or pclk edge, and so at
       no fixed phase of dsc_clk
   * - presetn
     - 30 ns
     - 0.5 ns after a rising pclk edge, so that the APB access that follows the release is
       set up for the next rising edge
   * - all three
     - 13.5 ns and 30 ns
     - asserted together, dsc_rst_n and pix_rst_n released first

Only one reset is longer, the one released just before a frame start (59 pix_clk
cycles), because there the release must fall on a given pix_clk cycle.

Every input changes at the falling edge of its clock, and every output is read at the
falling edge, where it holds the value that the next rising edge samples. The one
exception is the APB access that starts together with the release of presetn. pready, APB
read data and pslverr are read a quarter pclk period before each rising edge of the access
phase, and the master waits while pready is low. In every pclk cycle pready must be low from the
assertion of presetn to the second rising edge after its release, and high otherwise. A
line strobe driven at falling edge s is therefore sampled at rising edge n = s + 1, and the
monitor expects pix_de from falling edge s + LINE_DELAY for pic_width/4 cycles and
pix_hsync from s + 1 to s + HSYNC_WIDTH.

Test cases
~~~~~~~~~~

Each run loads its cases from tests/cases with $readmemh: pps.hex (PPS0 to PPS23),
stream.hex (din words), settings.hex (sizes and expected chunk errors) and one file of
expected pix_data words for each output format it uses. A case whose settings the block
drops (listed in the document Ports and registers, section Dropped pictures) has no pixel
files, and its settings.hex expects ERROR.DROPPED and no pixels counted. The bench derives
the picture and slice sizes, the number of din words and whether the picture is dropped
from the parameter set itself, checks them against settings.hex, and fails when a file is
shorter than the parameter set requires. The settings are written over APB and committed
before the first picture, exactly as firmware would.

Stream source
~~~~~~~~~~~~~

dscd_tb_stream sends queued pictures word by word, with din_sop on the first word. Before a
word it inserts an idle cycle with a chance set per run (0 to 20%), and idle cycles carry
random data. A word is held until it is taken. It fails the run when din_ready is high:

* at any falling dsc_clk edge while dsc_rst_n is low, and in the first two cycles after
  the release,
* before the first commit, while the apb run holds a word at the port.

Pixel monitor
~~~~~~~~~~~~~

dscd_tb_pixel runs a frame for each queued picture: V_START blanking lines, pic_height
active lines and one more blanking line, each of a fixed number of cycles. The frame starts
together with the picture's stream. In every cycle of a frame it checks:

* pix_hsync and pix_vsync against the last strobe,
* pix_de against the active window of the line,
* every word under pix_de against the expected word of its line and position,
* pix_data = 0 while pix_de is low.

While dsc_rst_n or pix_rst_n is low, pix_de, pix_hsync and pix_vsync must be low from the
third falling pix_clk edge on. The monitor judges nothing at the first two, because the
outputs clear at the first or the second rising edge inside the reset, depending on where
the reset falls in the cycle. A frame start sampled in the first two cycles after the release must
be ignored, so the three stay low for that whole frame. The monitor judges frames again from
the first frame start at least 64 cycles after the release. A mismatch is reported with its frame, line, word,
pixel and the three components got and expected, then counted.

A frame is checked in one of three modes. CHECK wants every word exact. RECOVER, used after a
reset of another domain, an underflow or a starved input, accepts on each line the expected
words up to an underflow and zeros from there to the end of the line, as the section
Underflow specifies. BLANK, for the frame of a dropped picture, wants pix_de on every active
line at its place and pix_data 0 under it. With a pic_width of 0 that place is empty, and
pix_de must stay low on the whole frame. Since pix_de then never rises, the monitor counts
the active lines on which it compared pix_de, and a BLANK frame fails when that count is
not pic_height. The first RECOVER frame that is whole ends the recovery, and the frames
after it are checked in full. Only the frame that the disturbance hits may be broken, so the
next frame start must bring the whole picture again.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Run
     - Cases
     - What it does and checks
   * - workload
     - k8
     - 8K60 timing: 10 slices of 768, 10 bpc, RGB, two pictures, 2,250-cycle lines at 594 MHz,
       LINE_DELAY 256, HSYNC_WIDTH 44. Every word, DE on every line, syncs, no ERROR bit but
       FRAME_DONE, CNT_PIXELS exact, CNT_STALL0 and CNT_STALL1 within 3 a slice line. Gives
       the activity for power.
   * - throughput
     - thru
     - pix_clk 1.4 ns, 1,920 active and 200 blank cycles a line, LINE_DELAY 150, two pictures.
       Prints FIGURE decode_gpix_s = CNT_PIXELS / (CNT_ACTIVE x 1.25 ns) and each decoder's
       group, stall and wait counts. Fails below 2.376, when CNT_PIXELS or the sum of the
       group counts (pixels / 3) is wrong, and when a decoder's stall count exceeds 3 cycles
       a slice line (plan, section Throughput figure).
   * - formats
     - fmt8, hiqp, range10, rcmax
     - 8 bpc in RGB, YCbCr BT.709, BT.601, and both in 4:2:2, five pictures. Each new format
       is committed while the previous picture runs, so it must start exactly with the next
       picture. Then noise at the highest QP, without block prediction, in RGB and in
       BT.601 4:2:2. Then 10 bpc noise at four slices a line with one QP for most rate
       ranges and QPs above 15 in ranges 12 and 14, so that a fullness half a bit off after
       a slice switch, or a wrong QP bound, shows in the pixels. Last, two pictures with
       rc_model_size 65,535, whose fullness stays within 2,048 of 2^27. Range 14 caps the
       QP at 4 and the other ranges allow 12 to 14, so a fullness sum that wraps shows in
       the pixels.
   * - slices
     - s12, s16, ich
     - 12 slices of 636, the most a line can hold, at 8K60 line timing, with 795-byte chunks
       that start in any byte lane. Then 16 slices of 480 with IRQ_ENABLE.DROPPED set: every
       word is taken without a cycle of din_ready low, the frame shows DE with zero data,
       ERROR reads DROPPED, UNDERFLOW and FRAME_DONE, irq is high until DROPPED is cleared and
       CNT_PIXELS does not move. Last, after a new commit, screen content in 10 slices of 96,
       mostly ICH groups, in BT.709, which must be exact.
   * - fewslices
     - one, two, three, carry1, lead, ahead, unread
     - One slice a line over two slice rows, two slices a line, three slices with an odd
       chunk size, and three one-slice streams with carry-over, which must decode exactly:
       carry1, lead (24-byte chunks of a 12 x 4 slice, whose first line reads past the next
       chunk) and ahead (chunks of the average that the 24 lines of a 48 x 24 slice take, so
       that lines read ahead into later chunks). Then unread, two slices of 768 at 24 bpp
       whose lines leave most of their 2,304-byte chunks unread, so the tail of decoder 0's
       last chunk must be released before decoder 1's last chunk can enter. Then the same
       seven pictures with words at a link's pace at 8K60 and 12 bpp (77% idle cycles), so
       the decoders wait for their rate buffers. +only=NAME runs a single one of the seven.
   * - apb
     - fmt8
     - Reset values, read back and reserved bits of every read-write register, writes to
       read-only registers, unmapped offsets and offsets that are not a multiple of 4
       (pslverr, no change, reads 0), din_ready low before the first commit. A commit in mid-picture: COMMIT_BUSY,
       refused settings writes and COMMIT, and the new format from the next picture on. A
       snapshot in mid-picture holds while the counters run, SNAPSHOT with CLEAR_COUNTERS,
       exact counts, irq against ERROR and IRQ_ENABLE, write-1-to-clear. Last, three frames
       with three blank lines below the picture and two commits made after the last active
       line. The first is written within 25 ns of the strobe of the first blank line, inside
       its 40-cycle HSYNC pulse, and sets HSYNC_WIDTH 2, V_START 7 and VSYNC_LINES 13. That
       pulse must still last 40 cycles, the next lines of the frame must show 2-cycle
       pulses, no DE and no VSYNC. The second lowers VSYNC_LINES to 1 while VSYNC is high on
       the blank lines, and VSYNC must stay high to line 12. Both following frames are exact
       in their new settings.
   * - reset_dsc
     - fmt8
     - dsc_rst_n alone, with the pixel FIFO full (blanking line before the first active line),
       at five points of an active line while words cross the FIFO, at about one word (the
       last word of a frame on its way out), empty, in each of pclk cycles 0 to 7 after a
       COMMIT, with a frame start in the first cycle after the release, and after a second
       commit that changes the format and the pixel timing. A din word waits at the port
       through the reset. After every reset the next frame must be exact, in the last
       commit's settings, and a dsc reset with nothing in flight must leave the counters at
       0. One more reset falls 0.1 dsc_clk cycle after the edge that takes the last word of a
       picture, while the next picture's start word is offered and kept through the reset.
       That word must not be taken before the release, and its picture must be exact
       without ERROR.SOP.
   * - reset_pix
     - fmt8
     - The same sequence with pix_rst_n alone.
   * - reset_apb
     - fmt8
     - The same sequence with presetn alone, but for the frame start, which presetn does
       not touch. It must not disturb a single frame. An APB write started in the first
       cycle after the release waits for pready and must take effect. Ahead of the first
       presetn every settings register reads what was written, with each field of
       PIX_TIMING0 to PIX_TIMING2 nonzero. After it PPS0 to PPS23, OUT_FORMAT,
       PIX_TIMING0 to PIX_TIMING2 and CNT_PIXELS read 0, while STATUS shows that both
       domains keep their settings. The settings registers must read 0 after each reset
       around a COMMIT as well, where OUT_FORMAT held code 1 ahead of every second one.
       After each of these resets the settings are written and committed again. A presetn
       after SNAPSHOT with CLEAR_COUNTERS and one picture must zero the snapshot and leave
       the live counters, so the next SNAPSHOT reads the picture's 3,072 pixels.
   * - reset_all
     - fmt8
     - All three resets together, from a random start state, 38 times. Sixteen in successive
       dsc_clk cycles after a COMMIT, while the request crosses into the dsc and pix domains
       and is taken there, and six in pclk cycles 2 to 7, while the answer crosses back.
       Four at points of a picture in the blanking lines and just ahead of the active
       window. Twelve in successive pix_clk cycles of an active line, from two cycles before
       the first word, each at another phase of dsc_clk, so that the reset meets every step
       of a word's passage through the pixel FIFO and its pointer synchronizers. After each,
       STATUS reads 0 and din_ready stays low until the next commit. Two exact pictures at
       the end.
   * - underflow
     - fmt8
     - V_START 0 and LINE_DELAY 24, far below the decoder start-up, then the input held for
       four lines in mid-picture. Both set ERROR.UNDERFLOW and recover line by line, and the
       next frame is exact.
   * - errors
     - cut, carry, partial, tail4, tail2, trim, fmt8
     - A chunk cut short and a carry-over stream at several slices a line. Every word, the
       lost slice lines included, equals the model's decode, and ERROR.CHUNK0 and CHUNK1 are
       as the case expects. Chunks that end in a partial mux word give no chunk error, both
       when the slice lines nearly fill them (partial, tail4, tail2) and when the lines
       leave eight whole words unused (trim). A word without din_sop between pictures sets
       ERROR.SOP and is dropped. Two such words in a row are two events, so the second sets
       ERROR.SOP again once irq has shown the first and it has been cleared. A din_sop inside
       a picture sets ERROR.SOP, the word is taken as data, and both that picture and the
       next are exact.
   * - slices, second part
     - tiny, u_width, u_narrow, u_slice484, u_slice780, u_chunk8, u_slice0, u_height0,
       u_chunk0, u_width0, fmt8
     - Runs after the first part in the same simulation, since sign-off admits at most 12
       runs, and starts from the state that part leaves (all settings written again,
       CNT_PIXELS read first). Nine parameter sets outside the supported streams that held
       release 1.1 in the picture or stalled the link: a width that is no whole number of
       slices, a slice wider than the picture, slices of 484 and 780 pixels, chunks of 8 and
       0 bytes, a slice width, a picture height and a picture width of 0. Each is committed
       and its picture of random bytes is sent with no idle cycle. From its first word on,
       which the settings check may hold as between pictures, every word must be taken with
       din_ready high, the frame must show DE with zero data (DE low throughout for the
       width of 0), and DROPPED must be raised exactly once, which the run counts by
       enabling its irq and clearing it whenever irq shows it. ERROR then reads UNDERFLOW
       and FRAME_DONE (nothing for the pictures of height 0 and width 0), and CNT_PIXELS
       does not move. After each, tiny is committed and must be exact with CNT_PIXELS grown
       by its size, and fmt8 at the end, all without a reset. Lines are pic_width/4 + 48
       cycles with LINE_DELAY 24 to keep the run short. +only=NAME runs a single one of the
       nine.

A run prints BENCH PASS as its last line when nothing failed and at least one word was
compared, and BENCH FAIL with the error count otherwise. A watchdog on simulated time (0.4 to 1.5 ms a run) ends a run that hangs
with BENCH FAIL. The reset_all run is given +verilator+rand+reset+2 +verilator+seed+7 so
that the block starts from random flop values.

Build and run
~~~~~~~~~~~~~

From the repository root, with the kit cell models that the clock wrappers instantiate:

.. code-block:: sh

   FILES="rtl/dscd_pkg.sv rtl/dscd_dec_pkg.sv $(ls rtl/*.sv | grep -v _pkg) rtl/models/*.v tests/cells/*.v"
   verilator --binary --timing -Wno-fatal --build-jobs 4 --top-module dscd_tb \
     $FILES tb/dscd_tb.sv tb/dscd_tb_stream.sv tb/dscd_tb_pixel.sv -Mdir build/bench/obj -o sim
   build/bench/obj/sim +test=workload +period_ns=1.25

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

We made each kind of check fail once on purpose, on copies outside the repository or with
sign-off's mutants:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Report
   * - one bit of one expected word of k8
     - pixel mismatch at row 2, word 1160, in both frames
   * - expected CHUNK flags of the cut case changed
     - ERROR reads 0x12, expected 0x01
   * - LINE_DELAY expected one cycle later, or one earlier
     - DE mismatch at cycle 256 (or 255) of the first active line, then wrong words
   * - HSYNC_WIDTH expected one longer
     - HSYNC low at cycle 45 of line 0
   * - VSYNC_LINES expected one more
     - VSYNC low on line 1
   * - APB slave that ignores paddr[1:0], as before f7b848a
     - read of offset 143 not refused, and it returns the ID
   * - held SOP event lost (mutant of the event crossing)
     - two words without din_sop set ERROR.SOP 1 times after clearing, expected 2
   * - partial-word flag written four queue places off (mutant)
     - ERROR reads 0x12, expected 0x10, after the partial case
   * - flag of word 1 of a read step written four queue places off in decoder 1 (mutant 4
       of sign-off run s3, made by hand)
     - ERROR reads 0x12, expected 0x10, after the tail4 case and again after tail2
   * - the same for word 3 or 4 of a read step (by hand)
     - the same report after the tail4 case
   * - the same for word 5 of a six-word read step (by hand)
     - the same report after the trim case
   * - QP bound of range 12 without bit 4 in decoder 1 (mutant)
     - pixel mismatch in row 0 of the range10 frame
   * - reader of ec03dce, which holds a one-slice stream's last units until the next chunk
       is listed (fewslices +only=lead, +only=ahead)
     - lead: the 12 words of row 0 zero, ERROR 00000014; ahead: 276 of 288 words wrong from
       row 1 on, ERROR 00000014
   * - reader of ec03dce, which keeps a decoder's last chunk tail held (fewslices
       +only=unread)
     - slice 1 of row 1 zero (192 of 768 words wrong), ERROR 00000014
   * - demultiplexer of ec03dce, whose din_ready falls one dsc_clk edge after dsc_rst_n
     - reset_dsc: din_ready high during the dsc reset, then the picture after the reset
       with the start word at the port wrong from row 0, ERROR reads 0000001c
   * - pixel output of ec03dce, which ends the sync pulses by a compare with the live
       settings
     - apb: HSYNC still high at cycle 41 after the strobe of line 6, then DE high on line 7
       of frame 3, below the picture
   * - counters of ec03dce, whose handshake opens when presetn clears the request
     - reset_apb: CNT_PIXELS 0 after presetn alone, expected 3,072
   * - APB slave that leaves HSYNC_WIDTH out of the presetn reset, so that the field keeps
       its value (made by hand)
     - reset_apb: offset 088 reads 00000010, expected 00000000, after the first presetn
       and after each of the eight resets around a COMMIT (9 errors)
   * - the same for OUT_FORMAT, with HSYNC_WIDTH 0 in the run's timing (made by hand)
     - reset_apb: a PIX_TIMING field is 0 ahead of presetn, then offset 080 reads
       00000001, expected 00000000, after the four resets around a COMMIT that follow a
       YCbCr BT.709 setting
   * - rate model of ec03dce, whose fullness sum wraps past 2^27 - 1
     - formats: 20 of 24 words wrong in both rcmax frames, the first at row 0 word 2
   * - decoder 1 moving to the next chunk late at its line ends (mutant of line_need)
     - CNT_STALL1 152 over 40 slice lines, more than 3 a line (throughput), 164 (workload)
   * - demultiplexer that writes a dropped picture into the rate buffers
     - slices: data 04200fc0... under DE in the frame of the dropped picture, then the
       context store's assertion, slice context 6 written with 6 in the store
   * - demultiplexer that holds din_ready low on every other word of a dropped picture
     - slices: din_ready low for 606 cycles inside the dropped picture
   * - demultiplexer that drops the picture without the SLICES event (DROPPED since)
     - slices: ERROR reads 00000014, expected 00000034, and irq low with SLICES set and
       enabled
   * - demultiplexer of ec715cf (release 1.1), which drops only pictures of more than 12
       slices
     - unsupported: 59 of 120 words not zero in the frame of u_width, DROPPED set 0 times
       for one picture, ERROR reads 00000017, expected 00000014, CNT_PIXELS grew by 576,
       then COMMIT_BUSY still set 20,000 ns after the commit of tiny
   * - pixel monitor that skips its DE compare on lines of 0 words, on the RTL of 854734d
     - slices: no DE report, then DE compared on 0 of 2 active lines in the frame of
       u_width0

The unsupported run on the RTL of ec715cf fails on each of its eight cases alone
(+only=NAME), always with a COMMIT_BUSY that does not fall after the commit of tiny:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Case
     - First reports
   * - u_width
     - data in the dropped frame, DROPPED set 0 times, ERROR 00000017, CNT_PIXELS +576
   * - u_narrow
     - the same, CNT_PIXELS +384
   * - u_slice484
     - the RTL's assertion in dscd_rec_top (decoder 0, group 75 marked wrongly as line
       start or end) stops the simulation. With the assertion limit raised the bench
       reports DROPPED set 0 times, ERROR 00000010 and CNT_PIXELS +456.
   * - u_slice780
     - the same assertion at group 3, then DROPPED set 0 times, ERROR 00000010 and
       CNT_PIXELS +24
   * - u_chunk8
     - data in the dropped frame, DROPPED set 0 times, ERROR 00000017, CNT_PIXELS +480
   * - u_slice0
     - only the hung commit, since release 1.1 already counts 192 > 12 x 0 as too many
       slices but never finds the picture end
   * - u_height0
     - DROPPED set 0 times, ERROR 00000003, CNT_PIXELS +192
   * - u_chunk0
     - DROPPED set 0 times

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 more in control logic. On the RTL of
beb41d8 the twelve runs caught 24 of 30 and 17 of 20, below the bar of 26 for the first
draw. Four survivors needed stimulus that no run gave, and a fifth a check that no run made.
Each is now caught:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Stimulus and check that catch it
   * - bit 4 of the highest QP of a rate range stuck at 0 (decoder 1)
     - range10 in the formats run and partial in the errors run hold QPs of 16 to 19 in
       ranges 12 and 14 at 10 bpc, so the clamp to a wrong bound changes the pixels.
   * - bit 10 of the saved fullness inverted when a slice's state is reloaded (decoder 0)
     - range10 gives most ranges a single QP, puts the thresholds 64 bits apart and keeps
       the fullness near them over four slices a line, so that half a bit moves a group
       into another range after a slice switch.
   * - flag of a chunk's partial last word written four queue places off (decoder 1)
     - partial in the errors run ends every chunk in a partial mux word, the second word of
       the last read step, and its slice lines take nearly every word, so the misplaced
       flag gives a false chunk error.
   * - held flag of the SOP event cleared while running
     - the errors run sends two stray words in a row and clears ERROR.SOP as soon as irq
       shows the first, so the second, held while the first crosses, must set it again.
   * - line_need of the front end compared against DRAIN where PARSE is meant (decoder 1)
     - While the last four groups of a line are parsed, the reader then neither moves on
       to the next chunk early nor cuts the unneeded tail from its queue. The pixels stay
       exact, but the next line's first words come late and decoder 1 stalls at its slice
       starts. The workload and throughput runs now hold each decoder's CNT_STALL to
       3 cycles a slice line, as the plan states (section Throughput figure). Decoder 1
       counts 92 and 98 stall cycles over its 40 slice lines, and 152 and 164 with the
       mutant.

Three survivors remain. Two change no output in any state the specification allows, and one
changes only timing that the specification does not fix:

* The stages of the pixel FIFO's write-pointer synchronizer without their clear. The pix
  reset clears them. Without the clear they take the write pointer, which the pix reset
  clears in the dsc domain through its own synchronizer. That takes at most 3 dsc_clk and
  2 pix_clk cycles (about 7 ns) from the fall of the reset, while the read side is still
  held in reset. A pix reset lasts at least 8 pix_clk cycles (13.5 ns), so both versions
  hold 0 at the release. We made the mutant by hand on a copy of the RTL, and reset_dsc,
  reset_pix and reset_all in the four-state simulator did not catch it, with the domain
  resets at 13.5 ns and also cut to 2 ns.
* Entry 12 of the above-line pixel queue loaded on every step (decoder 0). The entry holds
  a pixel only after a load with 5 pixels remaining, and the next step shifts it into
  entry 9 while the mutant overwrites it. Every other value written there lies beyond the
  queue count and is written again by a load before it is used. The window reads entries
  0 to 5 only, so no reachable state differs.
* The line bank's count of written words stuck at 0 (decoder 0). The above-line reads of
  a slice line then wait until the previous line of the same context is written
  completely, not word by word. A line is held up only while the line before it in its
  context is still being written, which needs the two to be decoded nearly back to back.
  Otherwise the next line waits for a free reorder bank, which is released long after
  the line before it has been written. That happens mainly at the picture start, where
  both banks are free, and the later line still has a whole line of slack before the
  output needs it. We made the mutant by hand on a copy and ran the fewslices cases in
  the four-state simulator. Every pixel, flag, stall and wait count stayed as it was, and
  CNT_ACTIVE grew by 4 and 3 cycles in the pictures of two and three slices a line and
  not at all with one. CNT_ACTIVE is a timing count whose value the specification does
  not fix, so we did not make up a bound for it.

Bit 15 of the sequencer's picture line stuck at 0 in its increment (decoder 1) survives the
twelve runs and is caught by a unit bench. It changes only pictures of more than 32,768
lines. pic_height allows them, but even with two slices of 12 pixels a line such
a picture keeps decoder 1 busy for about 250 us, 6 to 10 s in Verilator, and its 65,538
input words do not fit the stream source. make unit-sequencer runs the two sequencers alone
through a picture of 32,770 lines of two 12-pixel slices and one of 32,772 lines of three,
and compares every slice line they list with one derived from the chunk layout. We made the
mutant by hand on a copy of the RTL. Decoder 1 then lists its 32,769th line without the
same-slice flag and walks on past the picture end, and the run fails with 34,151 errors. On
the RTL of ac8ac85 all 163,856 lines match in 0.3 s of simulation. The twelve runs still do
not catch this mutant, so sign-off's mutant check, which runs them, still counts it as a
survivor.

Sign-off run s3 checked the RTL of 696cfda, unchanged up to 9b925dd, with the bench of
9b925dd. It caught 28 of 30 and 17 of 20, which meets both bars. Four of its five survivors
are the three listed above and the picture-line mutant. The entry-12 mutant is number 105
there. The mutated netlist of the run on 0c6da85 below, which draws the same mutants, ORs
its enable into the load condition of the entry whose number is the constant 12. Made by
hand for entry 12 of decoder 0, it passed all twelve runs. Entries 0 to 9 shift towards the
window on every step, so the same change there cannot stay hidden. Made by hand for entry 9,
it failed all twelve runs with wrong pixels. The fifth survivor, number 4, was new:

* Bit 2 of the write pointer stuck at 1 where the reader of decoder 1 writes the flag of
  word 1 of a read step into its queue. While that bit is 0, the flag lands four queue
  places ahead, and the word's own place keeps whatever flag it held before. The netlist
  shows the mutated adder as the write pointer plus 1, which is word 1.

Only a flag that is read back matters. The queue holds 8 words, and a flag is read when its
word moves from the queue into the window. The mutant therefore shows in two ways. A partial
last word at index 1 of a step puts its flag on the word four places back, which must still
be queued and then be taken by the slice line. An older partial flag can also stay in the
place of word 1 and be taken with the new word there. The first needs slice lines that take
all but at most three whole words of their chunk, and both need the partial word at a queue
place that the changed write moves or skips.

We made the mutant by hand on a copy of the RTL, for decoder 1 alone, once for each of words 1
to 5 (word 0 has no adder). With the bench of 9b925dd, word 2 failed the slices and fewslices
runs, and words 1, 3, 4 and 5 passed all twelve. make unit-decoder with its 16 cases failed
word 4 in four runs of tail and passed the other three. Three new cases now make each of
these four fail the errors run:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Case
     - Chunks and slice lines
     - Words whose mutant it catches
   * - tail4
     - 4 slices of 96, one line high, 181-byte chunks. From lanes 1 to 6 the last read step
       stages four words, the last partial. Every slice line takes 30 of 30 whole words.
     - 1, 3, 4
   * - tail2
     - 4 slices of 108, one line high, 194-byte chunks. From lanes 1 to 6 the last read step
       stages two words, the second partial. Every slice line takes 31 of 32 whole words.
     - 1
   * - trim
     - 2 slices of 96, one line high, 229-byte chunks with eight whole words and a partial
       one beyond each slice line. The reader cuts the unused words from its queue, on some
       lines six in one cycle. The next chunk of decoder 1 then starts in lane 7 and stages
       six words in its second read step, its word 5 in the place of the cut partial word.
     - 5

The errors run decodes the three after partial and wants no ERROR bit but FRAME_DONE. With
a hand mutant it reads 0x12 instead of 0x10 after the case named. make unit-decoder also
runs the three cases. With the word-1 mutant, tail4 fails in all five of its runs and tail2
in four, the run with a word every ninth cycle passing. On the RTL, all twelve runs and all
95 runs of make unit-decoder (19 cases) pass on 0c6da85. In the bench step of the sign-off
run on 0c6da85 below, the twelve runs took 19.6 s of simulation together.

Results
~~~~~~~

On the RTL of a45d058 with the bench of ca1069d, in Verilator 5.046, with every mid-run
reset at its minimum. The times are from the bench step of ``signoff run signoff/dscd.toml
--only lock,design,bench -j 3``, which runs them side by side:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - Result
     - Verilator time
   * - workload
     - pass, stall cycles 96 and 98 over 40 slice lines each
     - 1.9 s
   * - throughput
     - pass, decode_gpix_s 2.845, stall cycles 94 and 92
     - 1.6 s
   * - formats
     - pass
     - 1.0 s
   * - slices
     - pass, 12 slices exact, 16 slices dropped with 3,840 zero words under DE, ich exact
     - 1.4 s
   * - fewslices
     - pass, eight pictures
     - 1.3 s
   * - apb
     - pass
     - 0.7 s
   * - reset_dsc
     - pass, 18 resets of 13.5 ns
     - 6.8 s
   * - reset_pix
     - pass, 18 resets of 13.5 ns
     - 5.5 s
   * - reset_apb
     - pass, 17 resets of 30 ns
     - 3.9 s
   * - reset_all
     - pass, 38 times all three
     - 3.5 s
   * - underflow
     - pass
     - 0.5 s
   * - errors
     - pass
     - 0.9 s

The twelve runs take 29.1 s of simulation together there. Before SLICE_CONTEXTS went to 6,
on the RTL of 04f6168, they took 32.0 s in the bench step of the whole sign-off run s2. On
the RTL of f7b848a, before the slow-input pictures of fewslices, they took 29.4 s in the same
kind of run and about 17 s on a quieter machine. On the RTL of 696cfda, with the reader of
aab9893, the bench step of the coverage run below passed all twelve with the same stall
counts and decode_gpix_s 2.8448, in 32.6 s.

Each run prints how often each reset was asserted in mid-run and its shortest length, and
the figures above are taken from those lines. In every run listed here, both simulators
included, dsc_rst_n and pix_rst_n were shortest at 13.500 ns and presetn at 30.000 ns,
the minimum lengths of the section Resets.

Dropped settings
~~~~~~~~~~~~~~~~

The dropped settings first ran as a thirteenth run, unsupported, which is what the figures
below and the section Checks seen to fail name. Sign-off admits at most 12 runs, so the same
task now runs at the end of the slices run, and the bench holds up to 16 cases. On the RTL of
30044fb the slices run, both parts, passed in 72 us of simulation (1.4 s), and the other
eleven runs passed again.

The unsupported run came with the demultiplexer's settings check. On the RTL of e29dfa5,
with the bench that adds the run, in Verilator 5.046 and built as in section Build and
run, every run of design.json passed. Each run was made on its own, four side by side:

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Run
     - Result
     - Simulated
     - Verilator time
   * - workload
     - pass, stall cycles 96 and 98
     - 54 us
     - 1.3 s
   * - throughput
     - pass, decode_gpix_s 2.8448, stall cycles 94 and 92
     - 43 us
     - 0.6 s
   * - formats
     - pass
     - 46 us
     - 0.8 s
   * - slices
     - pass, 16 slices dropped with 3,840 zero words under DE
     - 47 us
     - 1.2 s
   * - fewslices
     - pass
     - 47 us
     - 1.0 s
   * - apb
     - pass
     - 19 us
     - 0.5 s
   * - reset_dsc
     - pass
     - 196 us
     - 4.6 s
   * - reset_pix
     - pass
     - 201 us
     - 3.2 s
   * - reset_apb
     - pass
     - 135 us
     - 3.0 s
   * - reset_all
     - pass
     - 140 us
     - 2.1 s
   * - underflow
     - pass
     - 22 us
     - 0.5 s
   * - errors
     - pass
     - 61 us
     - 1.0 s
   * - unsupported
     - pass, eight pictures dropped, nine tiny pictures and fmt8 exact
     - 24 us
     - 0.6 s

The run fails on the RTL of ec715cf as section Checks seen to fail gives. Two of its
checks cannot fail there, because release 1.1 neither stalls these short pictures nor
raises its SLICES event for them more than once. We saw them fail on a copy of the RTL of
e29dfa5 with two changes by hand in the demultiplexer: din_ready low in every other cycle of
a dropped picture, and the event raised for every word that ends a chunk instead of once.
The run then reported din_ready low for 33 cycles inside u_width (and 9 to 95 in five
more cases), and DROPPED set 2 times for one picture in u_slice484 and u_slice780.

Width of 0
~~~~~~~~~~

u_width0 commits pic_width 0 with slice_width 96, pic_height 2 and chunk_size 96, and sends
two words, the 16 bytes a line that the settings check counts for a picture without a
slice. It is the ninth dropped setting of the slices run and gets the checks of the others:
every word taken with din_ready high, DROPPED raised once, CNT_PIXELS unchanged, and tiny
exact after it with no reset. Its active lines hold 0 words, so the monitor wants pix_de low
in every cycle of the frame and must have compared it on both active lines. ERROR must then
read 0, with neither UNDERFLOW nor FRAME_DONE.

Up to release 1.2 the pixel output loaded its word counter with the 0 words and counted
4,096, which kept pix_de high from LINE_DELAY to the next strobe. We built the testbench as
in section Build and run (Verilator 5.046) on the RTL of release 1.2 (854734d) with this
bench, its cases and design.json, and on the changed RTL:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - RTL
     - Run
     - Result
   * - 854734d
     - slices +only=u_width0
     - BENCH FAIL 58 errors, all in u_width0. The tiny pictures around it and fmt8 are
       exact.
   * - 854734d
     - slices
     - BENCH FAIL 58 errors, the same reports, every other case passes
   * - changed
     - slices +only=u_width0
     - BENCH PASS, 7 frames, 9,480 words compared
   * - changed
     - slices
     - BENCH PASS, 23 frames, 10,952 words compared, 74 us simulated

The first reports of the run with +only=u_width0 on release 1.2, where line 2 is the first
active line:

.. code-block:: text

   BENCH FAIL pixel: frame 5 line 2 cycle 24 after the strobe: DE 1, expected 0 (LINE_DELAY 24, 0 words) at 49654794
   BENCH FAIL pixel: frame 5 line 2 cycle 25 after the strobe: DE 1, expected 0 (LINE_DELAY 24, 0 words) at 49656478
   BENCH FAIL pixel: frame 5 line 2 cycle 26 after the strobe: DE 1, expected 0 (LINE_DELAY 24, 0 words) at 49658162
   frame 5: dropped picture, 0 zero words expected, 0 not zero, DE compared on 2 active lines
   BENCH FAIL ERROR reads 00000004, expected 00000000 in mask 0000003f at 50081900

ERROR reads UNDERFLOW there, because none of the words that the counter makes due is in the
FIFO. FRAME_DONE stays clear on release 1.2 as well, since the count of 4,096 never reaches
its last word in lines of 48 cycles. The count of compared lines was seen to fail on its own
(section Checks seen to fail).

On the changed RTL, ``signoff run signoff/dscd.toml --only lock,design,bench,coverage -j 4``
passed all four checks: lock 2 of 2, design 14 of 14, bench 18 of 18 with decode_gpix_s
2.8448, and coverage with lines 1,879 of 1,886 (99.63%) and branches 742 of 749 (99.07%)
against the bar of 90%. ``signoff run signoff/dscd.toml --only mutants -j 4`` caught 29 of
30 and 17 of 20 (bars 26 and 14). The survivors are 26, 95, 101 and 106, the four of
section Mutants. Two mutants of the draw lie in the pixel output stage, number 12
(wait_count in the logic of broken) and number 100 (drop stuck at 1), and the underflow run
catches both. No mutant of the draw touches blank_width or pending. blank_width held at 0
gives the pixel output of release 1.2, which u_width0 fails as above.

Layout h8 has the pixel output of release 1.2, so the slices run of ``make netlist-bench``
is expected to fail on u_width0 there. The target was not run with this bench, on h8 or on
any later layout.

Further runs
~~~~~~~~~~~~

The runs below go beyond sign-off's twelve. They were last made on the RTL of 696cfda
(the slow-input fix of 04f6168, six slice contexts of a45d058 and the reader of aab9893)
with the bench of ca1069d, and every one passed. The four-state runs use the project's
four-state simulator, where every flop starts unknown, and the others the Verilator build
of section Build and run.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Runs
     - Plusargs
     - Result
   * - all twelve, four-state
     - those of sign-off
     - pass, same figures as in Verilator
   * - reset_all, random start states
     - +verilator+rand+reset+2 and +verilator+seed+1 to 9
     - pass, 38 times all three in each
   * - reset_dsc, reset_pix, reset_apb
     - +seed=2 (other idle cycles of the stream)
     - pass, 18, 18 and 17 resets
   * - formats, errors, apb
     - +seed=2 and +seed=3
     - pass
   * - errors, random start states
     - +verilator+rand+reset+2 and +verilator+seed+1 to 3
     - pass
   * - reset runs with 2 ns domain resets, four-state
     - those of sign-off, on a copy of the bench
     - pass, shortest 2.000 ns

The reset runs pass just as well when dsc_rst_n and pix_rst_n last only 2 ns, which we
tried on a copy of the testbench with DOMAIN_RESET_NS set to 2.0. The reset synchronizers
clear at once and release two edges after the port, and in RTL simulation that already
covers the pointer clear of the pixel FIFO, so the outcome does not depend on the reset
length. The margin that the minimum adds for the settling of real synchronizers is not
modelled by these runs. An earlier version of the rate-threshold sort stopped the decoders
in the four-state simulator alone, which the two-state runs had hidden.

On the routed netlist
~~~~~~~~~~~~~~~~~~~~~

``make netlist-bench`` builds the testbench around the final netlist of the layout in place
of the RTL and makes the runs named in NETLIST_RUNS, slices and errors unless others are
given. The slices run ends with the dropped settings, so it exercises the settings check
that the ECO added. The netlist is the flat module dscd with the ports of the RTL, so the testbench
is used unchanged. The kit cells are modelled from the functions of the kit's Liberty files
by the model writer of the scan shift test (``tests/scan/cell_models.py``), which writes them
into the build folder at every build. The three macros keep their behavioural models from
rtl/models. test_mode and scan_en stay at 0, as in every run, so the block runs in
functional mode. The models carry no delays and no SDF is read, so these runs check the
function of the layout and not its timing. The simulator is the two-state one of section
Build and run, built with four threads.

A run passes when the simulation exits with 0 and its last bench line is BENCH PASS, with
no BENCH FAIL before it. The testbench answers a run name that it does not know with BENCH
FAIL, so a run missing from the testbench fails the target. The build and each run are
stopped after 3,600 s, and a stopped build or run fails the target too. Every listed run is
made even when an earlier one fails. The target prints the build time and the wall time
and peak memory of each run.

The netlist needed no change to the testbench or the models, but it differs from the RTL
in the following ways:

- Start values. The simulator has two states, so every flop and gate latch of the models
  starts at 0, as the RTL's flops do. The testbench asserts all three resets at 1 ps and
  holds them for 90 ns, and that also clears the netlist. Of its 25,047 flops, 24,953 are
  scan flops without a reset pin, whose clear synthesis moved into the D logic, and they
  clear at the clock edges inside the reset. The other 94 are the reset synchronizers and
  the OCC controllers, whose clear or set is asynchronous. We also made the runs with
  random start values (the plusargs of reset_all), in the table below.
- Clock gates. The netlist has 879 integrated clock gates. All but the four of the OCCs
  were inferred by synthesis for registers that share an enable, where the RTL has an
  enable on the register and no gate. The model is a latch that takes ENA or SE while CLK
  is low, with GCLK as CLK and the latch.
  It is written from the cell's clock-gating type and checked against its state table.
  Because the latch moves only while CLK is low, a gated clock rises in the same time step
  as its root, before any flop takes a new value. The simulator warns about the latch's
  non-blocking assignment in a combinational block (COMBDLY), which stays a warning.
- OCC and pclk clock cells. The OCCs' clock OR (OR2x2) and the pclk test mux (AO22x2 with
  INVx1) are kit cells in the RTL as well. The RTL runs take them from the hand-written
  models in tests/cells, the netlist runs from Liberty like every other cell. With
  test_mode at 0 the mux passes pclk, and each OCC passes its PLL clock through the
  PLL-side gate, which the raw port reset opens asynchronously. The domains therefore get
  clock edges during the reset, as in the RTL.
- Delays. The clock tree's buffers and inverters are zero-delay assignments, so every leaf
  clock changes in the same time step as its port. The clock pin of every flop and gate
  traces back through buffers, inverters and gates to a clock port, the OCCs' OR or the
  pclk mux, never to a flop output, so no leaf can see data that another leaf has already
  updated. Hold buffers and skew are not modelled here.

On layout h7 (the settings check of e29dfa5 patched into release 1.1's layout), with the
bench of ec66b83, ``make netlist-bench`` built the testbench in 1,277 s with a peak of
3,257 MB and gave:

.. list-table::
   :header-rows: 1
   :widths: 22 46 14 18

   * - Run
     - Result
     - Wall time
     - Peak memory
   * - slices
     - pass, 21 frames, 10,904 words compared: 12 slices exact, 16 slices dropped with
       3,840 zero words under DE, ich exact, then the eight dropped settings, the tiny
       pictures and fmt8
     - 89.2 s
     - 25 MB
   * - errors
     - pass, 10 frames, 6,144 words compared
     - 73.6 s
     - 25 MB
   * - slices and errors, random start values
     - pass with the same counts (+verilator+rand+reset+2, seeds 1 and 2 for slices, 1 for
       errors)
     - 71 to 85 s
     - 26 MB

On layout h8 (854734d: the same patch, with the new flops on a clock branch of their own), with
the same bench, the target built the testbench in 973 s with a peak of 3,257 MB, and both runs
passed with the same counts: slices in 84.8 s (21 frames, 10,904 words compared, the eight
dropped settings each dropped with no word under DE wrong), errors in 70.6 s (10 frames,
6,144 words compared). The runs with random start values were not repeated on h8.

On layout h11 of release 1.4 (cde408b), ``make netlist-bench`` with NETLIST_RUNS set to
fewslices, formats, reset_dsc, apb, reset_apb, slices and errors built the testbench in
1,785 s with a peak of 3,524 MB. Every run passed with the counts of the RTL: fewslices 14
frames and 6,360 words (134 s), formats 10 and 5,520 (82 s), reset_dsc 38 and 18,088 (348 s),
apb 5 and 3,840 (73 s), reset_apb 23 and 17,664 (244 s), slices 23 and 10,952 (129 s), errors
10 and 6,144 (100 s), no word wrong. These runs hold the tests of release 1.4's six fixes.

Before the dropped settings moved into slices, the bench of 11d3939 had them as a run of
their own, unsupported. On h7 it passed with 18 frames and 2,288 words compared, in 37.7 s,
also with random start values. The slices run takes about 60 times as long as on the RTL,
where both parts took 1.4 s (section Dropped settings). Most of the build time goes to
compiling the generated model. The machine was shared, and up to three of these runs ran
side by side.

The same target fails on two bad netlists, each a copy outside the repository given with
FLOW. The first was run with the bench of 45170b0, which has no unsupported run, the second
with the bench of 11d3939:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Netlist
     - Report
   * - h7 with the D pin of u_pix_out.data_out[5] tied to 0 (NETLIST_RUNS=slices)
     - slices: BENCH FAIL 2726 errors, first at frame 1 row 0 word 0, third component
       991 where 1023 is expected, 2,723 of the 3,816 words of s12 wrong
   * - release 1.1's final netlist, without the settings check (NETLIST_RUNS="unsupported
       slices")
     - unsupported: 59 of 120 words not zero in the frame of u_width, DROPPED set 0 times,
       ERROR reads 00000017, expected 00000014, CNT_PIXELS grew by 576, then COMMIT_BUSY
       still set 20,000 ns after the commit of tiny (66 errors). slices passes, since
       release 1.1 already drops pictures of 16 slices.

The second gives the same report as the RTL of ec715cf in section Checks seen to fail. With
the bench of ec66b83, whose slices run holds those cases, the release 1.1 netlist has not
been run. Only slices, errors and the former unsupported run have been made on the
netlist. The other ten runs, the four-state simulator and runs with the delays of the
layout are not part of this target.

Coverage
~~~~~~~~

``signoff run signoff/dscd.toml --only lock,design,bench,coverage -j 3`` on the RTL of
696cfda measured the twelve runs against its bar of 90%:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Measure
     - Covered
     - Not covered
   * - lines
     - 1,804 of 1,811 (99.61%)
     - dscd_dec_rate 116 to 118, dscd_pix_out 157 and three more
   * - branches
     - 692 of 698 (99.14%)
     - dscd_dec_front 240, dscd_dec_rate 116, dscd_dec_reader 320, dscd_pix_out 157,
       159 and 174

Twelve points in constant functions, or in code that constants switch off, are not counted.
Line coverage counts an evaluation of combinational code, not a clock cycle, so a branch
that settles only for a moment counts as covered. The reader's final step of five words has
four such counts in these runs, although no read step stages five words there. The twelve
runs reach neither that step nor a chunk read in a single step, which we counted on a copy
of the bench in the four-state simulator. make unit-decoder reaches both, in 80 runs of 16
cases, with the cases tail and short (slice-decoder unit, section Rare read steps), which
the bench does not load.

Sign-off's mutant check, ``signoff run signoff/dscd.toml -j 3 --only
lock,design,bench,mutants`` on the RTL of f7b848a with sign-off's own draw, gave the first two
rows below. The third comes from ``signoff run signoff/dscd.toml --only
lock,design,bench,coverage,mutants -j 3`` on 0c6da85, with the RTL of 696cfda and the draw of
run s3, which it repeats mutant for mutant:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bench
     - All modules
     - Control logic
     - Bars
   * - before the stall check
     - 28 of 30
     - 17 of 20
     - 26, 14
   * - with the stall check
     - 29 of 30
     - 17 of 20
     - 26, 14
   * - with tail4, tail2 and trim (0c6da85)
     - 29 of 30
     - 17 of 20
     - 26, 14

The one more caught is the line_need mutant, now failed by the throughput run. The three
survivors listed above and the picture-line mutant that only make unit-sequencer catches are
the rest of both draws. The first run used -j 4, the second -j 3. On 0c6da85 the errors run
catches mutant 4, and the same four survivors remain (numbers 25, 95, 101 and 105). That run
also passed the bench and coverage checks, with the coverage figures of the table above. It
did not run gatesim or any layout check.

The RTL with the settings check of release 1.2 gives the draw more mutation points, so the
numbers move. Sign-off runs s5 and s6 caught 29 of 30 and 17 of 20, and their survivors 26,
95, 101 and 106 are the four above, by number: the pixel FIFO's write-pointer
synchronizer without its clear, the line bank's written-word count that no longer counts
(bit 0 of the constant 1 inverted in its increment), bit 15 of decoder 1's picture line, and
the above-line queue's entry 12 of decoder 0. None lies in the settings check.

The RTL of release 1.4 moves the numbers again. On commit 2235ae4, with this release's six
fixes and their tests, ``signoff run signoff/dscd.toml --only lock,design,bench,coverage,mutants``
passed all five checks: bench 18 of 18, lines 1,892 of 1,899 (99.63%) and branches 745 of 752
(99.07%), and mutants 29 of 30 and 17 of 20. The survivors 26, 96, 103 and 108 are the same
four. None lies in the changed logic.
