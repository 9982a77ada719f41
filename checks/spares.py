#!/usr/bin/env python3
# ============================================================================
# spares.py : spare-cell clusters, their reach and tie-offs
# ============================================================================

import argparse
import csv
import math
import os
import re

import common
from channels import latest, lef_sizes, kit_lefs, read_def
from common import CheckError

# The grid's pitch puts the interior within 150 um of a cluster; the port
# buffers at the spine's west and east ends, beside their pins, lie farther
# (doc/spec.rst, section 3.10).
REACH_LIMIT_UM = 170.0
DENSE_UNITS = ("u_regfile", "u_sequencer", "u_regport_clk")
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap|antenna)")
SPARE = re.compile(r"spare_(\d+)_")
REVISION = re.compile(r"u_regfile[./]g_revision\\?\[(\d)\\?\][./]u_(high|low)$")
STAGES = [("metal/layout", "final"), ("eco", "final"), ("route", "final"), ("clock", "clock"), ("place", "placed")]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def tie_nets(path):
    """Net name to its connections, for nets of spare and revision cells."""
    with open(common.need(path)) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no NETS")
    nets = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        if any(SPARE.match(instance) or "g_revision" in instance for instance, _ in pins):
            nets[words[1]] = [(plain(instance), pin) for instance, pin in pins]
    return nets


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def taken_spares(path, renamed):
    """Spares that a metal-only change took: output pin to its new net."""
    with open(common.need(path)) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no NETS")
    spare_of = {register: spare for spare, register in renamed.items()}
    taken = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            name = spare_of.get(plain(instance), plain(instance))
            if SPARE.match(name) and pin in ("Y", "X", "Q") and not words[1].endswith("_enable"):
                taken[name] = (plain(instance), plain(words[1]))
    return taken


def read_renamed(level):
    path = os.path.join(common.BUILD, level, "metal", "layout", "renamed.txt")
    if not os.path.isfile(path):
        return {}
    return dict(line.split() for line in open(path).read().splitlines() if line.strip())


def check_level(tally, level, path, reach_limit, listing):
    _, components = read_def(path)
    renamed = read_renamed(level)
    register_of = {register: spare for spare, register in renamed.items()}
    components = {register_of.get(plain(name), name): value for name, value in components.items()}
    taken = taken_spares(path, renamed)
    sizes = lef_sizes(kit_lefs(common.MACROS[level]) +
                      ([os.path.join(common.BUILD, "demod_ant", "views", "demod_ant.lef")]
                       if level == "demod_top" else []))
    clusters = {}
    spare_area = logic_area = 0.0
    logic = []
    for name, (master, x, y, _) in components.items():
        if x is None:
            raise CheckError(f"{name} is not placed in {path}")
        width, height = sizes.get(master, (0.0, 0.0))
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((name, master, x, y, width, height))
            spare_area += width * height
        elif master in common.MACROS[level] or master == "demod_ant" or PHYSICAL_ONLY.match(master):
            continue
        else:
            logic.append((plain(name), x + width / 2, y + height / 2))
            logic_area += width * height
    if not clusters:
        raise CheckError(f"no spare cell in {path}")

    centres = {}
    for number, cells in clusters.items():
        x0 = min(cell[2] for cell in cells)
        y0 = min(cell[3] for cell in cells)
        x1 = max(cell[2] + cell[4] for cell in cells)
        y1 = max(cell[3] + cell[5] for cell in cells)
        centres[number] = ((x0 + x1) / 2, (y0 + y1) / 2)

    # Reach from every logic cell
    farthest = (0.0, None)
    beyond = 0
    for name, x, y in logic:
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        if distance > farthest[0]:
            farthest = (distance, name)
        if distance > reach_limit:
            beyond += 1
    tally.item(f"{level} reach", beyond == 0,
               f"farthest logic cell {farthest[0]:.1f} um from a cluster ({farthest[1]}), "
               f"{beyond} of {len(logic)} beyond {reach_limit:.0f} um")
    tally.note(f"{level}: {len(clusters)} clusters, "
               f"{sum(len(cells) for cells in clusters.values())} cells, {spare_area:.1f} um2 "
               f"({100 * spare_area / logic_area:.2f}% of the other cells' {logic_area:.0f} um2), from {path}")

    # Tie-offs inside the cluster, outputs open
    nets = tie_nets(path)
    wrong = []
    for net, pins in nets.items():
        drivers = [instance for instance, pin in pins if pin in ("L_LO", "L_HI")]
        loads = [instance for instance, pin in pins if pin not in ("L_LO", "L_HI")]
        numbers = {SPARE.match(instance).group(1) for instance in drivers + loads if SPARE.match(instance)}
        if drivers and any(SPARE.match(instance) for instance in drivers) and len(numbers) != 1:
            wrong.append(f"{net} crosses clusters {sorted(numbers)}")
        if drivers and len(loads) > 8:
            wrong.append(f"{net} ties {len(loads)} inputs")
        if any(SPARE.match(instance) and instance not in taken for instance, pin in pins if pin in ("Y", "X")) and \
                not any(pin == "GATE" for _, pin in pins):
            wrong.append(f"{net} is driven by a spare output that no change took")
    tally.item(f"{level} tie-offs", not wrong, "; ".join(wrong[:5]) or
               "every spare input tied within its own cluster, at most 8 a tie cell, every output open "
               f"but those of the {len(taken)} spares that a change took")

    # Denser clusters where the register file, sequencer and register port lie
    if level == "demod_top":
        for unit in DENSE_UNITS:
            cells = [(x, y) for name, x, y in logic if name.startswith(unit + ".") or name.startswith(unit + "/")]
            if not cells:
                raise CheckError(f"no cell of {unit} in {path}")
            near = [distance for distance in
                    (min(math.hypot(x - cx, y - cy) for cx, cy in centres.values()) for x, y in cells)]
            tally.note(f"{unit}: {len(cells)} cells, mean distance to a cluster {sum(near) / len(near):.1f} um, "
                       f"farthest {max(near):.1f} um")

    # Revision cells
    revision = {}
    for name, (master, x, y, _) in components.items():
        match = REVISION.search(plain(name))
        if match:
            revision[(int(match.group(1)), match.group(2))] = (plain(name), master, x, y)
    if level == "demod_top":
        tally.item("revision pairs", len(revision) == 16,
                   f"{len(revision)} of 16 revision tie cells (8 bits, a tie-high and a tie-low each)")

    with open(listing, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "kind", "instance", "cell", "x_um", "y_um", "cluster", "taken_as", "new_net"])
        for number in sorted(clusters):
            for name, master, x, y, _, _ in sorted(clusters[number]):
                instance, net = taken.get(plain(name), ("", ""))
                writer.writerow([level, "spare", plain(name), master, f"{x:.2f}", f"{y:.2f}", number,
                                 instance if instance != plain(name) else "", net])
        for (bit, side), (name, master, x, y) in sorted(revision.items()):
            writer.writerow([level, f"revision bit {bit} {side}", name, master, f"{x:.2f}", f"{y:.2f}", "", "", ""])


def body(tally):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs=2, action="append", metavar=("LEVEL", "DEF"),
                        help="judge this DEF for the level in place of the build's")
    parser.add_argument("--reach", type=float, default=REACH_LIMIT_UM)
    arguments = parser.parse_args()
    given = dict(arguments.defs or [])
    out = os.path.join(common.OUT, "spares")
    os.makedirs(out, exist_ok=True)
    for level in ("demod_ant", "demod_top"):
        path = given.get(level) or latest(level, STAGES)
        check_level(tally, level, path, arguments.reach, os.path.join(out, f"{level}.csv"))


if __name__ == "__main__":
    common.main("spares", body)
