"""Run a KLayout DRC deck on small windows of a GDS around given places, one rule counted."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb


def read_places(log):
    places = []
    for line in Path(log).read_text().splitlines():
        if line.startswith("CROSSING "):
            fields = line.split()
            places.append((float(fields[1]), float(fields[2]), " ".join(fields[3:])))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("deck")
    parser.add_argument("places", help="log of the stub check, CROSSING lines")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rule", default="V0.M1.AUX.3")
    parser.add_argument("--size", type=float, default=4.0, help="window edge in um")
    parser.add_argument("--near", type=float, default=0.1, help="marker to place, um")
    parser.add_argument("--extra", default="", help="more places as x,y;x,y")
    parser.add_argument("--whole", action="store_true", help="run every rule of the deck")
    args = parser.parse_args()

    places = read_places(args.places)
    for pair in filter(None, args.extra.split(";")):
        x, y = (float(v) for v in pair.split(","))
        places.append((x, y, "extra"))
    if not places:
        sys.exit(f"no places in {args.places}")

    # WINDOWS
    # One top cell holds the clip of every window at its own place; windows that overlap are
    # merged first, so that no shape is drawn twice.
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    half = args.size / 2
    region = db.Region()
    for x, y, _ in places:
        region.insert(db.DBox(x - half, y - half, x + half, y + half).to_itype(layout.dbu))
    region.merge()
    windows = layout.create_cell(top.name + "_windows")
    for box in region.each():
        clip = layout.clip(top.cell_index(), box.bbox())
        windows.insert(db.CellInstArray(clip, db.Trans()))
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gds = out / "windows.gds"
    options = db.SaveLayoutOptions()
    options.add_cell(windows.cell_index())
    layout.write(str(gds), options)

    # DECK
    # The whole deck takes minutes for each window of 10 um, so by default only the deck's own
    # lines for its layers and for the one rule are run.
    deck = Path(args.deck)
    if not args.whole:
        lines = deck.read_text().splitlines()
        layers = [line for line in lines if "= input(" in line]
        rule = [line for line in lines if f'.output("{args.rule}"' in line]
        if not rule:
            sys.exit(f"{args.deck} has no rule {args.rule}")
        deck = out / "rule.drc"
        deck.write_text("\n".join(["source($in_gds)", 'report("rule", $report_file)'] + layers + rule) + "\n")
    report = out / "windows.lyrdb"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}",
               "-rd", f"input={gds}", "-rd", f"report={report}", "-rd", f"top_cell={windows.name}",
               "-rd", f"topcell={windows.name}", "-rd", "thr=1", "-rd", "threads=1"]
    with open(out / "deck.log", "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True)
    if not report.exists() or "ERROR" in (out / "deck.log").read_text():
        sys.exit("the deck did not finish")

    # MARKERS
    database = rdb.ReportDatabase()
    database.load(str(report))
    rules = {category.rdb_id(): category.name().strip("'") for category in database.each_category()}
    markers = []
    for item in database.each_item():
        if rules.get(item.category_id()) != args.rule:
            continue
        for value in item.each_value():
            numbers = [float(v) for v in re.findall(r"-?\d+\.?\d*", str(value).split(":", 1)[1])]
            xs, ys = numbers[0::2], numbers[1::2]
            markers.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))

    found = 0
    claimed = set()
    for x, y, what in places:
        hits = [i for i, (mx, my) in enumerate(markers) if abs(mx - x) <= args.near and abs(my - y) <= args.near]
        claimed.update(hits)
        found += bool(hits)
        print(f"{'MARKER' if hits else 'CLEAN '} {x:10.3f} {y:9.3f} {what}")
    for i, (mx, my) in enumerate(markers):
        if i not in claimed:
            print(f"OTHER  {mx:10.3f} {my:9.3f} {args.rule} marker away from every place")
    print(f"WINDOWS {len(places)} places, {found} with a {args.rule} marker, {len(markers)} markers in all")


if __name__ == "__main__":
    main()
