..  ==========================================================================
..  signoff_revb_full006.rst : whole sign-off run of revision B on layout_016
..  ==========================================================================

revb_full006: whole sign-off of revision B on layout_016
=========================================================

The sign-off command was run with revision B's configuration on every check,
in both modes and at every corner, on the respin revb_006 and against
revision A's layout_016, from a clean checkout of commit 8aff8f5 with
``-j 4 --record``. It took 68 minutes, and ``runs/signoff.csv`` holds its
recorded figures under ``pqi_engine-revb`` beside those of full020.

::

    signoff run signoff/pqi_engine-revb.toml -D layout=build/revb -D reva=build/flow --record -j 4
    SIGNOFF PASS pqi_engine-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed, the frozen check against revision A included.

1 Figures
---------

The main figures of the run are given below beside those of revision A's
run full020 on the same layout.

==============================  ======================  ======================
Figure                          full020 (A)             revb_full006 (B)
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 28 pass   SIGNOFF PASS, 29 pass
Frozen against revision A       not applicable          7 of 7
Setup, func, SS                 +22.0 ps                +21.9 ps
Setup, shift, SS                +384.1 ps               +384.1 ps
Hold, FF / SS                   +13.1 / +26.9 ps        +13.1 / +26.7 ps
Clock slew at TT                50.6 ps                 50.6 ps
Port skew, clk                  19.5 ps                 19.5 ps
IR drop                         2.28%                   2.28%
Power, workload, TT             141.3 mW                141.3 mW
DRC and router violations       0 and 0                 0 and 0
Mutants caught                  96.7%, control 100%     96.7%, control 100%
Coverage, lines / branches      99.7% / 98.6%           99.7% / 98.6%
Synthesized cells (sign-off)    88,073                  88,077
==============================  ======================  ======================

The notes of full020 on the SRAM views, the DRC windows, the LVS trace, the
``rtl`` check's random compare points and the surviving mutant hold for
this run too.
