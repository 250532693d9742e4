..  ==========================================================================
..  layout_014.rst : revision A with the split registers
..  ==========================================================================

layout_014: revision A with the split registers
===============================================

layout_014 is the final layout of revision A. Its RTL (commit 95ac6f1) has
the key write queue of 8 entries below 8 banks (commit cace0f9), the bank
and poster paths split at their registers (commit 54cd314) and the fetch's
doorbell queue registered one-hot (commit 95ac6f1). The flow is that of
layout_012 (commit 2a1e91a). It was built by ``make final`` from a clean
checkout, and the testbench change that followed (commit 7873e46) leaves
the layout as it is.

1 Cause
-------

The key write queue run failed at 6 banks with four entries a bank, one
command every 9.04 cycles against 8. The placed paths of layout_012 and of
two more draws of its RTL missed by up to 251 ps in the banks and on their
way to the crossbar (``placed_paths.rst``). layout_013, the first layout
with the split registers, missed setup after routing on the fetch's
doorbell lookup (``layout_013.rst``).

2 Fix
-----

The RTL changes are listed in ``placed_paths.rst`` and ``layout_013.rst``.
Each keeps every port's value in every cycle, which ``make retime-check``
compares with the release before. As a fallback, the queue change alone
(commit cace0f9) was laid out beside this run. It closed at +11.5 ps with
132,264 cells and -192.3 ps placed, and was not kept.

3 Figures
---------

The figures of each stage are given below, by the flow's own timer with the
sign-off aim. Placement slacks use ideal clocks and come before the repair
of the clock tree stage.

==================  =======  ========  =======  ========  ========  =====
Stage               WNS ps   TNS ps    Hold ps  Cells     Area um2  SLVT
==================  =======  ========  =======  ========  ========  =====
layout_012 place    -210.7   -8243     -6.1     120,754   17,642    4.5%
layout_012 cts      -5.8     -20.6     11.4     125,109   18,169    5.3%
layout_012 final    18.0     0         12.0     127,079   18,370    7.4%
layout_014 place    -123.4   -6349     -5.4     123,269   18,362    5.0%
layout_014 cts      -1.5     -2.4      13.9     127,587   18,902    4.4%
layout_014 final    11.7     0         12.0     129,710   19,095    5.6%
==================  =======  ========  =======  ========  ========  =====

Synthesis gave 103,143 cells, 24,838 of them registers (layout_012:
101,157 and 23,318). The deeper key write queues and the split registers
add 2,631 placed cells in all. Detailed routing left -26.7 ps, and the
repair after routing closed it in two rounds::

    [INFO RCX-0910] Routed: setup slack -26.723, total -358.003, hold slack 13.710
    [INFO RCX-0911] Round 2 kept: setup slack 11.638, total 0.000, hold slack 11.971

Global routing ended with no edge short of tracks, and detailed routing
with no violation.

4 Checks run
------------

The project's own checks on layout_014 are listed below.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Floorplan check, placed and final   all passed (82 spare clusters, farthest
                                    flop 21.3 um)
Layout targets                      all met (SLVT 5.0% placed, 5.6% final,
                                    64.7% after the first placement, spares
                                    3.43% placed and 3.30% final)
Clock tree, routed                  port spread 23.3 ps (slow) and 18.3 ps
                                    (fast) of 30, passed
Clock tree, negative                a limit of 0 ps failed, as it must
Scan shift, final netlist           passed, 16 chains, 24,838 scan flops
Four-state reset check              passed on the synthesized and final
                                    netlists
Equivalence with the RTL            synthesized and routed netlists proved
                                    equal (28 s and 29 s)
Drop at the bumps, flow's activity  3.27% VDD, 3.04% VSS (3%)
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,592 spare and tie
                                    cells in the map; worst hold in the
                                    slow view's session +2.0 ps
Key write queue run                 passed, 7.73 cycles a command in both
                                    orders
Retime check and its negative       passed, and every planted fault failed
Room reset proof                    proved, and both negative cases failed
                                    as they must
==================================  ==========================================

The flow's own drop analysis uses its default activity and reads over 3%,
as on layout_012. Sign-off's drop check uses the workload's activity and
judges the drop. The whole sign-off of this layout is ``full014``
(``signoff_full014.rst``).
