#!/usr/bin/env python3
# Power split of the top level
import argparse
import json
import math
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.05
SRAM_MASTER = "fakeram7_64x256"
SLICE_MASTER = "fbc_slice"
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
HOLD_MASTER = re.compile(r"^HB.*_ASAP7_75t_")
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SLICE_NOTE = re.compile(r"^each (\S+) counts with the (\d+(?:\.\d+)?) mW of its own run$")


def fail(message):
    print(f"power split: FAIL, {message}")
    sys.exit(1)


def progress(message):
    print(f"power split: {message}")


def require_file(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def read_json(path):
    with open(require_file(path)) as handle:
        try:
            return json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path} does not parse: {error}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{path} gives no figure {name}")
    return float(value)


# Same rule as scripts/check_cells.tcl
def hold_buffer(name, master):
    return name.startswith("hold") or HOLD_MASTER.match(master) is not None


# Rows of instances.tsv by instance, powers in mW
def read_instances(path):
    rows = {}
    with open(require_file(path)) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        fail(f"{path}: the first line is not the header {' '.join(TABLE_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_HEADER):
            fail(f"{path} line {number}: {len(fields)} fields, not {len(TABLE_HEADER)}: '{line}'")
        name, master = fields[0], fields[1]
        if not name or not master:
            fail(f"{path} line {number}: no instance or cell name: '{line}'")
        try:
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            fail(f"{path} line {number}: a power that is not a number: '{line}'")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path} line {number}: a power that is not finite: '{line}'")

        # A figure cut short still reads as a number, but no longer adds up
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path} line {number}: internal, switching and leakage power do not add up to the total: '{line}'")
        if name in rows:
            fail(f"{path} line {number}: instance {name} is listed twice")
        rows[name] = (master, total)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


# Instances of the sign-off's clock and sequential groups
def read_groups(path):
    groups = {"clock": set(), "sequential": set()}
    finished = False
    with open(require_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("Error"):
                fail(f"{path} line {number}: {line}")
            if line == "SCRIPT FINISHED":
                finished = True
            if not line.startswith("GROUP"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] != "GROUP" or fields[1] not in groups:
                fail(f"{path} line {number}: unparsed group line '{line}'")
            groups[fields[1]].add(fields[2])
    if not finished:
        fail(f"{path} does not end with SCRIPT FINISHED, so its groups may be incomplete")
    for kind, names in groups.items():
        if not names:
            fail(f"{path} has no GROUP {kind} lines")
    return groups


def main():
    parser = argparse.ArgumentParser(description="Top-level power split of a finished sign-off run")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the top")
    parser.add_argument("--slice", required=True, help="sign-off output folder of the slice run that the top counts")
    parser.add_argument("--limits", required=True, help="the top's limits file, which holds power.macro_mw")
    parser.add_argument("--out", required=True, help="file for the table")
    parser.add_argument("--title", default="the current build")
    args = parser.parse_args()

    # Take out the last run's table, so that a failed run leaves none
    if os.path.exists(args.out):
        os.remove(args.out)

    # Sign-off total and the power that each slice counts with
    report_path = os.path.join(args.signoff, "report.json")
    progress(f"reading {report_path}")
    report = read_json(report_path)
    total_mw = figure(report, "power_mw", report_path)
    power_check = report.get("checks", {}).get("power")
    if not isinstance(power_check, dict):
        fail(f"{report_path} has no power check")
    run_text = ""
    for item in power_check.get("items", []):
        if item.get("name") == "total":
            run_text = item.get("text", "")
    noted = {}
    for note in power_check.get("notes", []):
        match = SLICE_NOTE.match(note)
        if match:
            noted[match.group(1)] = float(match.group(2))
    progress(f"sign-off total {total_mw:.3f} mW ({run_text or 'no run named'})")

    slice_path = os.path.join(args.slice, "report.json")
    progress(f"reading {slice_path}")
    slice_report = read_json(slice_path)
    if slice_report.get("top") != SLICE_MASTER:
        fail(f"{slice_path} is the run of {slice_report.get('top')}, not of {SLICE_MASTER}")
    slice_mw = figure(slice_report, "power_mw", slice_path)
    if SLICE_MASTER not in noted:
        fail(f"{report_path} does not say which power each {SLICE_MASTER} counts with")
    if abs(noted[SLICE_MASTER] - slice_mw) > 0.005:
        fail(f"{report_path} counts each {SLICE_MASTER} with {noted[SLICE_MASTER]} mW,"
             f" but {slice_path} gives {slice_mw:.3f} mW")
    progress(f"each {SLICE_MASTER} counts with {slice_mw:.3f} mW of its own run")

    # Estimate that the sign-off adds to each SRAM
    progress(f"reading {args.limits}")
    with open(require_file(args.limits), "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{args.limits} does not parse: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if SRAM_MASTER not in macro_mw:
        fail(f"{args.limits} gives no power.macro_mw for {SRAM_MASTER}")
    sram_estimate_mw = float(macro_mw[SRAM_MASTER])
    progress(f"power.macro_mw gives {sram_estimate_mw:.3f} mW for each {SRAM_MASTER}")

    # Instance table and groups
    table_path = os.path.join(args.signoff, "power", "instances.tsv")
    progress(f"reading {table_path}")
    rows = read_instances(table_path)
    progress(f"{len(rows)} instances, {sum(total for _, total in rows.values()):.3f} mW")
    groups_path = os.path.join(args.signoff, "power", "clocks.log")
    progress(f"reading {groups_path}")
    groups = read_groups(groups_path)
    for kind, names in groups.items():
        missing = sorted(names - rows.keys())
        if missing:
            fail(f"{groups_path} names {len(missing)} GROUP {kind} instance(s) that {table_path} lacks,"
                 f" such as {', '.join(missing[:3])}")
        progress(f"GROUP {kind}: {len(names)} instances")

    # Sort every instance into one line, macros first
    lines = {key: [0, 0.0] for key in ("clock", "sequential", "combinational")}
    hold = {key: [0, 0.0] for key in lines}
    srams = [0, 0.0]
    slices = []
    for name, (master, power) in rows.items():
        if not STANDARD_CELL.search(master):
            if master == SRAM_MASTER:
                srams[0] += 1
                srams[1] += power
            elif master == SLICE_MASTER:
                if power != 0.0:
                    fail(f"{table_path}: {name} of {SLICE_MASTER} has {power:.6f} mW of its own,"
                         f" which the power of its own run would count again")
                slices.append(name)
            else:
                fail(f"{table_path}: {name} is of master {master}, neither a standard cell nor a known macro")
            continue
        if name in groups["clock"] and name in groups["sequential"]:
            fail(f"{name} ({master}) is in both the clock and the sequential group of {groups_path}")
        if name in groups["clock"]:
            key = "clock"
        elif name in groups["sequential"]:
            key = "sequential"
        else:
            key = "combinational"
        lines[key][0] += 1
        lines[key][1] += power
        if hold_buffer(name, master):
            hold[key][0] += 1
            hold[key][1] += power
    if not slices:
        fail(f"{table_path} holds no {SLICE_MASTER}")
    if not srams[0]:
        fail(f"{table_path} holds no {SRAM_MASTER}")
    if not any(count for count, _ in hold.values()):
        fail(f"{table_path} holds no hold buffer by the name hold* or a master HB*")

    sram_added_mw = srams[0] * sram_estimate_mw
    slices_mw = len(slices) * slice_mw
    macros_mw = srams[1] + sram_added_mw + slices_mw
    split_mw = sum(power for _, power in lines.values()) + macros_mw
    hold_count = sum(count for count, _ in hold.values())
    hold_mw = sum(power for _, power in hold.values())
    hold_lines = [key for key, (count, _) in hold.items() if count]

    # Table
    def row(label, count, power, remark=""):
        share = 100.0 * power / split_mw if split_mw else 0.0
        text = f"{label:<42}{count:>8}{power:>10.3f}{share:>8.2f} %"
        return f"{text}  {remark}".rstrip()

    table = [
        f"Top-level power of mattagami_fbc, {args.title}, written by scripts/power_split.py (make power-split)",
        f"from {args.signoff} and {args.slice}",
        f"sign-off total: {run_text}" if run_text else "sign-off total: no run named in report.json",
        "",
        f"{'line':<42}{'cells':>8}{'mW':>10}{'share':>10}",
        row("clock network (GROUP clock)", *lines["clock"]),
        row("sequential (GROUP sequential)", *lines["sequential"]),
        row("combinational (other standard cells)", *lines["combinational"]),
        row(f"  hold buffers, in {' and '.join(hold_lines)}", hold_count, hold_mw, "estimate, see below"),
        row("macros", srams[0] + len(slices), macros_mw),
        row(f"  {SRAM_MASTER}, Liberty", srams[0], srams[1]),
        row(f"  {SRAM_MASTER}, power.macro_mw", srams[0], sram_added_mw, f"{sram_estimate_mw:.3f} mW each"),
        row(f"  {SLICE_MASTER}, own run", len(slices), slices_mw, f"{slice_mw:.3f} mW each"),
        row("total", len(rows), split_mw),
        "",
        f"sign-off power_mw {total_mw:.3f} mW, difference {split_mw - total_mw:+.3f} mW (limit {TOLERANCE_MW} mW)",
        "",
        "The hold buffers are the cells named hold* or of a master HB*_ASAP7_75t_*. Their figure is",
        "the sum of their own rows in instances.tsv, on the activity of the whole run, and is part",
        "of the line named. It leaves out the load that they add to the nets that drive them,",
        "which is counted with the drivers.",
        "The cells column counts instances, fill, decap and tap cells included.",
    ]
    print("\n".join(table))

    if abs(split_mw - total_mw) > TOLERANCE_MW:
        fail(f"the split adds up to {split_mw:.3f} mW, the sign-off total is {total_mw:.3f} mW,"
             f" a difference of {split_mw - total_mw:+.3f} mW (limit {TOLERANCE_MW} mW)")

    directory = os.path.dirname(args.out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(table) + "\n")
    progress(f"PASS, {split_mw:.3f} mW against the sign-off's {total_mw:.3f} mW, table in {args.out}")


if __name__ == "__main__":
    main()
