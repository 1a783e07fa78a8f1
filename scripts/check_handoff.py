#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_handoff.py
# Hand-off views against the RTL and each other
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'}  {name:<10} {text}")
        self.failed += 0 if good else 1


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def differences(expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    changed = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    words = []
    if missing:
        words.append(f"missing {', '.join(missing[:6])}{' ...' if len(missing) > 6 else ''}")
    if extra:
        words.append(f"extra {', '.join(extra[:6])}{' ...' if len(extra) > 6 else ''}")
    for name in changed[:6]:
        words.append(f"{name} is {found[name]}, not {expected[name]}")
    return "; ".join(words)


# ---- Verilog ports ----------------------------------------------------------

DIRECTIONS = ("input", "output", "inout")
DECLARATION = re.compile(r"^(input|output|inout)\b(.*)$", re.S)
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def declared(statement, direction, ports):
    rest = DECLARATION.match(statement)
    if rest:
        direction, statement = rest.group(1), rest.group(2)
    statement = re.sub(r"\b(wire|logic|reg|signed|unsigned|var|tri)\b", " ", statement)
    bits = RANGE.search(statement)
    span = f"[{bits.group(1)}:{bits.group(2)}]" if bits else ""
    for name in RANGE.sub(" ", statement).replace(",", " ").split():
        ports[name.lstrip("\\")] = f"{direction} {span}".strip()
    return direction


def module_ports(path, module):
    """Name to 'direction [msb:lsb]' of a module in ANSI or port-list form."""
    text = strip_comments(read_text(path))
    start = re.search(rf"\bmodule\s+{re.escape(module)}\b\s*(#\s*\(.*?\)\s*)?\(", text, re.S)
    if start is None:
        return None
    depth, index = 1, start.end()
    while depth and index < len(text):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        index += 1
    header = text[start.end():index - 1]
    body = text[index:text.find("endmodule", index)]

    ports = {}
    if re.search(r"\b(input|output|inout)\b", header):
        direction = None
        for item in re.split(r",(?![^\[]*\])", header):
            direction = declared(item.strip(), direction, ports)
        return ports

    names = [name.strip().lstrip("\\") for name in header.split(",") if name.strip()]
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith(DIRECTIONS):
            declared(statement, None, ports)
    return {name: ports.get(name, "undeclared") for name in names}


def instance_names(path):
    return set(re.findall(r"^ [A-Za-z_]\w* (\S+) \(", read_text(path), re.M))


# ---- LEF and Liberty pins ---------------------------------------------------

def lef_pins(path):
    """Signal and supply pins of the one macro of a LEF, name to direction."""
    signals, supplies, name, use = {}, {}, None, "SIGNAL"
    direction = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            name, direction, use = words[1], None, "SIGNAL"
        elif name and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif name and words[0] == "USE":
            use = words[1]
        elif name and words == ["END", name]:
            (supplies if use in ("POWER", "GROUND") else signals)[name] = direction
            name = None
    return signals, supplies


LIBERTY_TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!*&|^\'$]+|[(){}:;,]')


def liberty_groups(text):
    """Tree of Liberty groups: (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [token.strip('"') for token in LIBERTY_TOKEN.findall(text)]
    root = ("root", [], {}, [])
    stack, index = [root], 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1][2][token] = tokens[index + 2]
            index += 3
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [word for word in tokens[index + 2:close] if word != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 1
        else:
            index += 1
    return root


def liberty_pins(path, cell_name):
    """Signal pins by bit and pg_pins of one cell, name to direction."""
    library = liberty_groups(read_text(path))
    libraries = [group for group in library[3] if group[0] == "library"]
    if len(libraries) != 1:
        return None
    types = {}
    for group in libraries[0][3]:
        if group[0] == "type":
            types[group[1][0]] = (int(group[2]["bit_from"]), int(group[2]["bit_to"]))
    cells = [group for group in libraries[0][3] if group[0] == "cell" and group[1] == [cell_name]]
    if len(cells) != 1:
        return None

    signals, supplies = {}, {}
    for group in cells[0][3]:
        kind, name, attributes = group[0], group[1][0], group[2]
        direction = attributes.get("direction")
        if kind == "pin":
            signals[name] = direction
        elif kind == "bus":
            first, last = types[attributes["bus_type"]]
            for bit in range(min(first, last), max(first, last) + 1):
                signals[f"{name}[{bit}]"] = direction
        elif kind == "pg_pin":
            supplies[name] = "inout"
    return signals, supplies


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--rtl", required=True, help="RTL file of the chip top")
    parser.add_argument("--top", default="sweetgale")
    parser.add_argument("--netlist", required=True, help="chip netlist without supply pins")
    parser.add_argument("--power-netlist", required=True, help="chip netlist with supply pins")
    parser.add_argument("--supplies", default="", help="supply ports of the power netlist")
    parser.add_argument("files", nargs="+", help="every file of the hand-off, under --dir")
    args = parser.parse_args()
    report = Report()

    # every view present and not empty
    for name in args.files:
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            report.item("view", False, f"{name} is missing")
        elif os.path.getsize(path) == 0:
            report.item("view", False, f"{name} is empty")
    present = [name for name in args.files if os.path.isfile(os.path.join(args.dir, name))
               and os.path.getsize(os.path.join(args.dir, name)) > 0]
    if len(present) == len(args.files):
        report.item("view", True, f"{len(args.files)} files, none empty")

    # chip netlists against the RTL top
    rtl = module_ports(args.rtl, args.top) if os.path.isfile(args.rtl) else None
    report.item("rtl", rtl is not None, f"{len(rtl or {})} ports of {args.top} in {args.rtl}")
    supplies = {name: "inout" for name in args.supplies.split()}
    for name, extra in ((args.netlist, {}), (args.power_netlist, supplies)):
        if name not in present or rtl is None:
            report.item("ports", False, f"{name} not compared")
            continue
        found = module_ports(os.path.join(args.dir, name), args.top)
        if found is None:
            report.item("ports", False, f"{name} has no module {args.top}")
            continue
        expected = {**rtl, **extra}
        fault = differences(expected, found)
        report.item("ports", not fault, f"{name}: {fault or f'{len(found)} ports as the RTL'}"
                    + (f" and {' '.join(extra)}" if extra and not fault else ""))

    # both netlists of the same database
    if args.netlist in present and args.power_netlist in present:
        plain = instance_names(os.path.join(args.dir, args.netlist))
        power = instance_names(os.path.join(args.dir, args.power_netlist))
        report.item("instances", bool(plain) and plain == power,
                    f"{len(plain)} in {args.netlist}, {len(power)} in {args.power_netlist}, "
                    f"{len(plain ^ power)} in one only")

    # each LEF against the Liberty files of its macro. The flow's timing
    # models carry the supplies as plain input pins, so a Liberty pin that
    # the LEF has as a supply counts as that supply.
    for lef in sorted(name for name in args.files if name.endswith(".lef")):
        macro = os.path.basename(lef)[:-4]
        libraries = sorted(name for name in args.files
                           if re.fullmatch(rf"{re.escape(lef[:-4])}_\w+\.lib", name))
        if not libraries:
            report.item("pins", False, f"{lef} has no Liberty beside it")
            continue
        if lef not in present:
            report.item("pins", False, f"{lef} not compared")
            continue
        lef_signals, lef_supplies = lef_pins(os.path.join(args.dir, lef))
        expected = {**lef_signals, **{name: "supply" for name in lef_supplies}}
        for library in libraries:
            pins = liberty_pins(os.path.join(args.dir, library), macro) if library in present else None
            if pins is None:
                report.item("pins", False, f"{library} has no single cell {macro}")
                continue
            signals, pg_pins = pins
            plain = sorted(name for name in signals if name in lef_supplies)
            found = {**signals, **{name: "supply" for name in list(pg_pins) + plain}}
            fault = differences(expected, found)
            note = f", supplies {' '.join(plain)} as plain pins" if plain else ""
            report.item("pins", not fault and bool(lef_signals),
                        f"{library}: {fault or f'{len(found)} pins as {lef}{note}'}")

    print(f"{'FAIL' if report.failed else 'PASS'}  handoff    {report.failed} faults")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
