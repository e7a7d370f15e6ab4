#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TILES = [f"u_tile{index}" for index in range(8)]
MODES = ["func", "shift"]
CORNER_LIBRARIES = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}
THREADS = 4
UNANNOTATED_MAX = 10
VIOLATORS_LISTED = 1000
CELL_DERATE = (0.95, 1.05)
SRAM_DERATE = (0.90, 1.10)
FIGURES = ["unannotated_drivers", "registers", "untimed_registers", "setup_wns", "setup_tns", "hold_wns", "hold_tns"]
LEVELS = {
    "rbt_top": {"config": "flow/rbt_top/config.mk", "sdc": "constraints/rbt_top.sdc"},
    "rbt_tile": {"config": "flow/rbt_tile/config.mk", "sdc": "constraints/rbt_tile.sdc"},
}

# The kit's clock gates carry their falling output arc under the condition
# "ENA + !ENA * SE", and OpenSTA drops the rising arc as well once that
# condition is constant. With scan_en held high the gated registers then see
# no clock edge, so the sessions read copies without the condition.
GATE_CONDITION = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*')


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                                env=dict(os.environ, **(env or {})))
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-10:])
        raise CheckError(f"{command[0]} failed with status {result.returncode} (log {log})\n{tail}")
    return result.stdout


def require(*paths):
    missing = [str(path) for path in paths if not Path(path).is_file() or Path(path).stat().st_size == 0]
    if missing:
        raise CheckError("missing or empty: " + ", ".join(missing))


# LIBRARIES
def flow_libraries(level, corner, linked, folder, timeout):
    """The level's Liberty for the corner as its flow reads it, less the views
    of blocks that are linked from their netlists, with the clock gates mended."""
    config = ROOT / LEVELS[level]["config"]
    name = CORNER_LIBRARIES[corner]
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"), f"FLOW_HOME={FLOW_HOME}",
               f"DESIGN_CONFIG={config}", f"print-{name}"]
    output = run(command, folder / f"libraries_{level}_{corner}.log", timeout)
    match = re.search(rf"^{name}: (.*)$", output, re.M)
    if not match or not match.group(1).split():
        raise CheckError(f"the flow of {level} names no {name}")
    paths = [Path(path) for path in match.group(1).split()]
    paths = [path for path in paths if not any(path.name.startswith(f"{block}_") for block in linked)]
    require(*paths)
    return [mend(path, folder / "liberty") for path in paths]


def mend(path, folder):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    text, count = GATE_CONDITION.subn(r"\1", text)
    if not count:
        return path
    copy = folder / path.name.removesuffix(".gz")
    if not copy.exists() or copy.stat().st_mtime < path.stat().st_mtime:
        folder.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
    return copy


# SESSION
def session(script, expected, setup, mode, corner, folder, timeout):
    """One sta session of a mode at a corner. Returns its figures."""
    reports = folder / f"{mode}_{corner}"
    reports.mkdir(parents=True, exist_ok=True)
    for stale in reports.iterdir():
        stale.unlink()
    env = {
        "RBT_LIBS": " ".join(str(path) for path in setup["libraries"][corner]),
        "RBT_NETLISTS": " ".join(str(path) for path in setup["netlists"]),
        "RBT_TOP": setup["top"],
        "RBT_SPEFS": " ".join(f"{path} {spef}" for path, spef in setup["spefs"]),
        "RBT_SDC": str(ROOT / LEVELS[setup["top"]]["sdc"]),
        "RBT_REPORTS": str(reports),
        "RBT_VIOLATORS": str(VIOLATORS_LISTED),
        "SIGNOFF_MODE": mode,
    }
    start = time.time()
    output = run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(ROOT / script)],
                 reports / "sta.log", timeout, env)
    found = {}
    for name, value in re.findall(r"^figure (\w+) (\S+)$", output, re.M):
        found[name] = value
    if found.get("done") != "1":
        raise CheckError(f"{mode} {corner}: the session ended early (log {reports / 'sta.log'})")
    warnings = [line for line in output.splitlines() if re.match(r"^Warning\b", line)]
    figures = {"seconds": time.time() - start, "reports": reports, "warnings": warnings}
    reference = re.findall(r"^reference_pin (\S+)$", output, re.M)
    if len(reference) != 1:
        raise CheckError(f"{mode} {corner}: the session named {len(reference)} port budget references "
                         f"(log {reports / 'sta.log'})")
    figures["reference"] = reference[0]
    for name, value in found.items():
        try:
            figures[name] = float(value)
        except ValueError:
            raise CheckError(f"{mode} {corner}: {name} reads '{value}'")
    missing = [name for name in expected if name not in figures]
    if missing:
        raise CheckError(f"{mode} {corner}: the session gave no {', '.join(missing)} (log {reports / 'sta.log'})")
    return figures


def session_problems(figures, setup, label):
    problems = []
    if figures["warnings"]:
        problems.append(f"{label}: {len(figures['warnings'])} warnings, first: {figures['warnings'][0]}")
    if figures.get("unannotated_drivers", math.inf) > UNANNOTATED_MAX:
        problems.append(f"{label}: {figures.get('unannotated_drivers'):.0f} drivers with loads and no parasitics, "
                        f"at most {UNANNOTATED_MAX} (list in {figures['reports'] / 'unannotated.txt'})")
    problems += derate_problems(figures["reports"] / "constraints.sdc", setup["srams"], label)
    return problems


def derate_problems(path, srams, label):
    """The session's derates, from its own write_sdc: 5% on cells and nets, 10% on each SRAM master."""
    if not path.exists():
        return [f"{label}: the session wrote no constraints"]
    found = {}
    for options, value, target in re.findall(r"^set_timing_derate((?: -\w+)*) ([\d.]+)(.*)$", path.read_text(), re.M):
        side = "early" if "-early" in options else "late"
        kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in options] or ["cell_delay", "net_delay"]
        masters = re.findall(r"\w+/(\w+)", target) or ["*"]
        for kind in kinds:
            for master in masters:
                found[(kind, side, master)] = float(value)
    problems = []
    expected = [(kind, side, "*", value) for kind in ("cell_delay", "net_delay")
                for side, value in zip(("early", "late"), CELL_DERATE)]
    expected += [("cell_delay", side, master, value) for master in sorted(srams)
                 for side, value in zip(("early", "late"), SRAM_DERATE)]
    for kind, side, master, value in expected:
        if found.get((kind, side, master)) != value:
            problems.append(f"{label}: {side} {kind} derate on {master} is {found.get((kind, side, master))}, "
                            f"not {value}")
    return problems


def srams_in(netlist):
    return set(re.findall(r"^\s*(fakeram\w+)\s", Path(netlist).read_text(errors="replace"), re.M))


def flat_setup(args, folder, corners):
    """Both levels' netlists and parasitics, with the tile linked under every copy."""
    require(args.top_netlist, args.top_spef, args.tile_netlist, args.tile_spef)
    spefs = [("-", Path(args.top_spef).resolve())]
    spefs += [(tile, Path(args.tile_spef).resolve()) for tile in TILES]
    return {
        "top": "rbt_top",
        "netlists": [Path(args.top_netlist).resolve(), Path(args.tile_netlist).resolve()],
        "spefs": spefs,
        "libraries": {corner: flow_libraries("rbt_top", corner, ["rbt_tile"], folder, args.timeout)
                      for corner in corners},
        "srams": srams_in(args.top_netlist),
    }


# REPORT
def worst_path(path):
    if not path.exists():
        return "no path report"
    text = path.read_text()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    if not start or not end:
        return "no path"
    return f"{start.group(1)} to {end.group(1)}"


def violators(path):
    if not path.exists():
        return 0
    return len(re.findall(r"\(VIOLATED\)$", path.read_text(), re.M))


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold across the top and every tile copy")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNER_LIBRARIES), choices=list(CORNER_LIBRARIES))
    parser.add_argument("--build", default="build/checks/flat_timing")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()

    folder = ROOT / args.build
    folder.mkdir(parents=True, exist_ok=True)
    report = folder / "report.txt"
    report.unlink(missing_ok=True)
    lines, problems, results = [], [], {}
    try:
        setup = flat_setup(args, folder, args.corners)
    except CheckError as error:
        setup = None
        problems.append(str(error))
    lines.append(f"top: {args.top_netlist}, {args.top_spef}")
    lines.append(f"tile under {', '.join(TILES)}: {args.tile_netlist}, {args.tile_spef}")
    for mode in args.modes if setup else []:
        for corner in args.corners:
            label = f"{mode} {corner}"
            try:
                figures = session("scripts/check_flat_timing.tcl", FIGURES, setup, mode, corner, folder, args.timeout)
            except CheckError as error:
                problems.append(str(error))
                continue
            except Exception as error:
                problems.append(f"{label}: crashed: {error!r}")
                continue
            results[label] = figures
            problems += session_problems(figures, setup, label)
            if figures["untimed_registers"] > 0:
                problems.append(f"{label}: {figures['untimed_registers']:.0f} registers see no clock edge "
                                f"(list in {figures['reports'] / 'untimed.txt'})")
            for check in ("setup", "hold"):
                if figures[f"{check}_wns"] < 0:
                    problems.append(f"{label}: {check} WNS {figures[f'{check}_wns']:.1f} ps, "
                                    f"TNS {figures[f'{check}_tns']:.1f} ps")
                elif not math.isfinite(figures[f"{check}_wns"]) or abs(figures[f"{check}_wns"]) > 1e6:
                    problems.append(f"{label}: no {check} path was timed")

    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>14} {'hold WNS':>10} {'hold TNS':>14} "
                 f"{'registers':>9} {'minutes':>7}   (ps)")
    for label, figures in results.items():
        mode, corner = label.split()
        lines.append(f"{mode:6} {corner:6} {figures['setup_wns']:10.1f} {figures['setup_tns']:14.1f} "
                     f"{figures['hold_wns']:10.1f} {figures['hold_tns']:14.1f} {figures['registers']:9.0f} "
                     f"{figures['seconds'] / 60:7.1f}")
    for label, figures in results.items():
        for check in ("setup", "hold"):
            count = violators(figures["reports"] / f"{check}_violators.txt")
            lines.append(f"{label} worst {check}: {worst_path(figures['reports'] / f'{check}_path.txt')}, "
                         f"{count}{' or more' if count >= VIOLATORS_LISTED else ''} failing endpoints")
        lines.append(f"{label} port budgets from {figures['reference']}, nearest the mean clock arrival "
                     f"{figures['reference_mean_ps']:.1f} ps of {figures['reference_registers']:.0f} top registers")
        lines.append(f"{label} unannotated drivers with loads: {figures['unannotated_drivers']:.0f}, "
                     f"registers without a clock edge: {figures['untimed_registers']:.0f}")
    lines.append("")
    lines += problems

    complete = len(results) == len(args.modes) * len(args.corners)
    verdict = "PASS" if complete and not problems else "FAIL"
    if results:
        setup_worst = min(results.items(), key=lambda item: item[1]["setup_wns"])
        hold_worst = min(results.items(), key=lambda item: item[1]["hold_wns"])
        headline = (f"setup WNS {setup_worst[1]['setup_wns']:+.1f} ps ({setup_worst[0]}), "
                    f"hold WNS {hold_worst[1]['hold_wns']:+.1f} ps ({hold_worst[0]}), "
                    f"{len(results)} of {len(args.modes) * len(args.corners)} sessions")
    else:
        headline = "no session ran"
    summary = f"check-flat-timing: {verdict} {headline}"
    lines.insert(0, summary)
    report.write_text("\n".join(lines) + "\n")
    for problem in problems:
        print(problem)
    print(summary)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
