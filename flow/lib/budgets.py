#!/usr/bin/env python3
# ============================================================================
# budgets.py : the partition's port budgets, set once more from flat timing
# ============================================================================
#
# Usage: budgets.py --flat DIR --alone DIR --record CSV [--write]
#
# --flat   the flat session's results, DIR/MODE/CORNER/ports.tsv with
#          instance, port, direction, setup slack, hold slack (the own
#          check flat_timing writes them)
# --alone  the partition alone under its present constraints,
#          DIR/MODE/CORNER/ports.tsv with port, direction, setup slack,
#          hold slack (flow/lib/port_slack.tcl writes them)
# --record CSV of the budget before and after, with the slack it came from
# --write  rewrite the generated block of constraints/demod_ant.MODE.sdc
#
# The rule (doc/spec.rst, port budgets): for each port bus and mode, the
# delay outside the partition that flat timing shows in the worst of the
# four instances is
#
#     outside = budget + slack alone - slack flat
#
# Setup (slow corner): the partition alone needs budget <= budget_old +
# slack alone (its inside paths met), the worst instance needs budget >=
# max(outside). Hold (slow and fast corners): the partition alone needs
# budget >= budget_old - hold alone, every instance needs budget <=
# min(budget_old - hold alone + hold flat). The new budget is the middle of
# that range, so that the inside and the worst outside keep equal margins,
# each half of the worst flat slack. A range that is empty stops the run.

import argparse
import collections
import csv
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
SLOW, FAST = "slow_1p08V_125C", "fast_1p32V_m40C"
INSTANCES = ("u_ant0", "u_ant1", "u_ant2", "u_ant3")
BEGIN, END = "# BEGIN generated port budgets", "# END generated port budgets"


def fail(text):
    sys.exit(f"budgets: {text}")


def number(text, where):
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")


def read_rows(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words == [""]:
                continue
            if len(words) != columns:
                fail(f"{path}: unparsed line '{line.strip()}'")
            rows.append(words)
    if not rows:
        fail(f"{path} holds no port")
    return rows


def flat_slack(folder, mode, corner):
    found = {}
    path = os.path.join(folder, mode, corner, "ports.tsv")
    for instance, port, direction, setup, hold in read_rows(path, 5):
        found[(instance, port)] = (direction, number(setup, path), number(hold, path))
    return found


def alone_slack(folder, mode, corner):
    found = {}
    path = os.path.join(folder, mode, corner, "ports.tsv")
    for port, direction, setup, hold in read_rows(path, 4):
        found[port] = (direction, number(setup, path), number(hold, path))
    return found


def present_budgets(mode, directions):
    ports_file = os.path.join(os.environ.get("TMPDIR", "/tmp"), f"budgets_{os.getpid()}_ports.txt")
    with open(ports_file, "w") as handle:
        for port, direction in sorted(directions.items()):
            handle.write(f"{port} {direction}\n")
    sdc = f"constraints/demod_ant.{mode}.sdc"
    result = subprocess.run(["tclsh", "checks/port_budgets.tcl", sdc, ports_file], capture_output=True, text=True)
    os.remove(ports_file)
    if result.returncode != 0:
        fail(f"{sdc} can't be read for port delays: {result.stderr.strip()}")
    found = {}
    for line in result.stdout.splitlines():
        port, kind, maximum, minimum = line.split("\t")
        found[port] = (kind, maximum, minimum)
    return found


def bus(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ----------------------------------------------------------------------------
# Budgets of one mode
# ----------------------------------------------------------------------------
def derive(mode, flat_folder, alone_folder):
    flat = {corner: flat_slack(flat_folder, mode, corner) for corner in (SLOW, FAST)}
    alone = {corner: alone_slack(alone_folder, mode, corner) for corner in (SLOW, FAST)}
    directions = {port: direction for port, (direction, _, _) in alone[SLOW].items()}
    old = present_budgets(mode, directions)

    groups = collections.defaultdict(list)
    for port in directions:
        if port == "clk":
            continue
        kind, maximum, minimum = old.get(port, ("", "", ""))
        if kind == "constant":
            continue
        if kind not in ("input", "output") or maximum == "" or minimum == "":
            fail(f"{mode}: port {port} has no max and min delay in the present constraints")
        groups[(kind, bus(port))].append(port)

    results = []
    for (kind, name), ports in sorted(groups.items(), key=lambda item: natural(item[0][1])):
        low_setup, high_setup = [], []
        low_hold, high_hold = [], []
        for port in ports:
            _, old_max, old_min = old[port]
            old_max, old_min = float(old_max), float(old_min)
            setup_alone = alone[SLOW][port][1]
            if setup_alone is not None:
                high_setup.append(old_max + setup_alone)
                for instance in INSTANCES:
                    entry = flat[SLOW].get((instance, port))
                    if entry is None:
                        fail(f"{mode}: no flat result for {instance}/{port}")
                    if entry[1] is not None:
                        low_setup.append(old_max + setup_alone - entry[1])
            for corner in (SLOW, FAST):
                hold_alone = alone[corner][port][2]
                if hold_alone is None:
                    continue
                low_hold.append(old_min - hold_alone)
                for instance in INSTANCES:
                    entry = flat[corner].get((instance, port))
                    if entry is None:
                        fail(f"{mode}: no flat result for {instance}/{port}")
                    if entry[2] is not None:
                        high_hold.append(old_min - hold_alone + entry[2])
        first = old[ports[0]]
        if any(old[port] != first for port in ports):
            fail(f"{mode}: the bits of {name} have different budgets; the rule takes a bus at a time")
        row = {"mode": mode, "port": name, "direction": kind, "bits": len(ports),
               "max_before": float(first[1]), "min_before": float(first[2]),
               "max_after": float(first[1]), "min_after": float(first[2]),
               "setup_margin": None, "hold_margin": None}
        if low_setup and high_setup:
            low, high = max(low_setup), min(high_setup)
            if high <= low:
                fail(f"{mode}: {name} has no setup budget with margin on both sides ({low:.3f} to {high:.3f} ns)")
            row["max_after"] = round((low + high) / 2, 2)
            row["setup_margin"] = min(high - row["max_after"], row["max_after"] - low)
        if low_hold and high_hold:
            low, high = max(low_hold), min(high_hold)
            if high <= low:
                fail(f"{mode}: {name} has no hold budget with margin on both sides ({low:.3f} to {high:.3f} ns)")
            row["min_after"] = round((low + high) / 2, 2)
            row["hold_margin"] = min(high - row["min_after"], row["min_after"] - low)
        results.append(row)
    return results


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def block(mode, rows, sources):
    lines = [BEGIN,
             f"# Second budget, generated by flow/lib/budgets.py from {sources}.",
             "# Each bus sits in the middle between what the partition alone and the",
             "# worst of the four placed instances allow (doc/spec.rst, port budgets).",
             "# Do not edit: run make budgets."]
    for row in rows:
        command = "set_input_delay " if row["direction"] == "input" else "set_output_delay"
        target = f"[get_ports {{{row['port']}}}]"
        lines.append(f"{command} {{*}}$outside -max {row['max_after']:.2f} {target}")
        lines.append(f"{command} {{*}}$outside -min {row['min_after']:.2f} {target}")
    lines.append(END)
    return "\n".join(lines)


def toml_block(rows, sources):
    """Sign-off's port bars for the same budgets: a loosest entry for every
    port, then one entry a bus and mode, which can only tighten it."""
    lines = [BEGIN,
             f"# Second budget, generated by flow/lib/budgets.py from {sources}.",
             "# Do not edit: run make budgets."]
    loosest = {}
    for direction in ("input", "output"):
        chosen = [row for row in rows if row["direction"] == direction]
        loosest[direction] = (max(row["min_after"] for row in chosen), min(row["max_after"] for row in chosen))
    lines += ["[[timing.port]]", 'name = "*"',
              f"input_ns = [{loosest['input'][0]:.2f}, {loosest['input'][1]:.2f}]",
              f"output_ns = [{loosest['output'][0]:.2f}, {loosest['output'][1]:.2f}]",
              'driver = "sg13g2_buf_4"', "load_ff = 10", 'against = "mean"']
    for row in rows:
        base = row["port"].replace("[*]", "")
        pattern = f"{base}*" if row["port"].endswith("[*]") else base
        key = "input_ns" if row["direction"] == "input" else "output_ns"
        lines += ["", "[[timing.port]]", f'name = "{pattern}"', f'modes = ["{row["mode"]}"]',
                  f"{key} = [{row['min_after']:.2f}, {row['max_after']:.2f}]"]
    lines.append(END)
    return "\n".join(lines)


def rewrite(mode, text, path=None):
    path = path or f"constraints/demod_ant.{mode}.sdc"
    with open(path) as handle:
        content = handle.read()
    start, stop = content.find(BEGIN), content.find(END)
    if start < 0 or stop < start:
        fail(f"{path} has no generated block")
    content = content[:start] + text + content[stop + len(END):]
    with open(path, "w") as handle:
        handle.write(content)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--alone", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--sources", default="flat timing of the routed layouts")
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    all_rows = []
    texts = {}
    for mode in MODES:
        rows = derive(mode, args.flat, args.alone)
        texts[mode] = block(mode, rows, args.sources)
        all_rows += rows
    fields = ["mode", "port", "direction", "bits", "max_before", "min_before", "max_after", "min_after",
              "setup_margin", "hold_margin"]
    with open(args.record, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in all_rows:
            writer.writerow({key: (f"{value:.3f}" if isinstance(value, float) else
                                   "" if value is None else value) for key, value in row.items()})
    for row in all_rows:
        setup = "" if row["setup_margin"] is None else f"{row['setup_margin']:.3f}"
        hold = "" if row["hold_margin"] is None else f"{row['hold_margin']:.3f}"
        print(f"{row['mode']:5} {row['port']:16} max {row['max_before']:7.3f} -> {row['max_after']:7.2f}  "
              f"min {row['min_before']:6.3f} -> {row['min_after']:6.2f}  margins setup {setup:>6} hold {hold:>6}")
    if args.write:
        for mode, text in texts.items():
            rewrite(mode, text)
        rewrite(None, toml_block(all_rows, args.sources), "signoff/demod_ant.toml")
        print("budgets: constraints/demod_ant.func.sdc, .shift.sdc and the port bars of signoff/demod_ant.toml rewritten")


if __name__ == "__main__":
    main()
