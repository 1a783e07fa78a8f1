#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# antenna_strict.py
# Antenna ratios of a GDS without the kit deck's diode credit
# -----------------------------------------------------------------------------
# usage: antenna_strict.py --gds GDS --top CELL --out DIR [--threads N]
#
# The kit's antenna deck counts a net as protected when any diode joins it,
# even one that only a higher metal reaches, so a net cut off from its
# diode while its lower metals are drawn still passes. The copy of the deck
# written here at run time (DIR/strict.drc) gives no net that credit: each
# net's ratios count only where no diode of more than 0.16 um2 touches it,
# and every net is judged without diode. Metal ratios (Ant.b) of up to 1.1
# times the kit's limit are listed and accepted, as the sign-off command's
# notes on this deck allow ('signoff help closing', section ihp-sg13g2);
# anything above that, and any item of another rule, fails. A missing
# deck line, a KLayout failure or an unread report fails too.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# (kit text, strict text): each kit text must occur exactly once
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.MULTILINE)
METAL_TOLERANCE = 1.1
TIMEOUT = 5400


def strict_deck(kit_deck, out):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"FAIL  kit deck {kit_deck}: '{old}' occurs {count} times, not once")
        text = text.replace(old, new)
    text, count = SCRIPT_DIR.subn(f"  script_dir = '{os.path.dirname(kit_deck)}'", text)
    if count != 1:
        sys.exit(f"FAIL  kit deck {kit_deck}: script_dir set {count} times, not once")
    with open(out, "w") as handle:
        handle.write(text)


def limit_of(description):
    match = re.search(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description.strip())
    return float(match.group(1)) if match else None


def judge(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL  report {report} unread: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        limits[name] = limit_of(category.findtext("description") or "")
    if "Ant.b_Metal1" not in limits or limits["Ant.b_Metal1"] is None:
        sys.exit(f"FAIL  report {report}: no Ant.b_Metal1 rule with a limit")
    items = root.find("items")
    if items is None:
        sys.exit(f"FAIL  report {report}: no items section")
    accepted, failed = [], []
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        ratios = []
        where = ""
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                where = text.split(":", 1)[1].strip()
            match = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)", text)
            if match and match.group(1) != "has_diode":
                ratios.append(float(match.group(2)))
        ratio = max(ratios) if ratios else None
        line = f"{name:<18} ratio {ratio if ratio is None else round(ratio, 1)} at {where}"
        limit = limits.get(name)
        if name.startswith("Ant.b_") and ratio is not None and limit and ratio <= limit * METAL_TOLERANCE:
            accepted.append(line)
        else:
            failed.append(line)
    return limits, accepted, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout",
                            "tech", "drc", "rule_decks", "antenna.drc")
    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL  no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "klayout.log")
    strict_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            sys.exit(f"FAIL  klayout did not end within {TIMEOUT} s ({log})")
    if result.returncode != 0:
        sys.exit(f"FAIL  klayout exit code {result.returncode} ({log})")

    limits, accepted, failed = judge(report)
    print(f"strict antenna deck on {args.gds} (top {args.top}): {len(limits)} rules, "
          f"{len(accepted) + len(failed)} items")
    for line in accepted:
        print(f"ACCEPTED  {line} (up to {METAL_TOLERANCE} times the limit)")
    for line in failed:
        print(f"FAIL  {line}")
    if failed:
        sys.exit(f"FAIL  {len(failed)} antenna items over the bar")
    print(f"PASS  strict antenna: {len(accepted)} items accepted, none over the bar")


if __name__ == "__main__":
    main()
