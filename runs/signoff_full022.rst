..  ==========================================================================
..  signoff_full022.rst : whole sign-off run of layout_018
..  ==========================================================================

full022: whole sign-off of layout_018
=====================================

The sign-off command was run on every check, in both modes and at every
corner, on layout_018, the final layout of revision A, from a clean checkout
of commit e904faf with ``-j 4 --record``. It took 79 minutes.

::

    signoff run signoff/pqi_engine.toml --record -j 4 --out build/signoff/full022
    SIGNOFF PASS pqi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. The clock slew at TT, which failed on layout_017
(``signoff_full021.rst``), reads 52.6 ps.

1 Figures
---------

The main figures of the run are given in the table below, with those of
full020 on layout_016.

==============================  ======================  ======================
Figure                          full020                 full022
==============================  ======================  ======================
Setup, func, SS                 +22.0 ps                +13.1 ps
Setup, shift, SS                +384.1 ps               +347.6 ps
Hold, FF / SS                   +13.1 / +26.9 ps        +13.2 / +32.6 ps
Clock slew at TT                50.6 ps (limit 60)      52.6 ps
Port skew, clk                  19.5 ps (limit 41.7)    19.3 ps
Clock skew, clk                 49.0 ps                 47.4 ps
IR drop                         2.28%                   2.28%
Power, workload, TT             141.3 mW                140.2 mW
Clock power / sequential power  14.8 / 21.9 mW          13.1 / 22.6 mW
DRC and router violations       0 and 0                 0 and 0
Mutants caught                  96.7%, control 100%     96.7%, control 100%
Coverage, lines / branches      99.7% / 98.6%           99.7% / 98.6%
Synthesized cells (sign-off)    88,073                  88,916
Placed cells                    121,718                 115,139
==============================  ======================  ======================

The bench's figures are those of full020: a command every 7.95 cycles and a
response every 7.74 while scans run, 6 cycles from a completion to its
response write and 262 from a TMF's parse to its scan end. The testbench's
twelve runs passed on the RTL, and on the synthesized and final netlists
from four start states each.

The slack of each mode and corner is given below in ps.

==========  ========  ========  ========  ========  ========  ========
Mode        Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
==========  ========  ========  ========  ========  ========  ========
func        +13.1     +32.6     +111.6    +22.9     +165.5    +13.2
shift       +347.6    +32.6     +398.6    +22.9     +426.0    +13.2
==========  ========  ========  ========  ========  ========  ========

2 Notes from the run
--------------------

The run's notes are facts of the method rather than misses, as in full020:
paths that touch the SRAM macros are estimates (typical-only views), the
DRC deck runs on a sample of the die's windows and leaves the stock blocks'
rules unjudged, the kit has no LVS deck so the GDS's metal and vias are
traced to the cells' pins, the ``rtl`` check rests 68 of 78,870 compare
points (bank syndrome and parity registers) on 20,000 random cycles (the
project's own check proved the synthesized and routed netlists equal to the
RTL), and the surviving mutant is ``resp_poster_room.sv:185``, which the
room reset proof covers and which sign-off counts.
