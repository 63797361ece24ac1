"""Turn a case's per-group model trace into group vectors for one decoder's back-end test.

Usage: trace_vectors.py CASE_DIR DECODER OUT_PREFIX

Writes OUT_PREFIX.pps.hex (the 768-bit parameter set, byte k at bits 8k+7..8k) and
OUT_PREFIX.groups.hex (one 288-bit record per group of the decoder, in decoding order).
Record fields, low bit first:

  0 line start, 1 line end, 2 first line of the slice, 3 ICH, 4 block prediction,
  7:5 vector index, 10:8 midpoint per component, 14:11 context, 18:15 slice,
  26:19 group index, 42:27 line in the slice, 48:43 QP, 63:49 quantization levels,
  78:64 ICH indices, 186:79 residuals, 282:187 reconstructed pixels.
"""

import sys

PPS_BYTES = 96


def read_hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def read_pps(path):
    data = bytearray()
    for word in read_hex_words(path):
        data += word.to_bytes(4, "little")
    data = bytes(data[:PPS_BYTES])

    def word16(offset):
        return (data[offset] << 8) | data[offset + 1]

    settings = {
        "bpc": data[3] >> 4,
        "pic_height": word16(6),
        "pic_width": word16(8),
        "slice_height": word16(10),
        "slice_width": word16(12),
    }
    return data, settings


def parse_trace_line(line):
    fields = dict(item.split("=", 1) for item in line.split())
    return fields


def record(fields, settings):
    groups = settings["slice_width"] // 3
    y = int(fields["y"])
    s = int(fields["s"])
    j = int(fields["j"])
    line = y % settings["slice_height"]
    mode = fields["mode"]
    value = 0

    def put(bits, offset, width):
        nonlocal value
        value |= (bits & ((1 << width) - 1)) << offset

    put(j == 0, 0, 1)
    put(j == groups - 1, 1, 1)
    put(line == 0, 2, 1)
    put(mode == "I", 3, 1)
    if mode.startswith("B"):
        put(1, 4, 1)
        put(-int(mode[1:]) - 3, 5, 3)
    mpp = fields["mpp"]
    for c in range(3):
        put(mpp[c] == "1", 8 + c, 1)
    put(s // 2, 11, 4)
    put(s, 15, 4)
    put(j, 19, 8)
    put(line, 27, 16)
    put(int(fields["qp"]), 43, 6)
    ql_luma, ql_chroma = (int(v) for v in fields["ql"].split(","))
    for c, level in enumerate((ql_luma, ql_chroma, ql_chroma)):
        put(level, 49 + 5 * c, 5)
    if mode == "I":
        for k, index in enumerate(fields["ich"].split(",")):
            put(int(index), 64 + 5 * k, 5)
    else:
        for c, column in enumerate(fields["q"].split("/")):
            for k, residual in enumerate(column.split(",")):
                put(int(residual), 79 + 36 * c + 12 * k, 12)
    for k, pixel in enumerate(fields["pix"].split(",")):
        put(int(pixel, 16), 187 + 32 * k, 32)
    return value


def main():
    case_dir, decoder, prefix = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    data, settings = read_pps(case_dir + "/pps.hex")
    with open(prefix + ".pps.hex", "w") as handle:
        handle.write("// parameter set of %s\n" % case_dir)
        handle.write("%0192x\n" % int.from_bytes(data, "little"))
    count = 0
    with open(case_dir + "/trace.txt") as source, open(prefix + ".groups.hex", "w") as handle:
        handle.write("// groups of decoder %d in %s\n" % (decoder, case_dir))
        for line in source:
            if line.startswith("//") or not line.strip():
                continue
            fields = parse_trace_line(line)
            if int(fields["s"]) % 2 != decoder:
                continue
            handle.write("%072x\n" % record(fields, settings))
            count += 1
    print("%s decoder %d: %d groups, slice width %d, %d slices, bpc %d" % (
        case_dir, decoder, count, settings["slice_width"],
        settings["pic_width"] // settings["slice_width"], settings["bpc"]))


if __name__ == "__main__":
    main()
