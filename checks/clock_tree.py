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
    if os.path.exists(arrivals):
        os.remove(arrivals)
    common.run(common.tool("CHECK_TIMER") + ["checks/clock_tree.tcl"], os.path.join(out_dir, "session.log"),
               common.flat_env(inputs, "func", corner, out_dir))
    rows = []
    for pin, kind, late, early in common.read_tsv(arrivals, 4):
        rows.append((pin, kind, common.number(late, pin), common.number(early, pin)))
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


if __name__ == "__main__":
    common.main("clock_tree", body)
