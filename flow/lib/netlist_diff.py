#!/usr/bin/env python3
# ============================================================================
# netlist_diff.py : logic that a changed netlist adds to its base
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dl|s?lgcp|sdf|dfr|dll)")
TIES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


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
# Signatures by random simulation
# ----------------------------------------------------------------------------
# Every net gets the values of WIDTH random patterns, drawn for each leaf
# (register output, macro output, port, revision tie) from its name, so that
# the same leaf has the same values in both netlists. Nets of equal
# signature are taken as the same function.
WIDTH = 256
MASK = (1 << WIDTH) - 1


def is_leaf_cell(kind):
    return bool(SEQUENTIAL.match(kind)) or not kind.startswith("sg13g2_")


# Counterexamples of the equivalence checker, as leaf values that the low
# bits of every signature take, one bit a counterexample: a rare condition
# that random values miss then tells two nets apart.
FORCED = {}


def normal(name):
    return re.sub(r"[./]", ".", name).lower()


def leaf_value(name):
    digest = hashlib.sha256(name.encode()).digest()
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(digest).digest()
    value = int.from_bytes(digest, "big") & MASK
    for bit, forced in FORCED.get(normal(name.split(":", 1)[1]) if ":" in name else "", []):
        value = (value & ~(1 << bit)) | (forced << bit)
    return value


def force_counterexamples(report_path):
    """Adds each failing point's leaves to FORCED; returns how many."""
    report = json.load(open(report_path))
    failing = report.get("diagnosis", {}).get("failing", [])
    start = max([bit for values in FORCED.values() for bit, _ in values] + [-1]) + 1
    for offset, point in enumerate(failing):
        for leaf, value in point.get("leaves", {}).items():
            if ":" in leaf:
                cell, _, pin = leaf.rpartition(":")
                key = normal(f"{cell}:{pin}")
            else:
                key = normal(leaf)
            FORCED.setdefault(key, []).append((start + offset, int(value)))
    return len(failing)


def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = expression.replace("v['0']", "0").replace("v['1']", "MASK")
    return eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK})


def signatures(flat, functions, salt="", known=None):
    compiled = {}
    memo = {}

    def visit(net):
        if net in memo:
            return memo[net]
        driver = flat.driver.get(net)
        if driver is None:
            value = leaf_value("undriven:" + net)
        elif driver[0] == "=const":
            value = MASK if driver[1] == "1" else 0
        elif driver[0] == "=port":
            value = leaf_value("port:" + driver[1])
        else:
            name, pin = driver
            kind, pins = flat.cells[name]
            if kind in TIES and "g_revision" not in name:
                value = MASK if TIES[kind] == "1" else 0
            elif kind in TIES:
                value = leaf_value("revision:" + revision_leaf(name))
            elif is_leaf_cell(kind) or pin not in functions.get(kind, {}):
                fresh = known is not None and name not in known
                value = leaf_value(f"leaf:{name}:{pin}" + (salt if fresh else ""))
            else:
                memo[net] = leaf_value("loop:" + net)
                key = (kind, pin)
                if key not in compiled:
                    compiled[key] = python_function(functions[kind][pin])
                inputs = {other: visit(flat.net_of[k]) for other, k in pins.items() if other != pin}
                value = compiled[key](inputs)
        memo[net] = value
        return value

    sys.setrecursionlimit(1000000)
    for net in sorted(set(flat.net_of.values())):
        visit(net)
    return memo


def endpoints(flat):
    """Input pins of sequential cells and macros, and output ports."""
    points = {}
    for name, (kind, pins) in flat.cells.items():
        if not is_leaf_cell(kind):
            continue
        outputs = flat.outputs_of(kind)
        for pin, key in pins.items():
            if pin.split("[")[0] not in outputs:
                points[(name, pin)] = flat.net_of[key]
    for bit, (direction, key) in flat.top_ports.items():
        if direction == "output":
            points[("=port", bit)] = flat.net_of[key]
    return points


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
# Difference
# ----------------------------------------------------------------------------
def supports(flat):
    """Leaves in the fan-in of every net, as a bit mask over leaf names."""
    index = {}
    memo = {}

    def leaf(name):
        if name not in index:
            index[name] = len(index)
        return 1 << index[name]

    def visit(net):
        if net in memo:
            return memo[net]
        driver = flat.driver.get(net)
        if driver is None or driver[0] == "=const":
            value = 0
        elif driver[0] == "=port":
            value = leaf("port:" + driver[1])
        else:
            name, pin = driver
            kind, pins = flat.cells[name]
            if kind in TIES and "g_revision" not in name:
                value = 0
            elif kind in TIES:
                value = leaf(revision_leaf(name))
            elif is_leaf_cell(kind):
                value = leaf(f"{name}:{pin}")
            else:
                memo[net] = 0
                value = 0
                for other, key in pins.items():
                    if other != pin:
                        value |= visit(flat.net_of[key])
        memo[net] = value
        return value

    for net in sorted(set(flat.net_of.values())):
        visit(net)
    return memo, index


def revision_leaf(name):
    return re.sub(r"\.u_(high|low)$", "", name)


def support_names(mask, index):
    names = {position: name for name, position in index.items()}
    return {names[bit] for bit in range(mask.bit_length()) if mask >> bit & 1}


def difference(base, changed, functions, differing, usable):
    """The changed netlist's logic for every endpoint that differs from the
    base, where each net of it is taken from the base when a base net has
    the same signature, and rebuilt from its driver otherwise. Signatures
    of nets that are nearly constant (rare decodes, wide ORs) say too little
    to stand for a proof, so such nets are always rebuilt. Revision bits
    that move to the other tie of their pair are listed apart."""
    base_signature = signatures(base, functions)
    changed_signature = signatures(changed, functions, "", set(base.cells))
    salted = signatures(changed, functions, "salt", set(base.cells))
    floor = WIDTH // 16

    def telling(value):
        return floor <= bin(value).count("1") <= WIDTH - floor

    base_by_signature = {}
    for net, value in base_signature.items():
        driver = base.driver.get(net)
        if not driver or driver[0] == "=const" or not telling(value):
            continue
        if driver[0] != "=port" and not usable(driver[0]):
            continue
        previous = base_by_signature.get(value)
        if previous is None or (driver[0] != "=port" and driver[0] in base.cells and
                                is_leaf_cell(base.cells[driver[0]][0])):
            base_by_signature[value] = net

    # Revision bits that move from one tie of their pair to the other
    retie = []
    for name, (kind, pins) in changed.cells.items():
        if kind in TIES and "g_revision" in name:
            net = changed.net_of[next(iter(pins.values()))]
            base_net = base.net_of[next(iter(base.cells[name][1].values()))]
            if changed.loads.get(net) and not base.loads.get(base_net):
                pair = [other for other in base.cells
                        if revision_leaf(other) == revision_leaf(name) and other != name]
                retie.append({"from": pair[0], "to": name})

    base_points = endpoints(base)
    changed_points = endpoints(changed)
    changed_support, changed_index = supports(changed)
    retied = {revision_leaf(item["to"]) for item in retie}
    cells = {}
    rewire = {}
    memo = {}

    def cone(net, limit=4000):
        """Nets of the changed netlist's fan-in cone, nearest first."""
        order = [net]
        seen = {net}
        for current in order:
            driver = changed.driver.get(current)
            if not driver or driver[0] in ("=port", "=const"):
                continue
            kind, pins = changed.cells[driver[0]]
            if is_leaf_cell(kind) or kind in TIES:
                continue
            for other, key in pins.items():
                upstream = changed.net_of[key]
                if other != driver[1] and upstream not in seen:
                    seen.add(upstream)
                    order.append(upstream)
            if len(order) > limit:
                break
        return order

    def rectified(base_net, net):
        """The endpoint as its base net ORed with a net X of the changed
        cone, where the new function only adds ones to the base's and X
        holds them all and nothing outside it: one gate after the base's
        own logic, in place of a rebuilt cone."""
        if base_net is None:
            return None
        driver = base.driver.get(base_net)
        if not driver or driver[0] in ("=port", "=const") or not usable(driver[0]):
            return None
        new_value = changed_signature[net]
        old_value = base_signature[base_net]
        if old_value & ~new_value:
            return None
        added = new_value & ~old_value
        best = None
        for candidate in cone(net)[1:]:
            value = changed_signature[candidate]
            if value & ~new_value or added & ~value:
                continue
            if not any(leaf.split(":")[0] not in base.cells and not leaf.startswith("port:")
                       for leaf in support_names(changed_support[candidate], changed_index)):
                continue
            size = len(cone(candidate, 400))
            if best is None or size < best[0]:
                best = (size, candidate)
        if best is None:
            return None
        name = f"rectify_{len(cells)}"
        cells[name] = {"cell": "sg13g2_or2_1",
                       "pins": {"A": {"base": list(driver)}, "B": reference(best[1]),
                                "X": {"new": name, "pin": "X"}}}
        return {"new": name, "pin": "X"}

    def only_revision(key):
        """A point that the equivalence check saw differ only through a
        revision bit that the retie already moves."""
        point = tuple(key.split("|"))
        net = changed_points[point]
        return base_signature[base_points[point]] == changed_signature[net] and any(
            leaf.startswith(tuple(retied)) for leaf in support_names(changed_support[net], changed_index))

    def reference(net, top=False):
        if net in memo:
            return memo[net]
        driver = changed.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} of the changed netlist has no driver")
        if driver[0] == "=const":
            memo[net] = {"const": driver[1]}
            return memo[net]
        if driver[0] == "=port":
            memo[net] = {"port": driver[1]}
            return memo[net]
        name, pin = driver
        kind, pins = changed.cells[name]
        if kind in TIES and "g_revision" not in name:
            memo[net] = {"const": TIES[kind]}
            return memo[net]
        if (is_leaf_cell(kind) or kind in TIES) and name in base.cells:
            if not usable(name):
                raise ValueError(f"{name} of the base is not in the layout")
            memo[net] = {"base": [name, pin]}
            return memo[net]
        value = changed_signature[net]
        if not top and value == salted[net] and value in base_by_signature:
            memo[net] = {"base": list(base.driver[base_by_signature[value]])}
            return memo[net]
        memo[net] = {"new": name, "pin": pin}
        if name not in cells:
            cells[name] = {"cell": kind, "pins": {}}
            outputs = changed.outputs_of(kind)
            for other, key in pins.items():
                if other.split("[")[0] in outputs:
                    cells[name]["pins"][other] = {"new": name, "pin": other}
                else:
                    cells[name]["pins"][other] = reference(changed.net_of[key])
        return memo[net]

    for point, net in sorted(changed_points.items()):
        name = point[0]
        if name != "=port" and name not in base.cells:
            kind, pins = changed.cells[name]
            output = next(other for other in pins if other.split("[")[0] in changed.outputs_of(kind))
            reference(changed.net_of[pins[output]], True)
            continue
        base_net = base_points.get(point)
        key = f"{name}|{point[1]}"
        fresh = {leaf for leaf in support_names(changed_support[net], changed_index)
                 if not leaf.startswith(("port:", "u_regfile/g_revision")) and leaf.split(":")[0] not in base.cells}
        same = base_net is not None and base_signature[base_net] == changed_signature[net] \
            and changed_signature[net] == salted[net] and not fresh \
            and (key not in differing or only_revision(key))
        if not same:
            rewire[key] = rectified(base_net, net) or reference(net, True)
    return {"cells": cells, "rewire": rewire, "retie": retie}


# ----------------------------------------------------------------------------
# The base with the patch applied, as a flat netlist
# ----------------------------------------------------------------------------
def escaped(name):
    return "\\" + name + " "


def write_patched(base, modules, top, patch, path):
    module = modules[top]
    net_name = {}

    def name_of(key):
        net = base.net_of[key]
        if net.startswith("="):
            return "1'b" + net[1:]
        return escaped(net_name.setdefault(net, net))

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--layout", help="DEF whose components tell which base cells survive")
    parser.add_argument("--differ", help="equivalence report whose failing points are changed endpoints")
    parser.add_argument("--verify", help="proof command with {golden}, {candidate} and {report}")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    functions = liberty_functions(arguments.liberty)
    survivors = None
    if arguments.layout:
        survivors = {}
        inside = False
        for line in open(arguments.layout):
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                survivors[words[1].replace("\\", "")] = words[2]

    outputs = lef_outputs(arguments.lef)

    def outputs_of(kind):
        if kind not in outputs:
            raise ValueError(f"no LEF gives the pins of {kind}")
        return outputs[kind]

    base = Flat(read_netlist(arguments.base), arguments.top, outputs_of)
    changed = Flat(read_netlist(arguments.changed), arguments.top, outputs_of)
    differing = set()
    if arguments.differ:
        report = json.load(open(arguments.differ))
        for point in report.get("diagnosis", {}).get("failing", []):
            name, _, pin = point["candidate"].rpartition(":")
            cell = name.replace(".", "/")
            for kind_pin, kit_pin in (("data", "D"), ("input", "GATE")):
                if pin == kind_pin:
                    differing.add(f"{cell}|{kit_pin}")
    # A base cell can be read only where the layout still holds it as the
    # same kind of cell: repair may rebuild a cone and keep a name.
    def usable(name):
        if survivors is None:
            return True
        def family(cell):
            return re.sub(r"_\d+$", "", cell.replace("sg13g2_sdf", "sg13g2_df"))

        kind = base.cells.get(name, ("", {}))[0]
        return name in survivors and family(survivors[name]) == family(kind)
    patch = difference(base, changed, functions, differing, usable)

    # Each round proves the patched base against the changed netlist, and a
    # counterexample goes into the signatures of the next round.
    if arguments.verify:
        base_modules = read_netlist(arguments.base)
        for round_index in range(1, arguments.rounds + 1):
            patched = arguments.out + f".round{round_index}.v"
            write_patched(base, base_modules, arguments.top, patch, patched)
            report = arguments.out + f".round{round_index}.json"
            status = subprocess.run(arguments.verify.format(golden=os.path.realpath(arguments.changed),
                                                            candidate=os.path.realpath(patched),
                                                            report=os.path.realpath(report)),
                                    shell=True).returncode
            if status == 0:
                print(f"patch proved equal to the changed netlist in round {round_index}")
                break
            if status > 2 or not os.path.exists(report):
                sys.exit(f"the proof of round {round_index} could not run (exit {status})")
            count = force_counterexamples(report)
            if count == 0:
                sys.exit(f"round {round_index}: not proved, and no counterexample to learn from")
            print(f"round {round_index}: {count} points differ; their counterexamples join the signatures")
            patch = difference(base, changed, functions, differing, usable)
        else:
            sys.exit(f"patch not proved after {arguments.rounds} rounds")
    json.dump(patch, open(arguments.out, "w"), indent=1, sort_keys=True)
    kinds = {}
    for cell in patch["cells"].values():
        kinds[cell["cell"]] = kinds.get(cell["cell"], 0) + 1
    print(f"patch: {len(patch['cells'])} new cells {kinds}, {len(patch['rewire'])} rewired pins, "
          f"{len(patch['retie'])} revision bits retied")
    for point in patch["rewire"]:
        print(f"  rewired {point}")


if __name__ == "__main__":
    main()
