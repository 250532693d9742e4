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

**Status: both revisions pass the sign-off command. Revision A: SIGNOFF
PASS, run `full011` on layout_011. Revision B, respun on layout_011 from
spare cells (revb_002): SIGNOFF PASS, run `revb_full002`, and its GDS
differs from revision A's only in metal and via layers. Both runs are from
commit 3f7b10d.** The open items are listed below the table.

RTL freeze: commit 5e390ee. From there on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. One change
followed, for a failing test: a consumer doorbell in the cycle in which a
response is parked now retries it (commits 56c6953 and 4c23f1f). The
outline was fixed at the freeze: die 341.092 x 172.546 um, core 2.052 2.160
to 339.066 170.370 um (623 rows of 6,241 sites).

## Targets and measured results

Each figure names the commit and the run that produced it. `full011` is a
whole `signoff run` of layout_011 and `revb_full002` one of revision B, each
from a clean checkout of commit 3f7b10d (`runs/signoff_full011.rst`,
`runs/signoff_revb_full002.rst`); `layout_011` and `revb_002` are the flow's
own runs (`runs/layout_011.rst`, `runs/revb_002.rst`).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sign-off of revision A, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 3f7b10d, full011 |
| Setup at SS, 0.63 V, 100 C, clk 0.833 ns | WNS >= 0 | +8.7 ps func, +139.3 ps shift | 3f7b10d, full011 |
| Hold at SS, TT and FF | WNS >= 0 | +13.0 ps (FF), +28.1 ps at SS | 3f7b10d, full011 |
| Slew, capacitance | Liberty limits | 0 pins over, worst slew 304 ps of 320 | 3f7b10d, full011 |
| Clock slew at TT | 60 ps | 50.2 ps | 3f7b10d, full011 |
| Port registers' clock skew, clk | 41.7 ps (plan: 30 ps) | 32.2 ps, **over the plan's 30 ps** | 3f7b10d, full011 |
| Static IR drop per rail | at most 3% | 2.34% VDD, 1.78% VSS at the bump points | 3f7b10d, full011 |
| Power, workload at TT | (figure) | 156.1 mW | 3f7b10d, full011 |
| Command IUs while scans run | one every 8 cycles | 7.95 cycles | 3f7b10d, full011 |
| Response IUs while scans run | one every 8 cycles | 7.74 cycles | 3f7b10d, full011 |
| Completion to response write | at most 7 cycles | 6 cycles | 3f7b10d, full011 |
| TMF parse to scan end | at most 262 cycles | 262 cycles | 3f7b10d, full011 |
| Testbench runs, RTL and netlists | 12 pass | 12 of 12; 24 of 24 netlist runs | 3f7b10d, full011 |
| Mutants caught | at least 85% | 29 of 30 (96.7%) | 3f7b10d, full011 |
| Coverage, lines and branches | at least 90% | 99.7%, 98.5% | 3f7b10d, full011 |
| Placed instances with spares | about 85,000 | 127,179 at BANKS = 6, **over** | 3f7b10d, layout_011 |
| Synthesized cells | at most 1.5 x 170,000 | 101,138 (sign-off's count) | 3f7b10d, full011 |
| SRAM macros | up to 31 | 19 at BANKS = 6 | 3f7b10d, layout_011 |
| SLVT share of cells | at most 32% | 7.4% | 3f7b10d, layout_011 |
| Outline | 2:1, 60% at first placement | 341.09 x 172.55 um die, 60.1% of the core at the floorplan, 63.6% after placement | 3f7b10d, layout_011 |
| Spare cells | 3% of cell area, flops within 25 um | 3.26%, 21.4 um, 78 clusters | 3f7b10d, layout_011 |
| Router violations | 0 | 0 | 3f7b10d, layout_011 |
| Revision B, at most 30 gates a change | metal only | 2 and 3 gates, 3 spare cells, 0 cells added, moved or resized | 3f7b10d, revb_002 |
| Revision B's GDS against A's | metal and vias only | 334 shapes removed, 452 added, all metal or via | 3f7b10d, revb_002 |
| Sign-off of revision B, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks, frozen included; setup +9.4 ps, hold +13.0 ps | 3f7b10d, revb_full002 |

## Open items

- Size: 127,179 placed instances against about 85,000, at the smallest
  number of banks the plan allows (6). The registers of the per-queue state
  of the poster (7,526) and the fetch (4,220) and the banks (7,008) set the
  count. Storing the per-queue indices in SRAM would be the next step, and
  needs a new RTL release.
- Placed setup before the tree: -132.7 ps at SS on layout_011 (the bank
  lookup from the poster's completion pin register across the die), against
  the aim of about -42 ps. Timing closes after the clock tree and at
  sign-off.
- Port registers of `clk` lie within 32.2 ps of the mean arrival by
  sign-off's measure, against the plan's 30 ps. Sign-off's limit of 41.7 ps
  passes. The project's clock-tree check reads 22.9 ps after CTS on
  estimated wires, and fails on the routed layout_011 with its extracted
  wires at 33.6 ps (`make clock-tree`), because routing slowed the subtree
  of the completion pin registers against the rest.
- The plan says that no output is a constant. `axi_awid`, `axi_arid` and the
  low five address bits are tied, and `axi_bid`, `axi_rid` and `axi_rlast`
  are not read, as the interface specification states. They are listed
  under `[[allow]]` in `signoff/pqi_engine.toml` with their reasons.
- One mutant survives (`resp_poster_room.sv:185`, the reset of the OQ space
  bookkeeping). By the design's reasoning it cannot be seen at the ports. A
  model of the room logic at 4 queues proved that, and at 64 queues the
  proof did not finish in 900 s.
- The testbench makes a normal response of revision A wait for space only
  by a consumer index that steps back, since admission otherwise leaves
  every response its elements. The doorbell retry is tested that way.
- The key write queue of 4 entries a bank was argued for 8 or more banks.
  At BANKS = 6, `+test=fullbanks` passes, but the argument does not cover
  it.
- The flow's own drop analysis, with its default activity, reads 3.42% VDD
  and 4.22% VSS. Sign-off's drop check, with the workload's activity, judges
  the drop and passes.

`signoff/pending` is empty: no sign-off item is waived.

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
| `make revb-bench`, `revb`, `revb-check` | revision B: its testbench, the respin on revision A's routed database, and its layer, frozen and equivalence checks |
| `make revb-signoff`, `revb-handoff` | revision B's whole sign-off and hand-off files |

The test command is `bash .ci/run`, which runs `make ci`.
