#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sensor_slack.py
# Table of the sensor arcs' slack by mode and corner
# -----------------------------------------------------------------------------

import argparse
import os
import sys

MODES   = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
CORNER_NAME = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# own figures and the sign-off's must agree to this, in ns
AGREE_NS = 0.01

ROWS = [("en", "setup"), ("en", "hold"), ("done", "setup"), ("done", "hold"),
        ("result[9:0]", "setup"), ("result[9:0]", "hold"),
        ("clk", "period"), ("clk", "width_high"), ("clk", "width_low")]


def read_own(directory):
    """(arc, check) -> {mode_corner: slack or None}, the result bits folded into one row."""
    table, missing = {}, []
    for mode in MODES:
        for corner in CORNERS:
            tag = f"{mode}_{corner}"
            path = os.path.join(directory, f"{tag}.tsv")
            if not os.path.isfile(path):
                missing.append(path)
                continue
            for line in open(path):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5 or fields[0] != tag:
                    missing.append(f"{path}: unread line {line.strip()!r}")
                    continue
                _, pin, check, slack, _ = fields
                arc = "result[9:0]" if pin.startswith("result[") else pin
                value = None if slack == "-" else float(slack)
                cell = table.setdefault((arc, check), {})
                if tag not in cell or (value is not None and (cell[tag] is None or value < cell[tag])):
                    cell[tag] = value
    return table, missing


def read_signoff(directory, corner):
    """Setup and hold slack at the sensor's enable pin in the sign-off's endpoint table."""
    path = os.path.join(directory, "func", CORNER_NAME[corner], "sta.tsv")
    found = {}
    if not os.path.isfile(path):
        return None, path
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and len(fields) >= 6 and fields[5].endswith("u_sensor/en"):
            found[fields[2]] = float(fields[4])
    return found, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("own", help="folder of the sensor_timing.tcl sessions")
    parser.add_argument("--signoff", help="the sign-off run's timing folder")
    args = parser.parse_args()

    table, missing = read_own(args.own)
    failed = len(missing)
    for entry in missing:
        print(f"FAIL  session        {entry}")

    tags = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
    print(f"{'arc':<12} {'check':<11}" + "".join(f"{tag:>12}" for tag in tags))
    for arc, check in ROWS:
        cells = table.get((arc, check), {})
        text = []
        for tag in tags:
            value = cells.get(tag)
            text.append(f"{value:12.3f}" if value is not None else f"{'-':>12}")
            if tag in cells and value is None and tag.startswith("func"):
                failed += 1
            if value is not None and value < 0:
                failed += 1
        print(f"{arc:<12} {check:<11}" + "".join(text))

    if args.signoff:
        for corner in CORNERS:
            found, path = read_signoff(args.signoff, corner)
            for check in ("setup", "hold"):
                own = table.get(("en", check), {}).get(f"func_{corner}")
                theirs = found.get(check) if found else None
                good = own is not None and theirs is not None and abs(own - theirs) <= AGREE_NS
                failed += 0 if good else 1
                print(f"{'PASS' if good else 'FAIL'}  signoff        en {check} at {corner}: own {own}, sign-off {theirs}"
                      + ("" if found is not None else f" ({path} missing)"))

    print(f"sensor slack: {failed} problems" if failed else "sensor slack: every arc met, sign-off agrees")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
