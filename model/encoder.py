import copy

from .common import (FLAT_NONE, FLAT_SOMEWHAT, FLAT_VERY, ICH_INDEX_BITS, MUX_WORD_BITS,
                     GroupSetup, GroupSyntax, SliceState, clamp, component_depths, finish_group,
                     max_se_sizes, mmap_blend, mmap_predict, mpp_predict, reconstruct_group,
                     residual_size, unary_length)

FLAT_CODE = {FLAT_NONE: 0, FLAT_SOMEWHAT: 2, FLAT_VERY: 3}

# Assumed cost of each later zero-residual group, tried in order. The last one is a bound:
# 6 header bits and a predicted size of at most 1 for each component.
GUARD_TAILS = (3, 8, 18)


def rgb_to_ycocg(pixel, bpc):
    red, green, blue = pixel
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    return (t + (cg >> 1), co + (1 << bpc), cg + (1 << bpc))


class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def write(self, value, bits):
        if bits:
            self.value = (self.value << bits) | (value & ((1 << bits) - 1))
            self.count += bits

    def write_unary(self, value, cmax):
        for _ in range(value):
            self.write(1, 1)
        if value < cmax:
            self.write(0, 1)

    def word(self, index):
        """Mux word index of the substream, zero filled past the written bits."""
        first = index * MUX_WORD_BITS
        if first >= self.count:
            return 0
        end = first + MUX_WORD_BITS
        if end <= self.count:
            return (self.value >> (self.count - end)) & ((1 << MUX_WORD_BITS) - 1)
        tail = self.value & ((1 << (self.count - first)) - 1)
        return tail << (end - self.count)


def quantize(error, ql):
    half = (1 << ql) >> 1
    if error >= 0:
        return (error + half) >> ql
    return -((-error + half) >> ql)


class ComponentChoice:
    __slots__ = ("kind", "q", "size", "length")


def choose_component(kind, target, ql, depth, max_size, pred, a, blend, line, x0, vector, cmax):
    """Residuals of one component for a P-mode predictor, or MPP when they do not fit."""
    choice = ComponentChoice()
    if kind != "mpp":
        q = []
        dequant = []
        for k in range(3):
            if kind == "bp":
                predictor = line[x0 + k + vector]
            else:
                r0 = dequant[0] if k > 0 else 0
                r1 = dequant[1] if k > 1 else 0
                predictor = mmap_predict(a, blend, k, r0, r1)
            value = quantize(target[k] - predictor, ql)
            q.append(value)
            dequant.append(value << ql)
        required = max(residual_size(value) for value in q)
        if required < max_size:
            choice.kind = kind
            choice.q = q
            choice.size = max(required, pred)
            choice.length = unary_length(choice.size - pred, cmax) + 3 * choice.size
            return choice
    predictor = mpp_predict(a, ql, depth)
    limit = 1 << (max_size - 1)
    q = []
    for k in range(3):
        q.append(clamp(quantize(target[k] - predictor, ql), -limit, limit - 1))
    choice.kind = "mpp"
    choice.q = q
    choice.size = max_size
    choice.length = unary_length(max_size - pred, cmax) + 3 * max_size
    return choice


def flatness_of(pixels, bpc):
    if not pixels:
        return FLAT_NONE
    scale = 1 << (bpc - 8)
    spread = max(max(p[c] for p in pixels) - min(p[c] for p in pixels) for c in range(3))
    if spread <= scale:
        return FLAT_VERY
    if spread <= 4 * scale:
        return FLAT_SOMEWHAT
    return FLAT_NONE


class SliceEncoding:
    """Bits of one slice: substream writers and the mux-word requests per slice line."""

    def __init__(self):
        self.writers = [BitWriter(), BitWriter(), BitWriter()]
        self.requests = []      # per slice line: list of (substream, word index)

    def line_words(self, line):
        return [self.writers[c].word(index) for c, index in self.requests[line]]


class Encoder:
    def __init__(self, pps, use_ich=True, use_bp=True, line_budget=None, unguarded=()):
        pps.check()
        self.pps = pps
        self.use_ich = use_ich
        self.use_bp = use_bp and pps.block_pred_enable == 1
        self.line_budget = line_budget
        self.unguarded = set(unguarded)

    def encode(self, rgb):
        """rgb: list of lines of (R, G, B). Returns {(slice, slice row): SliceEncoding}."""
        pps = self.pps
        bpc = pps.bits_per_component
        picture = [[rgb_to_ycocg(pixel, bpc) for pixel in row] for row in rgb]
        self.reconstructed = [[None] * pps.pic_width for _ in range(pps.pic_height)]
        result = {}
        for row in range(pps.pic_height // pps.slice_height):
            for s in range(pps.slices_per_line):
                result[(s, row)] = self.encode_slice(picture, s, row)
        return result

    def encode_slice(self, picture, s, row):
        pps = self.pps
        height = pps.slice_height
        state = SliceState(pps)
        encoding = SliceEncoding()
        fill = [0, 0, 0]
        counts = [0, 0, 0]
        for line_in_slice in range(height):
            y = row * height + line_in_slice
            guarded = self.line_budget is not None and (y, s) not in self.unguarded
            # Try the cheapest guard first and fall back to the bound that always fits.
            for tail_bits in (GUARD_TAILS if guarded else (None,)):
                saved = copy.deepcopy((state, encoding.writers, fill, counts))
                requests = self.encode_line(picture, s, y, line_in_slice, state, encoding, fill,
                                            counts, tail_bits)
                if not guarded or 6 * len(requests) <= self.line_budget:
                    break
                if tail_bits != GUARD_TAILS[-1]:
                    state, encoding.writers, fill, counts = saved
            encoding.requests.append(requests)
        return encoding

    def encode_line(self, picture, s, y, line_in_slice, state, encoding, fill, counts, tail_bits):
        pps = self.pps
        width = pps.slice_width
        groups = pps.groups_per_line
        height = pps.slice_height
        limits = max_se_sizes(pps.bits_per_component)
        x_base = s * width
        requests = []
        if line_in_slice == 0:
            for c in range(3):
                requests.append((c, counts[c]))
                counts[c] += 1
                fill[c] += MUX_WORD_BITS
        if line_in_slice == 0 or pps.slices_per_line > 1:
            state.clear_history()
        source = picture[y][x_base:x_base + width]
        line = [[0] * width for _ in range(3)]
        first_line = line_in_slice == 0
        for j in range(groups):
            setup = GroupSetup(state, j)
            syntax = self.choose(state, setup, source, line, j, first_line, picture, y, x_base)
            if tail_bits is not None and self.over_budget(state, setup, syntax, len(requests), fill,
                                                          groups - j - 1, tail_bits):
                syntax = self.zero_residuals(setup, syntax)
            self.write(encoding.writers, setup, syntax)
            pixels = reconstruct_group(state, setup, syntax, line, j, first_line)
            for k in range(3):
                for c in range(3):
                    line[c][3 * j + k] = pixels[k][c]
            finish_group(state, setup, syntax, pixels, line_in_slice)
            if line_in_slice == height - 1 and j == groups - 1:
                break
            for c in range(3):
                fill[c] -= syntax.length[c]
                if fill[c] < limits[c]:
                    requests.append((c, counts[c]))
                    counts[c] += 1
                    fill[c] += MUX_WORD_BITS
        state.above = line
        for x in range(width):
            self.reconstructed[y][x_base + x] = (line[0][x], line[1][x], line[2][x])
        return requests

    def next_supergroup(self, picture, y, x_base, j):
        pps = self.pps
        start = 3 * (j + 4)
        if start >= pps.slice_width:
            if (y + 1) % pps.slice_height == 0:
                return []
            y += 1
            start = 0
        return picture[y][x_base + start:x_base + start + 12]

    def choose(self, state, setup, source, line, j, first_line, picture, y, x_base):
        pps = self.pps
        bpc = pps.bits_per_component
        depths = component_depths(bpc)
        x0 = 3 * j
        target = [[source[x0 + k][c] for k in range(3)] for c in range(3)]
        header = 0
        flat = None
        if setup.flat_present:
            flat = FLAT_CODE[flatness_of(self.next_supergroup(picture, y, x_base, j), bpc)]
            header += 2
        anchors = []
        blends = []
        for c in range(3):
            if j > 0:
                anchors.append(line[c][x0 - 1])
            elif first_line:
                anchors.append(1 << (depths[c] - 1))
            else:
                anchors.append(state.above[c][0])
            blends.append(None if first_line else
                          mmap_blend(state.above[c], x0, setup.ql[c], pps.slice_width))

        def candidate(kind, vector):
            total = 0
            picks = []
            for c in range(3):
                vmax = setup.max_size[c] - setup.pred[c]
                cmax = vmax + 1 if c == 0 else vmax
                pick = choose_component(kind, target[c], setup.ql[c], depths[c],
                                        setup.max_size[c], setup.pred[c], anchors[c],
                                        blends[c], line[c], x0, vector, cmax)
                picks.append(pick)
                total += pick.length
            return total, picks

        cost, picks = candidate("mmap", 0)
        vector_index = None
        if setup.bp_present:
            header += 1
            if self.use_bp:
                best = None
                for index in range(8):
                    vector = -(3 + index)
                    sad = sum(abs(target[c][k] - line[c][x0 + k + vector])
                              for c in range(3) for k in range(3))
                    if best is None or sad < best[0]:
                        best = (sad, index)
                bp_cost, bp_picks = candidate("bp", -(3 + best[1]))
                if bp_cost + 3 < cost:
                    cost, picks, vector_index = bp_cost + 3, bp_picks, best[1]

        syntax = GroupSyntax()
        syntax.flat = flat
        if setup.bp_present and vector_index is not None:
            syntax.bp_flag = 1
            syntax.bp_vector_index = vector_index

        if self.use_ich:
            indices = self.ich_match(state.history, source[x0:x0 + 3], setup.ql)
            if indices is not None:
                ich_cost = setup.max_size[0] - setup.pred[0] + 1 + 3 * ICH_INDEX_BITS
                if ich_cost <= cost:
                    syntax.bp_flag = 0
                    syntax.bp_vector_index = 0
                    syntax.ich = True
                    syntax.ich_index = indices
                    syntax.length = [header + ich_cost, 0, 0]
                    return syntax

        for c in range(3):
            syntax.size[c] = picks[c].size
            syntax.q[c] = picks[c].q
            syntax.length[c] = picks[c].length
        syntax.length[0] += header + (3 if syntax.bp_flag else 0)
        return syntax

    def over_budget(self, state, setup, syntax, words, fill, remaining, tail_bits):
        """True when the group as chosen could push the slice line past its chunk, if every
        later group of the line cost tail_bits with zero residuals."""
        bpc = self.pps.bits_per_component
        depths = component_depths(bpc)
        header = 6
        if syntax.ich:
            newest = state.basis[0]
        else:
            newest = [max(residual_size(value) for value in syntax.q[c]) + setup.ql[c]
                      for c in range(3)]

        def zero_cost(basis, drop):
            # QP falls by at most one a group, so ql falls by at most one a group
            return header + sum(1 + 3 * min(max(basis[c] - max(setup.ql[c] - drop, 0), 0), depths[c])
                                for c in range(3))

        tail = 0
        if remaining >= 1:
            tail += zero_cost(state.basis[0], 1)
        if remaining >= 2:
            tail += zero_cost(newest, 2)
        tail += max(remaining - 2, 0) * tail_bits
        limits = max_se_sizes(bpc)
        slack = sum(max(limits[c] + 47 - fill[c], 0) for c in range(3))
        future = sum(syntax.length) + tail + slack
        return words + 3 + future // MUX_WORD_BITS > self.line_budget // 6

    @staticmethod
    def zero_residuals(setup, chosen):
        """MMAP with all residuals zero: each component costs its predicted size."""
        syntax = GroupSyntax()
        syntax.flat = chosen.flat
        header = (2 if setup.flat_present else 0) + (1 if setup.bp_present else 0)
        for c in range(3):
            syntax.size[c] = setup.pred[c]
            syntax.length[c] = 1 + 3 * setup.pred[c]
        syntax.length[0] += header
        return syntax

    @staticmethod
    def ich_match(history, pixels, ql):
        tolerance = [(1 << level) >> 1 for level in ql]
        indices = []
        for pixel in pixels:
            found = None
            for index, entry in enumerate(history):
                if all(abs(entry[c] - pixel[c]) <= tolerance[c] for c in range(3)):
                    found = index
                    break
            if found is None:
                return None
            indices.append(found)
        return tuple(indices)

    @staticmethod
    def write(writers, setup, syntax):
        luma = writers[0]
        if setup.flat_present:
            luma.write(syntax.flat, 2)
        if setup.bp_present:
            luma.write(syntax.bp_flag, 1)
            if syntax.bp_flag:
                luma.write(syntax.bp_vector_index, 3)
        for c in range(3):
            vmax = setup.max_size[c] - setup.pred[c]
            cmax = vmax + 1 if c == 0 else vmax
            if syntax.ich:
                luma.write_unary(vmax + 1, cmax)
                for index in syntax.ich_index:
                    luma.write(index, ICH_INDEX_BITS)
                return
            writers[c].write_unary(syntax.size[c] - setup.pred[c], cmax)
            for value in syntax.q[c]:
                writers[c].write(value, syntax.size[c])


# STREAM LAYOUT

class LayoutError(Exception):
    pass


def words_to_bytes(words):
    return b"".join(word.to_bytes(6, "big") for word in words)


def slice_stream(encoding):
    return words_to_bytes([word for line in range(len(encoding.requests))
                           for word in encoding.line_words(line)])


def line_bytes_needed(pps, encodings):
    """Bytes each slice line needs when its words end inside its own chunk."""
    needs = {}
    for (s, row), encoding in encodings.items():
        for line in range(pps.slice_height):
            needs[(row * pps.slice_height + line, s)] = 6 * len(encoding.requests[line])
    return needs


def build_stream(pps, encodings, layout, overrun=(), standard_slices=()):
    """Picture bytes: layout 'line' ends each slice line in its chunk, 'continuous' cuts
    each slice's words into chunks like a standard encoder with carry-over. Slice lines in
    overrun are cut at the chunk end instead of raising, and the slices in standard_slices
    are cut like 'continuous' inside a 'line' layout."""
    chunk = pps.chunk_size
    height = pps.slice_height
    slices = pps.slices_per_line
    chunks = {}
    for (s, row), encoding in encodings.items():
        if layout == "line" and s not in standard_slices:
            for line in range(height):
                y = row * height + line
                data = words_to_bytes(encoding.line_words(line))
                if len(data) > chunk and (y, s) not in overrun:
                    raise LayoutError("slice line (%d, %d) needs %d bytes" % (y, s, len(data)))
                chunks[(y, s)] = data[:chunk].ljust(chunk, b"\0")
        else:
            data = slice_stream(encoding)
            if len(data) > chunk * height:
                raise LayoutError("slice (%d, %d) needs %d bytes" % (s, row, len(data)))
            data = data.ljust(chunk * height, b"\0")
            for line in range(height):
                chunks[(row * height + line, s)] = data[line * chunk:(line + 1) * chunk]
    return b"".join(chunks[(y, s)] for y in range(pps.pic_height) for s in range(slices))
