#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import check_flat_timing as flat
from check_flat_timing import ROOT, CheckError

# TARGETS
# Insertion and spread in ps at the slow corner: the block from its clk port
# to every flop, tile flops included, and the tile alone from its own clk pin.
LIMITS = {"rbt_top": (595.0, 100.0), "rbt_tile": (350.0, 80.0)}
JUDGED_CORNER = "slow"
WORST_PINS = 5


def arrivals(path):
    """Clock pins by kind: flops (and latches), SRAM clock pins and clock gates."""
    pins = {"flop": {}, "sram": {}, "gate": {}}
    unclocked = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{path}: unreadable line '{line}'")
        name, master, _, early, late = fields
        kind = "sram" if master.startswith("fakeram") else "gate" if master.startswith("ICG") else "flop"
        try:
            early, late = float(early), float(late)
        except ValueError:
            unclocked.append(name)
            continue
        if not (math.isfinite(early) and math.isfinite(late)):
            unclocked.append(name)
            continue
        # Midway between early and late is the arrival without the 5% derate.
        pins[kind][name] = ((early + late) / 2, late)
    return pins, unclocked


def summary(pins):
    if not pins:
        return None
    ordered = sorted(pins.items(), key=lambda item: item[1][0])
    low, high = ordered[0][1][0], ordered[-1][1][0]
    return {"count": len(ordered), "min": low, "max": high, "spread": high - low,
            "late": max(value[1] for value in pins.values()),
            "earliest": ordered[:WORST_PINS], "latest": ordered[::-1][:WORST_PINS]}


def describe(label, figures):
    if figures is None:
        return [f"{label}: none"]
    lines = [f"{label}: {figures['count']} pins, insertion {figures['min']:.1f} to {figures['max']:.1f} ps, "
             f"spread {figures['spread']:.1f} ps, latest late arrival {figures['late']:.1f} ps"]
    lines += [f"  latest   {value[0]:7.1f}  {name}" for name, value in figures["latest"]]
    lines += [f"  earliest {value[0]:7.1f}  {name}" for name, value in figures["earliest"]]
    return lines


def groups(flops):
    """The block's flops by tile copy, and the top's own."""
    found = {}
    for name, value in flops.items():
        head = name.split("/", 1)[0]
        found.setdefault(head if head in flat.TILES else "top", {})[name] = value
    return found


def level_setup(level, args, folder, corner):
    if level == "rbt_top":
        return flat.flat_setup(args, folder, [corner])
    flat.require(args.tile_netlist, args.tile_spef)
    return {
        "top": "rbt_tile",
        "netlists": [Path(args.tile_netlist).resolve()],
        "spefs": [("-", Path(args.tile_spef).resolve())],
        "libraries": {corner: flat.flow_libraries("rbt_tile", corner, [], folder, args.timeout)},
        "srams": set(),
    }


def measure(level, args, folder, limits, lines, problems):
    """Both corners of a level. Returns the flops' figures at the judged corner."""
    if level == "rbt_top" and not (args.top_netlist and args.top_spef):
        raise CheckError("the block needs --top-netlist and --top-spef")
    inputs = ([args.top_netlist, args.top_spef] if level == "rbt_top" else []) + [args.tile_netlist, args.tile_spef]
    lines.append(f"{level}: {', '.join(str(path) for path in inputs)}")
    judged = None
    for corner in args.corners:
        label = f"{level} {corner}"
        setup = level_setup(level, args, folder / level, corner)
        figures = flat.session("scripts/check_clock_tree.tcl", ["registers"], setup, "func", corner,
                               folder / level, args.timeout)
        problems += flat.session_problems(figures, setup, label)
        pins, unclocked = arrivals(figures["reports"] / "arrivals.txt")
        read = len(pins["flop"]) + len(pins["sram"]) + len(unclocked)
        if read < figures["registers"]:
            problems.append(f"{label}: {read} arrivals read, {figures['registers']:.0f} registers in the design")
        if unclocked:
            problems.append(f"{label}: clock pins without a clock: {len(unclocked)}, first {unclocked[0]}")
        flops = summary(pins["flop"])
        if flops is None:
            raise CheckError(f"{label}: no flop arrival was read")
        lines.append("")
        lines.append(f"{label}, mode func, from the clk port ({figures['seconds'] / 60:.1f} min)")
        lines += describe("flops", flops)
        if level == "rbt_top":
            for name, members in sorted(groups(pins["flop"]).items()):
                part = summary(members)
                lines.append(f"  {name:8} {part['count']:6} flops, {part['min']:6.1f} to {part['max']:6.1f} ps")
        lines += describe("SRAM clock pins (not judged)", summary(pins["sram"]))
        lines += describe("clock gates (not judged)", summary(pins["gate"]))
        if corner != JUDGED_CORNER:
            continue
        judged = flops
        insertion, spread = limits
        if flops["max"] > insertion:
            problems.append(f"{label}: insertion {flops['max']:.1f} ps at {flops['latest'][0][0]}, "
                            f"above {insertion:.0f} ps")
        if flops["spread"] > spread:
            problems.append(f"{label}: spread {flops['spread']:.1f} ps "
                            f"({flops['min']:.1f} to {flops['max']:.1f}), above {spread:.0f} ps")
    return judged


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and spread, block flat and tile alone")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--levels", nargs="+", default=["rbt_top", "rbt_tile"], choices=list(LIMITS))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(flat.CORNER_LIBRARIES))
    parser.add_argument("--limits", nargs=4, type=float, metavar=("TOP_INSERTION", "TOP_SPREAD", "TILE_INSERTION",
                        "TILE_SPREAD"), help="in ps, in place of the targets (for a test of the check)")
    parser.add_argument("--build", default="build/checks/clock_tree")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()
    limits = dict(LIMITS)
    if args.limits:
        limits = {"rbt_top": tuple(args.limits[:2]), "rbt_tile": tuple(args.limits[2:])}

    folder = ROOT / args.build
    folder.mkdir(parents=True, exist_ok=True)
    report = folder / "report.txt"
    report.unlink(missing_ok=True)
    lines, problems, judged = [], [], {}
    if JUDGED_CORNER not in args.corners:
        problems.append(f"the {JUDGED_CORNER} corner, which is judged, was left out")
    for level in args.levels:
        try:
            judged[level] = measure(level, args, folder, limits[level], lines, problems)
        except CheckError as error:
            problems.append(str(error))
        except Exception as error:
            problems.append(f"{level}: crashed: {error!r}")

    complete = all(judged.get(level) for level in args.levels)
    verdict = "PASS" if complete and not problems else "FAIL"
    parts = [f"{level} {value['min']:.1f} to {value['max']:.1f} ps, spread {value['spread']:.1f} ps "
             f"(limits {limits[level][0]:.0f} / {limits[level][1]:.0f})" for level, value in judged.items() if value]
    summary_line = f"check-clock-tree: {verdict} at {JUDGED_CORNER}: " + ("; ".join(parts) or "nothing measured")
    lines.insert(0, summary_line)
    lines += [""] + problems
    report.write_text("\n".join(lines) + "\n")
    for problem in problems:
        print(problem)
    print(summary_line)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
