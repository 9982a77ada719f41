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
OUTPUT_PIN = {"inv_1": "Y", "buf_2": "X", "nand2_1": "Y", "nor2_1": "Y", "a21oi_1": "Y",
              "o21ai_1": "Y", "mux2_1": "X", "xor2_1": "X", "sdfrbpq_1": "Q"}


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
            instance, pin = split_reference(expand(eco["inputs"][port], port, bit))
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
    register_inputs = {}
    for port, (direction, bits) in ports.items():
        if direction != "output":
            continue
        if port not in eco["outputs"]:
            sys.exit(f"patch output {port} has no base target")
        for bit in bits:
            instance, pin = split_reference(expand(eco["outputs"][port], port, bit))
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
    return {"cells": patch_cells, "rewire": rewire, "retie": retie}


def differing_points(report_path):
    points = set()
    report = json.load(open(report_path))
    for point in report.get("diagnosis", {}).get("failing", []):
        name, _, pin = point["candidate"].rpartition(":")
        if pin == "data":
            points.add(name.replace(".", "/"))
    return points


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
    for name, cell in patch["cells"].items():
        for reference in cell["pins"].values():
            if "base" in reference and reference["base"][0] not in base.cells:
                sys.exit(f"{name}: the base netlist has no cell {reference['base'][0]}")
    for point in patch["rewire"]:
        if point.split("|")[0] not in base.cells:
            sys.exit(f"the base netlist has no cell {point}")

    # The patch must act only where the function differs: at a point that the
    # comparison finds different, or one whose cone in the changed netlist
    # reads a new register, which the comparison leaves without a partner.
    differing = differing_points(arguments.differ)
    changed = netlist_flat.Flat(netlist_flat.read_netlist(arguments.changed), arguments.top, outputs_of)
    for point in patch["rewire"]:
        instance, pin = point.split("|")
        if instance in changed.cells and reads_register(changed, instance, pin, set(eco["registers"])):
            differing.add(instance)
    rewired = {point.split("|")[0] for point in patch["rewire"]}
    needless = sorted(rewired - differing)
    if needless:
        sys.exit(f"the patch rewires points that do not differ: {needless}")
    left = sorted(differing - rewired - set(eco["registers"]))
    revision = [point for point in left if re.fullmatch(r"u_regfile/access_rdata\[\d\]\$\w+", point)]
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

    outputs = {register: level(patch["cells"][register]["pins"]["D"]["new"]) for register in eco["registers"]}
    outputs.update({point: level(reference["new"]) for point, reference in patch["rewire"].items()})
    print("patch levels: " + ", ".join(f"{point.split('|')[0]} {count}" for point, count in sorted(outputs.items())))
    patch["points"] = {"differing": sorted(differing), "rewired": sorted(rewired),
                       "registers": sorted(eco["registers"]), "revision": revision}
    json.dump(patch, open(arguments.out, "w"), indent=1, sort_keys=True)
    print(f"patch proved equal to the changed netlist: {len(patch['cells'])} cells {kinds}, "
          f"points {sorted(rewired)} and registers {sorted(eco['registers'])}, "
          f"revision bits {len(patch['retie'])} retied ({', '.join(revision)})")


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

    def add_net(self, text):
        match = re.match(r"\s*-\s+(\S+)", text)
        if not match:
            return
        name = match.group(1).replace("\\", "")
        pins = []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
            if instance == "PIN":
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
    gates = {}
    ties = {}
    holders = set()
    for name, (master, x, y) in layout.places.items():
        match = SPARE.match(name)
        if not match:
            continue
        cluster, kind = int(match.group(1)), match.group(2)
        if kind == "slgcp_1":
            gates[cluster] = name
        elif kind == "tieoff_high":
            ties[cluster] = name
        if kind == "sdfrbpq_1" and layout.net_of.get((name, "Q"), "").endswith("_enable"):
            holders.add(name)
    for name, (master, x, y) in layout.places.items():
        match = SPARE.match(name)
        if not match or name in holders or name in excluded:
            continue
        kind = match.group(2)
        if kind not in OUTPUT_PIN:
            continue
        if (name, OUTPUT_PIN[kind]) in layout.net_of:
            continue
        free.setdefault(kind, []).append(name)
    return free, gates, ties


def reset_net(layout, register, near):
    """The leaf of the reference register's reset tree nearest to a point
    that still has room for one more load."""
    net = layout.net_of[(register, "RESET_B")]
    while True:
        driver = layout.driver(net)
        if driver is None or not re.match(r"sg13g2_buf_", layout.places[driver[0]][0]):
            break
        net = layout.net_of[(driver[0], "A")]
    best = None
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        loads = layout.loads(current)
        resets = [layout.place(instance) for instance, pin in loads if pin == "RESET_B"]
        if resets and len(loads) < MAX_FANOUT:
            score = distance(centroid(resets), near)
            if best is None or score < best[0]:
                best = (score, current)
        for instance, pin in loads:
            if re.match(r"sg13g2_buf_", layout.places[instance][0]):
                output = layout.net_of.get((instance, "X"))
                if output:
                    queue.append(output)
    if best is None:
        sys.exit(f"no leaf of the reset tree of {register} has room for another load")
    return best[1]


def plan(arguments):
    patch = json.load(open(arguments.patch))
    layout = Layout(arguments.layout, arguments.lef)
    excluded = set()
    if arguments.exclude and os.path.exists(arguments.exclude):
        excluded = set(open(arguments.exclude).read().split())
    free, gates, ties = spares_of(layout, excluded)
    cells = patch["cells"]
    registers = [name for name, cell in cells.items() if cell["cell"] == "sg13g2_dfrbpq_1"]

    # Base nets as the layout holds them, with the pins of the patch added
    base_net = {}
    for name, cell in cells.items():
        for pin, reference in cell["pins"].items():
            if "base" in reference and pin != "RESET_B":
                instance, base_pin = reference["base"]
                if (instance, base_pin) not in layout.net_of:
                    sys.exit(f"the routed top has no pin {instance}/{base_pin}")
                base_net[(name, pin)] = layout.net_of[(instance, base_pin)]
    targets = {}
    for point in patch["rewire"]:
        instance, pin = point.split("|")
        if instance not in layout.places:
            sys.exit(f"the routed top has no cell {instance}")
        targets[point] = layout.place(instance)

    # Fixed points of each patch cell's nets
    fixed = {name: [] for name in cells}
    neighbours = {name: [] for name in cells}
    for name, cell in cells.items():
        for pin, reference in cell["pins"].items():
            if (name, pin) in base_net:
                driver = layout.driver(base_net[(name, pin)])
                fixed[name].append(layout.place(driver[0]) if driver else None)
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

    # A patch net longer than long_net is driven through the nearest free
    # spare buffer to its driver, since the spares are the kit's smallest
    # cells.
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
        if span <= arguments.long_net or cells[driver]["cell"] == "sg13g2_buf_2":
            continue
        pool = free.get("buf_2", [])
        if not pool:
            sys.exit(f"no free spare buffer for the {span:.0f} um net of {driver}")
        spare = min(pool, key=lambda spare: (distance(layout.place(spare), start), spare))
        pool.remove(spare)
        buffer = f"buffer_{driver}"
        cells[buffer] = {"cell": "sg13g2_buf_2", "pins": {"A": {"new": driver, "pin": "Y"},
                                                         "X": {"new": buffer, "pin": "X"}}}
        assigned[buffer] = spare
        fixed[buffer] = []
        for name, pin in loads:
            cells[name]["pins"][pin] = {"new": buffer, "pin": "X"}
        for point, reference in patch["rewire"].items():
            if reference.get("new") == driver:
                patch["rewire"][point] = {"new": buffer, "pin": "X"}
        buffers += 1

    # Loads of each net after the patch, for the fanout limit
    problems = []
    new_loads = {}
    for (name, pin), net in base_net.items():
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
        if (name, pin) in base_net:
            driver = layout.driver(base_net[(name, pin)])
            return f"driven {{{driver[0]}}} {driver[1]}"
        if "new" in reference:
            return f"new {{{assigned[reference['new']]}}}"
        if "const" in reference:
            sys.exit(f"{name}/{pin}: a constant input is not planned for")
        sys.exit(f"{name}/{pin}: unknown source {reference}")

    used_clusters = set()
    for name in sorted(cells):
        spare = assigned[name]
        for pin, reference in sorted(cells[name]["pins"].items()):
            if name in registers and pin == "CLK":
                continue
            if pin == output_pin[name]:
                continue
            if name in registers and pin == "RESET_B":
                net = reset_net(layout, reference["base"][0], layout.place(spare))
                driver = layout.driver(net)
                lines.append(f"eco_connect {{{spare}}} RESET_B driven {{{driver[0]}}} {driver[1]}")
                continue
            lines.append(f"eco_connect {{{spare}}} {pin} {tcl_source(name, pin, reference)}")
        if name in registers:
            cluster = int(SPARE.match(spare).group(1))
            used_clusters.add(cluster)
            lines.append(f"eco_open_gate {{{gates[cluster]}}} {{{ties[cluster]}}}")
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
          f"{len(patch['rewire'])} base pins rewired, {len(patch['retie'])} revision bits retied, "
          f"{buffers} buffers on long nets, {len(excluded)} spares skipped")


def frozen(arguments):
    # Spare gates keep their names and places, so only the spare flip-flops
    # renamed after their registers show as changes.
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
    lines += ["]",
              f'reason = "a metal-only change on release 1.2\'s routed top takes {len(taken)} spares in their '
              'own places and changes only wires and vias; the spare flip-flops listed become new registers and '
              'take their names, which equivalence pairs registers by, in the same cell and place"']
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
