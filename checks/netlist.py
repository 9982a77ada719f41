# ============================================================================
# netlist.py : flat connectivity of both levels' netlists
# ============================================================================

import os
import re

from common import CheckError, need

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;=\[\]:#]")


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------
def lef_pins(paths):
    """{master: {pin: direction}} from LEF files."""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(need(path)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {}
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    masters[macro][pin] = words[1].lower()
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return masters


def liberty_sequential(path):
    """Sequential cells of a Liberty file with their clock pins, and the clock gates."""
    with open(need(path)) as handle:
        text = handle.read()
    cells = {}
    gates = set()
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
    for number, match in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        body = text[match.end():end]
        if re.search(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body, re.M):
            clocks = set(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock\s*:\s*true", body))
            clocks |= set(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gate_clock_pin\s*:\s*true", body))
            cells[match.group(1)] = clocks
            if "clock_gating_integrated_cell" in body:
                gates.add(match.group(1))
    return cells, gates


def kit_views(macros):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    for macro in macros:
        own = os.path.join(platform, "lef", f"{macro}.lef")
        lefs.append(own if os.path.isfile(own) else os.path.join(srams, "lef", f"{macro}.lef"))
    directions = lef_pins(lefs)
    sequential, gates = liberty_sequential(os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    for macro in macros:
        sequential[macro] = {pin for pin in directions[macro] if pin.endswith("CLK")}
    return directions, sequential, gates


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
def bit_name(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a port or wire, most significant first."""
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def parse_expression(tokens, position):
    """Nets of one connection expression, most significant first."""
    nets = []
    token = tokens[position]
    if token == "{":
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = parse_expression(tokens, position)
            nets += more
        return nets, position + 1
    if "'" in token:
        width = int(token.split("'")[0])
        return [None] * width, position + 1
    name = bit_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] == ":":
            high, low = int(index), int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        return [f"{name}[{index}]"], position + 3
    return [("whole", name)], position


def parse_verilog(path):
    with open(need(path)) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(bit_name(tokens[position + 1]))
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
        elif token == "endmodule":
            module = None
        elif token in ("input", "output", "inout", "wire") and module:
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if width:
                        module.widths[bit_name(tokens[position])] = width
                position += 1
        elif token == "assign" and module:
            left, position = parse_expression(tokens, position + 1)
            right, position = parse_expression(tokens, position + 1)
            module.assigns.append((left, right))
        elif module and re.match(r"[A-Za-z_\\]", token) and tokens[position + 1] not in ("=", ";"):
            master = token
            position += 1
            if tokens[position] == "#":
                raise CheckError(f"{path}: parameters on an instance of {master}")
            name = bit_name(tokens[position])
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    nets = []
                    if tokens[position] != ")":
                        nets, position = parse_expression(tokens, position)
                    pins[pin] = nets
                    position += 1
                else:
                    position += 1
            module.instances.append((master, name, pins))
            while tokens[position] != ";":
                position += 1
        position += 1
    return modules


# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
class Flat:
    """Leaf pins of the top with each partition instance expanded."""

    def __init__(self, top_path, partition_path, partition, macros):
        top = parse_verilog(top_path)
        inner = parse_verilog(partition_path)
        if partition not in inner or len(top) != 1:
            raise CheckError(f"{top_path} or {partition_path} do not hold the expected modules")
        self.top = next(iter(top.values()))
        self.partition = inner[partition]
        self.directions, self.sequential, self.gates = kit_views(macros)
        self.parent = {}
        self.cells = {}
        self.partitions = []
        self._expand(self.top, "", partition)
        self.loads = {}
        self.drivers = {}
        for path, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                root = self.find(net)
                kind = self.directions[master].get(pin)
                if kind is None:
                    raise CheckError(f"{path} ({master}) has a pin {pin} that its LEF lacks")
                (self.drivers if kind == "output" else self.loads).setdefault(root, []).append((path, pin))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def _keys(self, module, scope, nets):
        keys = []
        for net in nets:
            if isinstance(net, tuple):
                keys += [scope + bit for bit in module.bits(net[1])]
            else:
                keys.append(None if net is None else scope + net)
        return keys

    def _nets(self, module, scope, nets, width):
        keys = self._keys(module, scope, nets)
        if len(keys) != width:
            raise CheckError(f"{module.name}: a connection of {width} bits has {len(keys)}")
        return keys

    def _pin_bits(self, master, pin):
        bits = sorted((name for name in self.directions.get(master, {}) if name.startswith(pin + "[")),
                      key=lambda name: -int(name[len(pin) + 1:-1]))
        return bits or [pin]

    def _expand(self, module, scope, partition):
        for left, right in module.assigns:
            right_keys = self._keys(module, scope, right)
            for first, second in zip(self._nets(module, scope, left, len(right_keys)), right_keys):
                if first and second:
                    self.join(first, second)
        for master, name, pins in module.instances:
            path = scope + name
            if master == partition:
                self.partitions.append(path)
                for pin, nets in pins.items():
                    bits = self.partition.bits(pin)
                    for bit, key in zip(bits, self._nets(module, scope, nets, len(bits))):
                        if key:
                            self.join(key, f"{path}/{bit}")
                self._expand(self.partition, path + "/", partition)
                continue
            if master not in self.directions:
                raise CheckError(f"{path} is of {master}, which no LEF gives")
            connected = {}
            for pin, nets in pins.items():
                bits = self._pin_bits(master, pin)
                for bit, key in zip(bits, self._nets(module, scope, nets, len(bits))):
                    if key:
                        connected[bit] = key
            self.cells[path] = (master, connected)

    # ------------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------------
    def is_sequential(self, path):
        return self.cells[path][0] in self.sequential

    def is_gate(self, path):
        return self.cells[path][0] in self.gates

    def is_clock_pin(self, path, pin):
        return pin in self.sequential.get(self.cells[path][0], ())

    def pin_net(self, path, pin):
        net = self.cells[path][1].get(pin)
        return self.find(net) if net else None

    def port_net(self, instance, port_bit):
        return self.find(f"{instance}/{port_bit}")

    def outputs(self, path):
        master, pins = self.cells[path]
        return [pin for pin in pins if self.directions[master].get(pin) == "output"]

    def inputs(self, path, skip=()):
        master, pins = self.cells[path]
        return [pin for pin in pins if self.directions[master].get(pin) != "output"
                and not self.is_clock_pin(path, pin) and pin not in skip]

    def fanout_endpoints(self, nets, skip=()):
        """Sequential input pins reached from nets through combinational cells,
        leaving out sequential pins named in skip."""
        seen_nets, seen_cells, endpoints = set(), set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net is None or net in seen_nets:
                continue
            seen_nets.add(net)
            for path, pin in self.loads.get(net, ()):
                if self.is_sequential(path):
                    if not self.is_clock_pin(path, pin) and pin not in skip:
                        endpoints.add((path, pin))
                elif path not in seen_cells:
                    seen_cells.add(path)
                    stack += [self.pin_net(path, out) for out in self.outputs(path)]
        return endpoints

    def fanin_startpoints(self, nets):
        """Sequential cells that drive nets through combinational cells."""
        seen_nets, seen_cells, starts = set(), set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net is None or net in seen_nets:
                continue
            seen_nets.add(net)
            for path, _ in self.drivers.get(net, ()):
                if self.is_sequential(path):
                    starts.add(path)
                elif path not in seen_cells:
                    seen_cells.add(path)
                    stack += [self.pin_net(path, pin) for pin in self.inputs(path)]
        return starts
