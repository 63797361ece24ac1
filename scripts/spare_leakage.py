#!/usr/bin/env python3
"""Leakage of the spare cells at one corner, from the Liberty leakage of each cell in the
state that its tie cells give: every input low. Where that state leaves a flop's content
open, both contents count half."""

import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tests", "scan"))
from cell_models import read_cells  # noqa: E402


def python_expression(text):
    expression = re.sub(r"(?<=[\w)])\s+(?=[\w(!])", " & ", text.strip())
    return expression.replace("*", "&").replace("+", "|").replace("!", "~")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spares", help="spare table of the layout")
    parser.add_argument("--ties", type=int, required=True, help="tie cells of the spares")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lib", "NLDM"))
    arguments = parser.parse_args()

    counts = collections.Counter(line.split("\t")[1] for line in open(arguments.spares) if not line.startswith("#") and line.strip())
    counts["TIELOx1_ASAP7_75t_L"] += arguments.ties
    paths = sorted(glob.glob(os.path.join(arguments.lib_dir, f"asap7sc7p5t_*_{arguments.corner}_nldm_*.lib*")))
    if not paths:
        sys.exit(f"spare_leakage: no {arguments.corner} Liberty in {arguments.lib_dir}")
    cells = read_cells(paths, set(counts))
    total = 0.0
    print(f"{'cell':24} {'count':>5} {'pW each':>9} {'nW':>9}")
    for master, count in sorted(counts.items()):
        if master not in cells:
            sys.exit(f"spare_leakage: no Liberty cell {master}")
        attributes, children = cells[master]
        pins = [child[1] for child in children if child[0] == "pin" and child[2].get("direction") == "input"]
        values = []
        for child in children:
            if child[0] != "leakage_power" or "when" not in child[2]:
                continue
            names = set(re.findall(r"[A-Za-z_]\w*", child[2]["when"]))
            for content in (0, -1):
                scope = {name: (content if name not in pins else 0) for name in names}
                if eval(python_expression(child[2]["when"]), {}, scope) & 1:
                    values.append((float(child[2]["value"]), 0.5 if names - set(pins) else 1.0))
        if not values:
            sys.exit(f"spare_leakage: {master} has no leakage for all inputs low")
        weight = sum(share for _, share in values)
        each = sum(value * share for value, share in values) / weight
        print(f"{master:24} {count:5d} {each:9.1f} {each * count / 1000:9.2f}")
        total += each * count
    print(f"spare cells at {arguments.corner}: {total / 1000:.1f} nW")


if __name__ == "__main__":
    main()
