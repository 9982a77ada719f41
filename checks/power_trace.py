#!/usr/bin/env python3
# ============================================================================
# power_trace.py : the top's own power, the check's against sign-off's
# ============================================================================
# On the netlists and parasitics that sign-off exported, at the typical
# corner, the top's own standard cells are counted by group (clock-tree
# cells, clock gates, flip-flops, other logic) in several sessions:
#
#   check/vcd     the check's timer, activity from the workload dump
#   check/signoff the check's timer, activity from sign-off's own file
#   open/signoff  the open timer that sign-off runs, sign-off's activity
#   open/vcd      the open timer, the dump's activity as the check's timer
#                 read it (written out in the form of sign-off's file)
#   signoff       sign-off's own table of instances (full-load window)
#
# check/vcd and check/signoff differ only in activity, check/signoff and
# open/signoff only in the power engine. It reports figures and judges nothing; runs/C06 reads them. Both windows of the dump are counted, so that the idle share
# can be given under either engine. Writes BUILD/checks/power_trace/.

import csv
import os
import re

import common
import idle_power
from common import CheckError

GROUPS = ("clock tree", "clock gates", "flip-flops", "logic")


def group(name, cell):
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if "lgcp" in cell:
        return "clock gates"
    if "dfrbp" in cell:
        return "flip-flops"
    return "logic"


def load(path, kinds=("internal_w", "switching_w", "leakage_w")):
    """Instances of the top's own cells (SRAMs and partitions left out)."""
    rows = {}
    with open(common.need(path)) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("RM_") or row["cell"] == "demod_ant" or row["instance"].startswith("u_ant"):
                continue
            rows[row["instance"].replace("/", ".")] = (row["cell"], [float(row[kind]) for kind in kinds])
    if not rows:
        raise CheckError(f"{path} lists no cell of the top")
    return rows


def totals(rows):
    table = {name: [0.0, 0.0, 0.0] for name in GROUPS}
    for name, (cell, values) in rows.items():
        for index, value in enumerate(values):
            table[group(name, cell)][index] += value
    return table


def session(inputs, folder, name, timer, activity, window=None, dump=None, export=None):
    out_dir = os.path.join(folder, name)
    env = common.flat_env(inputs, "func", common.POWER_CORNER, out_dir)
    env["TRACE_ACTIVITY"] = activity
    if export:
        env["TRACE_EXPORT"] = export
    if window:
        scale = idle_power.dump_scale(dump)
        env.update({"CHECK_VCD": dump, "CHECK_VCD_SCOPE": idle_power.SCOPE,
                    "CHECK_BEGIN": str(round(window[0] * scale)), "CHECK_END": str(round(window[1] * scale))})
    common.run(timer + ["checks/power_trace.tcl"], os.path.join(out_dir, "session.log"), env)
    with open(common.need(os.path.join(out_dir, "annotation.rpt"))) as handle:
        annotation = " ".join(handle.read().split())
    return load(os.path.join(out_dir, "instances.tsv")), annotation


def body(tally):
    inputs = common.layout_inputs(tally, (common.POWER_CORNER,))
    folder = os.path.join(common.OUT, "power_trace")
    os.makedirs(folder, exist_ok=True)
    dump = os.path.abspath(os.path.join(folder, "workload.vcd"))
    if os.environ.get("TRACE_REUSE_DUMP") and os.path.isfile(dump):
        # A dump left by a run that stopped, with the figures of its log
        gate = idle_power.figures(os.path.join(folder, "netlist.log"))
    else:
        windows = idle_power.workload_rtl(folder)
        gate = idle_power.workload_netlist(inputs, folder, windows, dump)
    full = (gate["full_start_ns"], gate["full_end_ns"])
    idle = (gate["idle_start_ns"], gate["idle_end_ns"])

    check_timer = common.tool("CHECK_TIMER")
    open_timer = common.tool("TRACE_OPEN_TIMER")
    signoff = common.signoff_dir("demod_top")
    activity = common.need(os.path.join(signoff, "activity", "activity.tcl"))

    results = {}
    notes = {}
    exported = {window: os.path.abspath(os.path.join(folder, f"activity_{window}.tcl")) for window in ("full", "idle")}
    # The open timer can't read a window of a dump, so the check's timer
    # writes each window's activity in the form of sign-off's file.
    for name, timer, source, window, export in (
            ("check/vcd/full", check_timer, "vcd", full, exported["full"]),
            ("check/vcd/idle", check_timer, "vcd", idle, exported["idle"]),
            ("check/signoff/full", check_timer, os.path.abspath(activity), None, None),
            ("open/signoff/full", open_timer, os.path.abspath(activity), None, None),
            ("open/vcd/full", open_timer, exported["full"], None, None),
            ("open/vcd/idle", open_timer, exported["idle"], None, None)):
        results[name], notes[name] = session(inputs, folder, name.replace("/", "_"), timer, source, window, dump,
                                             export)
        tally.note(f"{name}: annotation {notes[name]}")
    results["signoff/full"] = load(os.path.join(signoff, "power", "instances.tsv"))
    os.remove(dump)

    # Table by group
    lines = ["session,group,internal_mw,switching_mw,leakage_mw,total_mw"]
    summary = {}
    for name, rows in results.items():
        table = totals(rows)
        for part in GROUPS:
            values = table[part]
            lines.append(f"{name},{part}," + ",".join(f"{1e3 * v:.4f}" for v in values) + f",{1e3 * sum(values):.4f}")
        summary[name] = [sum(table[part][index] for part in GROUPS) for index in range(3)]
        lines.append(f"{name},all," + ",".join(f"{1e3 * v:.4f}" for v in summary[name])
                     + f",{1e3 * sum(summary[name]):.4f}")
    with open(os.path.join(folder, "groups.csv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # The forty largest instances in sign-off's table, in each session
    largest = sorted(results["signoff/full"].items(), key=lambda item: -sum(item[1][1]))[:40]
    with open(os.path.join(folder, "largest.csv"), "w") as handle:
        handle.write("instance,cell,signoff_mw,open_signoff_activity_mw,check_signoff_activity_mw,check_vcd_mw\n")
        for name, (cell, values) in largest:
            handle.write(",".join([name, cell, f"{1e3 * sum(values):.4f}"] + [
                f"{1e3 * sum(results[key][name][1]):.4f}" if name in results[key] else "--"
                for key in ("open/signoff/full", "check/signoff/full", "check/vcd/full")]) + "\n")

    def total(name):
        return 1e3 * sum(summary[name])

    # Activity: the same engine with either activity
    spread = abs(total("check/vcd/full") - total("check/signoff/full")) / total("check/signoff/full")
    tally.note(f"activity: the check's engine reads {total('check/vcd/full'):.3f} mW from the dump and "
               f"{total('check/signoff/full'):.3f} mW from sign-off's activity ({100 * spread:.1f}% apart)")
    # Engine: both timers on sign-off's activity, against sign-off's table
    spread = abs(total("open/signoff/full") - total("signoff/full")) / total("signoff/full")
    tally.note(f"engine: on sign-off's activity the open timer reads {total('open/signoff/full'):.3f} mW, "
               f"sign-off {total('signoff/full'):.3f} mW ({100 * spread:.1f}% apart), the check's engine "
               f"{total('check/signoff/full'):.3f} mW")
    for engine in ("check", "open"):
        share = 100.0 * total(f"{engine}/vcd/idle") / total(f"{engine}/vcd/full")
        tally.note(f"{engine} engine: the top's cells {total(f'{engine}/vcd/full'):.3f} mW full load, "
                   f"{total(f'{engine}/vcd/idle'):.3f} mW idle ({share:.1f}%)")
    tally.note(f"tables in {folder}/groups.csv and {folder}/largest.csv")


if __name__ == "__main__":
    common.main("power_trace", body)
