..  ==========================================================================
..  layout_013.rst : the split registers, routed, setup missed
..  ==========================================================================

layout_013: the split registers, routed, setup missed
======================================================

layout_013 is the first full layout of the RTL whose bank and poster paths
are split at their registers (commit 54cd314, flow unchanged since
2a1e91a). It was not kept.

1 Cause
-------

Placement and the clock tree went as intended: -181.4 ps placed and
-4.8 ps after the tree, with no bank path among the worst. Global routing's
repair left -80.6 ps, and detailed routing -175.8 ps. The repair after
routing then traded setup for slew limits and ended at -229.1 ps::

    [INFO RCX-0910] Routed: setup slack -175.804, total -29550.250, hold slack 12.243
    [INFO RCX-0911] Round 2 kept: setup slack -228.915, total -35699.680, hold slack 12.243

Every failing endpoint was a ``u_queue_fetch.nonempty`` flag. The path runs
from the doorbell queue register through the 64-way lookup of the queue's
CI, which the RTL wrote as a priority chain, to a compare and the flag,
with a 196 ps wire on the way::

    u_queue_fetch.doorbell_queue[0]$_DFF_P_/QN       495.2
    load_slew35973/Y (BUFx2_ASAP7_75t_R)     196.2   909.2
    u_queue_fetch.nonempty[49]$_SDFFE_PP0P_/D        1425.2   -229.1 slack

2 Fix
-----

Commit 95ac6f1 registers the doorbell queue one-hot beside its binary copy,
so that the CI lookup is an AND-OR and the doorbell hit needs no decoder.
Its layout is layout_014.

3 Figures
---------

The stages are compared below (flow's timer, slow corner for setup).

==================  =======  ========  =======  ========  ========
Stage               WNS ps   TNS ps    Hold ps  Cells     Area um2
==================  =======  ========  =======  ========  ========
layout_013 place    -181.4   -11429    -6.2     125,099   18,395
layout_013 cts      -4.8     -4.8      13.8     129,986   18,951
layout_013 final    -229.1   -36069    12.2     133,488   19,336
==================  =======  ========  =======  ========  ========

Synthesis gave 104,318 cells, 24,780 of them registers. Detailed routing
ended with no violation. No check beyond the flow's own ran on this layout.
