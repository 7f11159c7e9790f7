#!/usr/bin/env python3
# Worst setup and hold paths
import argparse
import os
import re
import sys

LARGEST_STAGES = 5

# Descriptions of the rows that are not pins
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CLOCK_ROWS = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"}
CHECK_ROWS = {
    "clock uncertainty", "clock reconvergence pessimism", "output external delay", "max_delay",
    "min_delay", "library setup time", "library hold time", "library recovery time",
    "library removal time", "clock gating setup time", "clock gating hold time",
}
PIN = re.compile(r"^(\S+) \(([^()\s]+)\)$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?$")


class ParseError(Exception):
    pass


def fail(message):
    print(f"worst paths: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# Column ends of a table header, by name
def header_columns(line):
    columns = {}
    for match in re.finditer(r"\S+", line):
        if match.group() != "Description":
            columns[match.group()] = match.end()
    if "Delay" not in columns or "Time" not in columns:
        raise ParseError(f"no Delay and Time columns in '{line.strip()}'")
    return columns


# One table row: its numbers by column, edge and description
def parse_row(line, columns):
    row = {"edge": None}
    words = list(re.finditer(r"\S+", line))
    while words and NUMBER.match(words[0].group()):
        word = words.pop(0)
        column = min(columns, key=lambda name: abs(columns[name] - word.end()))
        if abs(columns[column] - word.end()) > 2 or column in row:
            raise ParseError(f"a number outside the columns: '{line.strip()}'")
        row[column] = float(word.group())
    if words and words[0].group() in ("^", "v"):
        row["edge"] = words.pop(0).group()
    row["description"] = " ".join(word.group() for word in words)
    if not row["description"]:
        raise ParseError(f"a row without a description: '{line.strip()}'")
    row["pin"] = None
    pin = PIN.match(row["description"])
    if row["description"] in CLOCK_ROWS | CHECK_ROWS or CLOCK_EDGE.match(row["description"]):
        pass
    elif row["description"] in ("input external delay", "data arrival time", "data required time"):
        pass
    elif pin and row["edge"] is not None:
        row["pin"], row["cell"] = pin.groups()
    else:
        raise ParseError(f"unknown row '{line.strip()}'")
    if "Time" not in row:
        raise ParseError(f"a row without a time: '{line.strip()}'")
    if "Delay" not in row and row["pin"] is None and not row["description"].startswith("data "):
        raise ParseError(f"a row without a delay: '{line.strip()}'")
    return row


def name_only(text):
    return text.split(" (")[0]


# One path of a report, from its Startpoint line to its slack line
def parse_path(lines, scale):
    path = {"lines": lines}
    index = 0
    header = None
    while index < len(lines):
        line = lines[index]
        field = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type|Mode|Corner): (.*)$", line)
        if field:
            path[field.group(1)] = field.group(2).strip()
            if index + 1 < len(lines) and re.match(r"^\s+\(.*\)$", lines[index + 1]):
                path[field.group(1)] += " " + lines[index + 1].strip()
                index += 1
        elif re.match(r"^\s*(Fanout\s+)?.*Delay\s+Time\s+Description\s*$", line):
            header = index
            break
        elif line.strip():
            raise ParseError(f"unparsed line '{line.strip()}'")
        index += 1
    for field in ("Startpoint", "Endpoint", "Path Type"):
        if field not in path:
            raise ParseError(f"no {field} line")
    if header is None:
        raise ParseError("no table header")
    columns = header_columns(lines[header])

    # Rows up to the slack, the launch half, the capture half and the summary
    halves = [[], []]
    half = 0
    summary = []
    slack = None
    for line in lines[header + 1:]:
        stripped = line.strip()
        if not stripped or re.match(r"^-+$", stripped):
            if half == 1 and halves[1] and halves[1][-1]["description"] == "data required time":
                half = 2
            continue
        status = re.match(r"^(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)$", stripped)
        if status:
            slack = float(status.group(1)) * scale
            break
        if half == 2:
            total = re.match(r"^(-?\d+(?:\.\d+)?)\s+data (required|arrival) time$", stripped)
            if not total:
                raise ParseError(f"unparsed summary line '{stripped}'")
            summary.append((total.group(2), float(total.group(1)) * scale))
            continue
        row = parse_row(line, columns)
        for column in ("Delay", "Time"):
            if column in row:
                row[column] *= scale
        halves[half].append(row)
        if row["description"] == "data arrival time":
            half = 1
    if slack is None:
        raise ParseError("no slack line")
    launch, capture = halves
    if not launch or launch[-1]["description"] != "data arrival time":
        raise ParseError("no data arrival time")
    if not capture or capture[-1]["description"] != "data required time":
        raise ParseError("no data required time")
    arrival = launch[-1]["Time"]
    required = capture[-1]["Time"]
    totals = dict(summary)
    if totals.get("arrival") is None or totals.get("required") is None:
        raise ParseError("no summary of required and arrival times")
    step = 0.15
    if abs(abs(totals["arrival"]) - arrival) > step or abs(totals["required"] - required) > step:
        raise ParseError("the summary's required and arrival times differ from the table's")
    if path["Path Type"] == "max":
        expected = required - arrival
    else:
        expected = arrival - required
    if abs(expected - slack) > step:
        raise ParseError(f"slack {slack:.1f} is not the difference of {required:.1f} and {arrival:.1f}")
    path.update(slack=slack, arrival=arrival, required=required)
    split_launch(path, launch[:-1])
    split_capture(path, capture[:-1])
    return path


# Launch clock, external delay and data stages
def split_launch(path, rows):
    start = name_only(path["Startpoint"])
    edge_rows = [row for row in rows if CLOCK_EDGE.match(row["description"])]
    path["launch_edge"] = edge_rows[0]["Time"] if edge_rows else 0.0
    path["launch_clock_pins"] = []
    path["external_delay"] = None
    path["launch_pin"] = None
    data_start = None
    for index, row in enumerate(rows):
        if row["description"] == "input external delay":
            path["launch_clock"] = rows[index - 1]["Time"] if index else 0.0
            path["launch_pin"] = rows[index - 1]["pin"] if index else None
            path["external_delay"] = row["Delay"]
            data_start = index + 1
            break
        if row["pin"] and (row["pin"] == start or row["pin"].startswith(start + "/")):
            path["launch_clock"] = row["Time"]
            path["launch_pin"] = row["pin"]
            data_start = index + 1
            break
        if row["pin"]:
            path["launch_clock_pins"].append((row["pin"], row["Time"]))
    if data_start is None:
        raise ParseError(f"the table does not reach the startpoint {start}")
    path["data_start"] = rows[data_start - 1]["Time"]
    path["stages"] = [row for row in rows[data_start:] if row["pin"]]
    if not path["stages"]:
        raise ParseError("no data stages")
    if any("Delay" not in stage for stage in path["stages"]):
        raise ParseError("a data stage without a delay")
    path["data_delay"] = path["arrival"] - path["data_start"]


# Capture clock and the check's own terms
def split_capture(path, rows):
    end = name_only(path["Endpoint"])
    edge_rows = [row for row in rows if CLOCK_EDGE.match(row["description"])]
    path["capture_edge"] = edge_rows[0]["Time"] if edge_rows else 0.0
    path["capture_clock_pins"] = []
    path["capture_clock"] = None
    path["capture_pin"] = None
    path["terms"] = []
    previous = path["capture_edge"]
    for row in rows:
        if row["pin"] and row["pin"].startswith(end + "/"):
            path["capture_pin"] = row["pin"]
        if row["description"] in CHECK_ROWS:
            if path["capture_clock"] is None:
                path["capture_clock"] = previous
            path["terms"].append((row["description"], row["Delay"]))
        elif path["capture_clock"] is None and row["pin"] and row["pin"] != path["capture_pin"]:
            path["capture_clock_pins"].append((row["pin"], row["Time"]))
        previous = row["Time"]
    if path["capture_clock"] is None:
        raise ParseError("no check terms after the capture clock")


# Where the launch and capture clock paths part, if both are expanded
def clock_split(path):
    capture = dict(path["capture_clock_pins"])
    common = None
    for pin, time in path["launch_clock_pins"]:
        if pin in capture:
            common = (pin, time - path["launch_edge"], capture[pin] - path["capture_edge"])
        else:
            break
    return common


def ps(value):
    return f"{value:7.1f}"


def describe(path, title, source, total):
    lines = [f"{title}: slack {path['slack']:+.1f} ps", f"report    {source}, worst of {total} paths"]
    lines.append(f"start     {path['Startpoint']}")
    lines.append(f"end       {path['Endpoint']}")
    lines.append(f"group     {path.get('Path Group', '')}")
    lines.append("")
    launch = path["launch_clock"] - path["launch_edge"]
    capture = path["capture_clock"] - path["capture_edge"]
    at = f" at {path['launch_pin']}" if path["launch_pin"] else ""
    lines.append(f"{'launch clock':<30}{ps(launch)} ps{at}")
    if path["external_delay"] is not None:
        lines.append(f"{'input delay':<30}{ps(path['external_delay'])} ps")
    hold_cells = [stage for stage in path["stages"] if stage["cell"].startswith("HB")]
    hold_delay = sum(stage["Delay"] for stage in hold_cells)
    lines.append(f"{'data path':<30}{ps(path['data_delay'])} ps in {len(path['stages'])} stages,"
                 f" {len(hold_cells)} hold cells of {hold_delay:.1f} ps")
    at = f" at {path['capture_pin']}" if path["capture_pin"] else ""
    lines.append(f"{'capture clock':<30}{ps(capture)} ps{at}")
    for term, delay in path["terms"]:
        lines.append(f"{term:<30}{ps(delay)} ps")
    common = clock_split(path)
    if not path["launch_clock_pins"] or not path["capture_clock_pins"]:
        lines.append("clock paths not expanded in this report")
    elif common:
        pin, launch_there, capture_there = common
        lines.append(f"clock paths part after {pin}, reached at {launch_there:.1f} ps (launch) and"
                     f" {capture_there:.1f} ps (capture)")
        lines.append(f"branches after it {launch - launch_there:.1f} ps (launch) and"
                     f" {capture - capture_there:.1f} ps (capture)")
    else:
        lines.append("clock paths share no pin")
    lines.append("")
    lines.append("largest data stages (ps)")
    largest = sorted(path["stages"], key=lambda stage: -stage["Delay"])[:LARGEST_STAGES]
    for stage in largest:
        lines.append(f"  {ps(stage['Delay'])}  {stage['pin']} ({stage['cell']})")

    # Sum the data stages by cell
    cells = {}
    for stage in path["stages"]:
        count, delay = cells.get(stage["cell"], (0, 0.0))
        cells[stage["cell"]] = (count + 1, delay + stage["Delay"])
    lines.append("")
    lines.append("data stages by cell (ps)")
    for cell, (count, delay) in sorted(cells.items(), key=lambda item: -item[1][1])[:LARGEST_STAGES]:
        lines.append(f"  {ps(delay)}  {count:3d} x {cell}")
    return lines


# Paths of a report text, each from its Startpoint line to its slack line
def split_paths(text, first_line=1):
    paths = []
    current = None
    for number, line in enumerate(text.splitlines(), first_line):
        if line.startswith("Startpoint:"):
            if current is not None:
                raise ParseError(f"line {number}: a path starts before the last one ended")
            current = (number, [])
        if current is not None:
            current[1].append(line)
            if re.search(r"slack \((MET|VIOLATED)\)\s*$", line):
                paths.append(current)
                current = None
        elif line.strip() and not line.startswith("=="):
            raise ParseError(f"line {number}: unparsed line outside a path '{line.strip()}'")
    if current is not None:
        raise ParseError(f"line {current[0]}: the last path has no slack line")
    return paths


def worst_path(text, path_type, scale, where, corner=None, first_line=1):
    try:
        blocks = split_paths(text, first_line)
        if not blocks:
            raise ParseError(f"no path at {corner}" if corner else "no path")
        parsed = []
        for number, lines in blocks:
            try:
                path = parse_path(lines, scale)
            except ParseError as error:
                raise ParseError(f"path at line {number}: {error}")
            if path["Path Type"] != path_type:
                raise ParseError(f"path at line {number} is of type {path['Path Type']}, not {path_type}")
            if corner is not None and path.get("Corner") != corner:
                raise ParseError(f"path at line {number} is of corner {path.get('Corner', 'none')}, not {corner}")
            parsed.append(path)
    except ParseError as error:
        fail(f"{where}: {error}")
    return min(parsed, key=lambda path: path["slack"]), len(parsed)


# The flat report's section of one corner and check, and its own worst figure
def flat_section(text, mode, corner, check, where):
    heading = re.compile(rf"^== {mode} {corner} {check} worst ?(\S*)$", re.MULTILINE)
    matches = list(heading.finditer(text))
    if not matches:
        fail(f"{where}: the section {mode} {corner} {check} is missing")
    if len(matches) > 1:
        fail(f"{where}: the section {mode} {corner} {check} appears {len(matches)} times")
    match = matches[0]
    following = re.compile(r"^== ", re.MULTILINE).search(text, match.end())
    body = text[match.end():following.start() if following else len(text)]
    try:
        stated = float(match.group(1))
    except ValueError:
        fail(f"{where}: the section {mode} {corner} {check} gives no worst slack")
    return body, stated, text.count("\n", 0, match.start()) + 1


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of sign-off and flat timing")
    parser.add_argument("--signoff", required=True, help="sign-off output folder with one folder a level")
    parser.add_argument("--flat", required=True, help="flat timing report of the mission mode")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="the current build")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    # Sign-off reports are in ns, the flat report in ps
    checks = (("setup", "max"), ("hold", "min"))
    sources = []
    for level, design in (("slice", "fbc_slice"), ("top", "mattagami_fbc")):
        for check, path_type in checks:
            for corner in ("SS", "FF"):
                relative = f"{design}/timing/{args.mode}/{corner}/{check}.rpt"
                report = os.path.join(args.signoff, relative)
                sources.append((level, check, corner, path_type, report, f"sign-off {relative}", 1000.0, False))
    for check, path_type in checks:
        for corner in ("slow", "fast"):
            sources.append(("flat", check, corner, path_type, args.flat, args.flat, 1.0, True))

    # Take out the last run's files, so that a failed run leaves none
    os.makedirs(args.out, exist_ok=True)
    outputs = [os.path.join(args.out, f"{level}.{check}.{corner}.txt") for level, check, corner, *_ in sources]
    summary = os.path.join(args.out, "worst_paths.txt")
    for output in outputs + [summary]:
        if os.path.exists(output):
            os.remove(output)

    # Read every report before writing any file
    found = []
    for level, check, corner, path_type, report, source, scale, flat in sources:
        print(f"worst paths: reading {report}, {check} at {corner}")
        text = read_text(report)
        stated = None
        first_line = 1
        if flat:
            text, stated, first_line = flat_section(text, args.mode, corner, check, report)
        path, total = worst_path(text, path_type, scale, report, corner if flat else None, first_line)
        if stated is not None and abs(stated - path["slack"]) > 0.05:
            fail(f"{report}: the section states {stated} ps, its paths give {path['slack']:.1f} ps")
        title = f"{level} {check}, {args.mode} mode at {corner}"
        found.append((title, source, path, total))
        print(f"worst paths: {title}, slack {path['slack']:+.1f} ps,"
              f" {name_only(path['Startpoint'])} to {name_only(path['Endpoint'])}")

    # One file a path, and the path tables together
    tables = [f"Worst setup and hold paths at SS and FF (slow and fast in flat timing) in {args.mode} mode"
              f" of {args.title}, written by scripts/worst_paths.py (make worst-paths) from the sign-off"
              " reports and the flat timing report", ""]
    for output, (title, source, path, total) in zip(outputs, found):
        with open(output, "w") as handle:
            handle.write("\n".join(describe(path, title, source, total) + ["", "path table"] + path["lines"]) + "\n")
        tables += [f"== {title}, slack {path['slack']:+.1f} ps, {source}"] + path["lines"] + [""]
    with open(summary, "w") as handle:
        handle.write("\n".join(tables))
    print(f"worst paths: PASS, {len(outputs)} paths in {args.out}, path tables in {summary}")


if __name__ == "__main__":
    main()
