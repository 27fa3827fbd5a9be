"""Reader for the structural Verilog that the layout flow writes."""
import pathlib
import re

TOKEN = re.compile(
    r"\\(\S+)\s"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(\[\s*\d+\s*(?::\s*\d+\s*)?\])"
    r"|([(),.{};=])"
    r"|(\S)"
)
RANGE = re.compile(r"\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]")
OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
DECLARED_OUTPUTS = re.compile(r"\boutput\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)")

FLOP = re.compile(r"^S?DFF|^SDF[HL]")
SCAN_FLOP = re.compile(r"^SDF[HL]")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, name, number, select, punct, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("const", number)
        elif select is not None:
            yield ("select", select)
        elif punct is not None:
            yield (punct, punct)
        else:
            raise NetlistError(f"unexpected text '{other}'")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


class Netlist:
    """Modules of one or more netlists with the pin directions of their cells."""

    def __init__(self, netlist_files, model_files):
        self.modules = {}
        self.outputs = {}
        for path in model_files:
            text = pathlib.Path(path).read_text()
            for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.M | re.S):
                names = set()
                for declaration in OUTPUT.findall(match.group(2)):
                    names.update(part.strip() for part in declaration.split(","))
                names.update(DECLARED_OUTPUTS.findall(match.group(2)))
                self.outputs[match.group(1)] = {name for name in names if name}
        for path in netlist_files:
            self.read(pathlib.Path(path).read_text())
        for module in self.modules.values():
            self.outputs[module.name] = {name for name, direction in module.ports.items() if direction == "output"}
        self.index()

    def read(self, text):
        stream = list(tokens(text))
        position = 0
        module = None
        while position < len(stream):
            end = position
            while stream[end][0] != ";" and stream[end] != ("name", "endmodule"):
                end += 1
            statement = stream[position:end]
            if stream[end] == ("name", "endmodule"):
                if statement:
                    raise NetlistError("statement without ';' before endmodule")
                self.modules[module.name] = module
                module = None
                position = end + 1
                continue
            position = end + 1
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                module = Module(statement[1][1])
            elif head in ("input", "output", "inout", "wire"):
                self.declare(module, head, statement[1:])
            elif head == "assign":
                target = self.expression(module, statement[1:statement.index(("=", "="))])
                source = self.expression(module, statement[statement.index(("=", "=")) + 1:])
                for left, right in zip(target, source):
                    module.aliases[left] = right
            else:
                self.instance(module, statement)

    def declare(self, module, kind, words):
        msb_lsb = None
        if words and words[0][0] == "select":
            match = RANGE.fullmatch(words[0][1].replace(" ", ""))
            msb_lsb = (int(match.group(1)), int(match.group(2) if match.group(2) else match.group(1)))
            words = words[1:]
        for word_kind, word in words:
            if word_kind != "name":
                continue
            if msb_lsb:
                module.ranges[word] = msb_lsb
            if kind != "wire":
                module.ports[word] = kind

    def expression(self, module, words):
        bits = []
        position = 0
        while position < len(words):
            kind, value = words[position]
            if kind == "name":
                if position + 1 < len(words) and words[position + 1][0] == "select":
                    bits.append(f"{value}{words[position + 1][1].replace(' ', '')}")
                    position += 1
                else:
                    bits.extend(module.bits(value))
            elif kind == "const":
                match = re.fullmatch(r"(\d*)'([bBhHdDoO])(\w+)", value)
                width = int(match.group(1)) if match and match.group(1) else 1
                bits.extend([f"const:{value}"] * width)
            position += 1
        return bits

    def instance(self, module, statement):
        if len(statement) < 3 or statement[0][0] != "name" or statement[1][0] != "name":
            raise NetlistError(f"cannot read statement in {module.name}: {statement[:6]}")
        cell, name = statement[0][1], statement[1][1]
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position][0] != ".":
                position += 1
                continue
            pin = statement[position + 1][1]
            depth = 0
            start = position + 3
            cursor = start
            while True:
                kind = statement[cursor][0]
                if kind == "(":
                    depth += 1
                elif kind == ")":
                    if depth == 0:
                        break
                    depth -= 1
                cursor += 1
            pins[pin] = self.expression(module, statement[start:cursor])
            position = cursor + 1
        module.instances[name] = (cell, pins)

    def index(self):
        for module in self.modules.values():
            module.loads = {}
            module.drivers = {}
            for name, (cell, pins) in module.instances.items():
                outputs = self.outputs.get(cell)
                if outputs is None:
                    raise NetlistError(f"no pin directions for cell {cell} ({name} in {module.name})")
                child = self.modules.get(cell)
                for pin, nets in pins.items():
                    if child is not None and pin in child.ranges:
                        labels = child.bits(pin)
                    elif len(nets) == 1:
                        labels = [pin]
                    else:
                        labels = [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
                    if len(labels) != len(nets):
                        raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(nets)} of {len(labels)} bits")
                    for label, net in zip(labels, nets):
                        net = module.resolve(net)
                        if pin in outputs:
                            module.drivers[net] = (name, label)
                        else:
                            module.loads.setdefault(net, []).append((name, label))

    def flops(self, module_name, prefix=""):
        """Every flop under a module, by hierarchical name."""
        module = self.modules[module_name]
        names = []
        for name, (cell, _) in module.instances.items():
            if cell in self.modules:
                names.extend(self.flops(cell, f"{prefix}{name}/"))
            elif FLOP.match(cell):
                names.append(prefix + name)
        return names
