#!/usr/bin/env python3
# ============================================================================
# clock_tree.py : flat clock insertion delay and skew of clk
# ============================================================================

import os

import common
from common import CheckError

INSERTION_LIMIT_NS = 5.1


def session(inputs, corner):
    out_dir = os.path.join(common.OUT, "clock_tree", corner)
    arrivals = os.path.join(out_dir, "arrivals.tsv")
    for stale in (arrivals, os.path.join(out_dir, "gates.tsv")):
        if os.path.exists(stale):
            os.remove(stale)
    common.run(common.tool("CHECK_TIMER") + ["checks/clock_tree.tcl"], os.path.join(out_dir, "session.log"),
               common.flat_env(inputs, "func", corner, out_dir))
    rows = []
    for pin, kind, late, early, branch in common.read_tsv(arrivals, 5):
        rows.append((pin, kind, common.number(late, pin), common.number(early, pin), branch))
    return rows


def owner(pin):
    head = pin.split("/")[0]
    return head if head in common.PARTITIONS else "top"


def body(tally):
    inputs = common.layout_inputs(tally)
    for corner in common.CORNERS:
        rows = session(inputs, corner)
        registers = [row for row in rows if row[1] == "register"]
        macros = [row for row in rows if row[1] == "macro"]
        if len(registers) < 1000:
            raise CheckError(f"only {len(registers)} register clock pins of clk at {corner}")
        if {owner(row[0]) for row in registers} != set(common.PARTITIONS) | {"top"}:
            raise CheckError(f"clk reaches registers in {sorted({owner(row[0]) for row in registers})} only")

        latest = max(registers + macros, key=lambda row: row[2])
        tally.item(f"insertion/{corner}", latest[2] <= INSERTION_LIMIT_NS,
                   f"{latest[2]:.3f} ns at most (limit {INSERTION_LIMIT_NS}), at {latest[0]}; "
                   f"{len(registers)} registers and {len(macros)} SRAM clock pins")

        late = [row[2] for row in registers]
        early = [row[3] for row in registers]
        tally.note(f"{corner}: register skew {max(late) - min(late):.3f} ns (late arrivals), "
                   f"{max(late) - min(early):.3f} ns latest late to earliest early")
        for place in ("top",) + common.PARTITIONS:
            own = [row[2] for row in registers if owner(row[0]) == place]
            tally.note(f"{corner}: {place:<6} registers {len(own):>5}, arrival {min(own):.3f} to {max(own):.3f} ns")
        write_branches(tally, corner, registers + macros)
        gates = []
        for name, clock, gated in common.read_tsv(os.path.join(common.OUT, "clock_tree", corner, "gates.tsv"), 3):
            gates.append((common.number(gated, name) - common.number(clock, name), name))
        if not gates:
            raise CheckError(f"no clock gate of the top at {corner}")
        entries = [delay for delay, name in gates if "g_entry[" in name]
        for delay, name in sorted(gates, reverse=True):
            if "g_entry[" not in name:
                tally.note(f"{corner}: gate {name}: {delay:.3f} ns from CLK to GCLK")
        if entries:
            tally.note(f"{corner}: gates of the 29 queue entries: {min(entries):.3f} to {max(entries):.3f} ns")


def write_branches(tally, corner, rows):
    """Clock pins, latest and earliest arrival of each branch of the top:
    the clock gate that feeds it, or free; the output queue's entries, and
    everything inside each partition, are taken together."""
    groups = {}
    for pin, kind, late, early, branch in rows:
        name = branch
        if "/g_entry[" in branch or branch.startswith("u_out_queue.g_entry["):
            name = "u_out_queue entries (29 gates)"
        if owner(pin) != "top":
            # Everything inside a partition hangs on its root gate
            name = f"{owner(pin)}, behind u_root_gate{owner(pin)[-1]}"
        elif kind == "macro":
            name = f"{branch} (SRAM clock pins)"
        groups.setdefault(name, []).append((late, early))
    path = os.path.join(common.OUT, "clock_tree", corner, "branches.tsv")
    with open(path, "w") as handle:
        handle.write("branch\tpins\tlatest_ns\tearliest_ns\n")
        for name in sorted(groups):
            values = groups[name]
            handle.write(f"{name}\t{len(values)}\t{max(v[0] for v in values):.3f}\t"
                         f"{min(v[0] for v in values):.3f}\n")
            tally.note(f"{corner}: branch {name}: {len(values)} clock pins, arrival "
                       f"{min(v[0] for v in values):.3f} to {max(v[0] for v in values):.3f} ns")


if __name__ == "__main__":
    common.main("clock_tree", body)
