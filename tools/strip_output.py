#!/usr/bin/env python3
"""Turn one output port of a flat netlist's top module into an inner wire."""
import re
import sys


def strip_output(text, top, port):
    head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if head is None:
        sys.exit("strip_output: module %s not found" % top)
    ports = [name.strip() for name in head.group(1).split(",")]
    if port not in ports:
        sys.exit("strip_output: %s has no port %s" % (top, port))
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:head.start(1)] + "\n    " + kept + text[head.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
    if count != 1:
        sys.exit("strip_output: no declaration of output %s" % port)
    return text


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: strip_output.py NETLIST TOP PORT OUT")
    netlist, top, port, out = sys.argv[1:]
    with open(netlist) as source:
        text = source.read()
    with open(out, "w") as target:
        target.write(strip_output(text, top, port))
    print("strip_output: %s without output %s written to %s" % (top, port, out))


if __name__ == "__main__":
    main()
