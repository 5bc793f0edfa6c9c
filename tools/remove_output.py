#!/usr/bin/env python3
"""Turns an output port of a flat Verilog netlist into an inner wire of the same name."""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit("%s is no port of %s" % (port, source))
    ports.remove(port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text)
    if count != 1:
        sys.exit("no output declaration of %s in %s" % (port, source))
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
