#!/usr/bin/env python3
"""Turn named output ports of a flat netlist's top module into plain wires."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
match = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"no module {args.top} in {args.netlist}")

# header port list
names = [name.strip() for name in match.group(1).split(",")]
for port in args.port:
    if port not in names:
        sys.exit(f"{port} is no port of {args.top}")
kept = [name for name in names if name not in args.port]
header = f"module {args.top}(" + ", ".join(kept) + ");"
body_start = match.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]

# declarations become wires
for port in args.port:
    body, count = re.subn(r"\boutput\b(\s*(\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")

open(args.output, "w").write(text[:match.start()] + header + body + text[body_end:])
