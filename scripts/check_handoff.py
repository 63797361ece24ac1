#!/usr/bin/env python3
"""Compare the hand-off read-back with the flow's final reports.

Fails when, in a mode, OpenSTA on the hand-off views leaves an endpoint untimed that the
flow's timer times (or times one that the flow does not), when its worst slacks or worst
paths from the inputs to registers differ from the flow's by more than the tolerance, when the flow's
worst output path lies outside OpenSTA's reading of it (see below), when a timing model's
worst port setup differs from the flat netlist's by more than the model tolerance, or when
a model reads the hold of any port, or the worst hold of the inputs or outputs, better than
the flat netlist by more than the hold tolerance. A model may read hold worse than the
netlist by any amount.

An output budget counts from a reference pin inside the block. For the required time,
OpenSTA takes that pin's late arrival in a setup check and its early arrival in a hold
check; the flow's timer takes the early (late) arrival and credits the clock path that the
pin shares with the launching register. The flow's slack therefore lies between OpenSTA's
less the pin's spread (late less early arrival) and OpenSTA's as read. A missing file, an
unreadable line or an empty list fails too.
"""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("ss", "ff")
MODEL_CORNERS = {"func": ("ss", "tt", "ff"), "shift": ("ss", "ff"), "capture": ("ss", "ff")}
END = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$")


class Failure(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def endpoints(path):
    """Every endpoint of a report in end format, with its worst slack."""
    ends = {}
    for line in read(path).splitlines():
        match = END.match(line)
        if match:
            name, slack = match.group(1), float(match.group(4))
            ends[name] = min(slack, ends.get(name, slack))
    if not ends:
        raise Failure(f"no endpoint in {path}")
    return ends


def summary(path):
    """WORST lines: (what, corner, side) to a slack or None."""
    worst = {}
    for line in read(path).splitlines():
        if not line.strip():
            continue
        match = re.match(r"^WORST (all|inputs|outputs) (\w+) (max|min) (-?[\d.]+|none)$", line)
        if not match:
            raise Failure(f"{path}: cannot read '{line}'")
        value = None if match.group(4) == "none" else float(match.group(4))
        worst[match.group(1, 2, 3)] = value
    return worst


def outputs(path):
    """OUTPUTS lines: (corner, side) to the worst output slack as OpenSTA reads it and the worst
    less each output's reference pin spread, or None."""
    worst = {}
    for line in read(path).splitlines():
        match = re.match(r"^OUTPUTS (\w+) (max|min) (-?[\d.]+|none) (-?[\d.]+|none)(?: .*)?$", line)
        if not match:
            raise Failure(f"{path}: cannot read '{line}'")
        if match.group(3) == "none" or match.group(4) == "none":
            worst[match.group(1, 2)] = None
        else:
            worst[match.group(1, 2)] = (float(match.group(3)), float(match.group(4)))
    return worst


def ports(path, label):
    """PORTS lines of one label: (group, check) to a slack."""
    found = {}
    for group, check, slack in re.findall(rf"^PORTS {re.escape(label)} (inputs|outputs) (setup|hold) (-?[\d.]+) ps$",
                                          read(path), re.M):
        found[(group, check)] = float(slack)
    if len(found) != 4:
        raise Failure(f"{path}: {len(found)} of the 4 PORTS lines of {label}")
    return found


def hold_ports(path):
    """Lines 'inputs|outputs PORT SLACK': (group, port) to the port's worst hold slack."""
    found = {}
    for line in read(path).splitlines():
        match = re.match(r"^(inputs|outputs) (\S+) (-?[\d.]+)$", line)
        if not match:
            raise Failure(f"{path}: cannot read '{line}'")
        found[match.group(1, 2)] = float(match.group(3))
    if not found:
        raise Failure(f"no port in {path}")
    return found


class Check:
    def __init__(self, tolerance, model_tolerance, hold_tolerance):
        self.tolerance = tolerance
        self.model_tolerance = model_tolerance
        self.hold_tolerance = hold_tolerance
        self.failures = []

    def compare(self, item, reference, value, tolerance=None, one_sided=False):
        """With one_sided, value may lie below reference by any amount."""
        tolerance = self.tolerance if tolerance is None else tolerance
        if reference is None or value is None:
            ok = reference is None and value is None
            difference = "-"
        else:
            excess = value - reference if one_sided else abs(value - reference)
            ok = excess <= tolerance
            difference = f"{value - reference:+.1f}"
        text = lambda number: "none" if number is None else f"{number:+.1f}"
        print(f"HANDOFF {item:44s} {text(reference):>9s} {text(value):>9s} {difference:>7s} {'ok' if ok else 'FAIL'}")
        if not ok:
            self.failures.append(f"{item}: {text(value)} against {text(reference)}")

    def bracket(self, item, reference, bounds):
        """The flow's output slack must lie between OpenSTA's less the reference pin's spread
        (the flow's reading without clock reconvergence credit) and OpenSTA's as read."""
        if reference is None or bounds is None:
            ok = reference is None and bounds is None
            shown = "none" if bounds is None else f"{bounds[1]:+.1f}..{bounds[0]:+.1f}"
        else:
            low, high = bounds[1] - self.tolerance, bounds[0] + self.tolerance
            ok = low <= reference <= high
            shown = f"{bounds[1]:+.1f}..{bounds[0]:+.1f}"
        text = "none" if reference is None else f"{reference:+.1f}"
        print(f"HANDOFF {item:44s} {text:>9s} {shown:>17s} {'ok' if ok else 'FAIL'}")
        if not ok:
            self.failures.append(f"{item}: flow {text}, OpenSTA {shown}")

    def hold_by_port(self, item, flat, model):
        """Each port's hold in the model against the flat netlist's, one-sided."""
        if set(flat) != set(model):
            self.fail(f"{item}: ports with a hold path differ, flat only: "
                      f"{', '.join(sorted(p for _, p in set(flat) - set(model))[:3]) or '-'}, model only: "
                      f"{', '.join(sorted(p for _, p in set(model) - set(flat))[:3]) or '-'}")
            return
        gains = sorted(((model[key] - flat[key], key[1]) for key in flat), reverse=True)
        over = [(gain, port) for gain, port in gains if gain > self.hold_tolerance]
        print(f"HANDOFF {item + ', ' + str(len(gains)) + ' ports':44s} largest gain {gains[0][0]:+.1f} at"
              f" {gains[0][1]}, largest loss {gains[-1][0]:+.1f} at {gains[-1][1]} {'FAIL' if over else 'ok'}")
        if over:
            self.failures.append(f"{item}: the model reads {len(over)} ports better than the netlist by more than"
                                 f" {self.hold_tolerance:g} ps, such as "
                                 + ", ".join(f"{port} {gain:+.1f}" for gain, port in over[:4]))

    def fail(self, message):
        print(f"HANDOFF {message} FAIL")
        self.failures.append(message)


def check_flat(check, flow_dir, readback, mode):
    timing = readback / "timing"
    for side, check_name in (("max", "setup"), ("min", "hold")):
        flow_ends = endpoints(flow_dir / f"final_{mode}.ends_{side}.txt")
        sta_ends = endpoints(timing / f"{mode}.ends_{side}.txt")
        missing = sorted(set(flow_ends) - set(sta_ends))
        extra = sorted(set(sta_ends) - set(flow_ends))
        print(f"HANDOFF {mode} {check_name} endpoints: flow {len(flow_ends)}, OpenSTA {len(sta_ends)}")
        if missing:
            check.fail(f"{mode} {check_name}: OpenSTA leaves {len(missing)} endpoints untimed that the flow times,"
                       f" such as {', '.join(missing[:3])}")
        if extra:
            check.fail(f"{mode} {check_name}: OpenSTA times {len(extra)} endpoints that the flow does not,"
                       f" such as {', '.join(extra[:3])}")
    untimed = [line.strip() for line in read(timing / f"{mode}.untimed.txt").splitlines() if line.strip()]
    flow_timed = set(flow_ends) | set(endpoints(flow_dir / f"final_{mode}.ends_max.txt"))
    lost = [name for name in untimed if name in flow_timed]
    print(f"HANDOFF {mode} unconstrained endpoints in OpenSTA: {len(untimed)}, of which the flow times {len(lost)}")
    if lost:
        check.fail(f"{mode}: OpenSTA reports {len(lost)} endpoints unconstrained that the flow times,"
                   f" such as {', '.join(lost[:3])}")
    flow_worst = summary(flow_dir / f"final_{mode}.summary.txt")
    sta_worst = summary(timing / f"{mode}.summary.txt")
    sta_outputs = outputs(timing / f"{mode}.outputs.txt")
    for corner in CORNERS:
        for side in ("max", "min"):
            name = "setup" if side == "max" else "hold"
            for what in ("all", "inputs"):
                key = (what, corner, side)
                if key not in flow_worst or key not in sta_worst:
                    raise Failure(f"no WORST {' '.join(key)} line for {mode}")
                check.compare(f"{mode} {corner} {name} worst {what}", flow_worst[key], sta_worst[key])
            if ("outputs", corner, side) not in flow_worst or (corner, side) not in sta_outputs:
                raise Failure(f"no output figure of {mode} {corner} {side}")
            check.bracket(f"{mode} {corner} {name} worst outputs",
                          flow_worst[("outputs", corner, side)], sta_outputs[(corner, side)])


def check_models(check, readback, macro_dir, mode):
    for corner in MODEL_CORNERS[mode]:
        flat = ports(readback / f"timing_ports_{mode}.log", f"flat_{mode}_{corner}")
        macro = ports(macro_dir / f"macro_{mode}_{corner}.log", f"macro_{mode}_{corner}")
        flat_holds = hold_ports(readback / "timing" / f"flat_{mode}_{corner}.hold_ports.txt")
        macro_holds = hold_ports(macro_dir / "macro" / f"macro_{mode}_{corner}.hold_ports.txt")
        for key in sorted(flat):
            if key[1] == "hold":
                # A port with a hold budget is timed as a path delay and leaves the clock's
                # group, so a group's worst hold is taken over the ports' own figures.
                group = key[0]
                flat_worst = min(value for (side, port), value in flat_holds.items() if side == group)
                macro_worst = min((value for (side, port), value in macro_holds.items() if side == group),
                                  default=None)
                if macro_worst is None:
                    raise Failure(f"no {group} hold port of the {mode} {corner} model")
                check.compare(f"{mode} {corner} model {group} hold", flat_worst, macro_worst, check.hold_tolerance,
                              one_sided=True)
            else:
                check.compare(f"{mode} {corner} model {key[0]} setup", flat[key], macro[key], check.model_tolerance)
        check.hold_by_port(f"{mode} {corner} model hold by port", flat_holds, macro_holds)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, type=Path, help="the flow's reports folder")
    parser.add_argument("--readback", required=True, type=Path, help="the read-back's output folder")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--macro-dir", type=Path, help="where the macro logs are, if not in the read-back's folder")
    parser.add_argument("--flat-only", action="store_true", help="leave the timing models out")
    parser.add_argument("--models-only", action="store_true", help="compare the timing models alone")
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="ps between the two timers on the flat netlist, default 5")
    parser.add_argument("--model-tolerance", type=float, default=8.0,
                        help="ps between a model's worst port setup and the flat netlist's, default 8")
    parser.add_argument("--hold-tolerance", type=float, default=1.0,
                        help="ps by which a model may read a port's hold better than the flat netlist, default 1")
    args = parser.parse_args()
    check = Check(args.tolerance, args.model_tolerance, args.hold_tolerance)
    print(f"HANDOFF {'item':44s} {'flow/flat':>9s} {'read':>9s} {'diff':>7s}")
    try:
        for mode in args.modes:
            if not args.models_only:
                check_flat(check, args.flow, args.readback, mode)
            if not args.flat_only:
                check_models(check, args.readback, args.macro_dir or args.readback, mode)
    except Failure as failure:
        print(f"check_handoff: {failure}", file=sys.stderr)
        print("HANDOFF FAIL: the comparison could not be made")
        return 1
    if check.failures:
        print(f"HANDOFF FAIL: {len(check.failures)} differences")
        for failure in check.failures:
            print(f"  {failure}")
        return 1
    print(f"HANDOFF PASS: modes {' '.join(args.modes)}, tolerance {args.tolerance:g} ps,"
          f" models {'left out' if args.flat_only else f'{args.model_tolerance:g} ps setup, {args.hold_tolerance:g} ps hold gain'}"
          f"{', flat netlist against the flow left out' if args.models_only else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
