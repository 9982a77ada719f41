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
# Clock and reset leaves, buffers and ports on a richer layout
# ----------------------------------------------------------------------------
CELLS_LEF = "".join(f"""MACRO {name}
  SIZE {width} BY 3.78 ;
""" + "".join(f"""  PIN {pin}
    DIRECTION OUTPUT ;
  END {pin}
""" for pin in outputs) + f"""END {name}
""" for name, width, outputs in (
    ("sg13g2_nand2_1", 1.92, ["Y"]), ("sg13g2_dfrbpq_1", 19.2, ["Q"]), ("sg13g2_sdfrbpq_1", 24.0, ["Q"]),
    ("sg13g2_tielo", 1.92, ["L_LO"]), ("sg13g2_buf_2", 2.88, ["X"]), ("sg13g2_buf_4", 3.84, ["X"]),
    ("sg13g2_a22oi_1", 3.84, ["Y"])))


def write_layout(tmp_path, components, nets, pins=()):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", f"PINS {len(pins)} ;"]
    lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PLACED ( {x} {y} ) N ;"
              for name, x, y in pins]
    lines += ["END PINS", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in components]
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    lines += [f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in members) + " + USE SIGNAL ;"
              for name, members in nets.items()]
    lines += ["END NETS", "END DESIGN", ""]
    (tmp_path / "top.def").write_text("\n".join(lines))
    (tmp_path / "cells.lef").write_text(CELLS_LEF)


def run_plan(tmp_path, patch, long_net=300.0):
    (tmp_path / "patch.json").write_text(json.dumps(patch))
    arguments = types.SimpleNamespace(patch=str(tmp_path / "patch.json"), layout=str(tmp_path / "top.def"),
                                      lef=[str(tmp_path / "cells.lef")], exclude=None,
                                      tcl=str(tmp_path / "plan.tcl"), table=str(tmp_path / "used.csv"),
                                      prefer=[0, 0, 1e9, 1e9], outside_cost=150.0, long_net=long_net)
    eco_patch.plan(arguments)
    return (tmp_path / "plan.tcl").read_text()


def stops(action, words):
    try:
        action()
    except SystemExit as stop:
        assert words in str(stop), str(stop)
    else:
        raise AssertionError(f"no stop with '{words}'")


REGISTER_PATCH = {
    "cells": {"u_x/flag": {"cell": "sg13g2_dfrbpq_1", "pins": {
        "D": {"base": ["r", "Q"]}, "CLK": {"port": "clk"}, "RESET_B": {"base": ["r", "RESET_B"]},
        "Q": {"new": "u_x/flag", "pin": "Q"}}}},
    "rewire": {"l0|B": {"new": "u_x/flag", "pin": "Q"}}, "retie": [], "reserved": {}}


def clock_layout(tmp_path, near_loads, far_loads):
    """A clock tree of two leaves, one by the spare flip-flop and one far
    from it, and a reset tree of one leaf."""
    components = [("r", "sg13g2_dfrbpq_1", 0, 0), ("l0", "sg13g2_nand2_1", 20000, 0),
                  ("spare_00_sdfrbpq_1_1", "sg13g2_sdfrbpq_1", 100000, 0),
                  ("spare_00_tieoff_1", "sg13g2_tielo", 130000, 0),
                  ("root", "sg13g2_buf_4", 0, 50000), ("leaf_near", "sg13g2_buf_4", 100000, 10000),
                  ("leaf_far", "sg13g2_buf_4", 600000, 10000), ("reset_buffer", "sg13g2_buf_4", 5000, 5000)]
    near = [(f"n{index}", "sg13g2_dfrbpq_1", 90000 + 1000 * index, 20000) for index in range(near_loads)]
    far = [(f"f{index}", "sg13g2_dfrbpq_1", 600000 + 1000 * index, 20000) for index in range(far_loads)]
    nets = {"clk": [("root", "A")], "trunk": [("root", "X"), ("leaf_near", "A"), ("leaf_far", "A")],
            "near": [("leaf_near", "X")] + [(name, "CLK") for name, _, _, _ in near],
            "far": [("leaf_far", "X")] + [(name, "CLK") for name, _, _, _ in far],
            "rst_n": [("reset_buffer", "A")], "reset": [("reset_buffer", "X"), ("r", "RESET_B")],
            "q": [("r", "Q"), ("l0", "A")],
            "spare_00_tie_0": [("spare_00_tieoff_1", "L_LO"), ("spare_00_sdfrbpq_1_1", "D"),
                               ("spare_00_sdfrbpq_1_1", "CLK"), ("spare_00_sdfrbpq_1_1", "RESET_B")]}
    write_layout(tmp_path, components + near + far, nets, [("clk", 0, 50000), ("rst_n", 0, 0)])

    # Ports join their nets by PIN entries
    text = (tmp_path / "top.def").read_text()
    text = text.replace("- clk ( root A )", "- clk ( PIN clk ) ( root A )")
    text = text.replace("- rst_n ( reset_buffer A )", "- rst_n ( PIN rst_n ) ( reset_buffer A )")
    (tmp_path / "top.def").write_text(text)


def test_register_clock_comes_from_the_nearest_leaf_with_room(tmp_path):
    clock_layout(tmp_path, 6, 3)
    tcl = run_plan(tmp_path, json.loads(json.dumps(REGISTER_PATCH)))
    assert "eco_connect {spare_00_sdfrbpq_1_1} CLK driven {leaf_near} X" in tcl
    assert "eco_connect {spare_00_sdfrbpq_1_1} RESET_B driven {reset_buffer} X" in tcl
    assert "eco_connect {spare_00_sdfrbpq_1_1} D driven {r} Q" in tcl
    assert "eco_open_gate" not in tcl


def test_a_full_leaf_sends_the_clock_to_the_next_one(tmp_path):
    clock_layout(tmp_path, 8, 3)
    tcl = run_plan(tmp_path, json.loads(json.dumps(REGISTER_PATCH)))
    assert "eco_connect {spare_00_sdfrbpq_1_1} CLK driven {leaf_far} X" in tcl


def test_no_clock_leaf_with_room_stops_the_plan(tmp_path):
    clock_layout(tmp_path, 8, 8)
    stops(lambda: run_plan(tmp_path, json.loads(json.dumps(REGISTER_PATCH))), "no leaf of the clk tree has room")


def buffer_layout(tmp_path, buffers):
    components = [("r", "sg13g2_dfrbpq_1", 0, 0), ("l0", "sg13g2_nand2_1", 600000, 0),
                  ("spare_00_nand2_1_1", "sg13g2_nand2_1", 20000, 0), ("spare_00_tieoff_1", "sg13g2_tielo", 30000, 0)]
    components += buffers
    nets = {"q": [("r", "Q"), ("l0", "A")],
            "spare_00_tie_0": [("spare_00_tieoff_1", "L_LO"), ("spare_00_nand2_1_1", "A"), ("spare_00_nand2_1_1", "B")]}
    write_layout(tmp_path, components, nets)


NAND_PATCH = {"cells": {"p_1": {"cell": "sg13g2_nand2_1", "pins": {
    "A": {"base": ["r", "Q"]}, "B": {"base": ["r", "Q"]}, "Y": {"new": "p_1", "pin": "Y"}}}},
    "rewire": {"l0|B": {"new": "p_1", "pin": "Y"}}, "retie": [], "reserved": {}}


def test_a_long_net_takes_the_stronger_buffer_within_reach(tmp_path):
    buffer_layout(tmp_path, [("spare_00_buf_2_1", "sg13g2_buf_2", 25000, 0),
                             ("spare_01_buf_4_1", "sg13g2_buf_4", 120000, 0)])
    tcl = run_plan(tmp_path, json.loads(json.dumps(NAND_PATCH)), long_net=150.0)
    assert "eco_connect {spare_01_buf_4_1} A new {spare_00_nand2_1_1}" in tcl
    assert "eco_connect {l0} B new {spare_01_buf_4_1}" in tcl


def test_a_drive_2_buffer_serves_only_without_a_drive_4_nearby(tmp_path):
    buffer_layout(tmp_path, [("spare_00_buf_2_1", "sg13g2_buf_2", 25000, 0),
                             ("spare_01_buf_4_1", "sg13g2_buf_4", 400000, 0)])
    tcl = run_plan(tmp_path, json.loads(json.dumps(NAND_PATCH)), long_net=150.0)
    assert "eco_connect {spare_00_buf_2_1} A new {spare_00_nand2_1_1}" in tcl


def test_a_base_net_read_far_away_is_buffered_by_its_driver(tmp_path):
    write_layout(tmp_path, [("r", "sg13g2_dfrbpq_1", 0, 0), ("l0", "sg13g2_nand2_1", 450000, 0),
                            ("spare_00_nand2_1_1", "sg13g2_nand2_1", 400000, 0),
                            ("spare_00_tieoff_1", "sg13g2_tielo", 410000, 0),
                            ("spare_01_buf_4_1", "sg13g2_buf_4", 10000, 0)],
                 {"q": [("r", "Q"), ("l0", "A")],
                  "spare_00_tie_0": [("spare_00_tieoff_1", "L_LO"), ("spare_00_nand2_1_1", "A"),
                                     ("spare_00_nand2_1_1", "B")]})
    tcl = run_plan(tmp_path, json.loads(json.dumps(NAND_PATCH)), long_net=150.0)
    assert "eco_connect {spare_01_buf_4_1} A driven {r} Q" in tcl
    assert "eco_connect {spare_00_nand2_1_1} A new {spare_01_buf_4_1}" in tcl
    assert "eco_connect {spare_00_nand2_1_1} B new {spare_01_buf_4_1}" in tcl


def test_a_port_source_is_connected_at_the_port(tmp_path):
    buffer_layout(tmp_path, [])
    text = (tmp_path / "top.def").read_text()
    text = text.replace("PINS 0 ;\n", "PINS 1 ;\n    - ready + NET ready + DIRECTION INPUT + USE SIGNAL\n"
                        "      + PLACED ( 40000 0 ) N ;\n")
    text = text.replace("NETS 2 ;\n", "NETS 3 ;\n    - ready ( PIN ready ) ( r D ) + USE SIGNAL ;\n")
    (tmp_path / "top.def").write_text(text)
    patch = json.loads(json.dumps(NAND_PATCH))
    patch["cells"]["p_1"]["pins"]["B"] = {"port": "ready"}
    tcl = run_plan(tmp_path, patch, long_net=1000.0)
    assert "eco_connect {spare_00_nand2_1_1} B port {ready}" in tcl


def test_a_buffered_port_is_taken_after_its_buffer(tmp_path):
    buffer_layout(tmp_path, [("input1", "sg13g2_buf_4", 39000, 0)])
    text = (tmp_path / "top.def").read_text()
    text = text.replace("PINS 0 ;\n", "PINS 1 ;\n    - ready + NET ready + DIRECTION INPUT + USE SIGNAL\n"
                        "      + PLACED ( 40000 0 ) N ;\n")
    text = text.replace("NETS 2 ;\n", "NETS 4 ;\n    - ready ( PIN ready ) ( input1 A ) + USE SIGNAL ;\n"
                        "    - net1 ( input1 X ) ( r D ) + USE SIGNAL ;\n")
    (tmp_path / "top.def").write_text(text)
    patch = json.loads(json.dumps(NAND_PATCH))
    patch["cells"]["p_1"]["pins"]["B"] = {"port": "ready"}
    tcl = run_plan(tmp_path, patch, long_net=1000.0)
    assert "eco_connect {spare_00_nand2_1_1} B driven {input1} X" in tcl


# ----------------------------------------------------------------------------
# Reserved read bits
# ----------------------------------------------------------------------------
TIE = "u_regfile/g_status_reserved[0].u_tie"


def reserved_layout(tmp_path, tie_loads, tie_present=True):
    components = [("r", "sg13g2_dfrbpq_1", 0, 0), ("dec", "sg13g2_a22oi_1", 30000, 0),
                  ("other", "sg13g2_a22oi_1", 40000, 0), ("spare_00_nand2_1_1", "sg13g2_nand2_1", 20000, 0),
                  ("spare_00_tieoff_1", "sg13g2_tielo", 25000, 0), ("shared_tie", "sg13g2_tielo", 45000, 0)]
    nets = {"q": [("r", "Q"), ("dec", "A1")],
            "spare_00_tie_0": [("spare_00_tieoff_1", "L_LO"), ("spare_00_nand2_1_1", "A"), ("spare_00_nand2_1_1", "B")]}
    if tie_present:
        components.append((TIE.replace("[", "\\[").replace("]", "\\]"), "sg13g2_tielo", 31000, 0))
        nets["reserved"] = [(TIE.replace("[", "\\[").replace("]", "\\]"), "L_LO")] + tie_loads
    else:
        nets["shared"] = [("shared_tie", "L_LO")] + tie_loads
    write_layout(tmp_path, components, nets)


RESERVED_PATCH = {"cells": {"p_1": {"cell": "sg13g2_nand2_1", "pins": {
    "A": {"base": ["r", "Q"]}, "B": {"base": ["r", "Q"]}, "Y": {"new": "p_1", "pin": "Y"}}}},
    "rewire": {"dec|A2": {"new": "p_1", "pin": "Y"}}, "retie": [], "reserved": {"dec|A2": TIE}}


def test_a_reserved_bit_takes_the_one_pin_of_its_tie(tmp_path):
    reserved_layout(tmp_path, [("dec", "A2")])
    tcl = run_plan(tmp_path, json.loads(json.dumps(RESERVED_PATCH)))
    assert "eco_connect {dec} A2 new {spare_00_nand2_1_1}" in tcl


def test_a_reserved_tie_with_more_loads_stops_the_plan(tmp_path):
    reserved_layout(tmp_path, [("dec", "A2"), ("other", "A2")])
    stops(lambda: run_plan(tmp_path, json.loads(json.dumps(RESERVED_PATCH))), "where the proof rewired dec/A2 alone")


def test_a_reserved_tie_that_the_layout_removed_stops_the_plan(tmp_path):
    reserved_layout(tmp_path, [("dec", "A2"), ("other", "A2")], tie_present=False)
    stops(lambda: run_plan(tmp_path, json.loads(json.dumps(RESERVED_PATCH))),
          f"the routed top has no reserved tie {TIE}: dec/A2 is on shared, driven by shared_tie with 2 loads")


# ----------------------------------------------------------------------------
# Proof of a patch at a reserved bit
# ----------------------------------------------------------------------------
BASE_NETLIST = r"""module demod_top(clk, rst_n, a, y);
  input clk;
  input rst_n;
  input a;
  output y;
  wire t;
  wire t2;
  wire a_q;
  wire n;
  sg13g2_tielo \u_regfile/g_status_reserved[0].u_tie  (.L_LO(t));
  sg13g2_tielo \u_regfile/g_status_reserved[1].u_tie  (.L_LO(t2));
  sg13g2_a22oi_1 \u_regfile/_1_  (.A1(a_q), .A2(t), .B1(a_q), .B2(t2), .Y(n));
  sg13g2_dfrbpq_1 \u_regfile/access_rdata[2]$_DFFE_PP0P_  (.D(n), .CLK(clk), .RESET_B(rst_n), .Q(y));
  sg13g2_dfrbpq_1 \u_x/a$_DFF_PP0_  (.D(a), .CLK(clk), .RESET_B(rst_n), .Q(a_q));
endmodule
"""
CHANGED_NETLIST = r"""module demod_top(clk, rst_n, a, y);
  input clk;
  input rst_n;
  input a;
  output y;
  wire t2;
  wire a_q;
  wire f;
  wire n;
  sg13g2_tielo \u_regfile/g_status_reserved[1].u_tie  (.L_LO(t2));
  sg13g2_a22oi_1 \u_regfile/_7_  (.A1(a_q), .A2(f), .B1(a_q), .B2(t2), .Y(n));
  sg13g2_dfrbpq_1 \u_regfile/access_rdata[2]$_DFFE_PP0P_  (.D(n), .CLK(clk), .RESET_B(rst_n), .Q(y));
  sg13g2_dfrbpq_1 \u_x/a$_DFF_PP0_  (.D(a), .CLK(clk), .RESET_B(rst_n), .Q(a_q));
  sg13g2_dfrbpq_1 \u_regfile/flag$_DFF_PP0_  (.D(a_q), .CLK(clk), .RESET_B(rst_n), .Q(f));
endmodule
"""
FLAG_MAPPED = """module flag_patch(a, flag, flag_next, status_bit);
  input a;
  input flag;
  output flag_next;
  output status_bit;
  assign flag_next = a;
  assign status_bit = flag;
endmodule
"""
FLAG_ECO = {
    "module": "flag_patch",
    "inputs": {"a": "u_x/a$_DFF_PP0_/Q", "flag": "u_regfile/flag$_DFF_PP0_/Q"},
    "outputs": {"flag_next": "u_regfile/flag$_DFF_PP0_/D", "status_bit": f"reserved:{TIE}"},
    "registers": {"u_regfile/flag$_DFF_PP0_": {"clock": "clk", "reset_like": "u_x/a$_DFF_PP0_"}},
    "revision": {"from": "0x02", "to": "0x02"},
}


def prove_with(tmp_path, eco, base=BASE_NETLIST, failing=(), mapped=FLAG_MAPPED):
    (tmp_path / "cells.lef").write_text(CELLS_LEF)
    (tmp_path / "mapped.v").write_text(mapped)
    (tmp_path / "base.v").write_text(base)
    (tmp_path / "changed.v").write_text(CHANGED_NETLIST)
    (tmp_path / "eco.json").write_text(json.dumps(eco))
    (tmp_path / "report.json").write_text(json.dumps(
        {"diagnosis": {"failing": [{"candidate": f"{name}:data"} for name in failing]}}))
    arguments = types.SimpleNamespace(eco=str(tmp_path / "eco.json"), mapped=str(tmp_path / "mapped.v"),
                                      base=str(tmp_path / "base.v"), changed=str(tmp_path / "changed.v"),
                                      differ=str(tmp_path / "report.json"), top="demod_top",
                                      lef=[str(tmp_path / "cells.lef")], verify="true", work=str(tmp_path),
                                      out=str(tmp_path / "patch.json"))
    eco_patch.prove(arguments)
    return json.loads((tmp_path / "patch.json").read_text())


def test_the_proof_resolves_a_reserved_bit_to_its_decode_pin(tmp_path):
    patch = prove_with(tmp_path, FLAG_ECO)
    assert patch["reserved"] == {"u_regfile/_1_|A2": TIE}
    assert patch["rewire"] == {"u_regfile/_1_|A2": {"new": "u_regfile/flag$_DFF_PP0_", "pin": "Q"}}
    assert "u_regfile/access_rdata[2]$_DFFE_PP0P_" in patch["points"]["differing"]
    patched = (tmp_path / "patched.v").read_text()
    assert r".A2(\eco_u_regfile/flag$_DFF_PP0__Q )" in patched
    assert "wire \\a ;" not in patched and "wire \\clk ;" not in patched
    assert "assign \\a_net  = a;" in patched


def test_a_reserved_tie_of_two_loads_stops_the_proof(tmp_path):
    shared = BASE_NETLIST.replace(".B2(t2)", ".B2(t)")
    stops(lambda: prove_with(tmp_path, FLAG_ECO, base=shared), "drives 2 pins in the base netlist")


def test_a_pin_whose_registers_do_not_differ_stops_the_proof(tmp_path):
    eco = json.loads(json.dumps(FLAG_ECO))
    eco["outputs"]["status_bit"] = "u_x/a$_DFF_PP0_/D"
    stops(lambda: prove_with(tmp_path, eco), "the patch rewires points that do not differ")


def test_a_read_bit_that_no_revision_explains_stops_the_proof(tmp_path):
    eco = json.loads(json.dumps(FLAG_ECO))
    del eco["outputs"]["status_bit"]
    mapped = FLAG_MAPPED.replace(", status_bit);", ");").replace("  output status_bit;\n", "") \
        .replace("  assign status_bit = flag;\n", "")
    stops(lambda: prove_with(tmp_path, eco, failing=["u_regfile.access_rdata[2]$_DFFE_PP0P_"], mapped=mapped),
          "differing points that the patch leaves alone: ['u_regfile/access_rdata[2]$_DFFE_PP0P_']")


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
