#!/usr/bin/env python3
# Flow report gate for CI
import argparse
import re
import sys

# Each figure of the flow's final report, and the bound it must keep
RULES = [
    ("unconstrained endpoints", "max", 0, "unconstrained"),
    ("unmatched constraints", "max", 0, "unmatched"),
    ("illegal macros", "max", 0, "macros"),
    ("unconnected supply pins", "max", 0, "supply"),
    ("unrouted nets", "max", 0, "unrouted"),
    ("router violations", "max", 0, "router_drc"),
    ("setup WNS slow", "min", 0.0, "setup_slow"),
    ("setup WNS fast", "min", 0.0, "setup_fast"),
    ("hold WNS slow", "min", 0.0, "hold_slow"),
    ("hold WNS fast", "min", 0.0, "hold_fast"),
]


# Read the pending list: the first word of each row is its key
def read_pending(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


# Count the markers in the router's check; a clean check is an empty file
def count_router_markers(path):
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("violation type:"):
                count += 1
            elif line and not re.match(r"(srcs:|bbox = )", line):
                raise ValueError("line %d is not part of a marker: %s" % (number, line[:80]))
    return count


def read_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z][A-Za-z ]*?)\s*:\s*(-?[\d.]+)", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--logs", nargs="+", default=[], help="stage logs, searched for SDC objects that matched nothing")
    parser.add_argument("--drc", help="the router's check of the final layout; default STAGE.drc.rpt beside the report")
    arguments = parser.parse_args()
    if arguments.drc is None:
        arguments.drc = re.sub(r"\.rpt$", "", arguments.report) + ".drc.rpt"

    print("ci_gate: %s from %s" % (arguments.level, arguments.report))
    try:
        figures = read_report(arguments.report)
    except FileNotFoundError:
        print("FAIL report %s is missing" % arguments.report)
        return 1
    if not arguments.logs:
        print("FAIL no stage logs given for the unmatched constraints")
        return 1
    unmatched = 0
    for log in arguments.logs:
        try:
            with open(log, errors="replace") as handle:
                for line in handle:
                    if re.search(r"STA-03(49|5[0-9]|6[0-9])\b|not found", line):
                        unmatched += 1
        except FileNotFoundError:
            print("FAIL log %s is missing" % log)
            return 1
    figures["unmatched constraints"] = unmatched

    # The report's count must be that of the final check, which is read here as well
    try:
        markers = count_router_markers(arguments.drc)
    except FileNotFoundError:
        print("FAIL router check %s is missing" % arguments.drc)
        return 1
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print("FAIL router check %s is unreadable: %s" % (arguments.drc, error))
        return 1
    print("router check %s: %d markers" % (arguments.drc, markers))
    if "router violations" in figures and figures["router violations"] != markers:
        print("FAIL router violations: %g in the report, %d in %s" % (figures["router violations"], markers, arguments.drc))
        return 1
    try:
        pending = read_pending(arguments.pending)
    except FileNotFoundError:
        print("FAIL pending list %s is missing" % arguments.pending)
        return 1
    failures = 0
    for name, kind, bound, key in RULES:
        pending_key = "flow_%s_%s" % (arguments.level, key)
        if name not in figures:
            print("FAIL %s: not in the report" % name)
            failures += 1
            continue
        value = figures[name]
        met = value <= bound if kind == "max" else value >= bound
        if met:
            print("pass %s: %g" % (name, value))
        elif pending_key in pending:
            print("open %s: %g, listed as %s" % (name, value, pending_key))
        else:
            print("FAIL %s: %g, not listed in %s as %s" % (name, value, arguments.pending, pending_key))
            failures += 1
    if failures:
        print("ci_gate: FAIL (%d)" % failures)
        return 1
    print("ci_gate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
