..  ==========================================================================
..  signoff_revb_full007.rst : whole sign-off run of revision B on layout_018
..  ==========================================================================

revb_full007: whole sign-off of revision B on layout_018
=========================================================

The sign-off command was run with revision B's configuration on every check,
in both modes and at every corner, on the respin revb_007 and against
revision A's layout_018, from a clean checkout of commit e904faf with
``-j 4 --record``. It took 79 minutes, and ``runs/signoff.csv`` holds its
recorded figures under ``pqi_engine-revb`` beside those of full022.

::

    signoff run signoff/pqi_engine-revb.toml -D layout=build/revb -D reva=build/flow --record -j 4
    SIGNOFF PASS pqi_engine-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed, the frozen check against revision A included.

1 Figures
---------

The main figures of the run are given below beside those of revision A's
run full022 on the same layout.

==============================  ======================  ======================
Figure                          full022 (A)             revb_full007 (B)
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 28 pass   SIGNOFF PASS, 29 pass
Frozen against revision A       not applicable          7 of 7
Setup, func, SS                 +13.1 ps                +13.1 ps
Setup, shift, SS                +347.6 ps               +347.6 ps
Hold, FF / SS                   +13.2 / +32.6 ps        +13.2 / +32.6 ps
Clock slew at TT                52.6 ps                 52.6 ps
Port skew, clk                  19.3 ps                 19.3 ps
IR drop                         2.28%                   2.28%
Power, workload, TT             140.2 mW                140.2 mW
DRC and router violations       0 and 0                 0 and 0
Mutants caught                  96.7%, control 100%     96.7%, control 100%
Coverage, lines / branches      99.7% / 98.6%           99.7% / 98.6%
Synthesized cells (sign-off)    88,916                  89,132
==============================  ======================  ======================

The notes of full022 on the SRAM views, the DRC windows, the LVS trace, the
``rtl`` check's random compare points and the surviving mutant hold for
this run too.
