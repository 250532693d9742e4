..  ==========================================================================
..  layout_019.rst : late sums rebuilt as choices
..  ==========================================================================

layout_019: late sums rebuilt as choices
========================================

layout_019 is the flow's layout of commit e074420, whose RTL rebuilds the
late counts and sums of the allocator, the poster and the AXI master as
choices between values made ahead (``placed_sums.rst``). It was built by
``make final`` from a clean checkout of that commit, with the scripts of
layout_018, and is the final layout of revision A.

1 Figures
---------

The figures of each stage are given below, by the flow's own timer with the
sign-off aim.

==================  =======  ========  =======  ========  ========  =====
Stage               WNS ps   TNS ps    Hold ps  Cells     Area um2  SLVT
==================  =======  ========  =======  ========  ========  =====
layout_018 place    -59.9    -848      -6.2     106,199   17,154    8.2%
layout_018 final    10.9     0         13.6     115,139   18,185    8.7%
layout_019 place    -53.4    -349      -6.4     106,094   17,124    7.2%
layout_019 cts      -2.1     -4.5      14.5     113,348   17,898    4.7%
layout_019 final    12.4     0         14.1     115,549   18,098    5.2%
==================  =======  ========  =======  ========  ========  =====

Synthesis gave 89,162 cells with 25,156 registers (layout_018: 88,935 and
25,150; the six more are the room's registered drop-queue head), and 1,110
clock gates over 11,874 bits as before. The placed figures repeat those of
the draw at 0.62 in ``placed_sums.rst``, made in a scratch build of the
same RTL. The miss after the tree stage is repaired at global routing. The
repair after routing kept two rounds::

    [INFO RCX-0910] Routed: setup slack 1.088, total 0.000, hold slack 13.815, pins at or over limits 99.
    [INFO RCX-0911] Round 1 kept: setup slack 12.503, total 0.000, hold slack 14.104, pins at or over limits 1.
    [INFO RCX-0911] Round 2 kept: setup slack 12.503, total 0.000, hold slack 14.104, pins at or over limits 0.

The final layout has 6,201 hold buffers (layout_018: 5,963). Detailed
routing ended with no violation.

2 Checks run
------------

The project's own checks on layout_019 are listed below, all from the same
clean checkout.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Floorplan check, placed and final   all passed (85 spare clusters, farthest
                                    flop 20.6 um placed, 20.7 um final)
Layout targets                      all met (SLVT 7.2% placed, 5.2% final,
                                    62.5% after the first placement, spares
                                    3.36% placed and 3.17% final)
Clock tree, routed                  port spread 22.2 ps (slow) and 12.9 ps
                                    (fast) of 30, passed; skew 59.9 ps slow
Clock tree, negative                a limit of 0 ps failed, as it must
Flow gate                           passed (setup +12.4 ps, hold +14.1 ps)
Scan shift, final netlist           passed, 16 chains, 25,156 scan flops;
                                    221 flops on pcie_clk, 1,508 to 1,817 on
                                    clk (layout_018: 1,474 to 1,846)
Scan shift, negative                failed as it must on a copy with one scan
                                    input tied low, and on one with a clock
                                    gate's test enable tied low
Four-state reset check              passed on the synthesized and final
                                    netlists
Equivalence with the RTL            synthesized and routed netlists proved
                                    equal (33 s and 35 s), with the gates'
                                    hints
Drop at the bumps, flow's activity  2.95% VDD, 2.13% VSS (3%)
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,335 spare and tie
                                    cells in the map; slow view +12.84 ps
                                    setup, -1.46 ps hold
Early sign-off on the placed DEF    5 checks passed (lock, placement,
                                    exceptions, constrained, sdc)
Floorplan check and flow gate,      failed as they must
negatives
==================================  ==========================================

The hand-off's slow view session, which times the inputs without their
driving cell, reads -1.46 ps of hold from ``pt_in_data[74]`` into the
pass-through's first stage (layout_018: -3.06 ps at ``pt_in_data[459]``).
Sign-off times the same ports with their driving cell.

The RTL checks ran on commit e074420 in a scratch build of the same files:
the testbench as the sign-off command runs it (4 of 4 items, figures 7.95,
7.74, 6 and 262 cycles), its mutants (96.7%, control 100%), the retime
check and its negative, the room reset proof and its negative, and the key
write queue run (7.73 cycles for commands and responses, unchanged).
