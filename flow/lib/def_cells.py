#!/usr/bin/env python3
# ============================================================================
# def_cells.py : a routed DEF's cells alone, for its picture
# ============================================================================
# The signal wires and the fill cells would cover the logic in a picture of
# a routed layout, so both are left out. Supply nets stay, because the
# picture script takes their straps and pins away itself.

import re
import sys

FILL = re.compile(r"^\s*-\s+\S+\s+sg13g2_(fill|decap)_\d+\s")


def main(source):
    lines = open(source).read().splitlines()
    kept = []
    in_nets = in_components = False
    count = 0
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if word == "NETS":
            in_nets = True
            continue
        if in_nets:
            if line.startswith("END NETS"):
                in_nets = False
            continue
        if word == "COMPONENTS":
            in_components = True
            header = len(kept)
            kept.append(line)
            continue
        if in_components:
            if line.startswith("END COMPONENTS"):
                in_components = False
                kept[header] = f"COMPONENTS {count} ;"
            elif FILL.match(line):
                continue
            elif line.lstrip().startswith("- "):
                count += 1
        kept.append(line)
    if in_nets or in_components:
        sys.exit(f"def_cells: {source} ends inside a section")
    if not count:
        sys.exit(f"def_cells: no component in {source}")
    print("\n".join(kept))


if __name__ == "__main__":
    main(sys.argv[1])
