..  ==========================================================================
..  layout_017.rst : gate groups in the scan chains, port registers ungated
..  ==========================================================================

layout_017: gate groups in the scan chains, port registers ungated
==================================================================

layout_017 is layout_016's RTL and flow with two changes. The scan chains
keep the registers behind each clock gate together (commit 4e39f24), and
the registers on port paths keep their hold multiplexers instead of a clock
gate (commit 79d1b3b). It was built by ``make final`` from a clean checkout
of commit 4e39f24. The RTL is that of layout_016.

1 Cause
-------

layout_016 took 11,953 hold buffers against 5,707 on layout_015, before the
clock gates. The buffers were sorted by the pins that they end at, and the
shift paths into the scan inputs took 5,441 of them, against 1,678 on
layout_015. The chains were cut by location alone, so consecutive flops
often hung on different gates, and each gate's branch of the tree arrives
at its own time. The shift hops of layout_016 are listed below by the
clocks of their two flops::

    hop                          hops    hold buffers
    same gate                    5,277     155
    one gate to another          7,857   3,255
    ungated to ungated           9,963     940
    ungated to gated               749     682
    gated to ungated               794     362

A first trial with the new chain order (section 2) had 115,717 instances,
but the project's clock check failed on the port registers' spread at the
slow corner::

    clk           25446        481.8        512.7        550.2       68.3     2381       32.2 FAIL
      farthest port register from the mean (518.0 ps): u_resp_poster.pin_data[0]$_DFFE_PP_

All twelve registers behind the gate of ``pin_data[0]`` to ``[11]`` were 30
to 32 ps late, and every other port register lay within 22 ps of the mean.
The clock tree stage moves a late port register to a leaf near the mean,
but only an ungated one, since a gated register has to stay on its gate's
branch. Of the 2,381 port registers of ``clk``, 1,124 in the AXI master,
the descriptor link and the completion pin register were behind gates
that synthesis had put in.

A second trial moved the clock input of each gate that holds port
registers to a tree net of the right arrival instead. It moved 40 gates,
six of them onto one leaf net, and the spread rose to 59.1 ps. It was not
kept.

2 Fix
-----

The stitching after global placement (``flow/scan_stitch.tcl``) groups the
scan flops by the net of their clock pin where a gate drives it, and every
other flop forms a group of its own. Groups go into the 15 columns of the
``clk`` chains by their centres, and each chain runs through its groups in
the same serpentine order as before, group by group.

Synthesis names the port registers under ``-except`` of its clock gating
(``tools/synth.tcl``), so that they keep their hold multiplexers and stay
on the ungated tree. The cost is 843 cells of synthesis (88,935 against
88,092) and 97 fewer gates (1,110 from synthesis over 11,874 bits, and the
pass-through's two).

3 Figures
---------

The figures of each stage are given below, by the flow's own timer with the
sign-off aim. Placement slacks use ideal clocks and come before the repair
of the clock tree stage.

==================  =======  ========  =======  ========  ========  =====
Stage               WNS ps   TNS ps    Hold ps  Cells     Area um2  SLVT
==================  =======  ========  =======  ========  ========  =====
layout_016 place    -139.0   -2059     -6.0     104,182   17,017    8.9%
layout_016 cts      -1.3     -2.8      13.9     117,811   18,278    4.3%
layout_016 final    15.4     0         13.9     121,718   18,587    7.5%
layout_017 place    -59.9    -848      -6.2     106,199   17,154    8.2%
layout_017 cts      1.2      0         13.4     113,037   17,846    4.2%
layout_017 final    11.1     0         12.6     114,652   17,994    5.8%
==================  =======  ========  =======  ========  ========  =====

The hold buffers of the final layouts are listed below by the pins that
their chains end at.

==========================  ==========  ==========
Chain ends at               layout_016  layout_017
==========================  ==========  ==========
Scan input (SI)             5,441       1,272
Data input (D)              1,921       1,138
Other logic                 2,858       2,089
SRAM inputs                 725         755
Scan enable (SE)            891         261
Ports                       117         7
All                         11,953      5,522
==========================  ==========  ==========

After the tree, 7,641 endpoints missed hold before repair, against 12,181.
Shift hops between two gates fell from 7,857 to 794, and hops inside one
gate's group took 4 buffers over 11,756 hops. The tree has 2,027 clock
buffers (layout_016: 2,683), a latency of 452.4 to 482.6 ps and a skew of
30.2 ps. The repair after routing kept one round::

    [INFO RCX-0910] Routed: setup slack -26.697, total -60.815, hold slack 10.215, pins at or over limits 129.
    [INFO RCX-0911] Round 1 kept: setup slack 11.436, total 0.000, hold slack 12.621, pins at or over limits 0.

Detailed routing ended with no violation.

The chains are no longer of equal length. A gate's group goes whole into
one chain, and chains 9 and 10 hold 1,474 and 1,846 flops around the
pass-through's first stage, whose gate drives 592 flops. The longest chain
sets the shift time, 11% over chains of equal length.

The placed WNS at seven densities is given below, from the same netlist and
flow. The worst path at the flow's density ends at ``reserve_room`` again,
and the second worst at ``u_wdata.job_count[2]``. Each draw has another
worst group (the configuration read-back from the completion pin register,
the poster's producer and room arithmetic, a bank's head entry). The same
draws with the new chain order and layout_016's netlist, placed in a
scratch build, gave a mean of -127.4 ps, that of layout_016 itself.

=======  ==========================  ==========================
Density  WNS / TNS ps                WNS without reserve_room
=======  ==========================  ==========================
0.59     -159.8 / -1,557             -159.8
0.60     -144.7 / -2,028             -144.7
0.61     -188.8 / -1,861             -188.8
0.62     -59.9 / -848                -51.3
0.63     -191.0 / -2,725             -148.5
0.64     -139.8 / -1,893             -139.8
0.65     -188.5 / -3,750             -171.2
Mean     -153.2                      -143.4
=======  ==========================  ==========================

The single draws scatter by about 50 ps, so the mean of seven has an
uncertainty of about 20 ps, and the difference from layout_016's -126.9 ps
is within twice that. It was not examined further.

4 Checks run
------------

The project's own checks on layout_017 are listed below.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Floorplan check, placed and final   all passed (82 spare clusters, farthest
                                    flop 21.2 um)
Layout targets                      all met (SLVT 8.2% placed, 5.8% final,
                                    62.6% after the first placement, spares
                                    3.35% placed and 3.19% final)
Clock tree, routed                  port spread 17.7 ps (slow) and 11.9 ps
                                    (fast) of 30, passed
Clock tree, negative                a limit of 0 ps failed, as it must
Flow gate                           passed (setup +11.1 ps, hold +12.6 ps)
Scan shift, final netlist           passed, 16 chains, 25,150 scan flops
Scan shift, negative                failed as it must on a copy with one scan
                                    input tied low, and on one with a clock
                                    gate's test enable tied low
Four-state reset check              passed on the synthesized and final
                                    netlists
Equivalence with the RTL            synthesized and routed netlists proved
                                    equal (30 s and 32 s), with the gates'
                                    hints
Drop at the bumps, flow's activity  2.92% VDD, 2.11% VSS (3%)
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,346 spare and tie
                                    cells in the map; slow view +11.12 ps
                                    setup, +0.49 ps hold
==================================  ==========================================

The hand-off's slow view session, which times the inputs without their
driving cell, now reads +0.49 ps of hold (layout_016: -7.56 ps at
``pt_in_data[47]``). The key write queue run, the retime check and the room
proof ran on the RTL of commit 2e99f1e, which layout_017 keeps unchanged,
and were not run again.

The whole sign-off of layout_017, ``full021``, failed one check: twelve
registers read a clock slew of up to 64.5 ps at TT, over the limit of 60,
on a leaf that the clock tree stage had also given two SRAM clock pins
(``signoff_full021.rst``). layout_018 is layout_017 with each SRAM clock
pin on a leaf of its own.
