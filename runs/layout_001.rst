..  ==========================================================================
..  layout_001.rst : first routed layout, router violations
..  ==========================================================================

layout_001: first routed layout
===============================

The RTL as it stood shortly before its release to layout was synthesized at
12 banks (143,163 cells, 31,536 registers) and taken through the flow to
detailed routing. Two earlier attempts on the same RTL stopped in detailed
placement, which decided the way rows are cut round the SRAMs.

1 Rows beside the SRAMs
-----------------------

The first placements stopped at the legality check::

    [WARNING DPL-9532] 624 of them are fixed and lie under a placement
    blockage, first PHY_EDGE_ROW_612_15_Right_7.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The floorplan blocked every gap narrower than a pin channel, while the taps
step still left rows, with end caps, in gaps of 11 um. A first fix that had
the taps step drop rows under 15 um also removed the rows of every pin
channel, which came out a few nm under 15 um after snapping to sites. The
taps step now drops row pieces under 10 um, and the floorplan blocks the same
gaps, so that both agree and every pin channel keeps its rows.

2 Router violations
-------------------

Detailed routing left three violations after 16 rounds::

    violation type: Metal Spacing
        srcs: net:_033329_ inst:u_resp_poster.u_stage_high.u_macro
        bbox = (217.7780, 44.1600) - (217.8020, 44.2080) on Layer M4
    violation type: RightWayOnGridOnly
        srcs: net:clk
    violation type: RightWayOnGridOnly
        srcs: net:pcie_clk

The two clock pins had been placed at fixed points that lay off the M5
tracks and half outside the die. They are now given a window of 1% of their
edge and placed by the pin placer, which puts them on tracks.

The TMF table stood directly on the east staging SRAM, so the M4 wire to the
top pin of the lower SRAM ran against the obstruction of the upper one. The
table now stands one halo (2 um) higher.

3 Result
--------

The fixes were taken into the next run (layout_002), which routed with no
violation. Timing of this run was not recorded, since its RTL was replaced by
the released one.
