#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flow_stamp.py
# Content hash of a flow stage's inputs
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

# ---- Stage inputs -----------------------------------------------------------

# Scripts of each stage and its part for the level (flow/LEVEL/STAGE.tcl)
# always count. Config variables count by value: those with a stage's own
# prefix there and in the stages that name them under "uses", the rest in
# every OpenROAD stage. The named variables
# add the files they list, and the previous stage's output counts by
# content.
STAGES = {
    "synth": {
        "scripts":  ["flow/synth.tcl", "scripts/flow_design.py", "scripts/flow_cells.py"],
        "config":   ["DESIGN_JSON", "SYNTH_LIBS"],
        "previous": None,
        "rtl":      True,
        "own":      ["DESIGN_JSON", "TOP", "SYNTH_"],
    },
    "floorplan": {
        "scripts":  ["flow/common.tcl", "flow/floorplan.tcl", "flow/scan_replace.tcl", "flow/scan_stitch.tcl", "flow/check_sdc.tcl"],
        "parts":    ["connect"],
        "config":   ["SDC", "EXTRA_LEFS", "EXTRA_LIBS"],
        "previous": "1_synth.v",
        "own":      ["DIE_AREA", "CORE_AREA", "PIN_", "MACRO", "FLOORPLAN_"],
    },
    "pdn": {
        "scripts":  ["flow/common.tcl", "flow/pdn.tcl"],
        "config":   [],
        "previous": "2_floorplan.odb",
        "own":      ["PDN_"],
    },
    "place": {
        "scripts":  ["flow/common.tcl", "flow/place.tcl", "flow/place_mode.tcl", "flow/scan_stitch.tcl", "flow/check_sdc.tcl"],
        "config":   ["SDC", "EXTRA_LIBS"],
        "previous": "3_pdn.odb",
        "own":      ["PLACE_", "SETUP_", "HOLD_"],
    },
    "cts": {
        "scripts":  ["flow/common.tcl", "flow/cts.tcl", "flow/stage_mode.tcl", "flow/reroute.tcl", "flow/hold_guard.tcl", "flow/check_sdc.tcl"],
        "config":   ["SDC", "EXTRA_LIBS"],
        "previous": "4_place.odb",
        "own":      ["CTS_"],
        "uses":     ["SETUP_MARGIN", "HOLD_MARGIN", "HOLD_DONT_USE"],
    },
    "grt": {
        "scripts":  ["flow/common.tcl", "flow/grt.tcl", "flow/stage_mode.tcl", "flow/reroute.tcl", "flow/hold_guard.tcl", "flow/check_sdc.tcl"],
        "config":   ["SDC", "EXTRA_LIBS"],
        "previous": "5_1_cts.odb",
        "own":      ["GRT_", "ANTENNA_"],
        "uses":     ["SETUP_MARGIN", "HOLD_MARGIN", "HOLD_DONT_USE"],
    },
    "route": {
        "scripts":  ["flow/common.tcl", "flow/route.tcl"],
        "config":   [],
        "previous": "5_2_grt.odb",
        "own":      ["DRT_"],
    },
    "eco": {
        "scripts":  ["flow/common.tcl", "flow/eco.tcl", "flow/extract.tcl", "flow/hold_guard.tcl", "flow/check_sdc.tcl"],
        "config":   ["SDC", "EXTRA_LIBS"],
        "previous": "5_3_route.odb",
        "own":      ["ECO_"],
        "uses":     ["SETUP_MARGIN", "HOLD_MARGIN", "HOLD_DONT_USE", "DRT_END_ITERATION", "DRT_ANTENNA_ROUNDS", "ANTENNA_DIODE", "ANTENNA_MARGIN", "GRT_ADJUSTMENTS", "GRT_ALLOW_CONGESTION"],
    },
    "fix": {
        "scripts":  ["flow/common.tcl", "flow/fix.tcl", "flow/extract.tcl"],
        "config":   ["SDC", "EXTRA_LIBS"],
        "previous": "5_4_eco.odb",
        "own":      ["FIX_"],
        "uses":     ["HOLD_MARGIN", "ECO_SCAN_HOLD_CELLS", "DRT_END_ITERATION", "DRT_ANTENNA_ROUNDS", "ANTENNA_DIODE", "ANTENNA_MARGIN", "GRT_ADJUSTMENTS", "GRT_ALLOW_CONGESTION"],
    },
    "finish": {
        "scripts":  ["flow/common.tcl", "flow/finish.tcl", "flow/check_sdc.tcl"],
        "config":   ["SDC", "EXTRA_LIBS"],
        "previous": "5_5_fix.odb",
        "own":      ["FILL_", "RCX_"],
    },
    "gds": {
        "scripts":  ["scripts/flow_gds.py", "scripts/gds_fill.py"],
        "config":   ["EXTRA_LEFS", "EXTRA_GDS"],
        "previous": "6_final.def",
        "own":      ["EXTRA_GDS", "GDS_"],
    },
    "sensor_eco": {
        "scripts":  ["flow/common.tcl", "flow/sensor_eco.tcl"],
        "config":   [],
        "previous": None,
        "own":      [],
    },
    "views": {
        "scripts":  ["flow/common.tcl", "flow/views.tcl"],
        "config":   ["SDC", "EXTRA_LIBS"],
        "previous": "6_final.odb",
        "own":      ["VIEW_"],
    },
}

# Sources the level's config in a plain Tcl shell and prints the variables,
# one to a line. Values that span lines in the config are joined into one,
# and each array element keeps its key.
CONFIG_DUMP = r"""
set LEVEL $::env(LEVEL)
source flow/$LEVEL/config.tcl
proc flat {value} { string map [list \n " " \r " " \t " "] $value }
foreach name [lsort [info vars {[A-Z]*}]] {
  if {[array exists $name]} {
    foreach key [lsort [array names $name]] { puts "${name}($key)\t[flat [set ${name}($key)]]" }
  } else {
    puts "$name\t[flat [set $name]]"
  }
}
"""


def read_config(level):
    environment = dict(os.environ, LEVEL=level)
    result = subprocess.run(["tclsh"], input=CONFIG_DUMP, text=True, capture_output=True, env=environment)
    if result.returncode != 0:
        sys.exit(f"flow/{level}/config.tcl: {result.stderr.strip()}")
    config = {}
    for line in result.stdout.splitlines():
        name, tab, value = line.partition("\t")
        if not tab or name in config:
            sys.exit(f"flow/{level}/config.tcl: unparsed dump line: {line!r}")
        config[name] = value.split()
    return config


# a variable's words, or the words of every element of an array
def words(config, name):
    found = list(config.get(name, []))
    for key in sorted(config):
        if key.startswith(name + "("):
            found.extend(config[key])
    return found


# a sourced script named from the flow folder, with $LEVEL or plain
SOURCE = re.compile(r"^\s*source\s+(flow/\S+\.tcl)\s*$", re.MULTILINE)


# The level's config counts by its values, not as a file.
def sourced(path, level, seen):
    if path in seen or path == f"flow/{level}/config.tcl" or not os.path.isfile(path):
        return
    seen.append(path)
    with open(path) as handle:
        text = handle.read()
    for name in SOURCE.findall(text):
        sourced(name.replace("$LEVEL", level).replace("${LEVEL}", level), level, seen)


def stage_files(level, stage, build, config, start=None):
    table = STAGES[stage]
    files = []
    for path in list(table["scripts"]) + [f"flow/{level}/{part}.tcl" for part in [stage] + table.get("parts", [])]:
        sourced(path, level, files)
    for name in table["config"]:
        files.extend(word for word in words(config, name) if os.path.isfile(os.path.expandvars(word)))
    if table.get("rtl"):
        design = config.get("DESIGN_JSON", [None])[0]
        if not design or not os.path.isfile(design):
            sys.exit(f"{level}: design file {design} missing")
        with open(design) as handle:
            files.extend(json.load(handle)["files"])
    if table["previous"]:
        files.append(os.path.join(build, table["previous"]))
    if start:
        files.append(start)
    return files


def owner(name):
    for stage, table in STAGES.items():
        if any(name.startswith(prefix) for prefix in table["own"]):
            return stage
    return None


# A variable counts in the stage that owns it, in every stage that names
# it under "uses", and in every stage after synthesis if no stage owns it.
def stage_values(stage, config):
    lines = []
    for name in sorted(config):
        if owner(name) == stage or name in STAGES[stage].get("uses", []) \
                or (owner(name) is None and stage != "synth"):
            lines.append(f"{name}={' '.join(config[name])}")
    return lines


def digest(files, values):
    total = hashlib.sha256()
    for line in values:
        total.update(line.encode() + b"\0")
    for path in files:
        real = os.path.expandvars(path)
        if not os.path.isfile(real):
            sys.exit(f"input missing: {path}")
        total.update(path.encode() + b"\0")
        with open(real, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--print", dest="variable", help="print a config variable instead")
    parser.add_argument("--start", help="database of another build that the stage starts from")
    parser.add_argument("stage", nargs="?", choices=sorted(STAGES))
    args = parser.parse_args()

    config = read_config(args.level)
    if args.variable:
        print(" ".join(words(config, args.variable)))
        return

    files = stage_files(args.level, args.stage, args.build, config, args.start)
    stamp = os.path.join(args.build, "stamps", f"{args.stage}.hash")
    values = stage_values(args.stage, config)
    text = digest(files, values) + "\n" + "\n".join(files + values) + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(stamp), exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(text)
        print(f"{args.stage}: inputs changed")


if __name__ == "__main__":
    main()
