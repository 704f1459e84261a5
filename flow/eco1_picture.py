# Map of the ECO's added cells over release 1.0's cells and macros, from the final DEF
# klayout -zz -r flow/eco1_picture.py -rd design=DEF -rd lef_files="..." -rd added=LIST -rd output=PNG
import re

import pya

MACRO_SIZE = re.compile(r"^MACRO (\S+)\s*$|^\s*SIZE ([\d.]+) BY ([\d.]+)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def cell_sizes(files):
    sizes = {}
    for name in files.split():
        macro = None
        for line in open(name):
            found = MACRO_SIZE.match(line)
            if not found:
                continue
            if found.group(1):
                macro = found.group(1)
            elif macro and macro not in sizes:
                sizes[macro] = (float(found.group(2)), float(found.group(3)))
    return sizes


def placed_cells(design):
    units = 1000
    die = None
    cells = []
    inside = False
    for line in open(design):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            found = COMPONENT.match(line)
            if found:
                name, master, x, y, orient = found.groups()
                cells.append((name, master, int(x) / units, int(y) / units, orient))
    if die is None:
        raise SystemExit(f"eco1 picture: no DIEAREA in {design}")
    return die, cells


sizes = cell_sizes(lef_files)
die, cells = placed_cells(design)
added = {line.split()[0] for line in open(added) if line.strip()}
found = {name for name, *_ in cells} & added
if found != added:
    raise SystemExit(f"eco1 picture: {len(added - found)} added cells are not in {design}")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1")
numbers = {kind: number for number, kind in enumerate(["die", "macro", "cell", "added"], 1)}
layers = {kind: layout.layer(number, 0) for kind, number in numbers.items()}
drawn = {}
top.shapes(layers["die"]).insert(pya.DBox(die[0], die[1], die[2], die[3]))
for name, master, x, y, orient in cells:
    if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "added" if name in added else "macro" if master.startswith("RM_") else "cell"
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))
    drawn[kind] = drawn.get(kind, 0) + 1

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for kind, frame, fill in [("die", "#000000", None), ("macro", "#6f7f9f", "#c8d0e0"),
                          ("cell", "#c8c8c8", "#e4e4e4"), ("added", "#d00000", "#ff2020")]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{numbers[kind]}/0@{index + 1}"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int((fill or frame)[1:], 16)
    properties.dither_pattern = 1 if fill is None else 0
    properties.width = 2 if kind in ("die", "added") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(output, 1200, 600)
print(f"eco1 picture: {drawn.get('added', 0)} added cells over {drawn.get('cell', 0)} cells and "
      f"{drawn.get('macro', 0)} macros of the release, fill left out")
