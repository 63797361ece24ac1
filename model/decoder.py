from .common import (ICH_INDEX_BITS, MUX_WORD_BITS, GroupSetup, GroupSyntax, SliceState,
                     finish_group, max_se_sizes, pack_pixel, reconstruct_group)
from .pps import SLICE_CONTEXTS, Pps

WORD_BYTES = MUX_WORD_BITS // 8


class WordSource:
    """Mux words of one slice line or slice stream, zeros past the end."""

    def __init__(self, data, start, end):
        self.data = data
        self.start = start
        self.end = end
        self.count = 0
        self.overrun = False

    def restart(self, start, end):
        self.start = start
        self.end = end
        self.count = 0

    def take(self):
        first = self.start + WORD_BYTES * self.count
        self.last = (self.count, first)
        self.count += 1
        word = 0
        for offset in range(first, first + WORD_BYTES):
            if offset >= self.end:
                self.overrun = True
                byte = 0
            else:
                byte = self.data[offset] if offset < len(self.data) else 0
            word = (word << 8) | byte
        return word


class Funnel:
    __slots__ = ("value", "fill")

    def __init__(self):
        self.value = 0
        self.fill = 0

    def push(self, word):
        self.value = (self.value << MUX_WORD_BITS) | word
        self.fill += MUX_WORD_BITS

    def read(self, count):
        if count == 0:
            return 0
        if count > self.fill:
            raise ValueError("funnel underflow")
        self.fill -= count
        result = self.value >> self.fill
        self.value &= (1 << self.fill) - 1
        return result

    def read_unary(self, cmax):
        value = 0
        while value < cmax:
            if self.read(1) == 0:
                return value
            value += 1
        return value

    def read_signed(self, size):
        raw = self.read(size)
        if size and raw >> (size - 1):
            raw -= 1 << size
        return raw


class DecodeResult:
    def __init__(self, pps):
        self.pps = pps
        self.pixels = [[None] * pps.pic_width for _ in range(pps.pic_height)]
        self.errors = []
        self.dropped = False    # settings the block drops: no pixel, ERROR.DROPPED
        self.drop_reason = None
        self.trace = []
        self.words = []         # (line, slice, substream, word number, picture byte)


def parse_group(funnels, setup, state):
    syntax = GroupSyntax()
    luma = funnels[0]
    start = [funnel.fill for funnel in funnels]
    if setup.flat_present:
        syntax.flat = luma.read(2)
    if setup.bp_present:
        syntax.bp_flag = luma.read(1)
        if syntax.bp_flag:
            syntax.bp_vector_index = luma.read(3)
    for c in range(3):
        vmax = setup.max_size[c] - setup.pred[c]
        cmax = vmax + 1 if c == 0 else vmax
        value = funnels[c].read_unary(cmax)
        if c == 0 and value == vmax + 1:
            syntax.ich = True
            syntax.ich_index = tuple(luma.read(ICH_INDEX_BITS) for _ in range(3))
            break
        size = setup.pred[c] + value
        syntax.size[c] = size
        syntax.q[c] = [funnels[c].read_signed(size) for _ in range(3)]
    syntax.length = [start[c] - funnels[c].fill for c in range(3)]
    return syntax


def format_trace(y, s, j, state, setup, syntax, positions, fills, takes, bits, pixels):
    if syntax.ich:
        mode = "I"
        detail = "ich=%d,%d,%d" % syntax.ich_index
    else:
        mode = "B%d" % -(3 + syntax.bp_vector_index) if syntax.bp_flag else "M"
        detail = "q=" + "/".join(",".join(str(v) for v in syntax.q[c]) for c in range(3))
    mpp = "".join("1" if not syntax.ich and syntax.size[c] == setup.max_size[c] else "0"
                  for c in range(3))
    flat = "-" if syntax.flat is None else str(syntax.flat)
    return ("y=%d s=%d j=%d n=%d qp=%d ql=%d,%d flat=%s mode=%s pos=%d,%d,%d fill=%d,%d,%d "
            "len=%d,%d,%d pred=%d,%d,%d size=%d,%d,%d mpp=%s %s bits=%d take=%s F=%d "
            "pix=%08x,%08x,%08x" % (
                y, s, j, state.group - 1, setup.qp, setup.ql[0], setup.ql[1], flat, mode,
                positions[0], positions[1], positions[2], fills[0], fills[1], fills[2],
                syntax.length[0], syntax.length[1], syntax.length[2],
                setup.pred[0], setup.pred[1], setup.pred[2],
                syntax.size[0], syntax.size[1], syntax.size[2], mpp, detail, bits, takes,
                state.rate.fullness, pack_pixel(pixels[0]), pack_pixel(pixels[1]),
                pack_pixel(pixels[2])))


def decode_picture(pps, data, trace=False, contexts=SLICE_CONTEXTS):
    """Decode a picture stream (bytes of all chunks in order) into YCoCg-R pixels."""
    result = DecodeResult(pps)
    result.drop_reason = pps.drop_reason(contexts)
    if result.drop_reason:
        result.dropped = True
        return result
    pps.check()
    assert pps.chunk_size >= 16
    slices = pps.slices_per_line
    groups = pps.groups_per_line
    height = pps.slice_height
    chunk = pps.chunk_size
    limits = max_se_sizes(pps.bits_per_component)
    states = [None] * slices
    funnels = [None] * slices
    sources = [None] * slices

    for y in range(pps.pic_height):
        line_in_slice = y % height
        row = y // height
        for s in range(slices):
            if line_in_slice == 0:
                states[s] = SliceState(pps)
                funnels[s] = [Funnel(), Funnel(), Funnel()]
            state = states[s]
            funnel = funnels[s]
            if slices == 1:
                if line_in_slice == 0:
                    start = row * height * chunk
                    sources[s] = WordSource(data, start, start + height * chunk)
            else:
                start = (y * slices + s) * chunk
                if sources[s] is None:
                    sources[s] = WordSource(data, start, start + chunk)
                else:
                    sources[s].restart(start, start + chunk)
            source = sources[s]
            source.overrun = False
            if line_in_slice == 0 or slices > 1:
                state.clear_history()
            if line_in_slice == 0:
                for c in range(3):
                    funnel[c].push(source.take())
                    result.words.append((y, s, c) + source.last)

            first_line = line_in_slice == 0
            line = [[0] * pps.slice_width for _ in range(3)]
            last_line = line_in_slice == height - 1
            for j in range(groups):
                setup = GroupSetup(state, j)
                positions = list(state.consumed)
                fills = [f.fill for f in funnel]
                syntax = parse_group(funnel, setup, state)
                pixels = reconstruct_group(state, setup, syntax, line, j, first_line)
                for k in range(3):
                    for c in range(3):
                        line[c][3 * j + k] = pixels[k][c]
                for c in range(3):
                    state.consumed[c] += syntax.length[c]
                bits = finish_group(state, setup, syntax, pixels, line_in_slice)
                takes = ""
                if not (last_line and j == groups - 1):
                    for c in range(3):
                        if funnel[c].fill < limits[c]:
                            funnel[c].push(source.take())
                            result.words.append((y, s, c) + source.last)
                            takes += "1"
                        else:
                            takes += "0"
                else:
                    takes = "000"
                if trace:
                    result.trace.append(format_trace(y, s, j, state, setup, syntax, positions,
                                                     fills, takes, bits, pixels))
            state.above = line
            x_base = s * pps.slice_width
            for x in range(pps.slice_width):
                result.pixels[y][x_base + x] = (line[0][x], line[1][x], line[2][x])
            if source.overrun:
                result.errors.append((y, s))
    return result


def rate_buffer_units(pps):
    """Decoder and unit number of every picture half (64 bits) written to a rate buffer,
    counted from the start of the picture."""
    units = {}
    counts = [0, 0]
    chunk = pps.chunk_size
    slices = pps.slices_per_line
    for y in range(pps.pic_height):
        for s in range(slices):
            decoder = s % 2
            start = (y * slices + s) * chunk
            for half in range(start // 8, (start + chunk - 1) // 8 + 1):
                if (decoder, half) not in units:
                    units[(decoder, half)] = counts[decoder]
                    counts[decoder] += 1
    return units


def decode_bytes(pps_bytes, data, trace=False):
    return decode_picture(Pps.from_bytes(pps_bytes), data, trace)
