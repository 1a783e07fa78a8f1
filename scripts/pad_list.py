#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pad_list.py
# Package pin list and bonding diagram from the final chip
# -----------------------------------------------------------------------------

import argparse
import itertools
import json
import math
import os
import shutil
import subprocess
import sys
import textwrap

# ---- Package ----------------------------------------------------------------

# 14 x 14 mm LQFP-100 with an assumed lead frame: a square die attach paddle
# and the inner lead tips on a square ring around it. Lengths in mm.
PACKAGE = {
    "body":           14.0,
    "lead_pitch":     0.5,
    "leads_per_side": 25,
    "lead_foot":      1.0,
    "paddle":         5.6,
    "tip_ring":       6.6,
    "tip_pitch":      0.2,
    "wire_um":        25.0,
}

# ---- Bonding rules ----------------------------------------------------------

RULES = {
    "max_wire_mm":      3.0,
    "min_edge_deg":     45.0,
    "max_lead_deg":     45.0,
    "min_clearance_um": 50.0,
}

# bond pad size and the pad ring's inner edge from the die edge, in mm
BOND_PAD = 0.070
PAD_RING = 0.320

SIDES = ["west", "south", "east", "north"]
SIDE_LETTER = {"west": "W", "south": "S", "east": "E", "north": "N"}

DIRECTIONS = {
    "sg13g2_IOPadIn":        "in",
    "sg13g2_IOPadOut4mA":    "out",
    "sg13g2_IOPadOut16mA":   "out",
    "sg13g2_IOPadOut30mA":   "out",
    "sg13g2_IOPadInOut4mA":  "inout",
    "sg13g2_IOPadInOut16mA": "inout",
    "sg13g2_IOPadInOut30mA": "inout",
    "sg13g2_IOPadAnalog":    "analog",
    "sg13g2_IOPadVdd":       "supply",
    "sg13g2_IOPadVss":       "supply",
    "sg13g2_IOPadIOVdd":     "supply",
    "sg13g2_IOPadIOVss":     "supply",
}

PAIRS_POWER = ("VDD", "IOVDD")
PAIRS = {"VDD": ("VSS", "core"), "VSS": ("VDD", "core"), "IOVDD": ("IOVSS", "I/O"), "IOVSS": ("IOVDD", "I/O")}


# ---- Database ---------------------------------------------------------------

def read_pads(path):
    """Pads of the chip with their bond pad centres in um, by die side."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"FAIL  database     {path} holds no design")
    block = chip.getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_um = (die.xMin() / unit, die.yMin() / unit, die.xMax() / unit, die.yMax() / unit)

    pads = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_IOPad"):
            continue
        if master not in DIRECTIONS:
            sys.exit(f"FAIL  pads         {inst.getName()} is a {master}, which the list does not know")
        bond = block.findInst(f"IO_BOND_{inst.getName()}")
        if bond is None:
            sys.exit(f"FAIL  pads         {inst.getName()} has no bond pad")
        term = bond.findITerm("pad")
        net = term.getNet() if term else None
        if net is None:
            sys.exit(f"FAIL  pads         bond pad of {inst.getName()} is on no net")
        ports = [bterm.getName() for bterm in net.getBTerms()]
        box = bond.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / unit
        y = (box.yMin() + box.yMax()) / 2 / unit
        edges = {"west": x - die_um[0], "east": die_um[2] - x, "south": y - die_um[1], "north": die_um[3] - y}
        pads.append({
            "pad": inst.getName(), "cell": master, "signal": ports[0] if ports else net.getName(),
            "dir": DIRECTIONS[master], "x": x, "y": y, "side": min(edges, key=edges.get),
        })
    return block.getName(), die_um, pads


# ---- Geometry ---------------------------------------------------------------

def ring_order(pads, side):
    """Pads of a side in pin order: counter-clockwise from the top of the west side."""
    on_side = [pad for pad in pads if pad["side"] == side]
    key, reverse = {"west": ("y", True), "south": ("x", False), "east": ("y", False), "north": ("x", True)}[side]
    return sorted(on_side, key=lambda pad: pad[key], reverse=reverse)


def lead_positions(side, index, package):
    """Inner tip and outer end of lead index (0 at the side's first pin), in mm from the body centre."""
    count = package["leads_per_side"]
    offset = index - (count - 1) / 2
    tip_along = offset * package["tip_pitch"]
    pin_along = offset * package["lead_pitch"]
    tip_ring = package["tip_ring"] / 2
    edge = package["body"] / 2
    if side == "west":
        return (-tip_ring, -tip_along), (-edge, -pin_along)
    if side == "south":
        return (tip_along, -tip_ring), (pin_along, -edge)
    if side == "east":
        return (tip_ring, tip_along), (edge, pin_along)
    return (-tip_along, tip_ring), (-pin_along, edge)


def to_package(pad, die):
    """Bond pad centre in mm from the body centre; the die sits centred and unturned."""
    return ((pad["x"] - (die[0] + die[2]) / 2) / 1000, (pad["y"] - (die[1] + die[3]) / 2) / 1000)


def edge_angle(side, start, end):
    """Angle in degrees between a wire and the die edge that its pad stands on."""
    dx, dy = abs(end[0] - start[0]), abs(end[1] - start[1])
    across, along = (dx, dy) if side in ("west", "east") else (dy, dx)
    return math.degrees(math.atan2(across, along))


def lead_angle(wire, lead):
    """Angle in degrees between a wire and its lead, 0 when the wire runs straight on."""
    a = (wire[1][0] - wire[0][0], wire[1][1] - wire[0][1])
    b = (lead[1][0] - lead[0][0], lead[1][1] - lead[0][1])
    cosine = (a[0] * b[0] + a[1] * b[1]) / (math.hypot(*a) * math.hypot(*b))
    return math.degrees(math.acos(max(-1.0, min(1.0, cosine))))


def cross(o, a, b):
    return (a[0] - o[0]) * (b[1] - o[1]) - (a[1] - o[1]) * (b[0] - o[0])


def segments_cross(p, q):
    d1, d2 = cross(q[0], q[1], p[0]), cross(q[0], q[1], p[1])
    d3, d4 = cross(p[0], p[1], q[0]), cross(p[0], p[1], q[1])
    return d1 * d2 < 0 and d3 * d4 < 0


def point_segment(point, segment):
    (x0, y0), (x1, y1) = segment
    dx, dy = x1 - x0, y1 - y0
    t = max(0.0, min(1.0, ((point[0] - x0) * dx + (point[1] - y0) * dy) / (dx * dx + dy * dy)))
    return math.hypot(point[0] - x0 - t * dx, point[1] - y0 - t * dy)


def segment_distance(p, q):
    if segments_cross(p, q):
        return 0.0
    return min(point_segment(p[0], q), point_segment(p[1], q), point_segment(q[0], p), point_segment(q[1], p))


# ---- Pin assignment ---------------------------------------------------------

def assign_side(side, pads, die, package):
    """Leads of one side for its pads in order, the spare leads left unconnected.

    Of every placement of the spare leads, the one with the shortest longest
    wire wins, then the one whose spare leads lie nearest the corners.
    """
    count = package["leads_per_side"]
    spare = count - len(pads)
    if spare < 0:
        sys.exit(f"FAIL  pins         {len(pads)} pads on the {side} side and {count} leads")
    starts = [to_package(pad, die) for pad in pads]
    best = None
    for unused in itertools.combinations(range(count), spare):
        leads = [index for index in range(count) if index not in unused]
        longest = max(math.dist(start, lead_positions(side, lead, package)[0]) for start, lead in zip(starts, leads))
        corner = sum(min(index, count - 1 - index) for index in unused)
        key = (round(longest * 1000), corner, unused)
        if best is None or key < best[0]:
            best = (key, leads)
    return best[1]


def assign_pins(pads, die, package, swaps):
    pins = []
    for number_base, side in zip(range(0, 4 * package["leads_per_side"], package["leads_per_side"]), SIDES):
        ordered = ring_order(pads, side)
        leads = assign_side(side, ordered, die, package)
        by_lead = dict(zip(leads, ordered))
        for index in range(package["leads_per_side"]):
            pins.append({"pin": number_base + index + 1, "side": side, "lead": index, "pad": by_lead.get(index)})
    for first, second in swaps:
        pins[first - 1]["pad"], pins[second - 1]["pad"] = pins[second - 1]["pad"], pins[first - 1]["pad"]
    return pins


# ---- Supply pairs -----------------------------------------------------------

def ring_position(pad, die):
    """Distance in um along the bond pad ring, counter-clockwise from the die's top-left corner."""
    x0, y0, x1, y1 = die
    height, width = y1 - y0, x1 - x0
    return {
        "west":  y1 - pad["y"],
        "south": height + pad["x"] - x0,
        "east":  height + width + pad["y"] - y0,
        "north": 2 * height + width + x1 - pad["x"],
    }[pad["side"]]


def supply_pairs(pads, die):
    """Adjacent complementary supply pads of a side, named by kind and side."""
    pairs = []
    for side in SIDES:
        ordered = ring_order(pads, side)
        taken = set()
        for index, pad in enumerate(ordered):
            if pad["dir"] != "supply" or pad["pad"] in taken:
                continue
            partner_net, kind = PAIRS[pad["signal"]]
            neighbours = [ordered[i] for i in (index - 1, index + 1) if 0 <= i < len(ordered)]
            partner = next((other for other in neighbours
                            if other["signal"] == partner_net and other["pad"] not in taken), None)
            if partner is None:
                sys.exit(f"FAIL  pairs        {pad['pad']} ({pad['signal']}) has no {partner_net} pad beside it")
            taken.update((pad["pad"], partner["pad"]))
            pairs.append({"kind": kind, "side": side, "pads": [pad, partner],
                          "position": (ring_position(pad, die) + ring_position(partner, die)) / 2})
    for kind in ("core", "I/O"):
        for side in SIDES:
            group = [pair for pair in pairs if pair["kind"] == kind and pair["side"] == side]
            for number, pair in enumerate(sorted(group, key=lambda pair: pair["position"]), 1):
                suffix = str(number) if len(group) > 1 else ""
                pair["name"] = f"{kind} {SIDE_LETTER[side]}{suffix}"
    return pairs


def serving_pairs(pad, pairs, die):
    """Nearest core and I/O pair along the ring, with their distances in um."""
    x0, y0, x1, y1 = die
    perimeter = 2 * (x1 - x0 + y1 - y0)
    here = ring_position(pad, die)
    result = {}
    for kind in ("core", "I/O"):
        own = [pair for pair in pairs if pad in pair["pads"] and pair["kind"] == kind]
        if own:
            result[kind] = (own[0], 0.0)
            continue
        distances = []
        for pair in pairs:
            if pair["kind"] == kind:
                gap = abs(pair["position"] - here)
                distances.append((min(gap, perimeter - gap), pair["name"], pair))
        gap, _, pair = min(distances, key=lambda item: item[:2])
        result[kind] = (pair, gap)
    return result


# ---- Bonding ----------------------------------------------------------------

def bond(pins, die, package):
    wires, leads = [], []
    for pin in pins:
        tip, end = lead_positions(pin["side"], pin["lead"], package)
        leads.append({"pin": pin["pin"], "side": pin["side"], "segment": (tip, end)})
        if pin["pad"] is None:
            continue
        start = to_package(pin["pad"], die)
        wires.append({
            "pin": pin["pin"], "pad": pin["pad"], "segment": (start, tip), "length": math.dist(start, tip),
            "edge_deg": edge_angle(pin["pad"]["side"], start, tip), "lead_deg": lead_angle((start, tip), (tip, end)),
        })
    return wires, leads


def measure(wires, leads):
    crossings = []
    clearance = (math.inf, None, None)
    for first, second in itertools.combinations(wires, 2):
        if segments_cross(first["segment"], second["segment"]):
            crossings.append(f"wires of pins {first['pin']} and {second['pin']}")
        gap = segment_distance(first["segment"], second["segment"])
        if gap < clearance[0]:
            clearance = (gap, first["pin"], second["pin"])
    for wire in wires:
        for lead in leads:
            if lead["pin"] != wire["pin"] and segments_cross(wire["segment"], lead["segment"]):
                crossings.append(f"wire of pin {wire['pin']} and lead of pin {lead['pin']}")
    return {
        "longest":   max(wires, key=lambda wire: wire["length"]),
        "edge":      min(wires, key=lambda wire: wire["edge_deg"]),
        "lead":      max(wires, key=lambda wire: wire["lead_deg"]),
        "clearance": clearance,
        "crossings": crossings,
    }


def judge(figures, rules):
    longest, edge, lead = figures["longest"], figures["edge"], figures["lead"]
    gap, first, second = figures["clearance"]
    crossings = figures["crossings"]
    return [
        ("wire_length", "longest wire", f"at most {rules['max_wire_mm']:.2f} mm",
         f"{longest['length']:.3f} mm (pin {longest['pin']}, {longest['pad']['signal']})",
         longest["length"] <= rules["max_wire_mm"]),
        ("edge_angle", "smallest angle between a wire and its die edge", f"at least {rules['min_edge_deg']:.0f} deg",
         f"{edge['edge_deg']:.1f} deg (pin {edge['pin']}, {edge['pad']['signal']})",
         edge["edge_deg"] >= rules["min_edge_deg"]),
        ("lead_angle", "largest angle between a wire and its lead", f"at most {rules['max_lead_deg']:.0f} deg",
         f"{lead['lead_deg']:.1f} deg (pin {lead['pin']}, {lead['pad']['signal']})",
         lead["lead_deg"] <= rules["max_lead_deg"]),
        ("clearance", "smallest distance between two wires", f"at least {rules['min_clearance_um']:.0f} um",
         f"{gap * 1000:.0f} um (pins {first} and {second})", gap * 1000 >= rules["min_clearance_um"]),
        ("crossing", "crossings of a wire with a wire or another lead", "0",
         "0" if not crossings else f"{len(crossings)}: {', '.join(crossings[:4])}", not crossings),
    ]


# ---- Picture ----------------------------------------------------------------

def draw(path, work, pins, wires, leads, die, package, verdicts, title):
    """Bonding diagram as an ImageMagick MVG drawing, turned into a PNG."""
    scale = 110.0
    margin = 1.6
    half = package["body"] / 2 + package["lead_foot"] + margin
    size = int(2 * half * scale)
    legend = 210

    def px(point):
        return (point[0] + half) * scale, (half - point[1]) * scale

    def rectangle(x0, y0, x1, y1, fill, stroke, width=1.0):
        a, b = px((x0, y1)), px((x1, y0))
        return [f"fill {fill}", f"stroke {stroke}", f"stroke-width {width}",
                f"rectangle {a[0]:.1f},{a[1]:.1f} {b[0]:.1f},{b[1]:.1f}"]

    def line(p, q, stroke, width):
        a, b = px(p), px(q)
        return [f"stroke {stroke}", f"stroke-width {width}", f"line {a[0]:.1f},{a[1]:.1f} {b[0]:.1f},{b[1]:.1f}"]

    def text(point, words, font_size, rotate=0, anchor="middle", fill="#000000"):
        a = px(point)
        return ["push graphic-context", f"translate {a[0]:.1f},{a[1]:.1f}", f"rotate {rotate}",
                "stroke none", f"fill {fill}", f"font-size {font_size}", f"text-anchor {anchor}",
                f"text 0,0 '{words}'", "pop graphic-context"]

    out = [f"viewbox 0 0 {size} {size + legend}", "push graphic-context", "font DejaVu-Sans",
           "fill #ffffff", f"rectangle 0,0 {size},{size + legend}"]

    # body, paddle and die
    body = package["body"] / 2
    paddle = package["paddle"] / 2
    die_w, die_h = (die[2] - die[0]) / 2000, (die[3] - die[1]) / 2000
    out += rectangle(-body, -body, body, body, "#f2f2f2", "#606060", 2)
    out += rectangle(-paddle, -paddle, paddle, paddle, "#d9d9d9", "#808080", 1)
    out += rectangle(-die_w, -die_h, die_w, die_h, "#b8c8e0", "#1f3f7f", 1.5)
    # pad ring inner edge
    ring = PAD_RING
    out += rectangle(-die_w + ring, -die_h + ring, die_w - ring, die_h - ring, "#c8d6ea", "#5070a0", 0.8)
    out += text((0, 0.12), title, 15)
    out += text((0, -0.12), f"{die_w * 2:.2f} x {die_h * 2:.2f} mm", 13)

    # leads, pin numbers and signals
    label_of = {pin["pin"]: (pin["pad"]["signal"] if pin["pad"] else "NC") for pin in pins}
    for lead in leads:
        tip, end = lead["segment"]
        foot = {"west": (-1, 0), "south": (0, -1), "east": (1, 0), "north": (0, 1)}[lead["side"]]
        outer = (end[0] + foot[0] * package["lead_foot"], end[1] + foot[1] * package["lead_foot"])
        colour = "#9a7a30" if label_of[lead["pin"]] != "NC" else "#c8c8c8"
        out += line(tip, end, colour, 2.2)
        out += line(end, outer, colour, 4.5)
        number = (outer[0] + foot[0] * 0.2, outer[1] + foot[1] * 0.2)
        name = (outer[0] + foot[0] * 0.55, outer[1] + foot[1] * 0.55)
        rotate = -90 if lead["side"] in ("south", "north") else 0
        anchor_number = {"west": "end", "east": "start", "south": "end", "north": "start"}[lead["side"]]
        shift = (0, -0.04) if lead["side"] in ("west", "east") else (0.04, 0)
        out += text((number[0] + shift[0], number[1] + shift[1]), str(lead["pin"]), 12, rotate, anchor_number)
        out += text((name[0] + shift[0], name[1] + shift[1]), label_of[lead["pin"]], 11, rotate, anchor_number,
                    "#000000" if label_of[lead["pin"]] != "NC" else "#909090")

    # bond pads and wires
    for wire in wires:
        start, tip = wire["segment"]
        out += rectangle(start[0] - BOND_PAD / 2, start[1] - BOND_PAD / 2, start[0] + BOND_PAD / 2,
                         start[1] + BOND_PAD / 2, "#e0c060", "#806020", 0.5)
        out += line(start, tip, "#c02020", 0.9)

    # pin 1 mark
    mark = px((-body + 0.6, body - 0.6))
    out += ["fill #606060", "stroke none",
            f"circle {mark[0]:.1f},{mark[1]:.1f} {mark[0] + 0.2 * scale:.1f},{mark[1]:.1f}"]

    # rules
    top = size + 24
    out += ["stroke none", "fill #000000", "font-size 15", "text-anchor start",
            f"text 30,{top} 'LQFP-100 {package['body']:.0f} x {package['body']:.0f} mm, lead pitch "
            f"{package['lead_pitch']} mm, paddle {package['paddle']} x {package['paddle']} mm, lead tips on a "
            f"{package['tip_ring']} mm ring at {package['tip_pitch']} mm, {package['wire_um']:.0f} um wire'"]
    for row, (_, name, limit, result, good) in enumerate(verdicts, 1):
        out += [f"fill {'#000000' if good else '#c00000'}",
                f"text 30,{top + 28 * row} '{'PASS' if good else 'FAIL'}  {name} {limit}: {result}'"]
    out += ["pop graphic-context"]

    magick = shutil.which("magick")
    if magick is None:
        sys.exit("FAIL  picture      ImageMagick (magick) is not installed")
    drawing = os.path.join(work, "bonding.mvg")
    with open(drawing, "w") as stream:
        stream.write("\n".join(out) + "\n")
    result = subprocess.run([magick, f"MVG:{drawing}", "-strip", "-colors", "64", f"PNG8:{path}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(path):
        sys.exit(f"FAIL  picture      magick: {result.stderr.strip()}")


# ---- Document ---------------------------------------------------------------

def power_first(pad):
    return pad["signal"] not in PAIRS_POWER


def table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


def document(args, design, die, pins, pairs, served, verdicts, package):
    die_mm = f"{(die[2] - die[0]) / 1000:.2f} x {(die[3] - die[1]) / 1000:.2f} mm"
    spare = {side: [pin["pin"] for pin in pins if pin["side"] == side and pin["pad"] is None] for side in SIDES}
    padded = {side: sum(1 for pin in pins if pin["side"] == side and pin["pad"]) for side in SIDES}
    title = f"{design}-lzs pad list and bonding diagram"
    lines = ["=" * len(title), title, "=" * len(title), "",
             f"This file is generated by scripts/pad_list.py (make pads) from the final database of run "
             f"{args.run} at commit {args.commit}. It is changed by changing the floorplan or the script "
             f"and running it again, never by hand.", ""]

    lines += ["1 Package and pin numbering", "===========================", "",
              f"The {die_mm} die has 92 pads and is bonded in a 100-pin LQFP with a "
              f"{package['body']:.0f} x {package['body']:.0f} mm body and a lead pitch of "
              f"{package['lead_pitch']} mm. The die is placed unturned and centred on the die attach paddle, "
              f"with its north edge toward the top of the package, so each die side is bonded to the package "
              f"side that faces it.", "",
              "Pins are numbered in the usual LQFP way. Pin 1 is the top pin of the west side, next to the "
              "pin 1 mark, and the numbers run counter-clockwise seen from the top: down the west side "
              "(1 to 25), west to east along the south side (26 to 50), up the east side (51 to 75) and east "
              "to west along the north side (76 to 100). The pads of a side are bonded in ring order to its "
              "leads, so the wires of a side keep the order of their pads.", "",
              "Each side has 25 leads, so the eight leads left over are not connected. The script places them "
              "by trying every choice of spare leads on a side and keeping the one whose longest wire is "
              "shortest, and among equal ones the one whose spare leads lie nearest the corners. The result is "
              "listed below.", ""]
    lines += table(["Side", "Pads", "Unconnected pins"], [20, 20, 60],
                   [[side.capitalize(), padded[side], ", ".join(str(pin) for pin in spare[side]) or "none"]
                    for side in SIDES])

    lines += ["2 Pin list", "==========", "",
              "The pad centre is the centre of the 70 um bond pad in die coordinates, with the origin at the "
              "die's lower-left corner. A pad is served by the nearest core pair and the nearest I/O pair "
              "along the ring of bond pads, and a supply pad by its own pair. Every pad cell joins the "
              "ring's VDD, VSS, IOVDD and IOVSS rails by abutment, so this is the pair from which the pad draws "
              "most of its current, not a separate connection. The sensor pads also carry the sensor's own "
              "AVDD and AVSS nets, which only sens_avdd and sens_avss bring in.", "",
              "The supply pairs are listed below.", ""]
    pair_rows = []
    for pair in sorted(pairs, key=lambda pair: pair["position"]):
        pad_pins = [pin["pin"] for pin in pins if pin["pad"] in pair["pads"]]
        pair_rows.append([pair["name"], ", ".join(str(pin) for pin in sorted(pad_pins)),
                          ", ".join(pad["pad"] for pad in sorted(pair["pads"], key=power_first))])
    lines += table(["Pair", "Pins", "Pads"], [20, 20, 60], pair_rows)

    far_core = max(((served[pad["pad"]]["core"][1], pad) for pad in (pin["pad"] for pin in pins if pin["pad"])
                    if pad["dir"] != "supply"), key=lambda item: item[0])
    far_io = max(((served[pad["pad"]]["I/O"][1], pad) for pad in (pin["pad"] for pin in pins if pin["pad"])
                  if pad["dir"] in ("out", "inout")), key=lambda item: item[0])
    bare = "" if any(pair["kind"] == "I/O" and pair["side"] == far_io[1]["side"] for pair in pairs) else \
        f", because the {far_io[1]['side']} side has no I/O pair"
    lines += [f"The output farthest from its I/O pair is {far_io[1]['signal']}, {far_io[0] / 1000:.2f} mm "
              f"along the ring from {served[far_io[1]['pad']]['I/O'][0]['name']}{bare}. The signal pad farthest from "
              f"its core pair is {far_core[1]['signal']}, {far_core[0] / 1000:.2f} mm from "
              f"{served[far_core[1]['pad']]['core'][0]['name']}.", "",
              "The 100 package pins are listed below.", ""]
    rows = []
    for pin in pins:
        pad = pin["pad"]
        if pad is None:
            rows.append([pin["pin"], "", "", pin["side"].capitalize(), "", "", "NC", "", ""])
            continue
        supply = served[pad["pad"]]
        rows.append([pin["pin"], pad["pad"], pad["cell"], pin["side"].capitalize(), f"{pad['x']:.1f}", f"{pad['y']:.1f}",
                     pad["signal"], pad["dir"], f"{supply['core'][0]['name']}, {supply['I/O'][0]['name']}"])
    lines += table(["Pin", "Pad", "Cell", "Side", "x (um)", "y (um)", "Signal", "Dir", "Supply pairs"],
                   [5, 20, 20, 7, 8, 8, 12, 7, 13], rows)

    lines += ["3 Bonding diagram", "=================", "",
              "The diagram shows the die on its paddle, every bond wire from its bond pad centre to its lead "
              "tip, and the pin numbers. The lead frame is an assumed one and must be replaced by the "
              "assembly house's drawing. Its sizes are listed below.", ""]
    lines += table(["Item", "Value"], [50, 50], [
        ["body", f"{package['body']:.1f} x {package['body']:.1f} mm, 25 leads per side"],
        ["lead pitch at the body edge", f"{package['lead_pitch']} mm"],
        ["die attach paddle", f"{package['paddle']:.1f} x {package['paddle']:.1f} mm, die centred"],
        ["inner lead tips", f"on a {package['tip_ring']:.1f} x {package['tip_ring']:.1f} mm square, "
                            f"{package['tip_pitch']} mm apart, centred on each side"],
        ["lead from tip to body edge", "straight"],
        ["bond wire", f"{package['wire_um']:.0f} um gold, plan-view length from pad centre to lead tip"],
    ])
    lines += [".. figure:: bonding.png", "   :width: 100%", "",
              f"   Bonding diagram of run {args.run}, drawn by scripts/pad_list.py", "",
              "The rules are computed from the wires in plan view, and the script stops with an error when "
              "one of them is broken. Their limits are assumed for 25 um gold wire and must be confirmed by "
              "the assembly house. An angle to the die edge of 90 deg is a wire square to the edge, and "
              "an angle to the lead of 0 deg is a wire that runs straight on into its lead. A crossing is "
              "counted wherever two wires, or a wire and a lead other than its own, intersect. The rules "
              "and the results are listed below.", ""]
    lines += table(["Rule", "Limit", "Result", "Status"], [40, 18, 30, 12],
                   [[name, limit, result, "pass" if good else "FAIL"] for _, name, limit, result, good in verdicts])
    lines += ["Loop height, wire sweep in moulding and the wedge bond's place on the lead are not computed. "
              "The wire lengths are plan-view lengths, so each bonded wire is longer by its loop.", ""]
    wrapped = [textwrap.fill(line, 78, break_on_hyphens=False) if line[:1].isalpha() and not line.startswith("..")
               else line for line in lines]
    return "\n".join(wrapped)


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="the chip's final database")
    parser.add_argument("--run", required=True, help="run that built the database")
    parser.add_argument("--commit", required=True, help="commit of that run")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--work", required=True, help="folder for the drawing")
    parser.add_argument("--case", help="JSON with package, rules and pin swaps that replace the defaults")
    args = parser.parse_args()

    package, rules, swaps = dict(PACKAGE), dict(RULES), []
    if args.case:
        with open(args.case) as stream:
            case = json.load(stream)
        package.update(case.get("package", {}))
        rules.update(case.get("rules", {}))
        swaps = case.get("swaps", [])

    if not os.path.isfile(args.odb):
        sys.exit(f"FAIL  database     {args.odb} is missing")
    design, die, pads = read_pads(args.odb)
    if len(pads) != 92:
        print(f"FAIL  pads         {len(pads)} pads, 92 expected")
        return 1

    pins = assign_pins(pads, die, package, swaps)
    pairs = supply_pairs(pads, die)
    served = {pad["pad"]: serving_pairs(pad, pairs, die) for pad in pads}
    wires, leads = bond(pins, die, package)
    figures = measure(wires, leads)
    verdicts = judge(figures, rules)

    os.makedirs(args.work, exist_ok=True)
    draw(args.png, args.work, pins, wires, leads, die, package, verdicts, design)
    with open(args.rst, "w") as stream:
        stream.write(document(args, design, die, pins, pairs, served, verdicts, package))

    for key, name, limit, result, good in verdicts:
        print(f"{'PASS' if good else 'FAIL'}  {key:<12} {result} (limit {limit})")
    failed = sum(1 for verdict in verdicts if not verdict[4])
    print(f"pads: {failed} of the bonding rules broken" if failed else "pads: every bonding rule met")
    return 1 if failed else 0


try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

if __name__ == "__main__":
    sys.exit(main())
