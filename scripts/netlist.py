import os
import re
from pathlib import Path

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[(){}\[\]:;,.=#])"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        found = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while net != root:
            net, self.aliases[net] = self.aliases.get(net, net), root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.aliases[second] = first


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Reader:
    def __init__(self, text, path):
        self.path = path
        text = COMMENT.sub(" ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            self.tokens.append((kind, match.group(kind)))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f"{self.path}: ends early")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: expected a name, found '{value}' at token {self.position}")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            raise NetlistError(f"{self.path}: expected an integer, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return (msb, lsb)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if value == ")":
            return []
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            first = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                last = self.integer()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range()
                while True:
                    name = self.identifier()
                    if width is not None:
                        module.ranges[name] = width
                    if value != "wire":
                        module.directions[name] = value
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
                continue
            if value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                for target, source in zip(left, right):
                    module.join(source, target)
                continue
            if kind in ("name", "escaped"):
                cell = self.identifier()
                if self.peek()[1] == "#":
                    raise NetlistError(f"{self.path}: parameters on {cell} are not read")
                name = self.identifier()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(cell, name, pins))
                continue
            raise NetlistError(f"{self.path}: unexpected '{value}' in module {module.name}")

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            module = self.module()
            found[module.name] = module
        return found


def constant_bits(value):
    if "'" not in value:
        return ["const" + bit for bit in format(int(value), "032b")]
    width, rest = value.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["const" + bit.lower() for bit in bits]


def read(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for name, module in Reader(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


def kit_cells():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    cells = {}
    for path in files:
        if not path.exists():
            raise NetlistError(f"cell models missing: {path}")
        text = COMMENT.sub(" ", path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            directions = {}
            for declaration in re.finditer(r"\b(input|output)\b([^;]*);", body):
                for pin in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", declaration.group(2))):
                    directions[pin] = declaration.group(1)
            cells[name] = directions
    if not cells:
        raise NetlistError(f"no cell models in {folder}")
    return cells


def cell_pins(cells, cell):
    match = CELL.match(cell)
    if not match:
        return None
    return cells.get(f"{match.group('base')}_ASAP7_75t_R")


# the kit models the regular Vt cells only, so the others get renamed copies
def cell_models(folder):
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    originals = sorted(source.glob("asap7sc7p5t_*.v")) + [source / "empty.v"]
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    files = list(originals)
    for vt in ("L", "SL"):
        modules = []
        for path in originals:
            text = path.read_text()
            for match in re.finditer(r"\bmodule\s+\w+_ASAP7_75t_R\b.*?\bendmodule", text, re.S):
                modules.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", match.group(0), count=1))
        variant = folder / f"cells_{vt}.v"
        variant.write_text("`timescale 1ns/10ps\n" + "\n\n".join(modules) + "\n")
        files.append(variant)
    return files


def kit_macros():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    return {path.stem for path in folder.glob("fake*.lef")}


def connections(instance, ranges):
    found = {}
    for pin, bits in instance.pins.items():
        if pin in ranges:
            msb, lsb = ranges[pin]
            step = -1 if msb >= lsb else 1
            names = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
            if len(names) != len(bits) and bits:
                raise NetlistError(f"{instance.name}.{pin} has {len(bits)} bits, {len(names)} declared")
        else:
            names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
        found.update(zip(names, bits))
    return found
