#!/usr/bin/env python3
"""Compare the front-end group log with the model's per-group trace of a case."""

import re
import sys

FIELDS = ("qp", "ql", "mode", "mpp", "q", "ich", "bits")


def parse_fields(line):
    return dict(re.findall(r"(\w+)=(\S+)", line))


def expected_groups(trace_path, decoder):
    groups = []
    with open(trace_path) as handle:
        for line in handle:
            if line.startswith("//") or not line.strip():
                continue
            fields = parse_fields(line)
            if int(fields["s"]) % 2 == decoder:
                groups.append(fields)
    return groups


def logged_groups(log_path, decoder):
    groups = []
    with open(log_path) as handle:
        for line in handle:
            fields = parse_fields(line)
            if int(fields["d"]) == decoder:
                groups.append(fields)
    return groups


def main():
    trace_path, log_path = sys.argv[1], sys.argv[2]
    failures = 0
    checked = 0
    for decoder in (0, 1):
        want = expected_groups(trace_path, decoder)
        got = logged_groups(log_path, decoder)
        if len(want) != len(got):
            print("decoder %d: %d groups expected, %d logged" % (decoder, len(want), len(got)))
            failures += 1
        for index, (expected, actual) in enumerate(zip(want, got)):
            checked += 1
            wrong = [name for name in FIELDS if expected.get(name) != actual.get(name)]
            if expected["s"] != actual["s"] or expected["j"] != actual["j"]:
                wrong.append("position")
            if wrong:
                failures += 1
                if failures <= 5:
                    print("decoder %d group %d mismatch in %s" % (decoder, index, ",".join(wrong)))
                    print("  model: " + " ".join("%s=%s" % (k, expected.get(k)) for k in ("s", "j") + FIELDS))
                    print("  rtl:   " + " ".join("%s=%s" % (k, actual.get(k)) for k in ("s", "j") + FIELDS))
    print("%d groups checked, %d mismatches" % (checked, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
