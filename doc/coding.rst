Coding definition
=================

This note defines, to the bit, the decoding process that the slice decoders and the
reformatter implement. It follows the structure of DSC 1.2 (VESA Display Stream
Compression standard, version 1.2): groups of three pixels, YCoCg-R, three substreams
with mux words, DSU-VLC, MMAP, block prediction, midpoint prediction, indexed color
history, flatness and a buffer-driven rate model. Where we could not state a detail of
the standard with confidence, or where the standard's rule does not close in one
dsc_clk cycle, we define our own rule. Those rules are collected in "Differences from
DSC 1.2" at the end. Bit-exact conformance with the VESA reference model is not
claimed and has not been checked. The Python reference model (model/) implements this
note. Where the two disagree, this note decides and the model is corrected.

Notation: ``>>`` is an arithmetic shift (floor), ``clamp(x, lo, hi) = min(max(x, lo), hi)``,
``bpc`` is ``bits_per_component``, PPS fields are named as in the PPS layout of the
interface specification. All arithmetic is on unbounded integers unless a width is given.

Picture, slices and groups
--------------------------

A picture is ``pic_width`` by ``pic_height`` pixels. It is cut into ``S = pic_width /
slice_width`` slices per line and ``pic_height / slice_height`` slice rows
(``pic_height`` must be a multiple of ``slice_height``). A slice line is one picture
line of one slice: ``slice_width`` pixels, ``Gs = slice_width / 3`` groups of three
pixels. Group ``j`` of a slice line holds slice-relative pixels ``x0 = 3j``, ``x0+1``,
``x0+2``. Four consecutive groups ``4k .. 4k+3`` form supergroup ``k``
(``slice_width`` is a multiple of 12, so a slice line holds whole supergroups).

Inside a slice, groups are numbered in decoding order ``n = l * Gs + j``, where ``l =
y mod slice_height`` is the line inside the slice. Every recurrence of this note runs
over ``n`` and continues from the last group of line ``l`` to the first group of line
``l+1`` of the same slice. It restarts at the first group of every slice (``n = 0``).

Slice ``s`` of every line is decoded by decoder ``s mod 2`` in context ``s div 2``.

Pixel representation
--------------------

The decoder works on YCoCg-R pixels. Y has ``dY = bpc`` bits. Co and Cg have ``dC = bpc
+ 1`` bits and are held with an offset of ``2^bpc``, so every component is an unsigned
number ``0 .. 2^d - 1`` and its midpoint is ``2^(d-1)``. For 10 bpc, Y is 10 bits and
Co, Cg are 11 bits, which is the line-bank and reorder-bank pixel
``{Cg[10:0], Co[10:0], Y[9:0]}``. For 8 bpc the values are right-aligned in the same
fields (upper bits zero).

The encoder converts RGB as follows (``convert_rgb = 1``)::

    co = R - B
    t  = B + (co >> 1)
    cg = G - t
    Y  = t + (cg >> 1)
    Co = co + 2^bpc
    Cg = cg + 2^bpc

Stream layout
-------------

Chunks and the rate buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The picture stream is the sequence of chunks of ``C = chunk_size`` bytes in the order
line 0 slice 0, line 0 slice 1, ..., line 1 slice 0, and so on. Chunk ``k = y * S + s``
occupies picture bytes ``k*C .. k*C + C - 1``. Byte ``b`` lies in 64-bit half ``h =
b div 8`` at byte lane ``b mod 8``.

Decoder ``d`` owns the chunks with ``s mod 2 = d``. Its rate buffer receives, in
increasing ``h``, every half that holds at least one byte of one of its chunks, each
such half once. Unit number ``i`` of the decoder (free running from reset, continued
across pictures) is the ``i``-th half received. Unit ``i`` is stored in macro ``i mod 3``
at row ``(i div 3) mod 64``. For the decoder's chunks in arrival order, with ``first(k)
= (k*C) div 8`` and ``last(k) = (k*C + C - 1) div 8``, the unit of the first byte of
chunk ``k`` is::

    u_first(k) = u_last(k_prev) + (0 if first(k) == last(k_prev) else 1)
    u_last(k)  = u_first(k) + last(k) - first(k)

where ``k_prev`` is the decoder's previous chunk. For the first chunk of a picture
``u_first`` is the decoder's unit count at the picture start, because every picture
starts in a new 128-bit word. The chunk's byte ``m`` is in unit ``u_first(k) + ((k*C mod
8) + m) div 8``, lane ``(k*C + m) mod 8``. Two consecutive chunks of one decoder share a
half only when they are consecutive in the picture (for ``C >= 8``), which happens for
``S = 1`` and at the line wrap for odd ``S`` (slice ``S-1`` of line ``y`` and slice 0 of
line ``y+1``).

Mux words and substreams
~~~~~~~~~~~~~~~~~~~~~~~~

A slice is coded as three substreams: 0 (Y), 1 (Co) and 2 (Cg). They are carried in
48-bit mux words of 6 consecutive bytes. A substream's bit sequence is the concatenation
of the mux words it has taken, each word's bytes in stream order, each byte most
significant bit first. Every field of the syntax is written most significant bit first.

Each substream has a funnel shifter with a fullness ``fill[c]`` (bits taken and not yet
consumed). The maximum syntax-element sizes are:

============= ============== ==========
substream     maxSeSize      at 10 bpc
============= ============== ==========
0 (Y)         4 * bpc + 7    47
1, 2 (Co, Cg) 4 * bpc + 4    44
============= ============== ==========

Requests for mux words are made in this order, and the ``m``-th request made during a
slice line takes the ``m``-th mux word of that slice line's words (see the next section):

1. At the first group of a slice (``n = 0``) all funnels are empty and each substream
   takes one word, in the order Y, Co, Cg, before group 0 is parsed.
2. After each group is parsed and its syntax elements are consumed, every substream
   with ``fill[c] < maxSeSize[c]`` takes one word, in the order Y, Co, Cg. This is done
   after every group of the slice except its very last group (last group of the last
   line of the slice), after which nothing is requested.

The requests made before group 0 and after groups of line ``l`` count as requests of
slice line ``l``. Because ``maxSeSize <= 48``, every funnel holds at least ``maxSeSize``
bits when a group is parsed, so a group never waits for bits inside its own parse. The
fullness never exceeds ``maxSeSize + 47`` (94 bits for Y at 10 bpc).

Where a slice line's words are read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Several slices per line (``S >= 2``). Slice line ``(y, s)`` reads only its own chunk
``k = y*S + s``. Its ``m``-th word is chunk bytes ``6m .. 6m+5``. A byte at chunk offset
``C`` or beyond reads as zero, and the slice line is marked with a chunk error (one
event per slice line, signalled on ``err_chunk`` of its decoder, sticky in the ERROR
register). Unread bytes at the end of a chunk are ignored. The next slice line of the
decoder always starts at its own chunk, whatever happened in this one, so an error
never shifts the rest of the picture. The funnel contents left at the end of the slice
line are not discarded: they belong to the slice and are used by its next line.

Note that the later lines of a damaged slice still decode wrongly, because they depend on
the damaged line through the above line, the rate state and the funnel contents. An error
therefore costs the rest of its slice down to the end of the slice row, and exactly one
slice line only when it hits the last line of a slice. Every other slice is unaffected.

One slice per line (``S = 1``). The chunks of slice row ``r`` (lines ``r*H .. r*H+H-1``,
``H = slice_height``) are read as one continuous slice stream of ``H*C`` bytes. The
``m``-th word requested in the slice (counted from the slice start) is bytes ``6m ..
6m+5`` of that stream. A word of one line may come from the next line's chunk, so a
standard DSC encoder's rate-buffer carry-over decodes, and a chunk end alone is never
an error. Only bytes beyond the end of the slice stream (the end of the slice row's last
chunk, which for the last slice row is the end of the picture) read as zero and mark the
requesting slice line with a chunk error. The next slice row starts at its own first
chunk.

Group syntax
------------

Quantities used in the parse of group ``n``:

================ =========================================================================
name             definition
================ =========================================================================
QP               quantization parameter of the group, from the rate model, 0..31
qlY              ``min(QP >> 1, bpc - 1)``
qlC              ``min((QP + 1) >> 1, bpc)``, used for Co and Cg
maxSize[c]       ``d[c] - ql[c]`` (``dY - qlY`` or ``dC - qlC``), at least 1
pred[c]          predicted size, see "Size prediction"
vmax[c]          ``maxSize[c] - pred[c]``, at least 1
cmax[c]          ``vmax + 1`` for Y, ``vmax`` for Co and Cg
flat_present     ``j mod 4 == 0`` and ``flatness_min_qp <= QP <= flatness_max_qp``
bp_present       ``block_pred_enable == 1`` and ``j >= 4``
================ =========================================================================

Substream 0 (Y) syntax element, fields in this order:

============== ============= ===============================================================
field          bits          meaning
============== ============= ===============================================================
flatness       2 if present  00, 01 none; 10 somewhat flat; 11 very flat (next supergroup)
bp_flag        1 if present  0 MMAP, 1 block prediction
bp_vector      3 if bp_flag  vector index ``vi``, vector ``-(3 + vi)`` (``-3 .. -10``)
prefix         truncated     value ``v``, see below
               unary
payload        3 x size or   P-mode or MPP: residuals ``q0, q1, q2`` (pixel 0 first), each
               3 x 5         ``size`` bits two's complement. ICH: indices ``i0, i1, i2``
============== ============= ===============================================================

Substreams 1 and 2 (Co, Cg): ``prefix`` then ``payload`` of 3 x ``size`` bits. In a
group coded in ICH mode, Co and Cg have no syntax element (0 bits).

Truncated unary: a value ``v < cmax`` is ``v`` ones followed by a zero, the value ``v =
cmax`` is ``cmax`` ones without a zero. The decoder counts leading ones and stops at
``cmax``, so it is defined for every bit pattern. For Y, ``v = vmax + 1`` means ICH mode.
Otherwise ``size = pred + v`` (``pred <= size <= maxSize``). ``size = 0`` has no residual
bits and gives ``q0 = q1 = q2 = 0``.

The component uses midpoint prediction (MPP) when ``size == maxSize``, else the group's
P-mode predictor: block prediction when ``bp_flag = 1``, MMAP otherwise (also when the
BP fields are absent). The bp fields are present and ignored in ICH groups.

The group's bit count is ``bits = len0 + len1 + len2``, the total length of the three
syntax elements (at most 135 at 10 bpc).

Size prediction
~~~~~~~~~~~~~~~

After each group, each component keeps a size basis ``basis[c] = req[c] + ql[c]`` (0 to
``d[c]``), where ``req`` is the required size of the group's three decoded residuals:
``req = max(rs(q0), rs(q1), rs(q2))`` with ``rs(0) = 0`` and, for ``q != 0``, ``rs(q)``
the smallest ``s >= 1`` with ``-2^(s-1) <= q <= 2^(s-1) - 1``. An ICH group copies the
previous basis (``basis_n[c] = basis_(n-1)[c]``). At the slice start ``basis_(-1) =
basis_(-2) = 0`` for all components.

The prediction uses the group before the previous one, so that the residual decode is
not in the parse loop::

    pred_n[c] = clamp(basis_(n-2)[c] - ql_n[c], 0, maxSize_n[c] - 1)

Rate model and QP
-----------------

The rate model tracks a buffer fullness ``F`` in units of 2^-11 bit. Per line ``l``
inside the slice, the target per group in the same unit is::

    tgt_fx(l) = 3 * bits_per_pixel * 128 - slice_bpg_offset + off(l)
    off(0)    = first_line_bpg_offset * 2048
    off(1)    = second_line_bpg_offset * 2048 - nfl_bpg_offset
    off(l)    = - nfl_bpg_offset - nsl_bpg_offset          for l >= 2
    tgt(l)    = (tgt_fx(l) + 1024) >> 11                   (target in whole bits)

After group ``n`` of line ``l``::

    F_n = clamp(F_(n-1) + bits_n * 2048 - tgt_fx(l), 0, rc_model_size * 2048)

with ``F_(-1) = max(rc_model_size - initial_offset, 0) * 2048`` at the slice start. ``F``
fits 27 bits unsigned.

The range of a fullness is ``range(F)``, the number of ``i`` in 0..13 with ``(F >> 17) >=
rc_buf_thresh[i]`` (a threshold counts 64 bits, hence the shift). ``minQP[r]``,
``maxQP[r]`` are the fields of ``rc_range_parameters[r]``; ``bpg_offset`` is not used.

QP change after group ``n`` (line ``l``)::

    hi   = tgt(l) + rc_tgt_offset_hi
    lo   = tgt(l) - rc_tgt_offset_lo
    edge = 2 * bits_n > rc_edge_factor * bits_(n-1)
    if bits_n > hi:  delta_n = min(1 + ((bits_n - hi) >> 3),
                                   rc_quant_incr_limit1 if edge else rc_quant_incr_limit0)
    elif bits_n < lo: delta_n = -1
    else:             delta_n = 0

with ``bits_(-1) = bits_(-2) = 0`` at the slice start. The QP of a group depends on the
bits of the group two places before it, which leaves a whole cycle for the update::

    QP_0 = QP_1 = maxQP[range(F_(-1))]
    QP_n = clamp(QP_(n-1) + delta_(n-2), minQP[range(F_(n-2))], maxQP[range(F_(n-2))])   n >= 2

The clamp is ``max(minQP, min(maxQP, x))``, so ``minQP`` wins if a PPS sets ``minQP >
maxQP``. ``QP_(n-1)`` here is the value after any flatness adjustment of group ``n-1``.

Flatness
~~~~~~~~

Each slice keeps a pending flatness ``flat`` (none, somewhat, very), none at the slice
start. At the first group of each supergroup (``j mod 4 == 0``) the decoder first applies
and clears the pending flatness to the QP computed above::

    very flat:      QP_n = min(QP_n, flatness_min_qp)
    somewhat flat:  QP_n = min(QP_n, max(QP_n - 4, flatness_min_qp))

The adjusted ``QP_n`` is the group's QP for the parse, for ``flat_present`` and as the
base of ``QP_(n+1)``. If the group carries a flatness field, its value becomes the
pending flatness and is applied at the first group of the next supergroup of the slice
in decoding order, which may be on the next line of the slice. An absent field leaves
none pending.

Prediction and reconstruction
-----------------------------

Each component is reconstructed separately with ``d`` its width and ``max = 2^d - 1``.
Dequantized residuals are ``R_k = q_k * 2^ql``. The reconstructed value is::

    rec_k = clamp(P_k + R_k, 0, max)

Neighbours
~~~~~~~~~~

``a`` is the reconstructed last pixel (``x0 - 1``) of the previous group in the same
slice line. For the first group of a line, ``a`` is the above pixel ``u(0)`` on a line
other than the slice's first, and the midpoint ``2^(d-1)`` on the slice's first line.

``u(x)`` is the reconstructed pixel of the previous line of the same slice at
slice-relative position ``x``, replicated at the slice edges: ``u(x) = u(0)`` for ``x <
0`` and ``u(x) = u(slice_width - 1)`` for ``x >= slice_width``.

MMAP
~~~~

On the first line of a slice, ``P0 = P1 = P2 = a``. On other lines::

    h    = (2^ql) >> 1
    f(i) = (u(x0+i-1) + 2*u(x0+i) + u(x0+i+1) + 2) >> 2          i = -1, 0, 1, 2
    v(i) = u(x0+i) + clamp(f(i) - u(x0+i), -h, h)
    c = v(-1)   b = v(0)   dd = v(1)   e = v(2)

    P0 = clamp(a + b - c,            min(a, b),         max(a, b))
    P1 = clamp(a + dd - c + R0,      min(a, b, dd),     max(a, b, dd))
    P2 = clamp(a + e - c + R0 + R1,  min(a, b, dd, e),  max(a, b, dd, e))

The blended above values ``c, b, dd, e`` and the sums ``b - c``, ``dd - c + R0`` and
``e - c + R0 + R1`` do not depend on the previous group, so only ``a`` is in the loop.

Block prediction
~~~~~~~~~~~~~~~~

With ``bp_flag = 1`` and vector ``vec``, ``P_k = rec(x0 + k + vec)``, the reconstructed
pixel of the current slice line ``|vec|`` positions to the left. Because ``j >= 4``, the
source is inside the line. Sources at ``x0-3 .. x0-1`` are pixels of the previous group
(vectors -3 to -5), so block prediction is also in the reconstruction loop, as a select
of one of the previous group's pixels followed by the add and clamp.

Midpoint prediction
~~~~~~~~~~~~~~~~~~~

``P0 = P1 = P2 = 2^(d-1) + (a mod 2^ql)``. MPP residuals use ``size = maxSize``.

Indexed color history
~~~~~~~~~~~~~~~~~~~~~

Each decoder keeps one history of 32 entries ``E[0..31]``, each a whole pixel (Y, Co,
Cg). It is cleared to ``Y = 0, Co = Cg = 2^bpc`` (black) at the first group of every
slice, and at the first group of every slice line when ``S >= 2``. With one slice per
line it carries over the line starts of a slice.

In an ICH group, pixel ``k`` is ``E[ik]`` for all three components, with the history as
it was at the start of the group. No residual is used.

After every group the history is updated:

- P-mode or MPP group with pixels ``p0, p1, p2``: ``E' = [p2, p1, p0, E[0], ..., E[28]]``.
  No comparison is made, so a pixel may appear twice.
- ICH group with indices ``i0, i1, i2``: the used entries move to the front, most recent
  first, and the rest keep their order: ``E' = [E[i2], E[i1] if i1 != i2, E[i0] if i0 not
  in {i1, i2}]`` followed by the entries of ``E`` whose index is not in ``{i0, i1, i2}``,
  in increasing index. ``E'`` again has 32 entries.

Slice state and contexts
------------------------

When a decoder goes from slice line ``(y, s)`` to ``(y, s+2)`` it saves the state of
slice ``s`` in context ``s div 2`` and loads that of ``s+2``. When the decoder's next
slice line is of the same slice, because the decoder owns a single slice of each line
(``S <= 2``, and decoder 1 for ``S = 3``), the live state continues and no context is
saved or loaded. At the first line of a slice the state is initialized as given above
and no context is loaded. The decoded result does not depend on this choice.

State that survives from the last group ``n-1`` of a slice line to group ``n``, at 10
bpc:

=============================== ============= ======================================
item                            bits          note
=============================== ============= ======================================
``F_(n-1)``                     27            fullness
``QP_n``                        5             QP of the next group before flatness
``bits_(n-1)``, ``bits_(n-2)``  2 x 8         group bit counts (edge test, QP_(n+1))
``basis`` of groups n-1, n-2    6 x 4         size prediction
pending flatness                2
funnel fullness                 3 x 7         0..94
funnel residue bits             94 + 2 x 91   unread bits of the taken mux words
=============================== ============= ======================================

The total is 27 + 5 + 16 + 24 + 2 + 21 + 276 = 371 bits. The line inside the slice, the
chunk position and the history are not part of a context: the line follows from the
picture line, each slice line starts at its own chunk, and the history is cleared at
every slice-line start when contexts are in use. An implementation may hold equivalent
derived values instead (for example ``QP_(n+1)`` in place of ``bits_(n-2)``) if it keeps
the same results.

Loops in one cycle
------------------

The rules above keep each single-cycle loop short:

- Reconstruction: ``a`` of group ``n`` to ``P_k`` of group ``n+1`` is an add, a clamp
  against precomputed bounds, an add of ``R_k`` and a clamp. BP (vectors -3 to -5 reach
  the previous group) and MPP are selected beside it. The ICH update is a shift by three
  entries after a P-mode group and a permutation set by the parsed indices after an ICH
  group, and the ICH read of the next group is a 32-to-1 select whose selects come from
  the parse, a cycle earlier.
- QP: ``QP_n`` uses ``bits_(n-2)`` and ``F_(n-2)``, both registered a cycle before, so
  the compare against the 14 thresholds, the add and the clamp take one cycle outside
  the parse.
- Parse: ``pred_n`` and ``ql_n`` are known at the start of the cycle. The loop holds the
  funnel shift by the position, the leading-ones count of the prefix (Y first, after the
  2 flatness and 1 or 4 BP bits), the length ``prefix + 3*size`` (or 15 for ICH, with
  Co and Cg zero), the three fullness compares and the take of 0 to 3 words.

Reformatter
-----------

YCoCg-R to RGB, per pixel::

    co = Co - 2^bpc
    cg = Cg - 2^bpc
    t  = Y - (cg >> 1)
    G  = cg + t
    B  = t - (co >> 1)
    R  = B + co
    R, G, B = clamp(., 0, 2^bpc - 1)
    R10 = R * 2^(10 - bpc)        (same for G, B)

RGB output is ``{R10, G10, B10}``. For YCbCr the 10-bit RGB is converted to 10-bit
limited-range YCbCr with 14 fractional bits::

    Y  = clamp( 64 + ((yr*R10  + yg*G10  + yb*B10  + 8192) >> 14), 0, 1023)
    Cb = clamp(512 + ((br*R10  + bg*G10  + bb*B10  + 8192) >> 14), 0, 1023)
    Cr = clamp(512 + ((rr*R10  + rg*G10  + rb*B10  + 8192) >> 14), 0, 1023)

======== ====== ====== ====== ====== ====== ====== ====== ====== ======
standard yr     yg     yb     br     bg     bb     rr     rg     rb
======== ====== ====== ====== ====== ====== ====== ====== ====== ======
BT.709   2983   10034  1013   -1644  -5531  7175   7175   -6517  -658
BT.601   4195   8236   1599   -2421  -4754  7175   7175   -6008  -1167
======== ====== ====== ====== ====== ====== ====== ====== ====== ======

The coefficients are ``K * 876/1023 * 2^14`` for Y and ``0.5 * 896/1023 * 2^14`` scaled by
the standard's colour-difference weights for Cb and Cr, rounded, with the G coefficient
of each row set so that the row sums exactly (``yr + yg + yb = 14030``, the Cb and Cr rows
sum to 0, so grey gives Cb = Cr = 512).

4:2:2 averages the chroma of each pixel pair ``(2i, 2i+1)`` of a 4-pixel output word::

    Cb_pair = (Cb(2i) + Cb(2i+1) + 1) >> 1
    Cr_pair = (Cr(2i) + Cr(2i+1) + 1) >> 1

Output word (``pix_data``, 120 bits, four pixels, pixel 0 leftmost at [29:0]); pixel
``p`` at ``[30p+29:30p]``:

========== ================ ================ ==================================
format     [30p+29:30p+20]  [30p+19:30p+10]  [30p+9:30p]
========== ================ ================ ==================================
RGB        R10              G10              B10
YCbCr      Cr               Y                Cb
4:2:2      0                Y                Cb_pair (p even), Cr_pair (p odd)
========== ================ ================ ==================================

Worked example
--------------

Slice 0, line 0, group 0 of a picture with 8 bpc, ``block_pred_enable = 0``,
``bits_per_pixel = 128`` (8 bpp), ``first_line_bpg_offset = 0``, ``rc_model_size = 8192``,
``initial_offset = 6144``, ``flatness_min_qp = 3``, ``flatness_max_qp = 12``,
``rc_buf_thresh`` = 14, 28, 42, ... and ``maxQP`` of range 2 equal to 5:

- ``F_(-1) = 2048 * 2048``, ``F >> 17 = 32``, range 2, ``QP_0 = 5``, ``qlY = 2``,
  ``qlC = 3``, ``maxSize = 6, 6, 6``, ``pred = 0, 0, 0``, flatness field present.
- Chunk bytes ``33 80 00 00 00 00`` (Y word), ``00 ...`` (Co word), ``a8 00 ...`` (Cg
  word). Y: ``00`` no flatness, prefix ``110`` (size 2), residuals ``01 11 00`` (1, -1, 0),
  11 bits. Co: prefix ``0`` (size 0), 1 bit. Cg: prefix ``10`` (size 1), residuals ``1 0 1``
  (-1, 0, -1), 5 bits. ``bits_0 = 17``.
- ``a`` is the midpoint (128, 256, 256). First line, so ``P = a``. Pixels (Y, Co, Cg):
  (132, 256, 248), (124, 256, 256), (128, 256, 248).
- After the group the fullness is 37, 47, 43; only Y is below its maxSeSize (39, 36, 36)
  and takes a word. ``F_0 = (2048 + 17 - 24) * 2048``.

Differences from DSC 1.2
------------------------

The following rules are ours. Streams from a VESA-conformant encoder do not decode with
them, and the model's encoder follows them.

- Stream layout. With several slices per line, each slice line reads only its own chunk
  and the encoder ends every slice line's mux words inside its chunk (rate-buffer
  carry-over between chunks is not decoded). With one slice per line the chunks form a
  continuous stream, as in the standard.
- Mux words. The initial word of each substream at the slice start, the request after
  every group except the last of the slice, and the maxSeSize values of the table above
  are our definition; we did not verify the standard's decoder model timing.
- Rate control. The fullness, range and QP rules above replace the standard's rate
  control. The QP of group ``n`` uses the bits and the fullness of group ``n-2``. The
  fields ``initial_xmit_delay``, ``initial_dec_delay``, ``initial_scale_value``,
  ``scale_increment_interval``, ``scale_decrement_interval``, ``final_offset`` and the
  ``bpg_offset`` of each range are not used.
- Quantization. ``qlY`` and ``qlC`` are simple shifts of QP, not the standard's tables.
- DSU-VLC. The size prediction uses the required size of the group before the previous
  one. The prefix is truncated unary against ``cmax``, and the ICH escape is the Y prefix
  value ``vmax + 1``.
- Block prediction is signalled explicitly per group (flag and 3-bit vector) from the
  fifth group of a line on, instead of the standard's implicit vector search and
  selection.
- Midpoint prediction is chosen per component by ``size == maxSize``.
- ICH. The history holds no above-line entries, a P-mode group pushes its three pixels
  without a match test, and the cleared value is black.
- Flatness. A fixed 2-bit field in the first group of a supergroup, applied to the
  first group of the next supergroup with the QP rule above.
- The first line of a slice predicts every pixel of a group from ``a``.
- The reformatter (YCoCg-R inverse with clamping, YCbCr coefficients, 4:2:2 pair
  average) is outside DSC and defined here.
