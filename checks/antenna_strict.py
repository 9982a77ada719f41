#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py : antennas of the merged GDS, only diodes counted
# ============================================================================
# The kit's antenna deck counts a net as protected when a diode or a driver's
# drain joins it anywhere, even only through a higher metal. In the copy made
# here a metal's area counts against the gate unless the net, as built up to
# that metal, already reaches more than 0.16 um2 of diffusion, so a wire
# across a partition's edge is judged as it is etched.

import argparse
import os
import re
import signal
import subprocess
import time
import xml.etree.ElementTree as ElementTree

import common
from common import CheckError

KIT_DECKS = ("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
LAYOUTS = ("demod_top", "demod_ant")
TIME_LIMIT_S = 3 * 3600
SHOWN_ITEMS = 4

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])

MEMORY = re.compile(r"Memory Usage \((\d+)K\)")
POLYGONS = re.compile(r": (\w+_drw) has (\d+) polygons$")
TOTAL = re.compile(r"Total no\. of polygons in the design is (\d+)$")
LAST_STEP = "Executing rule Ant.i"


# ----------------------------------------------------------------------------
# Changed deck
# ----------------------------------------------------------------------------
def edits(kit):
    """Each sed expression of the recipe, with the text it must leave behind."""
    return [
        ("s/area(d) > 0.16 ? 1 : 0/0/", "\"put('has_diode', 0)\""),
        ("s/{ var =>/{ \"d\" => diode, var =>/", "{ \"d\" => diode, var =>"),
        ("s/area(#{var})/area(d) > 0.16 ? 0 : &/", "area(d) > 0.16 ? 0 : area(#{var})"),
        (f"s|^ *script_dir = .*|script_dir = '{kit}'|", f"script_dir = '{kit}'"),
    ]


def make_deck(tally, folder):
    kit = os.path.join(os.environ["PDK_ROOT"], *KIT_DECKS)
    source = common.need(os.path.join(kit, "antenna.drc"))
    deck = os.path.join(folder, "strict.drc")
    changes = edits(kit)
    command = ["sed"] + [word for expression, _ in changes for word in ("-e", expression)] + [source]
    with open(deck, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise CheckError(f"sed ended with {result.returncode}: {result.stderr.strip()}")

    with open(source) as handle:
        before = handle.read().splitlines()
    with open(deck) as handle:
        after = handle.read().splitlines()
    if len(before) != len(after):
        raise CheckError(f"{deck} has {len(after)} lines, the kit's deck {len(before)}")
    changed = [new for old, new in zip(before, after) if old != new]

    # Every edit must land on exactly one line of its own, or the deck is
    # the kit's judgement under another name.
    missing = [expression for expression, text in changes
               if sum(text in line for line in changed) != 1 or any(text in line for line in before)]
    ok = not missing and len(changed) == len(changes)
    tally.item("deck", ok, f"{len(changed)} lines of {source} changed, {len(changes)} expected"
               + (f", edits that did not take: {' ; '.join(missing)}" if missing else ""))
    return deck if ok else None


# ----------------------------------------------------------------------------
# Run and report
# ----------------------------------------------------------------------------
def run_deck(deck, gds, top, folder, threads):
    report = os.path.join(folder, f"{top}.lyrdb")
    log = os.path.join(folder, f"{top}.log")
    if os.path.exists(report):
        os.remove(report)
    command = common.tool("CHECK_KLAYOUT") + [
        "-b", "-r", os.path.abspath(deck), "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
        "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={threads}"]

    # A session of its own, so that a time-out also stops what a wrapper
    # script of the tool has started
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = process.wait(timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"KLayout was stopped after {TIME_LIMIT_S} s, see {log}") from None
    minutes = (time.monotonic() - start) / 60.0

    with open(log) as handle:
        lines = handle.read().splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    if returncode != 0 or errors:
        raise CheckError(f"KLayout ended with {returncode}, see {log}: "
                         + " | ".join((errors or lines)[-3:]))
    if not any(line.endswith(LAST_STEP) for line in lines):
        raise CheckError(f"{log} does not reach '{LAST_STEP}'")

    polygons = {match.group(1): int(match.group(2)) for match in map(POLYGONS.search, lines) if match}
    empty = [layer for layer in ("activ_drw", "gatpoly_drw", "metal1_drw") if polygons.get(layer, 0) == 0]
    if empty:
        raise CheckError(f"{log}: no polygon read on {', '.join(empty)}")
    total = [int(match.group(1)) for match in map(TOTAL.search, lines) if match]
    if len(total) != 1:
        raise CheckError(f"{log}: no total of polygons read")
    memory = max((int(value) for line in lines for value in MEMORY.findall(line)), default=0)
    return report, {"minutes": minutes, "gigabytes": memory / 1024.0 ** 2, "polygons": total[0]}


def read_report(path, top):
    """Items by category of a KLayout report database."""
    try:
        root = ElementTree.parse(common.need(path)).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{path}: {error}") from None
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise CheckError(f"{path} is no report database with categories and items")
    if root.findtext("top-cell") != top:
        raise CheckError(f"{path} judged cell '{root.findtext('top-cell')}', not {top}")

    found = {}
    for category in root.find("categories").findall("category"):
        if category.find("categories") is not None and len(category.find("categories")):
            raise CheckError(f"{path}: category {category.findtext('name')} has sub-categories")
        found[category.findtext("name")] = []
    for item in root.find("items").findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in found:
            raise CheckError(f"{path}: an item of unlisted category '{name}'")
        shape = item.find("values/value")
        found[name].append((item.findtext("cell"), shape.text if shape is not None else ""))
    absent = [name for name in CATEGORIES if name not in found]
    if absent:
        raise CheckError(f"{path} lacks {len(absent)} of the deck's categories: {', '.join(absent)}")
    return found


def place(shape):
    """Lower left corner of an item's shape, in um."""
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", shape.split(":", 1)[-1])]
    if len(numbers) < 2:
        return "?"
    return f"({min(numbers[0::2]):.2f}, {min(numbers[1::2]):.2f})"


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layouts", default=common.BUILD,
                        help="build folder whose LEVEL/final/final.gds are read")
    parser.add_argument("--gds", help="one layout instead, such as the probe")
    parser.add_argument("--top", help="top cell of --gds")
    parser.add_argument("--threads", type=int, default=1)
    options = parser.parse_args()
    if bool(options.gds) != bool(options.top):
        parser.error("--gds and --top go together")
    return options


def body(tally):
    options = arguments()
    folder = os.path.join(common.OUT, "antenna_strict")
    os.makedirs(folder, exist_ok=True)
    if options.gds:
        layouts = [(options.top, options.gds)]
    else:
        layouts = [(level, os.path.join(options.layouts, level, "final", "final.gds")) for level in LAYOUTS]

    deck = make_deck(tally, folder)
    if deck is None:
        tally.note("no layout was read, because the deck is not the strict one")
        return

    for top, gds in layouts:
        try:
            common.need(gds)
            report, figures = run_deck(deck, gds, top, folder, options.threads)
            found = read_report(report, top)
        except CheckError as error:
            tally.item(f"{top}/run", False, f"{gds}: {error}")
            continue
        tally.item(f"{top}/run", True, f"{gds}, {figures['polygons']:,} polygons, "
                   f"{figures['minutes']:.1f} min, {figures['gigabytes']:.1f} GB")
        for name, items in found.items():
            shown = ", ".join(f"{cell} {place(shape)}" for cell, shape in items[:SHOWN_ITEMS])
            tally.item(f"{top}/{name}", not items, f"{len(items)} items" + (f": {shown}" if shown else ""))


if __name__ == "__main__":
    common.main("antenna_strict", body)
