..  ==========================================================================
..  signoff_full019.rst : whole sign-off run of layout_015
..  ==========================================================================

full019: whole sign-off of layout_015
=====================================

The sign-off command was run on every check, in both modes and at every
corner, on layout_015, the final layout of revision A, from a clean checkout
of commit 710d0c6 with ``-j 4 --record``. It took 65 minutes, and
``runs/signoff.csv`` holds its recorded figures.

::

    signoff run signoff/pqi_engine.toml --record -j 4 --out build/signoff/full019
    SIGNOFF PASS pqi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. The clock slew at TT and the port buffers, which failed in full018 and full017, pass.

1 Figures
---------

The main figures of the run are given in the table below, with those of
full014 on layout_014.

==============================  ======================  ======================
Figure                          full014                 full019
==============================  ======================  ======================
Setup, func, SS                 +7.7 ps                 +2.3 ps
Setup, shift, SS                +279.6 ps               +239.6 ps
Hold, FF / SS                   +11.9 / +24.2 ps        +12.3 / +35.4 ps
Clock slew at TT                50.2 ps (limit 60)      50.0 ps
Port skew, clk                  13.1 ps (limit 41.7)    17.1 ps
IR drop                         2.34% VDD               2.35%
Power, workload, TT             158.7 mW                157.8 mW
DRC and router violations       0 and 0                 0 and 0
Mutants caught                  96.7%, control 100%     96.7%, control 100%
Coverage, lines / branches      99.7% / 98.5%           99.7% / 98.6%
Synthesized cells (sign-off)    103,124                 106,015
Placed cells                    129,710                 132,057
==============================  ======================  ======================

The slack of each mode and corner is given below in ps.

==========  ========  ========  ========  ========  ========  ========
Mode        Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
==========  ========  ========  ========  ========  ========  ========
func        +2.3      +35.4     +118.5    +22.6     +168.4    +12.3   
shift       +239.6    +35.4     +325.8    +22.6     +370.9    +12.3   
==========  ========  ========  ========  ========  ========  ========

2 Notes from the run
--------------------

The run's notes are facts of the method rather than misses, as in full014:
paths that touch the SRAM macros are estimates (typical-only views), the
DRC deck runs on a sample of the die's windows and leaves the stock blocks'
rules unjudged, the kit has no LVS deck so the GDS's metal and vias are
traced to the cells' pins, the ``rtl`` check rests some bank syndrome
compare points on random cycles (the project's own check proved the
synthesized and routed netlists equal to the RTL), and the surviving mutant
is ``resp_poster_room.sv:185``, which the room reset proof covers and which
sign-off counts.
