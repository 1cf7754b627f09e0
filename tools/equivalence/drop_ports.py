#!/usr/bin/env python3
# Netlist copy without some output ports

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {top} has no port {port}")
        names.remove(port)

        # Keep the port's nets, so that whatever drives them stays in place
        declaration = re.compile(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire " + (match.group(1) or "") + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared as an output of {top}")
    header_text = f"module {top} (" + ",\n    ".join(names) + ");"
    return text[:header.start()] + header_text + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with some output ports of its top made wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    text = drop_ports(text, arguments.top, arguments.port)
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    print(f"drop_ports: {arguments.copy} without {', '.join(arguments.port)}")


if __name__ == "__main__":
    main()
