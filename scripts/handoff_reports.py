#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_reports.py
# Timing and power reports of a signed-off run
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path


class Missing(Exception):
    pass


problems = []


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{path} is missing or empty")
    return path


def gather(label, function, *args):
    try:
        return function(*args)
    except Missing as error:
        problems.append(f"{label}: {error}")
        return None


def ns(value):
    return f"{value:+.3f}"


# ---- Tables -----------------------------------------------------------------

def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def document(parts):
    wrapped = []
    for part in parts:
        if "\n" not in part.rstrip("\n") and not part.startswith(".."):
            part = textwrap.fill(part.strip(), 78) + "\n"
        wrapped.append(part)
    return "\n".join(wrapped)


def title(text, underline="="):
    return f"{text}\n{underline * len(text)}\n"


# ---- Sign-off outputs -------------------------------------------------------

def read_report(folder):
    report = json.loads(need(folder / "report.json").read_text())
    for key in ("verdict", "checks", "figures"):
        if key not in report:
            raise Missing(f"{folder / 'report.json'} has no {key}")
    return report


def check_items(report, check, path):
    if check not in report["checks"]:
        raise Missing(f"{path} has no check {check}")
    return {item["name"]: item for item in report["checks"][check]["items"]}


def figure(report, name, path):
    if name not in report["figures"]:
        raise Missing(f"{path} has no figure {name}")
    return report["figures"][name]


class Timing:
    def __init__(self, path):
        self.path = need(path)
        self.rows = []
        self.budgets = defaultdict(dict)
        self.ports = {}
        self.worst = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "slack":
                if len(fields) < 7:
                    raise Missing(f"{path}:{number}: slack row with {len(fields)} fields")
                side, check, _, value, endpoint, startpoint = fields[1:7]
                try:
                    self.rows.append((check, float(value), endpoint, startpoint, side))
                except ValueError:
                    raise Missing(f"{path}:{number}: unparsed slack '{value}'")
            elif fields[0] == "worst" and len(fields) >= 3:
                self.worst[fields[1]] = float(fields[2])
            elif fields[0] == "port":
                self.ports[fields[1]] = fields[2]
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                self.budget(fields, path, number)
        if not self.rows:
            raise Missing(f"{path} holds no slack rows")
        if not self.ports:
            raise Missing(f"{path} holds no port rows")
        if set(self.worst) != {"max", "min"}:
            raise Missing(f"{path} has no worst max and min rows")

    def budget(self, fields, path, number):
        words = fields[2:]
        try:
            value = float(words[0])
            clock = words[words.index("-clock") + 1].removeprefix("clocks:")
            side = "max" if "-max" in words else "min"
            port = words[-1].removeprefix("ports:")
        except (ValueError, IndexError) as error:
            raise Missing(f"{path}:{number}: unparsed budget ({error})")
        kind = "in" if fields[1] == "set_input_delay" else "out"
        self.budgets[(port, kind)][side] = value
        self.budgets[(port, kind)]["clock"] = clock

    def of(self, *checks):
        return sorted((row for row in self.rows if row[0] in checks), key=lambda row: row[1])


SETUP = ("setup", "output setup")
HOLD = ("hold", "output hold")
LATE = SETUP + ("recovery",)
EARLY = HOLD + ("removal",)


def timing_summary(level, folder, modes, corners):
    rows = []
    loaded = {}
    for mode in modes:
        for corner in corners:
            timing = Timing(folder / "timing" / mode / corner / "sta.tsv")
            loaded[(mode, corner)] = timing
            negative = [row[1] for row in timing.of(*LATE) if row[1] < 0]
            rows.append([level, mode, corner, ns(timing.worst["max"]), f"{sum(negative):.3f}",
                         len(negative), ns(timing.worst["min"])])
    return rows, loaded


# ---- Port budgets -----------------------------------------------------------

def base(port):
    return re.sub(r"\[\d+\]$", "", port)


def port_groups(timing):
    groups = defaultdict(list)
    for (port, kind), budget in timing.budgets.items():
        if "max" not in budget or "min" not in budget:
            raise Missing(f"{timing.path}: {port} has a {kind} budget without both sides")
        groups[(kind, budget["clock"], budget["max"], budget["min"])].append(port)
    return groups


INPUT_CHECKS = ("setup", "hold", "recovery", "removal")


def port_slack(timing, kind, ports, checks):
    names = set(ports)
    column = 3 if kind == "in" else 2
    found = [row[1] for row in timing.rows
             if row[0] in checks and row[column] in names and (kind == "in") == (row[0] in INPUT_CHECKS)]
    return min(found) if found else None


def port_rows(loaded, modes, corners):
    rows = []
    details = []
    for mode in modes:
        for corner in corners:
            timing = loaded[(mode, corner)]
            worst = {"setup": timing.worst["max"], "hold": timing.worst["min"]}
            for key, ports in sorted(port_groups(timing).items()):
                kind, clock, high, low = key
                cells = []
                for check, checks in (("setup", LATE), ("hold", EARLY)):
                    value = port_slack(timing, kind, ports, checks)
                    # No endpoint has its worst path through these ports, so
                    # the mode's worst slack bounds them from below.
                    cells.append(ns(value) if value is not None else f"at least {ns(worst[check])}")
                label = ", ".join(sorted({base(port) for port in ports}))
                rows.append([mode, corner, label, kind, clock, f"{low:g}, {high:g}", *cells])
                for port in sorted(ports):
                    setup = port_slack(timing, kind, [port], LATE)
                    hold = port_slack(timing, kind, [port], EARLY)
                    details.append([mode, corner, port, kind, clock, low, high,
                                    "" if setup is None else f"{setup:.4f}",
                                    "" if hold is None else f"{hold:.4f}"])
    return rows, details


# ---- Root gates ---------------------------------------------------------------

def gate_rows(loaded, mode, corners, pattern):
    matcher = re.compile(pattern)
    gates = defaultdict(lambda: {"setup": None, "hold": None})
    for corner in corners:
        for check, value, endpoint, startpoint, side in loaded[(mode, corner)].rows:
            if not matcher.search(endpoint) or check not in ("setup", "hold"):
                continue
            gate = endpoint.rsplit("/", 1)[0]
            kept = gates[gate][check]
            if kept is None or value < kept[0]:
                gates[gate][check] = (value, corner, startpoint)
    if not gates:
        raise Missing(f"no endpoint in mode {mode} matches the gate pattern {pattern}")
    rows = []
    for gate, checks in sorted(gates.items()):
        if checks["setup"] is None or checks["hold"] is None:
            raise Missing(f"gate {gate} has no setup or no hold row in mode {mode}")
        setup, hold = checks["setup"], checks["hold"]
        rows.append([f"``{gate}``", f"{ns(setup[0])} ({setup[1].split('_')[0]})",
                     f"{ns(hold[0])} ({hold[1].split('_')[0]})", f"``{setup[2]}``"])
    return rows


# ---- Clock skew sessions ------------------------------------------------------

SKEW_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$")


def skew_rows(folder, corners):
    rows = []
    for corner in corners:
        path = need(folder / f"{corner.split('_')[0]}.log")
        text = path.read_text()
        end = re.search(r"^clock skew (\S+): (.*)$", text, re.M)
        if not end:
            raise Missing(f"{path} has no closing line, so the session did not finish")
        if "clock arrival in ns" not in text:
            raise Missing(f"{path} has no arrival table")
        table_text = text.split("clock arrival in ns", 1)[1].split("\n\n", 1)[0]
        clocks = defaultdict(list)
        for line in table_text.splitlines()[2:]:
            if re.match(r"^(PASS|FAIL)  ", line):
                continue
            match = SKEW_ROW.match(line.strip())
            if not match:
                raise Missing(f"{path}: unparsed arrival line '{line}'")
            clock, sinks, count, low, high, _ = match.groups()
            clocks[clock].append((sinks, int(count), float(low), float(high)))
        if not clocks:
            raise Missing(f"{path}: the arrival table is empty")
        for clock, entries in clocks.items():
            low = min(entry[2] for entry in entries)
            high = max(entry[3] for entry in entries)
            top = [entry for entry in entries if entry[0] == "top"]
            top_text = f"{top[0][3] - top[0][2]:.3f}" if top else "no top registers"
            rows.append([clock, corner, sum(entry[1] for entry in entries),
                         f"{low:.3f}", f"{high:.3f}", f"{high - low:.3f}", top_text])
    return rows


def port_skew_rows(items, path):
    rows = []
    pattern = re.compile(r"^(\S+) ns \(at most (\S+)\), (\S+) at (\S+), mean (\S+); (\d+) of (\d+) port registers over")
    for name, item in items.items():
        parts = name.split("/")
        if parts[0] != "port_skew":
            continue
        match = pattern.match(item["text"])
        if not match:
            raise Missing(f"{path}: unparsed port skew item {name}")
        skew, limit, register, arrival, mean, over, count = match.groups()
        rows.append([parts[1], parts[2], parts[3], f"{float(skew):.3f}", limit,
                     f"{float(mean):.3f}", f"{over} of {count}", item["status"]])
    if not rows:
        raise Missing(f"{path} has no port skew items")
    return rows


# ---- Power --------------------------------------------------------------------

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def power_groups(path):
    values = {}
    for line in need(path).read_text().splitlines():
        words = line.split()
        if words and words[0] in GROUPS and len(words) >= 5:
            values[words[0]] = float(words[4]) * 1e3
    missing = [group for group in GROUPS if group not in values]
    if missing:
        raise Missing(f"{path} has no row for {', '.join(missing)}")
    return values


def idle_log(path):
    text = need(path).read_text()
    figures = {}
    for window in ("load", "idle"):
        match = re.search(rf"^\s+cell power\s+{window}\s+(\S+) mW \(internal (\S+), switching (\S+), leakage (\S+)\)",
                          text, re.M)
        if not match:
            raise Missing(f"{path} has no cell power line for the {window} window")
        figures[window] = [float(value) for value in match.groups()]
    verdict = re.search(r"^(PASS|FAIL)\s+idle_power\s+(.*)$", text, re.M)
    if not verdict:
        raise Missing(f"{path} has no idle_power result")
    figures["verdict"] = (verdict.group(1), verdict.group(2))
    figures["parts"] = part_table(path, text, figures)
    return figures


# ---- Idle power by part -------------------------------------------------------

PART_HEADER = re.compile(r"^\s+power by part, for information\s+cells\s+idle mW\s+load mW\s+share$")
PART_ROW = re.compile(r"^\s+(\S.*?)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)%$")


def part_table(path, text, figures):
    lines = text.splitlines()
    starts = [index for index, line in enumerate(lines) if PART_HEADER.match(line)]
    if not starts:
        raise Missing(f"{path} has no table of power by part "
                      f"(no line 'power by part, for information' from idle_power.tcl)")
    if len(starts) > 1:
        raise Missing(f"{path} has {len(starts)} tables of power by part")

    rows = []
    for line in lines[starts[0] + 1:]:
        match = PART_ROW.match(line)
        if not match:
            raise Missing(f"{path}: unparsed line in the table of power by part: '{line}'")
        name, cells, idle, load, share = match.groups()
        rows.append((name, int(cells), idle, load, share))
        if name == "total":
            break
    else:
        raise Missing(f"{path}: the table of power by part ends without its total row")

    # The parts, leakage among them, add up to the total row, and that row
    # repeats the cell power lines of both windows.
    *parts, total = rows
    if not parts or parts[-1][0] != "leakage":
        raise Missing(f"{path}: the table of power by part has no leakage row before its total")
    counted = sum(row[1] for row in parts[:-1])
    if counted != total[1] or parts[-1][1] != total[1]:
        raise Missing(f"{path}: the parts hold {counted} cells and the leakage row {parts[-1][1]}, "
                      f"the total row {total[1]}")
    for column, window in ((2, "idle"), (3, "load")):
        added = sum(float(row[column]) for row in parts)
        if abs(added - float(total[column])) > 1e-4 * len(rows):
            raise Missing(f"{path}: the parts add up to {added:.4f} mW {window}, "
                          f"the total row gives {total[column]} mW")
        if abs(float(total[column]) - figures[window][0]) > 1e-4:
            raise Missing(f"{path}: the total row gives {total[column]} mW {window}, "
                          f"the cell power line {figures[window][0]:.4f} mW")
    return rows


def idle_log_alone(path):
    try:
        figures = idle_log(path)
    except Missing as error:
        print(f"FAIL  reports  idle power: {error}")
        return 1
    parts = figures["parts"]
    print(f"PASS  reports  idle power: {len(parts) - 2} parts, leakage and total read from {path}, "
          f"idle {parts[-1][2]} mW of {parts[-1][3]} mW")
    return 0


IR_TEXT = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)")


def ir_rows(level, folder, report, rails):
    items = check_items(report, "ir", folder / "report.json")
    rows = []
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Missing(f"{folder / 'report.json'} has no IR drop of {rail}")
        match = IR_TEXT.match(item["text"])
        if not match:
            raise Missing(f"{folder / 'report.json'}: unparsed IR drop of {rail}: {item['text']}")
        percent, limit, millivolts, where, x, y = match.groups()
        voltage_map = need(folder / "ir" / f"{rail}.voltage.csv")
        rows.append([level, rail, millivolts, f"{float(percent):.4f}", limit,
                     f"``{where}`` ({x}, {y})", f"``ir/{voltage_map.name}``", item["status"]])
    return rows


# ---- Report text ----------------------------------------------------------------

def banner(args):
    return (f"This file is generated by scripts/handoff_reports.py (make reports) from the\n"
            f"sign-off outputs of run {args.run} at commit {args.commit} and the own checks of\n"
            f"the same run. It is changed by running the script again, never by hand.\n")


def timing_text(args, summary, paths, ports, gates, skew, port_skew, verdicts):
    out = ["=" * 28 + "\nsweetgale-lzs timing report\n" + "=" * 28 + "\n"]
    out.append(banner(args))
    out.append(title("1 Slack by mode and corner"))
    out.append(f"The chip's sign-off verdict is {verdicts['chip']} and the copy unit's "
               f"{verdicts['block']}. Slack is in ns with the specification's uncertainty and "
               f"5% OCV. WNS, TNS and the count of failing endpoints take every late check (setup, "
               f"output setup and recovery), and the worst hold every early one (hold, output hold "
               f"and removal), over every endpoint that sign-off timed. The figures are listed "
               f"below.\n")
    out.append(table(["Level", "Mode", "Corner", "WNS", "TNS", "Failing", "Worst hold"], summary,
                     [14, 8, 20, 12, 12, 10, 12]))
    out.append(title("2 Worst paths"))
    out.append("The three worst endpoints of each check at the chip level are listed below, "
               "with the startpoint of the worst path into each.\n")
    out.append(table(["Mode", "Corner", "Check", "Slack", "Startpoint", "Endpoint"], paths,
                     [8, 16, 10, 10, 28, 28]))
    out.append(title("3 Port budgets"))
    out.append("Each row groups the ports that share one budget in the SDC of the mode, "
               "counted from the named clock at its pin. The slack is the worst over the "
               "group's ports. Where no endpoint has its worst path through a group, "
               "sign-off lists no figure for it, and the row gives the mode's worst slack as a "
               "lower bound. The budgets and slacks are listed below.\n")
    out.append(table(["Mode", "Corner", "Ports", "Dir", "Clock", "Budget min, max (ns)", "Setup", "Hold"],
                     ports, [7, 14, 26, 5, 9, 13, 12, 14]))
    out.append(title("4 Clocks"))
    out.append("Insertion delay is the clock arrival at the sinks in ns from the clock's "
               "source, midway between early and late, in mode func, from "
               "scripts/clock_skew.tcl on the run's final netlists and SPEF. Sinks are the "
               "registers of both levels and the SRAM clock pins. The spread of the "
               "top-level registers alone is given in the last column. The figures are "
               "listed below.\n")
    out.append(table(["Clock", "Corner", "Sinks", "Min", "Max", "Spread", "Top registers"], skew,
                     [12, 18, 10, 10, 10, 10, 14]))
    out.append("The port skew of sign-off, the spread of the port registers of each "
               "interface clock about their mean arrival, is listed below.\n")
    out.append(table(["Mode", "Corner", "Clock", "Skew", "Limit", "Mean", "Over", "Result"], port_skew,
                     [8, 16, 10, 9, 8, 9, 10, 8]))
    out.append(title("5 Clock gate enables"))
    out.append("The enables of the gates near the clock root are timed as setup and hold "
               "at the gate's enable pin. The worst of each over the corners of mode func "
               "is listed below, with the corner and the startpoint of the worst setup "
               "path.\n")
    out.append(table(["Gate", "Setup", "Hold", "Setup startpoint"], gates, [34, 14, 14, 38]))
    return document(out)


def power_text(args, chip_power, own, groups, ir, block_power):
    out = ["=" * 27 + "\nsweetgale-lzs power report\n" + "=" * 27 + "\n"]
    out.append(banner(args))
    out.append(title("1 Power on the workload"))
    out.append(f"Sign-off gives {chip_power['power_mw']:.2f} mW for the chip on the workload "
               f"run at typ_1p20V_25C, each copy unit counted with the {block_power:.3f} mW "
               f"of its own sign-off. The activity comes from a run without cell delays, so "
               f"glitch power is left out, and the sensor's power is only what its Liberty "
               f"states. The parts are listed below.\n")
    rows = [[label, f"{chip_power[key]:.4f}" if "leakage" in key else f"{chip_power[key]:.3f}"] for label, key in (
        ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
        ("leakage", "leakage_power_mw"), ("clock network", "clock_power_mw"),
        ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
        ("macros (SRAMs, copy units, sensor)", "macro_power_mw"), ("pads", "pad_power_mw"),
        ("total", "power_mw"))]
    out.append(table(["Part", "Power (mW)"], rows, [60, 40]))
    out.append(title("2 Full load and idle"))
    verdict, text = own["verdict"]
    out.append(f"The idle check (scripts/idle_power.tcl) compares the standard-cell power "
               f"of an idle window of the workload run with that of its full-load window, "
               f"flat over both levels at typ_1p20V_25C. Its result is {verdict}: {text}. "
               f"The figures by group are listed below. Standard cells are the sequential, "
               f"combinational and clock groups, macros are the SRAMs and the sensor, and "
               f"pads are the pad cells with their board load.\n")
    load, idle = groups["load"], groups["idle"]
    rows = []
    for group in GROUPS:
        share = f"{100.0 * idle[group] / load[group]:.1f}%" if load[group] > 0 else "no load power"
        rows.append([group.lower(), f"{load[group]:.3f}", f"{idle[group]:.3f}", share])
    cells = [own["load"], own["idle"]]
    rows.append(["standard cells", f"{cells[0][0]:.3f}", f"{cells[1][0]:.3f}",
                 f"{100.0 * cells[1][0] / cells[0][0]:.1f}%"])
    rows.append(["standard-cell leakage", f"{cells[0][3]:.4f}", f"{cells[1][3]:.4f}",
                 f"{100.0 * cells[1][3] / cells[0][3]:.1f}%"])
    out.append(table(["Group", "Full load (mW)", "Idle (mW)", "Idle share"], rows, [40, 20, 20, 20]))
    out.append("The idle check also splits the standard-cell power of both windows by part, "
               "for information, since it passes or fails on the total alone. The first clock "
               "gate on a path opens a part that holds every cell below it, and the ungated "
               "cells of each clock form its source, trunk, ungated tree and ungated registers. "
               "Every other cell is data logic. Leakage of all cells is a row of its own, so the "
               "other rows are internal and switching power. The share is a part's idle power "
               "over the full-load total. The parts are listed below.\n")
    rows = [[f"``{name}``" if " " not in name and name not in ("leakage", "total") else name,
             f"{cells:,}", idle, load, f"{share}%"] for name, cells, idle, load, share in own["parts"]]
    out.append(table(["Part", "Cells", "Idle (mW)", "Full load (mW)", "Idle share"], rows, [44, 14, 14, 14, 14]))
    out.append(title("3 Static IR drop"))
    out.append("Sign-off solves the static drop of every rail with ideal supplies at the "
               "pads, or at the block's pins for the copy unit, from the workload's "
               "currents. The pads' own current is left out. IOVDD and IOVSS feed no logic "
               "cell or macro and are not solved. The drop of each rail, its limit in "
               "percent and the map that sign-off wrote are listed below.\n")
    out.append(table(["Level", "Rail", "Drop (mV)", "Drop (%)", "Limit (%)", "Worst at (um)", "Map", "Result"],
                     ir, [10, 7, 9, 9, 8, 32, 18, 7]))
    out.append("Each map is a file of the level's own sign-off folder. ")
    for rail in ("VDD", "VSS"):
        drops = {row[0]: (float(row[2]), float(row[3])) for row in ir if row[1] == rail}
        if len(drops) == 2:
            total = sum(value[0] for value in drops.values())
            share = sum(value[1] for value in drops.values())
            out[-1] += (f"On {rail} the chip's worst drop and the copy unit's own add to at most "
                        f"{total:.2f} mV ({share:.3f}%) for a cell inside a copy unit. ")
    out[-1] = out[-1].rstrip() + "\n"
    return document(out)


# ---- Main -------------------------------------------------------------------------

def main():
    alone = argparse.ArgumentParser(add_help=False)
    alone.add_argument("--idle-log", type=Path)
    known, _ = alone.parse_known_args()
    if known.idle_log:
        return idle_log_alone(known.idle_log)

    parser = argparse.ArgumentParser(description="Timing and power reports of a signed-off run")
    parser.add_argument("--idle-log", type=Path, help="read only this idle check log and stop")
    parser.add_argument("--signoff", type=Path, required=True, help="the chip's sign-off folder")
    parser.add_argument("--block-signoff", type=Path, required=True, help="the copy unit's sign-off folder")
    parser.add_argument("--own", type=Path, required=True, help="the run's own-check folder")
    parser.add_argument("--skew", type=Path, required=True, help="folder of clock_skew.tcl logs by corner")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+",
                        default=["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"])
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS", "AVDD", "AVSS"])
    parser.add_argument("--block-rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--gates", required=True, help="regular expression of root gate enable pins")
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timing-doc", type=Path)
    parser.add_argument("--power-doc", type=Path)
    args = parser.parse_args()

    chip = gather("chip sign-off", read_report, args.signoff)
    block = gather("copy unit sign-off", read_report, args.block_signoff)

    chip_timing = gather("chip timing", timing_summary, "sweetgale", args.signoff, args.modes, args.corners)
    block_timing = gather("copy unit timing", timing_summary, "lzs_copy", args.block_signoff, args.modes, args.corners)

    paths, ports, details, gates = [], [], [], []
    full_paths = []
    if chip_timing:
        loaded = chip_timing[1]
        for mode in args.modes:
            for corner in args.corners:
                for check, checks in (("setup", SETUP), ("hold", HOLD),
                                      ("recovery", ("recovery",)), ("removal", ("removal",))):
                    rows = loaded[(mode, corner)].of(*checks)
                    if not rows and check in ("setup", "hold"):
                        problems.append(f"chip timing: no {check} rows at {mode} {corner}")
                    for rank, row in enumerate(rows[:20]):
                        full_paths.append([mode, corner, check, f"{row[1]:.4f}", row[3], row[2]])
                        if rank < args.paths and check in ("setup", "hold"):
                            paths.append([mode, corner, check, ns(row[1]), f"``{row[3]}``", f"``{row[2]}``"])
        result = gather("port budgets", port_rows, loaded, args.modes, args.corners)
        if result:
            ports, details = result
        gates = gather("clock gates", gate_rows, loaded, "func", args.corners, args.gates)

    skew = gather("clock skew", skew_rows, args.skew, args.corners)
    port_skew = None
    if chip:
        items = gather("clocks", check_items, chip, "clocks", args.signoff / "report.json")
        if items:
            port_skew = gather("port skew", port_skew_rows, items, args.signoff / "report.json")

    own = gather("idle power", idle_log, args.own / "power" / "typ.log")
    groups = {}
    for window in ("load", "idle"):
        groups[window] = gather("idle power", power_groups, args.own / "power" / "typ" / f"power_{window}.rpt")

    chip_power = {}
    block_power = None
    ir = []
    if chip:
        for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                    "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                    "macro_power_mw", "pad_power_mw"):
            value = gather("chip power", figure, chip, key, args.signoff / "report.json")
            if value is not None:
                chip_power[key] = value
        ir += gather("chip IR drop", ir_rows, "sweetgale", args.signoff, chip, args.rails) or []
    if block:
        block_power = gather("copy unit power", figure, block, "power_mw", args.block_signoff / "report.json")
        ir += gather("copy unit IR drop", ir_rows, "lzs_copy", args.block_signoff, block, args.block_rails) or []

    if problems:
        for problem in problems:
            print(f"FAIL  reports  {problem}")
        print(f"reports: {len(problems)} inputs missing or unreadable, nothing written")
        return 1

    summary = chip_timing[0] + block_timing[0]
    verdicts = {"chip": chip["verdict"], "block": block["verdict"]}
    timing = timing_text(args, summary, paths, ports, gates, skew, port_skew, verdicts)
    power = power_text(args, chip_power, own, groups, ir, block_power)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "timing_report.rst").write_text(timing)
    (args.out / "power_report.rst").write_text(power)
    with open(args.out / "paths.tsv", "w") as stream:
        stream.write("mode\tcorner\tcheck\tslack_ns\tstartpoint\tendpoint\n")
        stream.writelines("\t".join(row) + "\n" for row in full_paths)
    with open(args.out / "ports.tsv", "w") as stream:
        stream.write("mode\tcorner\tport\tdir\tclock\tmin_ns\tmax_ns\tsetup_ns\thold_ns\n")
        stream.writelines("\t".join(str(cell) for cell in row) + "\n" for row in details)
    if args.timing_doc:
        args.timing_doc.write_text(timing)
    if args.power_doc:
        args.power_doc.write_text(power)

    print(f"PASS  reports  {len(summary)} mode and corner rows, {len(ports)} port groups, "
          f"{len(gates)} gates, {len(skew)} clock rows, {len(ir)} rails, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
