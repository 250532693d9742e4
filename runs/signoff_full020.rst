..  ==========================================================================
..  signoff_full020.rst : whole sign-off run of layout_016
..  ==========================================================================

full020: whole sign-off of layout_016
=====================================

The sign-off command was run on every check, in both modes and at every
corner, on layout_016, the final layout of revision A with clock gates from
synthesis, from a clean checkout of commit 8aff8f5 with ``-j 4 --record``.
It took 73 minutes.

::

    signoff run signoff/pqi_engine.toml --record -j 4 --out build/signoff/full020
    SIGNOFF PASS pqi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, and none of the run's notes names a clock gate.

1 Figures
---------

The main figures of the run are given in the table below, with those of
full019 on layout_015.

==============================  ======================  ======================
Figure                          full019                 full020
==============================  ======================  ======================
Setup, func, SS                 +2.3 ps                 +22.0 ps
Setup, shift, SS                +239.6 ps               +384.1 ps
Hold, FF / SS                   +12.3 / +35.4 ps        +13.1 / +26.9 ps
Clock slew at TT                50.0 ps (limit 60)      50.6 ps
Port skew, clk                  17.1 ps (limit 41.7)    19.5 ps
Clock skew, clk                 39.0 ps                 49.0 ps
IR drop                         2.35%                   2.28%
Power, workload, TT             157.8 mW                141.3 mW
Clock power / sequential power  16.8 / 37.8 mW          14.8 / 21.9 mW
DRC and router violations       0 and 0                 0 and 0
Mutants caught                  96.7%, control 100%     96.7%, control 100%
Coverage, lines / branches      99.7% / 98.6%           99.7% / 98.6%
Synthesized cells (sign-off)    106,015                 88,073
Placed cells                    132,057                 121,718
==============================  ======================  ======================

The gates took 16.5 mW off the workload's power, 10.5%, nearly all of it in
the registers. The bench's figures are those of full019: a command every
7.95 cycles and a response every 7.74 while scans run, 6 cycles from a
completion to its response write and 262 from a TMF's parse to its scan
end.

The slack of each mode and corner is given below in ps.

==========  ========  ========  ========  ========  ========  ========
Mode        Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
==========  ========  ========  ========  ========  ========  ========
func        +22.0     +26.9     +129.8    +21.4     +177.6    +13.1
shift       +384.1    +26.9     +423.7    +21.4     +443.1    +13.1
==========  ========  ========  ========  ========  ========  ========

2 Notes from the run
--------------------

The run's notes are facts of the method rather than misses, as in full019:
paths that touch the SRAM macros are estimates (typical-only views), the
DRC deck runs on a sample of the die's windows and leaves the stock blocks'
rules unjudged, the kit has no LVS deck so the GDS's metal and vias are
traced to the cells' pins, the ``rtl`` check rests 72 of 78,870 compare
points (bank syndrome and parity registers) on 20,000 random cycles (the
project's own check proved the synthesized and routed netlists equal to the
RTL), and the surviving mutant is ``resp_poster_room.sv:185``, which the
room reset proof covers and which sign-off counts.
