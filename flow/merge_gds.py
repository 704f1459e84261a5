# GDS of attock_pic from its final DEF and the layouts of the kit's cells and macros
# klayout -zz -r flow/merge_gds.py -rd design=DEF -rd layer_map=MAP -rd lef_files="LEF ..." -rd cell_layouts="GDS ..." -rd top=NAME -rd output=GDS
import re
import sys

import pya

PIN_DATATYPE = 2
LABEL_DATATYPE = 25
DRAWN_DATATYPE = 0


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# DEF with the LEF views, layers by the kit's stream map
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_pins = True
config.produce_labels = True
layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in the DEF")

# The cells and macros come from the LEF as outlines and pins. Their contents are cleared and the
# kit's layouts read over them, so every instance takes the drawn cell of the same name. The via
# cells that the DEF reader makes stay as they are.
drawn_names = set()
for path in cell_layouts.split():
    library = pya.Layout()
    library.read(path)
    drawn_names |= {cell.name for cell in library.each_cell()}
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and cell.name in drawn_names:
        cell.clear()
for path in cell_layouts.split():
    layout.read(path)

# Every cell that the design places must have a drawn layout. Some of the macros' own subcells
# are empty in the kit and are not judged.
placed = [layout.cell(index) for index in top_cell.each_child_cell()]
undrawn = [cell.name for cell in placed if cell.is_empty() or
           (cell.name not in drawn_names and not cell.name.startswith("VIA"))]
if undrawn:
    fail(f"{len(undrawn)} placed cells have no drawn layout, such as {undrawn[0]}")

# only what the top cell uses
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# Every signal and supply port must carry its shape on the drawn and the pin datatype of its
# layer and a label of its name, as the kit's decks read them.
ports = {}
for layer_index in merged.layer_indexes():
    info = merged.get_info(layer_index)
    if info.datatype != LABEL_DATATYPE:
        continue
    for shape in merged_top.shapes(layer_index).each():
        if shape.is_text():
            ports.setdefault(shape.text.string, set()).add(info.layer)
if not ports:
    fail("the top cell has no port labels")
missing = []
for name, layers in sorted(ports.items()):
    for layer in layers:
        for datatype in (DRAWN_DATATYPE, PIN_DATATYPE):
            index = merged.find_layer(layer, datatype)
            if index is None or merged_top.shapes(index).is_empty():
                missing.append(f"{name} on {layer}/{datatype}")
if missing:
    fail(f"{len(missing)} port shapes missing, such as {missing[0]}")

merged.write(output)
print(f"merge_gds: {output} with {len(ports)} port labels and {sum(1 for _ in merged.each_cell())} cells")
