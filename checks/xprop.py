#!/usr/bin/env python3
# ============================================================================
# xprop.py : four-state simulation of the top after reset
# ============================================================================

import json
import os
import re

import common
from common import CheckError

SIGNALS = ("tile_valid", "reg_ack", "gth_req", "gth_valid", "ctl_full", "ctl_ready", "ctl_bad", "ctl_exp",
           "ctl_idle", "ctl_err_short", "ctl_err_extra", "ctl_err_clash", "ctl_buf", "ctl_release")


def simulate(tally, variant, simulator, sources):
    folder = os.path.join(common.OUT, "xprop", variant)
    files = common.write_list(os.path.join(folder, "files.f"),
                              common.kit_models() + sources + ["checks/xprop_tb.sv"])
    log = common.run(common.tool(simulator) + ["-f", files, "--top", "xprop_tb"],
                     os.path.join(folder, "simulation.log"), cwd=folder)
    with open(log) as handle:
        text = handle.read()
    counts = {name: int(count) for name, count in re.findall(r"^XPROP signal (\w+) unknown (\d+)", text, re.M)}
    summary = re.search(r"^XPROP checked (\d+) clk cycles after reset, (\d+) other faults", text, re.M)
    if not summary or set(counts) != set(SIGNALS):
        raise CheckError(f"the {variant} simulation did not report every control signal, see {log}")
    firsts = {name: place for place, name in
              re.findall(r"^XPROP first unknown ((?:u_ant\d\.)?(\w+)\[\d+\] at \S+ ns)", text, re.M)}
    for name in SIGNALS:
        tally.item(f"{variant}/{name}", counts[name] == 0,
                   f"known in each of {summary.group(1)} cycles after reset" if counts[name] == 0
                   else f"{counts[name]} unknown bit-cycles, the first {firsts.get(name, name)}")
    other = re.findall(r"^XPROP no acknowledge.*", text, re.M)
    tally.item(f"{variant}/register read", not other, other[0][6:] if other else "acknowledged after reset")


def body(tally):
    with open(common.need("designs/demod_top.json")) as handle:
        design = json.load(handle)
    simulate(tally, "rtl", "CHECK_SIMULATOR", design["files"])

    # Case statements in the RTL can turn an unknown state into a known
    # output, so the netlists are run too.
    netlists = common.routed_netlists(tally)
    simulate(tally, "netlist", "CHECK_GATE_SIMULATOR",
             [netlists["demod_ant"]["netlist"], netlists["demod_top"]["netlist"]])


if __name__ == "__main__":
    common.main("xprop", body)
