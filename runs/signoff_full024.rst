..  ==========================================================================
..  signoff_full024.rst : whole sign-off run of layout_020
..  ==========================================================================

full024: whole sign-off of layout_020
=====================================

The sign-off command was run on every check, in both modes and at every
corner, on layout_020, the final layout of revision A, with ``-j 4
--record``. The layout was built from a clean checkout of commit 649821e;
the command ran in a clean checkout of commit 3ee0412, whose RTL is the same
and whose testbench adds case D2, with FOLDER the layout checkout's
``build/flow``. It took 68 minutes.

::

    signoff run signoff/pqi_engine.toml -D layout=FOLDER --record -j 4 --out build/signoff/full024
    SIGNOFF PASS pqi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed.

1 Figures
---------

The main figures of the run are given in the table below, with those of
full023 on layout_019.

==============================  ======================  ======================
Figure                          full023                 full024
==============================  ======================  ======================
Setup, func, SS                 +15.7 ps                +10.4 ps
Setup, shift, SS                +320.2 ps               +335.3 ps
Hold, FF / SS                   +13.4 / +29.4 ps        +13.7 / +20.8 ps
Clock slew at TT                49.3 ps                 52.6 ps (limit 60)
Port skew, clk                  22.9 ps                 17.6 ps (limit 41.7)
Clock skew, clk                 57.7 ps                 40.2 ps
IR drop                         2.27%                   2.28%
Power, workload, TT             140.9 mW                140.9 mW
Clock power / sequential power  14.7 / 22.7 mW          13.9 / 23.0 mW
DRC and router violations       0 and 0                 0 and 0
Mutants caught                  96.7%, control 100%     96.7%, control 95.0%
Coverage, lines / branches      99.7% / 98.6%           99.5% / 98.4%
Synthesized cells (sign-off)    89,143                  91,999
Registers                       25,156                  27,007
Placed cells                    115,549                 119,929
==============================  ======================  ======================

The workload run now follows its documented conditions (16 command IQs,
three IQs of TMFs that match nothing, read latency 100, every ready high):
a command every 7.88 cycles and a response every 7.69 while scans run back
to back, 6 cycles from a completion to its response write and 262 from a
TMF's parse to its scan end. The testbench's twelve runs passed on the RTL
(16 of 16 items), and on the synthesized and final netlists from four
start states each (24 of 24).

The slack of each mode and corner is given below in ps.

==========  ========  ========  ========  ========  ========  ========
Mode        Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
==========  ========  ========  ========  ========  ========  ========
func        +10.4     +20.8     +113.5    +23.1     +154.8    +13.7
shift       +335.3    +20.8     +393.3    +23.1     +421.2    +13.7
==========  ========  ========  ========  ========  ========  ========

2 Notes from the run
--------------------

The run's notes are facts of the method rather than misses, as in full023:
paths that touch the SRAM macros are estimates (typical-only views), the
DRC deck runs on 126 of the die's 630 windows and leaves the stock blocks'
rules unjudged, the kit has no LVS deck so the GDS's metal and vias are
traced to the cells' pins, and the ``rtl`` check rests 71 of 84,441 compare
points (bank syndrome and parity registers) on 20,000 random cycles (the
project's own check proved the synthesized and routed netlists equal to the
RTL).

Two mutants survive. ``resp_poster_room.sv:200``, the reset of the OQ
slack, is covered by the room reset proof. The control mutant
``bank_xbar.sv:245`` holds the spill queue's empty term of the fence
condition at 1; the spill proof shows that this term never changes the
fence (``tests/formal/README.rst``, section 8). The control share falls
from 100% to 95.0% (19 of 20) because of it.
