#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some ports of its top turned into plain wires.

  drop_ports.py --top MODULE --port NAME [--port NAME].. -o OUTPUT NETLIST

Each named port leaves the header and its declaration becomes a wire of the same range, so that its
driver stays in the netlist without a load. A port that is missing, or not declared once on a line of its
own, stops the copy.
"""
import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        raise ValueError(f"no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ValueError(f"module {top} has no end")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]

    for port in ports:
        if port not in names:
            raise ValueError(f"{top} has no port {port} in its header")
        names.remove(port)
        declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        found = declaration.findall(body)
        if len(found) != 1:
            raise ValueError(f"port {port}: {len(found)} declarations, expected one")
        body = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(3)}{port};", body)

    new_header = f"module {top} (" + ",\n    ".join(names) + ");"
    return text[:header.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    try:
        result = drop_ports(text, arguments.top, arguments.port)
    except ValueError as error:
        print(f"drop_ports: {arguments.netlist}: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
