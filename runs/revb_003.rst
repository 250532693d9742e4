..  ==========================================================================
..  revb_003.rst : metal-only respin of revision B on layout_012
..  ==========================================================================

revb_003: revision B on layout_012
==================================

revb_003 is the respin of revision B on revision A's routed database of
layout_012, by ``make revb revb-check`` from a clean checkout of commit
2a1e91a. The script and the patch are those of revb_002 (commits 2d64811
and d1a2651). Both changes come from spare cells and repins, and no cell is
added, moved or resized.

1 Changes
---------

The two changes of the patch are listed below with the cells that carry
them. A change may touch at most 30 gates.

=========  ==========================================  =======  ========  =======
Change     Logic                                       Spares   Repinned  Gates
=========  ==========================================  =======  ========  =======
abort      ``cpl_body_abort`` takes                    OA21     1         2
           ``lookup2_abort & ~lookup2_committed``
reserve    every space-check load of ``seg_enable``    NOR2,    1         3
           takes ``seg_enable & reserve_room``         INV
=========  ==========================================  =======  ========  =======

The script found the cells by query on the new layout::

    eco: space check reads ~seg_enable at _128494_/A2 (OA21x2_ASAP7_75t_L)
    eco: abort takes spare_41_9 (OA21x2_ASAP7_75t_R), 27.1 um from the 3 cells it joins
    eco: reserve takes spare_52_3 (NOR2x1_ASAP7_75t_R), 55.2 um from the 3 cells it joins
    eco: reserve takes spare_52_5 (INVx1_ASAP7_75t_R), 22.5 um from the 2 cells it joins
    eco: 9 nets to route again
    eco: 270183 instances (revision A 270183), 0 added, moved or resized
    eco: 0 router violations

2 Figures
---------

Slack through the touched nets, by the flow's own timer on extracted wires,
is given below in ps.

==============================  =======  =======  =======  =======
Net                             Setup A  Setup B  Hold A   Hold B
==============================  =======  =======  =======  =======
Abort register's D              595.5    509.1    35.5     42.6
Space check (``_050376_``)      112.4    48.4     74.1     74.1
==============================  =======  =======  =======  =======

The final report of revision B reads setup +18.0 ps and hold +12.0 ps, the
figures of revision A, with 127,079 placed cells.

3 Checks run
------------

The checks of ``make revb-check`` are listed below. Revision B's bench ran
within its whole sign-off.

==================================  ==========================================
Check                               Result
==================================  ==========================================
GDS layers against revision A       passed, 270,183 placements equal, 343
                                    metal or via shapes removed and 464 added
Same comparison, one flop moved     failed as it must
Equivalence with the patched RTL    proved, exit 0, 24 s
Sign-off command, frozen            passed, 7 of 7 items
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,428 spare and tie
                                    cells in the map, 3 of them in use
==================================  ==========================================

The whole sign-off of revision B, ``revb_full003``, passed
(``signoff_revb_full003.rst``).
