..  ==========================================================================
..  signoff_full007.rst : whole sign-off run of layout_007
..  ==========================================================================

full007: whole sign-off of layout_007
=====================================

The sign-off command was run on every check, in both modes and at every
corner, on layout_007 (RTL b949959, flow of commit 88db142), from a clean
checkout of commit 88db142 with ``-j 4 --record``. It took 66 minutes.

::

    signoff run signoff/pqi_engine.toml -D layout=build/flow7 --record -j 4
    SIGNOFF PASS pqi_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

1 Figures
---------

The main figures of the run are given in the table below, with those of the
first whole run, full004, on layout_004.

==============================  ======================  ======================
Figure                          full004                 full007
==============================  ======================  ======================
Verdict                         SIGNOFF FAIL, 21 pass   SIGNOFF PASS, 28 pass
Setup, func, SS                 -144.8 ps, 150 ends     +8.0 ps
Hold, func, SS                  +17.0 ps                +33.3 ps (+12.9 ps
                                                        over all corners)
Slew at SS                      191 pins over, 559 ps   0 over, worst 303 ps
Clock slew at TT                62.6 ps (4 pins over)   58.4 ps (limit 60)
Port skew, clk, SS              25.6 ps                 17.4 ps (limit 41.7)
IR drop VDD / VSS               2.41% / 2.21%           2.39% / 1.80%
Power, workload, TT             n/a                     155 mW
Mutants caught                  24 of 30 (80%)          29 of 30 (96.7%)
Coverage, lines / branches      98.9% / 97.5%           99.1% / 97.9%
Synthesized cells (sign-off)    n/a                     100,289
==============================  ======================  ======================

The worst setup path runs from ``axi_awready`` to a write-data pin of the
OQ context SRAM (+8.0 ps at SS), and the worst hold path is inside the
coalescing unit (+33.3 ps at SS, func). The drop peaks beside the TMF table.

2 Notes from the run
--------------------

The run's notes are facts of the method rather than misses:

- Paths that touch the SRAM macros are estimates, since their views are
  typical only, and their power is what the configuration states.
- The DRC deck ran on 126 of the die's 630 windows, and 148,172 markers of
  14 rules that stock blocks break too are not judged.
- There is no LVS deck for the kit, so the GDS's metal and vias were traced
  to the cells' pins and no device was extracted.
- The ``rtl`` check rests 54 of 73,371 compare points on 20,000 random
  cycles rather than on a proof (key ECC flags and match-valid of the banks).
- The one surviving mutant (``resp_poster_room.sv:185``, the reset of the
  OQ space bookkeeping) cannot be seen at the ports: the same reset clears
  the queue's enable, and only a write of word 2 sets it again, which also
  reloads that bookkeeping. A model of the room logic at 4 queues proved the
  room flags equal with and without the mutant; at 64 queues the proof did
  not finish within 900 s.

3 Not covered by this run
-------------------------

The run judged layout_007. The final layout of revision A is layout_008,
whose only RTL change is the kept ``reserve_room`` register for revision B.
