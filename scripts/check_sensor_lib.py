#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_sensor_lib.py
# Sensor Liberty arcs and model ports against its sheet
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sensor_sheet as sheet

# ---- Liberty ----------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


class Group:
    def __init__(self, kind, names):
        self.kind, self.names = kind, names
        self.attributes, self.groups = {}, []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.names)]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable text at {text[position:position + 40]!r}")
            return
        position = match.end()
        word = match.group(1) or match.group(2) or match.group(3)
        if word is not None:
            yield word


def parse(text):
    """A Liberty file as nested groups; simple attributes are strings and
    complex attributes lists of their arguments."""
    words = list(tokens(text))
    root = Group("file", [])
    stack, index = [root], 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        following = words[index + 1] if index + 1 < len(words) else None
        if following == ":":
            stack[-1].attributes[word] = words[index + 2].strip('"')
            index += 3
            if index < len(words) and words[index] == ";":
                index += 1
        elif following == "(":
            end = words.index(")", index)
            arguments = [item.strip('"') for item in words[index + 2:end] if item != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                index = end + 1
                if index < len(words) and words[index] == ";":
                    index += 1
        else:
            raise ValueError(f"unexpected {word!r} after {words[max(0, index - 3):index]}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def numbers(table):
    """Every number in a timing table's values."""
    found = []
    for row in table.value("values", [[]])[0]:
        found += [float(item) for item in row.split(",")]
    return found


# ---- Checks -----------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, corner, name, good, text):
        print(f"{'PASS' if good else 'FAIL'}  {corner:<5} {name:<14} {text}")
        self.failed += 0 if good else 1


def close(value, target):
    return abs(value - target) < 1e-3


def cell_pins(library, cell):
    """Pin name: group, with the bus bits spelled out."""
    found = {}
    for bus in cell.find("bus"):
        types = library.find("type", bus.value("bus_type"))
        if not types:
            continue
        low, high = sorted((int(types[0].value("bit_from")), int(types[0].value("bit_to"))))
        for bit in range(low, high + 1):
            found[f"{bus.names[0]}[{bit}]"] = bus
    for pin in cell.find("pin"):
        found[pin.names[0]] = pin
    return found


def check_library(report, path, corner, slow):
    try:
        root = parse(open(path).read())
    except (OSError, ValueError) as error:
        report.item(corner, "liberty", False, f"{path}: {error}")
        return None
    libraries = root.find("library")
    cells = libraries[0].find("cell", sheet.MASTER) if libraries else []
    if len(cells) != 1:
        report.item(corner, "liberty", False, f"{path} has no single cell {sheet.MASTER}")
        return None
    library, cell = libraries[0], cells[0]
    pins = cell_pins(library, cell)

    # pins and supplies
    supplies = {group.names[0]: group.value("pg_type") for group in cell.find("pg_pin")}
    wrong = [f"{name} missing" for name in sheet.PINS if name not in pins and name not in supplies]
    wrong += [f"{name} not on the sheet" for name in list(pins) + list(supplies) if name not in sheet.PINS]
    for name, (direction, use, _) in sheet.PINS.items():
        if name in pins and pins[name].value("direction", "").upper() != direction:
            wrong.append(f"{name} {pins[name].value('direction')}, sheet {direction.lower()}")
        if use in ("POWER", "GROUND") and supplies.get(name) != f"primary_{use.lower()}":
            wrong.append(f"{name} pg_type {supplies.get(name)}")
    report.item(corner, "pins", not wrong, "; ".join(wrong[:4]) if wrong else
                f"{len(pins)} pins and {len(supplies)} supplies, each with its sheet direction")

    # clock
    clock = pins.get("clk")
    period = float(clock.value("min_period", "nan")) if clock else float("nan")
    good = clock is not None and clock.value("clock") == "true" and \
        sheet.CLOCK_PERIOD_NS * 0.99 <= period <= min(sheet.CLOCK_PERIOD_NS, sheet.CHIP_PERIOD_NS)
    report.item(corner, "clock_period", good,
                f"clk min_period {period:g} ns, within 1% below the sheet's {sheet.CLOCK_PERIOD_NS:.2f} ns"
                f" ({sheet.CLOCK_MHZ:g} MHz) and the chip's {sheet.CHIP_PERIOD_NS:.2f} ns" if good else
                f"clk min_period {period:g} ns, clock {clock.value('clock') if clock else None}; sheet"
                f" {sheet.CLOCK_PERIOD_NS:.2f} ns ({sheet.CLOCK_MHZ:g} MHz), chip {sheet.CHIP_PERIOD_NS:.2f} ns")

    # enable setup
    enable = pins.get("en")
    setups = [arc for arc in (enable.find("timing") if enable else [])
              if arc.value("timing_type") == "setup_rising" and arc.value("related_pin") == "clk"]
    values = [value for arc in setups for kind in ("rise_constraint", "fall_constraint")
              for table in arc.find(kind) for value in numbers(table)]
    holds = [value for arc in (enable.find("timing") if enable else []) if arc.value("timing_type") == "hold_rising"
             for kind in ("rise_constraint", "fall_constraint") for table in arc.find(kind) for value in numbers(table)]
    good = len(setups) == 1 and values and all(close(value, sheet.ENABLE_SETUP_NS) for value in values)
    report.item(corner, "enable_setup", good,
                f"en setup_rising to clk {sorted(set(values))} ns (sheet {sheet.ENABLE_SETUP_NS:g}),"
                f" {len(setups)} setup arcs, hold {sorted(set(holds))} ns")

    # result and done
    delays = {}
    wrong = []
    for name, (direction, _, _) in sheet.DIGITAL_PINS.items():
        if direction != "OUTPUT":
            continue
        arcs = pins[name].find("timing") if name in pins else []
        if len(arcs) != 1 or arcs[0].value("timing_type") != "rising_edge" or arcs[0].value("related_pin") != "clk":
            wrong.append(f"{name} has {len(arcs)} arcs, not one rising_edge arc from clk")
            continue
        group = pins[name]
        template_limit = max_index(library, arcs[0])
        capacitance = float(group.value("max_capacitance", "inf"))
        if template_limit is None or capacitance > template_limit + 1e-9:
            wrong.append(f"{name} max_capacitance {capacitance:g} beyond the table's last load {template_limit}")
        delays[name] = [value for kind in ("cell_rise", "cell_fall") for table in arcs[0].find(kind)
                        for value in numbers(table)]
        if not delays[name]:
            wrong.append(f"{name} has no cell_rise or cell_fall")
    latest = max((max(values) for values in delays.values() if values), default=float("nan"))
    if not latest <= sheet.OUTPUT_VALID_NS + 1e-3:
        wrong.append(f"latest output at {latest:g} ns, after the sheet's {sheet.OUTPUT_VALID_NS:g} ns")
    if slow and not close(latest, sheet.OUTPUT_VALID_NS):
        wrong.append(f"slow corner's latest output at {latest:g} ns, not the sheet's {sheet.OUTPUT_VALID_NS:g} ns")
    report.item(corner, "output_valid", not wrong, "; ".join(wrong[:3]) if wrong else
                f"result[9:0] and done, one rising_edge arc each, {min(min(v) for v in delays.values()):g}"
                f" to {latest:g} ns after clk (sheet at most {sheet.OUTPUT_VALID_NS:g})")
    return latest


def max_index(library, arc):
    """The last load of the template that the arc's delay tables use."""
    tables = [table for kind in ("cell_rise", "cell_fall") for table in arc.find(kind)]
    templates = {table.names[0] for table in tables if table.names}
    loads = []
    for name in templates:
        found = library.find("lu_table_template", name)
        if not found or "index_1" not in found[0].attributes:
            return None
        loads.append(max(float(item) for item in found[0].attributes["index_1"][0][0].split(",")))
    return min(loads) if loads else None


def check_model(report, path):
    """The simulation model's ports: the sheet's pins without the supplies."""
    if not os.path.isfile(path):
        report.item("all", "model_ports", False, f"{path} missing")
        return
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//.*", "", open(path).read()), flags=re.S)
    module = re.search(rf"\bmodule\s+{sheet.MASTER}\b.*?\)\s*;", text, re.S)
    ports = {}
    if module:
        for direction, width, name in re.findall(r"\b(input|output|inout)\s+(?:wire|reg|logic)?\s*(\[\d+:\d+\])?\s*(\w+)",
                                                 module.group(0)):
            if width:
                high, low = sorted(int(item) for item in width.strip("[]").split(":"))[::-1]
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    expected = {name: direction for name, (direction, use, _) in sheet.PINS.items() if use == "SIGNAL"}
    report.item("all", "model_ports", ports == expected,
                f"{os.path.basename(path)}: {len(ports)} ports"
                + (", the sheet's signal pins" if ports == expected else
                   f"; differ at {sorted(set(ports.items()) ^ set(expected.items()))[:4]}"))


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libs", nargs="*", default=[f"views/lzs_sensor_{corner}.lib" for corner in ("slow", "typ", "fast")],
                        help="Liberty views, named lzs_sensor_CORNER.lib")
    parser.add_argument("--model", default="views/lzs_sensor.v")
    args = parser.parse_args()

    report = Report()
    latest = {}
    for path in args.libs:
        corner = re.sub(r"^lzs_sensor_|\.lib$", "", os.path.basename(path))
        if corner not in ("slow", "typ", "fast"):
            report.item(corner, "liberty", False, f"{path}: no corner in the name")
            continue
        if not os.path.isfile(path):
            report.item(corner, "liberty", False, f"{path} missing")
            continue
        latest[corner] = check_library(report, path, corner, corner == "slow")
    if sorted(latest) != ["fast", "slow", "typ"]:
        report.item("all", "corners", False, f"views for {sorted(latest)}, not slow, typ and fast")
    elif None not in latest.values():
        ordered = latest["fast"] <= latest["typ"] <= latest["slow"]
        report.item("all", "corners", ordered,
                    f"latest output {latest['slow']:g}, {latest['typ']:g} and {latest['fast']:g} ns at slow, typ and fast")
    check_model(report, args.model)

    print(f"sensor views: {report.failed} of the checks failed" if report.failed else "sensor views: every check passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
