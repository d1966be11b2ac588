"""Final GDS: the routed DEF merged with the standard-cell and SRAM layouts, by KLayout's module."""

import os
import re
import sys

import klayout.db as db

flow_dir = os.environ["FLOW_DIR"]
design = os.environ["DESIGN"]
in_def = os.path.join(flow_dir, "final.def")
out_gds = os.path.join(flow_dir, "final.gds")
lyt = os.path.join(flow_dir, "final", "klayout.lyt")
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split()
gds_files = [os.environ["SC_GDS"]] + os.environ["MACRO_GDS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "") or r"^$")
# Via1 to Via4 in the kit's stream map.
VIA_LAYERS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}


def fail(text):
    print(f"gds: ERROR: {text}")
    sys.exit(1)


# RUN-TIME TECHNOLOGY
# The platform's .lyt finds its LEFs relative to the DEF's folder, and a DEF
# read without them loses its vias with only a warning. The copy in the build
# folder names them, and the map, by absolute path.
os.makedirs(os.path.dirname(lyt), exist_ok=True)
with open(os.environ["KLAYOUT_LYT"]) as template:
    text = template.read()
lef_elements = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
text, count = re.subn(r"<lef-files>.*?</lef-files>|<lef-files\s*/>", lef_elements, text, count=1)
if count != 1:
    fail(f"no <lef-files> element in {os.environ['KLAYOUT_LYT']}")
text, count = re.subn(r"<map-file>.*?</map-file>|<map-file\s*/>",
                      f"<map-file>{os.path.abspath(os.environ['LAYER_MAP'])}</map-file>", text, count=1)
if count != 1:
    fail(f"no <map-file> element in {os.environ['KLAYOUT_LYT']}")
with open(lyt, "w") as out:
    out.write(text)

tech = db.Technology()
tech.load(lyt)


def def_via_names(path):
    """Names of the vias that the DEF defines itself, in its VIAS section."""
    names = set()
    inside = False
    with open(path) as data:
        for line in data:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIAS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["VIAS"]:
                break
            elif inside and words[0] == "-":
                names.add(words[1])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                break
    return names


def via_counts(layout, top, library, chosen=lambda name: True):
    """Via shapes of the routing: in the top cell and in the chosen cells that are not library cells."""
    cache = {}

    def in_cell(cell, layer):
        key = (cell.cell_index(), layer)
        if key not in cache:
            cache[key] = sum(1 for _ in cell.begin_shapes_rec(layer))
        return cache[key]

    counts = {}
    for name, (number, datatype) in VIA_LAYERS.items():
        layer = layout.find_layer(number, datatype)
        if layer is None:
            counts[name] = 0
            continue
        total = top.shapes(layer).size()
        for inst in top.each_inst():
            child = inst.cell
            if child.name not in library and chosen(child.name):
                total += in_cell(child, layer) * inst.size()
        counts[name] = total
    return counts


def show(label, counts):
    print(f"gds: {label:<24}" + "  ".join(f"{name} {count}" for name, count in counts.items()))


# DEF
# Library cells keep only their names, as ghosts that the GDS read below
# fills. The DEF's via cells stay.
layout = db.Layout()
layout.read(in_def, tech.load_layout_options)
top = layout.cell(design)
if top is None:
    fail(f"{in_def} has no cell {design}")
library = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
        library.add(cell.name)

# SIGNAL VIAS
# The grid's vias are defined in the DEF itself and survive without the
# LEFs; the signal routing's vias are the technology LEF's. Those are counted
# apart.
own_vias = {f"VIA_{name}" for name in def_via_names(in_def)}
lef_via = lambda name: name.split("$")[0] not in own_vias
signal_vias = via_counts(layout, top, library, lef_via)
def_vias = via_counts(layout, top, library)
show("LEF vias in the DEF", signal_vias)
show("all vias in the DEF", def_vias)
missing = [name for name, count in signal_vias.items() if count == 0]
if missing:
    fail(f"the routing has no vias of the technology LEF on {', '.join(missing)}: they were lost")

# LIBRARY LAYOUTS
# Each SRAM keeps its own subcells: equal names across SRAM files are renamed
# rather than merged.
read_options = db.LoadLayoutOptions()
read_options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
for path in gds_files:
    print(f"gds: reading {path}")
    layout.read(path, read_options)

# TOP CELL ALONE
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and cell.name != design:
        if allow_empty.match(cell.name):
            continue
        print(f"gds: ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    fail(f"{errors} cells without layout or parent")

final_vias = via_counts(final, final_top, library)
show("all vias in the GDS", final_vias)
for name in VIA_LAYERS:
    if final_vias[name] < def_vias[name]:
        fail(f"{name}: {final_vias[name]} via shapes in the GDS against {def_vias[name]} in the DEF")

# No timestamps in the library and structure headers: two builds of the same
# database then give the same bytes, so the GDS's sha256 identifies a layout.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(out_gds, save_options)
print(f"gds: wrote {out_gds}, {final.cells()} cells")
