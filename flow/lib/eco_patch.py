#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : metal-only patch, its proof and its spare plan
# ============================================================================

import argparse
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_flat  # noqa: E402

MAX_FANOUT = 8
SPARE = re.compile(r"spare_(\d+)_(\w+?)_(\d+)$")
OUTPUT_PIN = {"inv_1": "Y", "inv_4": "Y", "buf_2": "X", "buf_4": "X", "nand2_1": "Y", "nor2_1": "Y",
              "a21oi_1": "Y", "o21ai_1": "Y", "mux2_1": "X", "xor2_1": "X", "sdfrbpq_1": "Q"}
BUFFERS = ("buf_4", "buf_2")
PORT = "port:"
RESERVED = "reserved:"


# ----------------------------------------------------------------------------
# Patch netlist from synthesis
# ----------------------------------------------------------------------------
def read_mapped(path, module):
    modules = netlist_flat.read_netlist(path)
    if module not in modules:
        sys.exit(f"{path} holds no module {module}")
    top = modules[module]
    ports = {}
    for port in top.ports:
        width = top.widths.get(port)
        bits = [f"{port}[{bit}]" for bit in range(width[1], width[0] + 1)] if width else [port]
        ports[port] = (top.directions[port], bits)
    cells = []
    assigns = []
    for kind, instance, pins in top.cells:
        if kind == "=assign":
            assigns.extend(zip(pins["Y"], pins["A"]))
        else:
            cells.append((kind, instance, {pin: bits[0] for pin, bits in pins.items()}))
    return ports, cells, assigns


def expand(reference, port, bit):
    if "{bit}" in reference:
        index = int(re.search(r"\[(\d+)\]$", bit).group(1))
        return reference.replace("{bit}", str(index))
    return reference


def split_reference(reference):
    instance, _, pin = reference.rpartition("/")
    return instance, pin


def build_patch(eco, mapped, outputs_of):
    """The patch as cells, rewired pins and retied revision bits."""
    ports, cells, assigns = read_mapped(mapped, eco["module"])
    registers = eco["registers"]
    source_of_bit = {}
    for port, (direction, bits) in ports.items():
        if direction != "input":
            continue
        if port not in eco["inputs"]:
            sys.exit(f"patch input {port} has no base reference")
        for bit in bits:
            reference = expand(eco["inputs"][port], port, bit)
            if reference.startswith(PORT):
                source_of_bit[bit] = {"port": reference[len(PORT):]}
                continue
            instance, pin = split_reference(reference)
            if instance in registers:
                source_of_bit[bit] = {"new": instance, "pin": pin}
            else:
                source_of_bit[bit] = {"base": [instance, pin]}

    patch_cells = {}
    driver_of = {}
    for kind, instance, pins in cells:
        name = "p_" + instance.strip("\\").strip("_")
        for pin, bit in pins.items():
            if pin in outputs_of(kind):
                driver_of[bit] = {"new": name, "pin": pin}
        patch_cells[name] = {"cell": kind, "pins": dict(pins)}
    for left, right in assigns:
        driver_of[left] = driver_of.get(right) or source_of_bit.get(right)

    def source(bit):
        if bit in ("0", "1"):
            return {"const": bit}
        if bit in source_of_bit:
            return source_of_bit[bit]
        if bit in driver_of and driver_of[bit] is not None:
            return driver_of[bit]
        sys.exit(f"patch net {bit} has no driver")

    for name, cell in patch_cells.items():
        for pin, bit in list(cell["pins"].items()):
            if pin in outputs_of(cell["cell"]):
                cell["pins"][pin] = {"new": name, "pin": pin}
            else:
                cell["pins"][pin] = source(bit)

    rewire = {}
    reserved = {}
    register_inputs = {}
    for port, (direction, bits) in ports.items():
        if direction != "output":
            continue
        if port not in eco["outputs"]:
            sys.exit(f"patch output {port} has no base target")
        for bit in bits:
            target = expand(eco["outputs"][port], port, bit)
            if target.startswith(RESERVED):
                reserved[target[len(RESERVED):]] = source(bit)
                continue
            instance, pin = split_reference(target)
            if instance in registers:
                register_inputs[instance] = source(bit)
            else:
                rewire[f"{instance}|{pin}"] = source(bit)

    for register, setting in sorted(registers.items()):
        if register not in register_inputs:
            sys.exit(f"new register {register} gets no data input from the patch")
        patch_cells[register] = {"cell": "sg13g2_dfrbpq_1", "pins": {
            "D": register_inputs[register],
            "CLK": {"port": setting["clock"]},
            "RESET_B": {"base": [setting["reset_like"], "RESET_B"]},
            "Q": {"new": register, "pin": "Q"}}}

    retie = []
    old, new = int(eco["revision"]["from"], 16), int(eco["revision"]["to"], 16)
    for bit in range(8):
        if (old >> bit & 1) != (new >> bit & 1):
            cell = {1: "u_high", 0: "u_low"}
            retie.append({"from": f"u_regfile/g_revision[{bit}].{cell[old >> bit & 1]}",
                          "to": f"u_regfile/g_revision[{bit}].{cell[new >> bit & 1]}"})
    return {"cells": patch_cells, "rewire": rewire, "retie": retie, "reserved": reserved}


def differing_points(report_path):
    points = set()
    report = json.load(open(report_path))
    for point in report.get("diagnosis", {}).get("failing", []):
        name, _, pin = point["candidate"].rpartition(":")
        if pin == "data":
            points.add(name.replace(".", "/"))
    return points


def reserved_load(flat, tie):
    """The one pin that a reserved bit's tie cell drives."""
    if tie not in flat.cells:
        sys.exit(f"the base netlist has no reserved tie {tie}")
    kind, pins = flat.cells[tie]
    outputs = [key for pin, key in pins.items() if pin.split("[")[0] in flat.outputs_of(kind)]
    if kind not in ("sg13g2_tielo", "sg13g2_tiehi") or len(outputs) != 1:
        sys.exit(f"{tie} is a {kind}, not a tie cell")
    loads = flat.loads.get(flat.net_of[outputs[0]], [])
    if len(loads) != 1 or loads[0][0].startswith("="):
        sys.exit(f"the reserved tie {tie} drives {len(loads)} pins in the base netlist, and one is needed")
    return loads[0]


def registers_reached(flat, instance):
    """Registers, macros and ports whose input a change at the cell's input
    reaches through logic; the cell itself when it is a register."""
    kind, pins = flat.cells[instance]
    if netlist_flat.is_leaf_cell(kind):
        return {instance}
    stack = [flat.net_of[key] for pin, key in pins.items() if pin.split("[")[0] in flat.outputs_of(kind)]
    seen = set()
    found = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in flat.loads.get(net, []):
            if load.startswith("="):
                found.add(pin)
                continue
            load_kind, load_pins = flat.cells[load]
            if netlist_flat.is_leaf_cell(load_kind):
                found.add(load)
                continue
            stack += [flat.net_of[key] for other, key in load_pins.items()
                      if other.split("[")[0] in flat.outputs_of(load_kind)]
    return found


def reads_register(flat, instance, pin, registers):
    seen = set()
    stack = [flat.net_of[flat.cells[instance][1][pin]]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = flat.driver.get(net)
        if driver is None or driver[0].startswith("="):
            continue
        if driver[0] in registers:
            return True
        kind, pins = flat.cells[driver[0]]
        if netlist_flat.is_leaf_cell(kind):
            continue
        for other, key in pins.items():
            if other.split("[")[0] not in flat.outputs_of(kind):
                stack.append(flat.net_of[key])
    return False


def prove(arguments):
    eco = json.load(open(arguments.eco))
    outputs = netlist_flat.lef_outputs(arguments.lef)

    def outputs_of(kind):
        if kind not in outputs:
            raise ValueError(f"no LEF gives the pins of {kind}")
        return outputs[kind]

    patch = build_patch(eco, arguments.mapped, outputs_of)
    base_modules = netlist_flat.read_netlist(arguments.base)
    base = netlist_flat.Flat(base_modules, arguments.top, outputs_of)

    # Reserved read bits: the one input pin of the read decode on each tie
    reserved = {}
    for tie, reference in patch["reserved"].items():
        instance, pin = reserved_load(base, tie)
        patch["rewire"][f"{instance}|{pin}"] = reference
        reserved[f"{instance}|{pin}"] = tie
    patch["reserved"] = reserved
    for name, cell in patch["cells"].items():
        for reference in cell["pins"].values():
            if "port" in reference and reference["port"] not in base.top_ports:
                sys.exit(f"{name}: the base netlist has no port {reference['port']}")
    for name, cell in patch["cells"].items():
        for reference in cell["pins"].values():
            if "base" in reference and reference["base"][0] not in base.cells:
                sys.exit(f"{name}: the base netlist has no cell {reference['base'][0]}")
    for point in patch["rewire"]:
        if point.split("|")[0] not in base.cells:
            sys.exit(f"the base netlist has no cell {point}")

    # The patch must act only where the function differs: at a point that the
    # comparison finds different, or one whose cone in the changed netlist
    # reads a new register, which the comparison leaves without a partner. A
    # pin inside the logic acts at the registers that it reaches.
    differing = differing_points(arguments.differ)
    changed = netlist_flat.Flat(netlist_flat.read_netlist(arguments.changed), arguments.top, outputs_of)
    new_registers = set(eco["registers"])
    acting = {point: registers_reached(base, point.split("|")[0]) for point in patch["rewire"]}
    for point, reached in acting.items():
        instance, pin = point.split("|")
        for register in reached:
            read_pin = pin if register == instance else "D"
            if register in changed.cells and read_pin in changed.cells[register][1] \
                    and reads_register(changed, register, read_pin, new_registers):
                differing.add(register)
    rewired = {point.split("|")[0] for point in patch["rewire"]}
    needless = sorted(point.replace("|", "/") for point, reached in acting.items() if not reached & differing)
    if needless:
        sys.exit(f"the patch rewires points that do not differ: {needless}")
    covered = set().union(*acting.values()) if acting else set()
    left = sorted(differing - covered - new_registers)
    retied = {int(re.search(r"\[(\d+)\]", item["from"]).group(1)) for item in patch["retie"]}
    revision = [point for point in left if (match := re.fullmatch(r"u_regfile/access_rdata\[(\d)\]\$\w+", point))
                and int(match.group(1)) in retied]
    others = sorted(set(left) - set(revision))
    if others:
        sys.exit(f"differing points that the patch leaves alone: {others}")

    patched = os.path.join(arguments.work, "patched.v")
    report = os.path.join(arguments.work, "proof.json")
    netlist_flat.write_patched(base, base_modules, arguments.top, patch, patched)
    status = subprocess.run(arguments.verify.format(golden=os.path.realpath(arguments.changed),
                                                    candidate=os.path.realpath(patched),
                                                    report=os.path.realpath(report)),
                            shell=True).returncode
    if status != 0:
        sys.exit(f"the patched base is not proved equal to the changed netlist (exit {status}, {report})")
    kinds = {}
    for cell in patch["cells"].values():
        kinds[cell["cell"]] = kinds.get(cell["cell"], 0) + 1

    # Logic levels from the base's registers and pins to each patch output
    depth = {}

    def level(name):
        if name in eco["registers"]:
            return 0
        if name not in depth:
            depth[name] = 0
            depth[name] = 1 + max([level(reference["new"]) for pin, reference in patch["cells"][name]["pins"].items()
                                   if "new" in reference and reference["new"] != name] or [0])
        return depth[name]

    ends = {register: patch["cells"][register]["pins"]["D"] for register in eco["registers"]} | patch["rewire"]
    outputs = {point: level(reference["new"]) if "new" in reference else 0 for point, reference in ends.items()}
    print("patch levels: " + ", ".join(f"{point.split('|')[0]} {count}" for point, count in sorted(outputs.items())))
    patch["points"] = {"differing": sorted(differing), "rewired": sorted(rewired),
                       "registers": sorted(eco["registers"]), "revision": revision,
                       "reserved": sorted(reserved.values())}
    json.dump(patch, open(arguments.out, "w"), indent=1, sort_keys=True)
    print(f"patch proved equal to the changed netlist: {len(patch['cells'])} cells {kinds}, "
          f"points {sorted(rewired)} and registers {sorted(eco['registers'])}, "
          f"revision bits {len(patch['retie'])} retied ({', '.join(revision)}), "
          f"reserved bits {len(reserved)} "
          f"({', '.join(f'{tie} at {point}' for point, tie in sorted(reserved.items()))})")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path, lefs):
        self.units = 1000.0
        self.places = {}
        self.nets = {}
        self.net_of = {}
        self.sizes = {}
        self.port_net = {}
        self.port_places = {}
        self.outputs = netlist_flat.lef_outputs(lefs)
        for lef in lefs:
            macro = None
            for line in open(lef):
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    self.sizes[macro] = (float(words[1]), float(words[3]))
        section = None
        entry = []
        for line in open(path):
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    master = match.group(2)
                    width, height = self.sizes.get(master, (0.0, 0.0))
                    self.places[match.group(1).replace("\\", "")] = (
                        master, int(match.group(3)) / self.units + width / 2,
                        int(match.group(4)) / self.units + height / 2)
            elif section == "nets":
                entry.append(line)
                if line.rstrip().endswith(";"):
                    self.add_net(" ".join(entry))
                    entry = []
            elif section == "pins":
                entry.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    name = re.match(r"\s*-\s+(\S+)", text)
                    place = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if name and place:
                        self.port_places[name.group(1).replace("\\", "")] = (
                            int(place.group(1)) / self.units, int(place.group(2)) / self.units)
                    entry = []

    def add_net(self, text):
        match = re.match(r"\s*-\s+(\S+)", text)
        if not match:
            return
        name = match.group(1).replace("\\", "")
        pins = []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
            if instance == "PIN":
                self.port_net[pin.replace("\\", "")] = name
                continue
            instance = instance.replace("\\", "")
            pins.append((instance, pin))
            self.net_of[(instance, pin)] = name
        self.nets[name] = pins

    def is_output(self, instance, pin):
        master = self.places[instance][0]
        return pin in self.outputs.get(master, set())

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if self.is_output(instance, pin):
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, []) if not self.is_output(instance, pin)]

    def place(self, instance):
        return self.places[instance][1:]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def spares_of(layout, excluded):
    free = {}
    for name, (master, x, y) in layout.places.items():
        match = SPARE.match(name)
        if not match or name in excluded:
            continue
        kind = match.group(2)
        if kind not in OUTPUT_PIN:
            continue
        if (name, OUTPUT_PIN[kind]) in layout.net_of:
            continue
        free.setdefault(kind, []).append(name)
    return free


def is_buffer(layout, instance):
    return bool(re.match(r"sg13g2_buf_", layout.places[instance][0]))


def tree_leaf(layout, root, sink_pin, near, taken, what):
    """The net below root, through buffers alone, that drives sink_pin of a
    register and has room for one more load (counting those taken already),
    whose sinks' centre is nearest to the point."""
    best = None
    queue = [root]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        loads = layout.loads(current)
        sinks = [layout.place(instance) for instance, pin in loads
                 if pin == sink_pin and "lgcp" not in layout.places[instance][0]]
        if sinks and len(loads) + taken.get(current, 0) < MAX_FANOUT:
            score = distance(centroid(sinks), near)
            if best is None or (score, current) < best:
                best = (score, current)
        for instance, pin in loads:
            if is_buffer(layout, instance):
                output = layout.net_of.get((instance, "X"))
                if output:
                    queue.append(output)
    if best is None:
        sys.exit(f"no leaf of the {what} has room for another load (at most {MAX_FANOUT})")
    taken[best[1]] = taken.get(best[1], 0) + 1
    return best[1]


def reset_net(layout, register, near, taken):
    """The leaf of the reference register's reset tree nearest to a point."""
    if (register, "RESET_B") not in layout.net_of:
        sys.exit(f"the routed top has no reset pin {register}/RESET_B")
    net = layout.net_of[(register, "RESET_B")]
    while True:
        driver = layout.driver(net)
        if driver is None or not is_buffer(layout, driver[0]):
            break
        net = layout.net_of[(driver[0], "A")]
    return tree_leaf(layout, net, "RESET_B", near, taken, f"reset tree of {register}")


def clock_net(layout, port, near, taken):
    """The leaf of the port's clock tree nearest to a point. Clock gates end
    the search, since a gated branch stops in idle cycles."""
    if port not in layout.port_net:
        sys.exit(f"the routed top has no clock port {port}")
    return tree_leaf(layout, layout.port_net[port], "CLK", near, taken, f"{port} tree")


def port_net(layout, port):
    """An input port's net, or the net that its own input buffer drives,
    so that the patch does not load the port."""
    if port not in layout.port_net:
        sys.exit(f"the routed top has no port {port}")
    net = layout.port_net[port]
    loads = layout.loads(net)
    if len(loads) == 1 and is_buffer(layout, loads[0][0]) and (loads[0][0], "X") in layout.net_of:
        return layout.net_of[(loads[0][0], "X")]
    return net


def reserved_pin(layout, point, tie):
    """A reserved read bit in the routed top: its tie drives exactly the pin
    that the proof rewired."""
    instance, pin = point.split("|")
    if tie not in layout.places:
        where = layout.net_of.get((instance, pin))
        driver = layout.driver(where) if where else None
        found = f"{instance}/{pin} is on {where}" if where else f"{instance}/{pin} is not there either"
        if driver:
            found += f", driven by {driver[0]} with {len(layout.loads(where))} loads"
        sys.exit(f"the routed top has no reserved tie {tie}: {found}")
    outputs = [other for other in layout.outputs.get(layout.places[tie][0], set()) if (tie, other) in layout.net_of]
    loads = layout.loads(layout.net_of[(tie, outputs[0])]) if outputs else []
    if loads != [(instance, pin)]:
        shown = " ".join(f"{name}/{other}" for name, other in loads[:8]) or "nothing"
        sys.exit(f"the reserved tie {tie} drives {shown} in the routed top, "
                 f"where the proof rewired {instance}/{pin} alone")


def plan(arguments):
    patch = json.load(open(arguments.patch))
    layout = Layout(arguments.layout, arguments.lef)
    excluded = set()
    if arguments.exclude and os.path.exists(arguments.exclude):
        excluded = set(open(arguments.exclude).read().split())
    free = spares_of(layout, excluded)
    cells = patch["cells"]
    registers = [name for name, cell in cells.items() if cell["cell"] == "sg13g2_dfrbpq_1"]

    # Base nets as the layout holds them, with the pins of the patch added
    base_net = {}
    for name, cell in cells.items():
        for pin, reference in cell["pins"].items():
            if name in registers and pin in ("CLK", "RESET_B"):
                continue
            if "base" in reference:
                instance, base_pin = reference["base"]
                if (instance, base_pin) not in layout.net_of:
                    sys.exit(f"the routed top has no pin {instance}/{base_pin}")
                base_net[(name, pin)] = layout.net_of[(instance, base_pin)]
            elif "port" in reference:
                base_net[(name, pin)] = port_net(layout, reference["port"])
    for point, tie in patch.get("reserved", {}).items():
        reserved_pin(layout, point, tie)
    targets = {}
    for point in patch["rewire"]:
        instance, pin = point.split("|")
        if instance not in layout.places:
            sys.exit(f"the routed top has no cell {instance}")
        targets[point] = layout.place(instance)

    def source_place(net):
        driver = layout.driver(net)
        if driver:
            return layout.place(driver[0])
        ports = [port for port, other in layout.port_net.items() if other == net]
        return layout.port_places.get(ports[0]) if ports else None

    # Fixed points of each patch cell's nets
    fixed = {name: [] for name in cells}
    neighbours = {name: [] for name in cells}
    for name, cell in cells.items():
        for pin, reference in cell["pins"].items():
            if (name, pin) in base_net:
                fixed[name].append(source_place(base_net[(name, pin)]))
            elif "new" in reference and reference["new"] != name:
                neighbours[name].append(reference["new"])
                neighbours[reference["new"]].append(name)
    for point, reference in patch["rewire"].items():
        if "new" in reference:
            fixed[reference["new"]].append(targets[point])
    for name in fixed:
        fixed[name] = [point for point in fixed[name] if point]

    # Force-directed start, then each cell onto the nearest free spare of
    # its kind, those with fixed points first
    everything = [point for points in fixed.values() for point in points]
    position = {name: centroid(fixed[name]) if fixed[name] else centroid(everything) for name in cells}
    for _ in range(60):
        for name in sorted(cells):
            points = fixed[name] + [position[other] for other in neighbours[name]]
            if points:
                position[name] = centroid(points)
    # Clusters outside the preferred box (the dense grid over the register
    # file and its neighbours) count as that much farther away.
    def cost(spare, ideal):
        x, y = layout.place(spare)
        inside = arguments.prefer[0] <= x <= arguments.prefer[2] and arguments.prefer[1] <= y <= arguments.prefer[3]
        return distance((x, y), ideal) + (0.0 if inside else arguments.outside_cost)

    assigned = {}
    order = sorted(cells, key=lambda name: (-len(fixed[name]), name))
    for name in order:
        points = fixed[name] + [position[other] if other not in assigned else layout.place(assigned[other])
                                for other in neighbours[name]]
        ideal = centroid(points) if points else position[name]
        kind = "sdfrbpq_1" if name in registers else cells[name]["cell"].replace("sg13g2_", "")
        pool = free.get(kind, [])
        if not pool:
            sys.exit(f"no free spare {kind} left for {name}")
        spare = min(pool, key=lambda spare: (cost(spare, ideal), spare))
        pool.remove(spare)
        assigned[name] = spare
        position[name] = layout.place(spare)

    # A patch net longer than long_net is driven through a free spare buffer
    # by its driver, the strongest kind within that reach first, since the
    # other spares are the kit's smallest cells.
    def take_buffer(start, span, what):
        near = [(distance(layout.place(spare), start), spare, kind) for kind in BUFFERS for spare in free.get(kind, [])]
        if not near:
            sys.exit(f"no free spare buffer for the {span:.0f} um net of {what}")
        strong = [choice for choice in near if choice[2] == BUFFERS[0] and choice[0] <= arguments.long_net]
        _, spare, kind = min(strong or near)
        free[kind].remove(spare)
        return spare, kind

    buffers = 0
    for driver in sorted(cells):
        loads = [(name, pin) for name, cell in cells.items() for pin, reference in cell["pins"].items()
                 if reference.get("new") == driver and name != driver]
        points = [layout.place(assigned[name]) for name, _ in loads]
        points += [targets[point] for point, reference in patch["rewire"].items() if reference.get("new") == driver]
        if not points:
            continue
        start = layout.place(assigned[driver])
        span = max(point[0] for point in points + [start]) - min(point[0] for point in points + [start]) \
            + max(point[1] for point in points + [start]) - min(point[1] for point in points + [start])
        if span <= arguments.long_net or cells[driver]["cell"].replace("sg13g2_", "") in BUFFERS:
            continue
        spare, kind = take_buffer(start, span, driver)
        buffer = f"buffer_{driver}"
        cells[buffer] = {"cell": f"sg13g2_{kind}", "pins": {"A": {"new": driver, "pin": "Y"},
                                                           "X": {"new": buffer, "pin": "X"}}}
        assigned[buffer] = spare
        fixed[buffer] = []
        for name, pin in loads:
            cells[name]["pins"][pin] = {"new": buffer, "pin": "X"}
        for point, reference in patch["rewire"].items():
            if reference.get("new") == driver:
                patch["rewire"][point] = {"new": buffer, "pin": "X"}
        buffers += 1

    # A base net that the patch reads farther than long_net from its driver
    # gets a spare buffer by that driver too, because the wire to a far
    # spare also slows the base's own paths through the net, which the
    # estimate does not time.
    far = {}
    for (name, pin), net in sorted(base_net.items()):
        start = source_place(net)
        if start and distance(layout.place(assigned[name]), start) > arguments.long_net:
            far.setdefault(net, []).append((name, pin))
    for net, taps in sorted(far.items()):
        start = source_place(net)
        spare, kind = take_buffer(start, max(distance(layout.place(assigned[name]), start) for name, _ in taps), net)
        buffer = f"buffer_{net}"
        cells[buffer] = {"cell": f"sg13g2_{kind}", "pins": {"A": cells[taps[0][0]]["pins"][taps[0][1]],
                                                           "X": {"new": buffer, "pin": "X"}}}
        assigned[buffer] = spare
        fixed[buffer] = [start]
        base_net[(buffer, "A")] = net
        for name, pin in taps:
            cells[name]["pins"][pin] = {"new": buffer, "pin": "X"}
            del base_net[(name, pin)]
        buffers += 1

    # A new register's clock and reset come from the nearest leaf of their
    # trees with room for another load.
    taken = {}
    leaves = {}
    for name in sorted(registers):
        near = layout.place(assigned[name])
        leaves[(name, "CLK")] = clock_net(layout, cells[name]["pins"]["CLK"]["port"], near, taken)
        leaves[(name, "RESET_B")] = reset_net(layout, cells[name]["pins"]["RESET_B"]["base"][0], near, taken)

    # Loads of each net after the patch, for the fanout limit
    problems = []
    new_loads = {}
    for (name, pin), net in list(base_net.items()) + list(leaves.items()):
        new_loads.setdefault(net, []).append((name, pin))
    for point in patch["rewire"]:
        instance, pin = point.split("|")
        net = layout.net_of.get((instance, pin))
        if net:
            new_loads.setdefault(net, []).append(("-", point))
    for net, added in sorted(new_loads.items()):
        gained = sum(1 for name, _ in added if name != "-")
        lost = sum(1 for name, _ in added if name == "-")
        count = len(layout.loads(net)) + gained - lost
        if count > MAX_FANOUT:
            problems.append(f"base net {net} would drive {count} loads")
    patch_loads = {}
    for name, cell in cells.items():
        for pin, reference in cell["pins"].items():
            if "new" in reference and reference["new"] != name:
                patch_loads.setdefault(reference["new"], []).append(layout.place(assigned[name]))
    for point, reference in patch["rewire"].items():
        if "new" in reference:
            patch_loads.setdefault(reference["new"], []).append(targets[point])
    for name, loads in patch_loads.items():
        if len(loads) > MAX_FANOUT:
            problems.append(f"patch cell {name} would drive {len(loads)} loads")
    if problems:
        sys.exit("plan: " + "; ".join(problems))

    # Commands for the layout stage
    lines = ["# generated by flow/lib/eco_patch.py from the proved patch and the routed top"]
    output_pin = {name: OUTPUT_PIN["sdfrbpq_1" if name in registers else cells[name]["cell"].replace("sg13g2_", "")]
                  for name in cells}
    for name in sorted(cells):
        lines.append(f"eco_use {{{assigned[name]}}} {output_pin[name]}")

    def tcl_source(name, pin, reference):
        net = leaves.get((name, pin)) or base_net.get((name, pin))
        if net:
            driver = layout.driver(net)
            if driver:
                return f"driven {{{driver[0]}}} {driver[1]}"
            ports = [port for port, other in layout.port_net.items() if other == net]
            if ports:
                return f"port {{{ports[0]}}}"
            sys.exit(f"{name}/{pin}: {net} has no driver in the routed top")
        if "new" in reference:
            return f"new {{{assigned[reference['new']]}}}"
        if "const" in reference:
            sys.exit(f"{name}/{pin}: a constant input is not planned for")
        sys.exit(f"{name}/{pin}: unknown source {reference}")

    for name in sorted(cells):
        spare = assigned[name]
        for pin, reference in sorted(cells[name]["pins"].items()):
            if pin != output_pin[name]:
                lines.append(f"eco_connect {{{spare}}} {pin} {tcl_source(name, pin, reference)}")
    for point, reference in sorted(patch["rewire"].items()):
        instance, pin = point.split("|")
        lines.append(f"eco_connect {{{instance}}} {pin} new {{{assigned[reference['new']]}}}")
    for item in patch["retie"]:
        lines.append(f"eco_retie {{{item['from']}}} {{{item['to']}}}")
    for name in registers:
        lines.append(f"eco_rename {{{assigned[name]}}} {{{name}}}")
    open(arguments.tcl, "w").write("\n".join(lines) + "\n")

    with open(arguments.table, "w") as handle:
        handle.write("patch_cell,spare,kind,cluster,x_um,y_um,distance_to_ideal_um\n")
        for name in sorted(cells):
            spare = assigned[name]
            x, y = layout.place(spare)
            handle.write(f"{name},{spare},{SPARE.match(spare).group(2)},{SPARE.match(spare).group(1)},"
                         f"{x:.1f},{y:.1f},{distance((x, y), centroid(fixed[name] or [(x, y)])):.1f}\n")
    clusters = sorted({int(SPARE.match(spare).group(1)) for spare in assigned.values()})
    kinds = {}
    for spare in assigned.values():
        kind = SPARE.match(spare).group(2)
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"plan: {len(assigned)} spares {kinds} from clusters {clusters}, "
          f"{len(patch['rewire'])} base pins rewired ({len(patch.get('reserved', {}))} reserved), "
          f"{len(patch['retie'])} revision bits retied, {buffers} buffers on long nets, {len(excluded)} spares skipped")
    for (name, pin), net in sorted(leaves.items()):
        driver = layout.driver(net)
        print(f"plan: {assigned[name]}/{pin} ({name}) on {net} from {driver[0] if driver else 'a port'}, "
              f"{len(layout.loads(net))} loads before")


def frozen(arguments):
    # Every other spare keeps its name and place, so only the spare
    # flip-flops renamed after their registers show as changes.
    taken = [row.split(",")[1] for row in open(arguments.table).read().splitlines()[1:] if row]
    renamed = [line.split() for line in open(arguments.renamed).read().splitlines() if line.strip()]
    names = sorted(spare for spare, _ in renamed)
    lines = [f"# generated by flow/lib/eco_patch.py frozen from the plan of {arguments.change} (make metal)",
             f'include = "{arguments.include}"',
             "",
             "[frozen]",
             f'start = "{arguments.start}"',
             'keep = ["base_layers", "placement", "pins", "outline", "ports"]',
             "except = ["]
    lines += [f'    "{name}",' for name in names]
    each = "; ".join(f"{spare} becomes {register}" for spare, register in sorted(renamed))
    lines += ["]",
              f'reason = "a metal-only change on the release\'s routed top takes {len(taken)} spares in their '
              'own places and changes only wires and vias; the spare flip-flops listed become new registers and '
              'take their names, which equivalence pairs registers by, in the same cell and place: '
              f'{each}"']
    open(arguments.out, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    proof = commands.add_parser("prove")
    proof.add_argument("--eco", required=True)
    proof.add_argument("--mapped", required=True)
    proof.add_argument("--base", required=True)
    proof.add_argument("--changed", required=True)
    proof.add_argument("--differ", required=True)
    proof.add_argument("--top", required=True)
    proof.add_argument("--lef", action="append", required=True)
    proof.add_argument("--verify", required=True)
    proof.add_argument("--work", required=True)
    proof.add_argument("--out", required=True)
    planning = commands.add_parser("plan")
    planning.add_argument("--patch", required=True)
    planning.add_argument("--layout", required=True)
    planning.add_argument("--lef", action="append", required=True)
    planning.add_argument("--exclude")
    planning.add_argument("--tcl", required=True)
    planning.add_argument("--table", required=True)
    planning.add_argument("--prefer", type=lambda text: [float(word) for word in text.split()], default=[0, 0, 1e9, 1e9],
                          help="box x0 y0 x1 y1 in um whose spares come first")
    planning.add_argument("--outside-cost", type=float, default=150.0)
    planning.add_argument("--long-net", type=float, default=150.0)
    listing = commands.add_parser("frozen")
    listing.add_argument("--table", required=True)
    listing.add_argument("--renamed", required=True)
    listing.add_argument("--change", required=True)
    listing.add_argument("--include", required=True)
    listing.add_argument("--start", required=True)
    listing.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prove":
        prove(arguments)
    elif arguments.command == "plan":
        plan(arguments)
    else:
        frozen(arguments)


if __name__ == "__main__":
    main()
