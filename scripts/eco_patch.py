import argparse
import gzip
import random
import re
import sys
from collections import Counter
from pathlib import Path

import netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = {"TIEHIx1": 1, "TIELOx1": 0}
WIDTH = 1024
ROUNDS = 4
MASK = (1 << WIDTH) - 1


class PatchError(Exception):
    pass


# output functions of the kit's cells, by base name, from the Liberty files
def cell_functions(libraries):
    functions = {}
    cell = None
    pin = None
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = netlist.CELL.match(match.group(1))
                    cell = cell.group("base") if cell else None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell is not None and pin is not None:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {}
        for pin, text in pins.items():
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            body = text.replace("!", "~").replace("*", "&").replace("+", "|")
            if re.search(r"[^\w\s~&|()]", body) or not names:
                compiled[cell][pin] = None
                continue
            code = compile(body, f"{cell}.{pin}", "eval")
            compiled[cell][pin] = (names, code)
    return compiled


class Design:
    def __init__(self, path, cells, functions):
        modules = netlist.read([path])
        if "spmm_tile" not in modules:
            raise PatchError(f"{path} defines no spmm_tile")
        self.module = module = modules["spmm_tile"]
        self.path = path
        self.instances = {}
        self.kind = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = {}
        for instance in module.instances:
            base = netlist.CELL.match(instance.cell)
            base = base.group("base") if base else None
            pins = {pin: module.find(net) for pin, net in netlist.connections(instance, {}).items()}
            self.instances[instance.name] = instance
            if base is None:
                kind = "macro"
            elif netlist.PHYSICAL_ONLY.match(base):
                continue
            elif SEQUENTIAL.match(base):
                kind = "sequential"
            elif base in TIE:
                kind = "tie"
            else:
                kind = "combinational"
            self.kind[instance.name] = kind
            directions = netlist.cell_pins(cells, instance.cell) if base else None
            inputs, outputs = {}, {}
            for pin, net in pins.items():
                if directions is None:
                    inputs[pin] = net
                elif directions.get(pin) == "output":
                    outputs[pin] = net
                elif directions.get(pin) == "input":
                    inputs[pin] = net
                else:
                    raise PatchError(f"{path}: {instance.cell} has no pin {pin}")
            if kind == "combinational":
                for pin in outputs:
                    if functions.get(base, {}).get(pin) is None:
                        raise PatchError(f"{path}: no function of {instance.cell} pin {pin}")
            self.inputs[instance.name] = inputs
            self.outputs[instance.name] = outputs
            for pin, net in outputs.items():
                if net in self.driver:
                    raise PatchError(f"{path}: net {net} has two drivers")
                self.driver[net] = (instance.name, pin)
        for port in module.port_bits("input"):
            net = module.find(port)
            if net in self.driver:
                raise PatchError(f"{path}: input {port} is driven inside")
            self.driver[net] = ("port", port)
        # a macro's pins on nets that nothing else drives are its outputs
        for name, kind in self.kind.items():
            if kind != "macro":
                continue
            for pin, net in list(self.inputs[name].items()):
                if net not in self.driver and not net.startswith("const"):
                    self.driver[net] = (name, pin)
                    self.outputs[name][pin] = net
                    del self.inputs[name][pin]
        for name, pins in self.inputs.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
        self.functions = functions

    def base(self, name):
        return netlist.CELL.match(self.instances[name].cell).group("base")

    # the kind of value at a net: a boundary that both netlists share, or a cell output
    def source(self, net):
        if net.startswith("const"):
            return ("const", net[5:])
        if net not in self.driver:
            raise PatchError(f"{self.path}: net {net} has no driver")
        name, pin = self.driver[net]
        if name == "port":
            return ("port", pin)
        if self.kind[name] in ("sequential", "macro"):
            return ("pin", name, pin)
        return None

    def order(self):
        done, order = set(), []
        for start in self.kind:
            if self.kind[start] not in ("combinational", "tie") or start in done:
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                name, expanded = stack.pop()
                if expanded:
                    active.discard(name)
                    if name not in done:
                        done.add(name)
                        order.append(name)
                    continue
                if name in done:
                    continue
                if name in active:
                    raise PatchError(f"{self.path}: combinational loop through {name}")
                active.add(name)
                stack.append((name, True))
                for net in self.inputs[name].values():
                    if self.source(net) is None:
                        driver = self.driver[net][0]
                        if driver not in done:
                            stack.append((driver, False))
        return order

    def simulate(self, round_index):
        values = {}
        for net in self.driver:
            source = self.source(net)
            if source is not None:
                values[net] = boundary_value(source, round_index)
        for name in self.order():
            base = self.base(name)
            if self.kind[name] == "tie":
                for net in self.outputs[name].values():
                    values[net] = MASK if TIE[base] else 0
                continue
            for pin, net in self.outputs[name].items():
                names, code = self.functions[base][pin]
                scope = {}
                for input_name in names:
                    input_net = self.inputs[name].get(input_name)
                    if input_net is None:
                        raise PatchError(f"{self.path}: {name} pin {input_name} is unconnected")
                    scope[input_name] = value_of(values, input_net, round_index)
                values[net] = eval(code, {}, scope) & MASK
        return values

    # the ends that a register, a macro or a port reads
    def sinks(self):
        found = {}
        for name, kind in self.kind.items():
            if kind not in ("sequential", "macro"):
                continue
            for pin, net in self.inputs[name].items():
                if pin not in ("CLK", "clk"):
                    found[("pin", name, pin)] = net
        for port in self.module.port_bits("output"):
            found[("port", port)] = self.module.find(port)
        return found

    def cone(self, nets):
        cells, boundary = [], set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            source = self.source(net)
            if source is not None:
                boundary.add(source)
                continue
            name = self.driver[net][0]
            if name in seen:
                continue
            seen.add(name)
            cells.append(name)
            stack.extend(self.inputs[name].values())
        return cells, boundary


def boundary_value(source, round_index):
    if source[0] == "const":
        return MASK if source[1] == "1" else 0
    return random.Random(f"{round_index}:{source}").getrandbits(WIDTH)


def value_of(values, net, round_index):
    if net.startswith("const"):
        return MASK if net == "const1" else 0
    return values[net]


# the database keeps the brackets of an escaped Verilog name escaped
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.\[\]$/:-]+", text) and not re.search(r"[\[\]$]", text):
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="The functional difference of two synthesized tiles, as a patch.")
    parser.add_argument("--old", required=True, help="the released tile's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched copy's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="the patch, as Tcl lists")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    def fail(reason):
        print(f"eco patch: FAIL, {reason}")
        sys.exit(1)

    try:
        cells = netlist.kit_cells()
        functions = cell_functions(arguments.liberty)
        old = Design(arguments.old, cells, functions)
        new = Design(arguments.new, cells, functions)
        old_sinks, new_sinks = old.sinks(), new.sinks()
        removed = sorted(set(old_sinks) - set(new_sinks))
        if removed:
            fail(f"{len(removed)} ends of the released tile are gone, the first {removed[0]}")
        added = sorted(set(new_sinks) - set(old_sinks))
        changed = set()
        for round_index in range(ROUNDS):
            old_values = old.simulate(round_index)
            new_values = new.simulate(round_index)
            for sink, net in old_sinks.items():
                if value_of(old_values, net, round_index) != value_of(new_values, new_sinks[sink], round_index):
                    changed.add(sink)
        # clocks of the registers both netlists hold
        for name, kind in new.kind.items():
            if kind == "sequential" and name in old.kind:
                for pin in ("CLK", "clk"):
                    if pin in new.inputs[name] and new.source(new.inputs[name][pin]) != old.source(old.inputs[name][pin]):
                        fail(f"the clock of {name} changed")
    except (PatchError, netlist.NetlistError, OSError) as error:
        fail(str(error))

    new_registers = sorted({sink[1] for sink in added if sink[0] == "pin" and new.kind[sink[1]] == "sequential"})
    for sink in added:
        if sink[0] != "pin" or sink[1] not in new_registers:
            fail(f"a new end that is not a register: {sink}")
    ends = sorted(changed) + sorted(added)
    cone_cells, boundary = new.cone([new_sinks[sink] for sink in ends])
    cone_cells.sort()
    for source in boundary:
        if source[0] == "pin" and source[1] not in old.kind and source[1] not in new_registers:
            fail(f"the patch reads {source}, which the released tile lacks")

    # new nets: every output of a copied cell, and each new register's output
    net_names = {}

    def new_net(net):
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
        return net_names[net]

    def reference(net):
        source = new.source(net)
        if source is None:
            return f"net {new_net(net)}"
        if source[0] == "port":
            return f"bterm {tcl_word(source[1])}"
        if source[0] == "const":
            fail(f"a constant {source[1]} feeds the patch; tie it in the netlist")
        name, pin = source[1], source[2]
        if name in new_registers:
            return f"net {new_net(net)}"
        return f"iterm {tcl_word(database_name(name))} {pin}"

    lines = ["# written by scripts/eco_patch.py from the released and the patched synthesis; not edited by hand"]
    lines.append("set eco_registers {")
    for name in new_registers:
        instance = new.instances[name]
        outputs = " ".join(f"{{{pin} {new_net(net)}}}" for pin, net in sorted(new.outputs[name].items()))
        inputs = " ".join(f"{{{pin} {{{reference(net)}}}}}" for pin, net in sorted(new.inputs[name].items())
                          if pin not in ("CLK", "clk"))
        clock = new.source(new.inputs[name]["CLK"])
        if clock is None or clock[0] != "port":
            fail(f"{name} is clocked by {clock}, not by a port")
        lines.append(f"  {{{tcl_word(database_name(name))} {instance.cell} {clock[1]} {{{outputs}}} {{{inputs}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    cell_names = {}
    for index, name in enumerate(cone_cells):
        prefix = name.rsplit(".", 1)[0] + "." if "." in name else ""
        cell_names[name] = f"{prefix}eco_cell_{index}"
        instance = new.instances[name]
        outputs = " ".join(f"{{{pin} {new_net(net)}}}" for pin, net in sorted(new.outputs[name].items()))
        inputs = " ".join(f"{{{pin} {{{reference(net)}}}}}" for pin, net in sorted(new.inputs[name].items()))
        lines.append(f"  {{{tcl_word(cell_names[name])} {instance.cell} {{{outputs}}} {{{inputs}}}}}")
    lines.append("}")
    lines.append("set eco_ends {")
    for sink in sorted(changed):
        if sink[0] == "port":
            lines.append(f"  {{bterm {tcl_word(sink[1])} {{{reference(new_sinks[sink])}}}}}")
        else:
            lines.append(f"  {{iterm {tcl_word(database_name(sink[1]))} {sink[2]} {{{reference(new_sinks[sink])}}}}}")
    lines.append("}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    # the released cones that only the changed ends read, which the ECO sweeps
    replaced, _ = old.cone([old_sinks[sink] for sink in changed])
    kept_ends = [net for sink, net in old_sinks.items() if sink not in changed]
    shared, _ = old.cone(kept_ends)
    swept = sorted(set(replaced) - set(shared))

    kinds = Counter(netlist.CELL.match(new.instances[name].cell).group("base") for name in cone_cells)
    register_kinds = Counter(new.instances[name].cell for name in new_registers)
    report = [
        f"released synthesis {arguments.old}",
        f"patched synthesis {arguments.new}",
        f"changed ends {len(changed)}",
    ]
    report += [f"  {' '.join(sink[1:])}" for sink in sorted(changed)]
    report.append(f"new registers {len(new_registers)}")
    report += [f"  {name}" for name in new_registers]
    report.append(f"cells of their fan-in cones {len(cone_cells)}")
    report += [f"  {kind} {count}" for kind, count in sorted(kinds.items())]
    report.append(f"register cells {' '.join(f'{cell} {count}' for cell, count in sorted(register_kinds.items()))}")
    report.append(f"cells of the released cones that only the changed ends read {len(swept)}")
    report.append(f"cone inputs {len(boundary)}")
    report += [f"  {' '.join(source)}" for source in sorted(boundary)]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print(f"eco patch: {len(changed)} changed ends, {len(new_registers)} new registers, "
          f"{len(cone_cells)} cells in their cones, {len(boundary)} cone inputs, {len(swept)} released cells swept")


if __name__ == "__main__":
    main()
