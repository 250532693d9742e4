..  ==========================================================================
..  revb_005.rst : metal-only respin of revision B on layout_015
..  ==========================================================================

revb_005: revision B on layout_015
==================================

revb_005 is the respin of revision B on revision A's routed database of
layout_015, by ``make revb revb-check`` from a clean checkout of commit
710d0c6. Both changes come from spare cells and repins, and no cell is
added, moved or resized. The script and the patch are those of revb_004:
the new synthesis and RTL left the registers that the script starts from
(``seg_enable``, ``reserve_room``, ``cpl_body_abort``,
``lookup2_committed``) as they were.

1 Changes
---------

The two changes of the patch are listed below with the cells that carry
them. A change may touch at most 30 gates.

=========  ==========================================  =======  ========  =======
Change     Logic                                       Spares   Repinned  Gates
=========  ==========================================  =======  ========  =======
abort      ``cpl_body_abort`` takes                    OA21     1         2
           ``lookup2_abort & ~lookup2_committed``
reserve    every space-check load of ``seg_enable``    NOR2     1         2
           takes ``seg_enable & reserve_room``
=========  ==========================================  =======  ========  =======

The script found the cells by query on the new layout::

    eco: space check reads seg_enable at _109833_/A1 behind the hold loop's _109675_
    eco: abort takes spare_40_51 (OA21x2_ASAP7_75t_R), 72.2 um from the 3 cells it joins
    eco: reserve takes spare_52_2 (NOR2x1_ASAP7_75t_R), 50.1 um from the 3 cells it joins
    eco: 9 nets to route again
    eco: 275797 instances (revision A 275797), 0 added, moved or resized
    eco: 0 router violations

2 Figures
---------

Slack through the touched nets, by the flow's own timer on extracted wires,
is given below in ps.

==============================  =======  =======  =======  =======
Net                             Setup A  Setup B  Hold A   Hold B
==============================  =======  =======  =======  =======
Abort register's D              444.3    384.4    73.0     60.1
Space check (``_029195_``)      86.0     61.0     88.7     87.5
==============================  =======  =======  =======  =======

The final report of revision B reads setup +11.9 ps and hold +13.0 ps, the
figures of revision A, with 132,057 placed cells.

3 Checks run
------------

The checks of ``make revb-check`` are listed below. Revision B's bench ran
within its whole sign-off.

==================================  ==========================================
Check                               Result
==================================  ==========================================
GDS layers against revision A       passed, 275,797 placements equal, 310
                                    metal or via shapes removed and 421 added
Same comparison, one flop moved     failed as it must
Equivalence with the patched RTL    proved, exit 0, 27 s
Sign-off command, frozen            passed, 7 of 7 items
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,560 spare and tie
                                    cells in the map, 2 of them in use
==================================  ==========================================
