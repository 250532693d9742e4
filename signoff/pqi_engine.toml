# ============================================================================
# pqi_engine.toml : sign-off configuration of the PQI engine
# ============================================================================

include = "signoff/pqi_engine.limits.toml"
design  = "design.json"

# ASAP7 at 90,000 cells runs near the tools' time limits
patience = 3

# The layout's folder; a saved copy of a run is judged with -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/pqi_engine.v"
def   = "$layout/final.def"
gds   = "$layout/orfs/results/asap7/pqi_engine/base/6_final.gds"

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
# Ports fixed by the AXI use
# ----------------------------------------------------------------------------

# One ID serves every read and every write, so that the bridge keeps the
# order of read data, write responses and posted writes, and every transfer
# is whole 32-byte beats from an aligned address (interface specification,
# section 2.2). The ports stay as the integration fixes them.
[[allow]]
what   = "constant_output"
names  = ["axi_awid", "axi_arid",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
          "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "one AXI ID for all transfers keeps the bridge's order; addresses are 32-byte aligned"

[[allow]]
what   = "unread_input"
names  = ["axi_bid", "axi_rid", "axi_rlast"]
reason = "responses carry the one ID in use, and the fetch counts the beats of each burst that it requests"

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

# One VDD and one VSS bump in each 50 um cell of the bump array, the array
# centred on the die, each fed on the M9 strap of its rail nearest the bump.
# Made by scripts/bump_sources.py from the final DEF; the die is
# 341.092 x 172.546 um.
[power]
mode = "func"
sources.VDD = [
  ["M9", 6.852, 11.273],
  ["M9", 57.252, 11.273],
  ["M9", 107.652, 11.273],
  ["M9", 158.052, 11.273],
  ["M9", 208.452, 11.273],
  ["M9", 258.852, 11.273],
  ["M9", 309.252, 11.273],
  ["M9", 6.852, 61.273],
  ["M9", 57.252, 61.273],
  ["M9", 107.652, 61.273],
  ["M9", 158.052, 61.273],
  ["M9", 208.452, 61.273],
  ["M9", 258.852, 61.273],
  ["M9", 309.252, 61.273],
  ["M9", 6.852, 111.273],
  ["M9", 57.252, 111.273],
  ["M9", 107.652, 111.273],
  ["M9", 158.052, 111.273],
  ["M9", 208.452, 111.273],
  ["M9", 258.852, 111.273],
  ["M9", 309.252, 111.273],
  ["M9", 6.852, 161.273],
  ["M9", 57.252, 161.273],
  ["M9", 107.652, 161.273],
  ["M9", 158.052, 161.273],
  ["M9", 208.452, 161.273],
  ["M9", 258.852, 161.273],
  ["M9", 309.252, 161.273],
]
sources.VSS = [
  ["M9", 32.052, 11.273],
  ["M9", 82.452, 11.273],
  ["M9", 132.852, 11.273],
  ["M9", 183.252, 11.273],
  ["M9", 233.652, 11.273],
  ["M9", 284.052, 11.273],
  ["M9", 334.452, 11.273],
  ["M9", 32.052, 61.273],
  ["M9", 82.452, 61.273],
  ["M9", 132.852, 61.273],
  ["M9", 183.252, 61.273],
  ["M9", 233.652, 61.273],
  ["M9", 284.052, 61.273],
  ["M9", 334.452, 61.273],
  ["M9", 32.052, 111.273],
  ["M9", 82.452, 111.273],
  ["M9", 132.852, 111.273],
  ["M9", 183.252, 111.273],
  ["M9", 233.652, 111.273],
  ["M9", 284.052, 111.273],
  ["M9", 334.452, 111.273],
  ["M9", 32.052, 161.273],
  ["M9", 82.452, 161.273],
  ["M9", 132.852, 161.273],
  ["M9", 183.252, 161.273],
  ["M9", 233.652, 161.273],
  ["M9", 284.052, 161.273],
  ["M9", 334.452, 161.273],
]
