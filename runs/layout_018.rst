..  ==========================================================================
..  layout_018.rst : each SRAM clock pin on a leaf of its own
..  ==========================================================================

layout_018: each SRAM clock pin on a leaf of its own
====================================================

layout_018 is layout_017 with one change to the clock tree stage: each SRAM
clock pin takes the nearest leaf that no other SRAM has taken (commit
e904faf). It was built by ``make final`` from a clean checkout of commit
e904faf. The RTL, the netlist and the placement are those of layout_017
(``layout_017.rst``), and the final layout of revision A.

1 Cause
-------

On layout_017 the SRAMs ``u_iu_stage.u_low`` and ``u_queue_fetch.u_iq_ctx``
had both taken ``clknet_leaf_255_clk``, the leaf nearest their clock pins,
and its twelve registers read up to 64.5 ps of clock slew at TT in the
whole sign-off full021, over the limit of 60 (``signoff_full021.rst``).

2 Figures
---------

The figures of each stage are given below, by the flow's own timer with the
sign-off aim. The placement is that of layout_017.

==================  =======  ========  =======  ========  ========  =====
Stage               WNS ps   TNS ps    Hold ps  Cells     Area um2  SLVT
==================  =======  ========  =======  ========  ========  =====
layout_017 cts      1.2      0         13.4     113,037   17,846    4.2%
layout_017 final    11.1     0         12.6     114,652   17,994    5.8%
layout_018 place    -59.9    -848      -6.2     106,199   17,154    8.2%
layout_018 cts      4.8      0         -0.2     113,146   18,045    8.4%
layout_018 final    10.9     0         13.6     115,139   18,185    8.7%
==================  =======  ========  =======  ========  ========  =====

The hold miss of 0.2 ps after the tree stage is repaired at global routing.
The repair after routing kept two rounds::

    [INFO RCX-0910] Routed: setup slack -3.799, total -3.799, hold slack 7.354, pins at or over limits 102.
    [INFO RCX-0911] Round 1 kept: setup slack 11.010, total 0.000, hold slack 13.563, pins at or over limits 1.
    [INFO RCX-0911] Round 2 kept: setup slack 11.010, total 0.000, hold slack 13.563, pins at or over limits 0.

The final layout has 5,963 hold buffers (layout_017: 5,522, layout_016:
11,953), of which 1,311 end at scan inputs, 1,312 at data inputs, 2,307 at
other logic, 771 at SRAM inputs, 223 at scan enables and 39 at ports. A
scratch timing session of the final DEF and SPEF at TT read no register
clock pin above 53.2 ps of slew. Detailed routing ended with no violation.

3 Checks run
------------

The project's own checks on layout_018 are listed below.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Floorplan check, placed and final   all passed (82 spare clusters, farthest
                                    flop 21.2 um)
Layout targets                      all met (SLVT 8.2% placed, 8.7% final,
                                    62.6% after the first placement, spares
                                    3.35% placed and 3.15% final)
Clock tree, routed                  port spread 19.3 ps (slow) and 12.5 ps
                                    (fast) of 30, passed
Clock tree, negative                a limit of 0 ps failed, as it must
Flow gate                           passed (setup +10.9 ps, hold +13.6 ps)
Scan shift, final netlist           passed, 16 chains, 25,150 scan flops,
                                    chains of 221 to 1,846 flops
Scan shift, negative                failed as it must on a copy with one scan
                                    input tied low, and on one with a clock
                                    gate's test enable tied low
Four-state reset check              passed on the synthesized and final
                                    netlists
Equivalence with the RTL            synthesized and routed netlists proved
                                    equal (33 s and 38 s), with the gates'
                                    hints
Drop at the bumps, flow's activity  2.94% VDD, 2.12% VSS (3%)
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,346 spare and tie
                                    cells in the map; slow view +8.75 ps
                                    setup, -3.06 ps hold
==================================  ==========================================

The hand-off's slow view session, which times the inputs without their
driving cell, reads -3.06 ps of hold from ``pt_in_data[459]`` into the
pass-through's first stage. Sign-off times the same ports with their
driving cell. The key write queue run, the retime check and the room proof
ran on the RTL of commit 2e99f1e, which layout_018 keeps unchanged, and
were not run again.
