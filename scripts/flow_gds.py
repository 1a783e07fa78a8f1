# -----------------------------------------------------------------------------
# flow_gds.py
# Stream a routed DEF to GDS with the kit's cell layouts
# -----------------------------------------------------------------------------

import re
import sys

import pya

# Optional settings: macros carried as their LEF abstract, the seal ring's
# GDS, and fill keep-outs as pairs of macro name and margin in um.
abstract_names = globals().get("abstracts", "").split()
seal_file = globals().get("seal", "")
keepout_words = globals().get("keepouts", "").split()
lef_files = lefs.split()  # noqa: F821

# ---- Read the DEF -----------------------------------------------------------

# LEF files are given by absolute path, so the result does not depend on the
# folder that the DEF sits in. The kit's layer map puts each pin on its
# drawing and pin datatypes, and its name on the text datatype.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = map  # noqa: F821
config.produce_cell_outlines = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(top)  # noqa: F821
if top is None:
    print(f"no top cell in {def_file}", file=sys.stderr)  # noqa: F821
    sys.exit(1)

faults = []

# ---- Layer numbers ----------------------------------------------------------

# From the kit's map: each routing layer's GDS number, and the datatypes of
# its pin shapes and pin names.
routing_layers = {}
pin_datatype = {}
label_datatype = {}
with open(map) as handle:  # noqa: F821
    for line in handle:
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, number, datatype = words[0], words[1], int(words[2]), int(words[3])
        if name == "NAME" and purposes.endswith("/PIN"):
            label_datatype[number] = datatype
        elif "NET" in purposes.split(","):
            routing_layers[name] = number
        elif purposes == "PIN,LEFPIN":
            pin_datatype[number] = datatype

OUTLINE = (189, 4)
NOFILL = 23
DEVICE_LAYERS = {"Activ": 1, "GatPoly": 5}
FILL_LAYERS = {**DEVICE_LAYERS, **routing_layers}

# ---- Abstract macros --------------------------------------------------------

# A macro without layout (an analog block before its GDS is delivered) is
# carried as its LEF: outline, pins with their names, and fill blockage
# where the LEF has obstructions. Obstructions are not drawn as metal, since
# a 320 um plate on every layer would break the slit and density rules that
# the real layout will meet. With no devices drawn, the sign-off decks take
# it as a black box: its pins are compared and spacing to its metal checked.
lef_macros = {}
for path in lef_files:
    with open(path) as handle:
        for name in re.findall(r"^\s*MACRO\s+(\S+)\s*$", handle.read(), re.M):
            lef_macros.setdefault(name, []).append(path)

abstract_options = pya.LoadLayoutOptions()
abstract_config = abstract_options.lefdef_config
abstract_config.dbu = 0.001
abstract_config.map_file = map  # noqa: F821
abstract_config.macro_resolution_mode = 1
abstract_config.produce_cell_outlines = True
abstract_config.pin_property_name = "pin"

for name in abstract_names:
    target = layout.cell(name)
    sources = lef_macros.get(name, [])
    if target is None:
        faults.append(f"abstract {name} is placed nowhere")
        continue
    if len(sources) != 1:
        faults.append(f"abstract {name} is in {len(sources)} LEF files")
        continue
    abstract_config.lef_files = [path for path in lef_files if path != sources[0]]
    abstract_options.lefdef_config = abstract_config
    lef_layout = pya.Layout()
    lef_layout.read(sources[0], abstract_options)
    source = lef_layout.cell(name)

    target.clear()
    target.ghost_cell = False
    outline = source.bbox()
    target.shapes(layout.layer(*OUTLINE)).insert(outline)
    for number in DEVICE_LAYERS.values():
        target.shapes(layout.layer(number, NOFILL)).insert(outline)
    for index in lef_layout.layer_indexes():
        info = lef_layout.get_info(index)
        shapes = source.shapes(index)
        if info.layer not in routing_layers.values():
            continue
        if info.datatype == 4:
            target.shapes(layout.layer(info.layer, NOFILL)).insert(pya.Region(shapes).merged())
        elif info.datatype in (0, pin_datatype.get(info.layer)):
            for shape in shapes.each():
                target.shapes(layout.layer(info.layer, info.datatype)).insert(shape.box)
                if info.datatype == 0 and info.layer in label_datatype:
                    text = pya.Text(str(shape.property("pin")), shape.box.center().x, shape.box.center().y)
                    target.shapes(layout.layer(info.layer, label_datatype[info.layer])).insert(text)
    print(f"abstract: {name} from {sources[0]}")

# ---- Cell layouts -----------------------------------------------------------

# Cells come from the LEF as abstracts. Clear them to ghost cells and read
# each GDS into the same layout, so each takes its full layout by name. A
# hardened block brings its own copies of the kit's cells and of its vias:
# they are renamed on reading, and merged back below where they equal the
# cell of that name. Vias that the DEF reader built stay.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name in abstract_names:
        continue
    cell.clear()
    cell.ghost_cell = True

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
for path in gds.split():  # noqa: F821
    names = {cell.name for cell in layout.each_cell()}
    layout.read(path, gds_options)
    for name in abstract_names:
        if f"{name}$1" in {cell.name for cell in layout.each_cell()} - names:
            faults.append(f"abstract {name} has a layout in {path}")


def same_layout(first, second):
    if first.bbox() != second.bbox() or first.child_cells() != second.child_cells():
        return False
    for index in layout.layer_indexes():
        if not (pya.Region(first.begin_shapes_rec(index)) ^ pya.Region(second.begin_shapes_rec(index))).is_empty():
            return False
    return True


merged = 0
instances = sum(cell.child_instances() for cell in layout.each_cell())
for cell in [layout.cell(index) for index in top.called_cells()]:
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if match is None:
        continue
    original = layout.cell(match.group(1))
    if original is None or original.is_ghost_cell() or not same_layout(original, cell):
        print(f"kept apart: {cell.name}")
        continue
    for instance in list(cell.each_parent_inst()):
        instance.child_inst().cell_index = original.cell_index()
    layout.delete_cell(cell.cell_index())
    merged += 1
if sum(cell.child_instances() for cell in layout.each_cell()) != instances:
    faults.append("merging repeated cells lost instances")
print(f"merged: {merged} repeated cells")

# ---- Seal ring --------------------------------------------------------------

# The kit's seal ring, built for the die, goes flat into the top cell.
die = pya.Region(top.shapes(layout.layer(*OUTLINE))).bbox()
if seal_file:
    seal_layout = pya.Layout()
    seal_layout.read(seal_file)
    seal_top = seal_layout.top_cell()
    seal_index = seal_layout.find_layer(39, 4)
    seal_box = pya.Region(seal_top.begin_shapes_rec(seal_index)).bbox() if seal_index is not None else pya.Box()
    if seal_box != die:
        faults.append(f"seal ring boundary {seal_box} is not the die {die}")
    for index in seal_layout.layer_indexes():
        top.shapes(layout.layer(seal_layout.get_info(index))).insert(seal_top.begin_shapes_rec(index))
    print(f"seal ring: {seal_file}")

# ---- Fill keep-outs ---------------------------------------------------------

# Each named macro and a margin around it are marked as no-fill on every
# layer that fill uses.
for name, margin in zip(keepout_words[0::2], keepout_words[1::2]):
    cell = layout.cell(name)
    boxes = [instance.bbox() for instance in top.each_inst() if cell and instance.cell_index == cell.cell_index()]
    if not boxes:
        faults.append(f"keep-out {name} is placed nowhere")
    for box in boxes:
        area = box.enlarged(int(round(float(margin) / layout.dbu)))
        for number in FILL_LAYERS.values():
            top.shapes(layout.layer(number, NOFILL)).insert(area)
        print(f"keep-out: {name} at {area.to_dtype(layout.dbu)}")

# ---- Checks and output ------------------------------------------------------

# A cell that no GDS filled stays a ghost. The kit's SRAMs hold a few empty
# cells of their own, so emptiness counts only for the DEF's components.
components = {instance.cell_index for instance in top.each_inst()}
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (index in components and cell.is_empty()):
        faults.append(f"cell {cell.name} has no layout")

result = pya.Layout()
result.dbu = layout.dbu
final = result.create_cell(top.name)
final.copy_tree(top)

# sys.exit with a message leaves KLayout's exit status at 0, so faults go
# to stderr and the status is set apart.
if faults:
    print("\n".join(faults), file=sys.stderr)
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.format = "GDS2"
result.write(out, save)  # noqa: F821
print(f"gds: {out}, {sum(1 for _ in result.each_cell())} cells")  # noqa: F821
