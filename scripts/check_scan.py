#!/usr/bin/env python3
import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIB = FLOW_HOME / "platforms/asap7/lib/NLDM"
KIT_LIBRARIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
STAGES = ["6_final", "5_route", "4_cts", "3_place"]
SRAM_MODELS = ["tb/fakeram_256x128.sv", "tb/fakeram_256x64.sv", "tb/fakeram7_64x256.sv"]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
# A plain flop whose D lies on a chain's path is a stage of the chain (the
# top's scan input stages), shifted like a scan flop.
STAGE_FLOP = re.compile(r"^DFFHQNx\d+_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
# Cells that pass a scan bit on unchanged or inverted, with their inversion
PASS_CELLS = [(re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$"), 0), (re.compile(r"^(CK)?INV\w+_ASAP7_75t_\w+$"), 1)]
EXTRA_PATTERN = 256


class ScanError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT, env=None):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout, env=env)
    except FileNotFoundError:
        raise ScanError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} timed out after {timeout} s (log {log})")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-15:])
        raise ScanError(f"{command[0]} failed with status {result.returncode} (log {log})\n{tail}")
    return result.stdout


# NETLIST
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, module):
        text = Path(path).read_text()
        match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.S | re.M)
        if not match:
            raise ScanError(f"{path} has no module {module}")
        body = match.group(1)
        self.ports = {}
        self.declarations = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = net_name(name)
                self.declarations.append((direction, width, name))
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.instances = {}
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
        for master, name, pins in statement.findall(body):
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s)|[^()]*)\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [net_name(item) for item in net.strip("{}").split(",")]
                    for bit, item in enumerate(reversed(bits)):
                        connections[f"{pin}[{bit}]"] = item
                elif net:
                    connections[pin] = net_name(net)
            self.instances[net_name(name)] = (master, connections)
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M):
            self.aliases.setdefault(net_name(right), []).append(net_name(left))


class Trace:
    def __init__(self, netlist, directions, blocks):
        self.netlist = netlist
        self.directions = directions
        self.blocks = blocks
        self.loads = {}
        self.driver = {}
        for name, (master, connections) in netlist.instances.items():
            pins = directions.get(master)
            if pins is None:
                raise ScanError(f"no model for {master} ({name})")
            for pin, net in connections.items():
                if pins.get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def pass_inversion(self, master):
        for pattern, inversion in PASS_CELLS:
            if pattern.match(master):
                return inversion
        return None

    def forward(self, net):
        """Scan inputs, block pins and output ports that net reaches through buffers and inverters."""
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "output" and net.startswith("scan_out["):
                reached.append(("port", net, inversion))
            for alias in self.netlist.aliases.get(net, []):
                pending.append((alias, inversion))
            for name, pin in self.loads.get(net, []):
                master, connections = self.netlist.instances[name]
                passing = self.pass_inversion(master)
                if passing is not None:
                    output = connections.get("Y")
                    if output:
                        pending.append((output, inversion ^ passing))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    reached.append(("flop", name, inversion))
                elif STAGE_FLOP.match(master) and pin == "D":
                    reached.append(("flop", name, inversion))
                elif master in self.blocks and re.fullmatch(r"scan_in\[\d+\]", pin):
                    reached.append(("block", (name, pin), inversion))
        return reached

    def source(self, net):
        """Port that drives net through buffers and inverters, with the inversion count."""
        inversion = 0
        for _ in range(1000):
            if self.netlist.ports.get(net) == "input":
                return net, inversion
            origin = [right for right, lefts in self.netlist.aliases.items() if net in lefts]
            if origin:
                net = origin[0]
                continue
            if net not in self.driver:
                return None, inversion
            name, _ = self.driver[net]
            master, connections = self.netlist.instances[name]
            passing = self.pass_inversion(master)
            if passing is None:
                return f"{master} {name}", inversion
            inversion ^= passing
            net = connections.get("A")
        return None, inversion

    def chain(self, index, order):
        """Flops of chain index in scan order, the chain's length and its inversion."""
        start = f"scan_in[{index}]"
        net = start
        length = 0
        inversion = 0
        visited = set()
        while True:
            reached = self.forward(net)
            if len(reached) != 1:
                last = order[-1] if order else start
                where = "reaches no scan input" if not reached else "fans out to " + ", ".join(
                    str(item[1]) for item in reached[:6])
                raise ScanError(f"chain {index}: broken after {length} flops, the path from {last} (net {net}) {where}")
            kind, target, passing = reached[0]
            inversion ^= passing
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise ScanError(f"chain {index}: ends on {target} after {length} flops")
                return order, length, inversion
            if kind == "flop":
                if target in visited:
                    raise ScanError(f"chain {index}: loops back to {target}")
                visited.add(target)
                order.append(target)
                length += 1
                inversion ^= 1
                net = self.netlist.instances[target][1].get("QN")
                if net is None:
                    raise ScanError(f"chain {index}: {target} has no QN net")
            else:
                name, pin = target
                block = self.blocks[self.netlist.instances[name][0]]
                inner = int(pin[pin.index("[") + 1:-1])
                if (name, inner) in visited:
                    raise ScanError(f"chain {index}: loops back to {name}/{pin}")
                visited.add((name, inner))
                inner_length, inner_inversion = block["chains"][inner]
                order.append((name, inner))
                length += inner_length
                inversion ^= inner_inversion
                net = self.netlist.instances[name][1].get(f"scan_out[{inner}]")
                if net is None:
                    raise ScanError(f"chain {index}: {name} scan_out[{inner}] is open")


def chain_count(netlist):
    return len([port for port in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port)])


def analyse(netlist, directions, blocks, excluded, report):
    trace = Trace(netlist, directions, blocks)
    errors = []
    chains = []
    on_chain = {}
    for index in range(chain_count(netlist)):
        order = []
        try:
            chains.append(trace.chain(index, order))
        except ScanError as problem:
            errors.append(str(problem))
            chains.append(None)
        for name in order:
            on_chain.setdefault(name, []).append(index)

    # COVERAGE
    kept = []
    missing = []
    for name, (master, _) in sorted(netlist.instances.items()):
        if not SEQUENTIAL.match(master):
            continue
        reasons = [reason for pattern, reason in excluded if fnmatch.fnmatchcase(name, pattern)]
        if reasons:
            kept.append(f"{name} ({master}): {reasons[0]}")
        elif name not in on_chain:
            missing.append(f"{name} ({master})")
    for name, indices in on_chain.items():
        if len(indices) > 1:
            errors.append(f"{name} lies on chains {indices}")
    if missing:
        errors.append(f"{len(missing)} flops lie on no chain" + (" that was traced to its end" if None in chains else "")
                      + ": " + ", ".join(missing[:10]))
    for block_name, (master, _) in sorted(netlist.instances.items()):
        if master in blocks:
            for inner in range(len(blocks[master]["chains"])):
                if (block_name, inner) not in on_chain:
                    errors.append(f"{block_name} chain {inner} lies on no chain of the level")

    # SCAN ENABLE
    gates = 0
    for name, (master, connections) in sorted(netlist.instances.items()):
        if not (SCAN_FLOP.match(master) or CLOCK_GATE.match(master)):
            continue
        if CLOCK_GATE.match(master):
            gates += 1
        net = connections.get("SE")
        origin, inversion = trace.source(net) if net else (None, 0)
        if origin != "scan_en" or inversion:
            kind = "clock gate" if CLOCK_GATE.match(master) else "scan flop"
            found = "open" if net is None else f"driven from {origin or 'nothing'}" + (" inverted" if inversion else "")
            errors.append(f"{kind} {name} SE is {found}, not scan_en")
    for name, (master, connections) in netlist.instances.items():
        if master in blocks:
            origin, inversion = trace.source(connections.get("scan_en", ""))
            if origin != "scan_en" or inversion:
                errors.append(f"{name} scan_en is driven from {origin or 'nothing'}, not scan_en")

    flops = sum(1 for master, _ in netlist.instances.values() if SEQUENTIAL.match(master))
    report.append(f"{flops} sequential cells, {len(kept)} kept off the chains, {gates} clock gates")
    for line in kept:
        report.append(f"  kept off: {line}")
    def label(item):
        return f"{item[0]} chain {item[1]}" if isinstance(item, tuple) else item
    for index, chain in enumerate(chains):
        if chain:
            flops = sum(1 for item in chain[0] if not isinstance(item, tuple))
            inner = ", ".join(label(item) for item in chain[0] if isinstance(item, tuple))
            report.append(f"chain {index}: {chain[1]} flops ({flops} here" + (f", then {inner}" if inner else "")
                          + f"), {'inverting' if chain[2] else 'not inverting'}, "
                          f"first {label(chain[0][0]) if chain[0] else '-'}, last {label(chain[0][-1]) if chain[0] else '-'}")
    return chains, errors


# MODELS
def kit_libraries():
    files = []
    for flavour in ["LVT", "SLVT", "RVT"]:
        for library in KIT_LIBRARIES:
            found = sorted(KIT_LIB.glob(f"asap7sc7p5t_{library}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                raise ScanError(f"no {library} {flavour} SS Liberty under {KIT_LIB}")
            files.append(found[0])
    return files


def build_models(work, masters, timeout):
    """Cell models from the kit's Liberty, and the clock gates, which it leaves out."""
    raw = work.parent / "liberty_models.v"
    if not raw.exists():
        script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in kit_libraries()]
                           + [f"write_verilog -noattr {raw}.part"])
        run(["yosys", "-q", "-p", script], work / "liberty_models.log", timeout)
        Path(f"{raw}.part").rename(raw)
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\((.*?)^endmodule\n", raw.read_text(), re.S | re.M):
        modules[match.group(1)] = match.group(0)

    # The flops need no clock-to-output delay behind clock gates and buffers,
    # because Verilator settles derived clocks before it triggers the flops.
    # A race would show as a length mismatch, never as a pass.
    text = ["`timescale 1ps/1ps"]
    directions = {}
    for master in sorted(masters):
        if CLOCK_GATE.match(master):
            text.append(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                        "  logic enable;\n"
                        "  always_latch if (!CLK) enable = ENA | SE;\n"
                        "  assign GCLK = CLK & enable;\nendmodule\n")
            directions[master] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
            continue
        if master.startswith("TIEHI") or master.startswith("TIELO"):
            pin = "H" if master.startswith("TIEHI") else "L"
            text.append(f"module {master} (output {pin});\n  assign {pin} = 1'b{int(pin == 'H')};\nendmodule\n")
            directions[master] = {pin: "output"}
            continue
        if master not in modules:
            continue
        model = modules[master]
        text.append(model)
        directions[master] = {name: kind for kind, name in
                              re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+);", model, re.M)}
    path = work / "cell_models.v"
    path.write_text("\n".join(text))
    return path, directions


def block_directions(netlist):
    return {name: direction for name, direction in netlist.ports.items()} | {
        re.sub(r"\[\d+\]$", "", name): direction for name, direction in netlist.ports.items()}


# SIMULATION
def simulate(level, netlist_path, models, extra_sources, chains, work, timeout, jobs):
    lengths = [chain[1] for chain in chains]
    cycles = max(lengths) + EXTRA_PATTERN
    generator = random.Random(1)
    pattern = [[generator.randrange(2) for _ in range(len(chains))] for _ in range(cycles)]
    (work / "pattern.mem").write_text(
        "".join("".join(str(bits[index]) for index in reversed(range(len(chains)))) + "\n" for bits in pattern))

    bench = ROOT / f"tb/scan/{level}_scan_tb.sv"
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-assign", "0", "--x-initial", "0",
               "-O1", "--build-jobs", str(jobs), "--top-module", f"{level}_scan_tb", "-Mdir", str(objects),
               "-o", "sim", str(models), str(netlist_path)] + [str(path) for path in extra_sources] + [str(bench)]
    run(command, work / "verilator.log", timeout)
    run([str(objects / "sim"), f"+pattern={work / 'pattern.mem'}", f"+cycles={cycles}",
         f"+out={work / 'scan_out.txt'}"], work / "sim.log", timeout)

    lines = (work / "scan_out.txt").read_text().split()
    if len(lines) != cycles:
        raise ScanError(f"the bench wrote {len(lines)} of {cycles} cycles")
    results = []
    for index in range(len(chains)):
        sent = [bits[index] for bits in pattern]
        seen = [int(line[len(line) - 1 - index]) for line in lines]
        measured = None
        for length in range(1, cycles - EXTRA_PATTERN // 2 + 1):
            for inversion in (0, 1):
                if all(seen[cycle] == sent[cycle - length + 1] ^ inversion
                       for cycle in range(length - 1, cycles)):
                    measured = (length, inversion)
                    break
            if measured:
                break
        results.append(measured)
    return results


def level_paths(level):
    """The furthest stage that is not older than the stage before it, so that
    a database left from an earlier run is not taken."""
    results = ROOT / f"build/{level}/results/asap7/{level}/base"
    chosen = None
    for stage in reversed(STAGES):
        path = results / f"{stage}.odb"
        if not path.exists():
            if chosen:
                break
            continue
        if chosen and path.stat().st_mtime < chosen.stat().st_mtime:
            break
        chosen = path
    return chosen


def prepare(level, odb, netlist_path, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    if netlist_path:
        return Path(netlist_path), "given netlist"
    odb = Path(odb) if odb else level_paths(level)
    if odb is None or not odb.exists():
        raise ScanError(f"no placed database for {level}: none of "
                        + ", ".join(f"{stage}.odb" for stage in STAGES)
                        + f" under build/{level}/results/asap7/{level}/base, so the netlist with its chains is missing")
    netlist_path = work / "netlist.v"
    env = dict(os.environ, RBT_SCAN_ODB=str(odb), RBT_SCAN_NETLIST=str(netlist_path))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/scan_netlist.tcl")],
        work / "write_netlist.log", timeout, env=env)
    return netlist_path, str(odb.relative_to(ROOT) if odb.is_relative_to(ROOT) else odb)


def check(args, shift=True):
    report = []
    work = Path(args.build) / args.level
    if not work.is_absolute():
        work = ROOT / work
    netlist_path, source = prepare(args.level, args.odb, args.netlist, work, args.timeout)
    report.append(f"netlist from {source}")
    netlist = Netlist(netlist_path, args.level)
    masters = {master for master, _ in netlist.instances.values()}

    # Hardened blocks are traced through their own netlists and shifted as
    # models of their chains.
    blocks = {}
    extra = [ROOT / path for path in SRAM_MODELS] if args.level == "rbt_top" else []
    block_masters = {name for name in masters if name == "rbt_tile"}
    block_ports = {}
    for name in block_masters:
        block_args = argparse.Namespace(**vars(args))
        block_args.level = name
        block_args.netlist = args.block_netlist
        block_args.odb = args.block_odb
        block_args.build = work
        block_report, block_chains, block_netlist = check(block_args, shift=False)
        report.extend(f"{name}: {line}" for line in block_report)
        blocks[name] = {"chains": [(chain[1], chain[2]) for chain in block_chains]}
        block_ports[name] = block_directions(block_netlist)
        extra.append(shift_model(name, block_netlist, blocks[name]["chains"], work))

    models, directions = build_models(work, masters, args.timeout)
    directions.update(block_ports)
    for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"):
        if name in masters:
            directions[name] = {pin: "output" for pin in ("rd_out",)}
    missing = sorted(master for master in masters if master not in directions)
    if missing:
        raise ScanError(f"no model for {', '.join(missing[:10])}")

    chains, errors = analyse(netlist, directions, blocks, args.excluded, report)
    if errors:
        raise ScanError("\n".join(report + errors))
    if not shift:
        return report, chains, netlist
    results = simulate(args.level, netlist_path, models, extra, chains, work, args.timeout, args.jobs)
    for index, (chain, measured) in enumerate(zip(chains, results)):
        if measured is None:
            errors.append(f"chain {index}: the pattern did not come out of scan_out[{index}]")
        elif measured != (chain[1], chain[2]):
            errors.append(f"chain {index}: came out after {measured[0]} cycles "
                          f"{'inverted' if measured[1] else 'true'}, the netlist gives {chain[1]} "
                          f"{'inverted' if chain[2] else 'true'}")
        else:
            report.append(f"chain {index}: shifted through in {measured[0]} cycles, "
                          f"{'inverted' if measured[1] else 'true'}, as traced")
    if errors:
        raise ScanError("\n".join(report + errors))
    return report, chains, netlist


def shift_model(name, netlist, chains, work):
    """Stand-in for a hardened block in the level's shift: each chain as a
    shift register of the traced length and inversion. The block's own check
    simulates its netlist."""
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {direction} logic {width} {port}" for direction, width, port in netlist.declarations))
    lines.append(");")
    for direction, width, port in netlist.declarations:
        if direction == "output" and port != "scan_out":
            lines.append(f"  assign {port} = '0;")
    for index, (length, inversion) in enumerate(chains):
        lines.append(f"  logic [{length - 1}:0] chain_{index};")
        lines.append(f"  always_ff @(posedge clk) if (scan_en) chain_{index} <= "
                     + (f"{{chain_{index}[{length - 2}:0], scan_in[{index}]}};" if length > 1 else f"scan_in[{index}];"))
        lines.append(f"  assign scan_out[{index}] = chain_{index}[{length - 1}] ^ 1'b{inversion};")
    lines.append("endmodule\n")
    path = work / f"{name}_shift_model.sv"
    path.write_text("\n".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation on a placed netlist")
    parser.add_argument("level", choices=["rbt_tile", "rbt_top"])
    parser.add_argument("--odb", help="database (default: the latest stage under build/LEVEL)")
    parser.add_argument("--netlist", help="netlist to check in place of the database")
    parser.add_argument("--block-netlist", help="rbt_tile netlist for the top (default: from the tile's database)")
    parser.add_argument("--block-odb", help="rbt_tile database for the top (default: the latest stage)")
    parser.add_argument("--exclude", action="append", default=[], metavar="PATTERN=REASON",
                        help="flops left off the chains on purpose, in the level and its blocks")
    parser.add_argument("--build", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    args.excluded = []
    for item in args.exclude:
        pattern, _, reason = item.partition("=")
        if not reason:
            parser.error(f"--exclude {item}: give a reason")
        args.excluded.append((pattern, reason))

    try:
        report, _, _ = check(args)
    except ScanError as problem:
        print(problem)
        print(f"check-scan {args.level}: FAIL")
        return 1
    except Exception as problem:
        print(f"check-scan: crashed: {problem!r}")
        print(f"check-scan {args.level}: FAIL")
        return 1
    print("\n".join(report))
    print(f"check-scan {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
