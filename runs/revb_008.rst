..  ==========================================================================
..  revb_008.rst : metal-only respin of revision B on layout_019
..  ==========================================================================

revb_008: revision B on layout_019
==================================

revb_008 is the respin of revision B on revision A's routed database of
layout_019, by ``make revb revb-check`` from a clean checkout of commit
e074420. Both changes come from spare cells and repins, and no cell is
added, moved or resized. The script and the patch are those of revb_006;
the patch applies to the new RTL with its lines moved.

1 Changes
---------

The two changes of the patch are listed below with the cells that carry
them. A change may touch at most 30 gates.

=========  ==========================================  ===========  ========  =======
Change     Logic                                       Spares       Repinned  Gates
=========  ==========================================  ===========  ========  =======
abort      ``cpl_body_abort`` takes                    OA21         1         2
           ``lookup2_abort & ~lookup2_committed``
reserve    every space-check load of ``seg_enable``    NOR2, INV    2         4
           takes ``seg_enable & reserve_room``
=========  ==========================================  ===========  ========  =======

On layout_019 the space check reads ``seg_enable`` inverted at two loads
(layout_018: one), so the reserve change repins two. The script found the
cells by query::

    eco: space check reads ~seg_enable at _129581_/A1 (OA211x2_ASAP7_75t_R)
    eco: space check reads ~seg_enable at _105870_/A (INVx1_ASAP7_75t_R)
    eco: abort takes spare_84_37 (OA21x2_ASAP7_75t_R), 51.6 um from the 3 cells it joins
    eco: reserve takes spare_76_2 (NOR2x1_ASAP7_75t_R), 46.0 um from the 4 cells it joins
    eco: reserve takes spare_76_19 (INVx1_ASAP7_75t_R), 22.5 um from the 3 cells it joins
    eco: 9 nets to route again
    eco: 250856 instances (revision A 250856), 0 added, moved or resized
    eco: 0 router violations

Each distance is the sum of the Manhattan distances from the spare to the
cells it joins. The reserve change joins two loads of the space check that
stand apart, which adds to that sum (layout_018: 2.5 and 3.7 um).

2 Figures
---------

Slack through the touched nets, by the flow's own timer on extracted wires,
in ps, as the script reports the worst path through each net:

==============================  =======  =======  =======  =======
Net                             Setup A  Setup B  Hold A   Hold B
==============================  =======  =======  =======  =======
Abort report (``_028531_``)     480.7    488.2    74.5     47.0
Space check (``_043230_``)      96.6     60.5     78.0     81.1
Reserve change's own nets       n/a      60.5     n/a      81.1
==============================  =======  =======  =======  =======

The final report of revision B reads setup +12.4 ps and hold +14.1 ps, the
figures of revision A, with 115,549 placed cells.

3 Checks run
------------

==================================  ==========================================
Check                               Result
==================================  ==========================================
GDS layers against revision A       passed, 250,856 placements equal, 362
                                    metal or via shapes removed and 378 added
Same comparison, one flop moved     failed as it must
Equivalence with the patched RTL    proved, exit 0, 36 s
Sign-off command, frozen            passed, 7 of 7 items
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,335 spare and tie
                                    cells in the map
==================================  ==========================================
