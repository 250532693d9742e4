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

**Status: revision A, layout_021 (RTL of commit 2dc4f0e): SIGNOFF PASS, 28 checks, run `full025`.
Revision B, respun on layout_021 from spare cells (revb_010): SIGNOFF PASS, 29 checks,
run `revb_full010`; its GDS differs from revision A's only in metal and via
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
- configuration packets held until the counts of the completions ahead of
  them have landed, and OQ context word 3's upper bits written, for the
  failing testbench cases D3 and D5 (commit 123d36c);
- interrupts counted at the write response of the PI write-back, with at
  most 32 writes awaiting their response, and one interrupt per response,
  for the failing cases D1 and D4 (commit 461a46f);
- a key write spill queue of 32 entries and free slots offered ahead of the
  scan pointer, for the failing forms of the key write queue run with every
  free slot in one bank (commit d061f62);
- 32 tracked PI write-backs in place of 4, at most 63 open writes in place
  of 32, and a turn for the CI write-back after 16 cycles behind the
  poster, for the failing phases of the workload run with an interrupt per
  response behind write responses 100 cycles late and with IQ rings of 25
  elements (commit 2dc4f0e, test bcf2838).

The retime check applies these four mends to its reference copies
(`tests/retime/mends.patch`), so it still checks the splits and sums alone.

Layouts 016 to 018 change no RTL; layout_019 is the RTL of e074420,
layout_020 that of 649821e and layout_021 that of 2dc4f0e, all with
layout_018's scripts. Synthesis gates the clock of every enable shared by
12 register bits or more in place of a hold multiplexer at each bit, except
on the registers of port paths (1,342 gates over 14,586 bits on
layout_021). The scan chains keep each gate's registers together, which
halved the hold buffers (5,963 on layout_018 against 11,953 on layout_016;
6,680 on layout_021), and the placed instances fell from 132,057 without
gates to 115,549 on layout_019; the mends bring them to 119,929 on
layout_020 and the write-response tracking to 124,188 on layout_021
(`runs/layout_016.rst` to `runs/layout_021.rst`).

The outline was fixed at the freeze: die 341.092 x 172.546 um, core 2.052
2.160 to 339.066 170.370 um (623 rows of 6,241 sites).

## Targets and measured results

Each figure names the commit and the run that produced it. `layout_021` is
the flow's own run from a clean checkout of commit 2dc4f0e
(`runs/layout_021.rst`), and `revb_010` the respin of revision B on it by
the script of commit fb232fb (`runs/revb_010.rst`). `full025` is a whole
`signoff run` of layout_021 from a clean checkout of commit fb232fb, whose
RTL is that of 2dc4f0e and whose testbench measures the workload in two
phases (`runs/signoff_full025.rst`). `revb_full010` is the whole sign-off
of revision B's respin from a clean checkout of commit dbc4ecb, whose RTL
and layout scripts are those of fb232fb and whose testbench only adds a
plusarg for the workload run's IQ ring size, left at its default in the
sign-off's runs (`runs/signoff_revb_full010.rst`). `placed_sums` holds the placed draws of
layout_019's RTL at seven densities (`runs/placed_sums.rst`). The commits
after dbc4ecb change no layout and no testbench run, only records and
documents.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sign-off of revision A, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks | fb232fb, full025 |
| Setup at SS, 0.63 V, 100 C, clk 0.833 ns | WNS >= 0 | +15.5 ps func, +271.2 ps shift | fb232fb, full025 |
| Hold at SS, TT and FF | WNS >= 0 | +13.8 ps (FF), +31.2 ps at SS | fb232fb, full025 |
| Clock slew at TT | 60 ps | 48.4 ps | fb232fb, full025 |
| Port registers' clock skew, clk | 41.7 ps (plan: 30 ps) | 22.1 ps | fb232fb, full025 |
| Port spread on the routed layout, own check | 30 ps | 26.4 ps slow, 11.4 ps fast | 2dc4f0e, layout_021 |
| Static IR drop per rail | at most 3% | 2.27% at the bump points | fb232fb, full025 |
| Power, workload at TT | (figure) | 143.6 mW (two-phase workload; full024: 140.9 mW on the earlier one) | fb232fb, full025 |
| Command IUs while scans run back to back, 16 IQs of 25-element rings kept full, read latency 100, interrupts off or one per response behind write responses 100 cycles late | one every 8 cycles | 7.44 cycles (both phases) | fb232fb, full025 |
| Response IUs, same run | one every 8 cycles | 7.50 cycles (both phases) | fb232fb, full025 |
| Command and response IUs, same run at read latencies 3, 10 and 40, with IQ rings of 7, and with write responses 200 cycles late (above the stated bound of 160 cycles, see the open items) | one every 8 cycles | at most 7.18 / 7.50; 7.79 / 7.59; 7.45 / 7.80 cycles | b73457b, `make rate` |
| Command IUs, same run at read latency 2 | one every 8 cycles | 8.24 cycles (responses 8.00), **over** | b73457b, `make rate` |
| Command IUs, banks nearly full, scans back to back, completions behind the scan | one every 8 cycles | 7.76 cycles spread over the banks (7.81 in the random form); every free slot in bank 0: 7.63 (latency 100), 7.77 (latency 40), 7.60 at BANKS = 14 | dbc4ecb, `make keyqueue` |
| Completion to response write | at most 7 cycles | 6 cycles | fb232fb, full025 |
| TMF parse to scan end | at most 262 cycles | 262 cycles | fb232fb, full025 |
| Testbench runs, RTL and netlists | 12 pass | 12 of 12; 24 of 24 netlist runs | fb232fb, full025 |
| Mutants caught | at least 85% | 96.7%, control 95.0%; the two survivors are covered by the room reset and spill proofs | fb232fb, full025; `make prove-room`, `make prove-spill` |
| Coverage, lines and branches | at least 90% | 99.5%, 98.5% | fb232fb, full025 |
| Placed instances with spares | about 85,000 | 124,188 at BANKS = 6 (layout_020: 119,929; 132,057 before clock gating), **over** | 2dc4f0e, layout_021 |
| Placed setup at SS before the tree | about -42 ps | -76.7 ps, TNS -498 ps, on layout_021 (density 0.62; layout_020: -82.6 ps), **over** | 2dc4f0e, layout_021 |
| Synthesized cells | at most 1.5 x 170,000 | 94,207 (sign-off's count) | fb232fb, full025 |
| SRAM macros | up to 31 | 19 at BANKS = 6 | 2dc4f0e, layout_021 |
| SLVT share of cells | at most 32% | 4.9% | 2dc4f0e, layout_021 |
| Outline | 2:1, 60% at first placement | 341.09 x 172.55 um die, 65.3% at the first placement | 2dc4f0e, layout_021 |
| Spare cells | 3% of cell area, flops within 25 um | 3.26% final, 20.2 um, 80 clusters | 2dc4f0e, layout_021 |
| Router and DRC violations | 0 | 0 and 0 | fb232fb, full025 |
| Revision B, at most 30 gates a change | metal only | 2 and 5 gates, 4 spare cells, 0 cells added, moved or resized | fb232fb, revb_010 |
| Revision B's GDS against A's | metal and vias only | 402 shapes removed, 484 added, all metal or via | fb232fb, revb_010 |
| Revision B's frozen check and equivalence | pass | frozen 7 of 7, patched RTL proved equal | fb232fb, revb_010 |
| Sign-off of revision B, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks; setup +15.8 ps func at SS, hold +13.8 ps, frozen 7 of 7 | dbc4ecb, revb_full010 |

## Open items

- Size: 124,188 placed instances against about 85,000, at the smallest
  number of banks the plan allows (6). Clock gates from synthesis and scan
  chains that keep each gate's registers together took 16,918 instances off
  layout_015's 132,057 on layout_018, and hold repair needs 6,680 buffers on
  layout_021. The rest is state: the poster's and the fetch's per-queue
  arrays hold 5,888 of the 28,029 register bits, the key write spill queue
  1,577 and the write-response tracking 1,181, and every register bit costs
  a flop and an inverter, because the kit's scan flops have only an
  inverted output. Moving those arrays
  into SRAM would be the next step. It changes the plan's memories, so it
  needs a new RTL release and the same design review as the plan. Letting
  hold repair use the HB delay cells was tried on layout_016 and not kept
  (`runs/layout_016.rst`, section 4).
- Placed setup before the tree: -76.7 ps at SS on layout_021 at the flow's
  density (TNS -498 ps, 27 endpoints), against the aim of about -42 ps
  (layout_020: -82.6 ps; layout_019: -53.4 ps; layout_019's RTL's mean over
  seven densities -76.1 ps, `runs/placed_sums.rst`). The worst paths are
  the room accounting's write value of the OQ slack, bank 5's match and
  bank 1's body parity, pass-through outputs and the poster's pin data
  (`runs/layout_021.rst`); on layout_020 they were the coalescing unit's
  round-robin choice, the poster's write request behind `axi_awready` and
  the space check.
  Earlier draws also showed the ripple counts (the poster's `free_count`,
  the consumed count's kept sum, the fetch's 12 x 4 product), the
  synchronous reset's tree, and banks 3 to 5, whose state flops global
  placement puts in the west half, up to 200 um from their SRAMs. Four
  placements that held the banks to their SRAMs were worse
  (`runs/placed_sums.rst`, section 4); a floorplan that also places the
  poster and the fetch is not done. Timing closes after the clock tree and
  at sign-off.
- The command rate misses one IU every 8 cycles at a read latency of 2
  cycles: 8.24 cycles a command and 8.00 a response, in both phases of the
  workload run, with 16 IQs of 25-element rings and scans back to back
  (`make rate`, outside CI, fails on these three runs alone). The last read
  beat and the commit of one IU fall in the cycles where the fetch's next
  grant would go, so it grants one IU every 8 cycles and the TMF IUs take
  some of those grants. From 3 to 100 cycles the rate holds (7.18 to 7.44
  cycles a command, 7.50 a response). A fetch that grants every 5 cycles
  was tried in an earlier scratch build and failed the key write queue run
  (8.36 cycles), so it is not in the RTL. The interface specification states the
  same (sections 7 and 9). `signoff/pending` has no row for it: the
  sign-off's goal figures come from its workload run at read latency 100,
  which passes, and the pending list takes rows only for sign-off checks
  that fail.
- The hand-off's slow timing view session, whose inputs have no driving
  cell, reads a hold miss of 11.39 ps at the pass-through input
  `pt_in_enable[4]` on layout_021 (10.81 ps on revision B; PQI Engine
  Integration Notes, section 7.2). Sign-off times the same ports with their
  driving cell.
- The plan says that no output is a constant. `axi_awid`, `axi_arid` and the
  low five address bits are tied, and `axi_bid`, `axi_rid` and `axi_rlast`
  are not read, as the interface specification states. They are listed
  under `[[allow]]` in `signoff/pqi_engine.toml` with their reasons.
- Two mutants survive in sign-off's count. `resp_poster_room.sv:200` (the
  reset of the OQ slack held off) is covered by the room reset proof (`make
  prove-room`, `tests/formal/README.rst`), which shows for all 64 queues
  that the room flags equal the design's; the reset at power-up is assumed,
  cycle 0 is not compared, and the step from the room's output to the
  ports is argued, not proved. The control mutant `bank_xbar.sv:245`
  (the spill queue's empty term of the fence condition held at 1) changes
  no output of the crossbar: the spill proof (`make prove-spill`,
  `tests/formal/README.rst`, section 8) shows at 6 and 14 banks that the
  spill queue is empty whenever the other terms are set, under three
  assumptions on the allocator that are read from its RTL, not proved.
  Case D2 kills the neighbouring mutant of the bank queues' term. Sign-off
  does not read the proofs.
- Interrupt tracking: a write response of a PI write-back that arrives
  after a word-2 write of its OQ is counted into the restarted queue and can
  raise one interrupt with nothing new written. The coalescing unit relies
  on counted write responses being at least two cycles apart, which holds
  because each PI write-back follows its own response write; this is
  reasoned, not tested. At most 63 writes await their write response and at
  most 32 of them are PI write-backs of OQs with interrupts enabled. The
  interface specification (sections 7 and 9) gives the rate for write
  responses up to 160 cycles after the last data beat, inside the round
  trip of 168 cycles that 63 open writes cover at three writes every 8
  cycles (PQI Engine Specification, section 5.5). Beyond that the limit of
  open writes can lower it, since a CI write-back frees only one or two
  elements when few commands are outstanding on each IQ. `make rate` runs
  the workload with write responses 200 cycles late and 25-element rings,
  where it passes (7.80 cycles a response); that run is not a bound.
- The key write spill queue holds 32 entries against the 32 commands of one
  scan at one command every 8 cycles; the most seen in scratch runs of the
  one-bank form was 27. While a scan runs, descriptors carry other tags
  than before the mend, since free slots ahead of the scan pointer go first.
- Case D5 (OQ word 3's upper bits) shows the defect only with the
  simulator's random start of the SRAM models, which its run enables
  (`+verilator+rand+reset+2`).
- The testbench makes a normal response of revision A wait for space only
  by a consumer index that steps back, since admission otherwise leaves
  every response its elements. The doorbell retry is tested that way.
- The retime check compares the modules split after commit 4843746 (bank,
  poster, its coalescing, fetch) and the room accounting with their
  earlier copies, with the later mends applied, on random inputs, not by
  proof, and reaches the poster's space arithmetic rarely, which its own
  SAT proof covers. The poster's configuration and lookup outputs are
  compared only while their valid is high. The rebuilt sums of commit
  e074420 are proved register by register against e309f4e for five
  modules; the room, which gained a register, is only compared on random
  inputs, and its reset proof carries the new register's invariant.
- The flow's own drop analysis, with its default activity, reads 2.84% VDD
  and 2.03% VSS on layout_021. Sign-off's drop check, with the workload's
  activity, judges the drop.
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
| `make prove-spill`, `prove-spill-negative` | the proof that the spill queue's term of the fence never changes it, and its negative case |
| `make retime-check`, `retime-check-negative` | the split registers against the release before, and planted faults |
| `make keyqueue` | the key write queue run, outside the sign-off's twelve: banks nearly full, and every free slot in bank 0 at BANKS = 6 and 14 |
| `make rate` | the workload run at read latencies of 2, 3, 10, 40 and 100 cycles, then at 100 with IQ rings of 7 elements and with write responses 200 cycles late (outside CI; fails at latency 2, see the open items) |
| `make signoff` | the whole flow and the full sign-off |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make revb-bench`, `revb`, `revb-check` | revision B: its testbench, the respin on revision A's routed database, and its layer, frozen and equivalence checks |
| `make revb-signoff`, `revb-handoff` | revision B's whole sign-off and hand-off files |

The test command is `bash .ci/run`, which runs `make ci`.
