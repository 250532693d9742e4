# Oranda-PQI: PQI engine

`pqi_engine` is the SCSI-over-PCIe queueing interface (PQI) engine of an
enterprise SSD controller: one flat block in ASAP7 at 1.2 GHz. It fetches
command and task-management IUs from 64 host inbound queues over a 256-bit
AXI4 master port, keeps up to BANKS x 256 outstanding tasks in SEC-DED
protected context banks, scans all banks at once for task-management
functions, hands commands to the FTL on a 256-bit descriptor link, and turns
FTL completions into response IUs on 64 outbound queues with interrupt
coalescing. The buffer manager's 512-bit DMA write path passes through it in
two register stages.

![layout](doc/layout.png)

**Status: revision A passes the sign-off command (SIGNOFF PASS, run
`full007` on layout_007); the final layout of revision A is layout_008, and
revision B is in progress.** See the table below and `signoff/pending`.

RTL freeze: commit 5e390ee. From there on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The outline
was fixed at the freeze: die 341.092 x 172.546 um, core 2.052 2.160 to
339.066 170.370 um (623 rows of 6,241 sites).

## Targets and measured results

Each figure names the commit and the run that produced it. `full007` is a
whole `signoff run` of layout_007 (RTL b949959, flow of commit 88db142, see
`runs/signoff_full007.rst`); `layout_007` and `layout_008` are the flow's own
runs (see `runs/layout_006.rst`).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sign-off in both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 88db142, full007 |
| Setup at SS, 0.63 V, 100 C, clk 0.833 ns | WNS >= 0 | +8.0 ps (sign-off) | 88db142, full007 |
| Hold at SS, TT and FF | WNS >= 0 | +12.9 ps (sign-off) | 88db142, full007 |
| Slew, capacitance | Liberty limits | 0 pins over, worst slew 303 ps of 320 | 88db142, full007 |
| Clock slew at TT | 60 ps | 58.4 ps | 88db142, full007 |
| Port registers' clock skew, clk | 41.7 ps | 17.4 ps | 88db142, full007 |
| Static IR drop per rail | at most 3% | 2.39% VDD, 1.80% VSS at the bump points | 88db142, full007 |
| Power, workload at TT | (figure) | 155 mW | 88db142, full007 |
| Command IUs while scans run | one every 8 cycles | 7.95 cycles | 88db142, full007 |
| Response IUs while scans run | one every 8 cycles | 7.74 cycles | 88db142, full007 |
| Completion to response write | at most 7 cycles | 6 cycles | 88db142, full007 |
| TMF parse to scan end | at most 262 cycles | 262 cycles | 88db142, full007 |
| Testbench runs, RTL and netlists | 12 pass | 12 of 12; 24 of 24 netlist runs | 88db142, full007 |
| Mutants caught | at least 85% | 29 of 30 (96.7%) | 88db142, full007 |
| Coverage, lines and branches | at least 90% | 99.1%, 97.9% | 88db142, full007 |
| Placed instances with spares | about 85,000 | 127,011 at BANKS = 6, **over** | b949959, layout_007 |
| Synthesized cells | at most 1.5 x 170,000 | 100,289 (sign-off's count) | 88db142, full007 |
| SRAM macros | up to 31 | 19 at BANKS = 6 | b949959, layout_007 |
| SLVT share of cells | at most 32% | 7.9% | b949959, layout_007 |
| Outline | 2:1, 60% at first placement | 341.09 x 172.55 um die, 60.1% of the core at the floorplan, 63.4% after placement | 5e390ee, layout_008 |
| Spare cells | 3% of cell area, flops within 25 um | 3.22%, 22.1 um | b949959, layout_007 |
| Router violations | 0 | 0 | b949959, layout_007 |
| Metal-only respin | both revisions signed off | revision B in progress | |

## Documents

- `doc/specification.rst`: the design, pipeline, memories, clocks, floorplan
  and budgets.
- `doc/interface.rst`: ports, formats, registers and behaviour at the ports.
- `doc/design_review.rst`: the review of the plan and the test of each case.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, with versions.

## Building

The project needs the machine's installed tools: OpenROAD-flow-scripts with
the ASAP7 platform, OpenROAD, Verilator, KLayout, the team's synthesis,
layout, simulation and equivalence tools (named in `tools/README.rst`), and
the sign-off command `signoff`, which is the project's sign-off. Only its
verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make bench` | lock, design and testbench checks of the sign-off command |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow, one stage at a time, each saving its database under `build/` |
| `make early` | the sign-off command's early checks on the placed layout |
| `make check-floorplan` | the project's floorplan and scan check on the placed layout |
| `make scan-shift`, `xcheck`, `equiv`, `measure` | the project's own checks |
| `make model` | the protocol models (outside CI) |
| `make signoff` | the whole flow and the full sign-off |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC |

The test command is `bash .ci/run`, which runs `make ci`.
