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

**Status: revision A, layout_015 (commit 710d0c6): SIGNOFF PASS, 28 checks, run `full019`.
Revision B was respun on layout_015 from spare cells (revb_005): its GDS
differs from revision A's only in metal and via layers, it is proved equal
to its patched RTL and passes the sign-off command's frozen check, but its
whole sign-off on layout_015 was not run in this session, so revision B is
not signed off on layout_015. Its last whole sign-off, `revb_full004`, was
SIGNOFF PASS on layout_014 (commit fb73b30).** The open items are listed
below the table.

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
- the poster's start registers, pin register and coalescing time-out scan,
  and the banks' key write queue head and following-slot column, taken off
  their late selects with every port's cycle behaviour kept, for the placed
  timing reports (commits 84ca612 and 2e99f1e, checked by `make
  retime-check`).

The outline was fixed at the freeze: die 341.092 x 172.546 um, core 2.052
2.160 to 339.066 170.370 um (623 rows of 6,241 sites).

## Targets and measured results

Each figure names the commit and the run that produced it. `full019` is a
whole `signoff run` of layout_015 from a clean checkout of commit 710d0c6
(`runs/signoff_full019.rst`); `layout_015` and `revb_005` are the flow's own
runs (`runs/layout_015.rst`, `runs/revb_005.rst`) from the same commit, and
`placed_draws` the placed draws at seven densities (`runs/placed_draws.rst`).
`revb_full004` is revision B's last whole sign-off, on layout_014.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sign-off of revision A, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 710d0c6, full019 |
| Setup at SS, 0.63 V, 100 C, clk 0.833 ns | WNS >= 0 | +2.3 ps func, +239.6 ps shift | 710d0c6, full019 |
| Hold at SS, TT and FF | WNS >= 0 | +12.3 ps (FF), +35.4 ps at SS | 710d0c6, full019 |
| Clock slew at TT | 60 ps | 50.0 ps | 710d0c6, full019 |
| Port registers' clock skew, clk | 41.7 ps (plan: 30 ps) | 17.1 ps | 710d0c6, full019 |
| Port spread on the routed layout, own check | 30 ps | 14.8 ps slow, 12.6 ps fast | 710d0c6, layout_015 |
| Static IR drop per rail | at most 3% | 2.35% at the bump points | 710d0c6, full019 |
| Power, workload at TT | (figure) | 157.8 mW | 710d0c6, full019 |
| Command IUs while scans run | one every 8 cycles | 7.95 cycles | 710d0c6, full019 |
| Command IUs, banks nearly full, scans back to back, completions behind the scan | one every 8 cycles | 7.73 cycles (9.04 with 4-entry key write queues) | 2e99f1e, `make keyqueue`; 8827e5a for 9.04 |
| Response IUs while scans run | one every 8 cycles | 7.74 cycles | 710d0c6, full019 |
| Completion to response write | at most 7 cycles | 6 cycles | 710d0c6, full019 |
| TMF parse to scan end | at most 262 cycles | 262 cycles | 710d0c6, full019 |
| Testbench runs, RTL and netlists | 12 pass | 12 of 12; 24 of 24 netlist runs | 710d0c6, full019 |
| Mutants caught | at least 85% | 96.7%, control 100%; the survivor is the one that the room reset proof covers | 710d0c6, full019; `make prove-room` |
| Coverage, lines and branches | at least 90% | 99.7%, 98.6% | 710d0c6, full019 |
| Placed instances with spares | about 85,000 | 132,057 at BANKS = 6, **over** | 710d0c6, full019 |
| Placed setup at SS before the tree | about -42 ps | -49.4 ps on layout_015 (density 0.62); mean -104.3 ps over seven densities, against -132.0 for layout_014's RTL; **over in the mean** | 2e99f1e, layout_015; placed_draws |
| Synthesized cells | at most 1.5 x 170,000 | 106,015 (sign-off's count) | 710d0c6, full019 |
| SRAM macros | up to 31 | 19 at BANKS = 6 | 710d0c6, layout_015 |
| SLVT share of cells | at most 32% | 4.5% | 710d0c6, layout_015 |
| Outline | 2:1, 60% at first placement | 341.09 x 172.55 um die, 65.2% after placement | 710d0c6, layout_015 |
| Spare cells | 3% of cell area, flops within 25 um | 3.32% final, 20.3 um, 80 clusters | 710d0c6, layout_015 |
| Router and DRC violations | 0 | 0 and 0 | 710d0c6, full019 |
| Revision B, at most 30 gates a change | metal only | 2 and 2 gates, 2 spare cells, 0 cells added, moved or resized | 710d0c6, revb_005 |
| Revision B's GDS against A's | metal and vias only | 310 shapes removed, 421 added, all metal or via | 710d0c6, revb_005 |
| Revision B's frozen check and equivalence | pass | frozen 7 of 7, patched RTL proved equal | 710d0c6, revb_005 |
| Sign-off of revision B, both modes, every corner | SIGNOFF PASS | **not run on layout_015**; SIGNOFF PASS on layout_014 | fb73b30, revb_full004 |

## Open items

- Revision B's whole sign-off on layout_015 has not been run: revision A's
  took the last hour of the session. The respin's own checks pass
  (revb_005). Until that run, revision B is signed off only on layout_014.
- Size: 132,057 placed instances against about 85,000, at the
  smallest number of banks the plan allows (6). The per-queue state of the
  poster and the fetch and the banks' slot flops set the count, with the
  repair buffers. Storing the per-queue indices in SRAM would be the next
  step, and needs a new RTL release. This session's synthesis aim and RTL
  changes added about 2,300 placed cells to layout_014's 129,710.
- Placed setup before the tree: -49.4 ps at SS on layout_015 at the flow's
  density, about 6% of the period against the aim of about 5% (-42 ps).
  Over seven densities the mean is -104.3 ps and the best -49.4 ps; the
  release of layout_014 gave a mean of -132.0 ps (`runs/placed_draws.rst`).
  The groups that remain cross the die or fan out to a per-queue array
  (the completion lookup into the banks, the doorbell index selects, the
  fetch's burst queue, the poster's start and space check), and which of
  them is worst changes with each draw. Timing closes after the clock tree
  and at sign-off.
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
- The retime check compares the split modules (bank, poster, its
  coalescing, fetch) with the release before on random inputs, not by
  proof, and reaches the poster's space arithmetic rarely, which its own
  SAT proof covers. The poster's configuration and lookup outputs are
  compared only while their valid is high.
- The flow's own drop analysis, with its default activity, reads 3.38% VDD
  and 3.22% VSS on layout_015. Sign-off's drop check, with the workload's
  activity, judges the drop and passes.
- The layout flow puts input port buffers back after the clock tree stage's
  repair and holds them dont_touch, and moves registers far from their
  leaf buffer, because the whole sign-offs full017 and full018 failed on
  these. Neither step is checked by the project's own scripts; sign-off's
  electrical and clocks checks judge them.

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
