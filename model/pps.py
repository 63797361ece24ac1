from dataclasses import dataclass, field

PPS_BYTES = 96

DECODERS = 2
SLICE_CONTEXTS = 6
MAX_SLICES = DECODERS * SLICE_CONTEXTS
MAX_SLICE_WIDTH = 768
MIN_CHUNK_SIZE = 16

DEFAULT_THRESH = [14, 28, 42, 56, 70, 84, 98, 105, 112, 119, 121, 123, 125, 126]
RANGE_MIN_8 = [0, 0, 1, 1, 3, 3, 3, 3, 3, 3, 5, 5, 5, 7, 13]
RANGE_MAX_8 = [4, 4, 5, 6, 7, 7, 7, 8, 9, 10, 11, 12, 13, 13, 15]


def caps():
    """Value of the CAPS register."""
    return DECODERS << 4 | SLICE_CONTEXTS


def default_ranges(bpc):
    shift = 2 * (bpc - 8)
    return [(low + shift, high + shift, 0) for low, high in zip(RANGE_MIN_8, RANGE_MAX_8)]


@dataclass
class Pps:
    bits_per_component: int = 10
    block_pred_enable: int = 1
    convert_rgb: int = 1
    simple_422: int = 0
    bits_per_pixel: int = 12 * 16
    pic_height: int = 2
    pic_width: int = 768
    slice_height: int = 2
    slice_width: int = 768
    chunk_size: int = 1152
    initial_xmit_delay: int = 512
    initial_dec_delay: int = 526
    initial_scale_value: int = 32
    scale_increment_interval: int = 0
    scale_decrement_interval: int = 7
    first_line_bpg_offset: int = 2
    nfl_bpg_offset: int = 0
    slice_bpg_offset: int = 0
    initial_offset: int = 6144
    final_offset: int = 4336
    flatness_min_qp: int = 3
    flatness_max_qp: int = 12
    rc_model_size: int = 8192
    rc_edge_factor: int = 6
    rc_quant_incr_limit0: int = 2
    rc_quant_incr_limit1: int = 4
    rc_tgt_offset_hi: int = 3
    rc_tgt_offset_lo: int = 3
    rc_buf_thresh: list = field(default_factory=lambda: list(DEFAULT_THRESH))
    rc_range_parameters: list = field(default_factory=lambda: default_ranges(10))
    second_line_bpg_offset: int = 0
    nsl_bpg_offset: int = 0
    second_line_offset_adj: int = 0

    @property
    def slices_per_line(self):
        return self.pic_width // self.slice_width

    @property
    def groups_per_line(self):
        return self.slice_width // 3

    # The block's own compare, so a width that is no multiple of the slice width counts
    # as the slices it starts.
    def too_many_slices(self, contexts=SLICE_CONTEXTS):
        return self.pic_width > DECODERS * contexts * self.slice_width

    def drop_reason(self, contexts=SLICE_CONTEXTS):
        """Why the block drops a picture of this parameter set, or None when it decodes it."""
        for name in ("pic_width", "pic_height", "slice_width"):
            if getattr(self, name) == 0:
                return "%s is 0" % name
        if self.pic_width % self.slice_width:
            return "pic_width %d is not a multiple of slice_width %d" % (self.pic_width, self.slice_width)
        if self.slice_width % 12:
            return "slice_width %d is not a multiple of 12" % self.slice_width
        if self.slice_width > MAX_SLICE_WIDTH:
            return "slice_width %d is above %d" % (self.slice_width, MAX_SLICE_WIDTH)
        if self.chunk_size < MIN_CHUNK_SIZE:
            return "chunk_size %d is below %d" % (self.chunk_size, MIN_CHUNK_SIZE)
        if self.too_many_slices(contexts):
            return "%d slices a line, more than %d" % (self.slices_per_line, DECODERS * contexts)
        return None

    # The link sends every chunk of every slice, a partial last slice included. Settings
    # without whole chunks are counted as at least one line of at least 16 bytes, and a
    # slice_width of 0 as one slice a line.
    @property
    def stream_bytes(self):
        slices = -(-self.pic_width // self.slice_width) if self.slice_width else 1
        return max(MIN_CHUNK_SIZE, slices * self.chunk_size) * max(1, self.pic_height)

    @property
    def stream_words(self):
        return -(-self.stream_bytes // 16)

    def check(self):
        assert self.convert_rgb == 1 and self.simple_422 == 0
        assert self.bits_per_component in (8, 10)
        assert self.slice_width % 12 == 0 and self.slice_width <= 768
        assert self.pic_width % self.slice_width == 0
        assert 1 <= self.slices_per_line <= 16
        assert self.pic_height % self.slice_height == 0
        assert (self.slices_per_line + 1) // 2 * ((self.slice_width + 7) // 8) <= 512
        assert len(self.rc_buf_thresh) == 14 and len(self.rc_range_parameters) == 15

    def to_bytes(self):
        data = bytearray(PPS_BYTES)

        def put16(offset, value):
            data[offset] = (value >> 8) & 0xFF
            data[offset + 1] = value & 0xFF

        data[0] = 0x12
        data[3] = (self.bits_per_component << 4) | (self.bits_per_component + 1)
        data[4] = (self.block_pred_enable << 5) | (self.convert_rgb << 4) | (self.simple_422 << 3) \
            | ((self.bits_per_pixel >> 8) & 3)
        data[5] = self.bits_per_pixel & 0xFF
        put16(6, self.pic_height)
        put16(8, self.pic_width)
        put16(10, self.slice_height)
        put16(12, self.slice_width)
        put16(14, self.chunk_size)
        put16(16, self.initial_xmit_delay & 0x3FF)
        put16(18, self.initial_dec_delay)
        data[21] = self.initial_scale_value & 0x3F
        put16(22, self.scale_increment_interval)
        put16(24, self.scale_decrement_interval & 0xFFF)
        data[27] = self.first_line_bpg_offset & 0x1F
        put16(28, self.nfl_bpg_offset)
        put16(30, self.slice_bpg_offset)
        put16(32, self.initial_offset)
        put16(34, self.final_offset)
        data[36] = self.flatness_min_qp & 0x1F
        data[37] = self.flatness_max_qp & 0x1F
        put16(38, self.rc_model_size)
        data[40] = self.rc_edge_factor & 0xF
        data[41] = self.rc_quant_incr_limit0 & 0x1F
        data[42] = self.rc_quant_incr_limit1 & 0x1F
        data[43] = ((self.rc_tgt_offset_hi & 0xF) << 4) | (self.rc_tgt_offset_lo & 0xF)
        for index, value in enumerate(self.rc_buf_thresh):
            data[44 + index] = value
        for index, (low, high, offset) in enumerate(self.rc_range_parameters):
            put16(58 + 2 * index, (low << 11) | (high << 6) | (offset & 0x3F))
        data[89] = self.second_line_bpg_offset & 0x1F
        put16(90, self.nsl_bpg_offset)
        put16(92, self.second_line_offset_adj)
        return bytes(data)

    @classmethod
    def from_bytes(cls, data):
        def get16(offset):
            return (data[offset] << 8) | data[offset + 1]

        ranges = []
        for index in range(15):
            word = get16(58 + 2 * index)
            offset = word & 0x3F
            if offset >= 32:
                offset -= 64
            ranges.append((word >> 11, (word >> 6) & 0x1F, offset))
        return cls(
            bits_per_component=data[3] >> 4,
            block_pred_enable=(data[4] >> 5) & 1,
            convert_rgb=(data[4] >> 4) & 1,
            simple_422=(data[4] >> 3) & 1,
            bits_per_pixel=((data[4] & 3) << 8) | data[5],
            pic_height=get16(6),
            pic_width=get16(8),
            slice_height=get16(10),
            slice_width=get16(12),
            chunk_size=get16(14),
            initial_xmit_delay=get16(16) & 0x3FF,
            initial_dec_delay=get16(18),
            initial_scale_value=data[21] & 0x3F,
            scale_increment_interval=get16(22),
            scale_decrement_interval=get16(24) & 0xFFF,
            first_line_bpg_offset=data[27] & 0x1F,
            nfl_bpg_offset=get16(28),
            slice_bpg_offset=get16(30),
            initial_offset=get16(32),
            final_offset=get16(34),
            flatness_min_qp=data[36] & 0x1F,
            flatness_max_qp=data[37] & 0x1F,
            rc_model_size=get16(38),
            rc_edge_factor=data[40] & 0xF,
            rc_quant_incr_limit0=data[41] & 0x1F,
            rc_quant_incr_limit1=data[42] & 0x1F,
            rc_tgt_offset_hi=data[43] >> 4,
            rc_tgt_offset_lo=data[43] & 0xF,
            rc_buf_thresh=list(data[44:58]),
            rc_range_parameters=ranges,
            second_line_bpg_offset=data[89] & 0x1F,
            nsl_bpg_offset=get16(90),
            second_line_offset_adj=get16(92),
        )

    def register_words(self):
        data = self.to_bytes()
        return [int.from_bytes(data[4 * n:4 * n + 4], "little") for n in range(24)]
