#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_manifest.py
# Manifest of the hand-off files with their origin
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import os
import subprocess
import sys
import textwrap

# What wrote each file, by its path in the hand-off folder. A file that no
# pattern matches stops the manifest.
WRITERS = [
    ("chip/sweetgale.gds",          "make gds: flow_gds.py, kit seal ring, gds_fill.py"),
    ("chip/sweetgale.v",            "make finish: write_verilog"),
    ("chip/sweetgale_power.v",      "make handoff: write_verilog -include_pwr_gnd"),
    ("chip/sweetgale_slow.spef",    "make finish: extract.tcl, capacitance x 1.12"),
    ("chip/sweetgale_typ.spef",     "make finish: extract.tcl, nominal"),
    ("chip/sweetgale_fast.spef",    "make finish: extract.tcl, capacitance x 0.88"),
    ("lzs_copy/lzs_copy.gds",       "make gds LEVEL=lzs_copy: flow_gds.py, gds_fill.py"),
    ("lzs_copy/lzs_copy.v",         "make finish LEVEL=lzs_copy: write_verilog"),
    ("lzs_copy/lzs_copy.lef",       "make views LEVEL=lzs_copy: write_abstract_lef"),
    ("lzs_copy/lzs_copy_*.lib",     "make views LEVEL=lzs_copy: write_timing_model"),
    ("lzs_copy/lzs_copy_slow.spef", "make finish LEVEL=lzs_copy: extract.tcl, capacitance x 1.12"),
    ("lzs_copy/lzs_copy_typ.spef",  "make finish LEVEL=lzs_copy: extract.tcl, nominal"),
    ("lzs_copy/lzs_copy_fast.spef", "make finish LEVEL=lzs_copy: extract.tcl, capacitance x 0.88"),
    ("*/*.sdc",                     "constraints/ of the build checkout"),
    ("lzs_sensor/*",                "views/ of the build checkout, from the sensor datasheet"),
]


def writer(name, layout, power_from):
    if name == "chip/sweetgale_power.v" and power_from == "layout":
        return f"build of {layout}: 6_final_power.v"
    for pattern, text in WRITERS:
        if fnmatch.fnmatchcase(name, pattern):
            return text
    sys.exit(f"handoff_manifest: no writer known for {name}")


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def git(checkout, *words):
    result = subprocess.run(["git", "-C", checkout, *words], text=True, capture_output=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(words)} in {checkout}: {result.stderr.strip()}")
    return result.stdout.strip()


def commit_text(checkout):
    commit = git(checkout, "rev-parse", "HEAD")
    changed = git(checkout, "status", "--porcelain")
    return f"{commit}{' with local changes' if changed else ''}"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--run", required=True, help="name of the run that built the databases")
    parser.add_argument("--source", required=True, help="the checkout that the build came from")
    parser.add_argument("--chip-layout", required=True, help="build folder of the chip's files")
    parser.add_argument("--power-netlist-from", required=True, choices=["layout", "handoff"],
                        help="whether the netlist with supply pins was copied from the layout or written here")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="every file of the hand-off, under --dir")
    args = parser.parse_args()

    if not args.run.strip():
        sys.exit("handoff_manifest: the run has no name")
    build_commit = commit_text(args.source)
    handoff_commit = commit_text(".")

    rows = [("File", "Bytes", "SHA-256", "Written by")]
    for name in args.files:
        path = os.path.join(args.dir, name)
        rows.append((name, f"{os.path.getsize(path):,}", sha256(path),
                     writer(name, args.chip_layout, args.power_netlist_from)))

    if args.power_netlist_from == "layout":
        power_text = (f"The netlist with supply pins is the one that the build of {args.chip_layout} "
                      f"wrote beside its final database (6_final_power.v), copied unchanged.")
    else:
        power_text = (f"The layout's folder holds no netlist with supply pins, so make handoff "
                      f"writes it from the final database with write_verilog -include_pwr_gnd "
                      f"(flow/handoff.tcl).")
    layout_text = textwrap.fill(f"The chip's files are those of layout {args.chip_layout}. {power_text} "
                                f"The table gives the run, the layout and the commits.", 74)

    # ---- Document -----------------------------------------------------------

    title = f"Hand-off of run {args.run}"
    text = f"""\
.. Generated by scripts/handoff_manifest.py in make handoff. Do not edit.

{"=" * len(title)}
{title}
{"=" * len(title)}

1 Origin
========

The hand-off holds the final databases of both levels from run {args.run}.
The constraints and the sensor views are taken from the checkout that the
build came from, so they are the ones that the layout was closed against.

{layout_text}

{table([("Item", "Value"),
        ("Run", args.run),
        ("Chip layout", args.chip_layout),
        ("Build checkout", build_commit),
        ("Hand-off scripts", handoff_commit)])}

2 Files
=======

Every file is listed below by its path in the hand-off folder, with its
size, its SHA-256 and the flow stage or source that wrote it. The SPEF
files of each level come from one nominal extraction, with the capacitance
scaled for the slow and fast corners.

{table(rows)}
"""
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"manifest: {len(rows) - 1} files of run {args.run}, build checkout {build_commit}")


if __name__ == "__main__":
    main()
