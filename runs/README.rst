..  ==========================================================================
..  README.rst : layout runs of pqi_engine
..  ==========================================================================

Runs
====

Each run below decided something about the flow or the design, and has a
record of its own in this folder. Slacks are in ps at the slow corner for
setup and over both corners for hold, as the flow's own timer reports them
with its estimated or extracted parasitics; sign-off extracts afresh. Area is
the standard-cell area without taps and fill. Every figure rests on the
typical-only SRAM views and is an estimate.

1 Table
-------

The table lists each run with the last stage it reached.

=================  ============  =======  ========  =======  ==============  =====  ========
Run                Stage         WNS      TNS       Hold     Overflow        DRC    Area um2
=================  ============  =======  ========  =======  ==============  =====  ========
layout_001         route         n/a      n/a       n/a      none            3      n/a
layout_002 place   placement     -179.3   -14636    -6.3     n/a             n/a    24499
layout_002 cts     clock tree    2.6      0         14.4     n/a             n/a    25569
layout_002 final   final         0.3      0         3.1      none            0      26096
layout_003 place   placement     -115.9   -1646     -6.3     n/a             n/a    24603
layout_003 cts     clock tree    2.5      0         15.0     n/a             n/a    25568
layout_003 final   final         18.4     0         11.5     none            0      25964
layout_004 place   placement     -76.9    -832      -6.3     n/a             n/a    17456
layout_004 cts     clock tree    2.2      0         15.0     n/a             n/a    17921
layout_004 final   final         -174.6   -5692     8.3      none            0      18346
layout_005 place   placement     -143.7   -3560     -6.3     n/a             n/a    17558
layout_005 cts     clock tree    -105.8   -285      2.4      n/a             n/a    18107
layout_005 final   final         -145.3   -13791    -5.4     none            0      18502
ci_552a14a final   final         -235.3   -7046     9.0      none            0      18430
layout_006 place   placement     -158.2   -2234     -6.0     n/a             n/a    17642
layout_006 cts     clock tree    -1.8     -1.8      13.9     n/a             n/a    18087
layout_006 final   final         0.4      0         11.9     none            0      18273
layout_007 place   placement     -105.4   -9208     -5.9     n/a             n/a    17585
layout_007 cts     clock tree    -0.9     -2.4      13.8     n/a             n/a    18168
layout_007 final   final         0.9      0         13.9     none            0      18400
layout_008 place   placement     -289.5   -15607    -6.8     n/a             n/a    17577
layout_008 cts     clock tree    11.0     0         13.9     n/a             n/a    18197
layout_008 final   final         0.4      0         14.1     none            0      18378
layout_009 place   placement     -121.6   -3351     -6.4     n/a             n/a    17713
layout_009 cts     clock tree    2.2      0         13.6     n/a             n/a    18244
layout_009 final   final         1.2      0         14.0     none            0      18434
layout_010 place   placement     -132.7   -3595     -6.4     n/a             n/a    17725
layout_010 cts     clock tree    -0.5     -0.5      13.7     n/a             n/a    18160
layout_010 final   final         0.7      0         12.4     none            0      18379
layout_011 final   final         11.6     0         12.4     none            0      18379
revb_002           respin        11.6     0         12.4     none            0      18379
layout_012 place   placement     -210.7   -8243     -6.1     n/a             n/a    17642
layout_012 cts     clock tree    -5.8     -20.6     11.4     n/a             n/a    18169
layout_012 final   final         18.0     0         12.0     none            0      18370
revb_003           respin        18.0     0         12.0     none            0      18370
layout_013 place   placement     -181.4   -11429    -6.2     n/a             n/a    18395
layout_013 cts     clock tree    -4.8     -4.8      13.8     n/a             n/a    18951
layout_013 final   final         -229.1   -36069    12.2     none            0      19336
layout_014 place   placement     -123.4   -6349     -5.4     n/a             n/a    18362
layout_014 cts     clock tree    -1.5     -2.4      13.9     n/a             n/a    18902
layout_014 final   final         11.7     0         12.0     none            0      19095
revb_004           respin        11.7     0         12.0     none            0      19095
layout_015 place   placement     -49.4    -465      -5.5     n/a             n/a    18632
layout_015 cts     clock tree    4.2      0         13.7     n/a             n/a    19242
layout_015 final   final         11.9     0         13.0     none            0      19409
revb_005           respin        11.9     0         13.0     none            0      19409
layout_016 place   placement     -139.0   -2059     -6.0     n/a             n/a    17017
layout_016 cts     clock tree    -1.3     -2.8      13.9     n/a             n/a    18278
layout_016 final   final         15.4     0         13.9     none            0      18587
revb_006           respin        15.4     0         13.9     none            0      18587
layout_017 place   placement     -59.9    -848      -6.2     n/a             n/a    17154
layout_017 cts     clock tree    1.2      0         13.4     n/a             n/a    17846
layout_017 final   final         11.1     0         12.6     none            0      17994
layout_018 cts     clock tree    4.8      0         -0.2     n/a             n/a    18045
layout_018 final   final         10.9     0         13.6     none            0      18185
revb_007           respin        10.9     0         13.6     none            0      18185
layout_019 place   placement     -53.4    -349      -6.4     n/a             n/a    17124
layout_019 cts     clock tree    -2.1     -4.5      14.5     n/a             n/a    17898
layout_019 final   final         12.4     0         14.1     none            0      18098
revb_008           respin        12.4     0         14.1     none            0      18098
layout_020 place   placement     -82.6    -500      -6.1     n/a             n/a    18123
layout_020 cts     clock tree    5.8      0         12.6     n/a             n/a    18879
layout_020 final   final         11.4     0         13.9     none            0      19042
revb_009           respin        11.4     0         13.9     none            0      19042
layout_021 place   placement     -76.7    -498      -6.3     n/a             n/a    18668
layout_021 cts     clock tree    -2.0     -23       12.9     n/a             n/a    19595
layout_021 final   final         14.6     0         14.0     none            0      19782
revb_010           respin        14.6     0         14.0     none            0      19782
=================  ============  =======  ========  =======  ==============  =====  ========

2 Records
---------

``layout_001.rst``
    First routed layout of the RTL before its release to layout: three
    router violations at the clock pins and at the stacked SRAMs.

``layout_002.rst``
    The released RTL at 12 banks, from synthesis to GDS.

``layout_003.rst``
    The same flow on the RTL after changes to the response poster.

``layout_004.rst``
    Six banks, a grid fed at the bumps, keys beside their bodies, gated
    scan outputs and balanced port clocks. Setup and the drop still fail.

``layout_005.rst``
    Bank read registers held in regions beside their SRAMs. The read paths
    pass, and setup now fails on the crossbar's body data. Not kept.

``layout_006.rst``
    Syndrome beside each bank, a shorter pending choice and index sums, and
    every step aimed at sign-off's timing. Setup met at the final stage in
    layout_006 and layout_007.

``layout_008.rst``
    The frozen RTL with the register kept for revision B, the outline fixed
    and the thread count pinned.

``layout_011.rst``
    The poster's doorbell retry fixed, a spare cluster added where flops
    lay too far from one (layout_009) and a setup margin for the repair
    after routing (layout_010). Superseded by layout_012.

``revb_002.rst``
    Revision B respun on layout_011 from spare cells.

``layout_012.rst``
    The clock routed on M5 and up, the layers that its estimates assume.
    The port spread on the routed layout falls from 33.6 to 23.5 ps.
    Superseded by layout_014.

``revb_003.rst``
    Revision B respun on layout_012 from the same spare-cell script.

``placed_paths.rst``
    Placed setup of the release before and after the split registers, each
    placed at three densities, with the failing paths grouped.

``layout_013.rst``
    The split registers, routed: setup missed by 229.1 ps on the fetch's
    doorbell lookup. Not kept.

``layout_014.rst``
    The split registers with the fetch's doorbell queue registered one-hot,
    and key write queues of 8 entries. Superseded by layout_015.

``revb_004.rst``
    Revision B respun on layout_014. The script now also moves the loads of
    an inverter that the space check shares with the hold loop.

``placed_draws.rst``
    Placed setup of the release, the synthesis aim and the kept RTL, each
    placed at seven densities, with the changes tried and not kept.

``layout_015.rst``
    Synthesis aimed at 85% of the period, the poster's and banks' late
    selects taken off their registers, an SRAM's clock leaf buffer at full
    size, input port buffers held after the tree's repair, and registers
    moved to a leaf within 15 um. Placed at -49.4 ps. Superseded by
    layout_016.

``revb_005.rst``
    Revision B respun on layout_015 by the script of revb_004.

``layout_016.rst``
    Clock gates from synthesis on every enable of 12 register bits or
    more, their test enables joined to scan_en, and the spare clusters of
    the respin points at the registers that revision B joins: 121,718
    placed instances, 10,339 fewer than layout_015. The HB delay cells
    for hold repair were tried and not kept. Superseded by layout_017.

``revb_006.rst``
    Revision B respun on layout_016. The reserve change takes a NOR2 and
    an inverter from the cluster beside ``seg_enable``.

``layout_017.rst``
    Scan chains that keep each clock gate's registers together, and port
    registers kept out of the clock gating: 5,522 hold buffers against
    11,953, and 114,652 placed instances. Its whole sign-off failed the
    clock slew at TT. Superseded by layout_018.

``layout_018.rst``
    layout_017 with each SRAM clock pin on a leaf of its own: 115,139
    placed instances. Superseded by layout_019.

``revb_007.rst``
    Revision B respun on layout_018 by the script of revb_006.

``placed_sums.rst``
    Late counts and sums rebuilt as choices between values made ahead
    (commit e074420), placed at seven densities: mean WNS -76.1 ps against
    -153.2 ps. Four placements that held the banks to their SRAMs, not
    kept.

``layout_019.rst``
    The RTL of commit e074420 with layout_018's scripts: 115,549 placed
    instances, placed at -53.4 ps. The final layout of revision A.

``revb_008.rst``
    Revision B respun on layout_019 by the script of revb_006.

``layout_020.rst``
    The RTL of commit 649821e, which mends five defects seen at the ports,
    with layout_019's scripts: 119,929 placed instances, placed at -82.6 ps.
    The final layout of revision A.

``revb_009.rst``
    Revision B respun on layout_020 by the script of revb_006.

``layout_021.rst``
    The RTL of commit 2dc4f0e, whose AXI master tracks 32 PI write-backs,
    keeps up to 63 writes open and gives the CI write-back a turn, with
    layout_020's scripts: 124,188 placed instances, placed at -76.7 ps.
    The final layout of revision A.

``revb_010.rst``
    Revision B respun on layout_021. The script now moves a far scan input
    of the room register behind a spare buffer, without which the space
    check missed by 5.2 ps.

``signoff_full007.rst``
    Whole sign-off of layout_007: SIGNOFF PASS, 28 checks.

``signoff_full011.rst``
    Whole sign-off of layout_011: SIGNOFF PASS, 28 checks, port skew
    32.2 ps.

``signoff_full012.rst``
    Whole sign-off of layout_012: SIGNOFF PASS, 28 checks, port skew
    24.9 ps. ``signoff.csv`` holds the recorded figures of full012 and
    revb_full003.

``signoff_revb_full002.rst``
    Whole sign-off of revision B on revb_002: SIGNOFF PASS, 29 checks, the
    frozen check included.

``signoff_revb_full003.rst``
    Whole sign-off of revision B on revb_003: SIGNOFF PASS, 29 checks.

``signoff_full014.rst``
    Whole sign-off of layout_014: SIGNOFF PASS, 28 checks.

``signoff_revb_full004.rst``
    Whole sign-off of revision B on revb_004: SIGNOFF PASS, 29 checks.

``signoff_full017.rst``
    Whole sign-off of 3f86b30's layout: one electrical item failed, two
    input ports without a buffer. Not kept.

``signoff_full018.rst``
    Whole sign-off of 4b96b6a's layout: the clock slew at TT failed on two
    registers far from their leaf buffer. Not kept.

``signoff_full019.rst``
    Whole sign-off of layout_015: SIGNOFF PASS, 28 checks.

``signoff_revb_full005.rst``
    Whole sign-off of revision B on revb_005 (layout_015): SIGNOFF PASS,
    29 checks.

``signoff_full020.rst``
    Whole sign-off of layout_016: SIGNOFF PASS, 28 checks, setup +22.0 ps,
    power 141.3 mW.

``signoff_revb_full006.rst``
    Whole sign-off of revision B on revb_006 (layout_016): SIGNOFF PASS,
    29 checks.

``signoff_full021.rst``
    Whole sign-off of layout_017: the clock slew at TT failed on twelve
    registers of a leaf that also clocked two SRAMs. Not kept.

``signoff_full022.rst``
    Whole sign-off of layout_018: SIGNOFF PASS, 28 checks, setup +13.1 ps,
    power 140.2 mW.

``signoff_revb_full007.rst``
    Whole sign-off of revision B on revb_007 (layout_018): SIGNOFF PASS,
    29 checks.

``signoff_full023.rst``
    Whole sign-off of layout_019: SIGNOFF PASS, 28 checks, setup +15.7 ps,
    power 140.9 mW.

``signoff_revb_full008.rst``
    Whole sign-off of revision B on revb_008 (layout_019): SIGNOFF PASS,
    29 checks.

``signoff_full024.rst``
    Whole sign-off of layout_020: SIGNOFF PASS, 28 checks, setup +10.4 ps,
    hold +13.7 ps, power 140.9 mW.

``signoff_revb_full009.rst``
    Whole sign-off of revision B on revb_009 (layout_020): SIGNOFF PASS,
    29 checks.

``signoff_full025.rst``
    Whole sign-off of layout_021: SIGNOFF PASS, 28 checks, setup +15.5 ps,
    hold +13.8 ps, power 143.6 mW, workload 7.44 / 7.50 cycles.

``signoff_revb_full010.rst``
    Whole sign-off of revision B on revb_010 (layout_021): SIGNOFF PASS,
    29 checks.
    ``signoff.csv`` holds the recorded figures of full025 and revb_full010.

``ci_552a14a``
    A dry run of the CI script in a fresh clone of commit 552a14a, on the
    RTL with the fetch and poster fixes and the layout_004 scripts: 128,228
    placed cells, SLVT 9.4%, setup -235.3 ps and hold +9.0 ps by the flow's
    timer, no router violation. No record of its own.

``ci_3f7b10d``
    A dry run of ``.ci/run`` in a fresh clone of commit 3f7b10d with an
    empty home folder: 16 of 16 steps passed in about 26 minutes, revision
    B's bench, respin and checks included. The lock step is not applicable
    in such a clone. No record of its own.

``ci_e79b0fb``
    A dry run of ``.ci/run`` in a fresh clone of commit e79b0fb with an
    empty home folder: 23 of 23 steps passed in about 45 minutes, the spill
    proof, the key write queue run, revision B's bench, respin and checks
    included. No record of its own.

``ci_eaa84dd``
    A dry run of ``.ci/run`` in a fresh clone of commit eaa84dd with an
    empty home folder: 23 of 23 steps passed in about 35 minutes, the
    layout of layout_021, revision B's respin with the scan buffer step and
    the retime check with the repaired reference included. No record of its
    own.
