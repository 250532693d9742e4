..  ==========================================================================
..  layout_008.rst : revision A at RTL freeze
..  ==========================================================================

layout_008: revision A at RTL freeze
====================================

layout_008 is the flow on the frozen RTL (commit 5e390ee), whose only change
after layout_007 is the poster's ``reserve_room`` register. Revision A does
not read it, and revision B's outbound reserve joins it to the space check
with one spare gate.

1 Changes
---------

The first run of this RTL lost the register: synthesis kept it, but the
floorplan's removal of dead logic took it with 10 cells of its cone::

    Removed 11 unused instances and 11 unused nets.

The scan swap now holds the register untouched until the scan stitch, which
gives it a load. A first try held it through the whole flow and stopped
the stitch, since an untouched cell can't be connected::

    [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance u_resp_poster.reserve_room$_DFF_P_

The same run showed that a changed hook did not start the stock flow's
stages again, as they follow their databases' dates. The layout's settings,
hooks and constraints are now hashed before the floorplan.

At the freeze the outline was fixed as the utilisation of 60% had given it
(``DIE_AREA`` and ``CORE_AREA``), and the layout tool was pinned to 8
threads for every run. The run with the fixed outline repeated the run
before it figure for figure.

2 Figures
---------

The figures of each stage are given below, by the flow's own timer with the
sign-off aim. Placement slacks use ideal clocks.

==================  =======  ========  =======  ========  ========  =====
Stage               WNS ps   TNS ps    Hold ps  Cells     Area um2  SLVT
==================  =======  ========  =======  ========  ========  =====
Placement           -289.5   -15607    -6.8     119,094   17,577    4.4%
Clock tree          11.0     0         13.9     124,507   18,197    7.4%
Final               0.4      0         14.1     126,425   18,378    8.6%
==================  =======  ========  =======  ========  ========  =====

Detailed routing ended with no violation. The repair after routing kept
two rounds (setup +0.61 ps, hold +14.1 ps, no pin at a limit). The flow took
4 minutes 28 seconds from synthesis to GDS.

3 Checks run
------------

The project's own checks on this layout are listed below.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Floorplan check, placed and final   all passed (spares 3.17%, farthest flop
                                    22.4 um, 16 chains, 23,318 scan flops)
Layout targets                      all met (SLVT 4.4% placed, 8.6% final,
                                    63.3% after the first placement)
Clock tree                          passed, port spread 19.7 ps (slow) and
                                    14.0 ps (fast) of 30
Scan shift, final netlist           passed, 16 chains
Four-state reset check              passed on the synthesized and final
                                    netlists
Equivalence with the RTL            synthesized and routed netlists proved
                                    equal, about 30 s each
Drop at the bumps, flow's activity  3.37% VDD, 4.49% VSS (3%)
==================================  ==========================================

The flow's own drop analysis uses its default activity, under which the
worst VSS point is one cell in the row at the south edge beside body 3
(x 271 um, 28.3 mV). Sign-off's drop check uses the workload's activity and
judges the drop. The whole sign-off of this layout, ``full008``, was
stopped unfinished once the fault of ``layout_010.rst`` was found, and
layout_010 took its place.
