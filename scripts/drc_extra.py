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
#          rules and the rules outside the pre-check set), on the whole GDS
#   extra  sg13g2_maximal.drc (the main and the extra rules, with the filler
#          and recommended rules), on a copy of the GDS that holds only the
#          back-end layers of BEOL_LAYERS below. Front-end rules of this
#          deck (latch-up, device and well rules among them) find nothing
#          there and are not judged by this run; the main run judges the
#          front end with the main deck's rules only.
#   own    signoff/decks/wide_space.drc (TM2.bR measured without
#          shielding; the sign-off command also runs it as an own deck)
#
# Every marker of either run fails. A missing deck or report, a KLayout
# failure or time-out, or a report with no rules fails too.

import argparse
import os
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


def back_end_copy(source, top, target):
    layout = db.Layout()
    layout.read(source)
    if layout.cell(top) is None:
        sys.exit(f"FAIL  no top cell {top} in {source}")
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


def markers(name, report):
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
    found = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        where = ""
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text:
                where = text.split(":", 1)[-1].strip()
                break
        found.setdefault(rule, []).append(where)
    return len(rules), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    decks = kit_decks()
    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL  no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    gds = os.path.abspath(args.gds)
    beol = os.path.abspath(os.path.join(args.out, "beol.gds"))
    reports = {name: os.path.abspath(os.path.join(args.out, f"{name}.lyrdb")) for name in decks}
    for path in list(reports.values()) + [beol]:
        if os.path.exists(path):
            os.remove(path)

    dropped = back_end_copy(gds, args.top, beol)
    print(f"extra run input: {beol}, {dropped} front-end layers dropped")

    common = ["-rd", f"topcell={args.top}", "-rd", f"threads={args.threads}"]
    runs = {
        "main": ["klayout", "-b", "-r", decks["main"], "-rd", f"input={gds}",
                 "-rd", f"report={reports['main']}"] + common,
        "extra": ["klayout", "-b", "-r", decks["extra"], "-rd", f"input={beol}",
                  "-rd", f"report={reports['extra']}",
                  "-rd", f"log={os.path.abspath(os.path.join(args.out, 'extra_deck.log'))}"] + common,
        "own": ["klayout", "-b", "-r", decks["own"], "-rd", f"input={gds}",
                "-rd", f"top_cell={args.top}", "-rd", f"report={reports['own']}"],
    }
    failed = 0
    for name, command in runs.items():
        log = os.path.join(args.out, f"{name}.log")
        run_deck(name, command, log)
        count, found = markers(name, reports[name])
        total = sum(len(places) for places in found.values())
        print(f"{name}: {os.path.basename(command[3])}, {count} rules, {total} markers ({reports[name]})")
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
