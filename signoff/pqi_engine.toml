# ============================================================================
# pqi_engine.toml : sign-off configuration of the PQI engine
# ============================================================================

include = "signoff/pqi_engine.limits.toml"
design  = "design.json"

# ASAP7 at 90,000 cells runs near the tools' time limits
patience = 3

[files]
synth = "build/flow/synth/pqi_engine.v"
def   = "build/flow/final.def"
gds   = "build/flow/orfs/results/asap7/pqi_engine/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# The kit's views are typical only; the models are the project's own
[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement; the RTL ties the scan outputs low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "pcie_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each synchronised into both clock domains by a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sideband_cdc.u_db_fifo.wr_gray", "u_sideband_cdc.u_irq_fifo.wr_gray"]
reason = "Gray write pointers of the sideband FIFOs into the reading domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sideband_cdc.u_db_fifo.rd_gray", "u_sideband_cdc.u_irq_fifo.rd_gray"]
reason = "Gray read pointers of the sideband FIFOs into the writing domain"

[[crossing]]
scheme = "qualified"
from   = ["u_sideband_cdc.u_db_fifo.entry", "u_sideband_cdc.u_irq_fifo.entry"]
reason = "FIFO entries, read only once the synchronised write pointer shows them written"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# One VDD and one VSS bump in each 50 um cell of the bump array, each fed
# on the M9 strap of its rail nearest the bump. Made by
# scripts/bump_sources.py from the placed DEF; the die is 417.13 x 210.56 um.
[power]
mode = "func"
sources.VDD = [
  ["M9", 8.652, 25.000],
  ["M9", 51.852, 25.000],
  ["M9", 116.652, 25.000],
  ["M9", 159.852, 25.000],
  ["M9", 203.052, 25.000],
  ["M9", 267.852, 25.000],
  ["M9", 311.052, 25.000],
  ["M9", 354.252, 25.000],
  ["M9", 397.452, 25.000],
  ["M9", 8.652, 75.000],
  ["M9", 51.852, 75.000],
  ["M9", 116.652, 75.000],
  ["M9", 159.852, 75.000],
  ["M9", 203.052, 75.000],
  ["M9", 267.852, 75.000],
  ["M9", 311.052, 75.000],
  ["M9", 354.252, 75.000],
  ["M9", 397.452, 75.000],
  ["M9", 8.652, 125.000],
  ["M9", 51.852, 125.000],
  ["M9", 116.652, 125.000],
  ["M9", 159.852, 125.000],
  ["M9", 203.052, 125.000],
  ["M9", 267.852, 125.000],
  ["M9", 311.052, 125.000],
  ["M9", 354.252, 125.000],
  ["M9", 397.452, 125.000],
  ["M9", 8.652, 175.000],
  ["M9", 51.852, 175.000],
  ["M9", 116.652, 175.000],
  ["M9", 159.852, 175.000],
  ["M9", 203.052, 175.000],
  ["M9", 267.852, 175.000],
  ["M9", 311.052, 175.000],
  ["M9", 354.252, 175.000],
  ["M9", 397.452, 175.000],
]
sources.VSS = [
  ["M9", 27.652, 25.000],
  ["M9", 92.452, 25.000],
  ["M9", 135.652, 25.000],
  ["M9", 178.852, 25.000],
  ["M9", 243.652, 25.000],
  ["M9", 286.852, 25.000],
  ["M9", 330.052, 25.000],
  ["M9", 394.852, 25.000],
  ["M9", 27.652, 75.000],
  ["M9", 92.452, 75.000],
  ["M9", 135.652, 75.000],
  ["M9", 178.852, 75.000],
  ["M9", 243.652, 75.000],
  ["M9", 286.852, 75.000],
  ["M9", 330.052, 75.000],
  ["M9", 394.852, 75.000],
  ["M9", 27.652, 125.000],
  ["M9", 92.452, 125.000],
  ["M9", 135.652, 125.000],
  ["M9", 178.852, 125.000],
  ["M9", 243.652, 125.000],
  ["M9", 286.852, 125.000],
  ["M9", 330.052, 125.000],
  ["M9", 394.852, 125.000],
  ["M9", 27.652, 175.000],
  ["M9", 92.452, 175.000],
  ["M9", 135.652, 175.000],
  ["M9", 178.852, 175.000],
  ["M9", 243.652, 175.000],
  ["M9", 286.852, 175.000],
  ["M9", 330.052, 175.000],
  ["M9", 394.852, 175.000],
]
