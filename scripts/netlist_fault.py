#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py : faulty netlist copies for negative checks
# ============================================================================

import re
import sys

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

usage = """usage: netlist_fault.py scan-tie NETLIST OUTPUT
       netlist_fault.py gate-tie NETLIST OUTPUT
       netlist_fault.py unreset PORT NETLIST OUTPUT"""

if len(sys.argv) < 4:
    sys.exit(usage)
kind = sys.argv[1]
if kind in ("scan-tie", "gate-tie") and len(sys.argv) == 4:
    source, output = sys.argv[2:4]
elif kind == "unreset" and len(sys.argv) == 5:
    port, source, output = sys.argv[2:5]
else:
    sys.exit(usage)

text = open(source).read()

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

# One cell instance: master, name, then its pin list up to the semicolon
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)


def pins(body):
    return {name: net.strip() for name, net in pin.findall(body)}


# ----------------------------------------------------------------------------
# Scan input of one flop tied low
# ----------------------------------------------------------------------------

if kind == "scan-tie":
    flops = [m for m in instance.finditer(text)
             if m.group(1).startswith("SDFH") and "spare_" not in m.group(2)]
    if not flops:
        sys.exit("netlist_fault: no scan flop found")

    # A flop from the middle of the file, so that most of a chain lies behind it
    flop = flops[len(flops) // 2]
    body = flop.group(3)
    changed, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ".SI(1'b0)", body, count=1)
    if count != 1:
        sys.exit(f"netlist_fault: {flop.group(2)} has no scan input")
    text = text[:flop.start(3)] + changed + text[flop.end(3):]
    print(f"netlist_fault: scan input of {flop.group(2).strip()} tied low")

# ----------------------------------------------------------------------------
# Test enable of one clock gate tied low
# ----------------------------------------------------------------------------

# A gate from synthesis, not one of the wrapper's, so that the copy fails
# only if the layout joined the gates' test enables to scan_en
if kind == "gate-tie":
    gates = [m for m in instance.finditer(text)
             if m.group(1).startswith("ICG") and "clockgate" in m.group(2)]
    if not gates:
        sys.exit("netlist_fault: no clock gate from synthesis found")
    gate = gates[len(gates) // 2]
    body = gate.group(3)
    changed, count = re.subn(r"\.SE\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ".SE(1'b0)", body, count=1)
    if count != 1:
        sys.exit(f"netlist_fault: {gate.group(2)} has no test enable")
    text = text[:gate.start(3)] + changed + text[gate.end(3):]
    print(f"netlist_fault: test enable of {gate.group(2).strip()} tied low")

# ----------------------------------------------------------------------------
# Register behind an output loses its reset
# ----------------------------------------------------------------------------

# The flop that drives the port, through buffers and inverters, takes its
# own output as data: it then toggles from X and never leaves it.
if kind == "unreset":
    drivers = {}
    for match in instance.finditer(text):
        connections = pins(match.group(3))
        for name in ("Y", "QN", "Q"):
            if name in connections:
                drivers[connections[name]] = match
    net = port
    for step in range(32):
        match = drivers.get(net)
        if match is None:
            sys.exit(f"netlist_fault: nothing drives {net}")
        connections = pins(match.group(3))
        if "D" in connections and ("QN" in connections or "Q" in connections):
            output_net = connections.get("QN", connections.get("Q"))
            body = match.group(3)
            changed = re.sub(r"\.D\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", lambda _: f".D({output_net})", body, count=1)
            text = text[:match.start(3)] + changed + text[match.end(3):]
            print(f"netlist_fault: {match.group(2).strip()} behind {port} takes its own output")
            break
        inputs = [value for name, value in connections.items() if name.startswith("A")]
        if not inputs:
            sys.exit(f"netlist_fault: {match.group(2).strip()} has no input to follow")
        net = inputs[0]
    else:
        sys.exit(f"netlist_fault: no flop found behind {port}")

open(output, "w").write(text)
