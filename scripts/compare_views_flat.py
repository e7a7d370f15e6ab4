#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
from pathlib import Path

import check_flat_timing as flat
from check_flat_timing import ROOT, CheckError

MODE = "func"
CORNERS = ["slow", "fast"]
CLOCK_PIN = "clk"
SUPPLIES = {"VDD", "VSS"}

# Rebuilt views agree within 1% in the sign-off command, taken here as 1%
# of the view's figure.
AGREEMENT = 0.01

# The SDC's port budget groups
INTERFACES = {
    "ray": ["ray_valid", "ray_data*", "ray_ready"],
    "leaf": ["leaf_valid", "leaf_data*", "leaf_ready"],
    "tmax": ["tmax_valid", "tmax_data*", "tmax_ready"],
    "fill": ["fill_valid", "fill_data*", "fill_ready"],
    "miss": ["miss_valid", "miss_data*", "miss_ready"],
    "control": ["rst_n", "scan_en", "scan_in*", "scan_out*"],
}
QUANTITIES = ["setup", "hold", "clock-to-output"]


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes, self.complexes, self.children = {}, {}, []

    def walk(self):
        yield self
        for child in self.children:
            yield from child.walk()

    def find(self, kind):
        return [group for group in self.children if group.kind == kind]


LIBERTY_LINES = [
    ("open", re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$')),
    ("close", re.compile(r"^\s*\}\s*$")),
    ("complex", re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")),
    ("attribute", re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')),
    ("comment", re.compile(r"^\s*/\*.*\*/\s*$")),
    ("blank", re.compile(r"^\s*$")),
]


def read_liberty(path):
    """The file as a tree of groups. A line of any other form stops the check."""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing or empty: {path}")
    root = Group("file", str(path))
    stack = [root]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for kind, pattern in LIBERTY_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
        if kind == "open":
            group = Group(match.group(1), match.group(2))
            stack[-1].children.append(group)
            stack.append(group)
        elif kind == "close":
            if len(stack) == 1:
                raise CheckError(f"{path}:{number}: unmatched closing brace")
            stack.pop()
        elif kind == "complex":
            stack[-1].complexes[match.group(1)] = match.group(2)
        elif kind == "attribute":
            stack[-1].attributes[match.group(1)] = match.group(2)
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text, where):
    rows = re.findall(r'"([^"]*)"', text)
    if len(rows) != 1:
        raise CheckError(f"{where}: {len(rows)} rows of values, one expected")
    try:
        return [float(value) for value in rows[0].split(",")]
    except ValueError:
        raise CheckError(f"{where}: unreadable values '{rows[0]}'")


def table_value(table, templates, load, where):
    """A one-axis table at the load, interpolated as sta does, or a scalar."""
    if "values" not in table.complexes:
        raise CheckError(f"{where}: no values")
    values = numbers(table.complexes["values"], where)
    if table.name == "scalar":
        if len(values) != 1:
            raise CheckError(f"{where}: scalar with {len(values)} values")
        return values[0]
    template = templates.get(table.name)
    if template is None:
        raise CheckError(f"{where}: no template {table.name}")
    if template.attributes.get("variable_1") != "total_output_net_capacitance" or "variable_2" in template.attributes:
        raise CheckError(f"{where}: template {table.name} is not indexed by output load alone")
    index = numbers(table.complexes.get("index_1") or template.complexes.get("index_1", ""), where)
    if len(index) != len(values) or len(index) < 2 or index != sorted(index):
        raise CheckError(f"{where}: {len(index)} load points for {len(values)} values")
    upper = next((position for position, point in enumerate(index) if point >= load), len(index) - 1)
    upper = max(upper, 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (load - low) / (high - low)


def read_view(path, loads):
    """Clock tree paths and each port's arcs, outputs at their SDC load."""
    root = read_liberty(path)
    cells = [group for group in root.walk() if group.kind == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, one expected")
    templates = {group.name: group for group in root.walk() if group.kind == "lu_table_template"}
    view = {"clock": {}, "ports": {}, "unexpected": []}
    for pin in (group for group in cells[0].walk() if group.kind == "pin"):
        where = f"{Path(path).name} pin {pin.name}"
        direction = pin.attributes.get("direction")
        arcs = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            tables = {table.kind: table for table in timing.children}
            if pin.name == CLOCK_PIN and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" not in tables:
                        raise CheckError(f"{where}: {kind} has no cell_{edge}")
                    view["clock"][(side, edge)] = table_value(tables[f"cell_{edge}"], templates, 0.0,
                                                              f"{where} {kind}")
            elif related == CLOCK_PIN and direction == "input" and kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" not in tables:
                        raise CheckError(f"{where}: {kind} has no {edge}_constraint")
                    arcs[(kind.split("_")[0], edge)] = table_value(tables[f"{edge}_constraint"], templates, 0.0,
                                                                   f"{where} {kind}")
            elif related == CLOCK_PIN and direction == "output" and kind == "rising_edge":
                # write_timing_model indexes the table by the whole net's
                # capacitance, the level's own wire to the pin included. It is
                # read here at the SDC's load alone, as a user of the view reads it.
                if pin.name not in loads:
                    raise CheckError(f"{where}: the SDC sets no load on this output")
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" not in tables:
                        raise CheckError(f"{where}: rising_edge has no cell_{edge}")
                    arcs[("output", edge)] = table_value(tables[f"cell_{edge}"], templates, loads[pin.name],
                                                         f"{where} cell_{edge}")
            else:
                view["unexpected"].append(f"{where}: {kind} arc from {related}")
        view["ports"][pin.name] = {"direction": direction, "arcs": arcs}
    return view


# FLAT SESSION
def read_model_sdc(path):
    """Constant ports and output loads, once the session is in the model's conditions."""
    if not path.exists():
        raise CheckError(f"the session wrote no {path.name}")
    text = path.read_text()
    required = {
        "clock source latency 0": r"^set_clock_latency -source 0\.0+ ",
        "clock uncertainty 0": r"^set_clock_uncertainty 0\.0+ ",
    }
    excluded = {
        "a timing derate": r"^set_timing_derate\b",
        "a port driver": r"^set_driving_cell\b",
        "an input transition": r"^set_input_transition\b",
        "a port budget reference": r"-reference_pin\b",
        "a nonzero port delay": r"^set_(input|output)_delay (?!0\.0+ )",
    }
    problems = [f"{path}: no {name}" for name, pattern in required.items() if not re.search(pattern, text, re.M)]
    problems += [f"{path}: holds {name}" for name, pattern in excluded.items() if re.search(pattern, text, re.M)]
    if problems:
        raise CheckError("; ".join(problems))
    constants = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]*)\}\]$", text, re.M))
    loads = {port: float(value)
             for value, port in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{([^}]*)\}\]$", text, re.M)}
    return constants, loads


def read_ports(path):
    if not path.exists():
        raise CheckError(f"the session wrote no {path.name}")
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        shape = {"input": 6, "output": 4}.get(fields[0] if fields else "")
        if shape is None or len(fields) != shape:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        if fields[2] == "none":
            ports[fields[1]] = {"direction": fields[0], "arcs": {}}
            continue
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        keys = [("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")] if shape == 6 \
            else [("output", "rise"), ("output", "fall")]
        ports[fields[1]] = {"direction": fields[0], "arcs": dict(zip(keys, values))}
    return ports


def read_latency(path):
    """Earliest and latest clock arrival per clock edge, read as the views script
    reads report_clock_latency, with the pins named beside them."""
    if not path.exists():
        raise CheckError(f"the session wrote no {path.name}")
    figures, pins, clocks, edge = {}, {}, [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := re.match(r"^Clock (\S+)$", line):
            clocks.append(match.group(1))
        elif match := re.match(r"^(rise|fall) -> (rise|fall)$", line):
            edge = match.group(1)
        elif re.match(r"^\s*$|^\s+min\s+max$|^-+$|^\s+[-\d.]+ skew$", line):
            pass
        elif match := re.match(r"^\s*([-\d.]+)\s+([-\d.]+) source latency$", line):
            if float(match.group(1)) != 0 or float(match.group(2)) != 0:
                raise CheckError(f"{path}:{number}: clock source latency is not 0")
        elif match := re.match(r"^(\s*)([-\d.]+)(?:\s+([-\d.]+))?\s+network latency (\S+)$", line):
            sides = ["min", "max"] if match.group(3) else ["max"] if match.group(1) else ["min"]
            for side in sides:
                pins.setdefault((side, edge), []).append(match.group(4))
        elif match := re.match(r"^\s*([-\d.]+)\s+([-\d.]+) latency$", line):
            if edge is None:
                raise CheckError(f"{path}:{number}: latency before any clock edge")
            figures.setdefault(("min", edge), []).append(float(match.group(1)))
            figures.setdefault(("max", edge), []).append(float(match.group(2)))
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    if clocks != [CLOCK_PIN]:
        raise CheckError(f"{path}: clocks {clocks}, only {CLOCK_PIN} expected")
    latency = {}
    for key in [(side, edge) for side in ("max", "min") for edge in ("rise", "fall")]:
        if key not in figures:
            raise CheckError(f"{path}: no {key[0]} latency for the {key[1]} edge")
        choose = max if key[0] == "max" else min
        latency[key] = choose(figures[key])
    return latency, pins


# COMPARISON
def interface_of(port):
    found = [name for name, patterns in INTERFACES.items()
             if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
    return found[0] if len(found) == 1 else None


def worst(ports, interface, quantity, constants):
    """The largest arc of the interface's ports, and the port that gives it."""
    side = "output" if quantity == "clock-to-output" else quantity
    best = None
    for name, port in ports.items():
        if interface_of(name) != interface or name in constants:
            continue
        for (kind, edge), value in port["arcs"].items():
            if kind == side and (best is None or value > best[0]):
                best = (value, f"{name} {edge}")
    return best


def coverage(view, flat_ports, constants, label):
    """Every port in both, in one interface, with all four or both arcs."""
    problems = []
    names = set(view["ports"]) - SUPPLIES - {CLOCK_PIN}
    for name in sorted(names ^ set(flat_ports)):
        problems.append(f"{label}: port {name} is in {'the view' if name in names else 'the netlist'} only")
    for name in sorted(names | set(flat_ports)):
        if interface_of(name) is None:
            problems.append(f"{label}: port {name} is in no interface of the SDC")
        for source, ports in (("view", view["ports"]), ("flat", flat_ports)):
            port = ports.get(name)
            if port is None:
                continue
            expected = {"input": 4, "output": 2}.get(port["direction"])
            if expected is None:
                problems.append(f"{label}: {source} port {name} has direction {port['direction']}")
            elif name in constants and port["arcs"]:
                problems.append(f"{label}: {source} times {name}, which the SDC holds constant")
            elif name not in constants and len(port["arcs"]) != expected:
                problems.append(f"{label}: {source} has {len(port['arcs'])} of {expected} arcs on {name}")
    for supply in SUPPLIES & set(view["ports"]):
        if view["ports"][supply]["arcs"]:
            problems.append(f"{label}: the view times supply pin {supply}")
    problems += [f"{label}: unexpected arc, {text}" for text in view["unexpected"]]
    return problems


def compare(view, flat_ports, latency, clock_pins, constants):
    rows = []
    for side, name in (("max", "max_clock_tree_path"), ("min", "min_clock_tree_path")):
        for edge in ("rise", "fall"):
            if (side, edge) not in view["clock"]:
                rows.append((f"{CLOCK_PIN} {name} {edge}", None, latency[(side, edge)], "", ""))
                continue
            flat_pins = ", ".join(clock_pins.get((side, edge), []))
            rows.append((f"{CLOCK_PIN} {name} {edge}", view["clock"][(side, edge)], latency[(side, edge)],
                         "", flat_pins))
    for interface in INTERFACES:
        for quantity in QUANTITIES:
            view_worst = worst(view["ports"], interface, quantity, constants)
            flat_worst = worst(flat_ports, interface, quantity, constants)
            rows.append((f"{interface} {quantity}", view_worst and view_worst[0], flat_worst and flat_worst[0],
                         view_worst[1] if view_worst else "", flat_worst[1] if flat_worst else ""))
    return rows


def verdict(view, flat):
    if view is None or flat is None or not (math.isfinite(view) and math.isfinite(flat)):
        return "FAIL"
    return "pass" if abs(flat - view) <= AGREEMENT * abs(view) else "FAIL"


def table(rows):
    lines = [f"{'quantity':34} {'view ps':>9} {'flat ps':>9} {'diff ps':>9} {'diff %':>8}  verdict"]
    for quantity, view, flat, _, _ in rows:
        if view is None or flat is None:
            shown = [f"{value:9.2f}" if value is not None else f"{'none':>9}" for value in (view, flat)]
            lines.append(f"{quantity:34} {shown[0]} {shown[1]} {'':>9} {'':>8}  FAIL")
            continue
        percent = f"{100 * (flat - view) / abs(view):+8.2f}" if view else f"{'':>8}"
        lines.append(f"{quantity:34} {view:9.2f} {flat:9.2f} {flat - view:+9.2f} {percent}  {verdict(view, flat)}")
    return lines


def port_listing(view, flat_ports):
    """Every arc of every port, and the one furthest from the view."""
    lines = [f"{'port':18} {'arc':14} {'view ps':>9} {'flat ps':>9} {'diff ps':>9}"]
    furthest, text = 0.0, ""
    for name in sorted(set(view["ports"]) | set(flat_ports)):
        keys = sorted(set(view["ports"].get(name, {}).get("arcs", {})) | set(flat_ports.get(name, {}).get("arcs", {})))
        for key in keys:
            values = [ports.get(name, {}).get("arcs", {}).get(key) for ports in (view["ports"], flat_ports)]
            shown = [f"{value:9.2f}" if value is not None else f"{'none':>9}" for value in values]
            difference = f"{values[1] - values[0]:+9.2f}" if None not in values else ""
            lines.append(f"{name:18} {' '.join(key):14} {shown[0]} {shown[1]} {difference}")
            if None not in values and abs(values[1] - values[0]) > furthest:
                furthest = abs(values[1] - values[0])
                text = (f"{name} {' '.join(key)}, view {values[0]:.2f} ps, flat {values[1]:.2f} ps "
                        f"({values[1] - values[0]:+.2f} ps)")
    return lines, text


def main():
    parser = argparse.ArgumentParser(description="The top's Liberty views against flat timing of the routed top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--slow-view", default="views/rbt_top/rbt_top_slow.lib")
    parser.add_argument("--fast-view", default="views/rbt_top/rbt_top_fast.lib")
    parser.add_argument("--build", default="build/checks/views_flat")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()
    views = {"slow": args.slow_view, "fast": args.fast_view}

    folder = ROOT / args.build
    folder.mkdir(parents=True, exist_ok=True)
    report = folder / "report.txt"
    report.unlink(missing_ok=True)
    lines = [f"top: {args.top_netlist}, {args.top_spef}",
             f"tile under {', '.join(flat.TILES)}: {args.tile_netlist}, {args.tile_spef}"]
    problems, disagreements, judged = [], [], []

    # The views are written without port drivers, and so is the flat session.
    os.environ["RBT_VIEWS"] = "1"
    os.environ["RBT_PORT_GROUPS"] = " ".join(f"{name} {{{' '.join(patterns)}}}" for name, patterns in INTERFACES.items())
    try:
        flat.require(*[ROOT / path for path in views.values()])
        setup = flat.flat_setup(args, folder, CORNERS)
    except CheckError as error:
        setup = None
        problems.append(str(error))
    except Exception as error:
        setup = None
        problems.append(f"setup crashed: {error!r}")

    for corner in CORNERS if setup else []:
        label = f"{MODE} {corner}"
        try:
            figures = flat.session("scripts/compare_views_flat.tcl", ["unannotated_drivers"], setup, MODE, corner,
                                   folder, args.timeout)
            problems += flat.session_problems(figures, setup, label)
            constants, loads = read_model_sdc(figures["reports"] / "model.sdc")
            flat_ports = read_ports(figures["reports"] / "ports.txt")
            latency, clock_pins = read_latency(figures["reports"] / "clock_latency.txt")
            view = read_view(ROOT / views[corner], loads)
            problems += coverage(view, flat_ports, constants, label)
            rows = compare(view, flat_ports, latency, clock_pins, constants)
        except CheckError as error:
            problems.append(f"{label}: {error}")
            continue
        except Exception as error:
            problems.append(f"{label}: crashed: {error!r}")
            continue

        lines += ["", f"{corner} view {views[corner]} against the flat session, mode {MODE} "
                      f"({figures['seconds'] / 60:.1f} min, reports in {figures['reports'].relative_to(ROOT)})"]
        lines += table(rows)
        lines += ["", "worst ports and clock pins (view / flat)"]
        lines += [f"  {quantity}: {view_where or '-'} / {flat_where or '-'}"
                  for quantity, _, _, view_where, flat_where in rows]
        listing, furthest = port_listing(view, flat_ports)
        (folder / f"ports_{corner}.txt").write_text("\n".join(listing) + "\n")
        if furthest:
            lines.append(f"  largest difference of one port's arc (not judged): {furthest}")
        for quantity, view_value, flat_value, _, _ in rows:
            judged.append((corner, quantity, view_value, flat_value))
            if verdict(view_value, flat_value) == "FAIL":
                shown = [f"{value:.2f}" if value is not None else "none" for value in (view_value, flat_value)]
                disagreements.append(f"{label}: {quantity} view {shown[0]} ps, flat {shown[1]} ps")

    differing = [entry for entry in judged if verdict(entry[2], entry[3]) == "FAIL"]
    missing = [corner for corner in CORNERS if corner not in {entry[0] for entry in judged}]
    complete = not missing
    result = "PASS" if complete and not problems and not disagreements else "FAIL"
    if not judged:
        headline = "nothing compared"
    elif differing:
        measured = [entry for entry in differing if None not in entry[2:] and entry[2]]
        headline = f"{len(differing)} of {len(judged)} figures outside {100 * AGREEMENT:.0f}% of the view"
        if measured:
            corner, quantity, view_value, flat_value = max(
                measured, key=lambda entry: abs(entry[3] - entry[2]) / abs(entry[2]))
            headline += (f", furthest {corner} {quantity} {flat_value - view_value:+.1f} ps "
                         f"({100 * (flat_value - view_value) / abs(view_value):+.1f}%)")
    else:
        headline = f"{len(judged)} of {len(judged)} figures within {100 * AGREEMENT:.0f}% of the view"
    if judged and missing:
        headline += f", {' and '.join(missing)} not compared"
    if problems:
        headline += f", {len(problems)} other problem{'s' if len(problems) > 1 else ''}"
    summary = f"check-views-flat: {result} {headline}"
    lines.insert(0, summary)
    lines += [""] + disagreements + problems
    report.write_text("\n".join(lines) + "\n")
    for problem in disagreements + problems:
        print(problem)
    print(summary)
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
