#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Turn ports of a flat netlist's top module into wires, as the netlist writer does for a database.")
parser.add_argument("netlist")
parser.add_argument("top")
parser.add_argument("out")
parser.add_argument("--port", action="append", required=True, help="a port to take off; repeat for more")
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
names = [n.strip() for n in header.group(1).split(",")]
body_end = text.index("endmodule", header.end())
body = text[header.end():body_end]
for port in args.port:
    if port not in names:
        sys.exit(f"drop_ports: {port} is not a port of {args.top}")
    names.remove(port)
    declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    body, count = declaration.subn(r"\1wire\2", body)
    if count != 1:
        sys.exit(f"drop_ports: {count} declarations of port {port} in {args.top}")
ports = ",\n    ".join(names)
open(args.out, "w").write(text[:header.start(1)] + ports + text[header.end(1):header.end()] + body + text[body_end:])
print(f"drop_ports: {len(args.port)} ports of {args.top} turned into wires, {len(names)} left")
