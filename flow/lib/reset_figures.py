#!/usr/bin/env python3
# ============================================================================
# reset_figures.py : core reset release slack from sign-off's timing tables
# ============================================================================
"""Worst recovery and removal slack of the core reset's release at each
level and corner of the functional mode, read from the tables that a
sign-off run leaves (timing/func/CORNER/sta.tsv). At the top the release
starts at the second stage of u_core_sync; its checks at the partitions'
rst_n pins are the timing views' setup and hold. In the partition it starts
at the rst_n port."""

import argparse
import os
import sys

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
SOURCES = {"demod_top": "u_reset/u_core_sync/second", "demod_ant": "rst_n"}


def worst(path, source):
    if not os.path.exists(path):
        sys.exit(f"reset_figures: no table {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7 or not fields[6].startswith(source):
                continue
            kind = fields[2]
            if kind in ("setup", "hold"):
                if "/rst_n" not in fields[5]:
                    continue
                kind = "partition " + kind
            slack = float(fields[4])
            found[kind] = min(found.get(kind, slack), slack)
    if "recovery" not in found or "removal" not in found:
        sys.exit(f"reset_figures: {path} holds no recovery or removal from {source}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder with one sign-off run per level")
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN, the run's name for the table")
    args = parser.parse_args()
    names = dict(item.split("=", 1) for item in args.run)

    rows = []
    for level, source in SOURCES.items():
        for corner in CORNERS:
            found = worst(os.path.join(args.signoff, level, "timing", "func", corner, "sta.tsv"), source)
            partition = (f"{found['partition setup']:+.3f} / {found['partition hold']:+.3f}"
                         if "partition setup" in found else "--")
            rows.append([f"{level} ({names.get(level, 'sign-off')})", corner.split("_")[0],
                         f"{found['recovery']:+.3f}", f"{found['removal']:+.3f}", partition])

    titles = ["Level (run)", "Corner", "Recovery (ns)", "Removal (ns)", "At rst_n pins, setup / hold (ns)"]
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
