# ============================================================================
# antenna_probe.py : bad input for the strict antenna check
# ============================================================================
# Runs in KLayout: klayout -zz -r antenna_probe.py -rd target=OUT.gds

import os

import pya

STRIP_LENGTH = 1000.0
STRIP_WIDTH = 0.3
ROW_PITCH = 10.0

# Pin A of sg13g2_inv_1 and of sg13g2_antennanp, in the cells' own um
INVERTER_PIN = pya.DBox(0.31, 1.52, 0.625, 1.85)
DIODE_PIN = pya.DBox(0.38, 1.13, 0.63, 2.41)

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
layout = pya.Layout()
layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inverter is None or diode is None:
    raise RuntimeError("sg13g2_inv_1 or sg13g2_antennanp is missing from the kit's GDS")

top = layout.create_cell("antenna_probe")
layers = {spec: layout.layer(*spec) for spec in (METAL1, VIA1, METAL2)}


def place(cell, x, y):
    top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(x, y)))


def shape(spec, box):
    top.shapes(layers[spec]).insert(box)


def strip(y):
    """Metal1 from the inverter's input pin leftwards, centred on the pin."""
    middle = y + INVERTER_PIN.center().y
    left = INVERTER_PIN.right - STRIP_LENGTH
    shape(METAL1, pya.DBox(left, middle - STRIP_WIDTH / 2, INVERTER_PIN.right, middle + STRIP_WIDTH / 2))
    return left, middle


# ----------------------------------------------------------------------------
# Three inverters, one a row
# ----------------------------------------------------------------------------
# Bare strip, which every antenna deck must flag
place(inverter, 0, 0)
strip(0)

# Diode reached only through Metal2. The kit's own deck counts it, and the
# strict deck must still flag Metal1.
y = ROW_PITCH
place(inverter, 0, y)
left, middle = strip(y)
diode_x = left - 5.0
place(diode, diode_x, y)
pin_x = diode_x + DIODE_PIN.center().x
for x in (left + 0.2, pin_x):
    shape(VIA1, pya.DBox(x - 0.095, middle - 0.095, x + 0.095, middle + 0.095))
shape(METAL2, pya.DBox(pin_x - 0.2, middle - STRIP_WIDTH / 2, left + 0.4, middle + STRIP_WIDTH / 2))

# Diode on the strip itself, which no deck may flag
y = 2 * ROW_PITCH
place(inverter, 0, y)
left, middle = strip(y)
place(diode, left - DIODE_PIN.center().x, y)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(target, options)
print("probe: wrote %s, %s with %d instances" % (target, top.name, top.child_instances()))
