#!/usr/bin/env python3
# Compare the pins of two LEF views of a macro
import argparse
import re
import sys


# Pins of the one macro in a LEF: name, direction, use and every port shape
def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise SystemExit("lef pins: %s holds %d macros, not one" % (path, len(macros)))
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                shapes.append((layer, " ".join(words[:-1] if words[-1] == ";" else words)))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "", sorted(shapes))
    if not pins:
        raise SystemExit("lef pins: %s has no pins" % path)
    return macros[0], pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    arguments = parser.parse_args()
    old_macro, old = read_pins(arguments.old)
    new_macro, new = read_pins(arguments.new)
    print("lef pins: %s has %d pins in %s and %d in %s" % (new_macro, len(old), arguments.old, len(new), arguments.new))
    failures = []
    if old_macro != new_macro:
        failures.append("macro %s against %s" % (new_macro, old_macro))
    for name in sorted(set(old) | set(new)):
        if name not in new:
            failures.append("%s is missing" % name)
        elif name not in old:
            failures.append("%s is new" % name)
        elif old[name] != new[name]:
            failures.append("%s differs in direction, use or shapes" % name)
    for failure in failures[:20]:
        print("FAIL %s" % failure)
    if failures:
        print("lef pins: FAIL (%d)" % len(failures))
        return 1
    shapes = sum(len(pin[2]) for pin in new.values())
    print("PASS lef pins: %d pins with %d port shapes equal in name, direction, use and shape" % (len(new), shapes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
