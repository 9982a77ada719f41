#!/usr/bin/env python3
# ============================================================================
# reset_crossing.py : register-port resets, design and release 1.7
# ============================================================================

import os
import re
import time
from concurrent.futures import ThreadPoolExecutor

import common

BENCH = "tests/units/regport_reset_tb.sv"
COMMON = ["rtl/common/sync_2ff.sv", "rtl/common/reset_sync.sv", "rtl/common/clock_gate.sv"]
DESIGN = ["rtl/top/top_reset.sv", "rtl/top/top_regport_rclk.sv", "rtl/top/top_regport_clk.sv"]
PROBE = ["tests/units/ref/top_reset_r17.sv", "tests/units/ref/top_regport_rclk_r17.sv",
         "tests/units/ref/top_regport_clk_r17.sv"]

RRST_FIELDS = ("trials", "accesses", "unexpected", "repeated", "written", "abandoned", "acks_in_reset", "failed")
RST_FIELDS = ("trials", "accesses", "unexpected", "repeated", "in_flight", "held", "acks_in_reset", "wrong_data",
              "failed")
SUMMARY = re.compile("^REGPORT RESET rrst_n " + " ".join(rf"{field} (\d+)" for field in RRST_FIELDS)
                     + " rst_n " + " ".join(rf"{field} (\d+)" for field in RST_FIELDS) + "$", re.M)
VERDICT = re.compile(r"^REGPORT RESET (PASS|FAIL)$", re.M)
UNEXPECTED = re.compile(r"^REGPORT RESET UNEXPECTED (.*)$", re.M)


def bench_run(folder, name, sources, defines=()):
    files = common.write_list(os.path.join(folder, f"{name}.f"), common.kit_models()[:2] + COMMON + sources + [BENCH])
    start = time.monotonic()
    log = common.run(common.tool("CHECK_SIMULATOR") + ["-f", files, "--top", "regport_reset_tb"]
                     + [f"-D{define}" for define in defines], os.path.join(folder, f"{name}.log"))
    seconds = time.monotonic() - start
    with open(log) as handle:
        text = handle.read()
    summary = SUMMARY.search(text)
    verdict = VERDICT.search(text)
    if not summary or not verdict:
        return name, log, seconds, None, None, None, []
    values = [int(value) for value in summary.groups()]
    rrst = dict(zip(RRST_FIELDS, values[:len(RRST_FIELDS)]))
    rst = dict(zip(RST_FIELDS, values[len(RRST_FIELDS):]))
    return name, log, seconds, verdict.group(1), rrst, rst, UNEXPECTED.findall(text)


def rrst_text(rrst):
    return (f"{rrst['trials']} trials, {rrst['accesses']} accesses done, {rrst['unexpected']} unexpected, "
            f"{rrst['repeated']} repeated, {rrst['acks_in_reset']} acknowledges in reset; the abandoned write "
            f"done in {rrst['written']} trials, not in {rrst['abandoned']}; {rrst['failed']} trials failed")


def rst_text(rst):
    return (f"{rst['trials']} trials, {rst['accesses']} accesses done, {rst['unexpected']} unexpected; "
            f"acknowledge on its way at the reset in {rst['in_flight']}, read held across it in {rst['held']}; "
            f"{rst['acks_in_reset']} acknowledges in reset, {rst['wrong_data']} wrong read data; "
            f"{rst['failed']} trials failed")


def body(tally):
    folder = os.path.join(common.OUT, "reset_crossing")
    os.makedirs(folder, exist_ok=True)
    for path in [BENCH] + COMMON + DESIGN + PROBE:
        common.need(path)

    with ThreadPoolExecutor(2) as pool:
        design = pool.submit(bench_run, folder, "design", DESIGN)
        probe = pool.submit(bench_run, folder, "probe", PROBE, ["PROBE_R17"])
        results = [design.result(), probe.result()]

    for name, log, seconds, verdict, rrst, rst, kinds in results:
        if verdict is None:
            tally.item(name, False, f"the bench gave no summary or verdict line, see {log}")
            continue
        tally.note(f"{name} ran in {seconds:.1f} s, {log}")
        if name == "design":
            tally.item("design rrst_n", rrst["failed"] == 0 and rrst["unexpected"] == 0 and rrst["repeated"] == 0
                       and rrst["acks_in_reset"] == 0 and rrst["written"] > 0 and rrst["abandoned"] > 0,
                       rrst_text(rrst))
            tally.item("design rst_n", rst["failed"] == 0 and rst["unexpected"] == 0 and rst["acks_in_reset"] == 0
                       and rst["wrong_data"] == 0 and rst["in_flight"] > 0 and rst["held"] > 0, rst_text(rst))
            tally.item("design verdict", verdict == "PASS", f"REGPORT RESET {verdict}")
        else:
            tally.item("probe rrst_n", rrst["failed"] > 0 and rrst["unexpected"] > 0,
                       "release 1.7 fails: " + rrst_text(rrst) if rrst["failed"]
                       else f"release 1.7 was not told apart: {rrst_text(rrst)}")
            tally.item("probe rst_n", rst["failed"] > 0 and (rst["acks_in_reset"] > 0 or rst["wrong_data"] > 0),
                       "release 1.7 fails: " + rst_text(rst) if rst["failed"]
                       else f"release 1.7 was not told apart: {rst_text(rst)}")
            tally.item("probe verdict", verdict == "FAIL", f"REGPORT RESET {verdict}, which the probe must give")
        for kind in kinds:
            tally.note(f"{name}: {kind}")


if __name__ == "__main__":
    common.main("reset_crossing", body)
