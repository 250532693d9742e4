..  ==========================================================================
..  signoff_full025.rst : whole sign-off run of layout_021
..  ==========================================================================

full025: whole sign-off of layout_021
=====================================

The sign-off command was run on every check, in both modes and at every
corner, on layout_021, the final layout of revision A, with ``-j 4
--record``. The layout was built from a clean checkout of commit 2dc4f0e;
the command ran in a clean checkout of commit fb232fb, whose RTL is the
same and whose testbench measures the workload in two phases, with FOLDER
the layout checkout's ``build/flow``. It took 68 minutes.

::

    signoff run signoff/pqi_engine.toml -D layout=FOLDER --record -j 4 --out build/signoff/full025
    SIGNOFF PASS pqi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed.

1 Figures
---------

The main figures of the run are given in the table below, with those of
full024 on layout_020.

==============================  ======================  ======================
Figure                          full024                 full025
==============================  ======================  ======================
Setup, func, SS                 +10.4 ps                +15.5 ps
Setup, shift, SS                +335.3 ps               +271.2 ps
Hold, FF / SS                   +13.7 / +20.8 ps        +13.8 / +31.2 ps
Clock slew at TT                52.6 ps                 48.4 ps (limit 60)
Port skew, clk                  17.6 ps                 22.1 ps (limit 41.7)
Clock skew, clk                 40.2 ps                 58.5 ps
IR drop                         2.28%                   2.27%
Power, workload, TT             140.9 mW                143.6 mW
Clock power / sequential power  13.9 / 23.0 mW          16.5 / 23.2 mW
DRC and router violations       0 and 0                 0 and 0
Mutants caught                  96.7%, control 95.0%    96.7%, control 95.0%
Coverage, lines / branches      99.5% / 98.4%           99.5% / 98.5%
Synthesized cells (sign-off)    91,999                  94,207
Registers                       27,007                  28,029
Placed cells                    119,929                 124,188
Workload, commands / responses  7.88 / 7.69 cycles      7.44 / 7.50 cycles
==============================  ======================  ======================

The workload run now measures two phases on queue pairs of their own, each
with 16 command IQs of 25-element rings kept full, three IQs of TMFs that
match nothing and read latency 100: interrupts off with write responses 1 to
10 cycles after the last data beat, then an interrupt per response with write
responses 100 cycles late. Both gave a command every 7.44 cycles and a
response every 7.50, and the figures are the worse phase's. A completion
reached its response write in 6 cycles and a TMF's parse its scan end in
262. The testbench's twelve runs passed on the RTL (16 of 16 items), and on
the synthesized and final netlists from four start states each (24 of 24).
The power figure follows the longer workload run, whose activity differs
from full024's.

The slack of each mode and corner is given below in ps.

==========  ========  ========  ========  ========  ========  ========
Mode        Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
==========  ========  ========  ========  ========  ========  ========
func        +15.5     +31.2     +102.4    +23.0     +150.5    +13.8
shift       +271.2    +31.2     +346.7    +23.0     +387.9    +13.8
==========  ========  ========  ========  ========  ========  ========

2 Notes from the run
--------------------

The run's notes are facts of the method rather than misses, as in full024:
paths that touch the SRAM macros are estimates (typical-only views), the
DRC deck runs on 126 of the die's 630 windows and leaves the stock blocks'
rules unjudged, the kit has no LVS deck so the GDS's metal and vias are
traced to the cells' pins, and the ``rtl`` check rests 72 of 87,507 compare
points (bank syndrome and parity registers) on 20,000 random cycles (the
project's own check proved the synthesized and routed netlists equal to the
RTL).

The same two mutants survive as in full024. ``resp_poster_room.sv:200``,
the reset of the OQ slack, is covered by the room reset proof. The control
mutant ``bank_xbar.sv:245`` holds the spill queue's empty term of the fence
condition at 1; the spill proof shows that this term never changes the
fence (``tests/formal/README.rst``, section 8).

The clock skew at the slow corner rose from 40.2 to 58.5 ps, as the
project's own check read it on the routed layout (57.0 ps); the port skew
stays at 22.1 ps of its 41.7 ps limit.
