#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

EDGES = ("north", "south", "east", "west")
# A port named by --middle lies within this distance of its edge's middle.
MIDDLE_UM = 1.0


class CheckError(Exception):
    pass


# PORT TABLE
# The first list-table after the section title, one row a group of ports,
# each port name in double back-quotes.
def port_table(path, title):
    lines = open(path).read().splitlines()
    starts = [i for i in range(len(lines) - 1)
              if lines[i].strip() == title and lines[i + 1].strip() and set(lines[i + 1].strip()) <= set("-=~")]
    if not starts:
        raise CheckError(f"no section '{title}' in {path}")
    index = starts[0] + 2
    while index < len(lines) and not lines[index].startswith(".. list-table::"):
        if lines[index] and not lines[index][0].isspace() and index + 1 < len(lines) \
                and lines[index + 1].strip() and set(lines[index + 1].strip()) <= set("-=~"):
            raise CheckError(f"no list-table in section '{title}'")
        index += 1
    rows = []
    for line in lines[index + 1:]:
        text = line.strip()
        if line and not line[0].isspace():
            break
        if not text or (text.startswith(":") and not rows):
            continue
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif rows:
            rows[-1][-1] += " " + text
        else:
            raise CheckError(f"unparsed line in the table of '{title}': {text}")
    if len(rows) < 2:
        raise CheckError(f"no port rows in the table of '{title}'")
    header = [cell.lower() for cell in rows[0]]
    if "port" not in header:
        raise CheckError(f"the table of '{title}' has no Port column")
    ports = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckError(f"row of {len(row)} cells in the table of '{title}': {row[0]}")
        names = re.findall(r"``(\w+)``", row[header.index("port")])
        if not names:
            raise CheckError(f"no port name in the table of '{title}': {row[0]}")
        edge = row[header.index("edge")].lower() if "edge" in header else None
        if edge is not None and edge not in EDGES:
            raise CheckError(f"edge '{edge}' of {names} in the table of '{title}'")
        for name in names:
            ports[name] = edge
    return ports, "edge" in header


def pin_edges(boxes, width, height):
    edges = set()
    for box in boxes:
        if box.xMin() == 0:
            edges.add("west")
        if box.xMax() == width:
            edges.add("east")
        if box.yMin() == 0:
            edges.add("south")
        if box.yMax() == height:
            edges.add("north")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--interface", required=True, help="the interface note")
    parser.add_argument("--table", required=True, help="title of the section that holds the port table")
    parser.add_argument("--edge", choices=EDGES, help="edge of every port, where the table has no Edge column")
    parser.add_argument("--layers", nargs="+", required=True, help="EDGE=LAYER,LAYER for each edge in use")
    parser.add_argument("--middle", nargs="*", default=[], help="ports at the middle of their edge")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstructions", required=True, help="LAYER,LAYER: exactly the layers obstructed")
    args = parser.parse_args()

    failures = []
    try:
        for path in (args.lef, args.tech_lef, args.interface):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        ports, has_edges = port_table(args.interface, args.table)
        if has_edges and args.edge:
            raise CheckError(f"'{args.table}' gives every edge; --edge would override it")
        if not has_edges:
            if not args.edge:
                raise CheckError(f"'{args.table}' has no Edge column and no --edge is given")
            ports = {name: args.edge for name in ports}
        layers = {}
        for item in args.layers:
            edge, _, names = item.partition("=")
            if edge not in EDGES or not names:
                raise CheckError(f"unparsed --layers item '{item}'")
            layers[edge] = set(names.split(","))

        db = odb.dbDatabase.create()
        odb.read_lef(db, args.tech_lef)
        if db.getTech() is None:
            raise CheckError(f"{args.tech_lef} gave no technology")
        lib = odb.read_lef(db, args.lef)
        if lib is None:
            raise CheckError(f"{args.lef} did not load")
        master = lib.findMaster(args.macro)
        if master is None:
            raise CheckError(f"{args.lef} holds no macro {args.macro}")
        scale = lib.getDbUnitsPerMicron()
        width = master.getWidth()
        height = master.getHeight()
        print(f"loaded {args.macro}: {width / scale:.3f} x {height / scale:.3f} um, "
              f"{len(master.getMTerms())} pins, class {master.getType()}")
    except CheckError as error:
        print(f"FAIL views: {error}")
        return 1

    # SIGNAL PINS
    seen = set()
    supplies = {}
    for mterm in master.getMTerms():
        name = mterm.getName()
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        if mterm.getSigType() in ("POWER", "GROUND"):
            supplies[name] = (mterm.getSigType(), boxes)
            continue
        base = name.split("[")[0]
        if base not in ports:
            failures.append(f"{name} is not in '{args.table}'")
            continue
        seen.add(base)
        if not boxes:
            failures.append(f"{name} has no shape")
            continue
        edges = pin_edges(boxes, width, height)
        wanted = ports[base]
        if edges != {wanted}:
            failures.append(f"{name} on {sorted(edges) or 'no edge'}, stated {wanted}")
            continue
        on = {box.getTechLayer().getName() for box in boxes}
        if not on <= layers.get(wanted, set()):
            failures.append(f"{name} on {sorted(on)}, allowed {sorted(layers.get(wanted, set()))} on the {wanted} edge")
        if base in args.middle:
            if wanted in ("north", "south"):
                centre = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)
                span = width
            else:
                centre = sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes)
                span = height
            off = abs(centre - span / 2) / scale
            if off > MIDDLE_UM:
                failures.append(f"{name} is {off:.3f} um from the middle of its edge")
    for name in sorted(set(ports) - seen):
        failures.append(f"{name} of '{args.table}' has no pin")

    # SUPPLY PINS
    for net, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in supplies:
            failures.append(f"no {net} pin")
            continue
        use, boxes = supplies[net]
        if use != kind or not boxes:
            failures.append(f"{net} is {use} with {len(boxes)} shapes")
            continue
        on = {box.getTechLayer().getName() for box in boxes}
        if on != {args.supply_layer}:
            failures.append(f"{net} on {sorted(on)}, planned {args.supply_layer}")

    # OBSTRUCTIONS
    obstructed = {box.getTechLayer().getName() for box in master.getObstructions()}
    planned = set(args.obstructions.split(","))
    if obstructed != planned:
        failures.append(f"obstructions on {sorted(obstructed)}, planned {sorted(planned)}")

    for failure in failures:
        print(f"FAIL views: {failure}")
    signals = len(master.getMTerms()) - len(supplies)
    if failures:
        print(f"FAIL views: {args.lef}, {len(failures)} faults")
        return 1
    print(f"PASS views: {args.lef}, {signals} signal pins on their stated edges and layers, "
          f"{sorted(supplies)} on {args.supply_layer}, obstructions on {sorted(obstructed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
