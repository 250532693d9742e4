..  ==========================================================================
..  layout_016.rst : revision A with clock gates from synthesis
..  ==========================================================================

layout_016: revision A with clock gates from synthesis
======================================================

layout_016 is layout_015's RTL and flow with two changes. Synthesis turns
every enable shared by 12 register bits or more into a clock gate in place
of a hold multiplexer at each bit (commit 0c0081e), and the floorplan step
joins the test enable of each such gate to ``scan_en`` (commit 689c880).
The spare clusters of the two respin points now stand at the registers that
revision B joins, and ``reserve_room`` is placed beside ``seg_enable``
(commit 8aff8f5). It was built by ``make final`` from a clean checkout of
commit 8aff8f5. The RTL is that of layout_015.

1 Cause
-------

layout_015 placed 132,057 instances against the plan's 85,000 at the
lowest bank count. ``scripts/netlist_census.py`` on its synthesized netlist
shows why: 25,150 registers, 24,895 inverters (the kit's scan flops have only
an inverted output) and 14,911 AO32 cells, mostly the hold multiplexers of
the 15,681 register bits with an enable. The per-queue arrays of the poster
and the fetch hold 5,888 of the register bits::

    kind          cells
    DFFHQN        25150
    INV           24895
    AO32          14911

    u_resp_poster: largest register groups
      u_room.slack[][]                                832
      last_index[][]                                  768
      producer[][]                                    768
      consumer[][]                                    768
      u_coalesce.deadline[][]                         704

2 Fix
-----

Synthesis with ``-min_bits 12`` put in 1,207 gates over 12,998 register
bits, for 88,092 cells against 106,034. With ``-min_bits 4`` it gave 2,588
gates and 87,531 cells, with 8 it gave 2,077 and 87,943: the smaller sets
save few cells for twice the gates in the clock tree. The gates' test
enables are tied in the netlist, so in shift their registers would see no
clock. The floorplan step joins them to ``scan_en``::

    scan: 25150 flops swapped to scan flops
    scan: 1207 clock gate test enables joined to scan_en, 0 tie cells removed

The first layout with the gates (689c880) reached +10.4 ps setup and +11.5
ps hold, but revision B's respin on it missed setup by 75.9 ps. The
reserve change took a NOR2 115 um from the cells it joins, and read
``reserve_room``, which nothing reads in revision A, so that the placer had
left it far from the space check's loads. Its output wire took 21.6 fF::

    u_resp_poster.reserve_room$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   21.6 fF  336.5 ps slew  232.7 ps
    ...
    -75.9   slack (VIOLATED)

Commit 8aff8f5 puts the two extra spare clusters at ``seg_enable`` and at
the crossbar's ``cpl_body_abort``, and places ``reserve_room`` beside
``seg_enable`` after global placement. The respin then takes spares 15 and
12 um from the cells it joins, and the changed path has +173.8 ps
(``revb_006.rst``). The moved register's own input wire is repaired by the
flow, but it is the worst path of the placed layout at the flow's density
(-139.0 ps, section 3).

Without the hold multiplexers, the gated registers' inputs lost their
shortest delay, and hold repair took more cells: 12,181 endpoints with hold
misses after the tree against 5,786 on layout_015, and 11,900 hold buffers
in the final netlist against 5,707. The tree puts a clock buffer behind
every gate (2,683 clock buffers against 1,041). Net of these, the final
layout has 10,339 fewer instances.

3 Figures
---------

The figures of each stage are given below, by the flow's own timer with the
sign-off aim. Placement slacks use ideal clocks and come before the repair
of the clock tree stage.

==================  =======  ========  =======  ========  ========  =====
Stage               WNS ps   TNS ps    Hold ps  Cells     Area um2  SLVT
==================  =======  ========  =======  ========  ========  =====
layout_015 place    -49.4    -465      -5.5     125,041   18,632    5.9%
layout_015 cts      4.2      0         13.7     130,283   19,242    4.0%
layout_015 final    11.9     0         13.0     132,057   19,409    4.5%
layout_016 place    -139.0   -2059     -6.0     104,182   17,017    8.9%
layout_016 cts      -1.3     -2.8      13.9     117,811   18,278    4.3%
layout_016 final    15.4     0         13.9     121,718   18,587    7.5%
==================  =======  ========  =======  ========  ========  =====

The repair after routing kept two rounds::

    [INFO RCX-0910] Routed: setup slack -25.721, total -176.818, hold slack 11.688, pins at or over limits 147.
    [INFO RCX-0911] Round 1 kept: setup slack 6.529, total 0.000, hold slack 13.926, pins at or over limits 0.
    [INFO RCX-0911] Round 2 kept: setup slack 15.421, total 0.000, hold slack 13.926, pins at or over limits 0.

The tree's skew was 31.7 ps (latency 489.2 to 520.9 ps), against 24.0 ps on
layout_015. Detailed routing ended with no violation.

The placed WNS at seven densities is given below, from the same netlist and
flow (``placed_draws.rst`` has layout_015's). At four densities the worst
path ends at ``reserve_room``, whose placement section 2 explains; the
second column gives the worst path that does not.

=======  ==========================  ==========================
Density  WNS / TNS ps                WNS without reserve_room
=======  ==========================  ==========================
0.59     -87.8 / -523                -53.9
0.60     -204.8 / -1,556             -204.8
0.61     -197.8 / -1,492             -122.3
0.62     -139.0 / -2,059             -112.1
0.63     -58.0 / -1,349              -58.0
0.64     -127.2 / -1,432             -56.5
0.65     -73.8 / -1,587              -73.8
Mean     -126.9                      -97.3
=======  ==========================  ==========================

4 Tried and not kept
--------------------

The layout's dont-use list was also tried without the HB delay cells, which
the platform's pattern ``*xp*`` bars, on top of this layout's commits (kept
on no branch that lands). Hold repair then took 7,843 cells in place of
11,900, the final layout had 114,790 instances, setup +10.7 ps and hold
+14.2 ps, and the placed WNS over the seven densities was -82.5 ps in the
mean (-21.9 ps at 0.62). Its tree had 54.2 ps of skew, and the project's
clock check failed on the port registers' spread at the slow corner::

    clk           25416        446.0        479.5        524.2       78.2     2381       32.2 FAIL

It was not taken to sign-off this session.

5 Checks run
------------

The project's own checks on layout_016 are listed below.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Floorplan check, placed and final   all passed (84 spare clusters, farthest
                                    flop 21.4 um)
Layout targets                      all met (SLVT 8.9% placed, 7.5% final,
                                    62.3% after the first placement, spares
                                    3.34% placed and 3.05% final)
Clock tree, routed                  port spread 26.0 ps (slow) and 14.9 ps
                                    (fast) of 30, passed
Clock tree, negative                a limit of 0 ps failed, as it must
Flow gate                           passed (setup +15.4 ps, hold +13.9 ps)
Scan shift, final netlist           passed, 16 chains, 25,150 scan flops,
                                    with every gate's test enable on scan_en
Scan shift, negative                failed as it must on a copy with one scan
                                    input tied low, and on one with a clock
                                    gate's test enable tied low (commit
                                    e169229, run on this netlist)
Four-state reset check              passed on the synthesized and final
                                    netlists
Equivalence with the RTL            synthesized and routed netlists proved
                                    equal (28 s and 29 s), with the gates'
                                    hints
Drop at the bumps, flow's activity  2.91% VDD, 2.10% VSS (3%)
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,284 spare and tie
                                    cells in the map; slow view +17.86 ps
                                    setup, -7.56 ps hold
==================================  ==========================================

The flow's own drop analysis, with its default activity, now reads under
3% on both rails (layout_015: 3.38% and 3.22%). The hand-off's slow view
session times the inputs without their driving cell, and there the
pass-through's first stage, behind its own clock gate, misses hold by up
to 7.56 ps from ``pt_in_data[47]`` (layout_015: +6.78 ps). Sign-off times
the same ports with their driving cell. The key write queue run, the
retime check and the room proof ran on the RTL of commit 2e99f1e, which
layout_016 keeps unchanged, and were not run again.
