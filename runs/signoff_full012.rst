..  ==========================================================================
..  signoff_full012.rst : whole sign-off run of layout_012
..  ==========================================================================

full012: whole sign-off of layout_012
=====================================

The sign-off command was run on every check, in both modes and at every
corner, on layout_012, the final layout of revision A, from a clean checkout
of commit 2a1e91a with ``-j 4 --record``. It took 54 minutes, and
``runs/signoff.csv`` holds its recorded figures.

::

    signoff run signoff/pqi_engine.toml --record -j 4 --out build/signoff/full012
    SIGNOFF PASS pqi_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

1 Figures
---------

The main figures of the run are given in the table below, with those of
full011 on layout_011.

==============================  ======================  ======================
Figure                          full011                 full012
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 28 pass   SIGNOFF PASS, 28 pass
Setup, func, SS                 +8.7 ps                 +21.1 ps
Output setup, func, SS          +47.8 ps                +59.1 ps
Hold, over all corners          +13.0 ps (FF)           +11.7 ps (FF)
Slew at SS                      0 over, worst 304 ps    0 over, worst 297 ps
Clock slew at TT                50.2 ps (limit 60)      49.8 ps
Port skew, clk, SS              32.2 ps (limit 41.7)    24.9 ps
Port skew, clk, TT / FF         25.2 / 21.3 ps          17.5 / 13.8 ps
IR drop VDD / VSS               2.34% / 1.78%           2.35% / 1.79%
Power, workload, TT             156.1 mW                155.8 mW
DRC violations                  0                       0
Mutants caught                  29 of 30 (96.7%)        29 of 30 (96.7%)
Coverage, lines / branches      99.7% / 98.5%           99.7% / 98.5%
Synthesized cells (sign-off)    101,138                 101,138
==============================  ======================  ======================

The slack of each mode and corner is given below in ps.

==========  ========  ========  ========  ========  ========  ========
Mode        Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
==========  ========  ========  ========  ========  ========  ========
func        +21.1     +27.8     +117.9    +19.3     +163.7    +11.7
shift       +95.8     +27.8     +232.6    +19.3     +307.9    +11.7
==========  ========  ========  ========  ========  ========  ========

The worst setup path at SS runs from ``g_bank[4].u_ctx_bank.body_word[78]``
to ``u_bank_xbar.cpl_body_data[109]``, and the worst hold path is a scan
link inside bank 4 at FF. The farthest port register of ``clk`` is
``u_resp_poster.pin_data[74]`` at 398.7 ps against a mean of 373.8 ps. The
drop peaks at the TMF table (16.4 mV VDD, 12.5 mV VSS).

2 Notes from the run
--------------------

The run's notes are facts of the method rather than misses:

- Paths that touch the SRAM macros are estimates, since their views are
  typical only, and their power is what the configuration states.
- The DRC deck ran on 126 of the die's 630 windows, and 148,063 markers of
  14 rules that stock blocks break too are not judged.
- The GDS's metal and vias were traced to the cells' pins, since the kit has
  no LVS deck, and no device was extracted.
- The ``rtl`` check rests 51 of 73,374 compare points on 20,000 random
  cycles.
- The surviving mutant is ``resp_poster_room.sv:185``, the reset of the OQ
  space bookkeeping held off. The room reset proof (``make prove-room``)
  shows that its room flags equal those of the design for every queue, and
  that the restart rules it rests on hold in the poster. Sign-off does not
  read that proof and still counts the mutant as surviving.

3 Misses against the plan
-------------------------

The sign-off limits pass. Placed instances are 127,079 against about
85,000 (see the README). The port skew now lies within the plan's 30 ps.
