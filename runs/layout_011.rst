..  ==========================================================================
..  layout_011.rst : final layout of revision A
..  ==========================================================================

layout_011: final layout of revision A
======================================

layout_011 is the final layout of revision A. Its RTL (commit 4c23f1f)
differs from the frozen RTL in one fix of the response poster, and its flow
(commit 3f7b10d) in the spare clusters and the setup margin of the repair
after routing. layout_009 and layout_010 were the runs before it and were
not kept.

1 Changes
---------

Revision B's testbench hung in ``oqfull``: a consumer doorbell of the OQ
that arrived in the very cycle in which a normal response was found short
of space was lost, since the park read the ``kicked`` register before that
doorbell had set it. The same logic stands in revision A, where admission
leaves a normal response its space unless the host's consumer index steps
back. The park and the TMF response's block now read
``kicked | (doorbell of the posting queue)`` (commits 56c6953 and 4c23f1f).
The testbench sweeps the doorbell over the space check in ``oqfull``, and
failed on the old poster at offsets 1 and 5.

layout_009 met timing, but the floorplan check and the layout targets found
a flop too far from its spare cluster::

    FAIL  every flop within 25 um of a spare cluster: 69 clusters, farthest flop 25.64 um

The flops of one 30 um grid cell sat to one side of it, so the cluster at
their middle was far from the few on the other side. Flops still more than
20 um from every cluster now get a cluster of their own at the middle of the
far flops around them (commit fbd6f52). In layout_010 nine such clusters
were added::

    spares: a cluster for 19 flops more than 20 um from the others, at (242.2, 61.2) um
    spares: 78 clusters, 4290 cells, 576.6 um2 or 3.37% of 17098.9 um2 of cells

The whole sign-off of layout_010 (``full010``) then found one endpoint late
at the slow corner, where the repair after routing had read +0.7 ps::

    fail setup/func/SS: -0.003295 ns (at least 0), g_bank[5].u_ctx_bank.body_word[96]$_DFF_P_/QN
    to u_bank_xbar.cpl_body_data[116]$_DFF_P_/D; 1 of 48723 endpoints miss, by 0.003295 ns in all

The repair prices most nets by a quick estimate, about 2% off, so it now
aims at 10 ps of setup slack (commit 3f7b10d). layout_011 repeats layout_010
up to the clock tree, and its repair kept two rounds::

    [INFO RCX-0911] Round 2 kept: setup slack 11.737, total 0.000, hold slack 12.327, pins at or over limits 0.

2 Figures
---------

The figures of each stage are given below, by the flow's own timer with the
sign-off aim. Placement slacks use ideal clocks and come before the repair
of the clock tree stage.

==================  =======  ========  =======  ========  ========  =====
Stage               WNS ps   TNS ps    Hold ps  Cells     Area um2  SLVT
==================  =======  ========  =======  ========  ========  =====
layout_009 place    -121.6   -3351     -6.4     120,407   17,713    9.9%
layout_009 cts      2.2      0         13.6     125,669   18,244    6.0%
layout_009 final    1.2      0         14.0     127,600   18,434    7.5%
layout_010 place    -132.7   -3595     -6.4     120,433   17,725    9.9%
layout_010 cts      -0.5     -0.5      13.7     124,708   18,160    6.0%
layout_010 final    0.7      0         12.4     127,180   18,379    7.3%
layout_011 final    11.6     0         12.4     127,179   18,379    7.4%
==================  =======  ========  =======  ========  ========  =====

Synthesis gave 101,157 cells. The worst placed path runs from the poster's
completion pin register to a bank's lookup registers
(``u_resp_poster.pin_data[4]`` to ``g_bank[1].u_ctx_bank.lookup_busy``),
across the die, and placement at layout_011 is that of layout_010.
Detailed routing ended with no violation in each run. layout_011 took
215 s from the floorplan to GDS, synthesis aside.

3 Checks run
------------

The project's own checks on layout_011 are listed below.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Floorplan check, placed and final   all passed (spares 3.26% final, farthest
                                    flop 21.3 um placed and 21.4 um final)
Layout targets                      all met (SLVT 9.9% placed, 7.4% final,
                                    63.6% after the first placement)
Clock tree, clk                     insertion 463.8 to 508.4 ps at SS, skew
                                    44.6 ps, port spread 22.9 ps (slow) and
                                    19.7 ps (fast) of 30
Clock tree, pcie_clk                insertion 111.4 to 112.8 ps, port spread
                                    0.6 ps (slow) and 1.1 ps (fast)
Scan shift, final netlist           passed, 16 chains, 23,318 scan flops
Four-state reset check              passed on the synthesized and final
                                    netlists
Equivalence with the RTL            synthesized and routed netlists proved
                                    equal, 27 s and 25 s
Drop at the bumps, flow's activity  3.42% VDD, 4.22% VSS (3%)
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs at each corner, 4,368 spare
                                    and tie cells in the map
==================================  ==========================================

As in layout_008, the flow's own drop analysis uses its default activity and
reads over 3%. Sign-off's drop check uses the workload's activity and judges
the drop. The whole sign-off of this layout, ``full011``, passed
(``signoff_full011.rst``).
