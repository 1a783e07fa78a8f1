#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_fill.py
# Active, poly and metal fill of a chip GDS
# -----------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import resource
import sys
import tempfile
import time

import klayout.db as pya

# ---- Fill patterns ----------------------------------------------------------

# Each layer is filled in stages, each a cell of boxes stepped on a lattice.
# A later stage of smaller boxes fills what the earlier ones left, at the
# spacing from their boxes. The first lattice of a metal layer steps from
# the die origin, so that every box lies on the 5 nm grid. From the stage
# given in FIT_FROM on, each lattice starts at the corner of each gap that
# is left, which places strips between routes that a lattice from the die
# origin would miss. A fitted stage is given only the gaps that can take its
# boxes (see separate_gaps), since thin slivers make the fitting slow.
# The margin keeps fill off drawn shapes of its own layer, or off the
# outlines of placed cells for the device layers.
#
# Kit rules met by the patterns (um):
#   Activ:filler    width 1 to 5, space 0.42 (AFil.a, a1, b)
#   GatPoly:filler  width 0.7 to 5, space 0.8 (GFil.a, b, c)
#   Metal1-5:filler width 1 to 5, space 0.42, to metal 0.42 (MnFil.a1, a2, b, c)
#   TopMetal:filler width 5 to 10, space 3, to metal 3 (TMnFil.a, a1, b, c)
# Activ and GatPoly fill never overlap, so the filler forms no gate. GatPoly
# fill of its own goes only where Activ fill may not, near pad openings.

ACTIV_TILE = [(1, 22, 0.0, 0.0, 4.4, 4.8), (5, 22, 4.8, 0.0, 6.8, 4.4)]

#   layer        stages: (boxes, step x, step y)                       margin  spacing
PATTERNS = {
    "Activ":     ([(ACTIV_TILE, 7.2, 5.25), ((1.6, 1.6), 2.1, 2.1)],   1.1,    0.8),
    "GatPoly":   ([((2.0, 4.4), 2.8, 5.2)],                            1.1,    0.8),
    "Metal1":    ([((4.0, 2.4), 4.6, 3.0), ((1.2, 1.2), 1.8, 1.8)],    0.42,   0.6),
    "Metal2":    ([((3.2, 3.2), 4.0, 4.0), ((1.0, 4.0), 1.42, 4.42),
                   ((1.0, 1.0), 1.42, 1.42)],                          0.42,   0.42),
    "Metal3":    ([((2.6, 2.6), 3.8, 3.8), ((4.0, 1.0), 4.42, 1.42),
                   ((1.0, 1.0), 1.42, 1.42)],                          0.42,   0.42),
    "Metal4":    ([((2.6, 2.6), 3.8, 3.8), ((1.0, 4.0), 1.42, 4.42),
                   ((1.0, 1.0), 1.42, 1.42)],                          0.42,   0.42),
    "Metal5":    ([((2.4, 2.4), 3.6, 3.6), ((4.0, 1.0), 4.42, 1.42),
                   ((1.0, 1.0), 1.42, 1.42)],                          0.42,   0.42),
    "TopMetal1": ([((7.0, 7.0), 10.5, 10.5)],                          3.5,    3.5),
    "TopMetal2": ([((7.0, 7.0), 10.5, 10.5)],                          3.5,    3.5),
}

LAYER = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
         "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

GRID = 0.005

# Stage from which each lattice fits the gaps. Metal1 fits from the first,
# between the rails of the filler cells. On Metal2 to Metal5 the strips run
# along the routes.
FIT_FROM = {"Metal1": 0, "Metal2": 1, "Metal3": 1, "Metal4": 1, "Metal5": 1}

FILLER = 22
NOFILL = 23
SLIT = 24
EDGE_SEAL = (39, 0)
OUTLINE = (189, 4)
DFPAD = (41, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# um: fill inside the seal ring (Seal.b asks 4.9 for Activ), away from pad
# openings (Pad.d1R asks 11.2 for Activ), and from TRANS (AFil.e, GFil.f,
# MnFil.d, TMnFil.d)
SEAL_MARGIN = 5.0
PAD_MARGIN = {"Activ": 12.0}
TRANS_MARGIN = {"Activ": 1.1, "GatPoly": 1.1, "TopMetal1": 4.9, "TopMetal2": 4.9}
DEVICE_FILL = ["Activ", "GatPoly"]
POLY_SPACE = 0.8


def micron(layout, value):
    return int(round(value / layout.dbu))


def flat(layout, cell, layer, skip=()):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    iterator = pya.RecursiveShapeIterator(layout, cell, index)
    if skip:
        iterator.unselect_cells(list(skip))
    return pya.Region(iterator)


# Per macro and layer, the box of its LEF pins and obstructions in its own
# coordinates. The first LEF is the technology.
def obstructions(lefs, layer_map, row_cells):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = layer_map
    config.lef_files = lefs[:1]
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    result = {}
    for path in lefs[1:]:
        layout = pya.Layout()
        layout.read(path, options)
        for cell in layout.each_cell():
            if cell.name in row_cells:
                continue
            for index in layout.layer_indexes():
                number = layout.get_info(index).layer
                if number in LAYER.values() and not cell.shapes(index).is_empty():
                    box = pya.Box.from_s(result.setdefault(cell.name, {}).get(number, "()"))
                    result[cell.name][number] = str(box + cell.bbox_per_layer(index))
    return result


# ---- Fill area of one layer -------------------------------------------------

# Fill stays inside the seal ring (or the die), out of no-fill and slit
# marks, and away from pad openings. On the device layers it keeps off
# every placed cell, since the decks allow no device shape of the fill over
# a cell. On a metal layer it keeps its margin to that layer's shapes, fill
# that a placed cell brings included, and off the box of every macro or pad
# whose LEF has pins or obstructions on the layer, so that no fill enters an
# SRAM, a hardened block, a pad or an abstract where the router could not go
# either. That box grows to the cell's drawn shapes and its own fill on the
# layer: a hardened block's fill reaches past its LEF's obstructions, and
# fill of the chip that touched it would merge with it into shapes wider
# or narrower than the filler rules allow (MnFil.a1, MnFil.a2).
def fill_area(layout, top, name, blockages):
    margin = micron(layout, PATTERNS[name][1])
    number = LAYER[name]
    seal = flat(layout, top, EDGE_SEAL).merged()
    if seal.is_empty():
        boundary = pya.Region(top.shapes(layout.find_layer(*OUTLINE))).merged()
    else:
        boundary = seal.holes()
    boundary = boundary.sized(-micron(layout, SEAL_MARGIN))

    components = [instance for instance in top.each_inst()
                  if not layout.cell(instance.cell_index).name.startswith("VIA_")]

    blocked = pya.Region()
    nofill_layers = [(number, NOFILL), (number, SLIT)]
    if name in DEVICE_FILL:
        nofill_layers = [(LAYER[layer], NOFILL) for layer in DEVICE_FILL]
        blocked.insert([instance.bbox() for instance in components])
        blocked = blocked.merged().sized(margin)
    else:
        nofill_layers += [NO_METAL_FILL]
        # Pads reach past their LEF box, so the box grows to the layout.
        macros = set()
        for instance in components:
            cell = layout.cell(instance.cell_index)
            box = blockages.get(cell.name, {}).get(number)
            if box is not None:
                box = pya.Box.from_s(box)
                for datatype in (0, 2, FILLER):
                    index = layout.find_layer(number, datatype)
                    if index is not None:
                        box += cell.bbox_per_layer(index)
                blocked.insert(box.transformed(instance.trans))
                macros.add(instance.cell_index)
        for layer in [(number, 0), (number, 2), (number, FILLER)]:
            blocked += flat(layout, top, layer, macros)
        blocked = blocked.merged().sized(margin)

    for layer in nofill_layers:
        blocked += flat(layout, top, layer)
    blocked += flat(layout, top, DFPAD).sized(micron(layout, PAD_MARGIN.get(name, 3.0)))
    blocked += flat(layout, top, TRANS).sized(micron(layout, TRANS_MARGIN.get(name, 1.0)))
    return boundary - blocked


# ---- Gaps fitted one by one -------------------------------------------------

# When the lattice fits the gaps, KLayout opens the area by the fill box in x
# and then in y, and gives each piece that is left a lattice of its own. Pieces
# that come closer than the spacing (such as at the corners between two boxes
# of the first stage, or across a neck that the opening cut) would then take
# boxes too close to each other, breaking MnFil.b. The same opening is done
# here, and each piece is cut back on the grid where it comes close to
# another, until the opening leaves the area as it is.
def separate_gaps(area, footprint, spacing, grid, name):
    half_x = footprint.width() // 2 - 1
    half_y = footprint.height() // 2 - 1
    for _ in range(10):
        area = area.sized(-half_x, 0, 3).sized(half_x, 0, 3).sized(0, -half_y, 3).sized(0, half_y, 3) & area
        pairs = area.isolated_check(spacing)
        if pairs.is_empty():
            return area
        close = pya.Region()
        for pair in pairs.each():
            zone = pair.bbox().enlarged(spacing, spacing)
            close.insert(pya.Box(zone.left // grid * grid, zone.bottom // grid * grid,
                                 -(-zone.right // grid) * grid, -(-zone.top // grid) * grid))
        area -= close
    raise RuntimeError(f"{name}: gaps still closer than the spacing after 10 rounds")


# ---- Fill of one layer ------------------------------------------------------

# Runs in a worker of its own: reads the GDS, fills one layer and writes the
# fill alone, as instances in a cell named as the top cell.
def fill_layer(job):
    name, source, top_name, blockages, folder = job
    start = time.time()
    layout = pya.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    area = fill_area(layout, top, name, blockages)
    if name == "GatPoly":
        area -= fill_area(layout, top, "Activ", blockages).sized(micron(layout, POLY_SPACE))

    output = pya.Layout()
    output.dbu = layout.dbu
    target = output.create_cell(top_name)
    stages, _, spacing = PATTERNS[name]
    spacing = micron(output, spacing)
    left = area
    for stage, (boxes, step_x, step_y) in enumerate(stages):
        if not isinstance(boxes, list):
            boxes = [(LAYER[name], FILLER, 0.0, 0.0, *boxes)]
        cell = output.create_cell(f"{top_name}_fill_{name}_{stage}")
        footprint = pya.Box()
        for number, datatype, x0, y0, x1, y1 in boxes:
            box = pya.DBox(x0, y0, x1, y1).to_itype(output.dbu)
            cell.shapes(output.layer(number, datatype)).insert(box)
            footprint += box
        row = pya.Vector(micron(output, step_x), 0)
        column = pya.Vector(0, micron(output, step_y))
        parts = pya.Region()
        untouched = pya.Region()
        if stage < FIT_FROM.get(name, len(stages)):
            target.fill_region(left, cell.cell_index(), footprint, row, column, pya.Point(0, 0),
                               parts, pya.Vector(spacing, spacing), untouched)
            left = parts + untouched
            continue

        # Slivers and cut corners stay in the area left for the next stage.
        pieces = separate_gaps(left, footprint, spacing, micron(output, GRID), name)
        target.fill_region(pieces, cell.cell_index(), footprint, row, column, None,
                           parts, pya.Vector(spacing, spacing), untouched)
        placed = pya.Region([instance.bbox() for instance in target.each_inst()
                             if instance.cell_index == cell.cell_index()])
        left = left - placed.sized(spacing, spacing, 3)

    grid = micron(output, GRID)
    count = 0
    for instance in target.each_inst():
        count += instance.size()
        array = instance.cell_inst
        vectors = [array.trans.disp, array.a, array.b] if array.is_regular_array() else [array.trans.disp]
        if any(vector.x % grid or vector.y % grid for vector in vectors):
            raise RuntimeError(f"{name}: fill off the {GRID} um grid at {array}")

    path = os.path.join(folder, f"{name}.gds")
    output.write(path)
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"fill: {name:<10} {count:>9} boxes  {area.area() * layout.dbu ** 2 / 1e6:8.3f} mm2 open"
          f"  {time.time() - start:6.1f} s  {memory:6.0f} MB", flush=True)
    return path


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("result")
    parser.add_argument("--top", required=True)
    parser.add_argument("--row-cells", required=True, help="GDS of the row cell library")
    parser.add_argument("--lefs", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--layers", default="", help="fill only these layers (default: every layer)")
    parser.add_argument("--fill-over", default="",
                        help="CELL:LAYER pairs: fill over such a block on that layer, kept off its drawn shapes")
    args = parser.parse_args()
    layers = args.layers.split() or list(PATTERNS)
    unknown = [name for name in layers if name not in PATTERNS]
    if unknown:
        sys.exit(f"no fill pattern for {' '.join(unknown)}")

    library = pya.Layout()
    library.read(args.row_cells)
    row_cells = {cell.name for cell in library.each_cell()}
    blockages = obstructions(args.lefs.split(), args.map, row_cells)
    # A block whose whole layout is in the GDS and over which the chip routes
    # on a layer is filled there like the top: its box is not blocked, and
    # fill keeps its margin to the block's own shapes on the layer.
    for pair in args.fill_over.split():
        cell, _, layer = pair.partition(":")
        if layer not in LAYER or LAYER[layer] not in blockages.get(cell, {}):
            sys.exit(f"--fill-over {pair}: no obstruction of {cell} on {layer} in the LEFs")
        del blockages[cell][LAYER[layer]]

    layout = pya.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top} in {args.source}")
    for name in PATTERNS:
        if any(cell.name.startswith(f"{args.top}_fill_{name}_") for cell in layout.each_cell()):
            sys.exit(f"{args.source} is filled already ({name})")

    # Each worker reads the whole GDS, so memory grows with the threads.
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.result))) as folder:
        jobs = [(name, args.source, args.top, blockages, folder) for name in layers]
        with multiprocessing.Pool(args.threads) as pool:
            paths = pool.map(fill_layer, jobs, chunksize=1)
        for path in paths:
            layout.read(path)

    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.result, save)
    print(f"gds: {args.result}")


if __name__ == "__main__":
    main()
