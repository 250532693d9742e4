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

**Status: revision A, layout_019 (commit e074420): SIGNOFF PASS, 28 checks, run `full023`.
Revision B, respun on layout_019 from spare cells (revb_008): SIGNOFF PASS, 29 checks,
run `revb_full008`; its GDS differs from revision A's only in metal and via
layers.** The open items are listed below the table.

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
- late counts and sums of the allocator, the poster, its write data,
  coalescing and room accounting, and the AXI master rebuilt as choices
  between values made ahead, with every port's cycle behaviour kept, for
  the placed timing reports (commit e074420, checked by `make
  retime-check`, which proves five of the modules equal to their copies
  from e309f4e; `runs/placed_sums.rst`).

Layouts 016 to 018 change no RTL; layout_019 is the RTL of e074420 with
layout_018's scripts. Synthesis gates the clock of every enable shared by
12 register bits or more in place of a hold multiplexer at each bit, except
on the registers of port paths (1,110 gates over 11,874 bits). The scan
chains keep each gate's registers together, which halved the hold buffers
(5,963 on layout_018 against 11,953 on layout_016), and the placed instances fell from
132,057 without gates to 121,718 on layout_016, 115,139 on layout_018 and
115,549 on layout_019 (`runs/layout_016.rst`, `runs/layout_017.rst`,
`runs/layout_018.rst`, `runs/layout_019.rst`).

The outline was fixed at the freeze: die 341.092 x 172.546 um, core 2.052
2.160 to 339.066 170.370 um (623 rows of 6,241 sites).

## Targets and measured results

Each figure names the commit and the run that produced it. `full023` is a
whole `signoff run` of layout_019 from a clean checkout of commit e074420
(`runs/signoff_full023.rst`), and `revb_full008` the whole sign-off of
revision B's respin of it (`runs/signoff_revb_full008.rst`); `layout_019`
and `revb_008` are the flow's own runs (`runs/layout_019.rst`,
`runs/revb_008.rst`) from the same checkout, and `placed_sums` the placed
draws at seven densities (`runs/placed_sums.rst`). The commits after
e074420 change no layout, only records.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sign-off of revision A, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks | e074420, full023 |
| Setup at SS, 0.63 V, 100 C, clk 0.833 ns | WNS >= 0 | +15.7 ps func, +320.2 ps shift | e074420, full023 |
| Hold at SS, TT and FF | WNS >= 0 | +13.4 ps (FF), +29.4 ps at SS | e074420, full023 |
| Clock slew at TT | 60 ps | 49.3 ps | e074420, full023 |
| Port registers' clock skew, clk | 41.7 ps (plan: 30 ps) | 22.9 ps | e074420, full023 |
| Port spread on the routed layout, own check | 30 ps | 22.2 ps slow, 12.9 ps fast | e074420, layout_019 |
| Static IR drop per rail | at most 3% | 2.27% at the bump points | e074420, full023 |
| Power, workload at TT | (figure) | 140.9 mW (layout_018: 140.2 mW) | e074420, full023 |
| Command IUs while scans run | one every 8 cycles | 7.95 cycles | e074420, full023 |
| Command IUs, banks nearly full, scans back to back, completions behind the scan | one every 8 cycles | 7.73 cycles (9.04 with 4-entry key write queues) | e074420, `make keyqueue`; 8827e5a for 9.04 |
| Response IUs while scans run | one every 8 cycles | 7.74 cycles | e074420, full023 |
| Completion to response write | at most 7 cycles | 6 cycles | e074420, full023 |
| TMF parse to scan end | at most 262 cycles | 262 cycles | e074420, full023 |
| Testbench runs, RTL and netlists | 12 pass | 12 of 12; 24 of 24 netlist runs | e074420, full023 |
| Mutants caught | at least 85% | 96.7%, control 100%; the survivor is the one that the room reset proof covers | e074420, full023; `make prove-room` |
| Coverage, lines and branches | at least 90% | 99.7%, 98.6% | e074420, full023 |
| Placed instances with spares | about 85,000 | 115,549 at BANKS = 6 (115,139 on layout_018, 132,057 before clock gating), **over** | e074420, layout_019 |
| Placed setup at SS before the tree | about -42 ps | -53.4 ps, TNS -349 ps, on layout_019 (density 0.62); mean -76.1 ps over seven densities, against -153.2 ps for layout_018's RTL; **over** | e074420, layout_019 and placed_sums |
| Synthesized cells | at most 1.5 x 170,000 | 89,143 (sign-off's count) | e074420, full023 |
| SRAM macros | up to 31 | 19 at BANKS = 6 | e074420, layout_019 |
| SLVT share of cells | at most 32% | 5.2% | e074420, layout_019 |
| Outline | 2:1, 60% at first placement | 341.09 x 172.55 um die, 62.5% at the first placement | e074420, layout_019 |
| Spare cells | 3% of cell area, flops within 25 um | 3.17% final, 20.7 um, 85 clusters | e074420, layout_019 |
| Router and DRC violations | 0 | 0 and 0 | e074420, full023 |
| Revision B, at most 30 gates a change | metal only | 2 and 4 gates, 3 spare cells, 0 cells added, moved or resized | e074420, revb_008 |
| Revision B's GDS against A's | metal and vias only | 362 shapes removed, 378 added, all metal or via | e074420, revb_008 |
| Revision B's frozen check and equivalence | pass | frozen 7 of 7, patched RTL proved equal | e074420, revb_008 |
| Sign-off of revision B, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks; setup +15.7 ps func at SS, hold +13.4 ps, frozen 7 of 7 | e074420, revb_full008 |

## Open items

- Size: 115,549 placed instances against about 85,000, at the smallest
  number of banks the plan allows (6). Clock gates from synthesis and scan
  chains that keep each gate's registers together took 16,918 instances off
  layout_015's 132,057 on layout_018, and hold repair needs 6,201 buffers on
  layout_019 (layout_015: 5,707). The rest is per-queue state: the poster's
  and the fetch's per-queue arrays hold 5,888 of the 25,156 register bits,
  and every register bit costs a flop and an inverter, because the kit's
  scan flops have only an inverted output. Moving those arrays into SRAM
  would be the next step. It changes the plan's memories, so it needs a new
  RTL release and the same design review as the plan. Letting hold repair
  use the HB delay cells was tried on layout_016 and not kept
  (`runs/layout_016.rst`, section 4).
- Placed setup before the tree: -53.4 ps at SS on layout_019 at the flow's
  density (TNS -349 ps), against the aim of about -42 ps. Over seven
  densities the mean is -76.1 ps (layout_018's RTL: -153.2 ps); one draw of
  seven is within 5% of the period (-39.7 ps at 0.65) and two more within
  6.5% (-50.7 and -53.4 ps); single draws scatter by about 50 ps
  (`runs/placed_sums.rst`). The worst groups of the draws are counts and
  sums that are still ripples (the poster's `free_count`, the consumed
  count's kept sum, the fetch's 12 x 4 product), the synchronous reset's
  tree, and paths of banks 3 to 5, whose state flops global placement puts
  in the west half, up to 200 um from their SRAMs, while the plan puts them
  at the x of their slice. Four placements that held the banks to their
  SRAMs were worse: the poster or the fetch moved away instead, or global
  placement ended far from converged (`runs/placed_sums.rst`, section 4); a floorplan that also places the
  poster and the fetch is not done. Timing closes after the clock tree and
  at sign-off.
- The scan chains are of unequal length, 1,508 to 1,817 flops on `clk`
  (mean 1,662) on layout_019, because a clock gate's registers go whole
  into one chain. The longest chain sets the shift time, 9% over equal
  chains.
- The session that writes the hand-off's slow timing view, whose inputs
  have no driving cell, reads a hold miss of 1.46 ps at the pass-through
  input `pt_in_data[74]` on layout_019 (PQI Engine Integration Notes,
  section 7.2). Sign-off times the same ports with their driving cell.
- The plan says that no output is a constant. `axi_awid`, `axi_arid` and the
  low five address bits are tied, and `axi_bid`, `axi_rid` and `axi_rlast`
  are not read, as the interface specification states. They are listed
  under `[[allow]]` in `signoff/pqi_engine.toml` with their reasons.
- One mutant survives in sign-off's count (`resp_poster_room.sv:200`, the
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
- The retime check compares the modules split after commit 4843746 (bank,
  poster, its coalescing, fetch) and the room accounting with their
  earlier copies on random inputs, not by proof, and reaches the poster's
  space arithmetic rarely, which its own SAT proof covers. The poster's
  configuration and lookup outputs are compared only while their valid is
  high. The rebuilt sums of commit e074420 are proved register by register
  against e309f4e for five modules; the room, which gained a register, is
  only compared on random inputs, and its reset proof carries the new
  register's invariant.
- The flow's own drop analysis, with its default activity, reads 2.95% VDD
  and 2.13% VSS on layout_019 (3.38% and 3.22% on layout_015, before the
  clock gates). Sign-off's drop check, with the workload's activity,
  judges the drop.
- The layout flow puts input port buffers back after the clock tree stage's
  repair and holds them dont_touch, moves registers far from their leaf
  buffer, and gives each SRAM clock pin a leaf of its own, because the
  whole sign-offs full017, full018 and full021 failed on these. None of
  these steps is checked by the project's own scripts; sign-off's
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
