#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_utilization.py
# Core utilization of the chip with its hardened blocks
# -----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

# Tcl that prints the flow settings of a level, one per line
CONFIG_DUMP = r"""
source flow/$::env(LEVEL)/config.tcl
foreach name {UTILIZATION UTILIZATION_BAND} { puts "$name\t[set $name]" }
"""


# ---- Functions --------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'}  {name:<14} {text}")
        self.failed += 0 if good else 1


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def area_um2(master, block):
    return um(master.getWidth(), block) * um(master.getHeight(), block)


def read_config(level):
    result = subprocess.run(["tclsh"], input=CONFIG_DUMP, text=True, capture_output=True,
                            env=dict(os.environ, LEVEL=level))
    if result.returncode != 0:
        sys.exit(f"FAIL  config         flow/{level}/config.tcl: {result.stderr.strip()}")
    return {name: float(value) for name, value in (line.split("\t", 1) for line in result.stdout.splitlines())}


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    return chip.getBlock() if chip else None


def cell_area(block):
    """Standard cells in the core, fill and decap left out."""
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isCore() and not master.isFiller() and "decap" not in master.getName():
            total += area_um2(master, block)
    return total


# ---- Main -------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="the chip's final database")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=ODB",
                        help="a hardened block's final database, by its master name")
    parser.add_argument("--level", default="sweetgale")
    args = parser.parse_args()

    report = Report()
    config = read_config(args.level)
    target, band = config["UTILIZATION"], config["UTILIZATION_BAND"]

    # databases
    paths = [args.odb] + [entry.partition("=")[2] for entry in args.block]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        report.item("database", False, f"{', '.join(missing)} missing")
        return 1
    block = read_block(args.odb)
    if block is None:
        report.item("database", False, f"{args.odb} holds no design")
        return 1
    inner = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        inner_block = read_block(path)
        if inner_block is None or inner_block.getName() != name:
            report.item("database", False, f"{path} does not hold {name}")
            return 1
        inner[name] = cell_area(inner_block)

    # areas in um2
    core = block.getCoreArea()
    core_area = um(core.dx(), block) * um(core.dy(), block)
    cells = cell_area(block)
    copies, macros, footprints = {}, 0.0, 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        footprints += area_um2(master, block)
        if master.getName() in inner:
            copies[master.getName()] = copies.get(master.getName(), 0) + 1
        else:
            macros += area_um2(master, block)
    unread = [name for name in inner if name not in copies]
    if unread:
        report.item("blocks", False, f"no instance of {', '.join(unread)} in {block.getName()}")
        return 1
    inside = sum(count * inner[name] for name, count in copies.items())

    # A block's footprint holds its own channels and halo, so its placed
    # cells count instead, as the chip's own cells do.
    value = 100.0 * (cells + inside + macros) / core_area
    whole = 100.0 * (cells + footprints) / core_area
    blocks = ", ".join(f"{count} x {name} {inner[name] / 1e6:.4f}" for name, count in sorted(copies.items()))
    report.item("utilization", abs(value - target) <= band,
                f"{value:.1f}% of {core_area / 1e6:.3f} mm2 (cells {cells / 1e6:.3f}, block cells {inside / 1e6:.3f}"
                f" [{blocks}], SRAMs and sensor {macros / 1e6:.3f} mm2; target {target:g} +/- {band:g});"
                f" {whole:.1f}% with the blocks' footprint")

    print(f"utilization: {report.failed} of the checks failed" if report.failed else "utilization: every check passed")
    return 1 if report.failed else 0


try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

if __name__ == "__main__":
    sys.exit(main())
