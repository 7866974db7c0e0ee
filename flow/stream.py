# GDS of the routed design: the DEF read with the kit's layer map, the cells' and macros' layouts
# merged in, and the pin shapes copied onto the drawing layers.
# Usage: stream.py DEF GDS LAYER_TECHNOLOGY LEF... -- CELL_GDS...

import sys

import klayout.db as db

arguments = sys.argv[1:]
split = arguments.index("--")
def_file, gds_file, technology_file = arguments[:3]
lef_files = arguments[3:split]
cell_gds_files = arguments[split + 1:]

# DEF, with the LEFs named in full so that no path counts from the DEF's folder
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = db.Layout()
layout.read(def_file, options)
design = def_file.rsplit("/", 1)[-1].rsplit(".", 1)[0]
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {def_file}")

# cell and macro layouts in place of their abstracts
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds_files:
    layout.read(path, merge)

called = [layout.cell(index) for index in top.called_cells()]
missing = [cell.name for cell in called if cell.is_empty() and not cell.name.startswith("VIA")]
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells, such as {missing[:5]}")

# pins: datatype 16 copied to the drawing datatype 20
for info in list(layout.layer_infos()):
    if info.datatype == 16:
        source = layout.layer(info)
        target = layout.layer(db.LayerInfo(info.layer, 20))
        top.shapes(target).insert(top.shapes(source))

# only the design and what it calls
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

layout.write(gds_file)
print(f"stream: wrote {gds_file} with {len(list(top.called_cells()))} cells under {design}")
