import os
import random

import pytest

from model import MAX_SLICES, SLICE_CONTEXTS, Encoder, Pps, build_stream, caps, decode_picture, line_bytes_needed
from model.pps import default_ranges
from model.reformat import RGB, YCC601, YCC709, SUB422, output_words, ycocg_to_rgb10

BREAK = os.environ.get("DSCD_MODEL_BREAK") == "1"


def synthetic(width, height, bpc, seed):
    rnd = random.Random(seed)
    top = (1 << bpc) - 1
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            band = (x // 24) % 4
            if band == 0:
                pixel = (x * top // (width - 1), (y * 29 + x * 5) % (top + 1), top // 3)
            elif band == 1:
                pixel = tuple(clip(top // 2 + rnd.randint(-top // 8, top // 8), top) for _ in range(3))
            elif band == 2:
                pixel = (top, 0, top // 5) if (x // 3 + y) % 4 == 0 else (top // 10, top // 10, top)
            else:
                pixel = (top // 4, top // 4, top // 4)
            row.append(pixel)
        rows.append(row)
    return rows


def clip(value, top):
    return max(0, min(top, value))


def roundtrip(pps, picture, layout, corrupt=None):
    encoder = Encoder(pps)
    encodings = encoder.encode(picture)
    needs = line_bytes_needed(pps, encodings)
    if layout == "line":
        pps.chunk_size = max(needs.values()) + 5
    else:
        pps.chunk_size = max(needs.values()) + 60
    data = bytearray(build_stream(pps, encodings, layout))
    if corrupt is not None:
        data[corrupt] ^= 0x10
    result = decode_picture(pps, bytes(data))
    mismatches = [(y, x) for y in range(pps.pic_height) for x in range(pps.pic_width)
                  if result.pixels[y][x] != encoder.reconstructed[y][x]]
    return result, mismatches


SETTINGS = [
    (10, 2, 48, 4, 2, 1, "line"),
    (8, 3, 96, 4, 4, 1, "line"),
    (10, 1, 192, 4, 2, 1, "continuous"),
    (8, 4, 24, 6, 3, 0, "line"),
    (10, 5, 36, 2, 2, 1, "line"),
]


@pytest.mark.parametrize("bpc,slices,width,height,slice_height,bp,layout", SETTINGS)
def test_roundtrip(bpc, slices, width, height, slice_height, bp, layout):
    pps = Pps(bits_per_component=bpc, pic_width=slices * width, slice_width=width,
              pic_height=height, slice_height=slice_height, block_pred_enable=bp,
              rc_range_parameters=default_ranges(bpc))
    picture = synthetic(slices * width, height, bpc, seed=bpc + slices)
    corrupt = 7 if BREAK else None
    result, mismatches = roundtrip(pps, picture, layout, corrupt)
    assert mismatches == []
    assert result.errors == []


def test_corruption_is_seen():
    pps = Pps(bits_per_component=10, pic_width=96, slice_width=48, pic_height=2, slice_height=2,
              rc_range_parameters=default_ranges(10))
    picture = synthetic(96, 2, 10, seed=5)
    _, mismatches = roundtrip(pps, picture, "line", corrupt=3)
    assert mismatches


def test_hand_computed_group():
    # 8 bpc, QP 5 (range 2 of the default thresholds), qlY 2, qlC 3, flatness field present
    pps = Pps(bits_per_component=8, pic_width=24, slice_width=12, pic_height=1, slice_height=1,
              block_pred_enable=0, bits_per_pixel=128, chunk_size=60, first_line_bpg_offset=0,
              rc_range_parameters=default_ranges(8))
    word_y = bytes([0x33, 0x80, 0, 0, 0, 0])     # flat 00, prefix 110, q 01 11 00
    word_co = bytes(6)                           # prefix 0
    word_cg = bytes([0xA8, 0, 0, 0, 0, 0])       # prefix 10, q 1 0 1
    chunk = word_y + word_co + word_cg
    if BREAK:
        chunk = bytes([0x31]) + chunk[1:]
    data = chunk.ljust(60, b"\0") + bytes(60)
    result = decode_picture(pps, data, trace=True)
    assert result.pixels[0][0:3] == [(132, 256, 248), (124, 256, 256), (128, 256, 248)]
    fields = dict(item.split("=", 1) for item in result.trace[0].split())
    assert fields["qp"] == "5" and fields["ql"] == "2,3"
    assert fields["len"] == "11,1,5" and fields["size"] == "2,0,1"
    assert fields["take"] == "100"
    assert fields["F"] == str(2048 * 2048 + 17 * 2048 - 24 * 2048)


def test_chunk_overrun_flags_one_slice_line():
    pps = Pps(bits_per_component=10, pic_width=96, slice_width=48, pic_height=2, slice_height=2,
              rc_range_parameters=default_ranges(10))
    noise = random.Random(4)
    picture = [[(300, 500, 700)] * 96 for _ in range(2)]
    picture[1][48:] = [tuple(noise.randint(0, 1023) for _ in range(3)) for _ in range(48)]
    encoder = Encoder(pps)
    encodings = encoder.encode(picture)
    needs = line_bytes_needed(pps, encodings)
    victim = (1, 1)
    pps.chunk_size = max(value for key, value in needs.items() if key != victim)
    assert needs[victim] > pps.chunk_size
    data = build_stream(pps, encodings, "line", overrun={victim})
    result = decode_picture(pps, data)
    assert result.errors == [victim]
    for y in range(2):
        for x in range(48):
            assert result.pixels[y][x] == encoder.reconstructed[y][x]


def test_reformat_grey_and_primaries():
    assert ycocg_to_rgb10((512, 1024, 1024), 10) == (512, 512, 512)
    grey = output_words([(128, 256, 256)] * 4, 8, YCC709)[0]
    assert (grey >> 10) & 0x3FF == 64 + ((14030 * 512 + 8192) >> 14)
    assert grey & 0x3FF == 512 and (grey >> 20) & 0x3FF == 512
    white = output_words([(255, 256, 256)] * 4, 8, YCC601 | SUB422)[0]
    assert (white >> 10) & 0x3FF == 64 + ((14030 * 1020 + 8192) >> 14)
    assert (white >> 20) & 0x3FF == 0
    red = output_words([(0, 256, 256)] * 4, 8, RGB)[0]
    assert red == 0


def test_history_update_by_index():
    from model.common import ich_update
    history = list(range(32))
    assert ich_update(history, None, (2, 2, 5))[:4] == [5, 2, 0, 1]
    assert ich_update(history, None, (7, 3, 1))[:5] == [1, 3, 7, 0, 2]
    assert ich_update(history, ["a", "b", "c"])[:4] == ["c", "b", "a", 0]
    assert len(ich_update(history, None, (0, 0, 0))) == 32


def test_mmap_hand_values():
    from model.common import mmap_blend, mmap_predict
    above = [100, 104, 120, 90, 90, 90]
    # ql 2, so the blend moves each above value by at most 2 towards its filtered value
    assert mmap_blend(above, 3, 2, 6) == [118, 92, 90, 90]
    blend = mmap_blend(above, 3, 2, 6)
    assert mmap_predict(95, blend, 0, 0, 0) == 92       # clamp(95 + 92 - 118) to [92, 95]
    assert mmap_predict(95, blend, 1, 8, 0) == 90       # clamp(95 + 90 - 118 + 8) to [90, 95]
    assert mmap_predict(95, None, 2, 8, 4) == 95


def test_rate_model_hand_values():
    from model.common import RateModel
    pps = Pps(bits_per_component=10, bits_per_pixel=192, first_line_bpg_offset=0,
              rc_range_parameters=default_ranges(10))
    rate = RateModel(pps)
    assert rate.qp == 9
    seen = []
    for bits in (60, 20, 36):
        rate.finish_group(bits, 0)
        seen.append(rate.qp)
    assert seen == [9, 9, 8]
    assert rate.fullness == (2048 + 24 - 16 + 0) * 2048


def test_budget_keeps_noise_inside_nominal_chunk():
    pps = Pps(bits_per_component=10, pic_width=192, slice_width=96, pic_height=3, slice_height=3,
              rc_range_parameters=default_ranges(10))
    noise = random.Random(6)
    picture = [[tuple(noise.randint(0, 1023) for _ in range(3)) for _ in range(192)] for _ in range(3)]
    budget = 96 * 12 // 8
    encoder = Encoder(pps, line_budget=budget)
    encodings = encoder.encode(picture)
    assert max(line_bytes_needed(pps, encodings).values()) <= budget
    assert max(line_bytes_needed(pps, Encoder(pps).encode(picture)).values()) > budget
    pps.chunk_size = budget
    result = decode_picture(pps, build_stream(pps, encodings, "line"))
    assert result.errors == [] and result.pixels == encoder.reconstructed


def test_chunk_overrun_costs_rest_of_slice_only():
    pps = Pps(bits_per_component=10, pic_width=144, slice_width=48, pic_height=3, slice_height=3,
              rc_range_parameters=default_ranges(10))
    noise = random.Random(8)
    picture = [[(300, 500, 700)] * 144 for _ in range(3)]
    picture[0][48:96] = [tuple(noise.randint(0, 1023) for _ in range(3)) for _ in range(48)]
    victim = (0, 1)
    encoder = Encoder(pps, line_budget=72, unguarded={victim})
    encodings = encoder.encode(picture)
    pps.chunk_size = 72
    result = decode_picture(pps, build_stream(pps, encodings, "line", overrun={victim}))
    assert result.errors == [victim]
    lost = {(y, x // 48) for y in range(3) for x in range(144)
            if result.pixels[y][x] != encoder.reconstructed[y][x]}
    assert lost == {(0, 1), (1, 1), (2, 1)}


def slice_pps(slices, slice_width):
    return Pps(bits_per_component=10, pic_width=slices * slice_width, slice_width=slice_width,
               pic_height=2, slice_height=2, rc_range_parameters=default_ranges(10))


def test_caps():
    assert caps() == 0x26
    assert MAX_SLICES == 2 * SLICE_CONTEXTS == 12


# Twelve slices a line still decode, and a picture needs only bytes enough for its chunks.
def test_twelve_slices_decode():
    pps = slice_pps(12, 24)
    picture = synthetic(12 * 24, 2, 10, seed=31)
    result, mismatches = roundtrip(pps, picture, "line")
    assert not result.dropped
    assert mismatches == []


# More slices than the contexts hold: the picture is dropped whole, with no pixel and no
# chunk error, whatever its bytes. A decoder with enough contexts decodes the same stream.
@pytest.mark.parametrize("slices", [13, 16])
def test_too_many_slices_dropped(slices):
    pps = slice_pps(slices, 24)
    picture = synthetic(slices * 24, 2, 10, seed=slices)
    encoder = Encoder(pps)
    encodings = encoder.encode(picture)
    pps.chunk_size = max(line_bytes_needed(pps, encodings).values()) + 5
    data = build_stream(pps, encodings, "line")
    result = decode_picture(pps, data)
    assert result.dropped
    assert result.errors == []
    assert all(pixel is None for row in result.pixels for pixel in row)
    full = decode_picture(pps, data, contexts=(slices + 1) // 2)
    assert not full.dropped
    assert full.pixels == encoder.reconstructed


# The compare is on the widths, so a last slice that only starts counts too.
def test_partial_thirteenth_slice_dropped():
    pps = slice_pps(12, 24)
    assert not pps.too_many_slices()
    pps.pic_width += 12
    assert pps.too_many_slices()


# Settings that the block drops whole, whatever their bytes, each with its reason
@pytest.mark.parametrize("changes,reason", [
    (dict(slice_width=0), "slice_width is 0"),
    (dict(pic_width=0), "pic_width is 0"),
    (dict(pic_height=0), "pic_height is 0"),
    (dict(chunk_size=0), "chunk_size 0 is below 16"),
    (dict(pic_width=240), "pic_width 240 is not a multiple of slice_width 96"),
    (dict(pic_width=48), "pic_width 48 is not a multiple of slice_width 96"),
    (dict(pic_width=968, slice_width=484), "slice_width 484 is not a multiple of 12"),
    (dict(pic_width=1560, slice_width=780), "slice_width 780 is above 768"),
    (dict(chunk_size=15), "chunk_size 15 is below 16"),
    (dict(pic_width=13 * 96), "13 slices a line, more than 12"),
])
def test_drop_reason(changes, reason):
    pps = slice_pps(2, 96)
    for name, value in changes.items():
        setattr(pps, name, value)
    assert pps.drop_reason() == reason
    result = decode_picture(pps, bytes(16))
    assert result.dropped and result.drop_reason == reason
    assert result.errors == []
    assert all(pixel is None for row in result.pixels for pixel in row)


# Outside the supported streams too, but decoded: the pixels are unspecified.
@pytest.mark.parametrize("changes", [
    dict(),
    dict(pic_width=12 * 768, slice_width=768),
    dict(pic_width=11 * 744, slice_width=744),
    dict(pic_height=18, slice_height=4),
    dict(chunk_size=16),
    dict(bits_per_component=12),
    dict(convert_rgb=0, simple_422=1),
])
def test_not_dropped(changes):
    pps = slice_pps(2, 96)
    for name, value in changes.items():
        setattr(pps, name, value)
    assert pps.drop_reason() is None


def test_stream_words():
    pps = slice_pps(2, 96)
    pps.chunk_size = 100
    assert pps.stream_words == (2 * 100 * 2 + 15) // 16
    pps.pic_width = 240
    assert pps.stream_words == (3 * 100 * 2 + 15) // 16
    pps.pic_height = 0
    assert pps.stream_words == (3 * 100 + 15) // 16
    pps.pic_height = 2
    pps.chunk_size = 0
    assert pps.stream_words == 2
    pps.chunk_size = 100
    pps.slice_width = 0
    assert pps.stream_words == (100 * 2 + 15) // 16
