#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py
# Corner order of a hardened block's timing views
# -----------------------------------------------------------------------------
#
# A timing view written in a session that holds several corners can carry
# the slow corner's delays under the fast corner's name, which hides hold
# misses at the top. This check reads the slow, typ and fast views of one
# block and compares every delay table (cell_rise and cell_fall, clock tree
# paths included) arc by arc: each value must fall from slow to typ to fast.
# Every arc must be in all three views. Any arc out of order, missing, or a
# line that the parser does not read fails the check.
#
#   check_views.py SLOW.lib TYP.lib FAST.lib

import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")


def read_arcs(path):
    """Return {(pin, related_pin, timing_type, table): [values]}."""
    arcs = {}
    stack = []          # group names, e.g. "pin(a[0])", "timing()"
    attrs = []          # per-group attribute dicts, parallel to stack
    values = []         # lines of an open values( ... ) attribute
    in_values = False
    in_comment = False
    with open(path) as lib:
        for number, raw in enumerate(lib, 1):
            line = raw.strip()
            if in_comment or line.startswith("/*"):
                in_comment = "*/" not in line
                continue
            if in_values:
                values.append(line)
                if line.endswith(");"):
                    in_values = False
                    finish_values(path, number, stack, attrs, arcs, " ".join(values))
                continue
            if not line:
                continue
            match = re.match(r"^([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{$", line)
            if match:
                stack.append((match.group(1), match.group(2).strip().strip('"')))
                attrs.append({})
                continue
            if line == "}":
                if not stack:
                    sys.exit(f"check_views: {path}:{number}: unbalanced brace")
                stack.pop()
                attrs.pop()
                continue
            # OpenSTA's writer leaves the semicolon off the cell's area
            match = re.match(r'^([A-Za-z_]\w*)\s*:\s*(.*?)\s*;?$', line)
            if match:
                if attrs:
                    attrs[-1][match.group(1)] = match.group(2).strip('"')
                continue
            if line.startswith("values("):
                values = [line]
                if line.endswith(");"):
                    finish_values(path, number, stack, attrs, arcs, line)
                else:
                    in_values = True
                continue
            # other complex attributes of one line, e.g. index_1("..."),
            # capacitive_load_unit (1,pf), define (...)
            if re.match(r"^[A-Za-z_]\w*\s*\(.*\)\s*;$", line):
                continue
            sys.exit(f"check_views: {path}:{number}: line not read: {line}")
    if stack:
        sys.exit(f"check_views: {path}: {len(stack)} group(s) not closed")
    return arcs


def finish_values(path, number, stack, attrs, arcs, text):
    names = [name for name, _ in stack]
    if len(stack) < 3 or names[-1] not in DELAY_TABLES or names[-2] != "timing":
        return
    pins = [arg for name, arg in stack if name in ("pin", "bus")]
    if not pins:
        sys.exit(f"check_views: {path}:{number}: delay table outside a pin")
    timing = attrs[-2]
    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text[len("values("):])
    if not numbers:
        sys.exit(f"check_views: {path}:{number}: values without numbers")
    key = (pins[-1], timing.get("related_pin", ""), timing.get("timing_type", ""),
           timing.get("timing_sense", ""), names[-1])
    if key in arcs:
        sys.exit(f"check_views: {path}:{number}: arc read twice: {key}")
    arcs[key] = [float(value) for value in numbers]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_views.py SLOW.lib TYP.lib FAST.lib")
    corners = ("slow", "typ", "fast")
    views = {corner: read_arcs(path) for corner, path in zip(corners, sys.argv[1:])}
    failures = []
    keys = set()
    for corner in corners:
        keys |= set(views[corner])
    if not keys:
        failures.append("no delay table in any view")
    for key in sorted(keys):
        missing = [corner for corner in corners if key not in views[corner]]
        if missing:
            failures.append(f"{key}: missing in {', '.join(missing)}")
            continue
        slow, typ, fast = (views[corner][key] for corner in corners)
        if not len(slow) == len(typ) == len(fast):
            failures.append(f"{key}: tables of different size")
            continue
        for index, (s, t, f) in enumerate(zip(slow, typ, fast)):
            if not s > t > f:
                failures.append(f"{key}[{index}]: slow {s} typ {t} fast {f} not in order")
                break
    worst = None
    for key in sorted(keys):
        if all(key in views[corner] for corner in corners):
            ratio = max(views["fast"][key]) / max(views["slow"][key]) if max(views["slow"][key]) > 0 else None
            if ratio is not None and (worst is None or ratio > worst[0]):
                worst = (ratio, key)
    print(f"arcs read: {len(keys)} delay tables in each of slow, typ, fast")
    if worst:
        print(f"largest fast/slow ratio: {worst[0]:.3f} on {worst[1]}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"... and {len(failures) - 20} more")
    print("views check: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
