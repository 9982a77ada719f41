#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat setup, hold and port slack of both levels
# ============================================================================

import csv
import os
import re
import subprocess

import common
from common import CheckError

MODES = ("func", "shift")

# Least recovery slack of the core reset's release at the slow corner, in
# ns, so that a move of the partitions' views cannot close it
RESET_RECOVERY_FLOOR = 2.0


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def session(inputs, mode, corner):
    out_dir = os.path.join(common.OUT, "flat_timing", mode, corner)
    for name in ("worst.tsv", "ports.tsv", "reset.tsv"):
        if os.path.exists(os.path.join(out_dir, name)):
            os.remove(os.path.join(out_dir, name))
    common.run(common.tool("CHECK_TIMER") + ["checks/flat_timing.tcl"], os.path.join(out_dir, "session.log"),
               common.flat_env(inputs, mode, corner, out_dir))
    worst = {kind: common.number(value, f"{out_dir}/worst.tsv")
             for kind, value in common.read_tsv(os.path.join(out_dir, "worst.tsv"), 2)}
    if set(worst) != {"setup", "hold"}:
        raise CheckError(f"{out_dir}/worst.tsv lacks setup or hold")
    ports = {}
    for instance, port, direction, setup, hold in common.read_tsv(os.path.join(out_dir, "ports.tsv"), 5):
        ports[(instance, port)] = (direction,
                                   common.number(setup, port) if setup else None,
                                   common.number(hold, port) if hold else None)
    return worst, ports, out_dir


def reset_release(tally, mode, corner, results):
    """Recovery and removal of the core reset's release, flat, and recovery
    into each partition through its rst_n pin."""
    out_dir = os.path.join(common.OUT, "flat_timing", mode, corner)
    found = {kind: common.number(value, f"{out_dir}/reset.tsv")
             for kind, value in common.read_tsv(os.path.join(out_dir, "reset.tsv"), 2)}
    for kind, floor in (("recovery", RESET_RECOVERY_FLOOR if corner == common.CORNERS[0] else 0.0),
                        ("removal", 0.0)):
        if kind not in found:
            tally.item(f"reset/{kind}/{corner}", False, "no path from the core reset synchroniser")
            continue
        tally.item(f"reset/{kind}/{corner}", found[kind] >= floor,
                   f"core reset release {kind} {found[kind]:.3f} ns (at least {floor:.1f})")
    if corner != common.CORNERS[0]:
        return
    for instance in common.PARTITIONS:
        direction, setup, hold = results.get((instance, "rst_n"), (None, None, None))
        if setup is None:
            tally.item(f"reset/partition/{instance}", False, "no timed path through rst_n")
            continue
        tally.item(f"reset/partition/{instance}", setup >= RESET_RECOVERY_FLOOR,
                   f"recovery through rst_n {setup:.3f} ns (at least {RESET_RECOVERY_FLOOR:.1f})")


def worst_place(report):
    """Partition, or the top, of the first path's endpoint in a report."""
    with open(common.need(report)) as handle:
        match = re.search(r"^Endpoint: (\S+)", handle.read(), re.M)
    if not match:
        raise CheckError(f"{report} holds no path")
    head = match.group(1).split("/")[0]
    return head if head in common.PARTITIONS else "the top"


# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
def budgets(mode, directions):
    ports_file = os.path.join(common.OUT, "flat_timing", "partition_ports.txt")
    with open(ports_file, "w") as handle:
        for port, direction in sorted(directions.items()):
            handle.write(f"{port} {direction}\n")
    sdc = common.need(f"constraints/demod_ant.{mode}.sdc")
    result = subprocess.run(["tclsh", "checks/port_budgets.tcl", sdc, ports_file], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{sdc} can't be read for port delays: {result.stderr.strip().splitlines()[0]}")
    found = {}
    for line in result.stdout.splitlines():
        port, kind, maximum, minimum = line.split("\t")
        found[port] = (kind, maximum, minimum)
    return found


def slack_text(value):
    return "" if value is None else f"{value:.3f}"


def write_table(rows):
    path = os.path.join(common.OUT, "port_budgets.csv")
    header = ["port", "direction", "mode", "delay_max_ns", "delay_min_ns"]
    header += [f"setup_{instance}_ns" for instance in common.PARTITIONS]
    header += [f"hold_{instance}_ns" for instance in common.PARTITIONS]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)

    titles = ["Port", "Direction", "Mode", "Delay max (ns)", "Delay min (ns)"]
    titles += [f"Setup {instance} (ns)" for instance in common.PARTITIONS]
    titles += [f"Hold {instance} (ns)" for instance in common.PARTITIONS]
    widths = [max(len(str(row[column])) for row in [titles] + rows) for column in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        "Partition port budgets and flat slack",
        "=====================================",
        "",
        "The table gives each partition port's delay in the partition constraints and the worst",
        "flat slack of the boundary paths through that port in every instance, at the slow corner",
        "for setup and at the worse of the slow and fast corners for hold. Scan ports are timed in",
        "the shift mode, all others in the functional mode. An empty cell is a port without a timed",
        "path in that mode (a constant, or the clock).",
        "",
        rule,
        "  ".join(name.ljust(width) for name, width in zip(titles, widths)).rstrip(),
        rule,
    ]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    with open(os.path.join(common.OUT, "port_budgets.rst"), "w") as handle:
        handle.write("\n".join(lines))
    return path


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def body(tally):
    inputs = common.layout_inputs(tally)
    for level, found in inputs.items():
        tally.note(f"{level}: {found['source']}")

    results = {}
    for mode in MODES:
        for corner in common.CORNERS:
            worst, ports, out_dir = session(inputs, mode, corner)
            results[(mode, corner)] = ports
            if mode == "func":
                reset_release(tally, mode, corner, ports)
            for kind, report in (("setup", "worst_setup.rpt"), ("hold", "worst_hold.rpt")):
                slack = worst[kind]
                where = worst_place(os.path.join(out_dir, report)) if slack < 0 else ""
                text = f"worst {kind} {slack:.3f} ns" + (f" in {where}" if where else "")
                tally.item(f"{kind}/{mode}/{corner}", slack >= 0, text)

    # The functional mode times every port but the scan ports, which only the
    # shift mode times.
    functional = results[("func", common.CORNERS[0])]
    directions = {port: direction for (instance, port), (direction, _, _) in functional.items()
                  if instance == common.PARTITIONS[0]}
    if len(directions) < 10:
        raise CheckError("the flat session found no partition ports")
    mode_budgets = {mode: budgets(mode, directions) for mode in MODES}

    rows = []
    worst_port = {}
    for port in sorted(directions, key=lambda name: [int(part) if part.isdigit() else part
                                                     for part in re.split(r"(\d+)", name)]):
        mode = "shift" if port.startswith("scan_") else "func"
        kind, maximum, minimum = mode_budgets[mode].get(port, ("", "", ""))
        if kind == "constant":
            maximum, minimum = f"case {maximum}", ""
        setups, holds = [], []
        for instance in common.PARTITIONS:
            slow = results[(mode, common.CORNERS[0])].get((instance, port))
            fast = results[(mode, common.CORNERS[1])].get((instance, port))
            if slow is None or fast is None:
                raise CheckError(f"no flat result for {instance}/{port}")
            setup = slow[1]
            hold_values = [value for value in (slow[2], fast[2]) if value is not None]
            hold = min(hold_values) if hold_values else None
            if port == "clk":
                setup = hold = None
            setups.append(setup)
            holds.append(hold)
            for check, value in (("setup", setup), ("hold", hold)):
                if value is None:
                    continue
                if (instance, check) not in worst_port or value < worst_port[(instance, check)][0]:
                    worst_port[(instance, check)] = (value, port)
        rows.append([port, directions[port], mode, maximum, minimum]
                    + [slack_text(value) for value in setups] + [slack_text(value) for value in holds])

    table = write_table(rows)
    unbudgeted = [row[0] for row in rows if row[3] == "" and row[0] != "clk"]
    tally.item("budgets", not unbudgeted,
               f"{len(rows)} ports, each but clk with a delay or a constant in the partition constraints"
               if not unbudgeted else f"no delay for {', '.join(unbudgeted[:6])}")
    for instance in common.PARTITIONS:
        for check in ("setup", "hold"):
            if (instance, check) not in worst_port:
                tally.item(f"ports/{check}/{instance}", False, "no port path is timed")
                continue
            value, port = worst_port[(instance, check)]
            tally.item(f"ports/{check}/{instance}", value >= 0, f"worst port {port} at {value:.3f} ns")
    tally.note(f"table in {table} and port_budgets.rst")


if __name__ == "__main__":
    common.main("flat_timing", body)
