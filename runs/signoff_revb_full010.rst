..  ==========================================================================
..  signoff_revb_full010.rst : whole sign-off run of revision B on layout_021
..  ==========================================================================

revb_full010: whole sign-off of revision B on layout_021
=========================================================

The sign-off command was run with revision B's configuration on every check,
in both modes and at every corner, on the respin revb_010 and against
revision A's layout_021, with ``-j 4 --record``. The respin was built in the
checkout of layout_021 with the script of commit fb232fb; the command ran in
a clean checkout of commit dbc4ecb, whose RTL and layout scripts are those
of fb232fb and whose testbench only adds a plusarg for the workload run's
IQ ring size, left at its default here, with REVB and REVA the respin's and
layout_021's folders. It took 76 minutes, and ``runs/signoff.csv`` holds its
recorded figures under ``pqi_engine-revb`` beside those of full025.

::

    signoff run signoff/pqi_engine-revb.toml -D layout=REVB -D reva=REVA --record -j 4 --out build/signoff/revb_full010
    SIGNOFF PASS pqi_engine-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed, the frozen check against revision A included.

1 Figures
---------

The main figures of the run are given below beside those of revision A's
run full025 on the same layout.

==============================  ======================  ======================
Figure                          full025 (A)             revb_full010 (B)
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 28 pass   SIGNOFF PASS, 29 pass
Frozen against revision A       not applicable          7 of 7
Setup, func, SS                 +15.5 ps                +15.8 ps
Setup, shift, SS                +271.2 ps               +271.2 ps
Hold, FF / SS                   +13.8 / +31.2 ps        +13.8 / +31.5 ps
Clock slew at TT                48.4 ps                 48.4 ps
Port skew, clk                  22.1 ps                 22.1 ps
IR drop                         2.27%                   2.27%
Power, workload, TT             143.6 mW                143.6 mW
DRC and router violations       0 and 0                 0 and 0
Mutants caught                  96.7%, control 95.0%    96.7%, control 95.0%
Coverage, lines / branches      99.5% / 98.5%           99.5% / 98.5%
Synthesized cells (sign-off)    94,207                  94,268
Workload, commands / responses  7.44 / 7.50 cycles      7.44 / 7.50 cycles
==============================  ======================  ======================

The notes of full025 on the SRAM views, the DRC windows, the LVS trace and
the ``rtl`` check's random compare points hold for this run too, as do its
two surviving mutants (``resp_poster_room.sv:200`` and ``bank_xbar.sv:245``
of revision B's patched RTL). The slack through the space check, which the
first respin on layout_021 had left 5.2 ps short by the flow's timer, is
inside the passed setup figure (``runs/revb_010.rst``).
