#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_pads.py
# Pad list against the specification and floorplan
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

# ---- Targets ----------------------------------------------------------------

PINS_PER_SIDE = 25
PACKAGE_SIDES = ["west", "south", "east", "north"]
SIDE_LETTER   = {"west": "W", "south": "S", "east": "E", "north": "N"}

# Signals that must stand at one end of a side
SIDE_ENDS = [
    ("east",  "south", ["VDD", "VSS", "IOVDD", "IOVSS"]),
    ("south", "east",  ["sens_aout", "sens_avdd", "sens_avss"]),
    ("west",  "north", ["ig_*"]),
]
FIRST_END = {"west": "north", "south": "west", "east": "south", "north": "east"}

# Cell of each direction, and the outputs that take the 16 mA cell
CELLS = {
    "in":     "sg13g2_IOPadIn",
    "out":    "sg13g2_IOPadOut30mA",
    "inout":  "sg13g2_IOPadInOut30mA",
    "analog": "sg13g2_IOPadAnalog",
}
CELLS_16MA   = {"irq", "spi_miso"}
SUPPLY_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
PARTNER      = {"VDD": "VSS", "VSS": "VDD", "IOVDD": "IOVSS", "IOVSS": "IOVDD"}

# Tcl that prints the floorplan's pad order and die, one setting per line
CONFIG_DUMP = r"""
source flow/$::env(LEVEL)/config.tcl
foreach side {north east south west} { puts "$side\t[join $PADS($side) { }]" }
puts "die\t$DIE_AREA"
"""


# ---- Functions --------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'}  {name:<10} {text}")
        self.failed += 0 if good else 1


def section(text, title):
    """Body of a numbered section, up to the next one."""
    match = re.search(rf"^{re.escape(title)}\n=+\n(.*?)(?=^\d+ [^\n]*\n=+\n|\Z)", text, re.S | re.M)
    if match is None:
        sys.exit(f"FAIL  document   no section '{title}'")
    return match.group(1)


def list_tables(text):
    """Every list-table of a text as (preceding paragraph, rows of cells)."""
    tables = []
    for match in re.finditer(r"^\.\. list-table::\n(?:   :.*\n)*\n((?:   .*\n|\n)*)", text, re.M):
        rows = []
        for line in match.group(1).splitlines():
            if line.startswith("   * -"):
                rows.append([line[6:].strip()])
            elif line.startswith("     -") and rows:
                rows[-1].append(line[6:].strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] += " " + line.strip()
        before = text[:match.start()].rstrip().split("\n\n")[-1]
        tables.append((before, rows))
    return tables


def expand(name):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if bus is None:
        return [name]
    base, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
    return [f"{base}[{index}]" for index in range(low, high + 1)]


def interface_pins(text):
    """Signals of each side with their directions, from the pin tables."""
    sides = {}
    for before, rows in list_tables(section(text, "2 Pins")):
        side = re.search(r"The (\w+) side", before)
        if side is None or rows[0][:3] != ["Pin", "Pads", "Dir"]:
            sys.exit(f"FAIL  interface  pin table without a side: {before[:60]}")
        signals = Counter()
        directions = {}
        for row in rows[1:]:
            names = [bit for name in row[0].split(", ") for bit in expand(name)]
            count = int(row[1])
            if count % len(names):
                sys.exit(f"FAIL  interface  {row[0]} counts {count} pads")
            for name in names:
                signals[name] += count // len(names)
                directions[name] = row[2]
        sides[side.group(1)] = (signals, directions)
    return sides


def spec_counts(text):
    for _, rows in list_tables(section(text, "8 Pads and package")):
        if rows and rows[0][0] == "Side":
            header = rows[0]
            return {row[0].lower(): dict(zip(header[1:], (int(value) for value in row[1:]))) for row in rows[1:]}
    sys.exit("FAIL  spec       no pad count table in section 8")


def read_config(level):
    result = subprocess.run(["tclsh"], input=CONFIG_DUMP, text=True, capture_output=True,
                            env=dict(os.environ, LEVEL=level))
    if result.returncode != 0:
        sys.exit(f"FAIL  config     flow/{level}/config.tcl: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines())
    order = {side: settings[side].split() for side in PACKAGE_SIDES}
    return order, [float(value) for value in settings["die"].split()]


def pin_order(side, rising):
    """Floorplan order (rising die coordinate) turned into pin order."""
    return list(reversed(rising)) if side in ("west", "north") else list(rising)


def ring_position(side, x, y, die):
    x0, y0, x1, y1 = die
    height, width = y1 - y0, x1 - x0
    return {"west": y1 - y, "south": height + x - x0, "east": height + width + y - y0,
            "north": 2 * height + width + x1 - x}[side]


def matches(signal, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), signal)
               for pattern in patterns)


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pads", help="the pad list (doc/pads.rst or a copy)")
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--level", default="sweetgale")
    args = parser.parse_args()

    report = Report()
    for path in (args.pads, args.spec, args.interface):
        if not os.path.isfile(path):
            sys.exit(f"FAIL  document   {path} is missing")
    pad_text = open(args.pads).read()
    wanted = interface_pins(open(args.interface).read())
    counts = spec_counts(open(args.spec).read())
    order, die = read_config(args.level)

    # pin list
    pin_rows = pair_rows = None
    for _, rows in list_tables(pad_text):
        if rows and rows[0][0] == "Pin":
            pin_rows = rows
        elif rows and rows[0][0] == "Pair":
            pair_rows = rows
    if pin_rows is None or pair_rows is None:
        sys.exit(f"FAIL  document   {args.pads} has no pin list or no pair table")
    header = pin_rows[0]
    expected = ["Pin", "Pad", "Cell", "Side", "x (um)", "y (um)", "Signal", "Dir", "Supply pairs"]
    if header != expected:
        sys.exit(f"FAIL  document   pin list columns {header}, expected {expected}")
    pins = []
    for row in pin_rows[1:]:
        if len(row) != len(header):
            sys.exit(f"FAIL  document   pin list row {row} has {len(row)} cells")
        pin = dict(zip(header, row))
        pin["Pin"] = int(pin["Pin"])
        pin["Side"] = pin["Side"].lower()
        if pin["Signal"] != "NC":
            pin["x (um)"], pin["y (um)"] = float(pin["x (um)"]), float(pin["y (um)"])
        pins.append(pin)

    # numbering
    numbers = [pin["Pin"] for pin in pins]
    report.item("pins", numbers == list(range(1, 4 * PINS_PER_SIDE + 1)),
                f"{len(numbers)} pins, numbered {numbers[0]} to {numbers[-1]}" if numbers else "no pins")
    wrong_side = [pin["Pin"] for pin in pins
                  if pin["Side"] != PACKAGE_SIDES[min((pin["Pin"] - 1) // PINS_PER_SIDE, 3)]]
    report.item("numbering", not wrong_side,
                "pins 1 to 25 west, 26 to 50 south, 51 to 75 east, 76 to 100 north"
                + (f"; off their side: {wrong_side}" if wrong_side else ""))
    spare = sum(1 for pin in pins if pin["Signal"] == "NC")
    unused = 4 * PINS_PER_SIDE - counts["total"]["Pads"]
    report.item("unconnected", spare == unused, f"{spare} pins not connected, {unused} expected")

    by_side = {side: [pin for pin in pins if pin["Side"] == side and pin["Signal"] != "NC"] for side in PACKAGE_SIDES}

    # signals by side against the interface
    for side in PACKAGE_SIDES:
        listed = Counter(pin["Signal"] for pin in by_side[side])
        signals, directions = wanted[side]
        extra = sorted((listed - signals).elements())
        missing = sorted((signals - listed).elements())
        report.item("sides", not extra and not missing,
                    f"{side}: {sum(listed.values())} pads" + (f", not of this side {extra}" if extra else "")
                    + (f", missing {missing}" if missing else ""))
        wrong = [pin["Signal"] for pin in by_side[side]
                 if pin["Signal"] in directions and directions[pin["Signal"]] != pin["Dir"]]
        report.item("dir", not wrong,
                    f"{side}: directions as in the interface" + (f", except {wrong}" if wrong else ""))

    # cells
    for side in PACKAGE_SIDES:
        wrong = []
        for pin in by_side[side]:
            if pin["Dir"] == "supply":
                cell = SUPPLY_CELLS.get(pin["Signal"])
            elif pin["Dir"] == "out" and pin["Signal"] in CELLS_16MA:
                cell = "sg13g2_IOPadOut16mA"
            else:
                cell = CELLS.get(pin["Dir"])
            if pin["Cell"] != cell:
                wrong.append(f"{pin['Signal']} {pin['Cell']}")
        report.item("cells", not wrong, f"{side}: cells by direction" + (f", except {wrong}" if wrong else ""))

    # order along each side against the floorplan
    for side in PACKAGE_SIDES:
        listed = [pin["Signal"] for pin in by_side[side]]
        floorplan = pin_order(side, order[side])
        if listed == floorplan:
            report.item("order", True, f"{side}: {len(listed)} pads in the floorplan's order")
        elif len(listed) != len(floorplan):
            report.item("order", False, f"{side}: {len(listed)} pads, the floorplan has {len(floorplan)}")
        else:
            first = next(index for index, (one, other) in enumerate(zip(listed, floorplan)) if one != other)
            report.item("order", False, f"{side}: pin {by_side[side][first]['Pin']} is {listed[first]}, "
                        f"the floorplan has {floorplan[first]}")
        along = [pin["y (um)"] if side in ("west", "east") else pin["x (um)"] for pin in by_side[side]]
        across = {pin["x (um)"] if side in ("west", "east") else pin["y (um)"] for pin in by_side[side]}
        falling = side in ("west", "north")
        steps = all((b < a) if falling else (b > a) for a, b in zip(along, along[1:]))
        report.item("geometry", steps and len(across) == 1,
                    f"{side}: centres {'fall' if falling else 'rise'} in pin order on one line"
                    if steps and len(across) == 1 else f"{side}: centres out of pin order or off one line")

    # ends of sides
    for side, end, patterns in SIDE_ENDS:
        listed = [pin["Signal"] for pin in by_side[side]]
        group = [index for index, signal in enumerate(listed) if matches(signal, patterns)]
        span = len(group)
        first = FIRST_END[side] == end
        ends = list(range(span)) if first else list(range(len(listed) - span, len(listed)))
        report.item("ends", span > 0 and group == ends,
                    f"{side}: {' '.join(patterns)} {'take' if group == ends else 'do not take'} the {span} places"
                    f" at the {end} end")

    # supply pairs
    pairs = []
    for side in PACKAGE_SIDES:
        listed = by_side[side]
        lonely, index = [], 0
        while index < len(listed):
            pin = listed[index]
            if pin["Dir"] != "supply":
                index += 1
                continue
            after = listed[index + 1] if index + 1 < len(listed) else None
            if after is not None and after["Signal"] == PARTNER.get(pin["Signal"]):
                kind = "core" if pin["Signal"] in ("VDD", "VSS") else "I/O"
                position = (ring_position(side, pin["x (um)"], pin["y (um)"], die)
                            + ring_position(side, after["x (um)"], after["y (um)"], die)) / 2
                pairs.append({"kind": kind, "side": side, "pins": {pin["Pin"], after["Pin"]}, "position": position})
                index += 2
            else:
                lonely.append(f"{pin['Signal']} (pin {pin['Pin']})")
                index += 1
        core = sum(1 for pair in pairs if pair["side"] == side and pair["kind"] == "core")
        io = sum(1 for pair in pairs if pair["side"] == side and pair["kind"] == "I/O")
        good = not lonely and core == counts[side]["Core pair"] and io == counts[side]["I/O pairs"]
        report.item("pairs", good, f"{side}: {core} core and {io} I/O pairs of neighbouring pads"
                    + (f", unpaired {lonely}" if lonely else "")
                    + f"; the specification has {counts[side]['Core pair']} and {counts[side]['I/O pairs']}")
    for kind in ("core", "I/O"):
        for side in PACKAGE_SIDES:
            group = sorted((pair for pair in pairs if pair["kind"] == kind and pair["side"] == side),
                           key=lambda pair: pair["position"])
            for number, pair in enumerate(group, 1):
                pair["name"] = f"{kind} {SIDE_LETTER[side]}{number if len(group) > 1 else ''}"
    table = {row[0]: {int(value) for value in row[1].split(", ")} for row in pair_rows[1:]}
    derived = {pair["name"]: pair["pins"] for pair in pairs}
    report.item("pair_table", table == derived, f"{len(table)} pairs listed"
                + ("" if table == derived else f", the pin list gives {sorted(derived.items())}"))

    # counts by side against the specification
    for side in PACKAGE_SIDES:
        listed = by_side[side]
        found = {
            "Signals":   sum(1 for pin in listed if pin["Dir"] in ("in", "out", "inout")),
            "Analog":    sum(1 for pin in listed if pin["Dir"] == "analog"),
            "Pads":      len(listed),
            "LQFP side": sum(1 for pin in pins if pin["Side"] == side),
        }
        wrong = [f"{name} {value} against {counts[side][name]}" for name, value in found.items()
                 if value != counts[side][name]]
        report.item("counts", not wrong, f"{side}: " + (", ".join(wrong) if wrong else
                    ", ".join(f"{value} {name.lower()}" for name, value in found.items())))

    # serving pairs
    perimeter = 2 * (die[2] - die[0] + die[3] - die[1])
    wrong = []
    for pin in pins:
        if pin["Signal"] == "NC":
            continue
        here = ring_position(pin["Side"], pin["x (um)"], pin["y (um)"], die)
        names = []
        for kind in ("core", "I/O"):
            own = [pair for pair in pairs if pair["kind"] == kind and pin["Pin"] in pair["pins"]]
            if own:
                names.append(own[0]["name"])
                continue
            candidates = [(min(abs(pair["position"] - here), perimeter - abs(pair["position"] - here)), pair["name"])
                          for pair in pairs if pair["kind"] == kind]
            names.append(min(candidates)[1] if candidates else "none")
        if pin["Supply pairs"] != ", ".join(names):
            wrong.append(f"pin {pin['Pin']} lists {pin['Supply pairs']}, nearest {', '.join(names)}")
    report.item("served", not wrong, "every pad names its nearest core and I/O pair"
                if not wrong else f"{len(wrong)} pads: {'; '.join(wrong[:4])}")

    print(f"pads: {report.failed} of the checks failed" if report.failed else "pads: every check passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
