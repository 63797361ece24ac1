#!/usr/bin/env python3
"""Write the shift constraints in the form of release 1.0, with scan_en held at its port.

Reads a hand-off dscd_shift.sdc, whose scan_en value is given at its loads, and writes the
same constraints with those lines replaced by set_case_analysis 1 on the scan_en port. The
hand-off check must refuse the result: OpenSTA then passes no edge through the clock gates
whose enables the port value holds at 1.
"""
import re
import sys

MARK = "# scan_en 1 given at its loads"
LOAD_LINE = re.compile(r"^set_case_analysis [01] \[get_pins \{[^}]*\}\]$")


def main():
    if len(sys.argv) != 3:
        print(f"usage: {sys.argv[0]} IN_SDC OUT_SDC", file=sys.stderr)
        return 2
    lines = open(sys.argv[1]).read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith(MARK)]
    if len(starts) != 1:
        print(f"shift_port_form: {len(starts)} lines start with '{MARK}' in {sys.argv[1]}", file=sys.stderr)
        return 1
    end = starts[0] + 1
    while end < len(lines) and LOAD_LINE.match(lines[end]):
        end += 1
    if end - starts[0] - 1 < 1000:
        print(f"shift_port_form: only {end - starts[0] - 1} load lines after the mark", file=sys.stderr)
        return 1
    lines[starts[0]:end] = ["set_case_analysis 1 [get_ports {scan_en}]"]
    open(sys.argv[2], "w").write("\n".join(lines))
    print(f"shift_port_form: {end - starts[0] - 1} load lines replaced by the port value")
    return 0


if __name__ == "__main__":
    sys.exit(main())
