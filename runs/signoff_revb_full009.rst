..  ==========================================================================
..  signoff_revb_full009.rst : whole sign-off run of revision B on layout_020
..  ==========================================================================

revb_full009: whole sign-off of revision B on layout_020
=========================================================

The sign-off command was run with revision B's configuration on every check,
in both modes and at every corner, on the respin revb_009 and against
revision A's layout_020, with ``-j 4 --record``. The respin was built from a
clean checkout of commit 649821e; the command ran in a clean checkout of
commit 2a28c6e, whose RTL is the same and whose testbench checks case D2 by
each revision's own rule, with REVB and REVA the respin's and layout_020's
folders. It took 75 minutes, and ``runs/signoff.csv`` holds its recorded
figures under ``pqi_engine-revb`` beside those of full024.

::

    signoff run signoff/pqi_engine-revb.toml -D layout=REVB -D reva=REVA --record -j 4
    SIGNOFF PASS pqi_engine-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed, the frozen check against revision A included. A first
run from commit 3ee0412 was stopped after its bench failed case D2 on six
marked tasks whose completions carried the data-committed flag, which
revision B reports with their own status; commit 2a28c6e mended the case.

1 Figures
---------

The main figures of the run are given below beside those of revision A's
run full024 on the same layout.

==============================  ======================  ======================
Figure                          full024 (A)             revb_full009 (B)
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 28 pass   SIGNOFF PASS, 29 pass
Frozen against revision A       not applicable          7 of 7
Setup, func, SS                 +10.4 ps                +10.4 ps
Setup, shift, SS                +335.3 ps               +335.3 ps
Hold, FF / SS                   +13.7 / +20.8 ps        +13.7 / +20.8 ps
Clock slew at TT                52.6 ps                 52.6 ps
Port skew, clk                  17.6 ps                 17.6 ps
IR drop                         2.28%                   2.28%
Power, workload, TT             140.9 mW                140.9 mW
DRC and router violations       0 and 0                 0 and 0
Mutants caught                  96.7%, control 95.0%    96.7%, control 95.0%
Coverage, lines / branches      99.5% / 98.4%           99.5% / 98.5%
Synthesized cells (sign-off)    91,999                  92,792
Workload, commands / responses  7.88 / 7.69 cycles      7.88 / 7.69 cycles
==============================  ======================  ======================

The notes of full024 on the SRAM views, the DRC windows, the LVS trace and
the ``rtl`` check's random compare points hold for this run too, as do its
two surviving mutants (``resp_poster_room.sv:200`` and ``bank_xbar.sv:245``
of revision B's patched RTL).
