..  ==========================================================================
..  revb_010.rst : metal-only respin of revision B on layout_021
..  ==========================================================================

revb_010: revision B on layout_021
==================================

revb_010 is the respin of revision B on revision A's routed database of
layout_021, by ``make revb revb-check revb-handoff`` in the checkout of
layout_021, moved to commit fb232fb after the first respin. Both changes
come from spare cells and repins, and no cell is added, moved or resized.
The patch is that of revb_009; the script gained one step, described below.

1 Changes
---------

The two changes of the patch are listed below with the cells that carry
them. A change may touch at most 30 gates.

=========  ==========================================  ===========  ========  =======
Change     Logic                                       Spares       Repinned  Gates
=========  ==========================================  ===========  ========  =======
abort      ``cpl_body_abort`` takes                    OA21         1         2
           ``lookup2_abort & ~lookup2_committed``
reserve    every space-check load of ``seg_enable``    NOR2, INV,   2         5
           takes ``seg_enable & reserve_room``; a      BUF
           far scan input of ``reserve_room`` moves
           behind a buffer
=========  ==========================================  ===========  ========  =======

The script found the cells by query::

    eco: space check reads ~seg_enable at _108589_/A (INVx1_ASAP7_75t_SL)
    eco: abort takes spare_79_9 (OA21x2_ASAP7_75t_R), 27.5 um from the 3 cells it joins
    eco: reserve takes spare_78_34 (BUFx2_ASAP7_75t_R), 3.7 um from the 1 cells it joins
    eco: scan input of u_resp_poster.post_producer\[0\]$_DFFE_PP_ moves behind spare_78_34
    eco: reserve takes spare_78_2 (NOR2x1_ASAP7_75t_R), 8.5 um from the 3 cells it joins
    eco: reserve takes spare_78_4 (INVx1_ASAP7_75t_R), 3.1 um from the 2 cells it joins
    eco: 10 nets to route again
    eco: 259399 instances (revision A 259399), 0 added, moved or resized
    eco: 0 router violations

2 Cause and fix
---------------

The first respin on layout_021, with the script of revb_009, left the space
check 5.2 ps short of the AXI master's address register. ``reserve_room``
is a register that revision A keeps but does not read, and its only long
wire is its scan hop to ``post_producer[0]``, 32 um away. Once the NOR2
read the same output, that wire gave the register 145 ps from clock to
output::

    3  144.9  641.3 ^ u_resp_poster.reserve_room$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    1   37.3  678.7 v spare_78_2/Y (NOR2x1_ASAP7_75t_R)
    1   24.4  703.1 ^ spare_78_4/Y (INVx1_ASAP7_75t_R)
    ...
                -5.2   slack (VIOLATED)

The script now moves every scan input more than 10 um from the room
register behind a spare BUFx2 beside it. The scan chain keeps its order
and sense, and the scan shift check passes on revision B's netlist.

3 Figures
---------

Slack through the touched nets, by the flow's own timer on extracted wires,
in ps, as the script reports the worst path through each net:

==============================  =======  =======  =======  =======
Net                             Setup A  Setup B  Hold A   Hold B
==============================  =======  =======  =======  =======
Abort report (``_031677_``)     568.9    516.1    43.3     63.3
Space check (``_044402_``)      113.4    40.3     100.4    115.0
Same, without the buffer        113.4    -5.2     100.4    115.2
==============================  =======  =======  =======  =======

The final report of revision B reads setup +14.6 ps and hold +14.0 ps, the
figures of revision A, with 124,188 placed cells.

4 Checks run
------------

==================================  ==========================================
Check                               Result
==================================  ==========================================
GDS layers against revision A       passed, 259,399 placements equal, 402
                                    metal or via shapes removed and 484 added
Same comparison, one flop moved     failed as it must
Equivalence with the patched RTL    proved, exit 0, 26 s
Sign-off command, frozen            passed, 7 of 7 items
Scan shift, revision B's netlist    passed, 16 chains, 28,029 scan flops
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,560 spare and tie
                                    cells in the map; slow view +14.67 ps
                                    setup, -10.81 ps hold
==================================  ==========================================
