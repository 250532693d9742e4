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

**Status: not signed off.** See the table below and `signoff/pending`.

## Targets and measured results

Each figure names the commit and the run that produced it.

Runs: `full004` is a whole `signoff run` of the layout of `layout_004`.
`bench3` is `signoff run --only lock,design,bench` at commit afbc98d.
`layout_004` is the flow at commit a5be082 on the RTL as it stood between
commits bc236a7 and fb81b79 (see `runs/layout_004.rst`); its slacks are the
flow's own timer with the flow's extraction, not sign-off's.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, clk 0.833 ns | WNS >= 0 | -144.8 ps, 150 endpoints (sign-off), **missed** | a5be082, full004 |
| Hold at SS and FF | WNS >= 0 | met in both modes (sign-off) | a5be082, full004 |
| Slew | Liberty limits | 191 pins over at SS, worst 559 ps, **missed** | a5be082, full004 |
| Sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL, 21 checks pass, drc and lvs among them; see `runs/signoff_full004.rst` | a5be082, full004 |
| Command IUs while scans run | one every 8 cycles | 7.95 cycles | afbc98d, bench3 |
| Response IUs while scans run | one every 8 cycles | 7.74 cycles | afbc98d, bench3 |
| Completion to response write | at most 7 cycles | 6 cycles | afbc98d, bench3 |
| TMF parse to scan end | at most 262 cycles | 262 cycles | afbc98d, bench3 |
| Testbench runs on the RTL | 12 pass | 12 of 12 | afbc98d, bench3 |
| Placed instances with spares | about 85,000 | 126,974 at BANKS = 6, **over** | a5be082, layout_004 |
| Synthesized cells | at most 1.5 x 170,000 | 100,381 | a5be082, layout_004 |
| SRAM macros | up to 31 | 19 at BANKS = 6 | a5be082, layout_004 |
| SLVT share of cells | at most 32% | 9.2% | a5be082, layout_004 |
| Outline | 2:1, 60% at first placement | 340.38 x 172.19 um die, core 2.003:1, 63.3% | a5be082, layout_004 |
| Static IR drop per rail | at most 3% | 2.41% VDD, 2.21% VSS at the bump points (sign-off) | a5be082, full004 |
| Spare cells | 3% of cell area, flops within 25 um | 3.20%, 22.5 um | a5be082, layout_004 |
| Router violations | 0 | 0 | a5be082, layout_004 |
| Metal-only respin | both revisions signed off | not started | |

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
