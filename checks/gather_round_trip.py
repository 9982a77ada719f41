#!/usr/bin/env python3
# ============================================================================
# gather_round_trip.py : register stages and slack of the gather round trip
# ============================================================================

import csv
import os

import common
import netlist
from common import CheckError

ROUND_TRIP = 9
SEARCH_LIMIT = 16

# Scan and asynchronous reset pins carry no functional stage.
NOT_FUNCTIONAL = {"SCD", "SCE", "RESET_B", "SET_B"}


# ----------------------------------------------------------------------------
# Stages in the netlists
# ----------------------------------------------------------------------------
def port_nets(flat, instance, port):
    return [flat.port_net(instance, bit) for bit in flat.partition.bits(port)]


def output_nets(flat, cells):
    return [flat.pin_net(path, pin) for path in cells for pin in flat.outputs(path)]


def forward(flat, instance, issue, returns):
    """Stage of each register inside the instance and of each return register,
    counted from the issue registers, with the input pins that each is reached on."""
    inside = instance + "/"
    stage, pins, frontier = {}, {}, set(issue)
    for step in range(1, SEARCH_LIMIT + 1):
        reached = set()
        for path, pin in flat.fanout_endpoints(output_nets(flat, frontier), NOT_FUNCTIONAL):
            if path not in returns and not path.startswith(inside):
                continue
            if stage.get(path, step) == step:
                pins.setdefault(path, set()).add(pin)
                if path not in stage and path not in returns and not flat.is_gate(path):
                    reached.add(path)
                stage[path] = step
        frontier = reached
        if not frontier:
            break
    return stage, pins


def backward(flat, instance, returns, limit):
    """Stages from each register inside the instance to the return registers."""
    inside = instance + "/"
    distance, frontier = {path: 0 for path in returns}, set(returns)
    for step in range(1, limit + 1):
        nets = [flat.pin_net(path, pin) for path in frontier for pin in flat.inputs(path, NOT_FUNCTIONAL)]
        frontier = {path for path in flat.fanin_startpoints(nets)
                    if path.startswith(inside) and path not in distance and not flat.is_gate(path)}
        for path in frontier:
            distance[path] = step
    return distance


# ----------------------------------------------------------------------------
# Slack at the register pins
# ----------------------------------------------------------------------------
def endpoint_slack(inputs, corner):
    out_dir = os.path.join(common.OUT, "gather_round_trip", corner)
    table = os.path.join(out_dir, "endpoints.tsv")
    if os.path.exists(table):
        os.remove(table)
    common.run(common.tool("CHECK_TIMER") + ["checks/gather_round_trip.tcl"], os.path.join(out_dir, "session.log"),
               common.flat_env(inputs, "func", corner, out_dir))
    slack = {}
    for pin, setup, hold in common.read_tsv(table, 3):
        slack[pin] = (common.number(setup, pin) if setup else None, common.number(hold, pin) if hold else None)
    return slack


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def body(tally):
    inputs = common.layout_inputs(tally)
    flat = netlist.Flat(inputs["demod_top"]["netlist"], inputs["demod_ant"]["netlist"], "demod_ant",
                        common.MACROS["demod_top"])
    if sorted(flat.partitions) != list(common.PARTITIONS):
        raise CheckError(f"the top holds partitions {flat.partitions}")
    slack = {corner: endpoint_slack(inputs, corner) for corner in common.CORNERS}

    rows = []
    for instance in common.PARTITIONS:
        issue = flat.fanin_startpoints(port_nets(flat, instance, "gth_bin"))
        returns = {path for path, _ in flat.fanout_endpoints(port_nets(flat, instance, "gth_data"))
                   if not path.startswith(instance + "/")}
        if len(issue) < 10 or len(returns) < 32:
            raise CheckError(f"{instance}: {len(issue)} issue and {len(returns)} return registers found")

        stage, pins = forward(flat, instance, issue, returns)
        counts = sorted({stage[path] for path in returns if path in stage})
        missing = [path for path in returns if path not in stage]
        phasor_stage, _ = forward(flat, instance, flat.fanin_startpoints(port_nets(flat, instance, "gth_phasor")),
                                  returns)
        phasor_counts = sorted({phasor_stage[path] for path in returns if path in phasor_stage})
        tally.item(f"stages/{instance}", not missing and counts == [ROUND_TRIP] and phasor_counts == [ROUND_TRIP],
                   f"{len(returns)} return registers at stage {', '.join(map(str, counts)) or 'none'} from the "
                   f"bin issue registers and {', '.join(map(str, phasor_counts)) or 'none'} from the phasor's "
                   f"(required {ROUND_TRIP})" + (f", {len(missing)} not reached" if missing else ""))

        # Registers on a shortest path from issue to return, by stage
        if not counts:
            tally.item(f"timing/{instance}", False, "no return register is reached")
            continue
        length = min(counts)
        nearest = {path for path in returns if stage.get(path) == length}
        distance = backward(flat, instance, nearest, length)
        failures = []
        own = []
        for number in range(1, length + 1):
            members = [path for path, value in stage.items()
                       if value == number and distance.get(path) == length - number]
            pin_names = [f"{path}/{pin}" for path in members for pin in pins[path]]
            unknown = [name for name in pin_names if name not in slack[common.CORNERS[0]]]
            if unknown:
                raise CheckError(f"{instance} stage {number}: no slack for {unknown[:2]}")
            setup = worst(slack[common.CORNERS[0]][name][0] for name in pin_names)
            hold = worst(slack[corner][name][1] for corner in common.CORNERS for name in pin_names)
            own.append((setup, hold))
            rows.append([instance, number, len(members), "" if setup is None else f"{setup:.3f}",
                         "" if hold is None else f"{hold:.3f}"])
            if setup is None or hold is None or setup < 0 or hold < 0:
                failures.append(f"stage {number} ({len(members)} registers) setup {setup} hold {hold}")
        tally.item(f"timing/{instance}", not failures,
                   f"every one of {length} stages meets setup and hold, worst setup "
                   f"{min(value[0] for value in own):.3f} ns, worst hold {min(value[1] for value in own):.3f} ns"
                   if not failures else "; ".join(failures))

    table = os.path.join(common.OUT, "gather_round_trip.csv")
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "stage", "registers", "setup_slack_ns", "hold_slack_ns"])
        writer.writerows(rows)
    tally.note(f"stages in {table}")


if __name__ == "__main__":
    common.main("gather_round_trip", body)
