#!/usr/bin/env python3
# ============================================================================
# netlist_flat.py : flat view of a netlist, and a patched base
# ============================================================================

import re

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dl|s?lgcp|sdf|dfr|dll)")


# ----------------------------------------------------------------------------
# Verilog netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]")


def tokens(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.cells = []


def read_netlist(path):
    words = tokens(open(path).read())
    modules = {}
    position = 0

    def expect(word):
        nonlocal position
        if words[position] != word:
            raise ValueError(f"{path}: expected {word} at {' '.join(words[position:position + 8])}")
        position += 1

    def range_():
        nonlocal position
        if words[position] != "[":
            return None
        high, low = int(words[position + 1]), int(words[position + 3])
        position += 5
        return high, low

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(plain(words[position + 1]))
        position += 2
        expect("(")
        while words[position] != ")":
            if words[position] != ",":
                module.ports.append(plain(words[position]))
            position += 1
        position += 2
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = range_()
                names = []
                while words[position] != ";":
                    if words[position] != ",":
                        names.append(plain(words[position]))
                    position += 1
                position += 1
                for name in names:
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        module.directions[name] = word
            elif word == "assign":
                position += 1
                left, position = expression(words, position)
                expect("=")
                right, position = expression(words, position)
                expect(";")
                module.cells.append(("=assign", f"assign{len(module.cells)}", {"Y": left, "A": right}))
            else:
                kind = plain(word)
                position += 1
                if words[position] == "#":
                    raise ValueError(f"{path}: parameters on {kind} are not read")
                name = plain(words[position])
                position += 1
                expect("(")
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = plain(words[position])
                    position += 1
                    expect("(")
                    if words[position] == ")":
                        value = []
                    else:
                        value, position = expression(words, position)
                    expect(")")
                    pins[pin] = value
                position += 1
                expect(";")
                module.cells.append((kind, name, pins))
        modules[module.name] = module
        position += 1
    return modules


def expression(words, position):
    """Returns the bits of an expression, most significant first, as names,
    NAME[INDEX] for a bit of a bus, or constants '0' and '1'."""
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while words[position] != "}":
            if words[position] == ",":
                position += 1
                continue
            part, position = expression(words, position)
            bits.extend(part)
        return bits, position + 1
    match = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", word)
    if match:
        width = int(match.group(1))
        value = int(match.group(3).replace("_", "").replace("x", "0").replace("z", "0"),
                    {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
        return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)], position + 1
    name = plain(word)
    position += 1
    if words[position] == "[":
        high = int(words[position + 1])
        if words[position + 2] == ":":
            low = int(words[position + 3])
            position += 5
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        position += 3
        return [f"{name}[{high}]"], position
    return [name], position


# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------
class Flat:
    def __init__(self, modules, top, outputs_of):
        self.parent = {}
        self.names = {}
        self.cells = {}
        self.top_ports = {}
        self.outputs_of = outputs_of
        self.modules = modules
        self.build(top, "", None)
        self.resolve()

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a

    def node(self, key):
        if key not in self.parent:
            self.parent[key] = key
        return key

    def bits(self, module, name):
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def build(self, name, path, bindings):
        module = self.modules[name]
        prefix = path + "/" if path else ""
        local = lambda bit: bit if bit in ("0", "1") else self.node(prefix + bit)
        if bindings is None:
            for port in module.ports:
                for bit in self.bits(module, port):
                    self.top_ports[bit] = (module.directions.get(port), local(bit))
        else:
            for port, outer in bindings.items():
                inner = self.bits(module, port)
                if len(inner) != len(outer):
                    raise ValueError(f"{prefix}{port}: {len(inner)} bits bound to {len(outer)}")
                for bit, other in zip(inner, outer):
                    if other in ("0", "1"):
                        self.union(local(bit), self.node("=" + other))
                    else:
                        self.union(local(bit), other)
        for kind, instance, pins in module.cells:
            if kind == "=assign":
                for left, right in zip(pins["Y"], pins["A"]):
                    if right in ("0", "1"):
                        self.union(local(left), self.node("=" + right))
                    else:
                        self.union(local(left), local(right))
                continue
            if kind in self.modules:
                bound = {pin: [local(bit) if bit not in ("0", "1") else bit for bit in bits]
                         for pin, bits in pins.items()}
                self.build(kind, prefix + instance, bound)
                continue
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = local(bits[0]) if bits[0] not in ("0", "1") else self.node("=" + bits[0])
                elif len(bits) > 1:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = local(bit) if bit not in ("0", "1") else self.node("=" + bit)
            self.cells[prefix + instance] = (kind, connections)

    def resolve(self):
        groups = {}
        for key in self.parent:
            groups.setdefault(self.find(key), []).append(key)
        self.net_of = {key: self.find(key) for key in self.parent}
        self.aliases = groups
        self.driver = {}
        self.loads = {}
        for name, (kind, pins) in self.cells.items():
            outputs = self.outputs_of(kind)
            for pin, key in pins.items():
                net = self.net_of[key]
                if pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for bit, (direction, key) in self.top_ports.items():
            net = self.net_of[key]
            if direction == "input":
                self.driver[net] = ("=port", bit)
            else:
                self.loads.setdefault(net, []).append(("=port", bit))
        for constant in ("0", "1"):
            key = "=" + constant
            if key in self.net_of:
                self.driver[self.net_of[key]] = ("=const", constant)


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
def is_leaf_cell(kind):
    return bool(SEQUENTIAL.match(kind)) or not kind.startswith("sg13g2_")


# ----------------------------------------------------------------------------
# Pin directions from LEF
# ----------------------------------------------------------------------------
def lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(re.sub(r"\[.*", "", pin))
    return outputs


# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------
def escaped(name):
    return "\\" + name + " "


def write_patched(base, modules, top, patch, path):
    module = modules[top]
    net_name = {}

    # A net named after a scalar port is declared under another name: an
    # escaped name that is a plain identifier is that identifier, and a wire
    # of the port's own name is read as a second declaration of the port.
    taken = set(base.net_of.values()) | set(module.ports)

    def wire_name(net):
        if net not in module.ports:
            return net
        name = f"{net}_net"
        while name in taken:
            name += "_"
        taken.add(name)
        return name

    def name_of(key):
        net = base.net_of[key]
        if net.startswith("="):
            return "1'b" + net[1:]
        if net not in net_name:
            net_name[net] = wire_name(net)
        return escaped(net_name[net])

    cells = {name: (kind, dict(pins)) for name, (kind, pins) in base.cells.items()}
    outputs_of = base.outputs_of

    def source(reference):
        if "const" in reference:
            return "1'b" + reference["const"]
        if "port" in reference:
            return name_of(base.top_ports[reference["port"]][1])
        if "base" in reference:
            driver, pin = reference["base"]
            return name_of(base.cells[driver][1][pin])
        return escaped(f"eco_{reference['new']}_{reference['pin']}")

    rewired = {}
    for point, reference in patch["rewire"].items():
        instance, pin = point.split("|")
        rewired[(instance, pin)] = source(reference)
    retied = {}
    for item in patch["retie"]:
        old_kind, old_pins = base.cells[item["from"]]
        new_kind, new_pins = base.cells[item["to"]]
        old_net = base.net_of[next(iter(old_pins.values()))]
        retied[old_net] = name_of(next(iter(new_pins.values())))

    lines = [f"module {top} ("]
    lines.append(",\n".join(f"  {port}" for port in module.ports))
    lines.append(");")
    for port in module.ports:
        width = module.widths.get(port)
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {module.directions[port]}{span} {port};")
    assigns = []
    for bit, (direction, key) in base.top_ports.items():
        net = name_of(key)
        if direction == "input":
            assigns.append(f"  assign {net} = {bit};")
        else:
            assigns.append(f"  assign {bit} = {net};")

    def connection(instance, pin, key):
        if (instance, pin) in rewired:
            return rewired[(instance, pin)]
        net = base.net_of[key]
        if net in retied and pin not in outputs_of(cells[instance][0]):
            return retied[net]
        return name_of(key)

    body = []
    for instance, (kind, pins) in sorted(cells.items()):
        groups = {}
        for pin, key in pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = connection(instance, pin, key)
            else:
                groups[pin] = connection(instance, pin, key)
        parts = []
        for pin, value in groups.items():
            if isinstance(value, dict):
                value = "{" + ", ".join(value[index] for index in sorted(value, reverse=True)) + "}"
            parts.append(f".{pin}({value})")
        body.append(f"  {kind} {escaped(instance)}({', '.join(parts)});")
    for name, cell in sorted(patch["cells"].items()):
        parts = []
        for pin, reference in cell["pins"].items():
            if pin in outputs_of(cell["cell"]):
                parts.append(f".{pin}({escaped(f'eco_{name}_{pin}')})")
            else:
                parts.append(f".{pin}({source(reference)})")
        # A new register keeps its name, by which the proof pairs it
        instance = name if is_leaf_cell(cell["cell"]) else "eco_" + name
        body.append(f"  {cell['cell']} {escaped(instance)}({', '.join(parts)});")
    wires = set(net_name.values())
    lines += [f"  wire {escaped(wire)};" for wire in sorted(wires)]
    for name, cell in patch["cells"].items():
        for pin in cell["pins"]:
            if pin in outputs_of(cell["cell"]):
                lines.append(f"  wire {escaped(f'eco_{name}_{pin}')};")
    lines += assigns
    lines += body
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


