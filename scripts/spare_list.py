#!/usr/bin/env python3
# Spare cell list

import argparse
import csv
import re
import sys

COLUMNS = ["instance", "cell", "function", "cluster", "x_um", "y_um", "orientation", "fence", "serves"]
SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")


# Read the spares' masters and places and the fences' members from a DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        raise SystemExit("spare list: %s has no UNITS or COMPONENTS section" % path)
    scale = float(units.group(1))
    spares = {}
    count = 0
    for statement in components.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        count += 1
        match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            if statement.startswith("- spare_"):
                raise SystemExit("spare list: unplaced or unparsed spare: %s" % statement)
            continue
        name, master, x, y, orientation = match.groups()
        if SPARE.match(name):
            spares[name] = {"cell": master, "x": int(x) / scale, "y": int(y) / scale, "orientation": orientation}
    if count != int(components.group(1)):
        raise SystemExit("spare list: %s declares %s components and holds %d" % (path, components.group(1), count))
    fences = {}
    groups = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    if groups:
        for statement in groups.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            for member in words[2:]:
                if member == "+":
                    break
                fences[member] = words[1]
    return spares, fences


# Gate that each used spare serves, from a metal-only change's mapping table
def read_map(path):
    serves = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["gate", "function", "instance", "pin", "net", "leaves"]:
            raise SystemExit("spare list: %s has columns %s" % (path, reader.fieldnames))
        for row in reader:
            if SPARE.match(row["instance"]):
                if serves.get(row["instance"], row["gate"]) != row["gate"]:
                    raise SystemExit("spare list: %s serves two gates in %s" % (row["instance"], path))
                serves[row["instance"]] = row["gate"]
    return serves


def rows_of(spares, fences, serves):
    rows = []
    for name in sorted(spares):
        cluster, function = SPARE.match(name).groups()
        spare = spares[name]
        rows.append({"instance": name, "cell": spare["cell"], "function": re.sub(r"_\d$", "", function),
                     "cluster": cluster, "x_um": "%.3f" % spare["x"], "y_um": "%.3f" % spare["y"],
                     "orientation": spare["orientation"], "fence": fences.get(name, ""),
                     "serves": serves.get(name, "")})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--write", help="write the list to this CSV file")
    parser.add_argument("--check", help="read this CSV file back and compare it with the DEF")
    parser.add_argument("--eco-map", help="mapping table of a metal-only change, which marks the used spares")
    arguments = parser.parse_args()
    if bool(arguments.write) == bool(arguments.check):
        parser.error("give exactly one of --write and --check")

    print("spare list: reading %s" % arguments.def_file)
    spares, fences = read_def(arguments.def_file)
    if not spares:
        print("spare list: FAIL, %s holds no spare cells" % arguments.def_file)
        return 1
    serves = read_map(arguments.eco_map) if arguments.eco_map else {}
    missing = sorted(set(serves) - set(spares))
    if missing:
        print("spare list: FAIL, the map names spares that the layout lacks: %s" % ", ".join(missing))
        return 1
    rows = rows_of(spares, fences, serves)
    clusters = sorted({row["cluster"] for row in rows})

    # Write the list
    if arguments.write:
        with open(arguments.write, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=COLUMNS)
            writer.writeheader()
            writer.writerows(rows)
        print("spare list: %d spare cells in %d clusters, %d of them used, written to %s"
              % (len(rows), len(clusters), len(serves), arguments.write))
        return 0

    # Read it back, every row against the DEF
    failures = []
    with open(arguments.check, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            print("spare list: FAIL, %s has columns %s" % (arguments.check, reader.fieldnames))
            return 1
        listed = list(reader)
    expected = {row["instance"]: row for row in rows}
    seen = set()
    for row in listed:
        name = row["instance"]
        if name in seen:
            failures.append("%s is listed twice" % name)
        seen.add(name)
        if name not in expected:
            failures.append("%s is listed but not in the layout" % name)
        elif row != expected[name]:
            failures.append("%s differs from the layout: %s against %s" % (name, row, expected[name]))
    for name in sorted(set(expected) - seen):
        failures.append("%s is in the layout but not listed" % name)
    for failure in failures[:20]:
        print("FAIL %s" % failure)
    if failures:
        print("spare list: FAIL (%d)" % len(failures))
        return 1
    fenced = sorted({row["fence"] for row in listed if row["fence"]})
    used = sum(1 for row in listed if row["serves"])
    print("PASS spare list: %d spare cells in %d clusters match the layout, %d used, fences %s"
          % (len(listed), len(clusters), used, ", ".join(fenced) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
