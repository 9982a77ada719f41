#!/usr/bin/env python3
# ============================================================================
# area_growth.py : standard-cell area from the scan netlist to the routed
#                  layout, by the cause of each added or changed cell
# ============================================================================
#
# Usage: area_growth.py SCAN.def ROUTED.def [STAGE.def ...]
#
# SCAN.def is the floorplan (the netlist after the scan swap), ROUTED.def the
# layout after the ECO. Stage DEFs in between, in flow order, give the stage
# at which each added cell first appears. Fill and decap cells are left out.
# The table is written to stdout as reStructuredText.

import collections
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)_")

# Added cells by the name that the layout tool gives them, in the order of
# the table. The first pattern that matches a new cell's name decides.
CLASSES = [
    ("tie", "tie cells split off per constant input", None),
    ("clock", "clock tree and SRAM clock taps", re.compile(r"^(clkbuf|clkload|sram_tap|delaybuf)")),
    ("hold", "hold buffers and delay cells", re.compile(r"^hold\d")),
    ("diode", "antenna diodes (repair and input diodes)", re.compile(r"^(ANTENNA|input_diode)")),
    ("ports", "output port buffers", re.compile(r"^(output|input)\d")),
    ("rebuffer", "placement repair: buffers and inverters", re.compile(r"^(rebuffer|split)\d")),
    ("design", "placement repair: fanout, slew and load buffers",
     re.compile(r"^(fanout|load_slew|max_cap|max_length|wire)\d")),
    ("remap", "placement repair: gates remapped", re.compile(r"^remap\d")),
]


def lef_areas():
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
    areas, macro = {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"area_growth: {path} has no COMPONENTS")
    cells = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[1]] = words[2]
    return cells


def classify(name, master):
    if master.startswith("sg13g2_tie"):
        return "tie"
    for key, _, pattern in CLASSES:
        if pattern and pattern.search(name):
            return key
    return "other"


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__ if __doc__ else "usage: area_growth.py SCAN.def ROUTED.def [STAGE.def ...]")
    areas = lef_areas()
    scan, routed = components(argv[1]), components(argv[2])
    stages = [(os.path.basename(os.path.dirname(path)), components(path)) for path in argv[3:]]

    def area(master):
        if master not in areas:
            sys.exit(f"area_growth: no size for {master}")
        return areas[master]

    scan_area = sum(area(m) for m in scan.values() if not PHYSICAL_ONLY.match(m) and m in areas)
    added = collections.defaultdict(lambda: [0, 0.0])
    first_stage = collections.defaultdict(collections.Counter)
    resized = [0, 0.0]
    for name, master in routed.items():
        if master not in areas or PHYSICAL_ONLY.match(master):
            continue
        if name in scan:
            if scan[name] != master:
                resized[0] += 1
                resized[1] += area(master) - area(scan[name])
            continue
        key = classify(name, master)
        added[key][0] += 1
        added[key][1] += area(master)
        stage = next((stage for stage, cells in stages if name in cells), "eco")
        first_stage[key][stage] += 1
    removed = [0, 0.0]
    for name, master in scan.items():
        if name not in routed and master in areas and not PHYSICAL_ONLY.match(master):
            removed[0] += 1
            removed[1] += area(master)
    routed_area = sum(area(m) for m in routed.values() if m in areas and not PHYSICAL_ONLY.match(m))

    rows = [("scan netlist (after the scan swap)", len([m for m in scan.values() if m in areas and not PHYSICAL_ONLY.match(m)]),
             scan_area, "")]
    labels = {key: label for key, label, _ in CLASSES}
    labels["other"] = "other added cells"
    for key in [key for key, _, _ in CLASSES] + ["other"]:
        if key in added:
            stages_text = ", ".join(f"{stage} {count}" for stage, count in first_stage[key].items())
            rows.append((labels[key], added[key][0], added[key][1], stages_text))
    rows.append(("scan-netlist cells removed by repair", -removed[0], -removed[1], ""))
    rows.append(("cells resized (area change)", resized[0], resized[1], ""))
    rows.append(("routed layout", None, routed_area, ""))

    width = max(len(row[0]) for row in rows)
    rule = f"{'=' * width}  {'=' * 7}  {'=' * 10}  {'=' * 7}  {'=' * 30}"
    print(rule)
    print(f"{'Share':{width}}  {'Cells':>7}  {'Area um2':>10}  {'Growth':>7}  First seen at stage (cells)")
    print(rule)
    for label, count, value, text in rows:
        share = "" if label.startswith("scan netlist") else f"{100 * value / scan_area:+.2f}%"
        if label.startswith("routed"):
            share = f"{100 * (value / scan_area - 1):+.2f}%"
        count_text = "" if count is None else f"{count:,}"
        print(f"{label:{width}}  {count_text:>7}  {value:>10,.1f}  {share:>7}  {text}")
    print(rule)
    print()
    print(f"Growth factor, routed over scan netlist: {routed_area / scan_area:.4f}")


if __name__ == "__main__":
    main(sys.argv)
