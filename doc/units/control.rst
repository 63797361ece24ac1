APB slave
---------

dscd_apb runs on pclk_g with p_rst_p_n. pready is low while p_rst_p_n holds the pclk logic
in reset, so an access then waits, and it is 1 at every other time. Every register is a whole
word, so an access with paddr[1:0] other than 0 is unmapped (pslverr, a read returns 0, a
write changes nothing). A write
takes effect at the pclk edge that ends its access phase. pslverr is combinational from
paddr and the register flops during the access phase. prdata is combinational from the
same signals and shows the addressed register from the setup phase of a read (psel high,
pwrite low), so a read returns the value held before the edge that ends it. At every other
time prdata is 0.

The slave holds the working copy of the settings (PPS0 to PPS23, OUT_FORMAT, PIX_TIMING0
to PIX_TIMING2), ERROR and IRQ_ENABLE. The counter registers are the held snapshot in
dscd_cfg_sync. STATUS.DSC_CFG_VALID and STATUS.PIX_CFG_VALID come from the destinations
through a two-stage synchronizer in the slave, so they follow the destinations two or three
pclk cycles late.

pslverr is raised in the access phase for:

* an offset outside the map (a read returns 0, a write changes nothing),
* a write to STATUS, a counter, ID or CAPS (no change),
* a write to a settings register while COMMIT_BUSY is 1 (no change),
* a write to CTRL with COMMIT set while COMMIT_BUSY is 1, or with SNAPSHOT or
  CLEAR_COUNTERS set while SNAPSHOT_BUSY is 1.

Each CTRL bit is taken or refused on its own. A CTRL write of 3 while only COMMIT_BUSY is
1 takes the snapshot, refuses the commit and raises pslverr. The taken bits give the
one-cycle pulses commit_pulse, snapshot_pulse and clear_pulse, which act at the edge that
ends the write.

ERROR bits are set by err_event pulses from dscd_cfg_sync and cleared by writing 1. irq is
the OR of ERROR AND IRQ_ENABLE, taken straight from the flops, so it changes at the edge
at which either register changes.

Outcomes at one edge
~~~~~~~~~~~~~~~~~~~~

An APB access has one address, so a read and a write never meet on one register in one
cycle. The remaining cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case at one pclk edge
     - Outcome
   * - read of ERROR and an event on one of its bits
     - the read returns the value before the edge, the next read shows the bit set
   * - write of 1 to an ERROR bit and an event on that bit
     - the bit stays 1, other written bits are cleared
   * - read of STATUS and a change of COMMIT_BUSY or SNAPSHOT_BUSY
     - the read returns the value before the edge
   * - read of a counter register and the landing of a snapshot
     - the read returns the previous snapshot, the next read the new one
   * - settings write and the start of a reload (see `Commit`_)
     - the write is taken into the working copy, the reload carries the committed copy,
       which the write does not touch
   * - COMMIT and the start of a reload
     - one request is sent, which carries the new committed copy to the domain
   * - write to IRQ_ENABLE or ERROR and a change of the other
     - irq follows both new values after the edge
   * - read of a register in the access after a write to it
     - the written value, or the unchanged value if the write was refused

Every register resets to 0 on presetn, except ID (0x44534344) and CAPS (0x26 with six
slice contexts).

Configuration crossing
----------------------

dscd_cfg_sync moves the settings from pclk into the dsc and pix domains, counts the
decoders' cycles in dsc_clk and brings the counters and the error events back to pclk.
Every crossing uses dscd_sync, either for a signal of its own or as the toggle that
qualifies a group of data.

Commit
~~~~~~

At a commit_pulse the pclk side copies the working copy into the committed copy (the same
edge) and toggles one request per destination. The committed copy and the decode
destination hold only the 479 parameter set bits that the decode units read. dscd_cfg_sync
finds them at elaboration by probing each bit through the package accessors that those
units call, and dsc_pps is 0 in every other bit. A unit that starts to read another field
must add its accessor to that list. Each destination is a dscd_cfg_dest. It
synchronizes its request, and while the request is open (synchronized request differs from
its acknowledge) it raises pending (dsc_commit_pending for the decode domain). At the
first cycle in which its domain is idle (dsc_idle between pictures, pix_idle between
frames) it copies the committed copy, sets valid and sets its acknowledge to the request.
The acknowledge returns to pclk through a synchronizer. COMMIT_BUSY is 1 while either
request is open, and because settings writes and commits are refused meanwhile, the
committed copy cannot change while a destination may take it. The committed copy has no
reset, because a destination copies it only after a commit has filled it.

With both domains idle COMMIT_BUSY is 1 for about three pclk cycles. While a picture
runs, the decode domain takes the settings after it, and dsc_commit_pending keeps the
demultiplexer from accepting the next picture until then.

The pix destination takes the four timing fields and derives pix_active_words =
pic_width / 4 (bits [13:2] of pic_width) and pix_active_lines = pic_height from bytes 6
to 9 of the committed parameter set. These are bit selections only, so the qualified data
reach the destination flops without logic.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect on the crossing
   * - presetn
     - clears the working copy, the requests, the held snapshot, ERROR and IRQ_ENABLE in
       pclk, and in each destination the acknowledge and the request synchronizer
       (p_rst_dsc_n, p_rst_pix_n). Requests and acknowledges therefore agree after the
       reset, and a destination or the counter unit ignores its request while presetn is
       active in its domain.
       The destination settings and valid flags are untouched, so the running picture and
       frame continue. After presetn no commit has been made.
   * - dsc_rst_n
     - clears dsc_pps, dsc_format, dsc_cfg_valid and the live counters. The acknowledge is
       kept, so a commit made during the reset is taken after it.
   * - pix_rst_n
     - clears the pix settings and pix_cfg_valid, with the same rule.

When its own reset ends, a destination sends an event to pclk (through a dscd_cfg_event,
below). If a commit has been made since presetn, pclk answers with a reload, which is a
request to that destination alone. The domain then takes the committed copy again, not the
working copy, which firmware may have changed since. COMMIT_BUSY is 1 during the reload,
because it is an open request. If no commit has been made, the domain stays without
settings until the first one. A commit made while a destination is in reset keeps
COMMIT_BUSY at 1 until that reset has ended and the destination has taken it.

The time from the end of a dsc reset to dsc_cfg_valid is the reset synchronizer, the
event crossing, a reload request and the copy, about four pclk cycles and six dsc_clk
cycles. The unit test measures 45 ns with pclk at 100 MHz.

Counters
~~~~~~~~

The live counters in dscd_cfg_counters run on dsc_clk. The decoder status is registered
once before the adders, so each count lags its cycle by one clock. All counters are 32 bits
and wrap.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Added each dsc_clk cycle
   * - CNT_PIXELS
     - stat_pixels of decoder 0 plus that of decoder 1 (0 to 6)
   * - CNT_ACTIVE
     - 1 if either decoder has stat_group, stat_slice_start or stat_parse_stall. A cycle in
       which both decoders only wait adds nothing.
   * - CNT_GROUPS0, CNT_GROUPS1
     - stat_group of the decoder
   * - CNT_STALL0, CNT_STALL1
     - 1 if the decoder has stat_parse_stall or stat_slice_start (a cycle is counted once)
   * - CNT_WAIT0, CNT_WAIT1
     - stat_wait of the decoder

SNAPSHOT and CLEAR_COUNTERS use one request toggle with two qualified flags. At the dsc
edge that sees the request, the snapshot register takes all eight live counters, a clear
zeroes them, and the acknowledge toggles. With both flags the snapshot holds the counts from
before the clear. When the acknowledge reaches pclk, the held registers take the snapshot
(qualified data) and SNAPSHOT_BUSY falls, at the same edge. The handshake works also during
a dsc reset, since only presetn clears its toggles. presetn clears the request synchronizer
at once but the acknowledge only at the next dsc_clk edge, while the flags in pclk still
hold. The request is therefore gated with p_rst_dsc_n, as in the destinations, so presetn
alone neither zeroes the live counters nor loads the snapshot.

Error events
~~~~~~~~~~~~

Each event (chunk0, chunk1, sop and slices from dsc_clk, underflow and frame_done from
pix_clk) passes a dscd_cfg_event. The source toggles a flop and waits until the toggle has
come back from pclk before it toggles again, and events that come in the meantime are held
and sent as one. No event is lost, however close two events are, and the ERROR bit is set one round
trip later at most. In pclk a change of the synchronized toggle is one err_event pulse.
The toggles and the held flags are cleared only by presetn, so a reset of the source
domain sends no false event.

Crossings
~~~~~~~~~

The table lists every crossing of the control units with its scheme. Instance paths are under
u_cfg_sync unless they start with u_apb or u_occ. The synchronizers have two stages.
The data qualified by a toggle change with that toggle and are first used two destination
cycles after it at the earliest, so a maximum delay of one destination period on them
leaves a period of margin.

.. list-table::
   :header-rows: 1
   :widths: 30 14 24 32

   * - Signal
     - From, to
     - Scheme
     - Synchronizer or qualifier
   * - dsc_request
     - pclk, dsc
     - toggle
     - u_dsc_dest/u_request_sync
   * - committed_fields, committed_format
     - pclk, dsc
     - qualified data
     - dsc_request
   * - dsc_acknowledge
     - dsc, pclk
     - toggle
     - u_dsc_acknowledge_sync
   * - pix_request
     - pclk, pix
     - toggle
     - u_pix_dest/u_request_sync
   * - committed_timing, committed_fields (pic_width, pic_height)
     - pclk, pix
     - qualified data
     - pix_request
   * - pix_acknowledge
     - pix, pclk
     - toggle
     - u_pix_acknowledge_sync
   * - counter_request
     - pclk, dsc
     - toggle
     - u_counters/u_request_sync
   * - counter_snapshot, counter_clear
     - pclk, dsc
     - qualified data
     - counter_request
   * - u_counters/acknowledge
     - dsc, pclk
     - toggle
     - u_counter_acknowledge_sync
   * - u_counters/snapshot
     - dsc, pclk
     - qualified data
     - u_counters/acknowledge
   * - toggle of u_chunk0_event, u_chunk1_event, u_sop_event, u_slices_event,
       u_dsc_reload_event
     - dsc, pclk
     - toggle
     - each instance's u_toggle_sync
   * - toggle of u_underflow_event, u_frame_done_event, u_pix_reload_event
     - pix, pclk
     - toggle
     - each instance's u_toggle_sync
   * - toggle_seen of the five dsc events
     - pclk, dsc
     - toggle
     - each instance's u_acknowledge_sync
   * - toggle_seen of the three pix events
     - pclk, pix
     - toggle
     - each instance's u_acknowledge_sync
   * - dsc_cfg_valid, pix_cfg_valid
     - dsc and pix, pclk
     - level, two independent bits
     - u_apb/u_valid_sync
   * - test_mode, scan_en
     - ports, dsc and pix
     - level, two independent bits
     - u_occ_dsc/u_mode_sync, u_occ_pix/u_mode_sync

Size
~~~~

The units hold 2,791 flops: the working copy (823 bits), the committed copy (534), the
decode destination (482), the pix destination (80), the live counters, the decode-side
snapshot and the held snapshot (256 each), and about 90 registers of status and handshakes.
Most flops also need an enable mux, since the kit has no enable flop.

Unit tests
----------

Two testbenches in tests/unit/control/ run in the four-state simulator and end with a
nonzero exit on any error. apb_tb drives dscd_apb alone and checks the outcomes at one
edge. cfg_tb joins dscd_apb and dscd_cfg_sync with the three clocks (pclk 10 ns, dsc_clk
1.25 ns, pix_clk 1.684 ns), the reset synchronizers and models of dsc_idle and pix_idle,
and runs these steps, with 434 checks:

* reset values, ID, CAPS, unmapped and read-only accesses, reserved bits, paddr[1:0],
* a commit with both domains idle, then a commit while a picture and a frame run, with
  refused settings writes and a refused second commit, each domain taking the settings at
  its own boundary and dsc_commit_pending high until then,
* presetn alone in mid-picture, with every change of the destinations flagged as an error,
  followed by idle domains that must take nothing,
* a dsc reset with no commit since presetn (no settings afterwards), a dsc reset after one
  commit, and dsc and pix resets after two commits with the working copy changed since
  (the domain takes the second commit, the other domain is watched for changes),
* a commit made during a dsc reset,
* the counters against a model under random decoder status for 3 us, with cycles in which
  only one decoder waits, a snapshot with clear and a snapshot after the clear,
* error events of both domains, the slices event included, clearing, the interrupt mask
  and a burst of two events after a clear.

Both pass with seeds 1 to 3. Each was seen to fail on a faulty copy of the design, made
outside the repository, on the design of this revision:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - First failure
   * - presetn also clears the destination settings
     - dsc and pix destinations change during presetn
   * - no reload after the own reset
     - dsc_cfg_valid does not return after the dsc reset
   * - reload taken from the working copy
     - dsc after its reset holds the changed working copy
   * - CNT_ACTIVE also counts wait cycles
     - counter 1 differs from the model
   * - event toggled without waiting for its acknowledge
     - a burst of two chunk0 events sets no ERROR bit
   * - settings writes not refused while COMMIT_BUSY
     - pslverr missing on the refused writes
   * - the field nsl_bpg_offset left out of the decode destination
     - nsl_bpg_offset reads 0 in dsc_pps
   * - a clearing write wins over an event (apb_tb)
     - ERROR bit 0 lost at the edge of its event

A further copy, in which the own reset also clears the acknowledge, passes. It only makes
the destination reload on its own when the request was 1, which the tests cannot tell apart
from the design and which is no fault.

Four-state simulation of the block
----------------------------------

tests/xprop/ runs the whole block (dscd with every unit, the macro models and the kit cell
models) in the four-state simulator in functional mode, with test_mode, scan_en and
scan_clk at 0. Every register starts unknown. The three resets are asserted from time 0 and
released one after the other after 100 ns. From 40 ns on, the testbench checks at every
change and 1 ps after every clock edge that din_ready, pix_de, pix_hsync, pix_vsync, pready,
pslverr and irq are known, and so are both controllers' output, gated clocks and gate
enables and pclk_g.

The inputs that the block must ignore are driven unknown: din_data and din_sop while
din_valid is 0, and paddr, pwrite and pwdata while psel is 0. After the check of the idle
block, the testbench programs the parameter set and timing of the case tests/cases/two,
commits, sends the picture against din_ready and gives line strobes for two frames. It
checks that nothing is unknown and that pix_de was high at all, not the pixels. The run
passes, with 576 pix_de cycles (the whole 384 x 6 picture) and no bit in ERROR but
FRAME_DONE.

A copy of dscd_cfg_dest without the reset of its valid flag (tests/xprop/faults/) makes
din_ready unknown right after the dsc reset ends, and the run fails there.
