..  ==========================================================================
..  signoff_revb_full008.rst : whole sign-off run of revision B on layout_019
..  ==========================================================================

revb_full008: whole sign-off of revision B on layout_019
=========================================================

The sign-off command was run with revision B's configuration on every check,
in both modes and at every corner, on the respin revb_008 and against
revision A's layout_019, from a clean checkout of commit e074420 with
``-j 4 --record``. It took 77 minutes, and ``runs/signoff.csv`` holds its
recorded figures under ``pqi_engine-revb`` beside those of full023.

::

    signoff run signoff/pqi_engine-revb.toml -D layout=build/revb -D reva=build/flow --record -j 4
    SIGNOFF PASS pqi_engine-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed, the frozen check against revision A included.

1 Figures
---------

The main figures of the run are given below beside those of revision A's
run full023 on the same layout.

==============================  ======================  ======================
Figure                          full023 (A)             revb_full008 (B)
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 28 pass   SIGNOFF PASS, 29 pass
Frozen against revision A       not applicable          7 of 7
Setup, func, SS                 +15.7 ps                +15.7 ps
Setup, shift, SS                +320.2 ps               +320.2 ps
Hold, FF / SS                   +13.4 / +29.4 ps        +13.4 / +29.4 ps
Clock slew at TT                49.3 ps                 49.3 ps
Port skew, clk                  22.9 ps                 22.9 ps
IR drop                         2.27%                   2.27%
Power, workload, TT             140.9 mW                140.9 mW
DRC and router violations       0 and 0                 0 and 0
Mutants caught                  96.7%, control 100%     96.7%, control 100%
Coverage, lines / branches      99.7% / 98.6%           99.7% / 98.6%
Synthesized cells (sign-off)    89,143                  89,148
==============================  ======================  ======================

The notes of full023 on the SRAM views, the DRC windows, the LVS trace, the
``rtl`` check's random compare points (81 of 78,888 here) and the surviving
mutant (``resp_poster_room.sv:200`` of revision B's patched RTL) hold for
this run too.
