# ============================================================================
# test_eco_tools.py : patch, plan and base checks of the ECO
# ============================================================================

import json
import os
import subprocess
import sys
import types

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow", "lib"))

import eco_patch  # noqa: E402

OUTPUTS = {"sg13g2_nand2_1": {"Y"}, "sg13g2_inv_1": {"Y"}, "sg13g2_buf_2": {"X"}, "sg13g2_dfrbpq_1": {"Q"},
           "sg13g2_sdfrbpq_1": {"Q"}, "sg13g2_tiehi": {"L_HI"}, "sg13g2_tielo": {"L_LO"}}


# ----------------------------------------------------------------------------
# Patch from the mapped netlist
# ----------------------------------------------------------------------------
MAPPED = """module demo_patch(a, flag, old, flag_next, bit_next);
  input [1:0] a;
  input flag;
  input old;
  output flag_next;
  output bit_next;
  wire n1;
  sg13g2_nand2_1 _1_ (.A(a[0]), .B(a[1]), .Y(n1));
  sg13g2_nand2_1 _2_ (.A(n1), .B(flag), .Y(flag_next));
  sg13g2_inv_1 _3_ (.A(old), .Y(bit_next));
endmodule
"""

ECO = {
    "module": "demo_patch",
    "inputs": {"a": "u_x/a[{bit}]$_DFF_PP0_/Q", "flag": "u_x/flag$_DFF_PP0_/Q", "old": "u_x/r$_DFF_PP0_/D"},
    "outputs": {"flag_next": "u_x/flag$_DFF_PP0_/D", "bit_next": "u_x/r$_DFF_PP0_/D"},
    "registers": {"u_x/flag$_DFF_PP0_": {"clock": "clk", "reset_like": "u_x/a[0]$_DFF_PP0_"}},
    "revision": {"from": "0x01", "to": "0x02"},
}


def test_patch_reads_base_pins_and_builds_the_new_register(tmp_path):
    (tmp_path / "mapped.v").write_text(MAPPED)
    patch = eco_patch.build_patch(ECO, str(tmp_path / "mapped.v"), lambda kind: OUTPUTS[kind])
    cells = patch["cells"]
    assert cells["p_1"]["pins"]["A"] == {"base": ["u_x/a[0]$_DFF_PP0_", "Q"]}
    assert cells["p_1"]["pins"]["B"] == {"base": ["u_x/a[1]$_DFF_PP0_", "Q"]}
    assert cells["p_2"]["pins"]["A"] == {"new": "p_1", "pin": "Y"}
    assert cells["p_2"]["pins"]["B"] == {"new": "u_x/flag$_DFF_PP0_", "pin": "Q"}
    flag = cells["u_x/flag$_DFF_PP0_"]
    assert flag["cell"] == "sg13g2_dfrbpq_1"
    assert flag["pins"]["D"] == {"new": "p_2", "pin": "Y"}
    assert flag["pins"]["RESET_B"] == {"base": ["u_x/a[0]$_DFF_PP0_", "RESET_B"]}
    assert patch["rewire"] == {"u_x/r$_DFF_PP0_|D": {"new": "p_3", "pin": "Y"}}
    assert cells["p_3"]["pins"]["A"] == {"base": ["u_x/r$_DFF_PP0_", "D"]}
    assert patch["retie"] == [
        {"from": "u_regfile/g_revision[0].u_high", "to": "u_regfile/g_revision[0].u_low"},
        {"from": "u_regfile/g_revision[1].u_low", "to": "u_regfile/g_revision[1].u_high"}]


def test_an_input_without_a_base_reference_stops_the_patch(tmp_path):
    (tmp_path / "mapped.v").write_text(MAPPED)
    eco = json.loads(json.dumps(ECO))
    del eco["inputs"]["old"]
    try:
        eco_patch.build_patch(eco, str(tmp_path / "mapped.v"), lambda kind: OUTPUTS[kind])
    except SystemExit as stop:
        assert "old" in str(stop)
    else:
        raise AssertionError("a patch input without a base reference was accepted")


# ----------------------------------------------------------------------------
# Plan on a small layout
# ----------------------------------------------------------------------------
LEF = """MACRO sg13g2_nand2_1
  SIZE 1.92 BY 3.78 ;
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_nand2_1
MACRO sg13g2_dfrbpq_1
  SIZE 19.2 BY 3.78 ;
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_dfrbpq_1
MACRO sg13g2_tielo
  SIZE 1.92 BY 3.78 ;
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
END sg13g2_tielo
"""


def small_layout(loads):
    components = ["    - r sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;",
                  "    - spare_00_nand2_1_1 sg13g2_nand2_1 + FIXED ( 40000 0 ) N ;",
                  "    - spare_00_tieoff_1 sg13g2_tielo + FIXED ( 44000 0 ) N ;"]
    pins = " ".join(f"( l{index} A )" for index in range(loads))
    components += [f"    - l{index} sg13g2_nand2_1 + PLACED ( {10000 + 2000 * index} 0 ) N ;"
                   for index in range(loads)]
    return "\n".join(["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
                      f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
                      "NETS 2 ;", f"    - q ( r Q ) {pins} + USE SIGNAL ;",
                      "    - spare_00_tie_0 ( spare_00_tieoff_1 L_LO ) ( spare_00_nand2_1_1 A ) "
                      "( spare_00_nand2_1_1 B ) + USE SIGNAL ;", "END NETS", "END DESIGN", ""])


def plan_with(tmp_path, loads):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "top.def").write_text(small_layout(loads))
    patch = {"cells": {"p_1": {"cell": "sg13g2_nand2_1", "pins": {
        "A": {"base": ["r", "Q"]}, "B": {"base": ["r", "Q"]}, "Y": {"new": "p_1", "pin": "Y"}}}},
        "rewire": {"l0|B": {"new": "p_1", "pin": "Y"}}, "retie": []}
    (tmp_path / "patch.json").write_text(json.dumps(patch))
    arguments = types.SimpleNamespace(patch=str(tmp_path / "patch.json"), layout=str(tmp_path / "top.def"),
                                      lef=[str(tmp_path / "cells.lef")], exclude=None,
                                      tcl=str(tmp_path / "plan.tcl"), table=str(tmp_path / "used.csv"),
                                      prefer=[0, 0, 1e9, 1e9], outside_cost=150.0, long_net=300.0)
    eco_patch.plan(arguments)
    return (tmp_path / "plan.tcl").read_text()


def test_plan_takes_the_spare_and_rewires_the_pin(tmp_path):
    tcl = plan_with(tmp_path, 3)
    assert "eco_use {spare_00_nand2_1_1} Y" in tcl
    assert "eco_connect {spare_00_nand2_1_1} A driven {r} Q" in tcl
    assert "eco_connect {l0} B new {spare_00_nand2_1_1}" in tcl


def test_plan_stops_past_the_fanout_limit(tmp_path):
    try:
        plan_with(tmp_path, 7)
    except SystemExit as stop:
        assert "would drive 9 loads" in str(stop)
    else:
        raise AssertionError("a base net past the fanout limit was accepted")


# ----------------------------------------------------------------------------
# Digest of the base
# ----------------------------------------------------------------------------
def test_digest_fails_on_a_changed_wire(tmp_path):
    (tmp_path / "base.def").write_text(BASE)
    digest = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "lib", "layout_digest.py"),
                             "--def", str(tmp_path / "base.def")], capture_output=True, text=True, check=True)
    (tmp_path / "base.digest").write_text(digest.stdout)
    same = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "lib", "layout_digest.py"),
                           "--def", str(tmp_path / "base.def"), "--compare", str(tmp_path / "base.digest")],
                          capture_output=True, text=True)
    assert same.returncode == 0, same.stdout
    (tmp_path / "moved.def").write_text(BASE.replace("( 1200 1000 ) ( 1200 5000 )", "( 1200 1000 ) ( 1200 5400 )"))
    moved = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "lib", "layout_digest.py"),
                            "--def", str(tmp_path / "moved.def"), "--compare", str(tmp_path / "base.digest")],
                           capture_output=True, text=True)
    assert moved.returncode == 1 and "DIFFERS  wires" in moved.stdout


# ----------------------------------------------------------------------------
# Comparison with the base
# ----------------------------------------------------------------------------
BASE = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - a sg13g2_inv_1 + PLACED ( 1000 1000 ) N ;
    - spare_00_nand2_1_1 sg13g2_nand2_1 + FIXED ( 3000 1000 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( a A ) + USE SIGNAL
      + ROUTED Metal2 ( 1200 1000 ) ( 1200 5000 ) ;
    - n2 ( a Y ) + USE SIGNAL
      + ROUTED Metal2 ( 1400 1000 ) ( 1400 6000 ) ;
END NETS
END DESIGN
"""


def compare(tmp_path, changed_text, touched):
    (tmp_path / "base.def").write_text(BASE)
    (tmp_path / "changed.def").write_text(changed_text)
    (tmp_path / "touched.txt").write_text("\n".join(touched))
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow", "lib", "def_compare.py"),
                           "--base", str(tmp_path / "base.def"), "--changed", str(tmp_path / "changed.def"),
                           "--touched", str(tmp_path / "touched.txt")], capture_output=True, text=True)


def test_a_touched_net_may_change(tmp_path):
    changed = BASE.replace("( 1400 1000 ) ( 1400 6000 )", "( 1400 1000 ) ( 1400 7000 )")
    result = compare(tmp_path, changed, ["n2"])
    assert result.returncode == 0, result.stdout


def test_an_untouched_wire_or_a_moved_cell_fails(tmp_path):
    changed = BASE.replace("( 1200 1000 ) ( 1200 5000 )", "( 1200 1000 ) ( 1200 5400 )")
    assert compare(tmp_path, changed, ["n2"]).returncode == 1
    moved = BASE.replace("+ FIXED ( 3000 1000 )", "+ FIXED ( 3480 1000 )")
    assert compare(tmp_path, moved, []).returncode == 1
