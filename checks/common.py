# ============================================================================
# common.py : tally, tool calls and layout inputs of the checks
# ============================================================================

import json
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.environ.get("BUILD", "build")
OUT = os.path.join(BUILD, "checks")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
POWER_CORNER = "typ_1p20V_25C"
PARTITIONS = ("u_ant0", "u_ant1", "u_ant2", "u_ant3")
MACROS = {
    "demod_ant": ["RM_IHPSG13_2P_1024x32_c2_bm_bist"],
    "demod_top": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
                  "RM_IHPSG13_1P_64x64_c2_bm_bist"],
}


class CheckError(Exception):
    """An input is missing or a result can't be read."""


# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------
class Tally:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def item(self, key, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {self.name}  {key}  {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, text):
        print(f"      {self.name}  {text}", flush=True)

    def finish(self):
        if self.passed + self.failed == 0:
            self.item("result", False, "no item was judged")
        print(f"{self.name}: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def main(name, body):
    """Run body(tally) from the repository root; a check that can't run fails."""
    os.chdir(ROOT)
    os.makedirs(OUT, exist_ok=True)
    tally = Tally(name)
    try:
        body(tally)
    except CheckError as error:
        tally.item("inputs", False, str(error))
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        tally.item("inputs", False, f"{type(error).__name__}: {error}")
    sys.exit(tally.finish())


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
def tool(variable):
    command = os.environ.get(variable, "").strip()
    if not command:
        raise CheckError(f"{variable} names no tool command; run the check through make")
    return shlex.split(command)


def run(command, log, env=None, cwd=None):
    """Run a tool with its output in log; a non-zero exit can't be judged."""
    os.makedirs(os.path.dirname(log), exist_ok=True)
    full_env = dict(os.environ)
    full_env.update(env or {})
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=full_env, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-8:]
        raise CheckError(f"{shlex.join(command[:2])} ended with {result.returncode}, see {log}: "
                         + " | ".join(tail))
    return log


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing {path}")
    return path


# ----------------------------------------------------------------------------
# Layout inputs of both levels
# ----------------------------------------------------------------------------
def signoff_dir(level):
    return os.path.join(BUILD, "signoff", level)


def signoff_export(level, *parts):
    """A file that sign-off left, once its run has ended with report.json."""
    path = os.path.join(signoff_dir(level), *parts)
    finished = os.path.isfile(os.path.join(signoff_dir(level), "report.json"))
    return path if finished and os.path.isfile(path) else None


def layout_inputs(tally, corners=CORNERS):
    """Netlist and SPEF of each corner for both levels.

    Sign-off's own exports come first. Where a level has none yet and
    CHECK_STAGE names a saved stage (route/final, clock/clock), its database
    is used with parasitics of its own, and the item 'parasitics' fails so
    that no such run can pass.
    """
    stage = os.environ.get("CHECK_STAGE", "").strip()
    inputs = {}
    estimated = []
    for level in ("demod_ant", "demod_top"):
        netlist = signoff_export(level, "layout", "final.v")
        spefs = {corner: signoff_export(level, "parasitics", f"{corner}.spef") for corner in corners}
        if netlist and all(spefs.values()):
            inputs[level] = {"netlist": netlist, "spef": spefs, "source": f"sign-off's export in {signoff_dir(level)}"}
            continue
        if not stage:
            raise CheckError(f"no finished sign-off run of {level} with layout/final.v and parasitics/CORNER.spef "
                             f"in {signoff_dir(level)}")
        inputs[level] = estimate(level, stage, corners)
        estimated.append(level)
    if estimated:
        tally.item("parasitics", False, f"{', '.join(estimated)} from {stage}, not sign-off's export")
    else:
        tally.item("parasitics", True, "extracted by sign-off for both levels")
    return inputs


def estimate(level, stage, corners):
    """Netlist and SPEF of a saved stage (STAGE/NAME, such as clock/clock)."""
    database = need(os.path.join(BUILD, level, f"{stage}.odb"))
    folder = os.path.join(OUT, "estimate", level)
    spef = os.path.join(folder, f"{level}.spef")
    netlist = os.path.join(folder, f"{level}.v")
    stamp = os.path.join(folder, "source")
    source = f"{os.path.abspath(database)} {os.path.getmtime(database)}"
    fresh = os.path.isfile(stamp) and open(stamp).read() == source and os.path.isfile(spef)
    if not fresh:
        env = {"CHECK_LEVEL": level, "CHECK_DB": database, "CHECK_OUT": folder,
               "CHECK_MACROS": " ".join(MACROS[level])}
        if level == "demod_top":
            env["CHECK_PARTITION_LIBS"] = need(os.path.join(BUILD, "demod_ant", "views", "demod_ant_slow.lib"))
        run(tool("CHECK_TIMER") + ["checks/estimate_parasitics.tcl"], os.path.join(folder, "estimate.log"), env)
        with open(stamp, "w") as handle:
            handle.write(source)
    return {"netlist": need(netlist), "spef": {corner: need(spef) for corner in corners},
            "source": f"{database} with {'extracted' if stage.startswith(('route', 'eco')) else 'estimated'} parasitics"}


def routed_netlists(tally):
    """Sign-off's final netlists, else those of CHECK_STAGE, which must be routed to pass."""
    found = {}
    stage = os.environ.get("CHECK_STAGE", "").strip()
    for level in ("demod_ant", "demod_top"):
        path = signoff_export(level, "layout", "final.v")
        if path is None and stage and os.path.isfile(os.path.join(BUILD, level, f"{stage}.v")):
            path = os.path.join(BUILD, level, f"{stage}.v")
        if path is None:
            raise CheckError(f"no netlist of {level} from a finished sign-off run"
                             + (f" or from {stage}" if stage else ""))
        found[level] = {"netlist": path}
    routed = all(entry["netlist"].startswith(signoff_dir(level)) or "/route/" in entry["netlist"]
                 for level, entry in found.items())
    tally.item("netlists", routed, ", ".join(entry["netlist"] for entry in found.values())
               + ("" if routed else ", not both routed"))
    return found


def kit_models():
    """Simulation models of the kit's cells and of the SRAMs that the design uses."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    memories = os.path.join(kit, "sg13g2_sram", "verilog")
    files += [os.path.join(memories, f"{macro}.v") for macro in MACROS["demod_top"]]
    files += [os.path.join(memories, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
              os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    return files


def write_list(path, files):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(os.path.abspath(need(name)) for name in files) + "\n")
    return os.path.abspath(path)


def flat_env(inputs, mode, corner, out_dir):
    return {
        "CHECK_MODE": mode,
        "CHECK_CORNER": corner,
        "CHECK_ANT_NETLIST": inputs["demod_ant"]["netlist"],
        "CHECK_TOP_NETLIST": inputs["demod_top"]["netlist"],
        "CHECK_ANT_SPEF": inputs["demod_ant"]["spef"][corner],
        "CHECK_TOP_SPEF": inputs["demod_top"]["spef"][corner],
        "CHECK_OUT": out_dir,
    }


def read_tsv(path, columns):
    """Rows of a tab-separated table that a tool session wrote."""
    rows = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                raise CheckError(f"{path}:{number}: {len(fields)} fields, expected {columns}")
            rows.append(fields)
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is no number") from None
