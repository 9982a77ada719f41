#!/usr/bin/env python3
# ============================================================================
# channels.py : channels between partitions, partition and spine utilisation
# ============================================================================

import os
import re

import common
from common import CheckError

CHANNEL_LIMIT_UM = 50.0
UTILISATION_TARGET = 52.0
UTILISATION_TOLERANCE = 1.0
# The top's routed spine: standard cells over the area of its rows (the rows
# leave out the SRAMs with their halos), specification section 8.3
SPINE_TARGET = 74.0
SPINE_TOLERANCE = 2.0
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)_")
VERTICAL = {"N", "S", "FN", "FS"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def latest(level, stages):
    """Sign-off's export of the level, else its latest saved stage."""
    export = common.signoff_export(level, "layout", "final.def")
    if export:
        return export
    for stage, name in stages:
        path = os.path.join(common.BUILD, level, stage, f"{name}.def")
        if os.path.isfile(path):
            return path
    raise CheckError(f"no placed or routed DEF of {level}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(common.need(path)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def kit_lefs(macros):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = [os.path.join(platform, "sg13g2_stdcell.lef")]
    for macro in macros:
        own = os.path.join(platform, f"{macro}.lef")
        paths.append(own if os.path.isfile(own) else os.path.join(srams, f"{macro}.lef"))
    return paths


def read_def(path):
    with open(common.need(path)) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    dbu = float(units.group(1))
    rows = [(int(x) / dbu, int(y) / dbu, (int(x) + int(count) * int(step)) / dbu)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS")
    components = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1]] = (words[2], int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3)) \
            if place else (words[2], None, None, None)
    return rows, components


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
def check_channels(tally):
    path = latest("demod_top", [("metal/layout", "final"), ("eco", "final"), ("route", "final"), ("place", "placed")])
    _, components = read_def(path)
    sizes = lef_sizes([os.path.join(common.BUILD, "demod_ant", "views", "demod_ant.lef")])
    width, height = sizes["demod_ant"]
    boxes = {}
    for instance in common.PARTITIONS:
        if instance not in components or components[instance][1] is None:
            raise CheckError(f"{instance} is not placed in {path}")
        _, x, y, orientation = components[instance]
        across, along = (width, height) if orientation in VERTICAL else (height, width)
        boxes[instance] = (x, y, x + across, y + along)
    tally.note(f"top from {path}, partition {width:.2f} x {height:.2f} um")

    # Partitions side by side share a channel, those across the spine do not.
    for first, second in (("u_ant0", "u_ant1"), ("u_ant2", "u_ant3")):
        left, right = sorted((boxes[first], boxes[second]))
        overlap = min(left[3], right[3]) - max(left[1], right[1])
        if overlap <= 0:
            raise CheckError(f"{first} and {second} do not stand side by side")
        gap = right[0] - left[2]
        tally.item(f"channel {first}-{second}", 0 <= gap <= CHANNEL_LIMIT_UM,
                   f"{gap:.2f} um (limit {CHANNEL_LIMIT_UM:.0f})")
    for first, second in (("u_ant0", "u_ant2"), ("u_ant1", "u_ant3")):
        upper, lower = boxes[first], boxes[second]
        tally.note(f"spine between {first} and {second}: {upper[1] - lower[3]:.2f} um")


# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------
def check_utilisation(tally):
    path = latest("demod_ant", [("eco", "final"), ("route", "final"), ("clock", "clock"), ("place", "placed")])
    rows, components = read_def(path)
    if not rows:
        raise CheckError(f"{path} has no rows")
    sizes = lef_sizes(kit_lefs(common.MACROS["demod_ant"]))
    row_height = sizes.get("sg13g2_inv_1", (0, 3.78))[1]
    core = (max(row[2] for row in rows) - min(row[0] for row in rows)) * \
        (max(row[1] for row in rows) + row_height - min(row[1] for row in rows))
    cells = srams = 0.0
    for name, (master, *_) in components.items():
        if master not in sizes:
            raise CheckError(f"{name} is of {master}, which no LEF gives")
        area = sizes[master][0] * sizes[master][1]
        if master in common.MACROS["demod_ant"]:
            srams += area
        elif not PHYSICAL_ONLY.match(master):
            cells += area
    utilisation = 100.0 * cells / (core - srams)
    tally.item("utilisation", abs(utilisation - UTILISATION_TARGET) <= UTILISATION_TOLERANCE,
               f"{utilisation:.1f}% (target {UTILISATION_TARGET:.0f} +- {UTILISATION_TOLERANCE:.0f}) in {path}: "
               f"cells {cells:.0f} um2 over core {core:.0f} um2 less SRAMs {srams:.0f} um2")


def check_spine(tally):
    path = latest("demod_top", [("metal/layout", "final"), ("eco", "final"), ("route", "final")])
    rows, components = read_def(path)
    if not rows:
        raise CheckError(f"{path} has no rows")
    sizes = lef_sizes(kit_lefs(common.MACROS["demod_top"]))
    row_height = sizes.get("sg13g2_inv_1", (0, 3.78))[1]
    spine = sum((end - start) * row_height for start, _, end in rows)
    cells = 0.0
    for name, (master, *_) in components.items():
        if master in common.MACROS["demod_top"] or master == "demod_ant" or PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            raise CheckError(f"{name} is of {master}, which no LEF gives")
        cells += sizes[master][0] * sizes[master][1]
    utilisation = 100.0 * cells / spine
    tally.item("spine utilisation", abs(utilisation - SPINE_TARGET) <= SPINE_TOLERANCE,
               f"{utilisation:.1f}% (target {SPINE_TARGET:.0f} +- {SPINE_TOLERANCE:.0f}) in {path}: "
               f"cells {cells:.0f} um2 over {len({y for _, y, _ in rows})} rows of {spine:.0f} um2")


def body(tally):
    check_channels(tally)
    check_utilisation(tally)
    check_spine(tally)


if __name__ == "__main__":
    common.main("channels", body)
