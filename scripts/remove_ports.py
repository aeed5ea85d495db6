#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: remove_ports.py PORT[,PORT..] NETLIST OUTPUT")
    ports = sys.argv[1].split(",")
    text = open(sys.argv[2]).read()
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        header, count = re.subn(r"\s*\b%s\b\s*,?" % re.escape(port), "", header, count=1)
        if count != 1:
            raise SystemExit("remove_ports: %s is not in the port list" % port)
        body = text[header_end:]
        body, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
        if count != 1:
            raise SystemExit("remove_ports: %s is not declared as an output" % port)
        text = header + body
        header_end = text.index(");")
        header = text[:header_end]
    header = re.sub(r",\s*$", "", header)
    text = header + text[header_end:]
    with open(sys.argv[3], "w") as handle:
        handle.write(text)
    print("remove ports: %s taken off %s" % (", ".join(ports), sys.argv[3]))


if __name__ == "__main__":
    main()
