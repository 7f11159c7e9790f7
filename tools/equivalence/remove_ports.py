#!/usr/bin/env python3
"""Netlist copy without some output ports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # Find the top module's header and body
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(arguments.top), text, re.M | re.S)
    if not header:
        sys.exit(f"remove_ports: no module {arguments.top} in {arguments.netlist}")
    end = text.find("\nendmodule", header.end())
    if end < 0:
        sys.exit(f"remove_ports: module {arguments.top} has no end")

    # Drop the ports from the header
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.port:
        if port not in names:
            sys.exit(f"remove_ports: {arguments.top} has no port {port}")
    kept = [name for name in names if name not in arguments.port]
    new_header = "module %s (%s);" % (arguments.top, ",\n    ".join(kept))

    # Turn their declarations into wires, so the cells that drove them still load a net
    body = text[header.end():end]
    for port in arguments.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared once as an output of {arguments.top}")

    with open(arguments.copy, "w") as copy:
        copy.write(text[:header.start()] + new_header + body + text[end:])
    print(f"remove_ports: {arguments.copy} written without {', '.join(arguments.port)}")


if __name__ == "__main__":
    main()
