#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_sensor.py
# Sensor placement, keep-out, pads and abstract against its sheet
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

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
    for pin in sheet.PADS:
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


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="final chip database")
    parser.add_argument("--lef", default="views/lzs_sensor.lef")
    args = parser.parse_args()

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

    print(f"sensor: {report.failed} of the checks failed" if report.failed else "sensor: every check passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
