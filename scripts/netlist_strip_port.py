#!/usr/bin/env python3
# ============================================================================
# netlist_strip_port.py : netlist copy with output ports made internal
# ============================================================================

import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: netlist_strip_port.py NETLIST OUTPUT PORT...")
source, output = sys.argv[1:3]
ports = sys.argv[3:]
text = open(source).read()

# ----------------------------------------------------------------------------
# Port list and declaration
# ----------------------------------------------------------------------------

# The port leaves the module header and its declaration becomes a wire, so
# that the cells driving it stay in the netlist.
header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
if header is None:
    sys.exit("netlist_strip_port: no module header")
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"netlist_strip_port: {port} is no port of the netlist")
    names.remove(port)
    text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"netlist_strip_port: no output declaration of {port}")

header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
open(output, "w").write(text)
