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
# and logic) of each unit, by the first level of the instance name, and with
# --synth the synthesis area by unit (cells_by_unit.rpt). Output: CSV rows
# table,name,cells,area_um2, or with --compare an RST table of a release's
# CSV (before) against this layout (after).
#
#   python3 flow/lib/area_kinds.py --def DEF --lef LEF [--units] [--synth RPT] [--compare CSV]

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


def synth_units(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] not in ("unit", "(top)") and not words[0].startswith("u_root_gate"):
                rows[words[0]] = (int(words[1]), float(words[2]))
    if not rows:
        raise ValueError(f"{path} lists no unit")
    return rows


def read_table(path):
    tables = collections.defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("table,") or not line.strip():
                continue
            table, rest = line.rstrip("\n").split(",", 1)
            name, cells, area = rest.rsplit(",", 2)
            tables[table][name] = (int(cells), float(area))
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the standard cells")
    parser.add_argument("--units", action="store_true", help="add the synthesised cells' area by unit")
    parser.add_argument("--synth", help="synthesis area by unit (cells_by_unit.rpt)")
    parser.add_argument("--compare", help="CSV of the earlier release, to print against this layout")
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
    tables = {"kind": {kind: (count[kind], area[kind]) for kind in KINDS}}
    tables["kind"]["total"] = (sum(count.values()), sum(area.values()))
    if arguments.units or arguments.compare:
        tables["routed unit"] = {unit: (unit_count[unit], unit_area[unit]) for unit in unit_area}
    if arguments.synth:
        tables["synthesis unit"] = synth_units(arguments.synth)

    if not arguments.compare:
        print("table,name,cells,area_um2")
        for table, rows in tables.items():
            for name, (cells, value) in sorted(rows.items(), key=lambda item: (item[0] == "total", -item[1][1])) \
                    if table != "kind" else rows.items():
                print(f"{table},{name},{cells},{value:.1f}")
        return 0

    before = read_table(arguments.compare)
    for table, title in (("synthesis unit", "Synthesis area by unit"), ("kind", "Routed area by kind"),
                         ("routed unit", "Routed area of the synthesised cells by unit")):
        if table not in tables or table not in before:
            continue
        names = list(tables[table]) if table == "kind" else \
            sorted(set(tables[table]) | set(before[table]), key=lambda name: -before[table].get(name, (0, 0.0))[1])
        rows = []
        for name in names:
            old = before[table].get(name, (0, 0.0))
            new = tables[table].get(name, (0, 0.0))
            rows.append((name, f"{old[0]:,}", f"{old[1]:,.0f}", f"{new[0]:,}", f"{new[1]:,.0f}",
                         f"{new[1] - old[1]:+,.0f}"))
        if table == "synthesis unit":
            old_total = sum(value for _, value in before[table].values())
            new_total = sum(value for _, value in tables[table].values())
            rows.append(("total", f"{sum(c for c, _ in before[table].values()):,}", f"{old_total:,.0f}",
                         f"{sum(c for c, _ in tables[table].values()):,}", f"{new_total:,.0f}",
                         f"{new_total - old_total:+,.0f}"))
        print(title + " (um2):")
        print()
        print_rst(["Name", "Cells before", "Area before", "Cells after", "Area after", "Change"], rows)
        print()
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
