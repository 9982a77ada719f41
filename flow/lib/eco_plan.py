#!/usr/bin/env python3
# ============================================================================
# eco_plan.py : new logic of a patch onto the spare cells
# ============================================================================

import argparse
import json
import math
import re
import sys

# Each cell of the patch becomes spare primitives: (spare kind, output,
# {pin: source}), where a source is a pin of the patched cell or an earlier
# primitive's output (a name that starts with '@').
FORMS = {
    "inv":    [("inv", "Y", {"A": "A"})],
    "buf":    [("buf", "X", {"A": "A"})],
    "nand2":  [("nand2", "Y", {"A": "A", "B": "B"})],
    "nor2":   [("nor2", "Y", {"A": "A", "B": "B"})],
    "a21oi":  [("a21oi", "Y", {"A1": "A1", "A2": "A2", "B1": "B1"})],
    "o21ai":  [("o21ai", "Y", {"A1": "A1", "A2": "A2", "B1": "B1"})],
    "mux2":   [("mux2", "X", {"A0": "A0", "A1": "A1", "S": "S"})],
    "xor2":   [("xor2", "X", {"A": "A", "B": "B"})],
    "xnor2":  [("xor2", "@x", {"A": "A", "B": "B"}), ("inv", "Y", {"A": "@x"})],
    "and2":   [("nand2", "@n", {"A": "A", "B": "B"}), ("inv", "X", {"A": "@n"})],
    "or2":    [("nor2", "@n", {"A": "A", "B": "B"}), ("inv", "X", {"A": "@n"})],
    "nand2b": [("inv", "@a", {"A": "A_N"}), ("nand2", "Y", {"A": "@a", "B": "B"})],
    "nor2b":  [("inv", "@b", {"A": "B_N"}), ("nor2", "Y", {"A": "A", "B": "@b"})],
    "nand3":  [("nand2", "@p", {"A": "A", "B": "B"}), ("inv", "@q", {"A": "@p"}),
               ("nand2", "Y", {"A": "@q", "B": "C"})],
    "nand3b": [("inv", "@a", {"A": "A_N"}), ("nand2", "@p", {"A": "@a", "B": "B"}),
               ("inv", "@q", {"A": "@p"}), ("nand2", "Y", {"A": "@q", "B": "C"})],
    "and3":   [("nand2", "@p", {"A": "A", "B": "B"}), ("nor2", "X", {"A": "@p", "B": "@c"}),
               ("inv", "@c", {"A": "C"})],
    "nand4":  [("nand2", "@p", {"A": "A", "B": "B"}), ("nand2", "@q", {"A": "C", "B": "D"}),
               ("nor2", "@r", {"A": "@p", "B": "@q"}), ("inv", "Y", {"A": "@r"})],
    "and4":   [("nand2", "@p", {"A": "A", "B": "B"}), ("nand2", "@q", {"A": "C", "B": "D"}),
               ("nor2", "X", {"A": "@p", "B": "@q"})],
    "nor3":   [("nor2", "@p", {"A": "A", "B": "B"}), ("inv", "@q", {"A": "@p"}),
               ("nor2", "Y", {"A": "@q", "B": "C"})],
    "or3":    [("nor2", "@p", {"A": "A", "B": "B"}), ("inv", "@c", {"A": "C"}),
               ("nand2", "X", {"A": "@p", "B": "@c"})],
    "nor4":   [("nor2", "@p", {"A": "A", "B": "B"}), ("nor2", "@q", {"A": "C", "B": "D"}),
               ("nand2", "@r", {"A": "@p", "B": "@q"}), ("inv", "Y", {"A": "@r"})],
    "or4":    [("nor2", "@p", {"A": "A", "B": "B"}), ("nor2", "@q", {"A": "C", "B": "D"}),
               ("nand2", "X", {"A": "@p", "B": "@q"})],
    "a22oi":  [("nand2", "@p", {"A": "B1", "B": "B2"}), ("inv", "@q", {"A": "@p"}),
               ("a21oi", "Y", {"A1": "A1", "A2": "A2", "B1": "@q"})],
    "a221oi": [("nand2", "@p", {"A": "B1", "B": "B2"}), ("inv", "@c", {"A": "C1"}),
               ("nand2", "@q", {"A": "@p", "B": "@c"}),
               ("a21oi", "Y", {"A1": "A1", "A2": "A2", "B1": "@q"})],
    "a21o":   [("a21oi", "@n", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("inv", "X", {"A": "@n"})],
    "dfrbpq": [("sdfrbpq", "Q", {"D": "D", "CLK": "CLK", "RESET_B": "RESET_B"})],
}
SPARE_KIND = re.compile(r"spare_(\d+)_(\w+?)_(\d+)$")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_components(path):
    places = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                             int(match.group(4)) / units)
    return places


def kind_of(cell):
    return re.sub(r"_\d+$", "", cell.replace("sg13g2_", ""))


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def plan(patch, places, reserved):
    # Spares by kind; a cluster's first flip-flop holds its gate closed
    free = {}
    for name, (master, x, y) in places.items():
        match = SPARE_KIND.match(name)
        if not match or match.group(2).startswith("tieoff"):
            continue
        kind = kind_of(master)
        if kind == "sdfrbpq" and match.group(3) == "1" and f"spare_{match.group(1)}_slgcp_1_1" in places:
            continue
        if name in reserved:
            continue
        free.setdefault(kind, []).append((name, x, y))

    # Primitives, in the order of the patch's dependencies
    primitives = []
    outputs = {}
    for cell_name in order(patch["cells"]):
        cell = patch["cells"][cell_name]
        kind = kind_of(cell["cell"])
        if kind not in FORMS:
            raise ValueError(f"{cell_name}: no spare form for {cell['cell']}")
        form = FORMS[kind]
        local = {}
        pending = list(form)
        while pending:
            progress = False
            for step in list(pending):
                spare_kind, output, pins = step
                if any(source.startswith("@") and source not in local for source in pins.values()):
                    continue
                sources = {}
                for pin, source in pins.items():
                    sources[pin] = local[source] if source.startswith("@") else cell["pins"][source]
                label = f"{cell_name}#{len(local)}"
                result = {"new": label, "pin": "out"}
                if not output.startswith("@"):
                    outputs[(cell_name, output)] = result
                local[output] = result
                primitives.append({"label": label, "kind": spare_kind, "pins": sources, "cell": cell_name})
                pending.remove(step)
                progress = True
            if not progress:
                raise ValueError(f"{cell_name}: form of {kind} does not resolve")

    # New-cell references point at the primitive that now gives them
    def resolve(source):
        if "new" in source and "#" not in source["new"]:
            return outputs[(source["new"], source["pin"])]
        return source

    for primitive in primitives:
        primitive["pins"] = {pin: resolve(source) for pin, source in primitive["pins"].items()}
    rewire = {point: resolve(source) for point, source in patch["rewire"].items()}

    # In the order of the logic, each primitive takes the free spare of its
    # kind nearest to the mean place of its sources (base cells or spares
    # already taken) and of the endpoints that it drives, so that a chain
    # runs from its sources towards its loads.
    def base_place(source):
        if "base" in source and source["base"][0] in places:
            return places[source["base"][0]][1:]
        return None

    located = {}
    endpoints_of = {}
    for point, source in rewire.items():
        instance = point.split("|")[0]
        if "new" in source and instance in places:
            endpoints_of.setdefault(source["new"], []).append(places[instance][1:])

    for primitive in primitives:
        # A chain stays beside the spares that feed it; only its first cells
        # look to the base cells and endpoints.
        inner = []
        outer = []
        for pin, source in primitive["pins"].items():
            if pin in ("CLK", "RESET_B"):
                continue
            if "new" in source and source["new"] in located:
                inner.append(located[source["new"]])
            elif base_place(source):
                outer.append(base_place(source))
        points = inner or outer + endpoints_of.get(primitive["label"], [])
        if not points:
            points = [place for places_of in endpoints_of.values() for place in places_of] or [(0.0, 0.0)]
        target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        # An inverter may also be a NAND or NOR with both inputs joined
        kinds = [primitive["kind"]] + (["nand2", "nor2"] if primitive["kind"] == "inv" else [])
        candidates = [(kind, spare) for kind in kinds for spare in free.get(kind, [])]
        if not candidates:
            raise ValueError(f"no free spare {primitive['kind']} for {primitive['cell']}")
        kind, best = min(candidates, key=lambda item: (
            math.hypot(item[1][1] - target[0], item[1][2] - target[1]) + (0.0 if item[0] == primitive["kind"] else 20.0),
            item[1][0]))
        free[kind].remove(best)
        if kind != primitive["kind"]:
            primitive["kind"] = kind
            primitive["pins"] = {"A": primitive["pins"]["A"], "B": primitive["pins"]["A"]}
        primitive["spare"] = best[0]
        primitive["place"] = (best[1], best[2])
        primitive["distance"] = math.hypot(best[1] - target[0], best[2] - target[1])
        located[primitive["label"]] = (best[1], best[2])
    return primitives, rewire


def order(cells):
    done = []
    seen = set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        for source in cells[name]["pins"].values():
            if "new" in source and source["new"] in cells and source["new"] != name:
                kind = kind_of(cells[source["new"]]["cell"])
                if kind != "dfrbpq":
                    visit(source["new"])
        done.append(name)

    for name in sorted(cells):
        visit(name)
    return done


# ----------------------------------------------------------------------------
# Output for the layout stage
# ----------------------------------------------------------------------------
def tcl_source(source, assignment):
    if "base" in source:
        return f"base {{{source['base'][0]}}} {source['base'][1]}"
    if "const" in source:
        return f"const {source['const']}"
    if "port" in source:
        return f"port {{{source['port']}}}"
    return f"new {{{assignment[source['new']]}}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--exclude", help="spares that a held wire shuts in, one a line")
    arguments = parser.parse_args()
    patch = json.load(open(arguments.patch))
    places = read_components(arguments.layout)
    excluded = set()
    if arguments.exclude:
        try:
            excluded = set(open(arguments.exclude).read().split())
        except FileNotFoundError:
            pass
    primitives, rewire = plan(patch, places, excluded)
    assignment = {primitive["label"]: primitive["spare"] for primitive in primitives}
    outputs = {"inv": "Y", "buf": "X", "nand2": "Y", "nor2": "Y", "a21oi": "Y", "o21ai": "Y",
               "mux2": "X", "xor2": "X", "sdfrbpq": "Q"}
    with open(arguments.tcl, "w") as handle:
        handle.write("# generated by flow/lib/eco_plan.py from the patch and the routed layout\n")
        for primitive in primitives:
            handle.write(f"eco_use {{{primitive['spare']}}} {outputs[primitive['kind']]}\n")
        for primitive in primitives:
            for pin, source in sorted(primitive["pins"].items()):
                handle.write(f"eco_connect {{{primitive['spare']}}} {pin} {tcl_source(source, assignment)}\n")
        for point, source in sorted(rewire.items()):
            instance, pin = point.split("|")
            handle.write(f"eco_connect {{{instance}}} {pin} {tcl_source(source, assignment)}\n")
        for item in patch["retie"]:
            handle.write(f"eco_retie {{{item['from']}}} {{{item['to']}}}\n")
        # A spare flip-flop takes the name of the register it becomes, which
        # equivalence pairs registers by
        for primitive in primitives:
            if primitive["kind"] == "sdfrbpq":
                handle.write(f"eco_rename {{{primitive['spare']}}} {{{primitive['cell']}}}\n")
    with open(arguments.table, "w") as handle:
        handle.write("patch_cell,spare,kind,cluster,distance_um\n")
        for primitive in primitives:
            cluster = SPARE_KIND.match(primitive["spare"]).group(1)
            handle.write(f"{primitive['cell']},{primitive['spare']},{primitive['kind']},{cluster},"
                         f"{primitive['distance']:.1f}\n")
    clusters = sorted({SPARE_KIND.match(p["spare"]).group(1) for p in primitives})
    print(f"plan: {len(primitives)} spare cells from {len(clusters)} clusters for {len(patch['cells'])} "
          f"patch cells, {len(rewire)} endpoints rewired, {len(patch['retie'])} revision bits retied, "
          f"{len(excluded)} spares skipped")


if __name__ == "__main__":
    main()
