#!/usr/bin/env python3
import argparse
import re

SUMMARY = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?[\d.]+)$")
PIN = re.compile(r"/(QN|Q|D|SI|SE|CLK|ENA|GCLK)$")


def register(name):
    name = PIN.sub("", name)
    name = re.sub(r"\$_[A-Za-z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--top", type=int, default=30)
    args = parser.parse_args()

    groups = {}
    for line in open(args.log):
        match = SUMMARY.match(line.strip())
        if not match:
            continue
        start, _, end, _, slack = match.groups()
        key = (register(start), register(end))
        count, worst, total = groups.get(key, (0, 0.0, 0.0))
        groups[key] = (count + 1, min(worst, float(slack)), total + float(slack))

    endpoints = sum(count for count, _, _ in groups.values())
    print(f"{endpoints} failing endpoints in {len(groups)} register groups")
    print(f"{'worst ps':>9} {'tns ps':>9} {'ends':>5}  from -> to")
    for (start, end), (count, worst, total) in sorted(groups.items(), key=lambda item: item[1][1])[:args.top]:
        print(f"{worst:9.1f} {total:9.1f} {count:5d}  {start} -> {end}")


if __name__ == "__main__":
    main()
