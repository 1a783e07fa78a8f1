#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flow_log_check.py
# Fail a stage whose log shows an error or an unmatched name
# -----------------------------------------------------------------------------

import re
import sys

# Tool messages that leave a stage's output wrong although the tool goes on
FAULTS = [
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
    re.compile(r"^FLOW ERROR"),
    re.compile(r"\[WARNING STA-\d+\].*(not found|matched no|no matches|no valid objects)"),
    re.compile(r"^Warning: .*(not found|has no driver|conflicting drivers|is used but has no driver)"),
    re.compile(r"\[WARNING (ODB|PDN|PSM)-\d+\].*(unconnected|floating|not connected)", re.IGNORECASE),
]

# Errors that a stage script catches and answers, each with the line that
# the script writes once it has done so (flow/eco_hold.tcl)
HANDLED = {
    re.compile(r"\[ERROR RSZ-0074\]"): "eco: RSZ-0074 handled",
}


def main():
    path = sys.argv[1]
    faults = []
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if not any(pattern.search(line) for pattern in FAULTS):
            continue
        answers = [answer for pattern, answer in HANDLED.items() if pattern.search(line)]
        if answers and any(later.startswith(answers[0]) for later in lines[number:]):
            continue
        faults.append(f"{path}:{number}: {line.rstrip()}")
    if faults:
        print("\n".join(faults[:40]))
        sys.exit(f"{path}: {len(faults)} faults")


if __name__ == "__main__":
    main()
