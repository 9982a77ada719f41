# ============================================================================
# stream_gds.py : routed DEF to GDS with the kit's layouts
# ============================================================================
# Runs in KLayout: klayout -zz -r stream_gds.py -rd source=IN.def -rd target=OUT.gds
# -rd macros='NAME ...'

import os

import pya

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")


def macro_view(macro, kind, suffix):
    for folder in (os.path.join(platform, kind), os.path.join(sram_views, kind)):
        path = os.path.join(folder, macro + suffix)
        if os.path.exists(path):
            return path
    raise RuntimeError("no %s view of %s" % (kind, macro))


macros = macros.split()
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [macro_view(macro, "lef", ".lef") for macro in macros]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [macro_view(macro, "gds", ".gds") for macro in macros]

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# LEF paths are given in full, because the technology file would look for
# them beside the DEF and drop the signal vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Cells made from LEF hold only abstracts. They are emptied and filled from
# the kit's GDS, which merges by cell name. Via cells stay as the DEF made
# them.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    abstracts.add(cell.name)
    cell.clear()

for path in gds_files:
    layout.read(path)

empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(empty))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# Only the design's own tree is written, so that unused library cells do not
# become extra top cells.
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top.name)
output_top.copy_tree(top)

# Stream without dates, so that the same layout always gives the same file
# and a GDS can be compared with a released one by its checksum.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
output.write(target, save_options)
print("wrote %s: %d cells under %s" % (target, len(list(output.each_cell())), top.name))
