#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_extra.py
# The kit's full main deck and its extra rules on a chip GDS
# -----------------------------------------------------------------------------
# usage: drc_extra.py --gds GDS --top CELL --out DIR [--threads N]
#
# The sign-off command's drc of this chip runs the kit's main deck and, at a
# release of over 10,000 cells, leaves the extra rules out ('signoff help
# decks'); the rules that the main deck runs only outside its pre-check set
# (such as the filler widths MnFil.a2 and the recommended TM2.bR) were not
# reported by it either. This check runs the kit's own decks unchanged:
#
#   main   ihp-sg13g2.drc in its default mode (every table, the recommended
#          rules and the rules outside the pre-check set), on the whole GDS;
#          with --tiles in the deck's tiling mode (500 um tiles with 30 um
#          borders, run on the threads), where a marker on a tile's edge
#          may be counted twice
#   extra  sg13g2_maximal.drc (the main and the extra rules, with the filler
#          and recommended rules), on a copy of the GDS that holds only the
#          back-end layers of BEOL_LAYERS below. Front-end rules of this
#          deck (latch-up, device and well rules among them) find nothing
#          there and are not judged by this run; the main run judges the
#          front end with the main deck's rules only.
#   own    signoff/decks/wide_space.drc (TM2.bR measured without
#          shielding; the sign-off command also runs it as an own deck)
#
# Every marker fails, except one inside the kit's own cells that the sign-off
# command takes as black boxes (the SRAM, the I/O pads, their fillers and
# corners, and the bond pad): such markers are listed by rule and cell and
# not counted, as the sign-off command does with the bond pad against its
# I/O cell (Pad.fR). A marker in the top cell counts unless its box lies
# within the boxes of such cells placed there. A missing deck or report, a KLayout failure or
# time-out, or a report with no rules fails too.
#
# Each run writes DIR/NAME.input with the MD5 of its GDS and deck; a later
# call with the same GDS and deck judges that run's report again without
# running the deck (the line says 'reused').

import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TIMEOUT = 7200

# GDS layer numbers kept for the extra run: Metal1 to TopMetal2, the vias
# between them, Passiv, dfpad, EdgeSeal, TRANS, the prBoundary and the
# Metal slit and no-fill marks, all data types of each.
BEOL_LAYERS = {
    8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
    126: "TopMetal1", 134: "TopMetal2",
    19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4", 125: "TopVia1", 133: "TopVia2",
    9: "Passiv", 41: "dfpad", 39: "EdgeSeal", 26: "TRANS", 189: "prBoundary",
}


# the kit's cells that the sign-off command checks as black boxes
KIT_BLACK_BOXES = ["RM_IHPSG13_*", "bondpad_*", "sg13g2_Corner", "sg13g2_Filler*", "sg13g2_IOPad*"]


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def black_boxes(layout, top):
    """Names of the cells inside the kit's black boxes, the merged boxes of
    those placed in the top cell, and the database unit."""
    def boxed(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in KIT_BLACK_BOXES)
    open_cells = set()
    todo = [top.cell_index()]
    while todo:
        index = todo.pop()
        if index in open_cells:
            continue
        open_cells.add(index)
        for child in layout.cell(index).each_child_cell():
            if not boxed(layout.cell(child).name):
                todo.append(child)
    inside = {cell.name for cell in layout.each_cell() if cell.cell_index() not in open_cells}
    boxes = db.Region([instance.bbox() for instance in top.each_inst()
                       if boxed(layout.cell(instance.cell_index).name)]).merged()
    return inside, boxes, layout.dbu


def marker_box(text):
    numbers = [float(value) for value in re.findall(r"-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?", text)]
    if len(numbers) < 2 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return db.DBox(min(xs), min(ys), max(xs), max(ys))


def kit_decks():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("FAIL  PDK_ROOT is not set")
    folder = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
    decks = {"main": os.path.join(folder, "ihp-sg13g2.drc"),
             "extra": os.path.join(folder, "rule_decks", "sg13g2_maximal.drc"),
             "own": os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff",
                                 "decks", "wide_space.drc")}
    for name, path in decks.items():
        if not os.path.isfile(path):
            sys.exit(f"FAIL  no deck for the {name} run: {path}")
    return decks


def back_end_copy(layout, target):
    dropped = 0
    for index in list(layout.layer_indexes()):
        if layout.get_info(index).layer not in BEOL_LAYERS:
            layout.delete_layer(index)
            dropped += 1
    layout.write(target)
    return dropped


def run_deck(name, command, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            sys.exit(f"FAIL  {name}: klayout did not end within {TIMEOUT} s ({log})")
    if result.returncode != 0:
        sys.exit(f"FAIL  {name}: klayout exit code {result.returncode} ({log})")


def markers(name, report, top, inside, boxes, dbu):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL  {name}: report {report} unread: {error}")
    rules = [category.findtext("name") for category in root.iter("category")]
    if not rules:
        sys.exit(f"FAIL  {name}: report {report} names no rule")
    items = root.find("items")
    if items is None:
        sys.exit(f"FAIL  {name}: report {report} has no items section")
    found, noted = {}, {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        # a cell may carry a variant after a colon (sg13g2_Clamp_N15N15D:r90)
        cell = (item.findtext("cell") or "").strip().split(":")[0]
        where = ""
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text:
                where = text.split(":", 1)[-1].strip()
                break
        if cell in inside:
            noted.setdefault((rule, f"in the kit's cell {cell}"), []).append(where)
            continue
        box = marker_box(where) if cell == top else None
        if box is not None and (db.Region(box.to_itype(dbu)) - boxes).is_empty():
            noted.setdefault((rule, "in the top cell within the kit cells' boxes"), []).append(where)
            continue
        found.setdefault(rule, []).append(f"{where} in {cell}" if cell != top else where)
    return len(rules), found, noted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tiles", action="store_true",
                        help="run the main deck in its tiling mode (500 um tiles, 30 um borders)")
    args = parser.parse_args()

    decks = kit_decks()
    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL  no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    gds = os.path.abspath(args.gds)
    beol = os.path.abspath(os.path.join(args.out, "beol.gds"))
    reports = {name: os.path.abspath(os.path.join(args.out, f"{name}.lyrdb")) for name in decks}
    gds_md5 = md5(gds)
    inputs = {name: f"gds {gds_md5}\ndeck {decks[name]} {md5(decks[name])}\n" for name in decks}
    if args.tiles:
        inputs["main"] += "run_mode tiling\n"

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL  no top cell {args.top} in {gds}")
    inside, boxes, dbu = black_boxes(layout, top)
    print(f"{gds} (MD5 {gds_md5}): {len(inside)} cells inside the kit's black boxes placed in {top.name}")

    common = ["-rd", f"topcell={args.top}", "-rd", f"threads={args.threads}"]
    runs = {
        "main": ["klayout", "-b", "-r", decks["main"], "-rd", f"input={gds}",
                 "-rd", f"report={reports['main']}"] + common
                + (["-rd", "run_mode=tiling"] if args.tiles else []),
        "extra": ["klayout", "-b", "-r", decks["extra"], "-rd", f"input={beol}",
                  "-rd", f"report={reports['extra']}",
                  "-rd", f"log={os.path.abspath(os.path.join(args.out, 'extra_deck.log'))}"] + common,
        "own": ["klayout", "-b", "-r", decks["own"], "-rd", f"input={gds}",
                "-rd", f"top_cell={args.top}", "-rd", f"report={reports['own']}"],
    }
    failed = 0
    for name, command in runs.items():
        log = os.path.join(args.out, f"{name}.log")
        stamp = os.path.join(args.out, f"{name}.input")
        reused = False
        if os.path.isfile(stamp) and os.path.isfile(reports[name]):
            with open(stamp) as handle:
                reused = handle.read() == inputs[name]
        if not reused:
            for path in (stamp, reports[name]):
                if os.path.exists(path):
                    os.remove(path)
            if name == "extra":
                dropped = back_end_copy(layout, beol)
                print(f"extra run input: {beol}, {dropped} front-end layers dropped")
            run_deck(name, command, log)
            with open(stamp, "w") as handle:
                handle.write(inputs[name])
        count, found, noted = markers(name, reports[name], args.top, inside, boxes, dbu)
        total = sum(len(places) for places in found.values())
        print(f"{name}: {os.path.basename(command[3])}, {count} rules, {total} markers"
              f"{' (reused: the report of an earlier run on the same GDS and deck)' if reused else ''}"
              f" ({reports[name]})")
        for (rule, place), places in sorted(noted.items()):
            print(f"NOTED  {name} {rule}: {len(places)} {place}, not counted")
        for rule in sorted(found):
            places = found[rule]
            shown = "; ".join(places[:3]) + (" ..." if len(places) > 3 else "")
            print(f"FAIL  {name} {rule}: {len(places)} at {shown}")
        failed += total

    if failed:
        sys.exit(f"FAIL  {failed} markers of the decks")
    print("PASS  the kit's main deck (default mode), its extra rules (back end) and the own TM2.bR deck find nothing")


if __name__ == "__main__":
    main()
