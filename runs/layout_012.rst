..  ==========================================================================
..  layout_012.rst : revision A with the clock routed on M5 and up
..  ==========================================================================

layout_012: revision A with the clock routed on M5 and up
=========================================================

layout_012 was the final layout of revision A until layout_014. Its RTL is that of
layout_011 (commit 4c23f1f), and its flow (commit 2a1e91a) differs in one
setting, the lowest routing layer of the clock.

1 Cause
-------

The whole sign-off of layout_011 read a port skew on ``clk`` of 32.2 ps
against the 30 ps of the plan. The project's clock-tree check had passed it
at 22.9 ps, on the CTS layout with wires estimated from placement. On the
routed layout with its extracted wires the same check read::

    clk   23662   440.3   450.0   492.7   52.4   3411   33.6 FAIL
      farthest port register from the mean (453.1 ps): u_resp_poster.pin_data[74]$_DFFE_PP_

The completion pin registers arrived at the same time as estimated, but the
rest of the tree came out 28 ps faster once routed, while the subtree in the
macro channels around the FTL pins (leaf nets 370 to 400) did not. The tree
is built on M5 estimates of its wires, and its nets were routed from M4 up.

2 Fix
-----

Two other fixes were tried first and not kept:

- The port registers were balanced again after global routing, whose
  parasitics came within 6 ps of the extracted ones. No leaf near the mean
  lay within 40 um of the late registers, and the moves piled onto one leaf
  net. The routed spread was 30.9 ps, and 32.9 ps with at most four moves a
  leaf.
- The repair of the routed tree cut the skew of ``clk`` from 63.0 to
  55.3 ps in its own measure, but undid its round, since setup fell to
  -42.3 ps and hold to -15.8 ps.

The clock is now routed on M5 to M7 only (``MIN_CLK_ROUTING_LAYER = M5``),
the layers that its estimates assume. The clock-tree check judges the
routed layout once it exists (commits 2dbc61f and 2a1e91a).

3 Figures
---------

The figures of each stage are given below, by the flow's own timer with the
sign-off aim. Placement slacks use ideal clocks and come before the repair
of the clock tree stage.

==================  =======  ========  =======  ========  ========  =====
Stage               WNS ps   TNS ps    Hold ps  Cells     Area um2  SLVT
==================  =======  ========  =======  ========  ========  =====
layout_011 place    -132.7   -3595     -6.4     120,433   17,725    9.9%
layout_011 cts      -0.5     -0.5      13.7     124,708   18,160    6.0%
layout_011 final    11.6     0         12.4     127,179   18,379    7.4%
layout_012 place    -210.7   -8243     -6.1     120,754   17,642    4.5%
layout_012 cts      -5.8     -20.6     11.4     125,109   18,169    5.3%
layout_012 final    18.0     0         12.0     127,079   18,370    7.4%
==================  =======  ========  =======  ========  ========  =====

Synthesis gave 101,157 cells, 23,318 of them registers, as for layout_011.
The placement changed with this setting alone (82 spare clusters against
78), so it is a new draw of the same netlist. Its worst placed path runs from a body read
register of bank 1 to the crossbar's body register
(``g_bank[1].u_ctx_bank.body_word[116]`` to
``u_bank_xbar.cpl_body_data[117]``), 78 ps worse than layout_011's worst.
The placed slack is therefore not a figure of the RTL alone, and the best
seen on this RTL stays -132.7 ps. Detailed routing ended with no violation.

The clock trees are compared below. Arrivals are at the slow corner.

=====================================  =================  =================
Figure                                 layout_011         layout_012
=====================================  =================  =================
CTS insertion, clk (tree's estimate)   428.0 to 443.9 ps  379.0 to 397.4 ps
Routed arrivals, clk                   440.3 to 492.7 ps  388.9 to 435.3 ps
Port spread, routed, slow / fast       33.6 / 24.1 ps     23.5 / 16.9 ps
Port spread, routed, pcie_clk          0.5 ps             0.7 ps
=====================================  =================  =================

4 Checks run
------------

The project's own checks on layout_012 are listed below.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Floorplan check, placed and final   all passed (82 spare clusters, farthest
                                    flop 20.6 um)
Layout targets                      all met (SLVT 4.5% placed, 7.4% final,
                                    63.4% after the first placement, spares
                                    3.33% placed and 3.19% final)
Clock tree, routed                  port spread 23.5 ps (slow) and 16.9 ps
                                    (fast) of 30, passed
Clock tree, negative                a limit of 0 ps failed, as it must
Scan shift, final netlist           passed, 16 chains, 23,318 scan flops
Four-state reset check              passed on the synthesized and final
                                    netlists
Equivalence with the RTL            synthesized and routed netlists proved
                                    equal
Drop at the bumps, flow's activity  3.31% VDD, 3.28% VSS (3%)
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,428 spare and tie
                                    cells in the map
Room reset proof (commit dc8799c)   proved, and both negative cases failed
                                    as they must
==================================  ==========================================

As before, the flow's own drop analysis uses its default activity and reads
over 3%. Sign-off's drop check uses the workload's activity and judges the
drop. The whole sign-off of this layout is ``full012``
(``signoff_full012.rst``).
