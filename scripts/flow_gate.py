#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : fails on negative slack or router violations
# ============================================================================

import re
import sys
from pathlib import Path

report, drc, pending = (Path(name) for name in sys.argv[1:4])

listed = set()
if pending.is_file():
    for line in pending.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])

# Slack of the final stage
text = report.read_text() if report.is_file() else ""
slacks = dict(re.findall(r"^report: (setup|hold) wns (-?[0-9.]+)", text, re.M))
failures = []
for kind in ("setup", "hold"):
    if kind not in slacks:
        failures.append(f"flow_{kind}: no {kind} slack in {report}")
    elif float(slacks[kind]) < 0:
        failures.append(f"flow_{kind}: worst {kind} slack {slacks[kind]} ps")

# Router violations
if not drc.is_file():
    failures.append(f"flow_drc: no router report {drc}")
else:
    count = len(re.findall(r"^\s*violation type", drc.read_text(), re.M | re.I))
    if count:
        failures.append(f"flow_drc: {count} router violations")

status = 0
for failure in failures:
    key = failure.split(":")[0]
    if key in listed:
        print(f"pending {failure}")
    else:
        print(f"FAIL {failure}")
        status = 1
for kind, value in sorted(slacks.items()):
    print(f"{kind} wns {value} ps")
sys.exit(status)
