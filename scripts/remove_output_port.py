#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# remove_output_port.py : netlist copy without one output port
# ------------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Module header
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"{args.netlist}: no module {args.top}")
ports = [port.strip() for port in header.group(1).split(",")]
if args.port not in ports:
    sys.exit(f"{args.netlist}: {args.top} has no port {args.port}")
ports.remove(args.port)
body_start = header.end()
body_end = text.find("endmodule", body_start)
body = text[body_start:body_end]

# The declaration becomes a wire, so that the logic driving it stays
declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(\[[^\]]*\]\s*)?)" + re.escape(args.port) + r"\s*;", re.M)
found = declaration.search(body)
if not found:
    sys.exit(f"{args.netlist}: no output declaration of {args.port}")
wire = re.compile(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + re.escape(args.port) + r"\s*;", re.M)
if wire.search(body):
    body = body[:found.start()] + body[found.end():]
else:
    body = body[:found.start()] + found.group(1) + "wire " + (found.group(3) or "") + args.port + ";" + body[found.end():]

new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
with open(args.output, "w") as target:
    target.write(text[:header.start()] + new_header + body + text[body_end:])
