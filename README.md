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
PASS, run `full012` on layout_012. Revision B, respun on layout_012 from
spare cells (revb_003): SIGNOFF PASS, run `revb_full003`, and its GDS
differs from revision A's only in metal and via layers. Both runs are from
commit 2a1e91a.** The open items are listed below the table.

RTL freeze: commit 5e390ee. From there on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. One change
followed, for a failing test: a consumer doorbell in the cycle in which a
response is parked now retries it (commits 56c6953 and 4c23f1f). The
outline was fixed at the freeze: die 341.092 x 172.546 um, core 2.052 2.160
to 339.066 170.370 um (623 rows of 6,241 sites).

## Targets and measured results

Each figure names the commit and the run that produced it. `full012` is a
whole `signoff run` of layout_012 and `revb_full003` one of revision B, each
from a clean checkout of commit 2a1e91a (`runs/signoff_full012.rst`,
`runs/signoff_revb_full003.rst`); `layout_012` and `revb_003` are the flow's
own runs (`runs/layout_012.rst`, `runs/revb_003.rst`).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sign-off of revision A, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 2a1e91a, full012 |
| Setup at SS, 0.63 V, 100 C, clk 0.833 ns | WNS >= 0 | +21.1 ps func, +95.8 ps shift | 2a1e91a, full012 |
| Hold at SS, TT and FF | WNS >= 0 | +11.7 ps (FF), +27.8 ps at SS | 2a1e91a, full012 |
| Slew, capacitance | Liberty limits | 0 pins over, worst slew 297 ps of 320 | 2a1e91a, full012 |
| Clock slew at TT | 60 ps | 49.8 ps | 2a1e91a, full012 |
| Port registers' clock skew, clk | 41.7 ps (plan: 30 ps) | 24.9 ps at SS, 17.5 at TT, 13.8 at FF | 2a1e91a, full012 |
| Port spread on the routed layout, own check | 30 ps | 23.5 ps slow, 16.9 ps fast | 2a1e91a, layout_012 |
| Static IR drop per rail | at most 3% | 2.35% VDD, 1.79% VSS at the bump points | 2a1e91a, full012 |
| Power, workload at TT | (figure) | 155.8 mW | 2a1e91a, full012 |
| Command IUs while scans run | one every 8 cycles | 7.95 cycles | 2a1e91a, full012 |
| Response IUs while scans run | one every 8 cycles | 7.74 cycles | 2a1e91a, full012 |
| Completion to response write | at most 7 cycles | 6 cycles | 2a1e91a, full012 |
| TMF parse to scan end | at most 262 cycles | 262 cycles | 2a1e91a, full012 |
| Testbench runs, RTL and netlists | 12 pass | 12 of 12; 24 of 24 netlist runs | 2a1e91a, full012 |
| Mutants caught | at least 85% | 29 of 30 (96.7%); the survivor proved unobservable by the room reset proof | 2a1e91a, full012; dc8799c, `make prove-room` |
| Coverage, lines and branches | at least 90% | 99.7%, 98.5% | 2a1e91a, full012 |
| Placed instances with spares | about 85,000 | 127,079 at BANKS = 6, **over** | 2a1e91a, layout_012 |
| Placed setup at SS before the tree | about -42 ps | -210.7 ps on layout_012, -132.7 ps on layout_011 (same RTL), **over** | 2a1e91a, layout_012; 3f7b10d, layout_011 |
| Synthesized cells | at most 1.5 x 170,000 | 101,138 (sign-off's count) | 2a1e91a, full012 |
| SRAM macros | up to 31 | 19 at BANKS = 6 | 2a1e91a, layout_012 |
| SLVT share of cells | at most 32% | 7.4% | 2a1e91a, layout_012 |
| Outline | 2:1, 60% at first placement | 341.09 x 172.55 um die, 60.1% of the core at the floorplan, 63.4% after placement | 2a1e91a, layout_012 |
| Spare cells | 3% of cell area, flops within 25 um | 3.19% final, 20.6 um, 82 clusters | 2a1e91a, layout_012 |
| Router violations | 0 | 0 | 2a1e91a, layout_012 |
| Revision B, at most 30 gates a change | metal only | 2 and 3 gates, 3 spare cells, 0 cells added, moved or resized | 2a1e91a, revb_003 |
| Revision B's GDS against A's | metal and vias only | 343 shapes removed, 464 added, all metal or via | 2a1e91a, revb_003 |
| Sign-off of revision B, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks, frozen included; setup +21.1 ps, hold +11.7 ps | 2a1e91a, revb_full003 |

## Open items

- Size: 127,079 placed instances against about 85,000, at the smallest
  number of banks the plan allows (6). The registers of the per-queue state
  of the poster (7,527) and the fetch (4,220) and the banks (7,008) set the
  count, with 13,859 repair buffers on layout_011. Storing the per-queue
  indices in SRAM would be the next step, and needs a new RTL release.
- Placed setup before the tree: -132.7 ps at SS on layout_011 and
  -210.7 ps on layout_012, whose placement is a new draw of the same
  netlist, against the aim of about -42 ps. On layout_011, 80 endpoints
  missed, in six groups: the bank lookup from the poster's completion pin
  register (-132.7 ps), the body read registers through the ECC correction
  to the crossbar (-99.0 ps), the scan's next-eligible choice (-73.8 ps),
  the free finder (-72.5 ps), the scan address into the key SRAM (-59.6 ps)
  and a configuration write into the poster's consumer index (-51.7 ps).
  Each needs a pipeline stage or a new structure in the RTL, and the first
  two would change the latencies of the specification. Timing closes after
  the clock tree and at sign-off.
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
- The key write queue of 4 entries a bank was argued for 8 or more banks.
  At BANKS = 6, `+test=fullbanks` passes, but the argument does not cover
  it.
- The flow's own drop analysis, with its default activity, reads 3.31% VDD
  and 3.28% VSS on layout_012. Sign-off's drop check, with the workload's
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
| `make signoff` | the whole flow and the full sign-off |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make revb-bench`, `revb`, `revb-check` | revision B: its testbench, the respin on revision A's routed database, and its layer, frozen and equivalence checks |
| `make revb-signoff`, `revb-handoff` | revision B's whole sign-off and hand-off files |

The test command is `bash .ci/run`, which runs `make ci`.
