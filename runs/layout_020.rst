..  ==========================================================================
..  layout_020.rst : the mended engine laid out
..  ==========================================================================

layout_020: the mended engine laid out
======================================

layout_020 is the flow's layout of commit 649821e, whose RTL mends five
defects seen at the engine's ports: configuration packets now act after the
counts of the completions ahead of them, OQ context word 3's upper bits are
written, an interrupt is counted at the write response of its PI write-back,
one interrupt is raised per response, and the key writes of one scan in one
bank no longer stop the allocator. It was built by ``make final`` from a
clean checkout of that commit, with the scripts of layout_019, and is the
final layout of revision A. The commits after 649821e change only the
testbench, checks and documents.

1 Figures
---------

The figures of each stage are given below, by the flow's own timer with the
sign-off aim.

==================  =======  ========  =======  ========  ========  =====
Stage               WNS ps   TNS ps    Hold ps  Cells     Area um2  SLVT
==================  =======  ========  =======  ========  ========  =====
layout_019 place    -53.4    -349      -6.4     106,094   17,124    7.2%
layout_019 final    12.4     0         14.1     115,549   18,098    5.2%
layout_020 place    -82.6    -500      -6.1     111,116   18,123    4.4%
layout_020 cts      5.8      0         12.6     118,141   18,879    4.4%
layout_020 final    11.4     0         13.9     119,929   19,042    5.3%
==================  =======  ========  =======  ========  ========  =====

Synthesis gave 92,018 cells with 27,007 registers (layout_019: 89,162 and
25,156) and 1,258 clock gates over 13,578 bits. The mends add 1,851
register bits: 1,685 for the banks' key write spill queue, row masks and
push flags, 164 for the AXI master's write numbering and PI write-back
tracking, and 2 for the configuration hold.

The placed miss is worse than layout_019's. Its worst paths are the
coalescing unit's round-robin choice of the next interrupt (-82.6 ps, an
unchanged loop from ``last_vector`` through a 64-way compare and priority
choice), the poster's write request behind ``axi_awready`` into the AXI
master's address register and the OQ context SRAM's address (-71.7 and
-19.8 ps, one AND term deeper with the write-response tracking), and the
space check (-66.4 ps). Only 20 endpoints miss. The repair after routing
kept two rounds::

    [INFO RCX-0910] Routed: setup slack -25.962, total -183.669, hold slack 13.881, pins at or over limits 200.
    [INFO RCX-0911] Round 1 kept: setup slack 9.518, total 0.000, hold slack 13.881, pins at or over limits 4.
    [INFO RCX-0911] Round 2 kept: setup slack 11.411, total 0.000, hold slack 13.881, pins at or over limits 0.

Detailed routing ended with no violation.

2 Checks run
------------

The project's own checks on layout_020 are listed below, all from the same
clean checkout.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Floorplan check, placed and final   all passed (78 spare clusters, farthest
                                    flop 20.6 um placed, 20.3 um final)
Layout targets                      all met (SLVT 4.4% placed, 5.3% final,
                                    64.3% after the first placement, spares
                                    3.47% placed and 3.30% final); impossible
                                    limits failed, as they must
Clock tree, routed                  port spread 14.5 ps (slow) and 12.3 ps
                                    (fast) of 30, passed; skew 47.2 ps slow
Clock tree, negative                a limit of 0 ps failed, as it must
Flow gate                           passed (setup +11.4 ps, hold +13.9 ps)
Scan shift, final netlist           passed, 16 chains, 27,007 scan flops;
                                    221 flops on pcie_clk, 1,780 to 1,791 on
                                    clk
Scan shift, negative                failed as it must on a copy with one scan
                                    input tied low, and on one with a clock
                                    gate's test enable tied low
Four-state reset check              passed on the synthesized and final
                                    netlists
Equivalence with the RTL            synthesized and routed netlists proved
                                    equal (27 s and 29 s), with the gates'
                                    hints
Drop at the bumps, flow's activity  2.87% VDD, 2.07% VSS (3%)
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner; slow view +11.36 ps
                                    setup, -4.53 ps hold
Early sign-off on the placed DEF    5 checks passed (lock, placement,
                                    exceptions, constrained, sdc)
Floorplan check and flow gate,      failed as they must
negatives
==================================  ==========================================

The scan chains on ``clk`` now differ by 11 flops (layout_019: 1,508 to
1,817), so shift takes the time of equal chains. The hand-off's slow view
session, which times the inputs without their driving cell, reads -4.53 ps
of hold from ``pt_in_data[142]`` into the pass-through's first stage
(layout_019: -1.46 ps at ``pt_in_data[74]``). Sign-off times the same ports
with their driving cell.
