# ============================================================================
# test_eco_tools.py : spare forms and the base comparison of the ECO
# ============================================================================

import itertools
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow", "lib"))

import eco_plan  # noqa: E402
import netlist_diff  # noqa: E402

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib",
                       "sg13g2_stdcell_typ_1p20V_25C.lib")
OUTPUTS = {"inv": "Y", "buf": "X", "nand2": "Y", "nor2": "Y", "a21oi": "Y", "o21ai": "Y", "mux2": "X",
           "xor2": "X", "sdfrbpq": "Q"}


def evaluate(function_text, values):
    netlist_diff.MASK = 1
    return netlist_diff.python_function(function_text)(values) & 1


# ----------------------------------------------------------------------------
# Spare forms
# ----------------------------------------------------------------------------
def test_every_form_gives_its_cell_function():
    functions = netlist_diff.liberty_functions(LIBERTY)
    spares = {kind: functions[f"sg13g2_{kind}_1" if kind != "buf" else "sg13g2_buf_2"] for kind in OUTPUTS
              if kind != "sdfrbpq"}
    checked = 0
    for kind, form in eco_plan.FORMS.items():
        if kind == "dfrbpq":
            continue
        cell = functions[f"sg13g2_{kind}_1"]
        output, function_text = next((pin, text) for pin, text in cell.items() if pin in ("X", "Y"))
        inputs = sorted({source for _, _, pins in form for source in pins.values() if not source.startswith("@")})
        for bits in itertools.product((0, 1), repeat=len(inputs)):
            values = dict(zip(inputs, bits))
            local = {}
            pending = list(form)
            while pending:
                for step in list(pending):
                    spare, result, pins = step
                    if any(source.startswith("@") and source not in local for source in pins.values()):
                        continue
                    spare_values = {pin: (local[source] if source.startswith("@") else values[source])
                                    for pin, source in pins.items()}
                    local[result] = evaluate(spares[spare][OUTPUTS[spare]], spare_values)
                    pending.remove(step)
            assert local[output] == evaluate(function_text, values), (kind, values)
        checked += 1
    assert checked >= 20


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
