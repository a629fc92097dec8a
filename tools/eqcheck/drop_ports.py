#!/usr/bin/env python3
# ============================================================================
# drop_ports.py  Copy of a netlist without some output ports
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a flat Verilog netlist and turns the named "
                                                 "output ports of its top module into plain wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop, once each")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(arguments.top), text, re.S)
    if header is None:
        sys.exit("drop_ports: no module %s in %s" % (arguments.top, arguments.netlist))
    ports = [name.strip() for name in header.group(1).split(",")]
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    for port in arguments.port:
        if port not in ports:
            sys.exit("drop_ports: %s is not a port of %s" % (port, arguments.top))
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body)
        if count != 1:
            sys.exit("drop_ports: %s is not declared once as an output of %s" % (port, arguments.top))

    copy = (text[:header.start()] + "module %s (%s);" % (arguments.top, ",\n    ".join(ports)) +
            body + text[end:])
    with open(arguments.copy, "w") as handle:
        handle.write(copy)
    print("drop_ports: %s written without %s" % (arguments.copy, " ".join(arguments.port)))


if __name__ == "__main__":
    main()
