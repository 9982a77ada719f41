#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of both levels added per rail
# ============================================================================

import csv
import glob
import json
import os
import re

import common
from common import CheckError

RAIL_LIMIT_PCT = 3.0
ITEM_TEXT = re.compile(r"^([0-9.eE+-]+) %.*?([0-9.eE+-]+) mV at (\S+)")


def read_report(level):
    path = os.path.join(common.signoff_dir(level), "report.json")
    with open(common.need(path)) as handle:
        report = json.load(handle)
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        raise CheckError(f"{path} has no ir check; run sign-off's ir check on {level}")
    if "ir_drop_pct" not in report.get("figures", {}) and "ir_drop_pct" not in ir.get("figures", {}):
        raise CheckError(f"{path} has no figure ir_drop_pct")
    rails = {}
    for item in ir["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = ITEM_TEXT.match(item["text"])
        if not match:
            raise CheckError(f"{path}: {item['name']} reads '{item['text']}'")
        share, millivolts = float(match.group(1)), float(match.group(2))
        supply = millivolts / 1e3 / (share / 100.0) if share > 0 else None
        rails[item["name"][len("drop/"):]] = {"share": share, "supply": supply, "where": match.group(3)}
    if not rails:
        raise CheckError(f"{path}: the ir check has no drop/NET item")
    return rails


def voltages(level, net):
    """Node voltages of one net, by instance."""
    files = glob.glob(os.path.join(common.signoff_dir(level), "ir", "*.voltage.csv"))
    found = [path for path in files if os.path.basename(path).split(".")[0] == net]
    if len(found) != 1:
        raise CheckError(f"no ir/{net}.voltage.csv of {level} among {len(files)} voltage files")
    by_instance = {}
    with open(found[0]) as handle:
        for row in csv.DictReader(handle):
            name = row["Instance"].replace("\\", "")
            by_instance.setdefault(name, []).append(float(row["Voltage"]))
    return by_instance


SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", re.M)


def supply_volts(level, net):
    """Supply that sign-off's analysis of one net was run at, from its log."""
    path = os.path.join(common.signoff_dir(level), "ir", f"{net}.log")
    with open(common.need(path)) as handle:
        match = SUPPLY_LINE.search(handle.read())
    if not match:
        raise CheckError(f"{path} gives no supply voltage")
    return float(match.group(1))


def body(tally):
    partition = read_report("demod_ant")
    top = read_report("demod_top")
    if set(partition) != set(top):
        raise CheckError(f"the levels have rails {sorted(partition)} and {sorted(top)}")

    for net in sorted(top):
        # The top's drop to the partitions' pins, against the supply that the
        # top's own worst drop was counted on
        # The supply comes from the analysis log, because the report's
        # millivolts are rounded to three figures (1.06 mV would give 1.194 V).
        nodes = voltages("demod_top", net)
        supply = supply_volts("demod_top", "VDD" if net.upper().startswith("VSS") else net)
        nominal = supply if net.upper().startswith("VDD") else 0.0
        at_pins = {instance: max(abs(value - nominal) for value in nodes[instance])
                   for instance in common.PARTITIONS if instance in nodes}
        if len(at_pins) != len(common.PARTITIONS):
            raise CheckError(f"ir/{net}.voltage.csv of the top lacks {set(common.PARTITIONS) - set(at_pins)}")
        worst_instance = max(at_pins, key=at_pins.get)
        top_share = 100.0 * at_pins[worst_instance] / supply
        total = partition[net]["share"] + top_share
        tally.item(f"rail/{net}", total <= RAIL_LIMIT_PCT,
                   f"{total:.3f}% (limit {RAIL_LIMIT_PCT:.0f}): partition {partition[net]['share']:.3f}% "
                   f"from its pins plus top {top_share:.3f}% to the pins of {worst_instance}")
        tally.note(f"{net}: the top's worst drop anywhere is {top[net]['share']:.3f}% at {top[net]['where']}, "
                   f"the partition's at {partition[net]['where']}")


if __name__ == "__main__":
    common.main("ir_sum", body)
