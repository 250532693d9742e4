..  ==========================================================================
..  layout_003.rst : response poster changes, synthesis to GDS
..  ==========================================================================

layout_003: response poster changes
===================================

The RTL changed in the response poster after layout_002 and the flow was run
again from synthesis to GDS, unchanged, in seven minutes on four cores.

1 Figures
---------

Synthesis gave 144,538 cells, 31,609 of them registers. It estimated the clock
missed by 101 ps with ideal clocks, on a path that starts at an input port
and is not registered at the pin::

    axi_wready -> u_resp_poster.u_wdata.fifo_count[2]

The figures of both runs are compared in the table below.

==========================  ================  ================
Figure                      layout_002        layout_003
==========================  ================  ================
Synthesized cells           143,163           144,538
Die (um)                    416.6 x 210.3     417.1 x 210.6
Placement WNS / TNS (ps)    -179 / -14636     -116 / -1646
Placement SLVT              6.5%              15.6%
Clock tree WNS / hold       2.6 / 14.4        2.5 / 15.0
clk latency, skew (ps)      410-435, 24       421-455, 34
Hold buffers                8,575             8,037
Final WNS / TNS / hold      0.3 / 0 / 3.1     18.4 / 0 / 11.5
Final cells                 184,948           182,251
Final area (um2)            26,096            25,964
Final SLVT                  8.3%              8.8%
Router violations           0                 0
Flow's drop, VDD / VSS      4.67% / 4.51%     5.22% / 4.87%
==========================  ================  ================

2 Checks
--------

The floorplan check passed on the placed and on the final DEF, with all
31,609 flops on 16 chains and 96 spare clusters (3.14% of the cell area, no
flop farther than 23.0 um from one); the check failed on a copy with
axi_awvalid moved to the west edge, as it must. The early sign-off on the
placed DEF (``make early``, seven minutes) ended SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passed in both modes::

    PASS  exceptions   3 of 3 items passed, 411 s
    PASS  constrained  19 of 19 items passed, 412 s
            note: timed by set_max_delay alone, with no port budget: pcie_rst_n, rst_n
    PASS  sdc          21 of 21 items passed, 414 s

3 Open
------

The flow's own drop analysis stays above the 3% limit of the specification on
both rails. The clock skew of clk rose to 34 ps, over the 30 ps bound given to
the tree builder. Neither the full sign-off nor the equivalence check was run.
