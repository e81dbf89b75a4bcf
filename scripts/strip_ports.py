#!/usr/bin/env python3
"""Writes a copy of a flat netlist in which the named output ports become wires."""

import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: strip_ports.py PORT.. < NETLIST > COPY")
    text = sys.stdin.read()
    header, separator, body = text.partition(");")
    if not separator:
        sys.exit("no module header in the netlist")
    for port in sys.argv[1:]:
        header, count = re.subn(r",\s*%s\b(?=\s*(,|$))|\b%s\s*,\s*" % (port, port), "", header, count=1)
        body, declared = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % port, r"wire\1 %s;" % port, body, count=1)
        if not count or not declared:
            sys.exit(f"output port {port} not found")
    sys.stdout.write(header + separator + body)


if __name__ == "__main__":
    main()
