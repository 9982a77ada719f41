# ============================================================================
# stream_blocks.py : routed DEF to GDS with hardened blocks merged
# ============================================================================
# Runs in KLayout: klayout -zz -r stream_blocks.py -rd source=IN.def
# -rd target=OUT.gds -rd macros='NAME ...' -rd blocks='LEF:GDS ...'

import os
import sys

import pya


def fail(message):
    print("stream: " + message)
    sys.exit(1)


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
    fail("no %s view of %s" % (kind, macro))


macros = macros.split()
block_views = [pair.split(":") for pair in blocks.split()]
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [macro_view(macro, "lef", ".lef") for macro in macros]
lef_files += [os.path.abspath(lef) for lef, gds in block_views]
kit_gds = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
kit_gds += [macro_view(macro, "gds", ".gds") for macro in macros]

for path in [gds for lef, gds in block_views]:
    if not os.path.exists(path):
        fail("no block layout " + path)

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

# Cells made from LEF hold only abstracts and are filled below. Via cells
# stay as the DEF made them.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        abstracts.add(cell.name)
        cell.clear()

# ----------------------------------------------------------------------------
# Copying between layouts
# ----------------------------------------------------------------------------
# A block's GDS holds its own copies of the kit's cells. These are mapped
# onto the top's cells of the same name rather than copied twice. Any other
# cell below a block gets the block's name as a prefix, so that it cannot
# meet a via cell of the top under the same name.
kit = {}


def read_kit(path):
    source_layout = pya.Layout()
    source_layout.read(path)
    for cell in source_layout.each_cell():
        kit.setdefault(cell.name, (source_layout, cell))


# A kit macro that only a block uses, such as the partition's two-port SRAM,
# is read from the kit when it is first met.
def find_kit(name):
    if name not in kit:
        for folder in (os.path.join(platform, "gds"), os.path.join(sram_views, "gds")):
            path = os.path.join(folder, name + ".gds")
            if os.path.exists(path):
                read_kit(path)
                break
    return name in kit


def unique_name(name, prefix):
    candidate = "%s_%s" % (prefix, name)
    count = 0
    while layout.has_cell(candidate):
        count += 1
        candidate = "%s_%s_%d" % (prefix, name, count)
    return candidate


def copy_content(source_layout, source, target, mapped, prefix):
    for index in source_layout.layer_indexes():
        layer = layout.layer(source_layout.get_info(index))
        target.shapes(layer).insert(source.shapes(index))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = target_of(source_layout, source_layout.cell(instance.cell_index), mapped, prefix)
        target.insert(array)


def kit_cell(name):
    existing = layout.cell(name)
    if existing is not None and not existing.is_empty():
        return existing.cell_index()
    source_layout, source = kit[name]
    target = existing if existing is not None else layout.create_cell(name)
    copy_content(source_layout, source, target, {}, name)
    return target.cell_index()


def target_of(source_layout, source, mapped, prefix):
    if source.cell_index() not in mapped:
        if find_kit(source.name):
            mapped[source.cell_index()] = kit_cell(source.name)
        else:
            target = layout.create_cell(unique_name(source.name, prefix))
            mapped[source.cell_index()] = target.cell_index()
            copy_content(source_layout, source, target, mapped, prefix)
    return mapped[source.cell_index()]


# ----------------------------------------------------------------------------
# Kit cells, then blocks
# ----------------------------------------------------------------------------
for path in kit_gds:
    read_kit(path)

for cell in list(layout.each_cell()):
    if cell.is_empty() and cell.name in kit:
        kit_cell(cell.name)

for lef, path in block_views:
    source_layout = pya.Layout()
    source_layout.read(path)
    if abs(source_layout.dbu - layout.dbu) > 1e-9:
        fail("%s has a database unit of %g, not %g" % (path, source_layout.dbu, layout.dbu))
    block_top = source_layout.top_cell()
    block = layout.cell(block_top.name)
    if block is None or not block.is_empty():
        fail("%s holds %s, which the DEF does not place as a block" % (path, block_top.name))
    copy_content(source_layout, block_top, block, {block_top.cell_index(): block.cell_index()}, block_top.name)
    print("stream: %s from %s" % (block_top.name, path))

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
# Some of the SRAMs' own corner and edge cells are empty in the kit. Only
# the cells that the DEF placed must have a layout.
used = set(top.called_cells())
empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
if empty:
    fail("cells without a layout: " + " ".join(empty))

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)

# Stream without dates, so that the same layout always gives the same file
# and a GDS can be compared with a released one by its checksum.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
output.write(target, save_options)
print("stream: wrote %s, %d cells under %s" % (target, len(used), top.name))
