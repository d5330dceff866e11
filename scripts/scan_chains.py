import argparse
import json
import re
import sys
from pathlib import Path

import netlist

BUFFER = ("BUF", "HB")
INVERTER = ("INV",)


class Chain:
    def __init__(self, name):
        self.name = name
        self.flops = []
        self.inverting = 0
        self.end = None


def drivers(module, cells, modules):
    found = {}
    for instance in module.instances:
        pins = netlist.cell_pins(cells, instance.cell)
        if pins is not None:
            for pin, bits in instance.pins.items():
                if pins.get(pin) == "output":
                    for bit in bits:
                        found[module.find(bit)] = (instance, pin)
        elif instance.cell in modules:
            child = modules[instance.cell]
            for pin, net in netlist.connections(instance, child.ranges).items():
                if child.directions.get(pin.split("[")[0]) == "output":
                    found[module.find(net)] = (instance, pin)
    for bit in module.port_bits("input"):
        found[module.find(bit)] = (None, bit)
    return found


def serial_source(module, net, driven, cells):
    inverting = 0
    for _ in range(256):
        if net.startswith("const"):
            return ("constant", net), inverting
        if module.find(net) not in driven:
            return ("undriven", net), inverting
        instance, pin = driven[module.find(net)]
        if instance is None:
            return ("port", pin), inverting
        cell = instance.cell
        if cell.startswith(BUFFER) and "A" in instance.pins:
            net = instance.pins["A"][0]
            continue
        if cell.startswith(INVERTER) and "A" in instance.pins:
            inverting ^= 1
            net = instance.pins["A"][0]
            continue
        if netlist.FLOP.match(cell) and pin in ("QN", "Q"):
            return ("flop", instance.name), inverting ^ (pin == "QN")
        if netlist.CELL.match(cell):
            return ("logic", f"{instance.name} ({cell})"), inverting
        return ("block", (instance.name, pin)), inverting
    return ("loop", net), inverting


def trace(module_name, modules, cells, memo):
    if module_name in memo:
        return memo[module_name]
    module = modules[module_name]
    driven = drivers(module, cells, modules)
    problems = []
    reported = set()
    successors = {}
    flops = []
    blocks = {}

    def link(source, stage, inverting):
        if source in successors:
            problems.append(f"{describe(source)} feeds both {describe(successors[source][0])} and {describe(stage)}")
            return
        successors[source] = (stage, inverting)

    for instance in module.instances:
        cell = instance.cell
        if netlist.FLOP.match(cell):
            flops.append(instance.name)
            if "SI" not in instance.pins:
                problems.append(f"{instance.name} ({cell}) has no serial input, so it is on no chain")
                reported.add(instance.name)
                continue
            source, inverting = serial_source(module, instance.pins["SI"][0], driven, cells)
            if source[0] in ("flop", "port", "block"):
                link(source, ("flop", instance.name), inverting)
            else:
                problems.append(f"{instance.name} takes its serial input from {source[0]} {source[1]}, so it is on no chain")
                reported.add(instance.name)
        elif cell in modules:
            child_chains, child_problems, child_flops = trace(cell, modules, cells, memo)
            problems.extend(f"{instance.name}/{problem}" for problem in child_problems)
            blocks[instance.name] = (cell, child_chains, child_flops)
            pins = netlist.connections(instance, modules[cell].ranges)
            for entry in child_chains:
                net = pins.get(entry)
                if net is None:
                    problems.append(f"{instance.name}.{entry} is unconnected")
                    continue
                source, inverting = serial_source(module, net, driven, cells)
                if source[0] in ("flop", "port", "block"):
                    link(source, ("block", (instance.name, entry)), inverting)
                else:
                    problems.append(f"{instance.name}.{entry} takes {source[0]} {source[1]}")

    for bit in module.port_bits("output"):
        if bit.startswith("scan_out"):
            source, inverting = serial_source(module, bit, driven, cells)
            if source[0] in ("flop", "port", "block"):
                link(source, ("port", bit), inverting)

    chains = {}
    on_chain = {}
    for entry in module.port_bits("input"):
        if not entry.startswith("scan_in"):
            continue
        chain = Chain(entry)
        node = ("port", entry)
        for _ in range(10 ** 7):
            if node not in successors:
                problems.append(f"chain {entry} stops at {describe(node)} after {len(chain.flops)} flops")
                break
            stage, inverting = successors[node]
            chain.inverting ^= inverting
            kind, name = stage
            if kind == "port":
                chain.end = name
                break
            if kind == "flop":
                if name in on_chain:
                    problems.append(f"{name} is on {on_chain[name]} and {entry}")
                    break
                on_chain[name] = entry
                chain.flops.append(name)
                node = ("flop", name)
                continue
            instance, child_entry = name
            child = blocks[instance][1][child_entry]
            if (instance, child_entry) in on_chain:
                problems.append(f"{instance}.{child_entry} is on {on_chain[(instance, child_entry)]} and {entry}")
                break
            on_chain[(instance, child_entry)] = entry
            chain.flops.extend(f"{instance}/{flop}" for flop in child.flops)
            chain.inverting ^= child.inverting
            if child.end is None:
                break
            node = ("block", (instance, child.end))
        chains[entry] = chain

    all_flops = list(flops)
    for instance, (cell, child_chains, child_flops) in blocks.items():
        all_flops.extend(f"{instance}/{flop}" for flop in child_flops)
        for child_entry in child_chains:
            if (instance, child_entry) not in on_chain:
                problems.append(f"{instance} chain {child_entry} is on no chain of {module_name}")
    for flop in flops:
        if flop not in on_chain and flop not in reported:
            problems.append(f"{flop} is on no chain")
    memo[module_name] = (chains, problems, all_flops)
    return memo[module_name]


def describe(node):
    kind, name = node
    if kind == "block":
        return f"{name[0]}.{name[1]}"
    return f"{kind} {name}"


def harness(module, chains):
    inputs = module.port_bits("input")
    count = len(chains)
    lines = [
        "package scan_setup;",
        f"  localparam int CHAINS = {count};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(c.flops)) for c in chains) + "};",
        "  localparam bit INVERTING [CHAINS] = '{" + ", ".join(str(c.inverting) for c in chains) + "};",
        "endpackage",
        "",
        "module scan_dut (",
        "  input  logic clk,",
        "  input  logic cfg_clk,",
        "  input  logic scan_en,",
        f"  input  logic [{count - 1}:0] scan_in,",
        f"  output logic [{count - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} u_dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("clk", "cfg_clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            width = len(module.bits(port))
            connections.append(f"    .{port}({width}'d0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


def trace_command(arguments):
    def fail(reason):
        print(f"check-scan {arguments.level}: FAIL, {reason}")
        sys.exit(1)

    for path in arguments.netlist:
        if not Path(path).is_file():
            fail(f"netlist {path} is missing")
    try:
        modules = netlist.read(arguments.netlist)
        cells = netlist.kit_cells()
    except (netlist.NetlistError, OSError) as error:
        fail(str(error))
    if arguments.level not in modules:
        fail(f"{arguments.level} is not defined in {' '.join(arguments.netlist)}")

    unknown = set()
    for module in modules.values():
        for instance in module.instances:
            if netlist.cell_pins(cells, instance.cell) is None and instance.cell not in modules \
                    and instance.cell not in netlist.kit_macros():
                unknown.add(instance.cell)
    if unknown:
        fail(f"cells without a model: {', '.join(sorted(unknown))}")

    chains, problems, flops = trace(arguments.level, modules, cells, {})
    ordered = sorted(chains.values(), key=lambda chain: int(chain.name.split("[")[1].rstrip("]")))
    if not flops:
        problems.append("the netlist has no flops")
    if not ordered:
        problems.append("the netlist has no scan inputs")
    for index, chain in enumerate(ordered):
        if chain.end is not None and (chain.end != f"scan_out[{index}]" or chain.name != f"scan_in[{index}]"):
            problems.append(f"chain {chain.name} ends at {chain.end}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report = [f"chain {chain.name} to {chain.end}: {len(chain.flops)} flops, "
              f"{'inverting' if chain.inverting else 'not inverting'}" for chain in ordered]
    (out / "trace.txt").write_text("\n".join(report + problems) + "\n")
    if problems:
        for problem in problems[:10]:
            print(f"  {problem}")
        unswapped = sum("has no serial input" in problem for problem in problems)
        others = [problem for problem in problems if "has no serial input" not in problem]
        summary = []
        if unswapped:
            summary.append(f"{unswapped} flops without a serial input")
        if others:
            summary.append(f"{len(others)} other {'fault' if len(others) == 1 else 'faults'}, the first: {others[0]}")
        fail(f"{' and '.join(summary)}, of {len(flops)} flops (all in {out / 'trace.txt'})")

    (out / "scan_setup.sv").write_text(harness(modules[arguments.level], ordered))
    files = [str(path) for path in netlist.cell_models(out / "cells")]
    files += [str(Path(path).resolve()) for path in arguments.macro_models]
    files += [str(Path(path).resolve()) for path in arguments.netlist]
    files += [str((out / "scan_setup.sv").resolve()), str(Path(arguments.bench).resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    facts = {
        "netlist": arguments.netlist,
        "flops": len(flops),
        "chains": [{"length": len(chain.flops), "inverting": chain.inverting} for chain in ordered],
    }
    (out / "chains.json").write_text(json.dumps(facts, indent=1) + "\n")


def judge_command(arguments):
    def fail(reason):
        print(f"check-scan {arguments.level}: FAIL, {reason}")
        sys.exit(1)

    facts = json.loads((Path(arguments.out) / "chains.json").read_text())
    log = Path(arguments.log)
    if not log.is_file():
        fail(f"the simulation left no log at {log}")
    text = log.read_text(errors="replace")
    results = {}
    line = re.compile(r"^SCAN chain (\d+): (\d+) flops, (inverting|not inverting), (\d+) bits compared, "
                      r"(\d+) mismatches, walking one seen (\d+) times$", re.M)
    for match in line.finditer(text):
        results[int(match.group(1))] = tuple(int(match.group(i)) for i in (2, 4, 5, 6))
    for message in re.findall(r"^SCAN chain \d+: scan_out .*$", text, re.M)[:4]:
        print(f"  {message}")
    lengths = []
    for index, chain in enumerate(facts["chains"]):
        if index not in results:
            fail(f"no result for chain {index}, the simulation ended with status {arguments.status}, see {log}")
        length, compared, mismatches, ones = results[index]
        if length != chain["length"] or mismatches != 0 or ones != 1 or compared == 0:
            fail(f"chain {index} of {length} flops: {mismatches} mismatches of {compared} bits, "
                 f"the walking one seen {ones} times")
        lengths.append(str(length))
    if arguments.status != 0 or "SCAN DONE" not in text:
        fail(f"the simulation ended with status {arguments.status}, see {log}")
    if len(results) != len(facts["chains"]):
        fail(f"{len(results)} chains simulated, {len(facts['chains'])} traced")
    netlists = " and ".join(facts["netlist"])
    print(f"check-scan {arguments.level}: PASS, {len(lengths)} chains of {', '.join(lengths)} flops "
          f"shift a walking one and an alternating pattern at 100 MHz through {netlists}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--level", required=True)
    tracing.add_argument("--netlist", action="append", required=True)
    tracing.add_argument("--out", required=True)
    tracing.add_argument("--macro-models", nargs="*", default=[])
    tracing.add_argument("--bench", required=True)
    judging = commands.add_parser("judge")
    judging.add_argument("--level", required=True)
    judging.add_argument("--out", required=True)
    judging.add_argument("--log", required=True)
    judging.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        trace_command(arguments)
    else:
        judge_command(arguments)


if __name__ == "__main__":
    main()
