MUX_WORD_BITS = 48
ICH_SIZE = 32
ICH_INDEX_BITS = 5
FLAT_NONE, FLAT_SOMEWHAT, FLAT_VERY = 0, 1, 2


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def component_depths(bpc):
    return (bpc, bpc + 1, bpc + 1)


def qlevels(qp, bpc):
    luma = min(qp >> 1, bpc - 1)
    chroma = min((qp + 1) >> 1, bpc)
    return (luma, chroma, chroma)


def max_se_sizes(bpc):
    return (4 * bpc + 7, 4 * bpc + 4, 4 * bpc + 4)


def residual_size(q):
    if q == 0:
        return 0
    if q > 0:
        return q.bit_length() + 1
    return (-q - 1).bit_length() + 1


def unary_length(value, cmax):
    return value if value == cmax else value + 1


def black(bpc):
    return (0, 1 << bpc, 1 << bpc)


def pack_pixel(pixel):
    return (pixel[2] << 21) | (pixel[1] << 10) | pixel[0]


# RATE MODEL

class RateModel:
    def __init__(self, pps):
        self.pps = pps
        self.fullness = max(pps.rc_model_size - pps.initial_offset, 0) * 2048
        self.qp_initial = self.qp_bounds(self.fullness)[1]
        self.qp = self.qp_initial
        self.bits_prev = 0
        self.bits_prev2 = 0
        self.line_prev = 0
        self.count = 0

    def copy(self):
        other = RateModel.__new__(RateModel)
        other.__dict__.update(self.__dict__)
        return other

    def range_index(self, fullness):
        level = fullness >> 17
        return sum(1 for threshold in self.pps.rc_buf_thresh if level >= threshold)

    def qp_bounds(self, fullness):
        low, high, _ = self.pps.rc_range_parameters[self.range_index(fullness)]
        return low, high

    def target_fx(self, line):
        pps = self.pps
        base = 3 * pps.bits_per_pixel * 128 - pps.slice_bpg_offset
        if line == 0:
            return base + pps.first_line_bpg_offset * 2048
        if line == 1:
            return base + pps.second_line_bpg_offset * 2048 - pps.nfl_bpg_offset
        return base - pps.nfl_bpg_offset - pps.nsl_bpg_offset

    def target_bits(self, line):
        return (self.target_fx(line) + 1024) >> 11

    def delta(self, bits, bits_before, line):
        pps = self.pps
        target = self.target_bits(line)
        high = target + pps.rc_tgt_offset_hi
        low = target - pps.rc_tgt_offset_lo
        if bits > high:
            edge = 2 * bits > pps.rc_edge_factor * bits_before
            limit = pps.rc_quant_incr_limit1 if edge else pps.rc_quant_incr_limit0
            return min(1 + ((bits - high) >> 3), limit)
        if bits < low:
            return -1
        return 0

    def finish_group(self, bits, line):
        # QP of group n+1 from group n-1, then fullness of group n
        if self.count == 0:
            qp_next = self.qp_initial
        else:
            low, high = self.qp_bounds(self.fullness)
            step = self.delta(self.bits_prev, self.bits_prev2, self.line_prev)
            qp_next = max(low, min(high, self.qp + step))
        limit = self.pps.rc_model_size * 2048
        self.fullness = clamp(self.fullness + bits * 2048 - self.target_fx(line), 0, limit)
        self.bits_prev2 = self.bits_prev
        self.bits_prev = bits
        self.line_prev = line
        self.qp = qp_next
        self.count += 1


def apply_flatness(qp, flat, flatness_min_qp):
    if flat == FLAT_VERY:
        return min(qp, flatness_min_qp)
    if flat == FLAT_SOMEWHAT:
        return min(qp, max(qp - 4, flatness_min_qp))
    return qp


# PREDICTION

def mmap_blend(above, x0, ql, width):
    half = (1 << ql) >> 1

    def above_at(x):
        return above[0 if x < 0 else width - 1 if x >= width else x]

    values = []
    for offset in (-1, 0, 1, 2):
        centre = above_at(x0 + offset)
        filtered = (above_at(x0 + offset - 1) + 2 * centre + above_at(x0 + offset + 1) + 2) >> 2
        values.append(centre + clamp(filtered - centre, -half, half))
    return values


def mmap_predict(a, blend, k, r0, r1):
    """Predictor of pixel k; blend is None on the first line of a slice."""
    if blend is None:
        return a
    c, b, d, e = blend
    if k == 0:
        return clamp(a + b - c, min(a, b), max(a, b))
    if k == 1:
        return clamp(a + d - c + r0, min(a, b, d), max(a, b, d))
    return clamp(a + e - c + r0 + r1, min(a, b, d, e), max(a, b, d, e))


def mpp_predict(a, ql, depth):
    return (1 << (depth - 1)) + (a & ((1 << ql) - 1))


def reconstruct_component(kind, q, ql, depth, a, blend, line, x0, vector):
    """Reconstruct three values of one component; kind is 'mpp', 'mmap' or 'bp'."""
    top = (1 << depth) - 1
    dequant = [value << ql for value in q]
    result = []
    for k in range(3):
        if kind == "mpp":
            predictor = mpp_predict(a, ql, depth)
        elif kind == "bp":
            predictor = line[x0 + k + vector]
        else:
            predictor = mmap_predict(a, blend, k, dequant[0], dequant[1])
        result.append(clamp(predictor + dequant[k], 0, top))
    return result


# INDEXED COLOR HISTORY

def ich_update(history, pixels, indices=None):
    if indices is None:
        return [pixels[2], pixels[1], pixels[0]] + history[:ICH_SIZE - 3]
    i0, i1, i2 = indices
    front = [i2]
    if i1 != i2:
        front.append(i1)
    if i0 != i1 and i0 != i2:
        front.append(i0)
    rest = [entry for index, entry in enumerate(history) if index not in (i0, i1, i2)]
    return [history[index] for index in front] + rest


# SLICE STATE

class SliceState:
    """Everything of one slice that survives from group to group and line to line."""

    def __init__(self, pps):
        self.pps = pps
        self.rate = RateModel(pps)
        self.basis = [[0, 0, 0], [0, 0, 0]]      # groups n-1, n-2
        self.flat_pending = FLAT_NONE
        self.fill = [0, 0, 0]
        self.consumed = [0, 0, 0]
        self.group = 0
        self.history = [black(pps.bits_per_component)] * ICH_SIZE
        self.above = None

    def clear_history(self):
        self.history = [black(self.pps.bits_per_component)] * ICH_SIZE


class GroupSetup:
    """Quantities known before the parse of a group."""

    __slots__ = ("qp", "ql", "max_size", "pred", "flat_present", "bp_present", "flat_applied")

    def __init__(self, state, j):
        pps = state.pps
        bpc = pps.bits_per_component
        qp = state.rate.qp
        self.flat_applied = FLAT_NONE
        if j % 4 == 0 and state.flat_pending != FLAT_NONE:
            self.flat_applied = state.flat_pending
            qp = apply_flatness(qp, state.flat_pending, pps.flatness_min_qp)
            state.rate.qp = qp
            state.flat_pending = FLAT_NONE
        self.qp = qp
        self.ql = qlevels(qp, bpc)
        depths = component_depths(bpc)
        self.max_size = tuple(depths[c] - self.ql[c] for c in range(3))
        self.pred = tuple(clamp(state.basis[1][c] - self.ql[c], 0, self.max_size[c] - 1)
                          for c in range(3))
        self.flat_present = j % 4 == 0 and pps.flatness_min_qp <= qp <= pps.flatness_max_qp
        self.bp_present = pps.block_pred_enable == 1 and j >= 4


class GroupSyntax:
    """Decoded (or chosen) syntax of one group."""

    __slots__ = ("flat", "bp_flag", "bp_vector_index", "ich", "ich_index", "size", "q", "length")

    def __init__(self):
        self.flat = None
        self.bp_flag = 0
        self.bp_vector_index = 0
        self.ich = False
        self.ich_index = (0, 0, 0)
        self.size = [0, 0, 0]
        self.q = [[0, 0, 0], [0, 0, 0], [0, 0, 0]]
        self.length = [0, 0, 0]


def reconstruct_group(state, setup, syntax, line, j, first_line):
    """Pixels of the group; line holds the current slice line per component."""
    bpc = state.pps.bits_per_component
    x0 = 3 * j
    if syntax.ich:
        return [state.history[index] for index in syntax.ich_index]
    depths = component_depths(bpc)
    vector = -(3 + syntax.bp_vector_index)
    columns = []
    for c in range(3):
        ql = setup.ql[c]
        if j > 0:
            a = line[c][x0 - 1]
        elif first_line:
            a = 1 << (depths[c] - 1)
        else:
            a = state.above[c][0]
        if syntax.size[c] == setup.max_size[c]:
            kind = "mpp"
        elif syntax.bp_flag:
            kind = "bp"
        else:
            kind = "mmap"
        blend = None
        if kind == "mmap" and not first_line:
            blend = mmap_blend(state.above[c], x0, ql, state.pps.slice_width)
        columns.append(reconstruct_component(kind, syntax.q[c], ql, depths[c], a, blend,
                                             line[c], x0, vector))
    return [(columns[0][k], columns[1][k], columns[2][k]) for k in range(3)]


def finish_group(state, setup, syntax, pixels, line_in_slice):
    """State updates after a group: history, size basis, flatness, rate model."""
    if syntax.ich:
        state.history = ich_update(state.history, pixels, syntax.ich_index)
        newest = list(state.basis[0])
    else:
        state.history = ich_update(state.history, pixels)
        newest = [max(residual_size(value) for value in syntax.q[c]) + setup.ql[c] for c in range(3)]
    state.basis = [newest, state.basis[0]]
    if setup.flat_present:
        state.flat_pending = {0: FLAT_NONE, 1: FLAT_NONE, 2: FLAT_SOMEWHAT, 3: FLAT_VERY}[syntax.flat]
    bits = sum(syntax.length)
    state.rate.finish_group(bits, line_in_slice)
    state.group += 1
    return bits
