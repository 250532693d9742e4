..  ==========================================================================
..  layout_005.rst : bank read registers held beside their SRAMs
..  ==========================================================================

layout_005: bank read registers beside their SRAMs
==================================================

The netlist of layout_004 was taken again from the floorplan to GDS, with
the RTL unchanged. In layout_004 the placer put the east banks' body read
registers near the crossbar, so that the SRAM output drove about 200 um of
unbuffered wire and missed setup by 174.6 ps at the final stage. The
worst path of that run was the following::

    g_bank[5].u_ctx_bank.u_body.u_macro/rd_out[103] -> g_bank[5].u_ctx_bank.body_word[103]
        rd_out[103] 239.8 ps, wire 641.2 ps, slack -174.6 ps

1 Changes
---------

The floorplan now makes one inclusive placement region for each channel
that bank SRAM pins face, between the halos of the macros on either side and
as tall as the macros. Its group holds every register whose input is driven
straight from an ``rd_out`` pin of those macros. These are the body words
(128 a bank) and the key words (34 a bank). Other cells may share the
regions.

=================  ========  ==========================  =========
Region             Banks     Box (um)                    Registers
=================  ========  ==========================  =========
sram_read_0        0, 1      20.8 2.2 35.8 86.2          256
sram_read_1        2         56.5 2.2 71.5 86.2          128
sram_read_2        3, 4      268.9 2.2 283.9 86.2        256
sram_read_3        5         304.6 2.2 319.6 86.2        128
sram_read_4        0, 1      20.8 105.2 35.8 147.2       68
sram_read_5        2         69.9 105.2 84.9 147.2       34
sram_read_6        3, 4      268.9 105.2 283.9 147.2     68
sram_read_7        5         312.4 105.2 327.4 147.2     34
=================  ========  ==========================  =========

The legaliser moves cells that belong to no group out of a region. In the
first trial, spare clusters that fell in a channel were moved away, and the
floorplan check failed with a flop 71.2 um from the nearest cluster. A
spare cluster whose place lies in a region now joins that region's group
(13 of 66 clusters).

The SRAM clock pins were left as they were. Once the registers stood beside
their SRAMs the read paths had more than 460 ps of slack after the tree, so
the 44 to 71 ps by which an SRAM clock arrives after its registers costs
nothing there.

2 Figures by stage
------------------

The figures of each stage are given in the table below, for layout_004,
for a first trial without the spare fix (run A) and for this run. Run A
used the same regions and failed the floorplan check on the spares.

=====================  =======  ========  =======  ========  ========  =====
Stage                  WNS ps   TNS ps    Hold ps  Cells     Area um2  SLVT
=====================  =======  ========  =======  ========  ========  =====
layout_004 final       -174.6   -5692     8.3      126,974   18,346    9.2%
Run A, clock tree      3.2      0         14.8     125,137   18,061    6.8%
Run A, final           -101.9   -2927     -0.3     126,499   18,363    8.8%
Placement              -143.7   -3560     -6.3     119,602   17,558    8.6%
Clock tree             -105.8   -285      2.4      125,242   18,107    7.3%
Final                  -145.3   -13791    -5.4     127,970   18,502    8.9%
=====================  =======  ========  =======  ========  ========  =====

Detailed routing ended with no violation. The bank read paths now pass (460
ps of slack after the tree). The distance from an east bank to the
crossbar has moved into the crossbar's body data path, which runs from the
read register through the bank select and the check bits::

    g_bank[4].u_ctx_bank.body_word[63] -> u_bank_xbar.cpl_body_data[98]     -101.9 (run A)
    u_bank_xbar.cpl_body_data[99]                                          -145.3
    u_bank_xbar.cpl_body_data[98]                                          -142.0

In run A that path had 368 ps in four weak buffers on the wire from bank 4
to the crossbar at x 132 um, and its launch clock came 44 ps after the
capture clock. At the clock tree of this run the worst path runs from
``scan_en`` to ``scan_out[11]`` (-105.8 ps). Its bound of 1,666 ps counts
the clock latency and the input and output delays, so it is tighter than
the two periods meant for it. The reset paths pass (173 ps and more in
layout_004).

Trials with a setup margin of 50 and 100 ps from the clock tree onward,
on run A's placement, ended at -195.3 and -231.2 ps.

3 Checks run
------------

==================================  ==========================================
Check                               Result
==================================  ==========================================
Floorplan check, placed DEF         all passed (spares 3.35%, farthest flop
                                    21.1 um)
Floorplan check, final DEF          FAIL, farthest flop 25.17 um from a spare
                                    cluster (25 um)
Final report (make final-report)    ran, setup -145.3 ps, hold -5.4 ps
Setup and hold at the final stage   FAIL
==================================  ==========================================

The final report target passed the stage as a path, which the report
script read as a name in the results folder. The script now takes either.

4 Open
------

Setup fails on the crossbar's body data and hold fails by 5.4 ps. The
placer keeps every cell that is not in a region's group out of it, so the
channels hold little but the read registers (see the picture), and the
SRAMs' input drivers and hold buffers are pushed out. Narrower regions (a
strip of about 4 um at the pins) would leave the channels to other cells.
The crossbar's body data registers sit west of centre, 180 um from bank 5.
Either they move toward the centre, or the crossbar's check takes a
pipeline stage. The bound on ``scan_en`` could be written with
``-ignore_clock_latency``, as the reset bounds are. The constraint was not
changed here, because that starts synthesis again. Sign-off, the drop at the
bumps, the scan shift, the reset check and equivalence were not run on this
layout.

5 Decision
----------

The regions were not kept. TNS, hold and the spare distance at the final
stage came out worse than in layout_004, and only WNS improved, so the
floorplan and spare scripts stay as they were for layout_004. The fix to
the report script was kept.
