#!/usr/bin/env python3
"""Summary of a top tree's register arrivals, from flow/rbt_top/clock_arrivals.tcl.

Groups the registers by clock source (ungated "root" or behind a clock gate),
by region (the north and south end strips, the tile rows between them) and by
port stage, and prints count, earliest, latest and mean arrival at SS in ps.
"""
import argparse
import sys

PORTS = ["u_ray_port", "u_leaf_port", "u_tmax_port", "u_fill_port", "u_miss_port"]


def summary(rows):
    arrivals = [row[0] for row in rows]
    return f"{len(arrivals):6d} registers {min(arrivals):6.1f} to {max(arrivals):6.1f} ps, mean {sum(arrivals) / len(arrivals):6.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals")
    args = parser.parse_args()
    rows = []
    south = north = None
    with open(args.arrivals) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if number == 1:
                if words[:3] != ["#", "regions", "south"] or len(words) != 6 or words[4] != "north":
                    sys.exit(f"clock_arrivals: {args.arrivals}:1: no regions line")
                south, north = float(words[3]), float(words[5])
                continue
            if len(words) != 9:
                sys.exit(f"clock_arrivals: {args.arrivals}:{number}: expected 9 fields, got {len(words)}")
            try:
                rows.append((float(words[0]), words[1], float(words[2]), float(words[3]), words[4]))
            except ValueError:
                sys.exit(f"clock_arrivals: {args.arrivals}:{number}: unparsed line: {line.strip()}")
    if not rows:
        sys.exit(f"clock_arrivals: {args.arrivals} holds no register")
    regions = [
        ("north end", lambda row: row[3] >= north),
        ("tile rows", lambda row: south <= row[3] < north),
        ("south end", lambda row: row[3] < south),
    ]
    print(f"all          {summary(rows)}")
    for source in ("root", "gated"):
        chosen = [row for row in rows if (row[4] == "root") == (source == "root")]
        if not chosen:
            continue
        print(f"{source:12s} {summary(chosen)}")
        for name, test in regions:
            part = [row for row in chosen if test(row)]
            if part:
                print(f"  {name:10s} {summary(part)}")
    for port in PORTS:
        part = [row for row in rows if row[1].startswith(port + "/")]
        if part:
            print(f"{port:12s} {summary(part)}")


if __name__ == "__main__":
    main()
