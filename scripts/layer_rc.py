#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layer_rc.py
# Wire RC for the estimates, fitted to a routed extraction
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import numpy


# ---- Routed DEF -------------------------------------------------------------

def read_def(path, layers, cuts):
    """Per net: wire length by layer (um), cuts by via layer, clock use."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit(f"layer_rc: no UNITS line in {path}")
    scale = float(units.group(1))

    # via name to its cut layer: generated vias from the VIAS section, the
    # rest by the Via<n>_ names of the technology LEF
    via_cut = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
            found = re.search(r"\+ LAYERS \S+ (\S+) \S+", body)
            if found:
                via_cut[name] = found.group(1)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"layer_rc: no NETS section in {path}")
    nets = {}
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = block.split(None, 1)[0]
        lengths = dict.fromkeys(layers, 0.0)
        counts = dict.fromkeys(cuts, 0)
        clock = "+ USE CLOCK" in block
        for statement in re.findall(r"(?:ROUTED|NEW) (\S+)( [^\n]*)", block):
            layer, rest = statement
            if "RECT" in rest or "VIRTUAL" in rest:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None and layer in lengths:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                last = (x, y)
            via = rest.split(")")[-1].split()
            if via and not via[0].startswith(("+", ";")):
                cut = via_cut.get(via[0])
                if cut is None:
                    found = re.match(r"[Vv]ia(\d)_", via[0])
                    cut = f"Via{found.group(1)}" if found else None
                if cut is None:
                    sys.exit(f"layer_rc: via {via[0]} of net {name} has no known cut layer")
                if cut in counts:
                    counts[cut] += 1
        nets[name] = (lengths, counts, clock)
    return nets


# ---- Extracted SPEF ---------------------------------------------------------

def read_spef(path):
    """Per net: total capacitance (pF) and the sum of its resistors (ohm)."""
    names = {}
    nets = {}
    c_unit = None
    r_unit = None
    current = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                current = [float(fields[2]) * c_unit, 0.0]
                nets[names.get(fields[1], fields[1])] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            elif line.startswith("*"):
                if section == "map" and line.split()[0][1:].isdigit():
                    key, value = line.split()
                    names[key] = value
                elif section != "map":
                    section = None
            elif section == "res" and current is not None:
                current[1] += float(line.split()[3]) * r_unit
    if c_unit is None or r_unit is None:
        sys.exit(f"layer_rc: {path} lacks *C_UNIT or *R_UNIT")
    return nets


# ---- Fit --------------------------------------------------------------------

def nonnegative_fit(matrix, target):
    """Least squares with every coefficient held at zero or above."""
    free = list(range(matrix.shape[1]))
    while True:
        solution = numpy.zeros(matrix.shape[1])
        solution[free] = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)[0]
        negative = [index for index in free if solution[index] < 0]
        if not negative:
            return solution
        free.remove(min(negative, key=lambda index: solution[index]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--layers", default="Metal2 Metal3 Metal4 Metal5")
    parser.add_argument("--cuts", default="Via1 Via2 Via3 Via4")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--source", default="", help="run and database named in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    layers = args.layers.split()
    cuts = args.cuts.split()

    routes = read_def(args.def_file, layers, cuts)
    extracted = read_spef(args.spef_file)

    # Nets matched by name, with the escapes of the two formats removed
    spef_names = {name.replace("\\", ""): value for name, value in extracted.items()}
    rows = []
    for name, (lengths, counts, clock) in routes.items():
        total = sum(lengths.values())
        value = spef_names.get(name.replace("\\", ""))
        if value is None or total < args.min_length:
            continue
        rows.append(([lengths[layer] for layer in layers], [counts[cut] for cut in cuts], clock, value))
    if len(rows) < 1000:
        sys.exit(f"layer_rc: only {len(rows)} nets matched between {args.def_file} and {args.spef_file}")

    length = numpy.array([row[0] for row in rows])
    vias = numpy.array([row[1] for row in rows], dtype=float)
    clock = numpy.array([row[2] for row in rows])
    capacitance = numpy.array([row[3][0] for row in rows])
    resistance = numpy.array([row[3][1] for row in rows])

    # Capacitance by layer length alone; resistance by layer length and cuts
    c_layer = nonnegative_fit(length, capacitance)
    rv = nonnegative_fit(numpy.hstack([length, vias]), resistance)
    r_layer = rv[:len(layers)]
    r_via = rv[len(layers):]
    for label, values in (("capacitance", c_layer), ("resistance", r_layer)):
        if any(value <= 0 for value in values):
            sys.exit(f"layer_rc: {label} of some layer fitted to zero: {values}")

    c_error = (length @ c_layer - capacitance) / capacitance
    r_error = (numpy.hstack([length, vias]) @ rv - resistance) / resistance

    # Placement estimates: the layer values weighted by the routed length
    def weighted(mask):
        share = length[mask].sum(axis=0)
        return (share @ r_layer / share.sum(), share @ c_layer / share.sum())
    signal_r, signal_c = weighted(~clock)
    clock_r, clock_c = weighted(clock)

    # ---- Output -------------------------------------------------------------

    lines = [
        "# " + "-" * 77,
        "# layer_rc.tcl",
        f"# Wire RC of the estimates at the {args.corner} corner",
        "# " + "-" * 77,
        "",
        "# Generated by scripts/layer_rc.py from a routed DEF and its extraction",
        f"# ({args.source}). Do not edit." if args.source else "# Do not edit.",
        "# Units are kOhm and pF per um, and kOhm per cut.",
        f"# Fitted on {len(rows)} nets of {args.min_length:g} um and longer, median error",
        f"# {numpy.median(numpy.abs(c_error)) * 100:.1f}% in capacitance and {numpy.median(numpy.abs(r_error)) * 100:.1f}% in resistance.",
        "",
    ]
    for layer, r_value, c_value in zip(layers, r_layer, c_layer):
        lines.append(f"set_layer_rc -layer {layer:<7} -resistance {r_value / 1e3:.5E} -capacitance {c_value:.5E}")
    for cut, value in zip(cuts, r_via):
        lines.append(f"set_layer_rc -via   {cut:<7} -resistance {value / 1e3:.5E}")
    lines.append(f"set_wire_rc -signal -resistance {signal_r / 1e3:.5E} -capacitance {signal_c:.5E}")
    lines.append(f"set_wire_rc -clock  -resistance {clock_r / 1e3:.5E} -capacitance {clock_c:.5E}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    print(f"layer_rc: {len(rows)} nets, capacitance error median {numpy.median(numpy.abs(c_error)) * 100:.1f}%, "
          f"resistance {numpy.median(numpy.abs(r_error)) * 100:.1f}%")
    for layer, r_value, c_value in zip(layers, r_layer, c_layer):
        print(f"  {layer:<7} {r_value:7.3f} ohm/um {c_value * 1e3:7.4f} fF/um")
    for cut, value in zip(cuts, r_via):
        print(f"  {cut:<7} {value:7.2f} ohm")


if __name__ == "__main__":
    main()
