# ============================================================================
# test_spares.py : spare-cell check on small layouts
# ============================================================================

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "checks"))

import spares  # noqa: E402

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
TECH = """VERSION 5.7 ;
LAYER Metal1
  TYPE ROUTING ;
END Metal1
LAYER Via1
  TYPE CUT ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
END Metal2
Via Via1_test DEFAULT
  LAYER Metal1 ;
    RECT -0.15 -0.1 0.15 0.1 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.1 -0.145 0.1 0.145 ;
END Via1_test
"""

# Pins as (name, direction, Metal1 rectangle). Each output strip is crossed
# by one Metal2 track when its cell sits on a site.
CELLS = {
    "sg13g2_tielo": (1.92, [("L_LO", "OUTPUT", "1.2 0.6 1.5 3.0")]),
    "sg13g2_inv_1": (1.44, [("A", "INPUT", "0.3 1.5 0.6 1.9"), ("Y", "OUTPUT", "0.86 0.6 1.08 3.2")]),
    "sg13g2_buf_2": (2.4, [("A", "INPUT", "1.7 1.5 2.1 1.9"), ("X", "OUTPUT", "0.86 0.6 1.08 2.4")]),
    "sg13g2_buf_4": (3.84, [("A", "INPUT", "3.0 1.5 3.3 1.9"), ("X", "OUTPUT", "0.86 0.6 1.08 2.4")]),
    "sg13g2_inv_4": (2.88, [("A", "INPUT", "0.3 1.5 0.6 1.9"), ("Y", "OUTPUT", "0.86 0.6 1.08 3.2")]),
    "sg13g2_nand2_1": (1.92, [("A", "INPUT", "0.2 1.5 0.5 1.9"), ("B", "INPUT", "1.4 1.5 1.7 1.9"),
                              ("Y", "OUTPUT", "0.86 0.6 1.08 3.2")]),
    "sg13g2_sdfrbpq_1": (4.8, [("CLK", "INPUT", "0.2 1.3 0.5 1.9"), ("RESET_B", "INPUT", "1.0 1.5 1.3 1.9"),
                               ("D", "INPUT", "1.6 1.5 1.9 1.9"), ("SCD", "INPUT", "2.2 1.5 2.5 1.9"),
                               ("SCE", "INPUT", "2.8 1.5 3.1 1.9"), ("Q", "OUTPUT", "4.26 0.6 4.5 3.0")]),
    "sg13g2_slgcp_1": (3.84, [("CLK", "INPUT", "0.2 1.3 0.5 1.9"), ("GATE", "INPUT", "1.0 1.5 1.3 1.9"),
                              ("SCE", "INPUT", "1.6 1.5 1.9 1.9"), ("GCLK", "OUTPUT", "2.86 0.6 3.08 3.1")]),
    "sg13g2_buf_8": (4.8, [("A", "INPUT", "0.2 1.5 0.5 1.9"), ("X", "OUTPUT", "2.86 0.6 3.08 3.1")]),
}


def lef_text():
    lines = [TECH]
    for name, (width, pins) in CELLS.items():
        lines += [f"MACRO {name}", "  CLASS CORE ;", "  ORIGIN 0 0 ;", f"  SIZE {width} BY 3.78 ;"]
        for pin, direction, rect in pins:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                      "      LAYER Metal1 ;", f"        RECT {rect} ;", "    END", f"  END {pin}"]
        lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "    PORT", "      LAYER Metal1 ;",
                  f"        RECT 0 3.56 {width} 4 ;", "    END", "  END VDD", f"END {name}"]
    return "\n".join(lines + ["END LIBRARY", ""])


@pytest.fixture
def library(tmp_path):
    path = tmp_path / "cells.lef"
    path.write_text(lef_text())
    return spares.read_lef([str(path)])


def write_def(tmp_path, components, nets, extra=""):
    """A DEF of the given cells {name: (master, x_um, y_um, orientation)} and
    nets {name: (pins, wiring)}, in 1000 units a micron."""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN demo ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 400000 ) ;", extra,
             f"COMPONENTS {len(components)} ;"]
    for name, (master, x, y, orientation) in components.items():
        lines.append(f"    - {name} {master} + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {orientation} ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, (pins, wiring) in nets.items():
        connections = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
        lines.append(f"    - {name} {connections} + USE SIGNAL" + (f"\n      {wiring}" if wiring else "") + " ;")
    lines += ["END NETS", "END DESIGN", ""]
    path = tmp_path / "demo.def"
    path.write_text("\n".join(lines))
    return str(path)


def read(tmp_path, library, components, nets, extra=""):
    macros, vias, cuts = library
    return spares.read_layout(write_def(tmp_path, components, nets, extra), vias, cuts)


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
def test_reach_holds_150_um():
    assert spares.REACH_LIMIT_UM == 150.0
    centres = {0: (0.0, 0.0), 1: (400.0, 0.0)}
    ok, text = spares.judge_reach([("u_a", 149.0, 0.0), ("u_b", 0.0, -120.0)], centres, spares.REACH_LIMIT_UM)
    assert ok, text
    ok, text = spares.judge_reach([("u_a", 149.0, 0.0), ("port_buffer1", -151.0, 0.0)], centres,
                                  spares.REACH_LIMIT_UM)
    assert not ok
    assert "151.0 um" in text and "port_buffer1" in text and "1 of 2 beyond 150 um" in text


# ----------------------------------------------------------------------------
# Clocking
# ----------------------------------------------------------------------------
FLOP_INPUTS = ("CLK", "RESET_B", "D", "SCD", "SCE")


def flop_cluster():
    components = {
        "spare_00_sdfrbpq_1_1": ("sg13g2_sdfrbpq_1", 10.08, 10.08, "N"),
        "spare_00_inv_1_1": ("sg13g2_inv_1", 15.36, 10.08, "N"),
        "spare_00_tieoff_1": ("sg13g2_tielo", 17.28, 10.08, "N"),
        "u_logic/reg_q": ("sg13g2_sdfrbpq_1", 40.32, 10.08, "N"),
        "clkbuf_leaf_1_clk": ("sg13g2_buf_8", 40.32, 20.16, "N"),
    }
    nets = {
        "spare_00_tie_0": ([("spare_00_tieoff_1", "L_LO")] + [("spare_00_sdfrbpq_1_1", pin) for pin in FLOP_INPUTS]
                           + [("spare_00_inv_1_1", "A")], ""),
        "clknet_leaf_1_clk": ([("clkbuf_leaf_1_clk", "X"), ("u_logic/reg_q", "CLK")], ""),
    }
    return components, nets


def clocking(tmp_path, library, components, nets):
    layout = read(tmp_path, library, components, nets)
    return spares.judge_clocking(layout.components, layout.nets, layout.uses, library[0], {})


def test_clocking_passes_with_every_input_on_the_cluster_tie(tmp_path, library):
    ok, text = clocking(tmp_path, library, *flop_cluster())
    assert ok, text
    assert text.startswith("1 spare flip-flops with 2 clock and reset pins, 6 spare inputs in all, 6 on their")
    assert "0 clock gates, 0 nets shared" in text


def test_clocking_fails_for_a_spare_clock_pin_on_the_clock(tmp_path, library):
    components, nets = flop_cluster()
    nets["spare_00_tie_0"][0].remove(("spare_00_sdfrbpq_1_1", "CLK"))
    nets["clknet_leaf_1_clk"][0].append(("spare_00_sdfrbpq_1_1", "CLK"))
    ok, text = clocking(tmp_path, library, components, nets)
    assert not ok
    assert "spare_00_sdfrbpq_1_1/CLK is on clknet_leaf_1_clk" in text
    assert "clknet_leaf_1_clk joins spare and other pins" in text


def test_clocking_fails_for_a_spare_clock_gate(tmp_path, library):
    components, nets = flop_cluster()
    components["spare_00_slgcp_1_1"] = ("sg13g2_slgcp_1", 20.16, 10.08, "N")
    nets["spare_00_tie_0"][0].remove(("spare_00_sdfrbpq_1_1", "CLK"))
    nets["spare_00_tie_0"][0].extend([("spare_00_slgcp_1_1", "GATE"), ("spare_00_slgcp_1_1", "SCE")])
    nets["clknet_leaf_1_clk"][0].append(("spare_00_slgcp_1_1", "CLK"))
    nets["spare_00_clk"] = ([("spare_00_slgcp_1_1", "GCLK"), ("spare_00_sdfrbpq_1_1", "CLK")], "")
    ok, text = clocking(tmp_path, library, components, nets)
    assert not ok
    assert "1 clock gates" in text and "spare_00_slgcp_1_1 is a clock gate" in text


def test_clocking_fails_for_an_open_input(tmp_path, library):
    components, nets = flop_cluster()
    nets["spare_00_tie_0"][0].remove(("spare_00_inv_1_1", "A"))
    ok, text = clocking(tmp_path, library, components, nets)
    assert not ok
    assert "5 on their cluster's own tie-lows" in text and "spare_00_inv_1_1/A is open" in text


def test_clocking_fails_for_a_tie_of_another_cluster(tmp_path, library):
    components, nets = flop_cluster()
    components["spare_01_tieoff_1"] = ("sg13g2_tielo", 60.0, 10.08, "N")
    nets["spare_00_tie_0"][0].remove(("spare_00_inv_1_1", "A"))
    nets["spare_01_tie_0"] = ([("spare_01_tieoff_1", "L_LO"), ("spare_00_inv_1_1", "A")], "")
    ok, text = clocking(tmp_path, library, components, nets)
    assert not ok
    assert "spare_00_inv_1_1/A is on spare_01_tie_0, which no tie-low of cluster 00 drives" in text


# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------
# A spare inverter at x = 10.08 um. Its output strip runs from 10.94 to
# 11.16 um, which only the track at 11.04 um crosses.
INVERTER = {"spare_00_inv_1_1": ("sg13g2_inv_1", 10.08, 10.08, "N"),
            "u_a": ("sg13g2_inv_1", 30.24, 10.08, "N"), "u_b": ("sg13g2_inv_1", 30.24, 30.24, "N")}


def access(tmp_path, library, wiring, extra=""):
    nets = {"net1": ([("u_a", "Y"), ("u_b", "A")], wiring)}
    layout = read(tmp_path, library, INVERTER, nets, extra)
    return spares.judge_pin_access(layout.components, layout.nets, library[0], layout.metal2, {})


def test_pin_access_passes_on_a_free_track(tmp_path, library):
    ok, text = access(tmp_path, library, "+ ROUTED Metal2 ( 12000 5000 ) ( 12000 20000 )")
    assert ok, text
    assert text == "1 open spare outputs judged, 0 without a free landing"


def test_pin_access_fails_under_a_metal2_wire(tmp_path, library):
    ok, text = access(tmp_path, library, "+ ROUTED Metal2 ( 11040 5000 ) ( 11040 20000 )")
    assert not ok
    assert text == "1 open spare outputs judged, 1 without a free landing: spare_00_inv_1_1/Y"


def test_pin_access_fails_beside_a_wire_nearer_than_the_spacing(tmp_path, library):
    # The wire's edge lies 0.20 um from the landing's, under the spacing
    ok, text = access(tmp_path, library, "+ ROUTED Metal2 ( 11440 5000 ) ( 11440 20000 )")
    assert not ok
    ok, text = access(tmp_path, library, "+ ROUTED Metal2 ( 11520 5000 ) ( 11520 20000 )")
    assert ok, text


def test_pin_access_fails_under_a_via_of_another_net(tmp_path, library):
    # The wire alone leaves room at the strip's foot, which the via takes
    wire = "+ ROUTED Metal2 ( 11040 12000 ) ( 11040 20000 )"
    ok, text = access(tmp_path, library, wire)
    assert ok, text
    ok, text = access(tmp_path, library, wire + "\n      NEW Metal1 ( 11040 11300 ) Via1_test")
    assert not ok, text


def test_pin_access_passes_with_an_obstruction_alone(tmp_path, library):
    blockage = "BLOCKAGES 1 ;\n    - LAYER Metal2 RECT ( 10940 11000 ) ( 11140 11400 ) ;\nEND BLOCKAGES"
    ok, text = access(tmp_path, library, "+ ROUTED Metal2 ( 31200 5000 ) ( 31200 20000 )", blockage)
    assert ok, text


def test_pin_access_fails_on_a_layout_without_wires(tmp_path, library):
    ok, text = access(tmp_path, library, "")
    assert not ok
    assert text.startswith("no Metal2 wire in the layout")


def test_pin_access_reads_generated_vias_of_power_nets(tmp_path, library):
    vias = ("VIAS 1 ;\n    - via1_demo + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2"
            " + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 5 ;\nEND VIAS\n"
            "SPECIALNETS 1 ;\n    - VSS ( * VSS ) + USE GROUND\n"
            "      + ROUTED Metal1 0 + SHAPE STRIPE ( 11040 11500 ) via1_demo ;\nEND SPECIALNETS")
    macros, lef_vias, cuts = library
    layout = spares.read_layout(write_def(tmp_path, INVERTER, {}, vias), lef_vias, cuts)
    assert [box[:4] for box in layout.metal2] == [pytest.approx((10.12, 11.355, 11.96, 11.645))]
    ok, text = spares.judge_pin_access(layout.components, layout.nets, macros, layout.metal2, {})
    assert ok, text


def test_placed_pins_follow_the_orientation(library):
    macro = library[0]["sg13g2_sdfrbpq_1"]
    box = (4.26, 0.6, 4.5, 3.0)
    assert spares.placed_box(box, macro, 10.0, 20.0, "N", "x") == pytest.approx((14.26, 20.6, 14.5, 23.0))
    assert spares.placed_box(box, macro, 10.0, 20.0, "FS", "x") == pytest.approx((14.26, 20.78, 14.5, 23.18))
    assert spares.placed_box(box, macro, 10.0, 20.0, "FN", "x") == pytest.approx((10.3, 20.6, 10.54, 23.0))
    assert spares.placed_box(box, macro, 10.0, 20.0, "S", "x") == pytest.approx((10.3, 20.78, 10.54, 23.18))
    with pytest.raises(spares.CheckError):
        spares.placed_box(box, macro, 10.0, 20.0, "E", "x")


# ----------------------------------------------------------------------------
# Drive
# ----------------------------------------------------------------------------
def drive_cluster(number, masters):
    return [(f"spare_{number:02d}_{master[7:]}_{index}", master, 0.0, 0.0, 1.0, 1.0)
            for index, master in enumerate(masters)]


FULL_MIX = ["sg13g2_buf_2", "sg13g2_buf_2", "sg13g2_inv_1", "sg13g2_buf_4", "sg13g2_buf_4",
            "sg13g2_inv_4", "sg13g2_inv_4", "sg13g2_tielo"]


def test_drive_passes_with_two_drive_4_buffers_and_inverters():
    ok, text = spares.judge_drive({0: drive_cluster(0, FULL_MIX), 1: drive_cluster(1, FULL_MIX)})
    assert ok, text
    assert text == "4 sg13g2_buf_2, 2 sg13g2_inv_1, 4 sg13g2_buf_4, 4 sg13g2_inv_4 in 2 clusters"


def test_drive_fails_for_a_cluster_without_buf_4():
    short = [master for master in FULL_MIX if master != "sg13g2_buf_4"]
    ok, text = spares.judge_drive({0: drive_cluster(0, FULL_MIX), 1: drive_cluster(1, short)})
    assert not ok
    assert "cluster 01 holds 0 sg13g2_buf_4" in text


# ----------------------------------------------------------------------------
# Reserved read inputs
# ----------------------------------------------------------------------------
def reserved_design():
    components = {}
    nets = {}
    for field, indices in (("status", range(1, 2)), ("errors", range(24))):
        for index in indices:
            tie = f"u_regfile/g_{field}_reserved\\[{index}\\].u_tie"
            load = f"u_regfile/_{field}_{index}_"
            components[tie] = ("sg13g2_tielo", 10.08 + index * 1.92, 10.08, "N")
            components[load] = ("sg13g2_nand2_1", 10.08 + index * 1.92, 13.86, "FS")
            nets[f"u_regfile/{field}_reserved_{index}"] = ([(tie, "L_LO"), (load, "A")], "")
    return components, nets


def reserved(tmp_path, library, components, nets, moved=None, taken=None):
    layout = read(tmp_path, library, components, nets)
    return spares.judge_reserved(layout.components, layout.nets, moved or {}, taken or {})


def test_reserved_passes_with_one_read_input_a_bit(tmp_path, library):
    ok, text, rows = reserved(tmp_path, library, *reserved_design())
    assert ok, text
    assert text == "25 of 25 reserved bits tied low with exactly one read input"
    assert [row[0] for row in rows[:2]] == ["reserved STATUS bit 3", "reserved ERRORS bit 8"]
    assert rows[-1][0] == "reserved ERRORS bit 31"
    assert rows[0][1:3] == ("u_regfile/g_status_reserved[1].u_tie", "sg13g2_tielo")
    assert rows[0][5] == "u_regfile/_status_1_/A"


def test_reserved_fails_for_a_missing_bit(tmp_path, library):
    components, nets = reserved_design()
    del components["u_regfile/g_errors_reserved\\[5\\].u_tie"]
    nets["u_regfile/errors_reserved_5"][0].pop(0)
    ok, text, rows = reserved(tmp_path, library, components, nets)
    assert not ok
    assert "1 without a tie (ERRORS bit 13)" in text
    assert ("reserved ERRORS bit 13", "", "", None, None, "", "") in rows


def test_reserved_fails_for_a_net_with_two_loads(tmp_path, library):
    components, nets = reserved_design()
    nets["u_regfile/status_reserved_1"][0].append(("u_regfile/_errors_0_", "B"))
    ok, text, rows = reserved(tmp_path, library, components, nets)
    assert not ok
    assert "STATUS bit 3 reads 2 inputs" in text
    assert rows[0][5] == "u_regfile/_status_1_/A u_regfile/_errors_0_/B"


def moved_design(driver):
    components, nets = reserved_design()
    nets["u_regfile/status_reserved_1"][0].pop()
    nets["eco_flag"] = ([(driver, "X"), ("u_regfile/_status_1_", "A")], "")
    components[driver] = ("sg13g2_buf_4", 30.0, 13.86, "N")
    moved = {"u_regfile/g_status_reserved[1].u_tie": "u_regfile/_status_1_/A"}
    return components, nets, moved


def test_reserved_counts_a_bit_that_a_change_took(tmp_path, library):
    components, nets, moved = moved_design("spare_43_buf_4_1")
    taken = {"spare_43_buf_4_1": ("spare_43_buf_4_1", "eco_flag")}
    ok, text, rows = reserved(tmp_path, library, components, nets, moved, taken)
    assert ok, text
    assert text == ("24 of 24 reserved bits tied low with exactly one read input, 1 taken by the metal-only "
                    "change: STATUS bit 3 taken (u_regfile/_status_1_/A on eco_flag from spare_43_buf_4_1)")
    assert rows[0][5:] == ("u_regfile/_status_1_/A", "eco_flag")


def test_reserved_fails_for_a_moved_bit_that_no_taken_spare_drives(tmp_path, library):
    components, nets, moved = moved_design("u_regfile/_other_")
    ok, text, rows = reserved(tmp_path, library, components, nets, moved, {})
    assert not ok
    assert "STATUS bit 3 was moved to u_regfile/_status_1_/A, which no taken spare drives" in text


def test_reserved_fails_for_an_open_tie_that_no_change_moved(tmp_path, library):
    components, nets, _ = moved_design("spare_43_buf_4_1")
    taken = {"spare_43_buf_4_1": ("spare_43_buf_4_1", "eco_flag")}
    ok, text, rows = reserved(tmp_path, library, components, nets, {}, taken)
    assert not ok
    assert "STATUS bit 3 reads 0 inputs" in text


# ----------------------------------------------------------------------------
# Tie-offs and taken spares
# ----------------------------------------------------------------------------
def test_spares_taken_by_a_change_include_its_chains():
    nets = {
        "eco_1": [("spare_00_nand2_1_1", "Y"), ("spare_00_inv_1_1", "A")],
        "eco_2": [("spare_00_inv_1_1", "Y"), ("u_logic/reg_q", "D")],
        "spare_01_enable": [("spare_01_sdfrbpq_1_1", "Q"), ("spare_01_slgcp_1_1", "GATE")],
    }
    taken = spares.taken_spares(nets, {})
    assert taken == {"spare_00_nand2_1_1": ("spare_00_nand2_1_1", "eco_1"),
                     "spare_00_inv_1_1": ("spare_00_inv_1_1", "eco_2")}
    ok, text = spares.judge_tieoffs(nets, taken)
    assert not ok
    assert text == "spare_01_enable is driven by a spare output that no change took"
