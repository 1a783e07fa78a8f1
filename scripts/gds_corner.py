#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_corner.py
# Before and after picture of a layout window
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import resource
import struct
import sys
import time

import klayout.db as db
import klayout.lay as lay

# ---- Layers -----------------------------------------------------------------

DRAWING = 0
FILLER = 22
TEXT = 25

#   name         GDS   colour     stipple
METALS = [
    ("Metal1",     8,  0x3a6fd8,  8),
    ("Metal2",    10,  0xd22c2c,  4),
    ("Metal3",    30,  0x2e9e4a,  8),
    ("Metal4",    50,  0x9a4fc4,  4),
    ("Metal5",    67,  0xd98a12,  8),
    ("TopMetal1", 126, 0x1f8f96,  4),
    ("TopMetal2", 134, 0x7a6248,  8),
]
VIAS = [("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66), ("TopVia1", 125), ("TopVia2", 133)]
VIA_COLOUR = 0x303030

# layers that the script adds to the layout it reads, by name only
BOUNDARY = (189, 4)
OUTLINE = db.LayerInfo("corner_outline")
CAPTION = "corner_caption_{}"
FRAME = "corner_frame_{}"

SOLID = 0
HOLLOW = 1
DASHED = 2
BACKGROUND = 0xffffff
INK = 0x000000
BORDER = 0xff909090
GAP = 12


def fail(message):
    print(f"gds_corner: {message}", file=sys.stderr)
    sys.exit(1)


def parse_window(text):
    try:
        x0, y0, x1, y1 = (float(word) for word in text.split(","))
    except ValueError:
        fail(f"window '{text}' is not x0,y0,x1,y1 in um")
    if x1 <= x0 or y1 <= y0:
        fail(f"window '{text}' is empty")
    return db.DBox(x0, y0, x1, y1)


def window_text(box):
    return f"x {box.left:g} to {box.right:g}, y {box.bottom:g} to {box.top:g} um"


def peak_memory_gb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0 ** 2

# ---- Reading ----------------------------------------------------------------


def read_options(args):
    """Reads only the layers that are drawn, to keep memory down on a chip GDS."""
    wanted = [(number, DRAWING) for _, number, _, _ in METALS]
    wanted += [(number, TEXT) for _, number, _, _ in METALS]
    if args.fill == "dim":
        wanted += [(number, FILLER) for _, number, _, _ in METALS]
    if args.vias:
        wanted += [(number, DRAWING) for _, number in VIAS]
    wanted.append(BOUNDARY)
    layer_map = db.LayerMap()
    for position, (number, datatype) in enumerate(wanted):
        layer_map.map(db.LayerInfo(number, datatype), position)
    options = db.LoadLayoutOptions()
    options.set_layer_map(layer_map, False)
    return options


def drawn_shapes(layout, top, window):
    count = 0
    for _, number, _, _ in METALS:
        index = layout.find_layer(number, DRAWING)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, window)
        while not shapes.at_end():
            count += 1
            shapes.next()
    return count

# ---- Markers ----------------------------------------------------------------


def text_region(text, height, x, y):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height / generator.dheight())
    return region.moved(int(round(x * 1000)), int(round(y * 1000)))


def pin_labels(cell, place, texts, window):
    """The highest label of each pin name of a placed cell inside a window."""
    found = {}
    for index in texts:
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            if shapes.shape().is_text():
                text = place * shapes.dtrans() * shapes.shape().dtext
                position = text.position()
                if window.contains(position) and (text.string not in found or position.y > found[text.string].y):
                    found[text.string] = position
            shapes.next()
    return sorted(found.items(), key=lambda item: (item[1].x, item[1].y))


def place_label(top, layer, taken, text, height, corners, inside):
    """Writes a label at the first of its corners where it stays clear of the others."""
    for corner in corners:
        region = text_region(text, height, corner.x, corner.y)
        box = region.bbox().to_dtype(0.001)
        if not inside.contains(box.p1) or not inside.contains(box.p2):
            continue
        if any(box.overlaps(other) for other in taken):
            continue
        top.shapes(layer).insert(region)
        taken.append(box.enlarged(height / 6, height / 6))
        return


def mark_cells(layout, top, patterns, windows, panel_width):
    """Outlines the placed cells whose name matches a pattern, with their names and pin labels."""
    outline = layout.layer(OUTLINE)
    boundary = layout.find_layer(*BOUNDARY)
    texts = [index for index in (layout.find_layer(number, TEXT) for _, number, _, _ in METALS) if index is not None]
    targets = [cell.cell_index() for cell in layout.each_cell()
               if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in patterns)]
    if not targets:
        return 0
    area = db.DBox()
    for window in windows:
        area += window
    instances = top.begin_instances_rec_touching(area)
    instances.targets = targets

    placed = []
    while not instances.at_end():
        cell = instances.inst_cell()
        place = instances.dtrans() * instances.inst_dtrans()
        frame = cell.dbbox_per_layer(boundary) if boundary is not None else db.DBox()
        box = place * (frame if not frame.empty() else cell.dbbox())
        top.shapes(outline).insert(box)
        placed.append((cell, place, box))
        instances.next()

    # Pin labels go first and cell names after them, into the first corner
    # of the visible outline where they overlap nothing. Each window has its
    # own caption layer, since the sizes are in its pixels.
    for number, window in enumerate(windows):
        caption = layout.layer(db.LayerInfo(CAPTION.format(number)))
        pixel = window.width() / panel_width
        taken = []
        for cell, place, box in placed:
            for text, position in pin_labels(cell, place, texts, window):
                place_label(top, caption, taken, text, 10 * pixel, [position], window)
        for cell, place, box in placed:
            visible = box & window
            if visible.empty():
                continue
            margin = 4 * pixel
            corners = [db.DPoint(visible.left + margin, visible.top - margin - 12 * pixel),
                       db.DPoint(visible.left + margin, visible.bottom + margin)]
            place_label(top, caption, taken, cell.name, 12 * pixel, corners, visible)
    return len(placed)


# ---- Drawing ----------------------------------------------------------------


def add_layer(view, source, colour, stipple, width=1, brightness=0, line_style=None):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = stipple
    node.width = width
    node.fill_brightness = brightness
    node.frame_brightness = brightness
    if line_style is not None:
        node.line_style = line_style
    view.insert_layer(view.end_layers(), node)


def style(view, args, panel=0):
    """Layer list of a view. Later entries are drawn over earlier ones."""
    view.clear_layers()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    if args.fill == "dim":
        for _, number, colour, _ in METALS:
            add_layer(view, f"{number}/{FILLER}@1", colour, 2, brightness=170)
    metals = sorted(METALS, key=lambda metal: metal[0] == args.emphasis)
    for name, number, colour, stipple in metals:
        add_layer(view, f"{number}/{DRAWING}@1", colour, SOLID if name == args.emphasis else stipple)
    if args.vias:
        for _, number in VIAS:
            add_layer(view, f"{number}/{DRAWING}@1", VIA_COLOUR, HOLLOW)
    add_layer(view, f"{OUTLINE.name}@1", INK, HOLLOW, width=2)
    add_layer(view, f"{FRAME.format(panel)}@1", INK, HOLLOW, width=2, line_style=DASHED)
    add_layer(view, f"{CAPTION.format(panel)}@1", INK, SOLID)


def render(view, box, width, height):
    pixels = view.get_pixels_with_options(width, height, 1, 2, 0, box)
    for x in range(width):
        pixels.set_pixel(x, 0, BORDER)
        pixels.set_pixel(x, height - 1, BORDER)
    for y in range(height):
        pixels.set_pixel(0, y, BORDER)
        pixels.set_pixel(width - 1, y, BORDER)
    return pixels


def strip(args, width, height, items):
    """A white strip holding captions and legend boxes, drawn at 1 um per pixel."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("strip")
    for item in items:
        if isinstance(item, tuple):
            layer, box = item
            top.shapes(layout.layer(layer)).insert(box)
        else:
            top.shapes(layout.layer(db.LayerInfo(CAPTION.format(0)))).insert(item)
    view = lay.LayoutView()
    view.show_layout(layout, False)
    style(view, args)
    view.max_hier()
    pixels = view.get_pixels_with_options(width, height, 1, 2, 0, db.DBox(0, 0, width, height))
    view._destroy()
    return pixels


def right_aligned(text, height, right, y):
    region = text_region(text, height, 0, y)
    return region.moved(int(round(right * 1000)) - region.bbox().right, 0)


def title(args, label, path, window, width):
    items = [text_region(label, 22, 6, 12),
             right_aligned(path, 12, width - 6, 26),
             right_aligned(window_text(window), 12, width - 6, 8)]
    return strip(args, width, 46, items)


def legend(args, width):
    keys = [(name, db.LayerInfo(number, DRAWING)) for name, number, _, _ in METALS]
    if args.fill == "dim":
        keys.append(("fill", db.LayerInfo(METALS[1][1], FILLER)))
    keys.append(("cell outline", OUTLINE))
    items = []
    x = 8.0
    for name, layer in keys:
        items.append((layer, db.DBox(x, 9, x + 18, 25)))
        text = text_region(name, 12, x + 24, 11)
        items.append(text)
        x = text.bbox().right * 0.001 + 20
    return strip(args, width, 34, items)

# ---- Panels -----------------------------------------------------------------


def panels(args, path, label, windows, panel_width):
    """Reads one GDS and draws each window of it."""
    start = time.time()
    view = lay.LayoutView()
    try:
        view.load_layout(path, read_options(args), "", False)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    layout = view.cellview(0).layout()
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {path}")
    view.cellview(0).cell = top
    read_time = time.time() - start

    for window in windows:
        count = drawn_shapes(layout, top, window)
        if count == 0:
            fail(f"no metal in {window_text(window)} of {args.top} in {path}")
        print(f"{label}: {count} metal shapes in {window_text(window)}")
    placed = mark_cells(layout, top, args.cells.split(), windows, panel_width)
    print(f"{label}: {placed} outlined cells ({args.cells})")
    if len(windows) > 1:
        top.shapes(layout.layer(db.LayerInfo(FRAME.format(1)))).insert(windows[0])

    images = []
    for number, window in enumerate(windows):
        style(view, args, number)
        view.max_hier()
        height = int(round(panel_width * window.height() / window.width()))
        images.append(render(view, window, panel_width, height))
    view._destroy()
    print(f"{label}: {path} read in {read_time:.1f} s, drawn in {time.time() - start - read_time:.1f} s, "
          f"peak memory {peak_memory_gb():.2f} GB")
    return images

# ---- Composing --------------------------------------------------------------


def rows_of(pixels):
    raw = pixels.to_bytes()
    width, height = struct.unpack("<II", raw[:8])
    data = raw[8:]
    return [data[row * 4 * width:(row + 1) * 4 * width] for row in range(height)]


def compose(pairs, width):
    """Stacks pairs of images side by side, with a white gap between them."""
    blank = struct.pack("<I", 0xff000000 | BACKGROUND)
    lines = []
    for left, right in pairs:
        if right is None:
            lines += rows_of(left)
        else:
            lines += [a + blank * GAP + b for a, b in zip(rows_of(left), rows_of(right))]
        lines += [blank * width] * GAP
    header = struct.pack("<II", width, len(lines))
    return lay.PixelBuffer.from_bytes(header + b"".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Draw a window of two chip GDS files side by side.")
    parser.add_argument("--before", required=True, help="GDS before the change")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--before-label", default="before")
    parser.add_argument("--after-label", default="after")
    parser.add_argument("--top", default="sweetgale")
    parser.add_argument("--window", default="2840,300,3220,420", help="x0,y0,x1,y1 in um")
    parser.add_argument("--overview", help="second, wider window x0,y0,x1,y1 in um, drawn below")
    parser.add_argument("--cells", default="lzs_sensor sg13g2_IOPad*", help="cells to outline, glob patterns")
    parser.add_argument("--fill", choices=["dim", "off"], default="dim")
    parser.add_argument("--vias", action="store_true")
    parser.add_argument("--emphasis", default="Metal2", choices=[metal[0] for metal in METALS],
                        help="layer drawn solid and on top")
    parser.add_argument("--out", required=True, help="PNG")
    parser.add_argument("--width", type=int, default=1800, help="pixels")
    args = parser.parse_args()

    for path in (args.before, args.after):
        if not os.path.isfile(path):
            fail(f"no GDS at {path}")
    windows = [parse_window(args.window)]
    if args.overview:
        windows.append(parse_window(args.overview))
    panel_width = (args.width - GAP) // 2
    if panel_width < 200:
        fail(f"width {args.width} leaves panels of {panel_width} pixels")
    width = 2 * panel_width + GAP

    before = panels(args, args.before, args.before_label, windows, panel_width)
    after = panels(args, args.after, args.after_label, windows, panel_width)

    pairs = []
    for index, window in enumerate(windows):
        pairs.append((title(args, args.before_label, args.before, window, panel_width),
                      title(args, args.after_label, args.after, window, panel_width)))
        pairs.append((before[index], after[index]))
    pairs.append((legend(args, width), None))
    image = compose(pairs, width)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    image.write_png(args.out)
    print(f"picture: {args.out}, {image.width()} x {image.height()} pixels")


if __name__ == "__main__":
    main()
