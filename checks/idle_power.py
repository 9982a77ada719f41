#!/usr/bin/env python3
# ============================================================================
# idle_power.py : standard-cell idle power over full-load power
# ============================================================================

import json
import os
import re

import common
from common import CheckError

IDLE_LIMIT_PCT = 15.0
# Release power bars: release 1.6's figures (run C14), at the table's
# resolution of 1 uW
TOP_IDLE_LIMIT_MW = 2.219
BLOCK_FULL_LIMIT_MW = 40.629
MARGIN_NS = 100
WINDOWS = {"full": ("full_start_ns", "full_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
FAST_CORNER = "fast_1p32V_m40C"
TABLE = (("full", common.POWER_CORNER), ("idle", common.POWER_CORNER), ("full", FAST_CORNER))
SCOPE = "power_dump/bench/dut"


# ----------------------------------------------------------------------------
# Workload runs
# ----------------------------------------------------------------------------
def figures(log):
    with open(common.need(log)) as handle:
        text = handle.read()
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise CheckError(f"the workload did not pass, see {log}")
    found = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)", text, re.M)}
    missing = [name for pair in WINDOWS.values() for name in pair if name not in found]
    if missing:
        raise CheckError(f"{log} gives no {', '.join(missing)}")
    return found


def design_json():
    with open(common.need("designs/demod_top.json")) as handle:
        return json.load(handle)


def period_plusarg():
    return f"+period_ns={design_json()['clocks'][0]['period_ns']}"


def workload_rtl(folder):
    """Window times from the workload on the RTL, which runs in seconds."""
    design = design_json()
    files = common.write_list(os.path.join(folder, "rtl.f"),
                              common.kit_models() + design["files"] + design["bench"]["files"])
    log = common.run(common.tool("CHECK_SIMULATOR") + ["-f", files, "--top", design["bench"]["top"],
                                                       "+test=workload", period_plusarg()],
                     os.path.join(folder, "rtl.log"))
    return figures(log)


def workload_netlist(inputs, folder, windows, dump):
    files = common.write_list(os.path.join(folder, "netlist.f"),
                              common.kit_models() + [inputs["demod_ant"]["netlist"], inputs["demod_top"]["netlist"],
                                                     "tb/demod_top_tb.sv", "checks/power_dump.sv"])
    spans = []
    for start, end in WINDOWS.values():
        spans += [f"+{start}={windows[start] - MARGIN_NS}", f"+{end}={windows[end] + MARGIN_NS}"]
    log = common.run(common.tool("CHECK_GATE_SIMULATOR") + ["-f", files, "--top", "power_dump", "+test=workload",
                                                            period_plusarg(), f"+dump={dump}"] + spans,
                     os.path.join(folder, "netlist.log"))
    return figures(log)


# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------
def dump_scale(dump):
    """VCD time steps in a nanosecond."""
    with open(common.need(dump)) as handle:
        head = handle.read(4096)
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", head)
    if not match:
        raise CheckError(f"{dump} has no timescale")
    steps = {"s": 1e-9, "ms": 1e-6, "us": 1e-3, "ns": 1.0, "ps": 1e3, "fs": 1e6}
    return steps[match.group(2)] / int(match.group(1))


def window_power(inputs, folder, dump, name, begin_ns, end_ns, corner=common.POWER_CORNER):
    out_dir = os.path.join(folder, name)
    for report in ("power.json", "annotation.rpt", "branches.tsv"):
        if os.path.exists(os.path.join(out_dir, report)):
            os.remove(os.path.join(out_dir, report))
    scale = dump_scale(dump)
    env = common.flat_env(inputs, "func", corner, out_dir)
    env.update({"CHECK_VCD": dump, "CHECK_VCD_SCOPE": SCOPE,
                "CHECK_BEGIN": str(round(begin_ns * scale)), "CHECK_END": str(round(end_ns * scale))})
    change = change_cells()
    if change:
        os.makedirs(out_dir, exist_ok=True)
        with open(os.path.join(out_dir, "change_cells.txt"), "w") as handle:
            handle.write("\n".join(change) + "\n")
        env["CHECK_CHANGE_CELLS"] = os.path.abspath(os.path.join(out_dir, "change_cells.txt"))
    common.run(common.tool("CHECK_TIMER") + ["checks/idle_power.tcl"], os.path.join(out_dir, "session.log"), env)
    with open(common.need(os.path.join(out_dir, "power.json"))) as handle:
        groups = json.load(handle)
    with open(common.need(os.path.join(out_dir, "annotation.rpt"))) as handle:
        text = handle.read()
    read = re.search(r"^vcd\s+(\d+)", text, re.M)
    unread = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not read or not unread:
        raise CheckError(f"{out_dir}/annotation.rpt can't be read")
    share = 100.0 * int(read.group(1)) / max(1, int(read.group(1)) + int(unread.group(1)))
    cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    return cells, groups, share, by_level(out_dir, groups)


KINDS = ("internal", "switching", "leakage")


def by_level(out_dir, groups):
    """Standard cells and SRAMs of the partitions (all four) and of the top,
    and of the whole block, each as internal, switching and leakage in W."""
    def load(name):
        with open(common.need(os.path.join(out_dir, name))) as handle:
            entries = json.load(handle)
        if not entries:
            raise CheckError(f"{out_dir}/{name} lists no instance")
        return entries

    def total(entries):
        return {kind: sum(entry[kind] for entry in entries) for kind in KINDS}

    partitions, srams = load("partitions.json"), load("srams.json")
    if len(srams) != 19:
        raise CheckError(f"{out_dir}/srams.json lists {len(srams)} SRAMs, not 19")
    ant_srams = [entry for entry in srams if entry["name"].split("/")[0] in common.PARTITIONS]
    if len(ant_srams) != 16:
        raise CheckError(f"{out_dir}/srams.json places {len(ant_srams)} SRAMs in the partitions, not 16")
    whole = {kind: groups["Total"][kind] - groups["Pad"][kind] for kind in KINDS}
    whole_srams = {kind: groups["Macro"][kind] for kind in KINDS}
    ant_all, ant_sram = total(partitions), total(ant_srams)
    ant_cells = {kind: ant_all[kind] - ant_sram[kind] for kind in KINDS}
    top_sram = {kind: whole_srams[kind] - ant_sram[kind] for kind in KINDS}
    top_cells = {kind: whole[kind] - whole_srams[kind] - ant_cells[kind] for kind in KINDS}
    whole_cells = {kind: whole[kind] - whole_srams[kind] for kind in KINDS}
    return {("partitions", "cells"): ant_cells, ("partitions", "SRAMs"): ant_sram,
            ("top", "cells"): top_cells, ("top", "SRAMs"): top_sram,
            ("block", "cells"): whole_cells, ("block", "SRAMs"): whole_srams}


def change_cells():
    """Cells of the top's metal-only change: the spares it took, a taken
    flip-flop by its register's name."""
    folder = os.path.join(common.BUILD, "demod_top", "metal")
    table = os.path.join(folder, "spares_used.csv")
    if not os.path.isfile(table):
        return []
    with open(common.need(os.path.join(folder, "layout", "renamed.txt"))) as handle:
        renamed = dict(line.split() for line in handle if line.strip())
    with open(table) as handle:
        return sorted(renamed.get(row.split(",")[1], row.split(",")[1]) for row in handle.read().splitlines()[1:] if row)


def change_power(out_dir):
    """Power of the change's cells in W, or None for a build without one."""
    path = os.path.join(out_dir, "change.json")
    if not change_cells():
        return None
    with open(common.need(path)) as handle:
        entries = json.load(handle)
    if len(entries) != len(change_cells()):
        raise CheckError(f"{path} lists {len(entries)} of the change's {len(change_cells())} cells")
    return sum(sum(entry[kind] for kind in KINDS) for entry in entries)


def spare_power(out_dir):
    """Power of the spare cells in W, the top's and the four partitions'."""
    with open(common.need(os.path.join(out_dir, "spares.json"))) as handle:
        entries = json.load(handle)
    if not entries:
        raise CheckError(f"{out_dir}/spares.json lists no spare cell")
    totals = {"top": 0.0, "partitions": 0.0, "count": len(entries)}
    for entry in entries:
        level = "partitions" if entry["name"].split("/")[0] in common.PARTITIONS else "top"
        totals[level] += sum(entry[kind] for kind in KINDS)
    return totals


def branch_power(out_dir):
    """Power of the top's own cells in W by clock branch, from the session's
    table of every instance."""
    totals = {}
    for name, master, group, internal, switching, leakage, total in common.read_tsv(
            os.path.join(out_dir, "branches.tsv"), 7):
        if group.startswith("u_out_queue.g_entry[") or group.startswith("u_out_queue/g_entry["):
            group = "u_out_queue entries (29 gates)"
        totals[group] = totals.get(group, 0.0) + common.number(total, name)
    if "free" not in totals:
        raise CheckError(f"{out_dir}/branches.tsv has no register on the free clock")
    return totals


def write_branch_table(branches):
    names = sorted(set(branches["full"]) | set(branches["idle"]),
                   key=lambda name: (name in ("free", "logic"), -branches["idle"].get(name, 0.0)))
    rows = [[name, f"{1e3 * branches['full'].get(name, 0.0):.3f}", f"{1e3 * branches['idle'].get(name, 0.0):.3f}"]
            for name in names]
    titles = ["Branch (clock gate)", "Full load (mW)", "Idle (mW)"]
    widths = [max(len(row[column]) for row in [titles] + rows) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(t.ljust(w) for t, w in zip(titles, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", "The top's own standard cells: registers and clock gates by the branch of their clock pin,",
              "clock buffers by the branch they drive, 'logic' for the rest; corner " + common.POWER_CORNER + "."]
    with open(os.path.join(common.OUT, "power_branches.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_power_table(levels, windows):
    rows = []
    for window, corner in TABLE:
        for (level, part), values in levels[(window, corner)].items():
            rows.append([window, corner, level, part] + [f"{1e3 * values[kind]:.3f}" for kind in KINDS]
                        + [f"{1e3 * sum(values.values()):.3f}"])
    with open(os.path.join(common.OUT, "power_table.csv"), "w") as handle:
        handle.write("window,corner,level,part,internal_mw,switching_mw,leakage_mw,total_mw\n")
        for row in rows:
            handle.write(",".join(row) + "\n")
    titles = ["Window", "Corner", "Level", "Part", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]
    widths = [max(len(str(row[column])) for row in [titles] + rows) for column in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(t.ljust(w) for t, w in zip(titles, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", f"Windows of the workload run (ns): "
              + ", ".join(f"{name} {windows[name][0]} to {windows[name][1]}" for name in WINDOWS),
              "Activity from the workload run on the final netlists, partitions counted all four together;",
              f"the full-load window at {FAST_CORNER} too, with that corner's parasitics (the supply's worst case)."]
    with open(os.path.join(common.OUT, "power_table.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def body(tally):
    inputs = common.layout_inputs(tally, (common.POWER_CORNER, FAST_CORNER))
    folder = os.path.join(common.OUT, "idle_power")
    os.makedirs(folder, exist_ok=True)
    dump = os.path.abspath(os.path.join(folder, "workload.vcd"))

    windows = workload_rtl(folder)
    gate = workload_netlist(inputs, folder, windows, dump)
    moved = [name for pair in WINDOWS.values() for name in pair if gate[name] != windows[name]]
    tally.item("workload", not moved,
               "passes on the netlists with the RTL's windows" if not moved
               else f"the netlists move {', '.join(moved)}, so the dump misses part of a window")

    power = {}
    levels = {}
    branches = {}
    for name, (start, end) in WINDOWS.items():
        cells, groups, share, levels[(name, common.POWER_CORNER)] = window_power(inputs, folder, dump, name,
                                                                                 gate[start], gate[end])
        branches[name] = branch_power(os.path.join(folder, name))
        spares = spare_power(os.path.join(folder, name))
        tally.note(f"{name:<4} spare cells: top {1e3 * spares['top']:.4f} mW, partitions (all four) "
                   f"{1e3 * spares['partitions']:.4f} mW, {spares['count']} cells")
        change = change_power(os.path.join(folder, name))
        if change is not None:
            tally.note(f"{name:<4} the metal-only change's {len(change_cells())} cells: {1e3 * change:.4f} mW")
        power[name] = cells
        tally.item(f"activity/{name}", share >= 95.0, f"{share:.1f}% of pins annotated from the dump")
        tally.note(f"{name:<4} {gate[start]}-{gate[end]} ns: cells {1e3 * cells:.3f} mW "
                   f"(sequential {1e3 * groups['Sequential']['total']:.3f}, combinational "
                   f"{1e3 * groups['Combinational']['total']:.3f}, clock {1e3 * groups['Clock']['total']:.3f}), "
                   f"macros {1e3 * groups['Macro']['total']:.3f} mW left out")
    start, end = WINDOWS["full"]
    cells, groups, share, levels[("full", FAST_CORNER)] = window_power(inputs, folder, dump, "full_fast",
                                                                       gate[start], gate[end], FAST_CORNER)
    tally.item("activity/full_fast", share >= 95.0, f"{share:.1f}% of pins annotated from the dump")
    tally.note(f"full at {FAST_CORNER}: cells {1e3 * cells:.3f} mW, macros {1e3 * groups['Macro']['total']:.3f} mW")
    write_power_table(levels, {name: (gate[start], gate[end]) for name, (start, end) in WINDOWS.items()})
    tally.note(f"power by level in {os.path.join(common.OUT, 'power_table.rst')}")
    write_branch_table(branches)
    tally.note(f"the top's cells by clock branch in {os.path.join(common.OUT, 'power_branches.rst')}")
    if power["full"] <= 0:
        raise CheckError("full-load power is not above zero")
    ratio = 100.0 * power["idle"] / power["full"]
    tally.item("idle/full", ratio <= IDLE_LIMIT_PCT,
               f"{ratio:.1f}% (limit {IDLE_LIMIT_PCT:.0f}): idle {1e3 * power['idle']:.3f} mW over full load "
               f"{1e3 * power['full']:.3f} mW, standard cells at {common.POWER_CORNER}")
    top_idle = 1e3 * sum(levels[("idle", common.POWER_CORNER)][("top", "cells")].values())
    tally.item("release/top idle", round(top_idle, 3) <= TOP_IDLE_LIMIT_MW,
               f"the top's own cells {top_idle:.3f} mW in the idle window (at most {TOP_IDLE_LIMIT_MW:.3f}, "
               f"release 1.6)")
    block_full = 1e3 * (sum(levels[("full", common.POWER_CORNER)][("block", "cells")].values())
                        + sum(levels[("full", common.POWER_CORNER)][("block", "SRAMs")].values()))
    tally.item("release/block full", round(block_full, 3) <= BLOCK_FULL_LIMIT_MW,
               f"the whole block {block_full:.3f} mW at full load, cells and SRAMs (at most "
               f"{BLOCK_FULL_LIMIT_MW:.3f}, release 1.6)")
    os.remove(dump)


if __name__ == "__main__":
    common.main("idle_power", body)
