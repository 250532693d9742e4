..  ==========================================================================
..  revb_007.rst : metal-only respin of revision B on layout_018
..  ==========================================================================

revb_007: revision B on layout_018
==================================

revb_007 is the respin of revision B on revision A's routed database of
layout_018, by ``make revb revb-check`` from a clean checkout of commit
e904faf. Both changes come from spare cells and repins, and no cell is
added, moved or resized. The script and the patch are those of revb_006.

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

On layout_018 the space check reads ``seg_enable`` inverted at one load,
where layout_016 had two. The script found the cells by query::

    eco: space check reads ~seg_enable at rebuffer11680/A (INVx2_ASAP7_75t_R)
    eco: abort takes spare_39_37 (OA21x2_ASAP7_75t_R), 21.8 um from the 3 cells it joins
    eco: reserve takes spare_80_2 (NOR2x1_ASAP7_75t_R), 2.5 um from the 3 cells it joins
    eco: reserve takes spare_80_5 (INVx1_ASAP7_75t_R), 3.7 um from the 2 cells it joins
    eco: 9 nets to route again
    eco: 249540 instances (revision A 249540), 0 added, moved or resized
    eco: 0 router violations

2 Figures
---------

Slack through the touched nets, by the flow's own timer on extracted wires,
is given below in ps. Each figure is that of the worst path through the
net, as the script reports it.

==============================  =======  =======  =======  =======
Net                             Setup A  Setup B  Hold A   Hold B
==============================  =======  =======  =======  =======
Abort report (``net10295``)     476.0    438.2    66.2     48.9
Space check (``net11679``)      160.5    112.9    74.9     92.6
Reserve change's own nets       n/a      112.9    n/a      92.6
==============================  =======  =======  =======  =======

The shortest path through the space check's net now ends at
``u_axi_master.aw_len[1]``, a port register that keeps its hold
multiplexer from layout_017 on. The final report of revision B reads setup
+10.9 ps and hold +13.6 ps, the figures of revision A, with 115,139 placed
cells.

3 Checks run
------------

The checks of ``make revb-check`` are listed below. Revision B's bench runs
within its whole sign-off.

==================================  ==========================================
Check                               Result
==================================  ==========================================
GDS layers against revision A       passed, 249,540 placements equal, 224
                                    metal or via shapes removed and 295 added
Same comparison, one flop moved     failed as it must
Equivalence with the patched RTL    proved, exit 0, 36 s
Sign-off command, frozen            passed, 7 of 7 items
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,346 spare and tie
                                    cells in the map
==================================  ==========================================
