#!/usr/bin/env python3
"""Compare the reorder-bank writes of both slice decoders with the model's decoded slice lines."""

import re
import sys


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


def main():
    case_dir, log_path = sys.argv[1], sys.argv[2]
    pps_words = read_hex(case_dir + "/pps.hex")
    pps = b"".join(word.to_bytes(4, "little") for word in pps_words)
    pic_height = int.from_bytes(pps[6:8], "big")
    pic_width = int.from_bytes(pps[8:10], "big")
    slice_width = int.from_bytes(pps[12:14], "big")
    slices = pic_width // slice_width
    words = slice_width // 4
    expected = read_hex(case_dir + "/reorder.hex")

    lines = {0: [], 1: []}
    current = {0: {}, 1: {}}
    with open(log_path) as handle:
        for line in handle:
            decoder = int(re.match(r"d=(\d+)", line).group(1))
            if "done" in line:
                lines[decoder].append(current[decoder])
                current[decoder] = {}
            else:
                fields = dict(re.findall(r"(\w+)=(\S+)", line))
                current[decoder][int(fields["addr"])] = int(fields["data"], 16)

    failures = 0
    checked = 0
    order = {0: 0, 1: 0}
    for y in range(pic_height):
        for s in range(slices):
            decoder = s % 2
            want = expected[(y * slices + s) * words:(y * slices + s + 1) * words]
            if order[decoder] >= len(lines[decoder]):
                failures += 1
                print("line %d slice %d: no reorder line written" % (y, s))
                continue
            got = lines[decoder][order[decoder]]
            order[decoder] += 1
            for address in range(words):
                checked += 1
                if got.get(address) != want[address]:
                    failures += 1
                    if failures <= 5:
                        value = got.get(address)
                        print("line %d slice %d word %d: model %032x rtl %s" % (
                            y, s, address, want[address], "none" if value is None else "%032x" % value))
    print("%d words checked, %d mismatches" % (checked, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
