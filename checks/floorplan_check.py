#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py : placed partition against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

UTILISATION_TOLERANCE = 4.0
SYNCHRONISER_FIRST = "*sync*first*"
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_setup(path):
    """Source the flow settings in tclsh and return its variables."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "    if {[array exists ::$name] || $name in {env argv argv0 argc tcl_interactive"
        " tcl_library tcl_patchLevel tcl_version tcl_platform auto_path auto_index"
        " tcl_pkgPath errorInfo errorCode}} continue\n"
        "    puts \"$name\\t[join [set ::$name] \\x1f]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split("\x1f") if value else []
    return settings


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = set()
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pins[macro].add(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / dbu for v in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            components[words[1]] = (words[2], int(place.group(2)) / dbu, int(place.group(3)) / dbu,
                                    place.group(4), place.group(1))
        else:
            components[words[1]] = (words[2], None, None, None, "UNPLACED")
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = (layer.group(1) if layer else None,
                      int(place.group(2)) / dbu if place else None,
                      int(place.group(3)) / dbu if place else None)
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    design["nets"] = nets
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<20} {detail}")
        if not ok:
            self.failed += 1


def macro_boxes(design, sizes, macros):
    boxes = {}
    for name, (master, x, y, orient, _) in design["components"].items():
        if master in macros:
            width, height = sizes[master]
            if DEF_ORIENT.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, DEF_ORIENT.get(orient, orient))
    return boxes


def check_utilisation(report, design, sizes, macros, target):
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + sizes_row_height(design)
    core = (core_x1 - core_x0) * (core_y1 - core_y0)
    cells = sram = 0.0
    for master, *_ in design["components"].values():
        width, height = sizes[master]
        if master in macros:
            sram += width * height
        else:
            cells += width * height
    utilisation = 100.0 * cells / (core - sram)
    ok = abs(utilisation - target) <= UTILISATION_TOLERANCE
    report.item("utilisation", ok,
                f"{utilisation:.1f}% of the core less SRAMs (target {target:.0f} +- {UTILISATION_TOLERANCE:.0f}); "
                f"cells {cells:.0f} um2, core {core:.0f} um2, SRAMs {sram:.0f} um2")
    return (core_x0, core_y0, core_x1, core_y1)


def sizes_row_height(design):
    ys = sorted({row[1] for row in design["rows"]})
    return min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0.0


def check_keepouts(report, design, sizes, macros, boxes, halo):
    halo_x, halo_y = halo
    intruders = []
    for name, (master, x, y, _, status) in design["components"].items():
        if master in macros or x is None:
            continue
        width, height = sizes[master]
        for macro, (x0, y0, x1, y1, _) in boxes.items():
            if x < x1 + halo_x - 1e-3 and x + width > x0 - halo_x + 1e-3 \
                    and y < y1 + halo_y - 1e-3 and y + height > y0 - halo_y + 1e-3:
                intruders.append(f"{name} in the halo of {macro}")
    unplaced = [name for name, component in design["components"].items() if component[4] == "UNPLACED"]
    report.item("keep-outs", not intruders and not unplaced,
                f"{len(intruders)} cells inside SRAM halos of {halo_x} x {halo_y} um, {len(unplaced)} unplaced"
                + ("; " + ", ".join(intruders[:5]) if intruders else ""))


def check_macros(report, boxes, die):
    middle = (die[1] + die[3]) / 2
    faults = []
    strips = {"north": [], "south": []}
    for name, (x0, y0, x1, y1, orient) in sorted(boxes.items()):
        strip = "north" if (y0 + y1) / 2 > middle else "south"
        strips[strip].append(name)
        want = "R0" if strip == "north" else "MX"
        if orient != want:
            faults.append(f"{name} in the {strip} strip is {orient}, not {want}")
    for strip, names in strips.items():
        if len(names) != 2:
            faults.append(f"the {strip} strip holds {len(names)} SRAMs, not 2")
    report.item("macro orientation", not faults,
                "pins of both strips face the logic band" if not faults else "; ".join(faults))
    return strips


def matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(base, p) for p in patterns)


def check_pins(report, design, boxes, strips, halo, spine_patterns, sample_patterns):
    halo_x, halo_y = halo
    south = sorted((boxes[name] for name in strips["south"]), key=lambda box: box[0])
    north = sorted((boxes[name] for name in strips["north"]), key=lambda box: box[0])
    gap = (south[0][2], south[1][0]) if len(south) == 2 else (0, 0)
    band = (max(box[3] for box in south) + halo_y, min(box[1] for box in north) - halo_y) \
        if south and north else (0, 0)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    faults = []
    counts = {"spine": 0, "sample": 0}
    for name, (layer, x, y) in sorted(design["pins"].items()):
        if x is None:
            faults.append(f"{name} is not placed")
        elif matches(name, spine_patterns):
            counts["spine"] += 1
            if abs(y - die_y0) > 1.0 or not gap[0] <= x <= gap[1]:
                faults.append(f"{name} at ({x:.2f}, {y:.2f}) is outside the spine gap "
                              f"x {gap[0]:.2f}-{gap[1]:.2f} of the south edge")
        elif matches(name, sample_patterns):
            counts["sample"] += 1
            if abs(x - die_x0) > 1.0 or not band[0] <= y <= band[1]:
                faults.append(f"{name} at ({x:.2f}, {y:.2f}) is outside the band "
                              f"y {band[0]:.2f}-{band[1]:.2f} of the west edge")
        else:
            faults.append(f"{name} belongs to no pin group")
    report.item("pin sides", not faults,
                f"{counts['spine']} pins in the spine gap ({gap[1] - gap[0]:.1f} um wide), "
                f"{counts['sample']} on the west edge"
                + ("; " + "; ".join(faults[:5]) if faults else ""))


def check_scan(report, design, lef_pins, chains):
    scan_flops, buffers = set(), {}
    for name, (master, *_) in design["components"].items():
        if name.startswith("spare_"):
            continue
        if "SCD" in lef_pins.get(master, ()) and "SCE" in lef_pins.get(master, ()):
            scan_flops.add(name)
        elif re.match(r"sg13g2_(buf|dlygate)", master):
            buffers[name] = None
    scan_loads, buffer_loads, net_of_q = {}, {}, {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if pin == "Q" and inst in scan_flops:
                net_of_q[inst] = net
            elif pin == "SCD":
                scan_loads.setdefault(net, []).append(inst)
            elif pin == "X" and inst in buffers:
                buffers[inst] = net
            elif pin == "A" and inst in buffers:
                buffer_loads.setdefault(net, []).append(inst)
    port_net = {pin: net for net, terms in design["nets"].items() for inst, pin in terms if inst == "PIN"}

    def reach(net):
        """Nets that carry the same value through repair buffers."""
        found, todo = [], [net]
        while todo:
            current = todo.pop()
            found.append(current)
            todo += [buffers[inst] for inst in buffer_loads.get(current, []) if buffers[inst]]
        return found

    faults, lengths, seen = [], [], set()
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        length, last, done = 0, None, False
        while net is not None and length <= len(scan_flops):
            nets = reach(net)
            nexts = [inst for each in nets for inst in scan_loads.get(each, []) if inst not in seen]
            if not nexts:
                done = end in nets
                break
            if len(nexts) > 1:
                break
            last = nexts[0]
            seen.add(last)
            length += 1
            net = net_of_q.get(last)
        lengths.append(length)
        if not done or length == 0:
            faults.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        elif fnmatch.fnmatchcase(last.replace("\\", ""), SYNCHRONISER_FIRST):
            faults.append(f"chain {chain} ends on the synchroniser stage {last}")
    missing = len(scan_flops - seen)
    if missing:
        faults.append(f"{missing} scan flip-flops on no chain")
    report.item("scan chains", not faults,
                f"{chains} chains of {', '.join(map(str, lengths))} flip-flops, {len(scan_flops)} in all "
                f"(spare cells, on no chain by design, left out)"
                + ("; " + "; ".join(faults) if faults else ""))


def check_layers(report, design, settings, top_layer):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    faults = []
    route = settings.get("route_layers", [""])[0]
    if route.split("-")[-1] != top_layer:
        faults.append(f"the flow routes signals on {route}, not up to {top_layer}")
    for name, (layer, _, _) in design["pins"].items():
        if layer is None or order.index(layer) > order.index(top_layer):
            faults.append(f"pin {name} on {layer}")
    report.item("routing layers", not faults,
                f"signals {route}, every signal pin at or below {top_layer}"
                if not faults else "; ".join(faults[:5]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check a placed partition against its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--top-layer", default="Metal5")
    args = parser.parse_args()

    settings = read_setup(args.setup)
    macros = set(settings["macros"])
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    for macro in macros:
        own = os.path.join(platform, f"{macro}.lef")
        lefs.append(own if os.path.exists(own) else os.path.join(srams, f"{macro}.lef"))
    sizes, lef_pins = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    halo = tuple(float(value) for value in settings["sram_halo"])

    report = Report()
    check_utilisation(report, design, sizes, macros, 100.0 * float(settings["utilisation"][0]))
    boxes = macro_boxes(design, sizes, macros)
    check_keepouts(report, design, sizes, macros, boxes, halo)
    strips = check_macros(report, boxes, design["die"])
    check_pins(report, design, boxes, strips, halo, settings["spine_pins"], settings["sample_pins"])
    check_scan(report, design, lef_pins, int(settings["scan_chains"][0]))
    check_layers(report, design, settings, args.top_layer)

    print(f"{'FLOORPLAN CHECK FAILED' if report.failed else 'FLOORPLAN CHECK PASSED'}: "
          f"{report.failed} of 6 items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
