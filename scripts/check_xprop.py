#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = ["tb/fakeram_256x128.sv", "tb/fakeram_256x64.sv", "tb/fakeram7_64x256.sv"]
BENCHES = {
    "rbt_top": ("tb/xprop/rbt_top_xprop_tb.sv", SRAM_MODELS),
    "rbt_tile": ("tb/xprop/rbt_tile_xprop_tb.sv", []),
}
# Icarus 13 reports some mixed continuous and procedural drivers on some runs
# only, so the compile is repeated and any failing run fails the check.
COMPILE_RUNS = 4


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        log.write_text(f"{command[0]} not found\n")
        return 127, f"{command[0]} not found"
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {timeout} s\n")
        return 124, f"time-out after {timeout} s"
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def rtl_files(top, rtl):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/rtl_files.py"), top, "--rtl", str(rtl)],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        return None, result.stderr.strip()
    return result.stdout.split(), ""


def compile_errors(text):
    return [line for line in text.splitlines()
            if re.search(r": (error|internal error|sorry):", line) and "constant selects" not in line]


def check(top, rtl, build, plusargs, timeout):
    bench, models = BENCHES[top]
    work = build / top
    work.mkdir(parents=True, exist_ok=True)

    sources, problem = rtl_files(top, rtl)
    if sources is None:
        print(f"XPROP FAIL {top}: no RTL file list ({problem})")
        return False

    # COMPILE
    # Icarus 13 has no concurrent assertions. They are left out here, because
    # this check looks at X and Z only.
    image = work / "bench.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(image),
               "-s", Path(bench).stem] + sources + models + [bench]
    failures = set()
    for attempt in range(COMPILE_RUNS):
        status, text = run(command, work / f"compile_{attempt}.log", timeout)
        if status != 0:
            failures.update(compile_errors(text) or [f"iverilog exit status {status}"])
    if failures or not image.exists():
        for line in sorted(failures):
            print(f"  {line}")
        print(f"XPROP FAIL {top}: the RTL does not compile in Icarus ({len(failures)} distinct errors)")
        return False

    # SIMULATE
    status, text = run(["vvp", "-n", str(image)] + [f"+{arg}" for arg in plusargs], work / "sim.log", timeout)
    for line in text.splitlines():
        if line.startswith("XPROP"):
            print(f"  {line}")
    verdicts = [line for line in text.splitlines() if re.match(r"XPROP (PASS|FAIL) ", line)]
    if status != 0 or not verdicts:
        print(f"XPROP FAIL {top}: the simulation ended without a verdict (status {status}, log {work / 'sim.log'})")
        return False
    if "XPROP ERROR" in text or not verdicts[-1].startswith(f"XPROP PASS {top}"):
        print(f"XPROP FAIL {top}: see {work / 'sim.log'}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of rbt_top and rbt_tile in Icarus")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, relative to the repository")
    parser.add_argument("--top", action="append", choices=sorted(BENCHES), help="level (default: both)")
    parser.add_argument("--build", default="build/checks/xprop")
    parser.add_argument("--plusarg", action="append", default=[], help="bench option, e.g. x_input=leaf_ready")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each tool run")
    args = parser.parse_args()

    rtl = Path(args.rtl)
    build = Path(args.build)
    if not build.is_absolute():
        build = ROOT / build
    results = {top: check(top, rtl, build, args.plusarg, args.timeout) for top in args.top or ["rbt_top", "rbt_tile"]}
    for top, passed in results.items():
        print(f"check-xprop {top}: {'PASS' if passed else 'FAIL'}")
    print(f"check-xprop: {'PASS' if all(results.values()) else 'FAIL'}")
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
