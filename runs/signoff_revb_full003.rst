..  ==========================================================================
..  signoff_revb_full003.rst : whole sign-off run of revision B on layout_012
..  ==========================================================================

revb_full003: whole sign-off of revision B
==========================================

The sign-off command was run with revision B's configuration on every check,
in both modes and at every corner, on the respin revb_003 and against
revision A's layout_012, from a clean checkout of commit 2a1e91a with
``-j 4 --record``. It took 50 minutes, and ``runs/signoff.csv`` holds its
recorded figures under ``pqi_engine-revb``.

::

    signoff run signoff/pqi_engine-revb.toml -D layout=build/revb -D reva=build/flow --record -j 4
    SIGNOFF PASS pqi_engine-revb: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

1 Figures
---------

The main figures of the run are given below beside those of revision A's
run full012.

==============================  ======================  ======================
Figure                          full012 (A)             revb_full003 (B)
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 28 pass   SIGNOFF PASS, 29 pass
Frozen against revision A       not applicable          7 of 7, 0 changes
Setup, func, SS                 +21.1 ps                +21.1 ps
Hold, over all corners          +11.7 ps (FF)           +11.7 ps (FF)
Clock slew at TT                49.8 ps                 49.8 ps
Port skew, clk, SS              24.9 ps                 24.9 ps
IR drop VDD / VSS               2.35% / 1.79%           2.35% / 1.79%
Power, workload, TT             155.8 mW                155.8 mW
DRC violations                  0                       0
Mutants caught                  29 of 30                29 of 30
Coverage, lines / branches      99.7% / 98.5%           99.7% / 98.5%
Testbench runs                  12 of 12                12 of 12
Synthesized cells (sign-off)    101,138                 100,495
==============================  ======================  ======================

The frozen check found no change of ports, placement, base layers, clock
tree, pins, pin order or outline against layout_012. The testbench ran with
the revision flag set, on the patched RTL and on the netlists. The
equivalence check proved the respun netlist equal to revision B's own
synthesis of the patched RTL at every output and register, and the RTL
check proved that synthesis equal to the patched RTL at every output and at
23,271 of 23,318 register next states, with no difference in 64 random runs
of 20,000 cycles. The notes of full012 on the SRAM views, the DRC windows,
the LVS trace and the surviving mutant hold for this run too.
