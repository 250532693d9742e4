..  ==========================================================================
..  signoff_revb_full005.rst : whole sign-off run of revision B on layout_015
..  ==========================================================================

revb_full005: whole sign-off of revision B on layout_015
=========================================================

The sign-off command was run with revision B's configuration on every check,
in both modes and at every corner, on the respin revb_005 and against
revision A's layout_015, from a clean checkout of commit 710d0c6 with
``-j 4 --record``. It took 74 minutes.

::

    signoff run signoff/pqi_engine-revb.toml -D layout=build/revb -D reva=build/flow --record -j 4
    SIGNOFF PASS pqi_engine-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed, the frozen check against revision A included.

1 Figures
---------

The main figures of the run are given below beside those of revision A's
run full019 on the same layout.

==============================  ======================  ======================
Figure                          full019 (A)             revb_full005 (B)
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 28 pass   SIGNOFF PASS, 29 pass
Frozen against revision A       not applicable          7 of 7
Setup, func, SS                 +2.3 ps                 +2.3 ps
Setup, shift, SS                +239.6 ps               +239.6 ps
Hold, FF / SS                   +12.3 / +35.4 ps        +12.3 / +35.4 ps
Clock slew at TT                50.0 ps                 50.0 ps
Port skew, clk                  17.1 ps                 17.1 ps
IR drop                         2.35%                   2.35%
Power, workload, TT             157.8 mW                157.8 mW
DRC and router violations       0 and 0                 0 and 0
Mutants caught                  96.7%, control 100%     96.7%, control 100%
Coverage, lines / branches      99.7% / 98.6%           99.7% / 98.6%
Synthesized cells (sign-off)    106,015                 106,214
==============================  ======================  ======================

Revision B's two changes sit on paths with margin, so its worst slacks are
revision A's. The notes of full019 on the SRAM views, the DRC windows, the
LVS trace and the surviving mutant hold for this run too.
