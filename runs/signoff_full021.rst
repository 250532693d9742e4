..  ==========================================================================
..  signoff_full021.rst : whole sign-off run of layout_017
..  ==========================================================================

full021: whole sign-off of layout_017
=====================================

The sign-off command was run on every check, in both modes and at every
corner, on layout_017 from a clean checkout of commit 4e39f24, with ``-j 4
--record``, in 82 minutes. It failed one check::

    SIGNOFF FAIL pqi_engine (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/TT: 64.532 ps (at most 60), g_bank[4].u_ctx_bank.head_entry[7]$_DFF_P_/CLK; 12 of 25642 pins over

Its figures were not kept in ``runs/signoff.csv``, and revision B was not
signed off on it. The checks that passed read as follows.

==============================  ======================
Figure                          full021
==============================  ======================
Setup, func, SS / TT / FF       +17.2 / +115.5 / +171.1 ps
Setup, shift, SS                +344.7 ps
Hold, FF / TT / SS              +12.5 / +24.7 / +29.2 ps
Port skew, clk                  17.9 ps (limit 41.7)
IR drop                         2.28% of VDD
Power, workload, TT             139.4 mW
DRC and router violations       0 and 0
Mutants caught                  96.7%, control 100%
Coverage, lines / branches      99.7% / 98.6%
Synthesized cells (sign-off)    88,916
Placed cells                    114,652
==============================  ======================

1 Cause
-------

The twelve pins over the limit are every register on the leaf net
``clknet_leaf_255_clk``, whose BUFx12 stands within 4 um of all of them.
The clock tree stage had also hung two SRAM clock pins on that leaf, those
of ``u_iu_stage.u_low`` and ``u_queue_fetch.u_iq_ctx``, because it was the
nearest leaf to both. Each SRAM clock pin loads about 25 fF. A scratch
timing session of the final DEF and SPEF at TT read the same twelve pins
at 62.3 to 64.9 ps.

2 Fix
-----

Commit e904faf gives each SRAM clock pin a leaf of its own: a leaf that one
SRAM has taken is offered to no other. layout_018 is built with it.
