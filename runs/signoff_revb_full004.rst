..  ==========================================================================
..  signoff_revb_full004.rst : whole sign-off run of revision B on layout_014
..  ==========================================================================

revb_full004: whole sign-off of revision B
==========================================

The sign-off command was run with revision B's configuration on every check,
in both modes and at every corner, on the respin revb_004 and against
revision A's layout_014, from a checkout of commit fb73b30 with ``-j 4
--record``. It took 62 minutes, and ``runs/signoff.csv`` holds its
recorded figures under ``pqi_engine-revb``.

::

    signoff run signoff/pqi_engine-revb.toml -D layout=build/revb -D reva=build/flow --record -j 4
    SIGNOFF PASS pqi_engine-revb: 29 passed;
    not applicable: antenna, rebuilt, levels, faults, record

A first whole run, from commit acc8881, failed ``bench`` on revision B's
``oqfull``: the step of commit 7873e46 expected three responses in a
4-element OQ after a restart, where revision B's reserve leaves room for
one. It also stopped ``mutants``, whose bench must pass first::

    fail run/test=oqfull: BENCH FAIL: cycle 31291: pair 0 filled after a second
    word-2 rewrite: IU 806 (IQ 0 request 126) still in state 2 after 1000 cycles

That run was stopped before its end, and revision B's testbench patch now
posts ``3 - OQ_RESERVE`` responses in that step (commit fb73b30).

1 Figures
---------

The main figures of the run are given below beside those of revision A's
run full014.

==============================  ======================  ======================
Figure                          full014 (A)             revb_full004 (B)
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 28 pass   SIGNOFF PASS, 29 pass
Frozen against revision A       not applicable          7 of 7
Setup, func, SS                 +7.7 ps                 +7.8 ps
Hold, over all corners          +11.9 ps (FF)           +11.9 ps (FF)
Clock slew at TT                50.2 ps                 50.2 ps
Port skew, clk, SS              13.1 ps                 13.1 ps
IR drop VDD / VSS               2.34% / 1.78%           2.34% / 1.78%
Power, workload, TT             158.7 mW                158.7 mW
DRC violations                  0                       0
Mutants caught                  29 of 30                29 of 30
Coverage, lines / branches      99.7% / 98.5%           99.7% / 98.5%
Synthesized cells (sign-off)    103,124                 103,622
==============================  ======================  ======================

The notes of full014 on the SRAM views, the DRC windows, the LVS trace and
the surviving mutant hold for this run too.
