..  ==========================================================================
..  signoff_full011.rst : whole sign-off run of layout_011
..  ==========================================================================

full011: whole sign-off of layout_011
=====================================

The sign-off command was run on every check, in both modes and at every
corner, on layout_011, the final layout of revision A, from a clean checkout
of commit 3f7b10d with ``-j 4 --record``. It took 54 minutes, and
``runs/signoff.csv`` holds its recorded figures.

::

    signoff run signoff/pqi_engine.toml --record -j 4 --out build/signoff/full011
    SIGNOFF PASS pqi_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The run before it, full010 on layout_010, failed only its slack check, by
3.3 ps on one endpoint (``layout_011.rst``). It passed the 27 other checks.

1 Figures
---------

The main figures of the run are given in the table below, with those of
full007 on layout_007.

==============================  ======================  ======================
Figure                          full007                 full011
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 28 pass   SIGNOFF PASS, 28 pass
Setup, func, SS                 +8.0 ps                 +8.7 ps
Output setup, func, SS          not recorded            +47.8 ps
Hold, over all corners          +12.9 ps                +13.0 ps (FF)
Slew at SS                      0 over, worst 303 ps    0 over, worst 304 ps
Clock slew at TT                58.4 ps (limit 60)      50.2 ps
Port skew, clk, SS              17.4 ps (limit 41.7)    32.2 ps
IR drop VDD / VSS               2.39% / 1.80%           2.34% / 1.78%
Power, workload, TT             155 mW                  156.1 mW
DRC violations                  0                       0
Mutants caught                  29 of 30 (96.7%)        29 of 30 (96.7%)
Coverage, lines / branches      99.1% / 97.9%           99.7% / 98.5%
Synthesized cells (sign-off)    100,289                 101,138
==============================  ======================  ======================

The slack of each mode and corner is given below in ps.

==========  ========  ========  ========  ========  ========  ========
Mode        Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
==========  ========  ========  ========  ========  ========  ========
func        +8.7      +28.1     +105.6    +22.4     +149.0    +13.0
shift       +139.3    +28.1     +248.5    +22.4     +309.0    +13.0
==========  ========  ========  ========  ========  ========  ========

The worst setup path at SS runs from ``axi_arready`` to
``u_queue_fetch.burst_reserved[3]``, and the worst hold path is a scan
link inside the poster at FF. The drop peaks at the TMF table
(16.4 mV VDD, 12.5 mV VSS). Of the power, 93.2 mW is the SRAMs' and
16.2 mW the clock tree's.

2 Notes from the run
--------------------

The run's notes are facts of the method rather than misses:

- Paths that touch the SRAM macros are estimates, since their views are
  typical only, and their power is what the configuration states.
- The DRC deck ran on 126 of the die's 630 windows, and 148,208 markers of
  14 rules that stock blocks break too are not judged.
- The GDS's metal and vias were traced to the cells' pins, since the kit has
  no LVS deck, and no device was extracted.
- The surviving mutant is ``resp_poster_room.sv:185``, the reset of the OQ
  space bookkeeping. The same reset clears the queue's enable, and only a
  write of word 2 sets it again, which also reloads that bookkeeping, so the
  mutant cannot be seen at the ports. A model of the room logic at 4 queues
  proved the room flags equal with and without it. At 64 queues the proof
  did not finish within 900 s. The mutant of the space check that survived
  full007 is now caught by ``oqfull``.

3 Misses against the plan
-------------------------

The sign-off limits pass, but two figures of this run miss targets of the
plan that are tighter than them:

- The port registers of ``clk`` lie within 32.2 ps of the mean arrival at
  SS by sign-off's measure (``u_resp_poster.pin_data[74]``, 452.9 ps against
  420.7 ps), against 30 ps in the plan. The project's clock-tree script reads
  22.9 ps on the same layout with its own parasitics.
- Placed instances are 127,179 against about 85,000 (see the README).
