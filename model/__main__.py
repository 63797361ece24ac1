import argparse
import os
import sys

from .common import pack_pixel
from .decoder import decode_picture
from .pps import Pps
from .reformat import FORMAT_NAMES, reformat_picture


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def load_case(folder):
    words = read_hex(os.path.join(folder, "pps.hex"))
    pps = Pps.from_bytes(b"".join(word.to_bytes(4, "little") for word in words))
    stream = b"".join(word.to_bytes(16, "little") for word in read_hex(os.path.join(folder, "stream.hex")))
    return pps, stream


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    parser.add_argument("folder", help="case folder with pps.hex and stream.hex")
    parser.add_argument("--trace", help="write the per-group trace to this file")
    parser.add_argument("--check", action="store_true",
                        help="compare with reorder.hex and the expected format files")
    arguments = parser.parse_args()

    pps, stream = load_case(arguments.folder)
    result = decode_picture(pps, stream, trace=bool(arguments.trace))
    if result.dropped:
        print("dropped %dx%d, %s: ERROR.DROPPED" % (pps.pic_width, pps.pic_height, result.drop_reason))
        if arguments.check and os.path.exists(os.path.join(arguments.folder, "reorder.hex")):
            print("reorder.hex: present for a dropped picture")
            return 1
        return 0
    print("decoded %dx%d, %d slices per line, chunk errors %s" % (
        pps.pic_width, pps.pic_height, pps.slices_per_line, result.errors))
    if arguments.trace:
        with open(arguments.trace, "w") as handle:
            handle.write("\n".join(result.trace) + "\n")

    failures = 0
    if arguments.check:
        reorder = []
        for y in range(pps.pic_height):
            for s in range(pps.slices_per_line):
                line = result.pixels[y][s * pps.slice_width:(s + 1) * pps.slice_width]
                for start in range(0, pps.slice_width, 4):
                    reorder.append(sum(pack_pixel(line[start + k]) << (32 * k) for k in range(4)))
        expected = read_hex(os.path.join(arguments.folder, "reorder.hex"))
        bad = sum(1 for a, b in zip(reorder, expected) if a != b) + abs(len(reorder) - len(expected))
        print("reorder.hex: %d of %d words differ" % (bad, len(expected)))
        failures += bad
        for out_format, name in FORMAT_NAMES.items():
            path = os.path.join(arguments.folder, name + ".hex")
            if not os.path.exists(path):
                continue
            words = [word for row in reformat_picture(result.pixels, pps.bits_per_component, out_format)
                     for word in row]
            expected = read_hex(path)
            bad = sum(1 for a, b in zip(words, expected) if a != b) + abs(len(words) - len(expected))
            print("%s.hex: %d of %d words differ" % (name, bad, len(expected)))
            failures += bad
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
