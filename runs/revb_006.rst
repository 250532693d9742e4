..  ==========================================================================
..  revb_006.rst : metal-only respin of revision B on layout_016
..  ==========================================================================

revb_006: revision B on layout_016
==================================

revb_006 is the respin of revision B on revision A's routed database of
layout_016, by ``make revb revb-check`` from a clean checkout of commit
8aff8f5. Both changes come from spare cells and repins, and no cell is
added, moved or resized. The script and the patch are those of revb_005.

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

With clock gates, the space check reads ``seg_enable`` inverted at two
loads, so the reserve change takes a spare inverter beside its NOR2. The
script found the cells by query::

    eco: space check reads ~seg_enable at _110188_/A1 (OA21x2_ASAP7_75t_L)
    eco: space check reads ~seg_enable at hold32690/A (BUFx2_ASAP7_75t_R)
    eco: abort takes spare_40_23 (OA21x2_ASAP7_75t_R), 46.1 um from the 3 cells it joins
    eco: reserve takes spare_82_31 (NOR2x1_ASAP7_75t_R), 15.2 um from the 4 cells it joins
    eco: reserve takes spare_82_18 (INVx1_ASAP7_75t_R), 12.2 um from the 3 cells it joins
    eco: 9 nets to route again
    eco: 254566 instances (revision A 254566), 0 added, moved or resized
    eco: 0 router violations

2 Figures
---------

Slack through the touched nets, by the flow's own timer on extracted wires,
is given below in ps.

==============================  =======  =======  =======  =======
Net                             Setup A  Setup B  Hold A   Hold B
==============================  =======  =======  =======  =======
Abort register's D              521.3    487.8    45.0     59.0
Space check (``_047970_``)      136.3    137.7    53.6     70.9
Reserve change's own nets       n/a      173.8    n/a      42.0
==============================  =======  =======  =======  =======

On the first layout with clock gates (commit 689c880), before the spare
clusters moved to the registers of the changes, the same script took a
NOR2 115 um from the cells it joins and the changed path missed setup by
75.9 ps (``layout_016.rst``). The final report of revision B reads setup
+15.4 ps and hold +13.9 ps, the figures of revision A, with 121,718 placed
cells.

3 Checks run
------------

The checks of ``make revb-check`` are listed below. Revision B's bench runs
within its whole sign-off.

==================================  ==========================================
Check                               Result
==================================  ==========================================
GDS layers against revision A       passed, 254,566 placements equal, 229
                                    metal or via shapes removed and 263 added
Same comparison, one flop moved     failed as it must
Equivalence with the patched RTL    proved, exit 0, 39 s
Sign-off command, frozen            passed, 7 of 7 items
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,284 spare and tie
                                    cells in the map
==================================  ==========================================
