==========================
PQI Engine Design Review
==========================

1. Result
=========

The plan was reviewed against the requirements before design work, in passes
that worked concrete cases through it (ordinary operation, limits and mode
changes, budgets), and again in a second pass over the same plan. Each fault
that a case could show is listed below with its severity, the fix now in the
specification, and the test or run that covers it. Tests are runs of the
top-level testbench, named by their plusarg.

2. First review
===============

The findings of the first review are listed below.

====== ===================================== ======== ============================= ==============================
ID     Failing case                          Severity Fix                           Covered by
====== ===================================== ======== ============================= ==============================
DR-01  Key of queue 6 + request ID 16 +      high     LUN index of 5 bits: 27 data  ``+test=ecc``: single and
       LUN 6 needs 35 bits with SEC-DED;              and 7 check bits; body 120    double errors into keys and
       with 6 check bits a double error in            and 8                         bodies during completions and
       two check bits is miscorrected                                               scans
DR-02  A marked task completing during its   high     One count from scan start,    ``+test=tmf``; bank pipeline
       own scan leaves the count at 1 and             response when the scan has    model
       the TMF never ends                             ended and the count is zero
DR-03  Completions and allocations took      high     Completions read the body     ``+test=fullbanks`` and
       key cycles, so one scan took 296               only; key writes wait in a    ``+test=workload`` assert
       cycles                                         per-bank queue                256-cycle scans
DR-04  A 48-byte element at offset 4,080     high     Every burst is split at 4 KB  ``+test=rings``; the host
       gave a burst across 4 KB                       and at ring wrap              model asserts no burst
                                                                                    crosses 4 KB
DR-05  A response stopped at the space       high     Waiting responses do not      ``+test=oqfull``
       check held the in-order poster, so             block other OQs; TMF
       one full OQ stopped all 64                     responses have their own
                                                      request and check
DR-06  The response write reached the port   high     The completion pin register   ``+test=latency`` prints
       at cycle 8                                     drives the body SRAM address  ``response_latency_cycles``
DR-07  A command waiting for a slot at scan  high     A TMF is a fence              ``+test=tmf``
       start escaped the TMF
DR-08  The abort notice at scan end also     high     Abort-start descriptor in     FTL model in the testbench
       aborted commands that arrived after            arrival order, abort-end      checks descriptor order in
       the TMF                                        with the count at scan end    every run
DR-09  Revision B needed a flag pipeline     high     Revision A carries the flag   Respin revb_008, change 1
       and a counter that revision A's                and both counts               in 2 gates, and revision B's
       synthesis removes                                                            bench
DR-10  The north row did not fit with keys   medium   Key pairs packed outward      First floorplan run and the
       above their bodies                             within about 50 um            floorplan check
DR-11  Output budgets seemed to leave no     medium   Port registers balanced       Sign-off clocks check, run
       room for clock insertion delay                 within 30 ps of the mean      full023 (22.9 ps of 41.7),
                                                                                    and the clock-tree check
DR-12  The estimate summed synthesised       medium   Target in placed instances,   Trial synthesis and first
       cells against a target of placed               BANKS set after the first     placement, runs table
       instances                                      synthesis
DR-13  A 128-byte command IU used all 8      medium   Command IU of 64 bytes        ``+test=workload`` prints
       port cycles of the staging pair                                              ``command_interval_cycles``
DR-14  The registered free finder gave one   medium   Slots in flight are masked    ``+test=fullbanks``
       slot to two commands when one bank
       had free slots
DR-15  A fixed spare grid put clusters in    medium   Clusters placed after global  The floorplan check's spare
       macros                                         placement                     distance, layout_019 (20.7 um
                                                                                    of 25)
DR-16  About 3,000 SRAM inputs need hold     low      Counted in the estimate and   Routed hold of layout_019
       buffers at FF                                  in the pin channels           (+14.1 ps) and sign-off run
                                                                                    full023 (+13.4 ps)
====== ===================================== ======== ============================= ==============================

3. Second review
================

The cases of the second review are listed below.

====== ===================================== ======== ============================= ==============================
Case   Failing case                          Severity Fix                           Covered by
====== ===================================== ======== ============================= ==============================
R2-1   A TMF waiting for an earlier one      high     The TMF's own IQ is held      ``+test=tmf``
       either marks later commands of its             until its scan starts; the
       LUN or stalls every queue for the              scan start is its point of
       whole drain                                    arrival for other queues
R2-2   A task dropped by the FTL before its  high     The FTL completes dropped     ``+test=tmf`` (drop of slot
       mark completes unmarked and                    tasks only after the          255 early in the scan)
       uncounted                                      abort-end descriptor
R2-3   The TMF response can overtake the     medium   Allowed and stated; a         ``+test=tmf``
       responses of the tasks it aborted              request ID stays in use
                                                      until its own response
R2-4   One full OQ fills the staging and     high     Outbound admission: an IQ is  ``+test=oqfull``
       blocks all completions and TMFs                fetched only while its OQ has
                                                      room for every owed response
R2-5   Revision B's threshold kept one       medium   B posts a normal response     Respin revb_008, change 2
       element for TMF responses, not two             only if two elements stay     in 4 gates, and revision B's
                                                      free after it                 ``+test=oqfull``
R2-6   One-entry key write buffers stall     high     Key write queue of 8 entries  ``+test=fullbanks``; key
       the allocator during a scan over               per bank below 8 banks, 4     write queue run (``make
       nearly full banks                              from 8 banks, a 32-entry      keyqueue``), also with
                                                      spill queue, free slots       every free slot in one
                                                      offered ahead of the scan     bank
====== ===================================== ======== ============================= ==============================
