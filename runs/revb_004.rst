..  ==========================================================================
..  revb_004.rst : metal-only respin of revision B on layout_014
..  ==========================================================================

revb_004: revision B on layout_014
==================================

revb_004 is the respin of revision B on revision A's routed database of
layout_014, by ``make revb revb-check``. Both changes come from spare cells
and repins, and no cell is added, moved or resized.

1 Cause and fix
---------------

The first attempt, with the script of revb_003, stopped before any edit::

    eco: _117733_ holds seg_enable and also feeds _137961_

Synthesis had shared the inverter of ``seg_enable``'s QN between the
register's hold loop and the space check (``_137961_``, an AO21 that takes
``seg_enable & ~space_short``). The script now moves such an inverter's
other loads to the product ``seg_enable & reserve_room`` itself, and takes
the complement inverter only where QN has logic loads (commit acc8881). The
patch follows the renamed space flag (commit 54cd314).

2 Changes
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

    eco: space check reads seg_enable at _137961_/A2 behind the hold loop's _117733_
    eco: abort takes spare_41_37 (OA21x2_ASAP7_75t_R), 77.5 um from the 3 cells it joins
    eco: reserve takes spare_76_44 (NOR2x1_ASAP7_75t_R), 25.3 um from the 3 cells it joins
    eco: 9 nets to route again
    eco: 272170 instances (revision A 272170), 0 added, moved or resized
    eco: 0 router violations

3 Figures
---------

Slack through the touched nets, by the flow's own timer on extracted wires,
is given below in ps.

==============================  =======  =======  =======  =======
Net                             Setup A  Setup B  Hold A   Hold B
==============================  =======  =======  =======  =======
Abort register's D              577.5    470.0    35.3     55.4
Space check (``_059322_``)      82.3     51.2     90.2     93.7
==============================  =======  =======  =======  =======

The final report of revision B reads setup +11.7 ps and hold +12.0 ps, the
figures of revision A, with 129,710 placed cells.

4 Checks run
------------

The checks of ``make revb-check`` are listed below. Revision B's bench ran
within its whole sign-off.

==================================  ==========================================
Check                               Result
==================================  ==========================================
GDS layers against revision A       passed, 272,170 placements equal, 428
                                    metal or via shapes removed and 642 added
Same comparison, one flop moved     failed as it must
Equivalence with the patched RTL    proved, exit 0, 34 s
Sign-off command, frozen            passed, 7 of 7 items
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,592 spare and tie
                                    cells in the map, 2 of them in use
==================================  ==========================================
