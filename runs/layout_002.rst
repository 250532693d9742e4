..  ==========================================================================
..  layout_002.rst : released RTL at 12 banks, synthesis to GDS
..  ==========================================================================

layout_002: released RTL, synthesis to GDS
==========================================

The released RTL was synthesized at 12 banks and taken through every stage
of the flow to GDS in about six minutes on four cores. The floorplan,
placement and scan checks pass on the placed DEF, and the early sign-off run
passes its constraint and tap checks.

1 Synthesis
-----------

Synthesis gave 143,163 cells, of which 31,536 are registers, in 19,390 um2
of cells beside 28,750 um2 of SRAM. This is 1.6 times the planned 89,000
cells, and above the 110,000 synthesized cells that one sign-off level on
ASAP7 is known to fit. The registers lie mostly in the banks (14,016, or
1,168 a bank), the response poster (7,760) and the queue fetch (5,101).
Synthesis estimated the clock missed by 145 ps with ideal clocks (42 ps with
trees), on a path in the poster's space check::

    u_resp_poster.u_room.d_queue[1] -> u_resp_poster.u_room.slack[0][12]

2 Floorplan and placement
-------------------------

The die is 416.55 x 210.28 um and the core 412.45 x 206.01 um, sized for 60%
of cells and macros (scan flops included) at the first placement. All 31,536
flops were swapped to scan flops and stitched into 16 chains (15 on clk of
about 2,090 flops each, 221 on pcie_clk). 95 spare clusters hold 3.1% of the
cell area, two of them beside the poster's space check, and no flop lies more
than 24.2 um from one.

The figures of each stage are given in the table below.

==========  =======  ========  =======  ==========  ========  ========
Stage       WNS ps   TNS ps    Hold ps  Cells       Area um2  SLVT
==========  =======  ========  =======  ==========  ========  ========
Placement   -179.3   -14636    -6.3     169,238     24,499    6.5%
Clock tree  2.6      0         14.4     179,778     25,569    5.7%
Final       0.3      0         3.1      184,948     26,096    8.3%
==========  =======  ========  =======  ==========  ========  ========

Placement slacks are with ideal clocks and estimated wires, those of the
final stage with the flow's own extraction. The clk tree has 32,075 sinks,
410 to 435 ps of latency and 24 ps of skew; the pcie_clk tree 221 sinks and
382 to 386 ps. Repair after the tree inserted 4,231 buffers and 8,575 hold
buffers. Utilisation of cells and macros over the core was 63.1% after
placement.

3 Routing and final
-------------------

Global routing found 769 gcell edges over their adjusted capacity, all with
free tracks, and detailed routing ended with no violation and no antenna
fault. The flow's own drop analysis at the end read 4.67% on VDD and 4.51% on
VSS at 331 mW, fed from every M9 strap; the specification's limit is 3% per
rail, so the grid needs more work before sign-off judges it at the bumps.

4 Checks run
------------

==============================  =========================================
Check                           Result
==============================  =========================================
Floorplan check, placed DEF     all passed (utilisation, keep-outs, pin
                                sides, orientation, layers, 16 chains,
                                spares)
Floorplan check, moved pin      failed on axi_awvalid, as it must
Early sign-off, placed DEF      PARTIAL: lock, placement, exceptions,
                                constrained and sdc passed
==============================  =========================================

The floorplan check first failed on chain 8, whose last flop drives its scan
output through a CKINVDCx20 that synthesis had chosen as a plain inverter;
the check now follows such inverters too, and then passed.

Not run: the full sign-off, equivalence of the routed netlist, a scan shift
simulation and any check of the GDS.
