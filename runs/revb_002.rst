..  ==========================================================================
..  revb_002.rst : metal-only respin of revision B on layout_011
..  ==========================================================================

revb_002: revision B on layout_011
==================================

revb_002 is the respin of revision B on revision A's routed database of
layout_011 (script of commit d1a2651), by ``make revb revb-check``. Both
changes come from spare cells and repins, and no cell is added, moved or
resized. revb_001 was the same respin on layout_010, which was not kept.
Its figures were those below within 0.3 ps.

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

The first try of revb_001 found no gate that read both ``~free_after[12]``
and ``seg_enable``, because synthesis of layout_010's RTL had formed the
space check from ``free_after[12]`` and ``~seg_enable`` instead::

    Error: eco_revb.tcl, 236 eco: 0 gates read both ~free_after[12] and seg_enable, one expected

The script now moves every logic load of ``seg_enable``'s output, except
the register's own hold loop and its scan input, to the product with
``reserve_room``. In this layout that is one pin::

    eco: _138893_/A2 holds seg_enable, stays
    eco: space check reads ~seg_enable at _128494_/A2 (OA21x2_ASAP7_75t_R)
    eco: 9 nets to route again
    eco: 271093 instances (revision A 271093), 0 added, moved or resized
    eco: 0 router violations

2 Figures
---------

Slack through the touched nets, by the flow's own timer on extracted wires,
is given below in ps.

==============================  =======  =======  =======  =======
Net                             Setup A  Setup B  Hold A   Hold B
==============================  =======  =======  =======  =======
Abort register's D              551.4    518.6    49.0     60.2
Space check (``_050376_``)      149.7    68.5     84.6     92.0
==============================  =======  =======  =======  =======

The final report of revision B reads setup +11.6 ps and hold +12.4 ps, the
figures of revision A, with 127,179 placed cells.

3 Checks run
------------

The checks of ``make revb-check`` and of revision B's bench are listed
below.

==================================  ==========================================
Check                               Result
==================================  ==========================================
GDS layers against revision A       passed, 271,093 placements equal, 334
                                    metal or via shapes removed and 452 added
Same comparison, one flop moved     failed as it must
Equivalence with the patched RTL    proved, exit 0, 28 s
Sign-off command, frozen            passed, 7 of 7 items
Revision B bench                    12 of 12 runs pass
Hand-off views                      all written and checked, 2,360 pins,
                                    4,368 spare and tie cells in the map, 3
                                    of them in use
==================================  ==========================================

The whole sign-off of revision B, ``revb_full002``, passed
(``signoff_revb_full002.rst``).
