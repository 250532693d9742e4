..  ==========================================================================
..  signoff_full023.rst : whole sign-off run of layout_019
..  ==========================================================================

full023: whole sign-off of layout_019
=====================================

The sign-off command was run on every check, in both modes and at every
corner, on layout_019, the final layout of revision A, from a clean checkout
of commit e074420 with ``-j 4 --record``. It took 73 minutes.

::

    signoff run signoff/pqi_engine.toml --record -j 4 --out build/signoff/full023
    SIGNOFF PASS pqi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed.

1 Figures
---------

The main figures of the run are given in the table below, with those of
full022 on layout_018.

==============================  ======================  ======================
Figure                          full022                 full023
==============================  ======================  ======================
Setup, func, SS                 +13.1 ps                +15.7 ps
Setup, shift, SS                +347.6 ps               +320.2 ps
Hold, FF / SS                   +13.2 / +32.6 ps        +13.4 / +29.4 ps
Clock slew at TT                52.6 ps (limit 60)      49.3 ps
Port skew, clk                  19.3 ps (limit 41.7)    22.9 ps
Clock skew, clk                 47.4 ps                 57.7 ps
IR drop                         2.28%                   2.27%
Power, workload, TT             140.2 mW                140.9 mW
Clock power / sequential power  13.1 / 22.6 mW          14.7 / 22.7 mW
DRC and router violations       0 and 0                 0 and 0
Mutants caught                  96.7%, control 100%     96.7%, control 100%
Coverage, lines / branches      99.7% / 98.6%           99.7% / 98.6%
Synthesized cells (sign-off)    88,916                  89,143
Registers                       25,150                  25,156
Placed cells                    115,139                 115,549
==============================  ======================  ======================

The bench's figures are those of full022: a command every 7.95 cycles and a
response every 7.74 while scans run, 6 cycles from a completion to its
response write and 262 from a TMF's parse to its scan end. The testbench's
twelve runs passed on the RTL, and on the synthesized and final netlists
from four start states each.

The slack of each mode and corner is given below in ps.

==========  ========  ========  ========  ========  ========  ========
Mode        Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
==========  ========  ========  ========  ========  ========  ========
func        +15.7     +29.4     +111.9    +22.5     +125.6    +13.4
shift       +320.2    +29.4     +382.0    +22.5     +412.4    +13.4
==========  ========  ========  ========  ========  ========  ========

2 Notes from the run
--------------------

The run's notes are facts of the method rather than misses, as in full022:
paths that touch the SRAM macros are estimates (typical-only views), the
DRC deck runs on a sample of the die's windows and leaves the stock blocks'
rules unjudged, the kit has no LVS deck so the GDS's metal and vias are
traced to the cells' pins, the ``rtl`` check rests 80 of 78,888 compare
points (bank syndrome and parity registers) on 20,000 random cycles (the
project's own check proved the synthesized and routed netlists equal to the
RTL), and the surviving mutant is ``resp_poster_room.sv:200``, the reset of
the OQ slack, which the room reset proof covers and which sign-off counts.
