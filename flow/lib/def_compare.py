#!/usr/bin/env python3
# ============================================================================
# def_compare.py : what a metal-only change left of its base
# ============================================================================

import argparse
import re
import sys

LAYER = re.compile(r"\b(Metal\d|TopMetal\d|Via\d\w*|TopVia\d\w*)\b")


def sections(path):
    text = open(path).read()
    parts = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        parts[name] = match.group(1) if match else ""
    die = re.search(r"^DIEAREA .*$", text, re.M)
    parts["DIEAREA"] = die.group(0) if die else ""
    return parts


def statements(section):
    found = {}
    for statement in re.findall(r"^    - .*?;\n", section, re.S | re.M):
        found[statement.split()[1].replace("\\", "")] = statement
    return found


def routing(statement):
    at = statement.find("+ ROUTED")
    return statement[at:] if at >= 0 else ""


def masks(text):
    names = set()
    for name in LAYER.findall(text):
        cut = re.match(r"(TopVia\d|Via\d)", name)
        names.add(cut.group(1) if cut else name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--renamed", help="spares renamed after the registers they became, 'old new' a line")
    arguments = parser.parse_args()

    base = sections(arguments.base)
    changed = sections(arguments.changed)
    touched = {name.replace("\\", "") for name in open(arguments.touched).read().split()}
    failures = []

    # Base layers: every cell where it was, nothing added or removed
    base_cells = statements(base["COMPONENTS"])
    changed_cells = statements(changed["COMPONENTS"])
    renames = {}
    if arguments.renamed:
        for line in open(arguments.renamed):
            if line.split():
                old_name, new_name = line.split()
                renames[new_name.replace("\\", "")] = old_name.replace("\\", "")
    for new_name, old_name in renames.items():
        if new_name in changed_cells:
            statement = changed_cells.pop(new_name)
            changed_cells[old_name] = statement.replace(statement.split()[1], old_name, 1)
    if not base_cells:
        failures.append("the base has no COMPONENTS")
    moved = [name for name in base_cells if changed_cells.get(name) != base_cells[name]]
    added = [name for name in changed_cells if name not in base_cells]
    if moved or added:
        failures.append(f"cells changed {len(moved)}, added {len(added)}: {' '.join((moved + added)[:5])}")
    for name in ("SPECIALNETS", "PINS", "DIEAREA"):
        if base[name] != changed[name]:
            failures.append(f"{name} differs")

    # Blockages are no shapes: a fix may only remove the ones over the
    # outputs that it takes into use
    base_blockages = [line.strip() for line in base["BLOCKAGES"].splitlines() if line.strip()]
    changed_blockages = [line.strip() for line in changed["BLOCKAGES"].splitlines() if line.strip()]
    added_blockages = [line for line in changed_blockages if line not in base_blockages]
    if added_blockages:
        failures.append(f"blockages added: {added_blockages[0]}")

    # Wires: the untouched nets exactly as they were
    base_nets = statements(base["NETS"])
    changed_nets = statements(changed["NETS"])
    removed = [name for name in base_nets if name not in changed_nets]
    if removed:
        failures.append(f"nets removed: {' '.join(removed[:5])}")
    other = [name for name in base_nets if name in changed_nets and name not in touched
             and routing(base_nets[name]) != routing(changed_nets[name])]
    if other:
        failures.append(f"{len(other)} untouched nets have other wires: {' '.join(other[:5])}")
    rerouted = [name for name in changed_nets
                if name not in base_nets or routing(base_nets.get(name, "")) != routing(changed_nets[name])]
    unrouted = [name for name in changed_nets if name in touched and not routing(changed_nets[name])
                and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", changed_nets[name].split("+")[0])) > 1]
    if unrouted:
        failures.append(f"touched nets without wires: {' '.join(unrouted[:5])}")

    layers = set()
    for name in rerouted:
        layers |= masks(routing(base_nets.get(name, ""))) | masks(routing(changed_nets[name]))

    print(f"cells: {len(base_cells)} in the base, {len(moved)} changed, {len(added)} added")
    print(f"nets: {len(base_nets)} in the base, {len(changed_nets) - len(base_nets)} new, "
          f"{len(rerouted)} with new wires, {len(other)} of them outside the touched nets")
    print(f"masks with changed shapes: {', '.join(sorted(layers)) or 'none'}")
    print(f"blockages: {len(base_blockages) - len(changed_blockages)} removed, none added")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("DEF COMPARE " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
