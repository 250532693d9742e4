..  ==========================================================================
..  signoff_full004.rst : first whole sign-off run, six banks
..  ==========================================================================

signoff_full004: first whole sign-off run
=========================================

The sign-off command was run once on a saved copy of the layout of
layout_004 (``-D layout=build/snap004``, four cores, about 48 minutes for the
checks listed here). The netlists of that layout were synthesized before the
fetch fix of commit afbc98d and the poster fix of commit 839a8ec, so checks
that compare the layout with the RTL see an older design.

1 Result
--------

The checks that ended are listed below with their results.

================ ======== ======================================================
Check            Result   Figure or cause
================ ======== ======================================================
lock, design     pass
bench, coverage  pass     12 of 12 runs; lines and branches above 90%
size, placement  pass
grid, macros     pass
crossings        pass
equiv            pass     final netlist equal to the synthesized one
lvs, routing     pass
power, ir        pass     2.41% on VDD, 2.21% on VSS at the bump points
parasitics,      pass
corners
structure        fail     18 constant outputs (AXI IDs, address bits [4:0]),
                          9 unread inputs (AXI response IDs)
rtl              fail     layout older than the RTL (u_queue_fetch.current_valid,
                          OQ context write data)
electrical       fail     191 pins over the slew limit at SS, worst 559 ps
slack            fail     setup -144.8 ps at SS on 150 endpoints, worst
                          g_bank[5].u_ctx_bank.u_body.u_macro/rd_out[103] to
                          body_word[103]; hold met
gatesim          fail     22 of 24; fullbanks fails on both netlists, which
                          predate the fetch fix
================ ======== ======================================================

2 Diagnosis
-----------

The setup miss is the body SRAM read path of the east banks: the placer puts
their read registers near the crossbar in the centre, so the read data
crosses about 195 um of wire. Holding the registers in regions beside the
SRAMs (layout_005) fixed those paths but moved the miss to the crossbar's
body gather and was not kept. The slew misses lie on long nets of the same
region and on pass-through data.

3 Later checks
--------------

The run ended SIGNOFF FAIL after 77 minutes. Of the checks that ended after
the table above, drc, sdc, constrained, exceptions and goals passed. clocks
failed on the clock slew at the typical corner (62.6 ps against 60 ps on 4
of 23,826 pins, worst u_resp_poster.u_coalesce.count[8][6]), mutants on its
score (24 of 30 caught, 80% against 85%), and record because no
runs/signoff.csv exists yet. Every miss stands in signoff/pending.
