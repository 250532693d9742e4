..  ==========================================================================
..  signoff_full018.rst : whole sign-off run of commit 4b96b6a's layout
..  ==========================================================================

full018: whole sign-off of commit 4b96b6a's layout
==================================================

The sign-off command was run on every check, in both modes and at every
corner, on the layout of commit 4b96b6a from a clean checkout, with ``-j 4
--record``, in 58 minutes. It failed one check::

    SIGNOFF FAIL pqi_engine (not signed off): 27 passed; failed: clocks
    fail slew/func/TT: 68.186 ps (at most 60), u_resp_poster.pin_data[88]$_DFFE_PP_/CLK; 2 of 25790 pins over

Its figures were not kept in ``runs/signoff.csv``. The checks that passed
read as follows.

==============================  ======================
Figure                          full018
==============================  ======================
Setup, func, SS / TT / FF       +21.9 / +126.0 / +175.3 ps
Setup, shift, SS                +309.8 ps
Hold, FF / TT / SS              +13.6 / +23.2 / +35.6 ps
Port skew, clk                  27.3 ps (limit 41.7)
IR drop                         2.35% of VDD
Power, workload, TT             157.7 mW
DRC and router violations       0 and 0
Mutants caught                  96.7%, control 100%
Coverage, lines / branches      99.7% / 98.6%
Synthesized cells (sign-off)    106,015
Placed cells                    131,610
==============================  ======================

1 Cause
-------

The two registers over the limit, ``pin_data[88]`` and ``pin_data[115]``,
had been moved by the port balancing after the tree onto the leaf net
``clknet_leaf_527_clk``, whose BUFx12 and other 21 sinks stand 22 um away.
The single branch to them set the slew.

2 Fix
-----

Commit f729494 keeps such moves within 15 um of the register. layout_015
is built with it, and its whole sign-off is ``full019``
(``signoff_full019.rst``).
