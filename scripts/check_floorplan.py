#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

# TARGETS
TARGETS = {
    "rbt_tile": {
        "aspect": (1.8, 0.05),
        "utilization": (0.60, 0.025),
        "placed_utilization_max": 0.75,
        "pin_edges": [("*", "east")],
        "pin_layers": {"M4", "M6"},
        "clock_mid_height": ("clk", "east", 2.0),
        "routing": ("M2", "M6"),
        "supply_top": "M6",
        "macros": 0,
        "pending": {"outline:utilization": "tile_utilization", "outline:placed_utilization": "tile_utilization"},
    },
    "rbt_top": {
        "utilization": None,
        "placed_utilization_max": 0.75,
        "pin_edges": [
            ("ray_*", "north"), ("leaf_*", "north"), ("tmax_*", "north"),
            ("fill_*", "south"), ("miss_*", "south"),
            ("clk", "west"), ("rst_n", "west"), ("scan_*", "west"),
        ],
        "pin_layers": {"M4", "M5", "M6", "M7"},
        "clock_mid_height": ("clk", "west", 5.0),
        "routing": ("M2", "M7"),
        "supply_top": "M9",
        "macros": 26,
        "tile_master": "rbt_tile",
        "tile_columns": 2,
        "tile_rows": 4,
        "tile_channel_max": 12.0,
        "sram_buffer_room": 5 * 0.216 + 2.0,
    },
}

BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
PLAIN = re.compile(r"^(DFF|DHL|DLL)")


class Report:
    def __init__(self):
        self.failed = []

    def check(self, ok, label, detail):
        print(f"{'PASS' if ok else 'FAIL'} {label}: {detail}")
        if not ok:
            self.failed.append(label)


# OPEN ITEMS
# A failing item that a project row of the pending list names stays printed
# as FAIL but reads as open, and a listed row under which nothing fails is an
# error, as in sign-off.
def project_rows(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: {path} is missing")
    rows = set()
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            rows.add(words[0])
    return rows


def settle(report, target, rows):
    covered = target.get("pending", {})
    failures, opened = 0, 0
    for label in report.failed:
        row = covered.get(label)
        if row in rows:
            print(f"OPEN {label}: listed as {row} in the pending list")
            opened += 1
        else:
            failures += 1
    for row in sorted(set(covered.values()) & rows):
        if not any(covered.get(label) == row for label in report.failed):
            print(f"FAIL pending:{row}: listed, but none of its items fails")
            failures += 1
    return failures, opened


def flow_settings(config, names):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"FLOW_HOME={flow_home}", f"DESIGN_CONFIG={os.path.abspath(config)}"]
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if result.returncode:
        sys.exit(f"check_floorplan: make could not print the flow settings:\n{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"check_floorplan: no value for {missing}")
    return values


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.defin)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("check_floorplan: no design in the input")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def cell_area(block, kinds=("CORE",)):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in kinds:
            total += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return total


def pin_edge(block, box):
    die = block.getDieArea()
    if box.xMax() >= die.xMax():
        return "east"
    if box.xMin() <= die.xMin():
        return "west"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def match(name, pattern):
    base = name.split("[")[0]
    return re.fullmatch(pattern.replace("*", ".*"), base) is not None


def check_outline(report, block, target, synth_area):
    core = block.getCoreArea()
    width, height = microns(block, core.dx()), microns(block, core.dy())
    if "aspect" in target:
        aspect, tolerance = target["aspect"]
        ratio = height / width
        report.check(abs(ratio - aspect) <= tolerance, "outline:aspect",
                     f"core {width:.2f} x {height:.2f} um, height/width {ratio:.3f}, target {aspect} +/- {tolerance}")
    macro_area = cell_area(block, ("BLOCK",))
    free = width * height - macro_area
    if target["utilization"]:
        goal, tolerance = target["utilization"]
        if synth_area is None:
            report.check(False, "outline:utilization", "no synthesized netlist to size against")
        else:
            value = synth_area / free
            report.check(abs(value - goal) <= tolerance, "outline:utilization",
                         f"synthesized {synth_area:.0f} um2 in {free:.0f} um2 is {100 * value:.1f}%, "
                         f"target {100 * goal:.0f} +/- {100 * tolerance:.1f}%")
    placed = cell_area(block, ("CORE", "CORE_WELLTAP")) / free
    report.check(placed <= target["placed_utilization_max"], "outline:placed_utilization",
                 f"{100 * placed:.1f}% of the free core, at most {100 * target['placed_utilization_max']:.0f}%")
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    report.check(len(macros) == target["macros"], "outline:macros",
                 f"{len(macros)} macros, {target['macros']} planned")


def check_pins(report, block, target):
    wrong_edge, wrong_layer, unplaced = [], [], []
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        name = port.getName()
        edge = next((side for pattern, side in target["pin_edges"] if match(name, pattern)), None)
        pins = list(port.getBPins())
        if not pins:
            unplaced.append(name)
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in target["pin_layers"]:
                    wrong_layer.append(f"{name} on {layer}")
                found = pin_edge(block, box)
                if edge is None or found != edge:
                    wrong_edge.append(f"{name} on {found}, planned {edge}")
    report.check(not unplaced, "pins:placed", f"{len(unplaced)} unplaced {unplaced[:5]}")
    report.check(not wrong_edge, "pins:edges", f"{len(wrong_edge)} off their edge {wrong_edge[:5]}")
    report.check(not wrong_layer, "pins:layers",
                 f"{len(wrong_layer)} off {sorted(target['pin_layers'])} {wrong_layer[:5]}")

    name, edge, tolerance = target["clock_mid_height"]
    port = block.findBTerm(name)
    die = block.getDieArea()
    middle = microns(block, (die.yMin() + die.yMax()) / 2)
    boxes = [box for pin in port.getBPins() for box in pin.getBoxes()] if port else []
    if not boxes:
        report.check(False, "pins:clock", f"{name} has no pin")
    else:
        y = microns(block, (boxes[0].yMin() + boxes[0].yMax()) / 2)
        report.check(abs(y - middle) <= tolerance and pin_edge(block, boxes[0]) == edge, "pins:clock",
                     f"{name} at y {y:.2f} on {pin_edge(block, boxes[0])}, mid-height {middle:.2f} on {edge}")


def check_layers(report, block, target, settings):
    low, high = target["routing"]
    report.check(settings["MIN_ROUTING_LAYER"] == low and settings["MAX_ROUTING_LAYER"] == high,
                 "layers:routing",
                 f"flow routes {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, planned {low} to {high}")

    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    supply_layers.add((layer.getRoutingLevel(), layer.getName()))
    highest = max(supply_layers)[1] if supply_layers else None
    report.check(highest == target["supply_top"], "layers:supply",
                 f"grid ends on {highest}, planned {target['supply_top']}")


def driven_loads(net, seen=None):
    """Input pins and ports that the net reaches through buffers and inverters."""
    seen = seen if seen is not None else set()
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if BUFFER.match(inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    key = output.getNet().getName()
                    if key not in seen:
                        seen.add(key)
                        loads += driven_loads(output.getNet(), seen)
        else:
            loads.append(("pin", iterm))
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT":
            loads.append(("port", port))
    return loads


def drives_from(net, target_port, seen=None):
    """Whether the net is driven, through buffers and inverters, from the named input port."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return False
    seen.add(net.getName())
    for port in net.getBTerms():
        if port.getName() == target_port and port.getIoType() == "INPUT":
            return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and BUFFER.match(iterm.getInst().getMaster().getName()):
            for pin in iterm.getInst().getITerms():
                if pin.isInputSignal() and drives_from(pin.getNet(), target_port, seen):
                    return True
    return False


def check_scan(report, block, target):
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in block.getInsts()
             if PLAIN.match(inst.getMaster().getName())]
    inputs = sorted((port for port in block.getBTerms() if match(port.getName(), "scan_in")),
                    key=lambda port: int(re.search(r"\[(\d+)\]", port.getName()).group(1)))
    report.check(len(flops) > 0, "scan:flops", f"{len(flops)} scan flops, {len(plain)} others {plain[:5]}")

    tile_master = target.get("tile_master")
    visited, lengths, broken = set(), [], []
    for chain, port in enumerate(inputs):
        net, length, ending = port.getNet(), 0, None
        while net is not None:
            steps = [load for load in driven_loads(net)
                     if (load[0] == "port" and match(load[1].getName(), "scan_out"))
                     or (load[0] == "pin" and load[1].getMTerm().getName() == "SI")
                     or (load[0] == "pin" and length == 0 and load[1].getMTerm().getName() == "D"
                         and PLAIN.match(load[1].getInst().getMaster().getName()))
                     or (load[0] == "pin" and tile_master
                         and load[1].getInst().getMaster().getName() == tile_master
                         and match(load[1].getMTerm().getName(), "scan_in"))]
            if len(steps) != 1:
                broken.append(f"chain {chain} forks or stops after {length} ({len(steps)} next)")
                break
            kind, step = steps[0]
            if kind == "port":
                ending = step.getName()
                break
            inst = step.getInst()
            if inst.getMaster().getName() == tile_master:
                pin = step.getMTerm().getName().replace("scan_in", "scan_out")
                net = inst.findITerm(pin).getNet()
                continue
            if inst.getName() in visited:
                broken.append(f"chain {chain} meets {inst.getName()} twice")
                break
            visited.add(inst.getName())
            if step.getMTerm().getName() == "D":
                # a plain register before the chain's first scan flop, the
                # stage behind each scan_in pin: it shifts with the chain and
                # is not counted
                output = inst.findITerm("QN") or inst.findITerm("Q")
                net = output.getNet() if output is not None else None
                continue
            length += 1
            net = inst.findITerm("QN").getNet()
        if ending != f"scan_out[{chain}]":
            broken.append(f"chain {chain} ends at {ending}")
        lengths.append(length)
    report.check(len(inputs) > 0 and not broken, "scan:chains",
                 f"{len(inputs)} chains of {lengths} flops {broken[:3]}")
    missing = sorted(set(flops) - visited)
    report.check(not missing, "scan:complete", f"{len(missing)} scan flops on no chain {missing[:5]}")
    if lengths:
        report.check(max(lengths) - min(lengths) <= max(1, max(lengths) // 50), "scan:balance",
                     f"chains from {min(lengths)} to {max(lengths)} flops")

    off = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF") or master.startswith("ICG"):
            pin = inst.findITerm("SE")
            if pin is None or not drives_from(pin.getNet(), "scan_en"):
                off.append(inst.getName())
    report.check(not off, "scan:enable", f"{len(off)} scan flops or clock gates off scan_en {off[:5]}")


def check_top(report, block, target):
    dbu = block.getDbUnitsPerMicron()
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == target["tile_master"]]
    report.check(len(tiles) == target["tile_columns"] * target["tile_rows"], "top:tiles", f"{len(tiles)} tiles")
    if not tiles:
        return
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    west = sorted((tile for tile in tiles if tile.getBBox().xMax() <= middle),
                  key=lambda tile: -tile.getBBox().yMin())
    east = sorted((tile for tile in tiles if tile.getBBox().xMin() >= middle),
                  key=lambda tile: -tile.getBBox().yMin())
    order = [int(re.search(r"(\d+)$", tile.getName()).group(1)) for tile in west + east]
    report.check(order == [0, 2, 4, 6, 1, 3, 5, 7], "top:tile_order",
                 f"west column {order[:len(west)]}, east column {order[len(west):]} north to south")
    wrong = [f"{tile.getName()} {tile.getOrient()}" for tile in west if tile.getOrient() != "R0"]
    wrong += [f"{tile.getName()} {tile.getOrient()}" for tile in east if tile.getOrient() != "MY"]
    report.check(not wrong, "top:tile_orientation", f"pins face the spine except {wrong}")
    gaps = []
    for column in (west, east):
        for upper, lower in zip(column, column[1:]):
            gaps.append((upper.getBBox().yMin() - lower.getBBox().yMax()) / dbu)
    report.check(gaps and max(gaps) <= target["tile_channel_max"] and min(gaps) >= 0, "top:channels",
                 f"channels between tiles {sorted(set(round(gap, 2) for gap in gaps))} um, "
                 f"at most {target['tile_channel_max']}")

    srams = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "BLOCK" and inst.getMaster().getName().startswith("fakeram")]
    blocked = []
    room = int(target["sram_buffer_room"] * dbu)
    others = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    for sram in srams:
        box = sram.getBBox()
        pins_left = sram.getOrient() in ("R0", "MX")
        front_x = (box.xMin() - room, box.xMin()) if pins_left else (box.xMax(), box.xMax() + room)
        for other in others:
            if other.xMin() == box.xMin() and other.yMin() == box.yMin():
                continue
            if other.xMax() > front_x[0] and other.xMin() < front_x[1] \
                    and other.yMax() > box.yMin() and other.yMin() < box.yMax():
                blocked.append(sram.getName())
                break
        if not (die.xMin() + room <= (box.xMin() if pins_left else box.xMax() + room) <= die.xMax()):
            blocked.append(sram.getName())
    report.check(len(srams) == 18 and not blocked, "top:sram_pin_edges",
                 f"{len(srams)} SRAMs, pin edges without {target['sram_buffer_room']:.1f} um in front {blocked[:5]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--config", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="defin")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--synth", help="the synthesized database that the core is sized from")
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending"))
    args = parser.parse_args()
    if bool(args.odb) == bool(args.defin):
        sys.exit("check_floorplan: give exactly one of --odb and --def")
    for path in [args.odb or args.defin, args.config] + args.lef + ([args.synth] if args.synth else []):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: {path} is missing")

    target = TARGETS[args.level]
    settings = flow_settings(args.config, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"])
    synth_area = None
    if args.synth:
        synth_db = odb.dbDatabase.create()
        odb.read_db(synth_db, args.synth)
        synth_area = cell_area(synth_db.getChip().getBlock())
    _, block = load(args)

    report = Report()
    check_outline(report, block, target, synth_area)
    check_pins(report, block, target)
    check_layers(report, block, target, settings)
    check_scan(report, block, target)
    if args.level == "rbt_top":
        check_top(report, block, target)
    failures, opened = settle(report, target, project_rows(args.pending))
    print(f"check_floorplan {args.level}: {failures} failed, {opened} open")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
