#!/usr/bin/env python3
# ============================================================================
# area_kinds.py : standard-cell area of a routed level by kind and by unit
# ============================================================================
# Reads a routed DEF and the cells' sizes in the kit's LEF (width times
# height, the area that sign-off counts) and sorts every placed
# standard cell, fill left out, into one kind by its instance name and cell:
#
#   flip-flops      the functional registers of the RTL
#   logic           the rest of the synthesised netlist, its clock gates too
#   clock tree      buffers that the clock tree stage built (clkbuf_*)
#   reset tree      buffers of the planned core-reset tree (core_reset_*)
#   repair buffers  buffers and inverters that layout repair added for slew,
#                   capacitance, fanout and setup (rebuffer, fanout, input,
#                   output, port_buffer, load_slew, wire, split)
#   hold buffers    hold repair's delay cells and buffers (hold*)
#   antenna diodes  diodes on the partitions' and the top's pins
#   spares          spare cells and their own tie cells (spare_*)
#   ties, revision  tie cells of the netlist, the ID's revision pairs among them
#
# With --units it also gives the area of the synthesised cells (flip-flops
# and logic) of each unit, by the first level of the instance name.
# Output: CSV rows kind,cells,area_um2 (then unit rows), or an RST table.
#
#   python3 flow/lib/area_kinds.py --def DEF --lef LEF [--units] [--rst]

import argparse
import collections
import re
import sys

KINDS = ["flip-flops", "logic", "clock tree", "reset tree", "repair buffers", "hold buffers",
         "antenna diodes", "spares", "ties, revision"]

REPAIR = re.compile(r"^(rebuffer|fanout|input|output|port_buffer|load_slew|wire|split|max_)\d*")


def lef_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", found.group(2))
            if size:
                areas[found.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no COMPONENTS section")
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        yield found.group(1).replace("\\", ""), found.group(2)


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("clkbuf_"):
        return "clock tree"
    if name.startswith("core_reset_"):
        return "reset tree"
    if name.startswith("hold"):
        return "hold buffers"
    if "antenna" in master or name.startswith(("partition_diode", "ANTENNA")):
        return "antenna diodes"
    if master.startswith("sg13g2_tie"):
        return "ties, revision"
    if REPAIR.match(name):
        return "repair buffers"
    if master.startswith(("sg13g2_sdf", "sg13g2_df")):
        return "flip-flops"
    return "logic"


def unit_of(name):
    unit = re.split(r"[./]", name, maxsplit=1)[0]
    return unit if unit != name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the standard cells")
    parser.add_argument("--units", action="store_true", help="add the synthesised cells' area by unit")
    parser.add_argument("--rst", action="store_true", help="write RST tables instead of CSV")
    arguments = parser.parse_args()

    areas = lef_areas(arguments.lef)
    count = collections.Counter()
    area = collections.Counter()
    unit_count = collections.Counter()
    unit_area = collections.Counter()
    unknown = set()
    for name, master in components(arguments.def_path):
        if "fill" in master or "decap" in master:
            continue
        if not master.startswith("sg13g2_"):
            continue  # macros: SRAMs and partitions
        if master not in areas:
            unknown.add(master)
            continue
        kind = kind_of(name, master)
        count[kind] += 1
        area[kind] += areas[master]
        if kind in ("flip-flops", "logic"):
            unit_count[unit_of(name)] += 1
            unit_area[unit_of(name)] += areas[master]
    if unknown:
        print(f"FAIL cells with no size in the LEF: {', '.join(sorted(unknown))}", file=sys.stderr)
        return 1
    total = sum(area.values())
    rows = [(kind, count[kind], area[kind]) for kind in KINDS] + [("total", sum(count.values()), total)]
    units = sorted(unit_area, key=lambda unit: -unit_area[unit])
    if arguments.rst:
        print_rst(["Kind", "Cells", "Area (um2)"], [(k, f"{c:,}", f"{a:,.0f}") for k, c, a in rows])
        if arguments.units:
            print()
            print_rst(["Unit", "Cells", "Area (um2)"],
                      [(u, f"{unit_count[u]:,}", f"{unit_area[u]:,.0f}") for u in units])
    else:
        print("kind,cells,area_um2")
        for kind, cells, value in rows:
            print(f"{kind},{cells},{value:.1f}")
        if arguments.units:
            print("unit,cells,area_um2")
            for unit in units:
                print(f"{unit},{unit_count[unit]},{unit_area[unit]:.1f}")
    return 0


def print_rst(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    sys.exit(main())
