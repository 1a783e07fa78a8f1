#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_sensor.py
# Sensor placement, keep-out, pads, supplies and abstract against its sheet
# -----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

# The solver's vector products are short, and threaded BLAS only spins on
# them, so it is held to one thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sensor_sheet as sheet
from check_floorplan import (PAD_DEPTH_UM, SENSOR_RING_UM, Report, box_um, check_keepout, check_sensor,
                             overlap, sensor_of, um, wire_boxes)

# ---- Shapes -----------------------------------------------------------------

TOUCH_UM = 0.005


def touches(a, b):
    return a[0] <= b[2] + TOUCH_UM and b[0] <= a[2] + TOUCH_UM and a[1] <= b[3] + TOUCH_UM and b[1] <= a[3] + TOUCH_UM


def inside(a, b):
    return a[0] >= b[0] - TOUCH_UM and a[1] >= b[1] - TOUCH_UM and a[2] <= b[2] + TOUCH_UM and a[3] <= b[3] + TOUCH_UM


def pin_shapes(iterm, block):
    """(layer, box) of an instance pin in die coordinates, for an unturned orientation."""
    inst = iterm.getInst()
    master, bbox = inst.getMaster(), box_um(inst.getBBox(), block)
    width, height = um(master.getWidth(), block), um(master.getHeight(), block)
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        return None
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            x0, y0, x1, y1 = box_um(geometry, block)
            if orient in ("MY", "R180"):
                x0, x1 = width - x1, width - x0
            if orient in ("MX", "R180"):
                y0, y1 = height - y1, height - y0
            shapes.append((geometry.getTechLayer().getName(), (bbox[0] + x0, bbox[1] + y0, bbox[0] + x1, bbox[1] + y1)))
    return shapes


def net_shapes(net, block):
    """({layers}, box) of every routed segment, via and special wire of a net."""
    shapes = []
    for swire in net.getSWires():
        for item in swire.getWires():
            if item.isVia():
                via = item.getTechVia() or item.getBlockVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {item.getTechLayer().getName()}
            shapes.append((layers, box_um(item, block)))
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {item.getTechLayer().getName()}
                shapes.append((layers, box_um(item.getBox(), block)))
    return shapes


def joined(shapes, first, second):
    """True when the shapes join a shape of the first pin to one of the second."""
    nodes = [({layer}, box) for layer, box in first] + [({layer}, box) for layer, box in second] + shapes
    group = list(range(len(nodes)))

    def root(index):
        while group[index] != index:
            group[index] = group[group[index]]
            index = group[index]
        return index

    for one in range(len(nodes)):
        for other in range(one + 1, len(nodes)):
            if nodes[one][0] & nodes[other][0] and touches(nodes[one][1], nodes[other][1]):
                group[root(one)] = root(other)
    firsts = {root(index) for index in range(len(first))}
    seconds = {root(len(first) + index) for index in range(len(second))}
    return bool(firsts & seconds)


# ---- Abstract ---------------------------------------------------------------

def read_lef(path):
    """SIZE and pins (direction, use, rects by layer) of the sensor's macro."""
    text = re.sub(r"#.*", "", open(path).read())
    macro = re.search(rf"\bMACRO\s+{sheet.MASTER}\b(.*?)\bEND\s+{sheet.MASTER}\b", text, re.S)
    if macro is None:
        return None, {}
    body = macro.group(1)
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    pins = {}
    for name, pin in re.findall(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1(?=\s)", body, re.S):
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin)
        use = re.search(r"\bUSE\s+(\w+)", pin)
        rects, layer = [], None
        for word in re.finditer(r"\bLAYER\s+(\S+)\s*;|\bRECT\s+([-\d.\s]+);", pin):
            if word.group(1):
                layer = word.group(1)
            else:
                rects.append((layer, tuple(float(value) for value in word.group(2).split())))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", rects)
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def side_of(box, width, height):
    """Edge of the macro that a pin shape lies on, in the abstract's own frame."""
    edges = {"west": box[0], "south": box[1], "east": width - box[2], "north": height - box[3]}
    edge = min(edges, key=edges.get)
    return edge if edges[edge] <= 0.01 else None


def check_lef(report, path):
    if not os.path.isfile(path):
        report.item("lef_size", False, f"{path} missing")
        report.item("lef_pins", False, f"{path} missing")
        return None
    size, pins = read_lef(path)
    found = f"SIZE {size[0]:g} BY {size[1]:g}" if size else f"no SIZE for {sheet.MASTER}"
    report.item("lef_size", size == (sheet.WIDTH_UM, sheet.HEIGHT_UM),
                f"{os.path.basename(path)} {found} (sheet {sheet.WIDTH_UM:g} x {sheet.HEIGHT_UM:g} um)")
    wrong = [f"{name} missing" for name in sheet.PINS if name not in pins]
    wrong += [f"{name} not on the sheet" for name in pins if name not in sheet.PINS]
    for name, (direction, use, side) in sheet.PINS.items():
        if name not in pins:
            continue
        lef_direction, lef_use, rects = pins[name]
        uses = {use, "CLOCK"} if name == "clk" else {use}
        if lef_direction != direction or lef_use not in uses:
            wrong.append(f"{name} {lef_direction} {lef_use}, sheet {direction} {use}")
        if not rects or size is None or any(side_of(rect, *size) != side for _, rect in rects):
            wrong.append(f"{name} not on the {side} edge")
    report.item("lef_pins", not wrong,
                f"{len(pins)} pins, " + ("each with its sheet direction, use and edge" if not wrong else "; ".join(wrong[:4])))
    return size, pins


def check_master(report, block, sensor, lef):
    """The layout's master against the LEF, so that the chip was built from it."""
    if sensor is None or lef is None:
        report.item("master", False, "no sensor or no LEF to compare")
        return
    master = sensor.getMaster()
    size = (um(master.getWidth(), block), um(master.getHeight(), block))
    names = {mterm.getName() for mterm in master.getMTerms()}
    good = size == lef[0] and names == set(lef[1])
    report.item("master", good, f"{master.getName()} {size[0]:g} x {size[1]:g} um with {len(names)} pins,"
                + (" as the LEF" if good else f" but the LEF {lef[0][0]:g} x {lef[0][1]:g} um with {len(lef[1])} pins"
                   if lef[0] else " but the LEF has no SIZE"))


# ---- Layout -----------------------------------------------------------------

def check_orient(report, block, sensor):
    """Digital pins face west, analog pins south, as the floorplan places them."""
    if sensor is None:
        report.item("sensor_orient", False, "no sensor")
        return
    body = box_um(sensor.getBBox(), block)
    wrong = []
    for iterm in sensor.getITerms():
        name = iterm.getMTerm().getName()
        shapes = pin_shapes(iterm, block)
        if name not in sheet.PINS or not shapes:
            wrong.append(f"{name} unplaced or off the sheet")
            continue
        side = sheet.PINS[name][2]
        edge = {"west": lambda box: abs(box[0] - body[0]), "south": lambda box: abs(box[1] - body[1])}[side]
        if any(edge(box) > 0.01 for _, box in shapes):
            wrong.append(f"{name} off the {side} edge")
    report.item("sensor_orient", not wrong,
                f"{sensor.getOrient()}, " + ("digital pins on the west edge, analog pins on the south edge"
                                             if not wrong else "; ".join(wrong[:4])))


def check_corridors(report, block, sensor, keepout):
    """Wires of the sensor's own nets in its ring keep to the corridor of their pin."""
    if sensor is None or keepout is None:
        report.item("sensor_corridors", False, "no sensor")
        return
    body = box_um(sensor.getBBox(), block)
    outside = []
    count = 0
    for iterm in sensor.getITerms():
        net = iterm.getNet()
        shapes = pin_shapes(iterm, block)
        if net is None or not shapes:
            continue
        pin = shapes[0][1]
        if abs(pin[0] - body[0]) < 0.01:
            corridor = (keepout[0], pin[1] - 1.0, pin[2], pin[3] + 1.0)
        else:
            corridor = (pin[0] - 1.0, keepout[1], pin[2] + 1.0, pin[3])
        for layers, box in net_shapes(net, block):
            if not overlap(box, keepout):
                continue
            count += 1
            clipped = (max(box[0], keepout[0]), max(box[1], keepout[1]), min(box[2], keepout[2]), min(box[3], keepout[3]))
            if not inside(clipped, corridor):
                outside.append(f"{net.getName()} on {'/'.join(sorted(layers))} at {box[0]:.2f} {box[1]:.2f}")
    report.item("sensor_corridors", not outside,
                f"{count} shapes of the sensor's own nets in its ring, "
                + ("each in its pin's corridor" if not outside else f"{len(outside)} outside, first {outside[:3]}"))


def south_pads(block):
    """Pads of the south side from west to east, as (x, instance)."""
    die = box_um(block.getDieArea(), block)
    pads = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("sg13g2_IOPad"):
            continue
        box = box_um(inst.getBBox(), block)
        if (box[1] + box[3]) / 2 < die[1] + PAD_DEPTH_UM:
            pads.append(((box[0] + box[2]) / 2, inst))
    return sorted(pads, key=lambda entry: entry[0])


def pad_of(block, port):
    term = block.findBTerm(port)
    if term is None or term.getNet() is None:
        return None
    found = [iterm.getInst() for iterm in term.getNet().getITerms()
             if iterm.getMTerm().getName() == "pad" and iterm.getInst().getMaster().getName() == sheet.PAD_MASTER]
    return found[0] if len(found) == 1 else None


def check_pads(report, block, sensor):
    if sensor is None:
        report.item("sensor_pads", False, "no sensor")
        return {}
    body = box_um(sensor.getBBox(), block)
    south = south_pads(block)
    order = [inst.getName() for _, inst in south]
    pads, wrong = {}, []
    for pin, port in sheet.PADS.items():
        pad = pad_of(block, port)
        if pad is None:
            wrong.append(f"no {sheet.PAD_MASTER} on port {port}")
            continue
        pads[pin] = pad
        if pad.getName() not in order:
            wrong.append(f"{pad.getName()} not on the south side")
            continue
        box = box_um(pad.getBBox(), block)
        if box[2] < body[0] - SENSOR_RING_UM or box[0] > body[2] + SENSOR_RING_UM:
            wrong.append(f"{pad.getName()} at x {box[0]:.1f}, not below the sensor and its ring")
    east_end = order[-len(sheet.PADS):]
    if len(pads) == len(sheet.PADS) and sorted(east_end) != sorted(pad.getName() for pad in pads.values()):
        wrong.append(f"the east end of the south side holds {east_end}")
    where = ", ".join(f"{pad.getName()} at x {box_um(pad.getBBox(), block)[0]:.0f}" for pad in pads.values())
    report.item("sensor_pads", not wrong,
                (f"{where}, the last {len(sheet.PADS)} of {len(order)} south pads and below the sensor"
                 if not wrong else "; ".join(wrong[:4])))
    return pads


def check_joins(report, block, sensor, pads):
    for pin in [pin for pin in sheet.PADS if pin not in RAILS]:
        name = f"{pin}_joined"
        iterm = sensor.findITerm(pin) if sensor else None
        pad = pads.get(pin)
        if iterm is None or pad is None:
            report.item(name, False, f"no sensor pin or no pad for {pin}")
            continue
        net = iterm.getNet()
        pad_terms = [term for term in pad.getITerms() if term.getNet() is not None and net is not None
                     and term.getNet().getName() == net.getName() and term.getMTerm().getName() != "pad"]
        if net is None or not pad_terms:
            report.item(name, False, f"{pad.getName()} and the sensor's {pin} share no net"
                        + (f" ({net.getName()})" if net else ", the pin is open"))
            continue
        pad_term = pad_terms[0]
        use = sheet.PINS[pin][1]
        shapes = net_shapes(net, block)
        good_type = net.getSigType() == use
        routed = joined(shapes, pin_shapes(pad_term, block), pin_shapes(iterm, block))
        length = sum(max(box[2] - box[0], box[3] - box[1]) for layers, box in shapes if len(layers) == 1)
        width = min((min(box[2] - box[0], box[3] - box[1]) for layers, box in shapes if len(layers) == 1), default=0.0)
        report.item(name, good_type and routed,
                    f"{net.getName()} ({net.getSigType()}) from {pad.getName()}/{pad_term.getMTerm().getName()},"
                    f" {len(shapes)} shapes, {length:.0f} um, narrowest {width:.2f} um, "
                    + ("joined to the pin" if routed else "no wire joins pad and pin")
                    + ("" if good_type else f", net type not {use}"))


# ---- Resistor grid ----------------------------------------------------------

GRID_UM         = 0.25
RAIL_OHM        = 1.0
RAIL_MA         = 5.0
SOLVER_RESIDUAL = 1e-10
LEVELS          = 1000


def cell_span(low, high, step):
    """Cells whose centres lie in low..high; a span narrower than a cell keeps its middle cell."""
    first = math.ceil(round(low / step - 0.5, 6))
    last = math.ceil(round(high / step - 0.5, 6))
    if last <= first:
        first = math.floor((low + high) / 2 / step)
        last = first + 1
    return first, last


class Grid:
    """One node per covered cell of each layer, keyed by layer, row and column."""

    def __init__(self, metal, step):
        self.step = step
        self.layers = sorted({layer for layer, _ in metal})
        spans = [(self.layers.index(layer), *cell_span(box[0], box[2], step), *cell_span(box[1], box[3], step))
                 for layer, box in metal]
        self.column0 = min(span[1] for span in spans) - 1
        self.row0 = min(span[3] for span in spans) - 1
        self.columns = max(span[2] for span in spans) - self.column0 + 1
        self.rows = max(span[4] for span in spans) - self.row0 + 1
        keys = [self.key(index, *np.meshgrid(np.arange(c0, c1), np.arange(r0, r1))) for index, c0, c1, r0, r1 in spans]
        self.keys = np.unique(np.concatenate([key.ravel() for key in keys]))
        plane = self.columns * self.rows
        self.layer = self.keys // plane
        self.x = ((self.keys % plane) % self.columns + self.column0 + 0.5) * step
        self.y = ((self.keys % plane) // self.columns + self.row0 + 0.5) * step

    def key(self, layer, column, row):
        return (np.int64(layer) * self.rows + (row - self.row0)) * self.columns + (column - self.column0)

    def find(self, keys):
        """Node index of each key, -1 where the cell holds no metal."""
        index = np.searchsorted(self.keys, keys)
        index = np.minimum(index, len(self.keys) - 1)
        return np.where(self.keys[index] == keys, index, -1)

    def cells(self, layer, box):
        if layer not in self.layers:
            return np.zeros(0, dtype=np.int64)
        c0, c1 = cell_span(box[0], box[2], self.step)
        r0, r1 = cell_span(box[1], box[3], self.step)
        columns, rows = np.meshgrid(np.arange(c0, c1), np.arange(r0, r1))
        found = self.find(self.key(self.layers.index(layer), columns.ravel(), rows.ravel()))
        return found[found >= 0]


def conjugate_gradient(apply, right, diagonal, limit):
    """Jacobi-preconditioned conjugate gradient; returns the solution and the iterations taken."""
    solution = np.zeros_like(right)
    residual = right.copy()
    scaled = residual / diagonal
    direction = scaled.copy()
    product = residual @ scaled
    norm = np.linalg.norm(right)
    for count in range(limit):
        if np.linalg.norm(residual) <= SOLVER_RESIDUAL * norm:
            return solution, count
        image = apply(direction)
        step = product / (direction @ image)
        solution += step * direction
        residual -= step * image
        scaled = residual / diagonal
        following = residual @ scaled
        direction = scaled + following / product * direction
        product = following
    raise RuntimeError(f"no convergence in {limit} iterations")


def series_resistance(metal, cuts, sheet_ohm, via_ohm, first, second, corridor=None, step=GRID_UM):
    """Resistance between two equipotential terminals through a net's metal and cuts.

    metal and the terminals are (layer, box) in um, cuts (bottom, top, cut layer, box).
    Returns None when no metal joins the terminals, else a dict with the resistance,
    its parts (band, corridor, vias) and the peak current per um of each layer, the
    peak taken as the mean along an equipotential, per ampere of total current.
    """
    grid = Grid(metal + first + second, step)
    count = len(grid.keys)
    plane = grid.columns * grid.rows

    # Sheet edges to the east (kind 1) and north (kind 2) neighbour
    layer_conductance = np.array([1.0 / sheet_ohm[layer] for layer in grid.layers])
    heads, tails, conductance, kinds = [], [], [], []
    for kind, offset in ((1, 1), (2, grid.columns)):
        other = grid.find(grid.keys + offset)
        nodes = np.nonzero((other >= 0) & ((grid.keys + offset) // plane == grid.layer))[0]
        heads.append(nodes)
        tails.append(other[nodes])
        conductance.append(layer_conductance[grid.layer[nodes]])
        kinds.append(np.full(len(nodes), kind))

    # Cuts (kind 0) join the cells under their centres
    for bottom, top, layer, box in cuts:
        if bottom not in grid.layers or top not in grid.layers:
            continue
        column = math.floor((box[0] + box[2]) / 2 / step)
        row = math.floor((box[1] + box[3]) / 2 / step)
        ends = grid.find(np.array([grid.key(grid.layers.index(bottom), column, row),
                                   grid.key(grid.layers.index(top), column, row)]))
        if (ends >= 0).all():
            heads.append(ends[:1])
            tails.append(ends[1:])
            conductance.append(np.array([1.0 / via_ohm[layer]]))
            kinds.append(np.array([0]))
    heads, tails = np.concatenate(heads), np.concatenate(tails)
    conductance, kinds = np.concatenate(conductance), np.concatenate(kinds)

    fixed = np.full(count, -1.0)
    for layer, box in first:
        fixed[grid.cells(layer, box)] = 1.0
    for layer, box in second:
        cells = grid.cells(layer, box)
        if (fixed[cells] == 1.0).any():
            raise ValueError("the two terminals overlap")
        fixed[cells] = 0.0
    terminal = fixed >= 0

    # A terminal's potential holds at its edge, half a cell from the
    # neighbouring node, so that edge counts double.
    conductance = np.where((terminal[heads] ^ terminal[tails]) & (kinds > 0), 2 * conductance, conductance)

    # Metal reached from the first terminal
    reached = fixed == 1.0
    while True:
        grown = reached.copy()
        grown[tails[reached[heads]]] = True
        grown[heads[reached[tails]]] = True
        if (grown == reached).all():
            break
        reached = grown
    if not reached[fixed == 0.0].any():
        return None

    free = reached & ~terminal
    degree = np.bincount(heads, conductance, count) + np.bincount(tails, conductance, count)

    def laplacian(potential):
        flow = conductance * (potential[heads] - potential[tails])
        return np.bincount(heads, flow, count) - np.bincount(tails, flow, count)

    known = np.where(terminal, fixed, 0.0)
    right = np.where(free, -laplacian(known), 0.0)
    solution, iterations = conjugate_gradient(lambda vector: np.where(free, laplacian(vector), 0.0), right,
                                              np.where(free, degree, 1.0), 20 * count + 1000)
    potential = known + solution

    # Current out of the first terminal, and into the second
    flow = conductance * (potential[heads] - potential[tails])
    source = fixed == 1.0
    sink = fixed == 0.0
    current = flow[source[heads] & ~source[tails]].sum() - flow[source[tails] & ~source[heads]].sum()
    arrived = flow[sink[tails] & ~sink[heads]].sum() - flow[sink[heads] & ~sink[tails]].sum()
    if current <= 0 or abs(current - arrived) > 1e-6 * current:
        raise RuntimeError(f"currents out of and into the terminals differ: {current:.6g} and {arrived:.6g}")

    # Parts by dissipated power
    power = conductance * (potential[heads] - potential[tails]) ** 2
    middle_x = (grid.x[heads] + grid.x[tails]) / 2
    middle_y = (grid.y[heads] + grid.y[tails]) / 2
    inner = np.zeros(len(power), dtype=bool)
    if corridor is not None:
        inner = (middle_x > corridor[0]) & (middle_x < corridor[2]) & (middle_y > corridor[1]) & (middle_y < corridor[3])
    parts = {"band": power[(kinds > 0) & ~inner].sum() / current ** 2,
             "corridor": power[(kinds > 0) & inner].sum() / current ** 2,
             "vias": power[kinds == 0].sum() / current ** 2}

    # Current per um along each equipotential: the current across a level
    # over the cell faces that it cuts, so that the peak at a corner counts
    # only as part of its section. Faces onto a terminal are left out, since
    # a narrow pin would otherwise stand for the wire.
    levels = (np.arange(LEVELS) + 0.5) / LEVELS
    peaks = {}
    for index, layer in enumerate(grid.layers):
        chosen = (kinds > 0) & (grid.layer[heads] == index) & ~terminal[heads] & ~terminal[tails]
        if not chosen.any():
            continue
        low = np.minimum(potential[heads], potential[tails])[chosen]
        high = np.maximum(potential[heads], potential[tails])[chosen]
        start = np.searchsorted(levels, low)
        end = np.searchsorted(levels, high)
        faces = np.cumsum(np.bincount(start, minlength=LEVELS + 1) - np.bincount(end, minlength=LEVELS + 1))[:-1]
        magnitude = np.abs(flow[chosen])
        across = np.cumsum(np.bincount(start, magnitude, LEVELS + 1) - np.bincount(end, magnitude, LEVELS + 1))[:-1]
        used = faces > 0
        if used.any():
            peaks[layer] = float((across[used] / faces[used]).max() / step / current)

    return {"ohm": 1.0 / current, "parts": parts, "density": peaks, "cells": int(free.sum()), "iterations": iterations}


def self_test():
    """The solver against shapes with known answers: a bar, an L and a via array."""
    report = Report()
    sheet_ohm = {"Metal2": 1.0, "Metal3": 1.0}
    cases = [
        # name, metal, cuts, first, second, corridor, expected ohm, expected parts, expected width
        ("bar", [("Metal2", (0, 0, 20, 2))], [], [("Metal2", (-0.5, 0, 0, 2))], [("Metal2", (20, 0, 20.5, 2))],
         (10, -1, 30, 3), 10.0, {"band": 5.0, "corridor": 5.0}, 2.0),
        # A square corner adds 0.559 squares beyond its arms.
        ("l_shape", [("Metal2", (0, 0, 20, 2)), ("Metal2", (18, 0, 20, 20))], [],
         [("Metal2", (-0.5, 0, 0, 2))], [("Metal2", (18, 20, 20, 20.5))], None, 18.559, {}, 2.0),
        ("via_array", [("Metal2", (0, 0, 10, 2)), ("Metal3", (9, 0, 19, 2))],
         [("Metal2", "Metal3", "Via2", (9.4, y - 0.1, 9.6, y + 0.1)) for y in (0.25, 0.75, 1.25, 1.75)],
         [("Metal2", (-0.5, 0, 0, 2))], [("Metal3", (19, 0, 19.5, 2))], None, 34.5, {"vias": 25.0}, None),
    ]
    for name, metal, cuts, first, second, corridor, ohm, parts, width in cases:
        try:
            result = series_resistance(metal, cuts, sheet_ohm, {"Via2": 100.0}, first, second, corridor)
        except (RuntimeError, ValueError) as error:
            report.item(name, False, f"solver failed: {error}")
            continue
        if result is None:
            report.item(name, False, "no path between the terminals")
            continue
        errors = [abs(result["ohm"] / ohm - 1)]
        errors += [abs(result["parts"][part] / value - 1) for part, value in parts.items()]
        found = f"{result['ohm']:.4f} ohm, expected {ohm:g}"
        if parts:
            found += ", " + ", ".join(f"{part} {result['parts'][part]:.4f} of {value:g}" for part, value in parts.items())
        if width:
            narrowest = 1.0 / result["density"]["Metal2"]
            errors.append(abs(narrowest / width - 1))
            found += f", cross-section {narrowest:.3f} um of {width:g}"
        report.item(name, max(errors) <= 0.02, f"{found} ({100 * max(errors):.2f}% off, {result['iterations']} iterations)")
    print(f"solver: {report.failed} of the shapes failed" if report.failed else "solver: every shape within 2%")
    return 1 if report.failed else 0


# ---- Supply rails -----------------------------------------------------------

RAILS = [pin for pin, (_, use, _) in sheet.ANALOG_PINS.items() if use in ("POWER", "GROUND")]


def via_boxes(via, x, y):
    return [(box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)) for box in via.getBoxes()]


def net_geometry(net, block):
    """Metal (layer, box) and cuts (bottom, top, cut layer, box) of every wire and via of a net, in um."""
    found = []
    for swire in net.getSWires():
        for item in swire.getWires():
            if item.isVia():
                via = item.getTechVia() or item.getBlockVia()
                found += via_boxes(via, *item.getViaXY())
            else:
                found.append((item.getTechLayer(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    found += via_boxes(via, shape.point.getX(), shape.point.getY())
                else:
                    found.append((item.getTechLayer(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
    metal, cuts = [], []
    for layer, box in found:
        box = tuple(um(value, block) for value in box)
        if layer.getType() == "CUT":
            cuts.append((layer.getLowerLayer().getName(), layer.getUpperLayer().getName(), layer.getName(), box))
        else:
            metal.append((layer.getName(), box))
    return metal, cuts


def core_side(pad, iterm, block):
    """Shapes of a pad pin on the pad's edge that faces the core."""
    shapes = pin_shapes(iterm, block)
    if not shapes:
        return []
    die, box = box_um(block.getDieArea(), block), box_um(pad.getBBox(), block)
    gaps = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}
    side = min(gaps, key=gaps.get)
    edge = {"south": lambda shape: box[3] - shape[3], "north": lambda shape: shape[1] - box[1],
            "west": lambda shape: box[2] - shape[2], "east": lambda shape: shape[0] - box[0]}[side]
    return [(layer, shape) for layer, shape in shapes if abs(edge(shape)) <= 0.01]


def touching(metal, shapes):
    return any(layer == other and touches(box, shape) for layer, box in metal for other, shape in shapes)


def metal_tables():
    """Slow sheet and via resistance and DC current density, or the reason they are missing."""
    try:
        import metal_resistance as metal
    except ImportError as error:
        return None, f"scripts/metal_resistance.py can't be imported ({error})"
    tables = {}
    for name in ("SHEET_OHM_SLOW", "VIA_OHM_SLOW", "DC_CURRENT_MA_PER_UM", "TC1_PPM_PER_K"):
        if not isinstance(getattr(metal, name, None), dict):
            return None, f"scripts/metal_resistance.py has no table {name}"
        tables[name] = getattr(metal, name)
    return tables, ""


def check_port(report, block, sensor, pin, pad):
    """The supply pin on the net of the pad's pad pin, wired to its core-side port and clear of padres."""
    name = f"{pin}_port"
    iterm = sensor.findITerm(pin)
    pad_term, padres = pad.findITerm("pad"), pad.findITerm("padres")
    net, pad_net = iterm.getNet(), pad_term.getNet()
    wrong = []
    if net is None or pad_net is None or net.getName() != pad_net.getName():
        wrong.append(f"not on {pad.getName()}/pad ({pad_net.getName() if pad_net else 'open'})")
    metal = net_geometry(net, block)[0] if net else []
    port = core_side(pad, pad_term, block)
    if not port:
        wrong.append(f"no core-side port found on {pad.getName()}/pad")
    elif not touching(metal, port):
        wrong.append("no wire on the core-side port")
    if touching(metal, pin_shapes(padres, block) or []):
        wrong.append("a wire on padres")
    if padres.getNet() is not None and any(term.getInst() == sensor for term in padres.getNet().getITerms()):
        wrong.append("padres shares a net with the sensor")
    use = sheet.PINS[pin][1]
    if net is not None and (net.getSigType() != use or not net.isSpecial()):
        wrong.append(f"the net is {'special' if net.isSpecial() else 'not special'} {net.getSigType()}, not special {use}")
    others = [f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in (net.getITerms() if net else [])
              if term not in (iterm, pad_term, padres) and term.getInst().getMaster().getType() != "COVER"]
    if others:
        wrong.append(f"the net also reaches {', '.join(others[:3])}")
    report.item(name, not wrong,
                f"{net.getName() if net else 'no net'} ({net.getSigType() if net else '-'}), {len(metal)} shapes, "
                + ("on the pad pin's net and its core-side port, clear of padres" if not wrong else "; ".join(wrong))
                + f"; padres {'on ' + padres.getNet().getName() if padres.getNet() else 'open'}")
    return port if port and touching(metal, port) else None


def check_supply(report, block, sensor, pin, pad, port, keepout, tables, missing, step):
    """Series resistance and current density from the pad's core-side port to the sensor pin."""
    resistance, width = f"{pin}_resistance", f"{pin}_width"
    if tables is None:
        report.item(resistance, False, missing)
        report.item(width, False, missing)
        return
    iterm = sensor.findITerm(pin)
    net = iterm.getNet()
    metal, cuts = net_geometry(net, block) if net else ([], [])
    start, where = port, "core-side port"
    if start is None:
        # Release 1.1 draws the supply from padres; its wire is measured
        # for the record, the pad's series resistor left out.
        padres = pin_shapes(pad.findITerm("padres"), block) or []
        if not metal or not touching(metal, padres):
            report.item(resistance, False, f"no wire of {net.getName() if net else 'the open pin'} reaches {pad.getName()}")
            report.item(width, False, "no path to measure")
            return
        start, where = padres, "padres"
    end = pin_shapes(iterm, block) or []
    unknown = sorted({layer for layer, _ in metal + start + end if layer not in tables["SHEET_OHM_SLOW"]}
                     | {cut[2] for cut in cuts if cut[2] not in tables["VIA_OHM_SLOW"]})
    if unknown:
        report.item(resistance, False, f"no slow sheet or via resistance for {', '.join(unknown)}")
        report.item(width, False, "no path to measure")
        return
    try:
        result = series_resistance(metal, cuts, tables["SHEET_OHM_SLOW"], tables["VIA_OHM_SLOW"], start, end,
                                   keepout, step)
    except (RuntimeError, ValueError) as error:
        report.item(resistance, False, f"solver failed: {error}")
        report.item(width, False, "no solution")
        return
    if result is None:
        report.item(resistance, False, f"the shapes of {net.getName()} do not join {pad.getName()}'s {where} to the pin")
        report.item(width, False, "no path to measure")
        return

    ohm = result["ohm"]
    parts = ", ".join(f"{part} {value:.3f}" for part, value in result["parts"].items())

    # The specification's maxima state no temperature. For information, the
    # figure if they were taken at 25 C and heated to 125 C with the largest
    # temperature coefficient of the layers drawn.
    heated = ohm * (1 + 100e-6 * max(tables["TC1_PPM_PER_K"].get(layer, 0) for layer, _ in metal))
    good = ohm <= RAIL_OHM and where == "core-side port"
    report.item(resistance, good,
                f"{ohm:.3f} ohm from {pad.getName()}'s {where} to the pin ({parts}), {ohm * RAIL_MA:.2f} mV at"
                f" {RAIL_MA:g} mA; limit {RAIL_OHM:g} ohm, slow corner, {result['cells']} cells of {step:g} um;"
                f" at most {heated:.3f} ohm at 125 C from 25 C, for information"
                + ("" if where == "core-side port" else "; the pad's series resistor behind padres is not counted"))

    wrong, found = [], []
    for layer, density in sorted(result["density"].items()):
        current = density * RAIL_MA
        limit = tables["DC_CURRENT_MA_PER_UM"].get(layer)
        if limit is None:
            wrong.append(f"no DC current density for {layer}")
            continue
        found.append(f"{layer} {current:.2f} mA/um, as a {RAIL_MA / current:.2f} um strap"
                     f" (limit {limit:g} mA/um, {RAIL_MA / limit:.2f} um)")
        if current > limit:
            wrong.append(f"{layer} above its limit")
    report.item(width, bool(found) and not wrong,
                f"narrowest section at {RAIL_MA:g} mA: " + "; ".join(found) + ("; " + "; ".join(wrong) if wrong else ""))


def check_rails(report, block, sensor, pads, keepout, step):
    tables, missing = metal_tables()
    for pin in RAILS:
        print(f"{pin}: {pin}_port, {pin}_resistance and {pin}_width replace {pin}_joined")
        pad = pads.get(pin)
        if sensor is None or pad is None or sensor.findITerm(pin) is None:
            for item in ("port", "resistance", "width"):
                report.item(f"{pin}_{item}", False, f"no sensor pin or no pad for {pin}")
            continue
        port = check_port(report, block, sensor, pin, pad)
        check_supply(report, block, sensor, pin, pad, port, keepout, tables, missing, step)


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", help="final chip database")
    parser.add_argument("--lef", default="views/lzs_sensor.lef")
    parser.add_argument("--grid", type=float, default=GRID_UM, help="cell of the resistor grid, um")
    parser.add_argument("--self-test", action="store_true", help="solve shapes with known resistance and stop")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.odb is None:
        parser.error("the database is required")

    report = Report()
    lef = check_lef(report, args.lef)
    if not os.path.isfile(args.odb):
        report.item("database", False, f"{args.odb} missing")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()

    sensor = sensor_of(block)
    check_master(report, block, sensor, lef)
    keepout = check_sensor(report, block, sensor)
    check_orient(report, block, sensor)
    check_keepout(report, block, sensor, keepout)
    check_corridors(report, block, sensor, keepout)
    pads = check_pads(report, block, sensor)
    check_joins(report, block, sensor, pads)
    check_rails(report, block, sensor, pads, keepout, args.grid)

    print(f"sensor: {report.failed} of the checks failed" if report.failed else "sensor: every check passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
