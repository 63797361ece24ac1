Design review
=============

The plan was read in two rounds before design work, and concrete cases were worked
through it; a fault was recorded only where a case showed it.
The first round gave findings 1 to 11 and the second round findings 12 to 15.
Findings 16 and 17 came later from the project's own slow-input and latency runs.
Every rule named in the table is stated in the specification, and every test or run in
the table is part of the testbench, of the project's own scripts or of the sign-off.

We rate a finding serious when it gives wrong pixels, a dead clock, an untestable
domain or a missed limit on a correct design, and moderate when it costs area,
coverage or a check but leaves the function right.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The OCC gate enables were cross-synchronized and needed scan_clk edges to
       close the scan side. With scan_clk tied low after test, test_mode falling
       left the scan gate open and the PLL gate shut, so the functional clocks never
       arrived. From power-up the enables were unknown.
     - serious
     - The scan-side enable is cleared asynchronously while test_mode is 0. The
       PLL side leaves functional mode through a synchronizer on the PLL clock. OCC
       flops take the raw port reset. The tester protocol is stated in the
       integration notes.
     - OCC pulse simulation with scan_clk stopped and running, test_mode falling
       with scan_clk stopped and power-up from X. Four-state simulation in func
       with scan_clk at 0.
   * - 2
     - The gate enables are flop outputs, so port constants stop at the first flop
       and both clocks reach every tree in every mode. In shift a din_data path
       launched by scan_clk was captured by dsc_clk, about -2.9 ns on some 260 port
       paths.
     - serious
     - Each mode's constraints set case analysis 0 on the enable of the inactive
       gate of each OCC, with a written reason, and never 1 on the active one. No
       generated clock is added.
     - Early sign-off on the first placed layout in all three modes, and a report
       of the clock seen at a dsc_clk flop in each mode.
   * - 3
     - A 16-word pixel FIFO with write pointer 21 and read pointer 13: pix_rst_n
       alone set the read pointer to 0, the writer saw 21 words, never full, and
       overwrote unread words. dsc_rst_n alone gave the reader 19 stale words.
       presetn alone flipped the commit toggle and both destinations loaded reset
       defaults in mid-picture.
     - serious
     - Each reset, synchronized, also clears the other side of every crossing it
       touches. Both FIFO sides restart at the next frame start. A destination
       ignores the commit toggle while presetn is asserted and takes the last commit
       again when its own reset ends.
     - Bench runs reset_dsc, reset_pix and reset_apb (each reset alone in
       mid-traffic, with the FIFO empty, at one word and full, after one and after two
       commits) and reset_all (all resets together from a random start state).
   * - 4
     - At 8K60 with 10 slices of 768 at 12 bpp a standard encoder drains with
       initial_xmit_delay = 341 pixels, so a slice line runs into the next chunk of
       its slice, which arrives a line of chunks later. The in-order rate buffer
       would hand the bits of slice s+2 to slice s and corrupt the rest of the
       picture.
     - serious (conflict in the requirements)
     - No fix within the fixed macro set, since time-shared decoding of such
       streams needs about 92,160 bits in flight, 3.75 times the 24,576 bits of the
       six 64x64 macros. The limit is stated in the specification for the customer
       to decide. Containment: a slice line's reads stop at its chunk end, the rest
       of the line gets zeros, a sticky flag is set and the next slice line starts
       at its own chunk, so the damage stays inside that slice and its slice row.
       Finding 15 narrows the limit to lines of more than one slice.
     - Bench run errors (cases cut and carry), each leaving every other slice
       exact, matching the reference model's decode of the damaged slice and setting
       ERROR.CHUNK0 or ERROR.CHUNK1.
   * - 5
     - At 594 MHz a decoder gets a free reorder bank every 2 x 323.2 ns and decodes a
       slice in 322.5 ns, so the decoders alternate. Counting bank waits gives
       2.03 Gpix/s, and without them 2.381, which one more stall cycle or 480-pixel
       slices bring below 2.376 on a correct design.
     - serious
     - The counters count cycles in which a decoder advanced a group, stood in a
       slice start or in a parse stall. The figure is taken from a throughput run
       whose pixel side is not the limit (pix_clk 1.4 ns). The 594 MHz workload
       keeps the power activity, LINE_DELAY and underflow checks.
     - Bench run throughput, printing FIGURE decode_gpix_s with the group, stall and
       wait counts of each decoder.
   * - 6
     - Which substream takes the next 48-bit mux word is decided by group g's parse,
       and group g+1 may need up to 44 of its bits. With delivery registered ahead
       of the parse every fetch stalls one cycle, about 0.75 fetches a group at
       12 bpp, and a decoder falls to about 1.37 Gpix/s.
     - serious
     - The three fullness compares, the select of 0 to 3 words from an always-filled
       window and the shift lie inside the one-cycle parse and QP loop.
     - Stall counts of the 12 bpp bench run throughput, and the first placed timing of
       that loop.
   * - 7
     - From a south-centre root to the north-east corner is about 322 um. At SS an
       LVT OCC costs about 64 ps and a repeated M5 trunk 0.55 ps/um, so insertion
       reaches 395 to 440 ps against the specification's 350 ps.
     - serious
     - SLVT OCC cells and clock buffers, a non-default-rule trunk on M7, line banks
       turned with their clock pins toward the logic, din pins in the southern half
       of the west edge and no dsc_clk register in the north corners (span about
       260 um in the planned core, about 310 um in the core of the first synthesis).
       Budget at SS: OCC 40, trunk 150, branches 110, leaf 50 ps.
     - Insertion and skew script per domain at every corner after the first clock
       tree.
   * - 8
     - An ICH of 32 entries of 32 bits in every context is 16,384 flops, 64% of the
       planned cell area, although DSC clears the ICH at every line start when a line
       holds more than one slice.
     - moderate
     - One working ICH per decoder. Contexts are sized from their bit count.
     - Bench run slices (case ich, screen content in ten slices of 96) against the
       reference model, and the cell count of each unit at the first synthesis.
   * - 9
     - 16 slices of 480 at 10 bpp give 600-byte chunks of 37.5 words, so every second
       chunk starts in mid-word and its first 64 bits would reach the wrong decoder.
     - moderate
     - Chunks are cut at byte granularity. A 64-bit half holding bytes of chunks of
       both decoders is written to both in the same cycle.
     - Bench run slices16 (case s16, 16 slices of 480 fed without padding). With
       SLICE_CONTEXTS at 6 that picture is dropped, and the bench run slices feeds case
       s12 instead, 12 slices of 636 whose 795-byte chunks start in any byte lane.
   * - 10
     - A limit binding the scan ports in func and capture at 4 ns would fail
       (scan_out launched by dsc_clk against a 4 ns output delay, scan-in setup
       checked while scan_en is 0).
     - moderate
     - The scan ports are held only by the shift entry. In func and capture
       scan_out takes a false path and scan_in a loose maximum delay without hold check,
       with the reason that the scan enable holds the chains out of use there. The cell limit stays a ceiling at twice the estimate, and the
       50,000 target is tracked by the project's own count.
     - Timing sign-off in all three modes.
   * - 11
     - The pix_clk domain holds about 280 flops against dsc_clk chains of 540 or
       more, so no split inside the domains is balanced within 10%.
     - moderate
     - One pix_clk chain, pclk chains sized to their domain and none longer than a
       dsc_clk chain, and the 10% rule among dsc_clk chains only.
     - Chain-length report and the floorplan and scan check in CI.
   * - 12
     - With one or two slices per line a decoder's next slice line is the same
       slice. Loading the saved context during the last groups of line y would start
       line y+1 with the state saved at the end of line y-1.
     - serious
     - When the next slice line is of the same slice, the live state continues and
       no context is loaded.
     - Bench run fewslices (cases one and two, several lines each).
   * - 13
     - Three slices of 480 at 9 bpp give 540-byte chunks. Slice 2 of line 0 ends at
       byte 1619 and slice 0 of line 1 starts at byte 1620, both in decoder 0 and in
       the same 64-bit half (bytes 1616 to 1623). Writing that half once per chunk
       would put it into the buffer twice.
     - serious
     - A half shared by two chunks of the same decoder is written once, to that
       decoder only, and the second chunk starts at its byte offset inside it.
     - Bench run fewslices (case three with unaligned chunks, and case one).
   * - 14
     - The pclk domain runs on scan_clk in test mode, but the tester protocol kept
       scan_clk low from scan_en falling to scan_en rising. The pclk logic never got
       a capture clock, so none of its faults could be detected.
     - serious
     - The scan-side gates of both OCCs are closed while scan_en is low. The tester
       gives one scan_clk pulse after the OCC pulses and before scan_en rises, and
       that pulse captures the pclk domain alone.
     - OCC pulse simulation showing the pclk capture pulse and no pulse on
       dsc_clk_g or pix_clk_g from it.
   * - 15
     - Standard DSC streams were rejected even where the buffer conflict does not
       exist. With one slice per line no other chunk comes between two slice lines,
       and the slice's next chunk is the next bytes on the input.
     - moderate
     - With one slice per line the chunks are read as one continuous stream across
       chunk ends, which the reader extends by itself, so a line can read any number of
       chunks ahead. The chunk-end rule applies only where chunks of other slices
       intervene, that is with more than one slice per line.
     - Bench run fewslices (cases carry1, a one-slice stream with carry-over, and lead
       and ahead, whose lines read past the next chunk), checked against the reference
       model with no error flag.
   * - 16
     - Input words at a link's pace (a word every fourth cycle or slower) stopped the
       decoders for good. A decoder releases a line's first unit once the line is walked,
       which can be ahead of the words written; the demultiplexer's room count then went
       below zero and, compared unsigned, held din_ready low.
     - serious
     - The room count is compared signed, and a line's first unit counts as arrived only
       once the written count is past it.
     - Slice-decoder bench with a word every fourth and every ninth cycle in all 14 cases;
       bench run fewslices with its four pictures again at 77% idle input cycles.
   * - 17
     - A chunk that does not start on byte lane 0 has its last words staged by a read step
       of their own, so groups whose last bits lie there reach the reorder bank 11 cycles
       after their read, one more than the 10 the requirement allows.
     - serious
     - Closed in aab9893. Every read step stages the words it completes, so a chunk's last
       read also carries its last words and no step without a read follows. The reader is
       larger by 5,641 synthesized cells in the synthesis that first tried it (153,177 in
       all against the ceiling of 150,000), which the area work must recover.
     - Decode-latency check of the slice-decoder bench (make unit-decoder): range10 meets
       10 cycles in its five runs, and no run is listed as a known miss.
