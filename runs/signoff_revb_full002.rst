..  ==========================================================================
..  signoff_revb_full002.rst : whole sign-off run of revision B
..  ==========================================================================

revb_full002: whole sign-off of revision B
==========================================

The sign-off command was run with revision B's configuration on every check,
in both modes and at every corner, on the respin revb_002 and against
revision A's layout_011, from a clean checkout of commit 3f7b10d with
``-j 4 --record``. It took 54 minutes, and ``runs/signoff.csv`` holds its
recorded figures under ``pqi_engine-revb``.

::

    signoff run signoff/pqi_engine-revb.toml -D layout=build/revb -D reva=build/flow --record -j 4
    SIGNOFF PASS pqi_engine-revb: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

1 Figures
---------

The main figures of the run are given below beside those of revision A's
run full011.

==============================  ======================  ======================
Figure                          full011 (A)             revb_full002 (B)
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 28 pass   SIGNOFF PASS, 29 pass
Frozen against revision A       not applicable          7 of 7, 0 changes
Setup, func, SS                 +8.7 ps                 +9.4 ps
Hold, over all corners          +13.0 ps (FF)           +13.0 ps (FF)
Clock slew at TT                50.2 ps                 50.2 ps
Port skew, clk, SS              32.2 ps                 32.2 ps
IR drop VDD / VSS               2.34% / 1.78%           2.34% / 1.78%
Power, workload, TT             156.1 mW                156.1 mW
DRC violations                  0                       0
Mutants caught                  29 of 30                29 of 30
Coverage, lines / branches      99.7% / 98.5%           99.7% / 98.5%
Synthesized cells (sign-off)    101,138                 100,495
==============================  ======================  ======================

The frozen check found no change of ports, placement, base layers, clock
tree, pins, pin order or outline against layout_011. The testbench ran with
the revision flag set, on the patched RTL and on the netlists. The
equivalence check proved the respun netlist equal to revision B's own
synthesis of the patched RTL, and the RTL check proved that synthesis equal
to the patched RTL at every output and at 23,273 of 23,318 register next
states. The notes of full011 on the SRAM views, the
DRC windows, the LVS trace and the surviving mutant hold for this run too.
