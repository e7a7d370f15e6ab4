#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 35.0
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
# Taps, fill and decap carry no logic, and their number follows the empty
# area rather than the design, so the share is taken over the other cells.
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def masters_from_database(path, log, timeout):
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/check_slvt.tcl")]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                                env=dict(os.environ, RBT_ODB=str(path)))
    except FileNotFoundError:
        raise CheckError("openroad not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad timed out after {timeout} s on {path}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not re.search(r"^figure done 1$", result.stdout, re.M):
        raise CheckError(f"openroad could not read {path} (log {log})")
    counts = {}
    for name, kind, count in re.findall(r"^master (\S+) (\S+) (\d+)$", result.stdout, re.M):
        counts[(name, kind)] = counts.get((name, kind), 0) + int(count)
    return counts


def masters_from_netlist(path):
    counts = {}
    for name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", path.read_text(errors="replace"), re.M):
        if name in ("module", "input", "output", "wire", "assign"):
            continue
        kind = "CORE_SPACER" if PHYSICAL_NAME.match(name) else "CORE"
        counts[(name, kind)] = counts.get((name, kind), 0) + 1
    return counts


def share(level, path, folder, timeout):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{level}: {path} is missing or empty")
    if path.suffix == ".odb":
        counts = masters_from_database(path, folder / f"{level}.log", timeout)
    else:
        counts = masters_from_netlist(path)
    logic = slvt = physical = physical_slvt = blocks = 0
    for (name, kind), count in counts.items():
        if not STANDARD_CELL.match(name):
            blocks += count
        elif kind in PHYSICAL_TYPES or PHYSICAL_NAME.match(name):
            physical += count
            physical_slvt += count * name.endswith("_SL")
        else:
            logic += count
            slvt += count * name.endswith("_SL")
    if logic == 0:
        raise CheckError(f"{level}: no standard cell in {path}")
    return {"path": path, "logic": logic, "slvt": slvt, "physical": physical, "physical_slvt": physical_slvt,
            "blocks": blocks, "pct": 100.0 * slvt / logic,
            "pct_all": 100.0 * (slvt + physical_slvt) / (logic + physical),
            "masters": sorted(((count, name) for (name, kind), count in counts.items()
                               if name.endswith("_SL") and kind not in PHYSICAL_TYPES and not PHYSICAL_NAME.match(name)),
                              reverse=True)[:5]}


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells at each level")
    parser.add_argument("--tile", required=True, help="the tile's database (.odb) or netlist (.v)")
    parser.add_argument("--top", required=True, help="the top's database (.odb) or netlist (.v)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent, in place of the target (for a test of the check)")
    parser.add_argument("--build", default="build/checks/slvt")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    folder = ROOT / args.build
    folder.mkdir(parents=True, exist_ok=True)
    report = folder / "report.txt"
    report.unlink(missing_ok=True)
    lines, problems, results = [], [], {}
    for level, path in (("rbt_tile", args.tile), ("rbt_top", args.top)):
        try:
            result = share(level, path, folder, args.timeout)
        except CheckError as error:
            problems.append(str(error))
            continue
        except Exception as error:
            problems.append(f"{level}: crashed: {error!r}")
            continue
        results[level] = result
        lines.append(f"{level}: {result['path']}")
        lines.append(f"  {result['slvt']:,} SLVT of {result['logic']:,} standard cells, {result['pct']:.1f}%")
        lines.append(f"  taps, fill and decap left out, since their number follows the empty area: "
                     f"{result['physical']:,} ({result['physical_slvt']:,} SLVT); with them {result['pct_all']:.1f}%")
        lines.append(f"  macros and blocks left out: {result['blocks']:,}")
        lines.append("  most used SLVT masters: " + ", ".join(f"{name} {count:,}" for count, name in result["masters"]))
        if result["pct"] > args.limit:
            problems.append(f"{level}: SLVT share {result['pct']:.1f}%, above {args.limit:.0f}%")

    verdict = "PASS" if len(results) == 2 and not problems else "FAIL"
    parts = [f"{level} {value['pct']:.1f}% ({value['slvt']:,} of {value['logic']:,})" for level, value in results.items()]
    summary = f"check-slvt: {verdict} " + (", ".join(parts) or "nothing counted") + f", limit {args.limit:.0f}%"
    report.write_text("\n".join([summary] + lines + [""] + problems) + "\n")
    for problem in problems:
        print(problem)
    print(summary)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
