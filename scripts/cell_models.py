#!/usr/bin/env python3
# ============================================================================
# cell_models.py : ASAP7 cell models for netlist simulation
# ============================================================================

import pathlib
import re
import sys

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

if len(sys.argv) != 3:
    sys.exit("usage: cell_models.py KIT_MODEL_DIR OUTPUT.v")
model_dir = pathlib.Path(sys.argv[1])
output = pathlib.Path(sys.argv[2])

sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [model_dir / "empty.v"]
flavours = ["R", "L", "SL"]

# The project's own model of the clock gate replaces the kit's
replaced = {"ICGx1_ASAP7_75t_R"}

# ----------------------------------------------------------------------------
# Copies by flavour
# ----------------------------------------------------------------------------

# The kit's flops switch in zero time. A clock tree of buffers then lets a
# flop late on the tree take its neighbour's new value, so every flop output
# gets 20 ps of clock-to-output delay.
module_pattern = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", re.M | re.S)
flop_output = re.compile(r"^(\s*)buf\s*\((QN?), (int_fwire_IQN?)\);", re.M)

text = []
for source in sources:
    content = source.read_text()
    for flavour in flavours:
        def rename(match):
            base = match.group(1)
            name = f"{base}_ASAP7_75t_{flavour}"
            if name in replaced:
                return ""
            body = match.group(2)
            if re.match(r"(DFF|SDF)", base):
                body = flop_output.sub(r"\1buf #(0.02) (\2, \3);", body)
            return f"module {name}{body}endmodule"
        text.append(module_pattern.sub(rename, content))

output.write_text("\n".join(text))
