#!/usr/bin/env python3
# Splice the routes of changed nets into a layout
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
ALLOWED_ROUTE = re.compile(r"\b(ROUTED|NEW|FIXED|COVER|SHIELD|NOSHIELD)\s+(\S+)")


class SpliceError(Exception):
    pass


# Split a DEF into the text before NETS, the net entries by name, and the text after
def read_nets(path):
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise SpliceError(f"{path}: no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if match:
            current = match.group(1)
            if current in entries:
                raise SpliceError(f"{path}: net {current} appears twice")
            entries[current] = [line]
            order.append(current)
        elif current is None:
            raise SpliceError(f"{path}: unparsed line in NETS: {line.rstrip()}")
        else:
            entries[current].append(line)
    declared = int(lines[start].split()[1])
    if declared != len(order):
        raise SpliceError(f"{path}: NETS declares {declared} nets and holds {len(order)}")
    return lines[:start + 1], entries, order, lines[end:]


# The pins of an entry: every ( instance pin ) before the first option
def connections(entry):
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def route_layers(entry):
    text = " ".join(line.strip() for line in entry)
    layers = set()
    for _, layer in ALLOWED_ROUTE.findall(text):
        layers.add(layer)
    layers.update(re.findall(r"\b(VIA\w+)\b", text))
    return layers


def main():
    parser = argparse.ArgumentParser(description="Splice the routes of changed nets into a layout")
    parser.add_argument("--base", required=True, help="DEF of the edited layout")
    parser.add_argument("--routes", required=True, help="DEF of the scratch database with the new routes")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--layers", required=True, help="comma-separated layers and vias that routes may use")
    parser.add_argument("--drop-rule", help="non-default rule that the scratch route gave the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    allowed = set(args.layers.split(","))
    head, base, order, tail = read_nets(args.base)
    _, routes, _, _ = read_nets(args.routes)
    print(f"splice: {len(order)} nets in the layout, {len(changed)} to splice")

    # Take each changed net's entry from the scratch route, with the same pins
    for name in changed:
        if name not in base:
            raise SpliceError(f"net {name} is not in {args.base}")
        if name not in routes:
            raise SpliceError(f"net {name} is not among the routed nets of {args.routes}")
        if connections(base[name]) != connections(routes[name]):
            raise SpliceError(f"net {name} has other pins in {args.routes}")
        text = "".join(routes[name])
        if len(connections(routes[name])) > 1 and "ROUTED" not in text:
            raise SpliceError(f"net {name} has no route in {args.routes}")
        outside = route_layers(routes[name]) - allowed
        if outside:
            raise SpliceError(f"net {name} uses {' '.join(sorted(outside))}, outside {args.layers}")
        entry = routes[name]
        if args.drop_rule:
            rule = f"+ NONDEFAULTRULE {args.drop_rule}"
            if not any(rule in line for line in entry):
                raise SpliceError(f"net {name} was not routed under {args.drop_rule}")
            if any("NONDEFAULTRULE" in line for line in base[name]):
                raise SpliceError(f"net {name} had a non-default rule before the edit")
            entry = [line.replace(f" {rule}", "").replace(rule, "") for line in entry]
        base[name] = entry
        print(f"splice: {name}: {len(connections(routes[name]))} pins, {' '.join(sorted(route_layers(routes[name])))}")

    with open(args.out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(base[name])
        handle.writelines(tail)
    print(f"splice: wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError) as error:
        print(f"splice: FAIL: {error}")
        sys.exit(1)
