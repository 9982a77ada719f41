#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================

import os
import re

import common
import netlist
from common import CheckError

CHAINS = 21
PARTITION_CHAINS = 4
PATTERN_MARGIN = 64


# ----------------------------------------------------------------------------
# Chains in the netlists
# ----------------------------------------------------------------------------
def plain(path):
    return path.replace("\\", "").replace(".", "/")


def taken_spares():
    """Spares that the top's metal-only change took, by layout name: a taken
    flip-flop carries its register's name."""
    folder = os.path.join(common.BUILD, "demod_top", "metal")
    table = os.path.join(folder, "spares_used.csv")
    if not os.path.isfile(table):
        return set(), set()
    renamed = dict(line.split() for line in open(common.need(os.path.join(folder, "layout", "renamed.txt")))
                   if line.strip())
    taken = {plain(renamed.get(row.split(",")[1], row.split(",")[1]))
             for row in open(table).read().splitlines()[1:] if row}
    return taken, {plain(register) for register in renamed.values()}
def trace_chain(flat, chain):
    """Scan flip-flops from scan_in[chain] to scan_out[chain], in order.

    The walk passes single-input cells (buffers, delay cells), so a scan
    path through logic or to two flip-flops at once ends the chain there.
    """
    end = flat.find(f"scan_out[{chain}]")
    net = flat.find(f"scan_in[{chain}]")
    flops = []
    seen = set()
    while net != end:
        if net in seen:
            raise CheckError(f"chain {chain} loops after {len(flops)} flip-flops")
        seen.add(net)
        following = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current == end:
                following.append(None)
            for path, pin in flat.loads.get(current, ()):
                if flat.is_sequential(path):
                    if pin == "SCD":
                        following.append(path)
                elif len(flat.inputs(path)) == 1:
                    stack += [flat.pin_net(path, out) for out in flat.outputs(path)]
        if len(following) != 1:
            return flops, f"after {len(flops)} flip-flops the scan path has {len(following)} successors"
        if following[0] is None:
            break
        flops.append(following[0])
        net = flat.pin_net(following[0], "Q")
    return flops, ""


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(inputs, shifts):
    folder = os.path.join(common.OUT, "scan_shift")
    os.makedirs(folder, exist_ok=True)
    files = common.write_list(os.path.join(folder, "files.f"), common.kit_models() + [
        inputs["demod_ant"]["netlist"], inputs["demod_top"]["netlist"], "checks/scan_shift_tb.sv"])
    log = common.run(common.tool("CHECK_GATE_SIMULATOR") + ["-f", files, "--top", "scan_shift_tb",
                                                            f"+shifts={shifts}"],
                     os.path.join(folder, "simulation.log"), cwd=folder)
    measured = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SCAN chain (\d+) length (\d+|none)", line)
            if match:
                measured[int(match.group(1))] = None if match.group(2) == "none" else int(match.group(2))
            elif line.startswith("SCAN FAIL"):
                raise CheckError(line.strip())
    if len(measured) != CHAINS:
        raise CheckError(f"the simulation reported {len(measured)} of {CHAINS} chains, see {log}")
    return measured


def body(tally):
    inputs = common.routed_netlists(tally)
    flat = netlist.Flat(inputs["demod_top"]["netlist"], inputs["demod_ant"]["netlist"], "demod_ant",
                        common.MACROS["demod_top"])
    expected = {}
    for chain in range(CHAINS):
        flops, fault = trace_chain(flat, chain)
        expected[chain] = (len(flops), fault)
    # Spare flip-flops stay off the chains by design (specification, 3.10),
    # also those that a metal-only change took and renamed after its registers
    taken, changed = taken_spares()
    scan_flops = [path for path in flat.cells if flat.is_sequential(path) and "SCD" in flat.cells[path][1]
                  and not path.split("/")[-1].startswith("spare_") and plain(path) not in changed]
    in_chains = sum(length for length, _ in expected.values())
    tally.item("stitched", in_chains == len(scan_flops),
               f"{in_chains} of {len(scan_flops)} scan flip-flops lie on the {CHAINS} chains"
               + (f", and {len(changed)} spare flip-flops of a change off them" if changed else ""))
    if taken:
        faults = lambda paths: sum(2 * len(flat.cells[path][1]) for path in paths)
        used = [path for path in flat.cells if plain(path) in taken]
        if len(used) != len(taken):
            raise CheckError(f"{len(used)} of the {len(taken)} spares that the change took are in the netlist")
        everything = [path for path in flat.cells if not path.startswith("u_ant")]
        tally.note(f"the change's {len(used)} spare cells hold {faults(used)} stuck-at faults on their pins, "
                   f"{100 * faults(used) / faults(everything):.3f}% of the top's own {faults(everything)}; "
                   "their flip-flops are off the chains, so these are counted as outside scan test")

    longest = max(length for length, _ in expected.values())
    shifts = 2 * longest + PATTERN_MARGIN
    measured = simulate(inputs, shifts)
    for chain in range(CHAINS):
        length, fault = expected[chain]
        found = measured[chain]
        owner = f"u_ant{chain // PARTITION_CHAINS} chain {chain % PARTITION_CHAINS}" \
            if chain < len(common.PARTITIONS) * PARTITION_CHAINS else "top"
        if fault:
            returned = "no intact pattern" if found is None else f"it after {found} shifts"
            tally.item(f"chain {chain}", False, f"{owner}: {fault}, and the simulation returns {returned}")
        elif found is None:
            tally.item(f"chain {chain}", False, f"{owner}: no delay returns the pattern intact "
                                                f"({length} flip-flops in the netlist, {shifts} shifts)")
        else:
            tally.item(f"chain {chain}", found == length,
                       f"{owner}: {found} shifts, {length} flip-flops in the netlist, "
                       f"{shifts - found + 1} pattern bits returned intact")


if __name__ == "__main__":
    common.main("scan_shift", body)
