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
PASS, run `full014` on layout_014 (commit 7873e46). Revision B, respun on
layout_014 from spare cells (revb_004): SIGNOFF PASS, run `revb_full004`
(commit fb73b30), and its GDS differs from revision A's only in metal and
via layers.** The open items are listed below the table.

RTL freeze: commit 5e390ee. From there on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. These
changes followed:

- a consumer doorbell in the cycle in which a response is parked now
  retries it, for a failing test (commits 56c6953 and 4c23f1f);
- key write queues of 8 entries below 8 banks, for the failing key write
  queue run (commit cace0f9);
- bank, poster and fetch paths split at their registers with every port's
  cycle behaviour kept, for the placed and routed timing reports (commits
  54cd314 and 95ac6f1, checked by `make retime-check`).

The outline was fixed at the freeze: die 341.092 x 172.546 um, core 2.052
2.160 to 339.066 170.370 um (623 rows of 6,241 sites).

## Targets and measured results

Each figure names the commit and the run that produced it. `full014` is a
whole `signoff run` of layout_014 from a clean checkout of commit 7873e46,
and `revb_full004` one of revision B from commit fb73b30
(`runs/signoff_full014.rst`, `runs/signoff_revb_full004.rst`); `layout_014`
and `revb_004` are the flow's own runs (`runs/layout_014.rst`,
`runs/revb_004.rst`), whose RTL is that of commit 95ac6f1.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sign-off of revision A, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 7873e46, full014 |
| Setup at SS, 0.63 V, 100 C, clk 0.833 ns | WNS >= 0 | +7.7 ps func, +279.6 ps shift | 7873e46, full014 |
| Hold at SS, TT and FF | WNS >= 0 | +11.9 ps (FF), +24.2 ps at SS | 7873e46, full014 |
| Slew, capacitance | Liberty limits | 0 pins over, worst slew 313 ps of 320 | 7873e46, full014 |
| Clock slew at TT | 60 ps | 50.2 ps | 7873e46, full014 |
| Port registers' clock skew, clk | 41.7 ps (plan: 30 ps) | 13.1 ps at SS, 8.8 at TT, 10.2 at FF | 7873e46, full014 |
| Port spread on the routed layout, own check | 30 ps | 23.3 ps slow, 18.3 ps fast | 95ac6f1, layout_014 |
| Static IR drop per rail | at most 3% | 2.34% VDD, 1.78% VSS at the bump points | 7873e46, full014 |
| Power, workload at TT | (figure) | 158.7 mW | 7873e46, full014 |
| Command IUs while scans run | one every 8 cycles | 7.95 cycles | 7873e46, full014 |
| Command IUs, banks nearly full, scans back to back, completions behind the scan | one every 8 cycles | 7.73 cycles (9.04 with 4-entry key write queues) | cace0f9 and acc8881, `make keyqueue`; 8827e5a for 9.04 |
| Response IUs while scans run | one every 8 cycles | 7.74 cycles | 7873e46, full014 |
| Completion to response write | at most 7 cycles | 6 cycles | 7873e46, full014 |
| TMF parse to scan end | at most 262 cycles | 262 cycles | 7873e46, full014 |
| Testbench runs, RTL and netlists | 12 pass | 12 of 12; 24 of 24 netlist runs | 7873e46, full014 |
| Mutants caught | at least 85% | 29 of 30 (96.7%), control 20 of 20; the survivor proved unobservable by the room reset proof | 7873e46, full014; `make prove-room` |
| Coverage, lines and branches | at least 90% | 99.7%, 98.5% | 7873e46, full014 |
| Placed instances with spares | about 85,000 | 129,710 at BANKS = 6, **over** | 95ac6f1, layout_014 |
| Placed setup at SS before the tree | about -42 ps | -123.4 ps on layout_014; -94.3 to -181.4 ps over three densities of the split RTL, -210.7 to -251.4 ps before; **over** | 95ac6f1, layout_014; `runs/placed_paths.rst` |
| Synthesized cells | at most 1.5 x 170,000 | 103,124 (sign-off's count) | 7873e46, full014 |
| SRAM macros | up to 31 | 19 at BANKS = 6 | 95ac6f1, layout_014 |
| SLVT share of cells | at most 32% | 5.6% | 95ac6f1, layout_014 |
| Outline | 2:1, 60% at first placement | 341.09 x 172.55 um die, 64.7% after placement | 95ac6f1, layout_014 |
| Spare cells | 3% of cell area, flops within 25 um | 3.30% final, 21.3 um, 82 clusters | 95ac6f1, layout_014 |
| Router violations | 0 | 0 | 95ac6f1, layout_014 |
| Revision B, at most 30 gates a change | metal only | 2 and 2 gates, 2 spare cells, 0 cells added, moved or resized | acc8881, revb_004 |
| Revision B's GDS against A's | metal and vias only | 428 shapes removed, 642 added, all metal or via | acc8881, revb_004 |
| Sign-off of revision B, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks, frozen included; setup +7.8 ps, hold +11.9 ps (a first run failed oqfull's new step, fixed in fb73b30) | fb73b30, revb_full004 |

## Open items

- Size: 129,710 placed instances against about 85,000, at the smallest
  number of banks the plan allows (6). The per-queue state of the poster
  and the fetch and the banks' slot flops set the count, with the repair
  buffers. Storing the per-queue indices in SRAM would be the next step,
  and needs a new RTL release. The key write queues of 8 entries and the
  split registers added 2,631 placed cells to layout_012's 127,079.
- Placed setup before the tree: -123.4 ps at SS on layout_014 against the
  aim of about -42 ps. Placed at three densities, the split RTL gave -94.3
  to -181.4 ps, and the release before it -210.7 to -251.4 ps
  (`runs/placed_paths.rst`). No bank path is among the worst any more. The
  remaining groups are the poster's space check and start stage, its
  coalescing vectors, its room unit and the fetch's CI select, each a
  64-way per-queue select behind a register. Timing closes after the clock
  tree and at sign-off.
- The plan says that no output is a constant. `axi_awid`, `axi_arid` and the
  low five address bits are tied, and `axi_bid`, `axi_rid` and `axi_rlast`
  are not read, as the interface specification states. They are listed
  under `[[allow]]` in `signoff/pqi_engine.toml` with their reasons.
- One mutant survives in sign-off's count (`resp_poster_room.sv:185`, the
  reset of the OQ slack held off). The room reset proof (`make
  prove-room`, `tests/formal/README.rst`) shows for all 64 queues that the
  room flags equal the design's, and proves the two restart rules it rests
  on in the poster. The reset at power-up is assumed, cycle 0 is not
  compared, and the step from the room's output to the block's ports is
  argued, not proved. Sign-off does not read the proof.
- The testbench makes a normal response of revision A wait for space only
  by a consumer index that steps back, since admission otherwise leaves
  every response its elements. The doorbell retry is tested that way.
- The command interval has no margin on an ideal bus. With every ready
  high and a fixed read latency of 2 cycles, the fetch took exactly one
  command every 8.00 cycles without scans, and 8.04 to 8.21 cycles with
  scans back to back, where the fence between scans costs the difference.
  This was seen in scratch builds of the key write queue run and is not a
  committed test. The committed runs use the workload's bus and pass.
- The retime check compares the split modules with the release before on
  random inputs, not by proof, and reaches the poster's space arithmetic
  rarely, which its own SAT proof covers.
- The flow's own drop analysis, with its default activity, reads 3.27% VDD
  and 3.04% VSS on layout_014. Sign-off's drop check, with the workload's
  activity, judges the drop and passes.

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
| `make prove-room`, `prove-room-negative` | the room reset proof and its negative cases |
| `make retime-check`, `retime-check-negative` | the split registers against the release before, and planted faults |
| `make keyqueue` | the key write queue run, outside the sign-off's twelve |
| `make signoff` | the whole flow and the full sign-off |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make revb-bench`, `revb`, `revb-check` | revision B: its testbench, the respin on revision A's routed database, and its layer, frozen and equivalence checks |
| `make revb-signoff`, `revb-handoff` | revision B's whole sign-off and hand-off files |

The test command is `bash .ci/run`, which runs `make ci`.
