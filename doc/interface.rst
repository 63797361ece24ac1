Ports and registers
===================

The block takes a DSC 1.2 stream as 128-bit words on dsc_clk at the west edge and
drives four pixels a pix_clk cycle at the east edge. Firmware programs it over APB on
pclk at the south edge, where the test ports also sit. This document gives what can be
seen at the ports and registers. The architecture behind them is in the DSCD
specification.

Ports
-----

Budgets are external delays relative to the port's clock. Every port is held to 4 ns
on scan_clk in scan shift, and the budgets below apply in func and capture. In capture
the APB ports are timed on scan_clk, which replaces pclk there.

West edge:

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 14 44

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - din_data
     - 128
     - in
     - dsc_clk
     - input 560 ps
     - compressed bytes, byte k of the word at [8k+7:8k]
   * - din_valid
     - 1
     - in
     - dsc_clk
     - input 560 ps
     - din_data holds a word
   * - din_sop
     - 1
     - in
     - dsc_clk
     - input 560 ps
     - the word is the first word of a picture
   * - din_ready
     - 1
     - out
     - dsc_clk
     - output 500 ps
     - the block takes the word presented in this cycle

East edge:

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 14 44

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - pix_data
     - 120
     - out
     - pix_clk
     - output 760 ps
     - four pixels, packed as in `Pixel output`_
   * - pix_de
     - 1
     - out
     - pix_clk
     - output 760 ps
     - data enable, high while pix_data holds active pixels
   * - pix_hsync
     - 1
     - out
     - pix_clk
     - output 760 ps
     - horizontal sync, active high
   * - pix_vsync
     - 1
     - out
     - pix_clk
     - output 760 ps
     - vertical sync, active high
   * - pix_line_start
     - 1
     - in
     - pix_clk
     - input 700 ps
     - line strobe from the HDMI timing generator, one cycle high on every line
   * - pix_frame_start
     - 1
     - in
     - pix_clk
     - input 700 ps
     - high together with the strobe of line 0 of a frame
   * - pix_clk
     - 1
     - in
     -
     -
     - pixel clock, 594 MHz from the video PLL
   * - pix_rst_n
     - 1
     - in
     - async
     -
     - pixel-side reset, active low

South edge:

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 14 44

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - paddr
     - 12
     - in
     - pclk
     - input 4 ns
     - byte address, a multiple of 4 (see `Register map`_)
   * - psel, penable, pwrite
     - 1 each
     - in
     - pclk
     - input 4 ns
     - APB control
   * - pwdata
     - 32
     - in
     - pclk
     - input 4 ns
     - write data
   * - prdata
     - 32
     - out
     - pclk
     - output 4 ns
     - read data
   * - pready
     - 1
     - out
     - pclk
     - output 4 ns
     - 0 while the pclk logic is in reset, otherwise 1, so an access takes two cycles
   * - pslverr
     - 1
     - out
     - pclk
     - output 4 ns
     - the access was refused (see `Register map`_)
   * - irq
     - 1
     - out
     - pclk
     - output 4 ns
     - interrupt, active high
   * - dsc_clk
     - 1
     - in
     -
     -
     - decode clock, 800 MHz from the system PLL
   * - dsc_rst_n
     - 1
     - in
     - async
     -
     - decode-side reset, active low
   * - pclk
     - 1
     - in
     -
     -
     - APB clock, 100 MHz
   * - presetn
     - 1
     - in
     - async
     -
     - APB reset, active low
   * - scan_clk
     - 1
     - in
     -
     -
     - shift clock and slow clock of the OCCs, 100 MHz
   * - test_mode
     - 1
     - in
     - static
     -
     - 1 in scan shift and capture, 0 in functional operation
   * - scan_en
     - 1
     - in
     - scan_clk
     - input 4 ns (shift)
     - 1 in shift, 0 in capture and functional operation
   * - scan_in
     - 32
     - in
     - scan_clk
     - input 4 ns (shift)
     - chain inputs
   * - scan_out
     - 32
     - out
     - scan_clk
     - output 4 ns (shift)
     - chain outputs

The three functional clocks are asynchronous to each other and to scan_clk. The three
resets are asserted asynchronously and may be released at any time. Their effect and
minimum length are given in the dscd specification, section Resets. In functional
operation test_mode and scan_en are held at 0 and scan_clk may be stopped.

Compressed input
----------------

A word transfers at a rising dsc_clk edge at which din_valid and din_ready are both
high. The block samples nothing else, so the source may drop din_valid or change the word
in a cycle without a transfer. din_ready comes from a flop, gated only by the dsc reset,
and does not depend on din_valid in the same cycle.

A picture is the concatenation of its chunks in order. Line 0 carries the chunks of
slices 0, 1 and onward, then line 1 does the same, down to the last line. Every chunk is
chunk_size bytes, so a picture holds chunk_size x (pic_width / slice_width) x pic_height
bytes and takes that number divided by 16, rounded up, words. Chunks are not padded and
may start at any byte of a word.

* Byte 0 of the picture is in din_data[7:0] of the word marked with din_sop, and byte k
  of a word is in din_data[8k+7:8k].
* Inside a byte the DSC bit stream runs from bit 7 to bit 0.
* The bytes after the last byte of a picture, in its last word, are zero. The next picture
  starts in a new word with din_sop.

din_ready is low:

* while the dsc domain is in reset,
* while the dsc domain holds no settings (STATUS.DSC_CFG_VALID is 0), and between pictures
  for 101 cycles after it has taken settings that change pic_width, pic_height,
  slice_width or chunk_size, while it checks them (see `Dropped pictures`_),
* between pictures while a commit waits to be taken by the dsc domain (see
  `Configuration commit`_),
* in the first cycle after the dsc reset ends,
* and while either decoder's rate buffer has fewer than six free 64-bit units, which covers
  the words already taken when din_ready is decided.

Between pictures the block waits for a word with din_sop. A word taken without din_sop
while it waits is dropped and sets ERROR.SOP. A word with din_sop taken inside a picture
sets ERROR.SOP and is taken as data of the running picture, because the block has no way
to stop its decoders in mid-picture short of a reset. The stream then realigns at the
next din_sop after the running picture ends.

The block decodes the streams listed in the dscd specification, section Supported
streams. Where a line holds more than one slice, a slice line that would read past the
end of its chunk gets zeros for the rest of the line, sets ERROR.CHUNK0 or ERROR.CHUNK1
(decoder s mod 2 of slice s) and the next slice line starts at its own chunk. Every other
slice of the picture is decoded correctly. The rest of the damaged slice, down to the end
of its slice row, is decoded from the damaged line and is not correct, unless the error
fell on the slice's last line.

Dropped pictures
~~~~~~~~~~~~~~~~

Some settings outside the supported streams would stop the block until a reset. A picture
committed with any of them is taken and dropped instead:

* more slices a line than the decoders hold, that is pic_width greater than
  2 x SLICE_CONTEXTS x slice_width, 12 slices in this block (the two factors are in CAPS),
* a pic_width that is not a whole number of slices, or a pic_width, pic_height or
  slice_width of 0,
* a slice_width that is not a multiple of 12 or is wider than 768,
* a chunk_size under 16 bytes.

A dropped picture behaves as follows:

* Its words are taken at the rate of any other picture, so din_ready never holds the link
  for it. Its length is counted from the settings as for any picture, with a partial last
  slice counted as a slice (a slice_width of 0 counts as one slice a line), and at least
  16 bytes and one line are counted. The next picture starts with its own din_sop word as
  usual.
* None of its bytes is decoded, and no slice context, line bank or reorder bank is touched.
  CNT_PIXELS and the group counts do not change.
* ERROR.DROPPED is set once for the picture, when its din_sop word is taken.
* The pixel output gets nothing from the picture and behaves as when no picture arrives. On
  each active line pix_de keeps its timing, pix_data is 0 and ERROR.UNDERFLOW is set, and
  ERROR.FRAME_DONE is set at the end of each frame.
* A pic_width of 0 gives active lines of 0 words, so every line of the frame is blank and
  pix_de stays low. No word is due, so neither ERROR.UNDERFLOW nor ERROR.FRAME_DONE is
  set. A pic_height of 0 gives a frame without active lines, with the same flags.

Every picture sent with these settings is dropped in the same way. After a commit of
settings that the block decodes, the next picture decodes normally, and no reset is needed.
We drop the picture instead of refusing the commit, because the picture sizes belong to
the stream that the link layer sends. Dropping keeps the link running and leaves the block
ready for the next commit, whereas a refused commit would leave the pictures that arrive
with the old settings undefined.

The block checks the settings in the 98 dsc_clk cycles after each change. Until the check
ends, din_ready stays low between pictures as while a commit waits, so din_ready rises
about 101 cycles after the dsc domain takes new settings.

Settings outside the supported streams that are not listed above are decoded. Their
pixels are not defined, but they leave the block ready for the next commit. The dscd
specification, section Settings outside the supported streams, lists what each does.

Pixel output
------------

Pixel packing
~~~~~~~~~~~~~

pix_data holds four horizontally adjacent pixels, the leftmost in [29:0]. Components are
10 bits wide. In RGB, 8-bit components are placed in the upper 8 bits (value shifted left
by 2, low bits 0). YCbCr components are the 10-bit results of the conversion in the Coding
definition at either bit depth, and their low bits are not forced to 0.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - OUT_FORMAT
     - pixel i at [30i+29:30i]
     - note
   * - RGB (COLOR 0 or 3)
     - {R, G, B}
     - R at [30i+29:30i+20]
   * - YCbCr 4:4:4 (COLOR 1 or 2, SUB422 0)
     - {Cr, Y, Cb}
     - BT.709 for COLOR 1, BT.601 for COLOR 2
   * - YCbCr 4:2:2 (COLOR 1 or 2, SUB422 1)
     - {10'b0, Y, C}
     - C is Cb for even i and Cr for odd i

Outside data enable pix_data is 0.

Line and frame timing
~~~~~~~~~~~~~~~~~~~~~

The timing generator raises pix_line_start for one cycle on every line of the frame,
blanking lines included, and raises pix_frame_start together with the strobe of line 0.
Lines are numbered from 0 at the frame start strobe. Let a strobe be sampled high at
rising pix_clk edge n. Then:

* pix_hsync is high for HSYNC_WIDTH cycles, sampled high from edge n+1 to edge
  n+HSYNC_WIDTH, on every line.
* pix_vsync is high on lines 0 to VSYNC_LINES-1 and changes at the same edges as
  pix_hsync rises (edge n+1).
* Lines V_START to V_START+pic_height-1 are active. On an active line pix_de is first
  sampled high at edge n+LINE_DELAY and stays high for exactly pic_width/4 cycles, and
  pix_data carries that picture line from left to right.
* A timing generator normally gives the next strobe after edge n+LINE_DELAY+pic_width/4
  and after edge n+HSYNC_WIDTH. A strobe that comes earlier starts the new line at once.
  The words of the old line due at edges n+1 and n+2 are still sent at their positions.
  Later ones are not sent and are dropped from the FIFO, and pix_hsync starts a new pulse.

The first active line of a frame carries line 0 of the next picture in the pixel FIFO.
When the last active word of a frame has been sent, ERROR.FRAME_DONE is set.

While the pix or dsc domain is in reset, from the first pix_clk edge after the reset is
asserted, or while the pix domain holds no settings (STATUS.PIX_CFG_VALID is 0), pix_de,
pix_hsync and pix_vsync are low, pix_data is 0 and the strobes are ignored. Afterwards the
output starts with the next frame start strobe, and line strobes before it are ignored.

Underflow
~~~~~~~~~

An underflow is a cycle in which a word is due on an active line and the pixel FIFO holds
no word for that line and position. It sets ERROR.UNDERFLOW. The output recovers line by
line:

* pix_de keeps its pattern and pix_data is 0 for the rest of that line.
* The late words of that line are dropped as they arrive, up to and including the line's
  last word.
* The next line is sent normally if its words reach the FIFO head in time, behind the
  dropped words of the line before, which leave one a cycle.

Every word that the FIFO delivers is therefore either shown at its own line and position
or dropped, and a picture is never shifted. A first word of a picture that arrives after
line 0 of the frame has started is dropped with its line, and the rest of that picture is
shown at its own lines. A first word of a picture that arrives after the last active line
of a frame waits for the next frame.

The 8K60 timing does not underflow when LINE_DELAY is at least the minimum that the dscd
specification derives in its section Line delay and the stream meets the condition given
there.

Register map
------------

The APB slave inserts wait states only while its logic is in reset. pready is low from the
assertion of presetn until the second rising pclk edge after its release, when the
two-stage reset synchronizer lets go, and an access in that time waits until pready rises.
Otherwise every access takes two cycles. A write takes effect at the pclk edge that ends its
access phase, and a read returns the value held before that edge. prdata shows the
addressed register from the setup phase of a read (psel high, pwrite low) and is 0
otherwise. pslverr is 1 for:

* any access to an offset that is not in the map or not a multiple of 4 (reads return 0,
  writes change nothing),
* a write to a read-only register (no change),
* a write to a settings register while STATUS.COMMIT_BUSY is 1 (no change),
* a write to CTRL that sets a bit whose request is refused (below).

Settings registers (PPS0 to PPS23, OUT_FORMAT, PIX_TIMING0 to PIX_TIMING2) hold a working
copy that firmware can read back. Writing them changes nothing in the decode or pixel
domains until CTRL.COMMIT. Reserved bits read 0 and ignore writes. Every register resets
to the value in the table on presetn.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000 to 0x05C
     - PPS0 to PPS23
     - RW, setting
     - 0
     - picture parameter set bytes 0 to 95, byte 4n+j at bits [8j+7:8j] of PPSn
   * - 0x080
     - OUT_FORMAT
     - RW, setting
     - 0
     - output color format
   * - 0x084
     - PIX_TIMING0
     - RW, setting
     - 0
     - line delay
   * - 0x088
     - PIX_TIMING1
     - RW, setting
     - 0
     - horizontal sync width and first active line
   * - 0x08C
     - PIX_TIMING2
     - RW, setting
     - 0
     - vertical sync lines
   * - 0x100
     - CTRL
     - WO, reads 0
     - 0
     - commit, counter snapshot and counter clear
   * - 0x104
     - STATUS
     - RO
     - 0
     - handshake and settings state
   * - 0x108
     - ERROR
     - RW1C
     - 0
     - sticky error and event flags
   * - 0x10C
     - IRQ_ENABLE
     - RW
     - 0
     - interrupt enables, same bits as ERROR
   * - 0x110 to 0x12C
     - CNT_PIXELS to CNT_WAIT1
     - RO
     - 0
     - performance counters, last snapshot
   * - 0x140
     - ID
     - RO
     - 0x44534344
     - block identifier ("DSCD")
   * - 0x144
     - CAPS
     - RO
     - 0x26
     - build parameters

Fields
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 56

   * - Register
     - Field
     - Bits
     - Meaning and side effects
   * - PPSn
     - PPS byte 4n+j
     - [8j+7:8j]
     - DSC 1.2 picture parameter set, multi-byte fields big-endian as in the standard.
       The block reads the fields of bytes 3 to 93 and ignores the rest. Values outside
       the supported streams either drop the picture, as given in `Dropped pictures`_, or
       give unspecified pixels until a commit of supported values followed by a new
       picture. No value needs a reset.
   * - OUT_FORMAT
     - COLOR
     - [1:0]
     - 0 RGB, 1 YCbCr BT.709, 2 YCbCr BT.601, 3 taken as RGB
   * -
     - SUB422
     - [2]
     - 1 gives YCbCr 4:2:2. Ignored with RGB.
   * - PIX_TIMING0
     - LINE_DELAY
     - [15:0]
     - pix_clk cycles from a line strobe to the first pix_de cycle of that line, at least
       3. Values 0 to 2 act as 3.
   * - PIX_TIMING1
     - HSYNC_WIDTH
     - [11:0]
     - pix_hsync high cycles on each line, 0 gives no pulse
   * -
     - V_START
     - [27:16]
     - number of the first active line
   * - PIX_TIMING2
     - VSYNC_LINES
     - [11:0]
     - number of lines from line 0 with pix_vsync high
   * - CTRL
     - COMMIT
     - [0]
     - Writing 1 copies every settings register into the committed copy and sends it
       to the dsc and pix domains (see `Configuration commit`_). Refused while
       STATUS.COMMIT_BUSY is 1.
   * -
     - SNAPSHOT
     - [1]
     - Writing 1 copies the eight live counters, all taken in one dsc_clk cycle, into
       CNT_PIXELS to CNT_WAIT1. Refused while STATUS.SNAPSHOT_BUSY is 1.
   * -
     - CLEAR_COUNTERS
     - [2]
     - Writing 1 zeroes the live counters. Refused while STATUS.SNAPSHOT_BUSY is 1.
       With SNAPSHOT in the same write, the snapshot holds the counts from before the
       clear.
   * - STATUS
     - COMMIT_BUSY
     - [0]
     - 1 from the COMMIT write until both domains have taken the settings, and while a
       domain takes the committed settings again after its own reset
   * -
     - SNAPSHOT_BUSY
     - [1]
     - 1 from a SNAPSHOT or CLEAR_COUNTERS write until the dsc domain has acted on it
   * -
     - DSC_CFG_VALID
     - [2]
     - the dsc domain holds committed settings
   * -
     - PIX_CFG_VALID
     - [3]
     - the pix domain holds committed settings
   * - ERROR
     - CHUNK0, CHUNK1
     - [0], [1]
     - decoder 0 or 1 cut a slice line at its chunk end
   * -
     - UNDERFLOW
     - [2]
     - a pixel word was due while the pixel FIFO was empty
   * -
     - SOP
     - [3]
     - din_sop was missing or out of place
   * -
     - FRAME_DONE
     - [4]
     - the last active word of a frame was sent (an event, not an error)
   * -
     - DROPPED
     - [5]
     - a picture was dropped because of its settings (see `Dropped pictures`_). Named
       SLICES up to release 1.1, when only too many slices a line dropped a picture.
   * - IRQ_ENABLE
     - same as ERROR
     - [5:0]
     - irq is high while any bit of ERROR & IRQ_ENABLE is 1
   * - CNT_PIXELS
     - count
     - [31:0]
     - pixels reconstructed by both decoders. The three pixels of a group are counted at
       least four cycles after the group, and each decoder can hold up to four counted
       groups whose pixels are not yet counted. A snapshot taken while pictures are
       decoded can therefore show up to 24 pixels fewer than three for each group in
       CNT_GROUPS0 and CNT_GROUPS1. With no group in flight the counts agree, unless
       CLEAR_COUNTERS was taken while groups were in flight.
   * - CNT_ACTIVE
     - count
     - [31:0]
     - dsc_clk cycles in which at least one decoder advanced a group, stood in a slice
       start or in a parse stall
   * - CNT_GROUPS0, CNT_GROUPS1
     - count
     - [31:0]
     - cycles in which decoder 0 (or 1) advanced a group
   * - CNT_STALL0, CNT_STALL1
     - count
     - [31:0]
     - parse-stall and slice-start cycles of decoder 0 (or 1)
   * - CNT_WAIT0, CNT_WAIT1
     - count
     - [31:0]
     - cycles in which decoder 0 (or 1) waited for a reorder bank or for rate-buffer data
   * - CAPS
     - SLICE_CONTEXTS
     - [3:0]
     - slice contexts per decoder (6)
   * -
     - DECODERS
     - [7:4]
     - number of slice decoders (2)

ERROR bits are set by events from the dsc and pix domains, which reach pclk through
synchronizers, and are cleared by writing 1. irq is a combination of ERROR and
IRQ_ENABLE flops, so it changes at the edge at which either changes.

The live counters run in dsc_clk, are 32 bits wide and wrap. A dsc reset zeroes them and
presetn zeroes the snapshot. The throughput figure is taken from a snapshot as
decode_gpix_s = CNT_PIXELS / (CNT_ACTIVE x 1.25 ns).

Configuration commit
~~~~~~~~~~~~~~~~~~~~

A COMMIT write copies the settings registers into the committed copy at its pclk edge
and sets COMMIT_BUSY. Each of the dsc and pix domains then takes the committed copy at
its next boundary:

* The dsc domain takes it when every picture already accepted has been decoded and
  handed to the pixel FIFO. Until then no word with din_sop is accepted, so the next
  picture is the first with the new settings.
* The pix domain takes it between frames, from the strobe of the first line after the
  last active line of a frame until the next frame start strobe, or at once when it has no
  frame running, so a timing generator that stops on the last active line holds
  COMMIT_BUSY at 1 until it sends the strobe of the following line.

COMMIT_BUSY falls when both have taken it. Before the first commit after presetn or after
its own reset, a domain holds no settings. The pix domain takes pic_width and
pic_height from the committed parameter set, and the two domains reach their boundaries
at different times. A commit that changes the picture size should therefore be made while
no picture flows, or the frames between the two boundaries are not specified.

Where requests meet
-------------------

The cases below are those seen at the ports and registers. Requests that meet inside a unit
(rate-buffer counts, reorder-bank hand-over, pixel FIFO pointers, the commit and its reload)
are listed in the unit sections of the dscd specification, under Outcomes at one edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - APB write to a settings register while a picture is decoded
     - Accepted into the working copy unless COMMIT_BUSY is 1. Decoding and output go on
       with the settings they hold.
   * - COMMIT while a picture runs
     - Accepted if COMMIT_BUSY is 0. The running picture and frame finish with their old
       settings and each domain switches at its boundary as in
       `Configuration commit`_.
   * - COMMIT while COMMIT_BUSY is 1
     - Refused with pslverr. The pending commit is not changed.
   * - COMMIT and a settings write in the same access
     - Not possible, since an access has one address.
   * - Read of a counter while the counters count
     - Returns the last snapshot, which does not change while the live counters run.
       A read at the edge at which a snapshot lands returns the previous snapshot, and
       the next read the new one. All eight registers of one snapshot were taken in the
       same dsc_clk cycle.
   * - SNAPSHOT or CLEAR_COUNTERS while SNAPSHOT_BUSY is 1
     - Refused with pslverr.
   * - A write of 1 and an event on the same ERROR bit at the same edge
     - The event wins and the bit stays 1, so no event is lost. Other bits of the write
       are cleared as usual.
   * - Events of two domains on ERROR at the same edge
     - Both bits are set. Events of the same kind that come while the bit is already
       set are not counted.
   * - Read of ERROR at the edge at which an event sets a bit
     - Returns the value before the edge.
   * - Reorder bank wanted by its decoder and by the reformatter
     - Cannot happen. A bank belongs to its decoder until the decoder reports the slice
       line complete, then to the reformatter until it releases the bank. A write and a
       read of one bank in one cycle is an assertion failure in simulation.
   * - Line bank read for the line above and write-back of the current line
     - Not visible at the ports. The even and odd 8-pixel words sit in different
       banks, and the read of a word of line y-1 always comes before the write of the
       same word of line y. When a read and a write want one bank in the same cycle,
       the write goes first and the read follows in the next cycle.
   * - din word in the first cycle after dsc_rst_n is released
     - Not taken. din_ready stays low until the dsc domain has taken the committed
       settings again. That needs the reset synchronizer, a reload request from pclk and
       the copy, about four pclk cycles. If no commit has been made since presetn,
       din_ready stays low until one is.
   * - Settings write or COMMIT while a domain reloads after its own reset
     - Refused with pslverr, because COMMIT_BUSY is 1 during the reload.
   * - COMMIT while the dsc or pix domain is in reset
     - Accepted if COMMIT_BUSY is 0. COMMIT_BUSY stays 1 until that reset has ended and
       the domain has taken the settings.
   * - din word after pix_rst_n or presetn alone
     - Taken as usual. These resets do not stop the dsc domain.
   * - APB access during presetn or right after its release
     - The access waits with pready low until the pclk logic leaves reset at the second
       rising pclk edge after the release. It is then carried out on the reset values,
       and a write takes effect.
   * - Line strobe in the first cycle after pix_rst_n is released
     - Ignored while the pix domain holds no settings. Once it holds them, the first
       frame start strobe begins the first frame.
