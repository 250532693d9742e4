..  ==========================================================================
..  layout_004.rst : six banks, bump-fed grid, gated scan outputs
..  ==========================================================================

layout_004: six banks, synthesis to GDS
=======================================

The RTL was taken at six banks (the default of ``BANKS``, which synthesis
no longer overrides) through every stage to GDS. The response poster's RTL
was still being edited during the run, and the netlist is the one
synthesized at 22:48 from the working copy of that time. The run also
changed the power grid, the key SRAM row, the scan outputs, the spare share
and the clock pins of the port registers and SRAMs. Placement, the clock
tree and both reset and scan checks pass. Timing fails at the final stage,
and the drop at the bumps is over 3%.

1 Synthesis and floorplan
-------------------------

Synthesis gave 100,381 cells, 23,290 of them registers, in 14,177 um2 of
cells beside 17,673 um2 of SRAM (19 macros), and estimated the clock missed
by 62 ps on a path from ``axi_awready`` into the poster. The die is
340.38 x 172.19 um and the core 336.31 x 167.94 um (2.003:1), at 63.3% of
cells and macros over the core after the first placement.

With an odd number of banks on each side, the last body and key of a side
had no partner. Each such macro now gets a channel of its own on its pin
edge. In the first trial it abutted its neighbour's back, and the router
found no access to 534 of its pins.

The key SRAMs stand one channel (19 um, 15 um of rows) above their bodies.
On the north edge they would have stood 42 um away at this height and
about 80 um at 12 banks. Above the keys, 22 um of rows remain.

2 Power grid
------------

At 238 mW (slow corner, the flow's activity) over 0.0586 mm2, each of the
28 bumps of a rail carries about 13 mA. M8 and M9 have about 0.36 ohm a
square, and their width is capped at 2 um. The mesh therefore takes a third
of each layer for each rail (1.8 um straps at 5.6 um), which gives an
effective 1.1 ohm a square. A point feed into a 50 um cell of that sheet
drops about I x R / 2 pi x ln(25 um / 1 um), or 8 mV, which is 1.2%. Most
of the rest was local, in rails that ran up to 2.7 um to a via stack, so M5
now comes every 2.7 um. M6 every 2.7 um and M7 every 5.4 um lowered the
drop further, but global routing then ran short of M6 tracks, and with M7
at 5.4 um the detailed router ended with 402 violations. Both stay at
their former pitch.

The grid analysis now feeds the supplies at the sign-off configuration's
bump points (``make ir-drop``). These are one point a bump on the nearest
M9 strap, 50 um apart for each rail. The array is now centred on the die.
From the die's corner, the top 47 um of the die had no bump row, and the
drop there was twice that elsewhere.

The drop on each rail after each step is given in the table below, at the
placement unless marked final.

===========================================  ===========  ===========
Grid and feed                                VDD          VSS
===========================================  ===========  ===========
Former grid, array from the corner           10.01%       10.50%
M8 and M9 at a third, array from the corner  5.91%        6.21%
The same, array centred                      5.13%        5.29%
M5 every 2.7 um                              3.22%        3.42%
This run, final (238 mW)                     3.60%        3.30%
This run, final, flat 0.2 activity (148 mW)  2.75%        2.59%
This run, final, stock report's model        2.54%        2.45%
===========================================  ===========  ===========

The worst points in the final analysis lie in the centre, beside the TMF
table (20.7 mV) and in dense logic. Elsewhere the drop is 8 to 15 mV. The
flow's activity runs XOR trees up to 96 toggles a cycle (0.1 mW for one
XOR2), and these make the spots at the placement. A flat rate removes them.

3 Scan, spares and clock
------------------------

The scan stitch now drives each ``scan_out`` through an AND2 of the chain's
last output and ``scan_en``, so that the port is low in functional mode, as
in the RTL. The floorplan check follows that gate, and the scan enable
through buffers and pairs of inverters. All 23,290 flops lie on 16 chains
(15 of 1,537 or 1,538 on clk, 221 on pcie_clk).

Spares are sized to 3.3% of the cell area. This gave 67 clusters of 4,355
cells, 3.37% at the placement and 3.20% of the final cell area, with no
flop more than 22.5 um from a cluster.

After the tree, each port register more than 12 ps from the mean of its
clock's port registers moves to the nearest leaf net whose registers arrive
within 6 ps of it (25 moved). The SRAM clock pins now take the leaf whose
buffer stands nearest the pin, not the leaf of the nearest register. On the
tree database the clock check reads the figures below.

================================  ============  ============
Figure (clk)                      Before        After
================================  ============  ============
Port spread, slow / fast (ps)     69.2 / 58.6   25.7 / 18.3
Latency, slow (ps)                470-547       470-508
Skew, slow (ps)                   76.6          37.5
================================  ============  ============

The farthest port register is ``u_resp_poster.u_oq_ctx.u_macro``, whose
clock pin is on the north edge. pcie_clk spreads 0.5 ps (slow) and 1.1 ps
(fast).

4 Figures by stage
------------------

The figures of each stage are given in the table below. Placement slacks
use ideal clocks and estimated wires, and those of the final stage the
flow's own extraction.

==========  =======  ========  =======  ========  ========  =====
Stage       WNS ps   TNS ps    Hold ps  Cells     Area um2  SLVT
==========  =======  ========  =======  ========  ========  =====
Placement   -76.9    -832      -6.3     118,073   17,456    8.0%
Clock tree  2.2      0         15.0     122,505   17,921    6.6%
Final       -174.6   -5692     8.3      126,974   18,346    9.2%
==========  =======  ========  =======  ========  ========  =====

Detailed routing ended with no violation. Setup fails at the final stage
on reads of the east banks' bodies, whose registers the placer puts near
the crossbar in the centre::

    g_bank[5].u_ctx_bank.u_body.u_macro/rd_out[103] -> g_bank[5].u_ctx_bank.body_word[103]   -174.6
    g_bank[2].u_ctx_bank.next_eligible                                                       -96.2
    u_bank_xbar.cpl_body_data[113]                                                           -89.3

The worst path has 641 ps of wire from the body at x 322 um to its register
at x 127 um. Its SRAM clock arrives at 465 ps, against 394 ps at the
register. Repair after global routing reached -81 ps from -185 ps, and then
took itself back as worse in full timing.

5 Checks run
------------

==================================  ==========================================
Check                               Result
==================================  ==========================================
Floorplan check, placed DEF         all passed (utilisation 63.3%, spares
                                    3.37%, 16 chains)
Floorplan check, final DEF          all passed (spares 3.20%)
Early sign-off, placed DEF          PARTIAL, with lock, placement, exceptions,
                                    constrained and sdc passed
Layout targets, placed and final    all met
Clock tree, slow and fast           passed (25.7 and 18.3 ps of 30)
Scan shift, final netlist           SCAN SHIFT PASS, 16 chains
Four-state reset check              passed on the synthesized and the final
                                    netlist
Drop at the bumps, final            FAIL, 3.60% VDD and 3.30% VSS (3%)
Setup at the final stage            FAIL, -174.6 ps
==================================  ==========================================

6 Open
------

Timing at the final stage and the drop at the bumps both remain open. The
body read registers of the outer banks must stay beside their SRAMs, or the
bodies move toward the centre. The drop needs either feed points under the
whole of each bump pad, as a 16 um pad covers three straps of its rail, or
less power than the flow's activity gives. Sign-off's own power and drop
checks (``--only power,ir``) were started once and stopped when the layout
changed under them, and were not run on this layout. Equivalence of the
final netlist, the full sign-off and the negative checks were not run. The
drop also depends on where the package's bump array falls on the block.
