..  ==========================================================================
..  revb_009.rst : metal-only respin of revision B on layout_020
..  ==========================================================================

revb_009: revision B on layout_020
==================================

revb_009 is the respin of revision B on revision A's routed database of
layout_020, by ``make revb revb-check`` from a clean checkout of commit
649821e. Both changes come from spare cells and repins, and no cell is
added, moved or resized. The script and the patch are those of revb_006;
the patch applies to the mended RTL with its lines moved.

1 Changes
---------

The two changes of the patch are listed below with the cells that carry
them. A change may touch at most 30 gates.

=========  ==========================================  ===========  ========  =======
Change     Logic                                       Spares       Repinned  Gates
=========  ==========================================  ===========  ========  =======
abort      ``cpl_body_abort`` takes                    OA21         1         2
           ``lookup2_abort & ~lookup2_committed``
reserve    every space-check load of ``seg_enable``    NOR2, INV    1         3
           takes ``seg_enable & reserve_room``
=========  ==========================================  ===========  ========  =======

On layout_020 the space check reads ``seg_enable`` inverted at one load
(layout_019: two). The script found the cells by query::

    eco: space check reads ~seg_enable at _105525_/A (INVx1_ASAP7_75t_L)
    eco: abort takes spare_77_51 (OA21x2_ASAP7_75t_R), 59.4 um from the 3 cells it joins
    eco: reserve takes spare_76_31 (NOR2x1_ASAP7_75t_R), 10.4 um from the 3 cells it joins
    eco: reserve takes spare_76_19 (INVx1_ASAP7_75t_R), 2.2 um from the 2 cells it joins
    eco: 9 nets to route again
    eco: 254509 instances (revision A 254509), 0 added, moved or resized
    eco: 0 router violations

2 Figures
---------

Slack through the touched nets, by the flow's own timer on extracted wires,
in ps, as the script reports the worst path through each net:

==============================  =======  =======  =======  =======
Net                             Setup A  Setup B  Hold A   Hold B
==============================  =======  =======  =======  =======
Abort report (``_031791_``)     647.4    448.8    43.4     65.5
Space check (``_042520_``)      75.0     34.1     75.7     87.9
==============================  =======  =======  =======  =======

The final report of revision B reads setup +11.4 ps and hold +13.9 ps, the
figures of revision A, with 119,929 placed cells.

3 Checks run
------------

==================================  ==========================================
Check                               Result
==================================  ==========================================
GDS layers against revision A       passed, 254,509 placements equal, 500
                                    metal or via shapes removed and 642 added
Same comparison, one flop moved     failed as it must
Equivalence with the patched RTL    proved, exit 0, 29 s
Sign-off command, frozen            passed, 7 of 7 items
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,446 spare and tie
                                    cells in the map
==================================  ==========================================
