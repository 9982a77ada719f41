#!/usr/bin/env python3
# ============================================================================
# unit_compare.py : the output queue and pilot engine against release 1.6's
# ============================================================================
# Release 1.7 stores the output queue's tags once a tile and feeds the pilot
# engine's multipliers from its pre-adders in the term's own cycle. Both must
# give the results of release 1.6's units bit for bit (specification,
# sections 3.6 and 3.7). Two comparisons hold them to it:
#
#   queue   tests/units/queue_compare_tb.sv: the tile assembler feeds this
#           release's queue and release 1.6's with the same random traffic of
#           whole tiles, reservations, slot starts, resets and tile_ready,
#           and every output is compared every cycle (three seeds).
#   bench   every run of the top's testbench with release 1.6's queue and
#           pilot engine beside the design's (tests/units/queue_shadow.sv,
#           pilot_shadow.sv), fed from the design's own units' inputs, every
#           output compared at every edge.
#
# Release 1.6's units are kept as tests/units/ref/*_r16.sv (commit 1ccac6d,
# module names suffixed _r16). The queue comparison must also fail on a probe:
# a copy of this release's queue with two tag slots where three are needed.

import json
import os
import re
from concurrent.futures import ThreadPoolExecutor

import common
from common import CheckError

SEEDS = (1, 2, 3)
QUEUE_CYCLES = 200000
PARALLEL = 4
REFERENCES = ["tests/units/ref/top_out_queue_r16.sv", "tests/units/ref/top_pilot_r16.sv"]
SHADOWS = ["tests/units/queue_shadow.sv", "tests/units/pilot_shadow.sv"]


def queue_run(folder, seed, queue="rtl/top/top_out_queue.sv", name=None):
    name = name or f"queue_{seed}"
    files = common.write_list(os.path.join(folder, f"{name}.f"), common.kit_models()[:2] + [
        "rtl/common/clock_gate.sv", "rtl/top/top_assembler.sv", queue,
        REFERENCES[0], "tests/units/queue_compare_tb.sv"])
    log = common.run(common.tool("CHECK_SIMULATOR") + ["-f", files, "--top", "queue_compare_tb",
                                                       f"+seed={seed}", f"+cycles={QUEUE_CYCLES}"],
                     os.path.join(folder, f"{name}.log"))
    with open(log) as handle:
        text = handle.read()
    figures = re.search(r"^QUEUE COMPARE seed \d+ cycles (\d+) words (\d+) tiles (\d+) cycles full (\d+) "
                        r"mismatches (\d+)$", text, re.M)
    verdict = re.search(r"^QUEUE COMPARE (PASS|FAIL)$", text, re.M)
    return seed, log, figures, verdict


def bench_run(folder, files, plusargs):
    name = re.sub(r"[^\w]+", "_", plusargs.strip("+ "))
    log = common.run(common.tool("CHECK_SIMULATOR") + ["-f", files, "--top", "demod_top_tb",
                                                       "--top", "queue_shadow", "--top", "pilot_shadow"]
                     + plusargs.split(), os.path.join(folder, f"{name}.log"))
    with open(log) as handle:
        text = handle.read()
    bench = re.search(r"^BENCH (PASS|FAIL)", text, re.M)
    queue = re.search(r"^SHADOW (PASS|FAIL): (\d+) words, (\d+) mismatches$", text, re.M)
    pilot = re.search(r"^PILOT SHADOW (PASS|FAIL): (\d+) requests, (\d+) writes, (\d+) mismatches$", text, re.M)
    first = re.findall(r"^(?:PILOT )?SHADOW MISMATCH .*", text, re.M)
    return name, log, bench, queue, pilot, first


def body(tally):
    folder = os.path.join(common.OUT, "unit_compare")
    os.makedirs(folder, exist_ok=True)
    for path in REFERENCES + SHADOWS + ["tests/units/queue_compare_tb.sv"]:
        common.need(path)

    with ThreadPoolExecutor(PARALLEL) as pool:
        queue_results = list(pool.map(lambda seed: queue_run(folder, seed), SEEDS))
    for seed, log, figures, verdict in queue_results:
        if not figures or not verdict:
            tally.item(f"queue seed {seed}", False, f"the comparison gave no figures, see {log}")
            continue
        cycles, words, tiles, full, mismatches = (int(value) for value in figures.groups())
        tally.item(f"queue seed {seed}", verdict.group(1) == "PASS" and mismatches == 0,
                   f"{mismatches} mismatches in {cycles} cycles: {words} words out, {tiles} tiles, "
                   f"queue full in {full} cycles")

    # The probe: two tag slots lose the tag of the third tile in the queue
    with open(common.need("rtl/top/top_out_queue.sv")) as handle:
        source = handle.read()
    probe_source, replaced = re.subn(r"(localparam int TAGS\s*=\s*)3;", r"\g<1>2;", source)
    if replaced != 1:
        raise CheckError("rtl/top/top_out_queue.sv has no 'localparam int TAGS = 3;' for the probe to change")
    probe = os.path.join(folder, "probe_top_out_queue.sv")
    with open(probe, "w") as handle:
        handle.write(probe_source)
    _, log, figures, verdict = queue_run(folder, SEEDS[0], probe, "probe")
    if not figures or not verdict:
        tally.item("queue probe", False, f"the comparison gave no figures on the probe, see {log}")
    else:
        mismatches = int(figures.group(5))
        tally.item("queue probe", verdict.group(1) == "FAIL" and mismatches > 0,
                   f"the copy with two tag slots fails with {mismatches} mismatches" if mismatches
                   else f"the copy with two tag slots was not told apart, see {log}")

    with open(common.need("designs/demod_top.json")) as handle:
        design = json.load(handle)
    files = common.write_list(os.path.join(folder, "bench.f"), common.kit_models() + design["files"]
                              + design["bench"]["files"] + REFERENCES + SHADOWS)
    tests = design["bench"]["plusargs"]
    with ThreadPoolExecutor(PARALLEL) as pool:
        results = list(pool.map(lambda plusargs: bench_run(folder, files, plusargs), tests))
    words = requests = 0
    for name, log, bench, queue, pilot, first in results:
        if not bench or not queue or not pilot:
            tally.item(name, False, f"the run gave no bench, queue or pilot verdict, see {log}")
            continue
        ok = bench.group(1) == "PASS" and queue.group(1) == "PASS" and pilot.group(1) == "PASS" \
            and queue.group(3) == "0" and pilot.group(4) == "0"
        words += int(queue.group(2))
        requests += int(pilot.group(2))
        text = (f"bench {bench.group(1)}; queue {queue.group(3)} mismatches over {queue.group(2)} words; "
                f"pilot {pilot.group(4)} mismatches over {pilot.group(2)} requests ({pilot.group(3)} writes)")
        if first:
            text += f"; first: {first[0]}"
        tally.item(name, ok, text)
    if words == 0 or requests == 0:
        raise CheckError("the bench runs moved no tile word or no pilot request, so nothing was compared")
    tally.note(f"{len(results)} bench runs compared {words} tile words and {requests} user-table requests")


if __name__ == "__main__":
    common.main("unit_compare", body)
