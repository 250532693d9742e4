..  ==========================================================================
..  placed_paths.rst : placed setup paths before and after the split
..  ==========================================================================

placed_paths: placed setup paths before and after the split
===========================================================

Placed setup at SS (ideal clocks, before the clock tree's repair) is the
figure that the trial netlist aims at about -42 ps. The flow repeats exactly
for one netlist and one setting, so a small change of either gives a new
placement. To tell the RTL from the draw, each netlist was placed at three
densities (``PLACE_DENSITY`` 0.60, 0.62 and 0.64, 0.62 being the flow's own),
and the failing endpoints were grouped by start and end register.

1 Cause
-------

On the release of commit 4843746 every draw failed first in the context
banks or on their way to the crossbar, as below (worst slack of each group
over the draws, ps).

=================================================  ===============  =========
Group (start to end)                               Worst in draws   Draws
=================================================  ===============  =========
bank ``body_word`` to crossbar ``cpl_body_data``   -63 to -251      all
poster ``pin_data`` to bank ``lookup_busy``        -132 to -166     all
bank ``scanning`` to key SRAM ``ce_in``            -159             one
bank ``busy`` to bank ``free_slot``                -68 to -117      all
bank ``scan_following`` to ``next_eligible``       -48 to -109      all
poster ``post_consumer`` to ``reserve_room``       -52 to -153      all
=================================================  ===============  =========

Each runs through a 256-way select or an XOR tree, then across the die.
Synthesis at high effort was also tried on the same RTL: 97,294 cells
against 101,157, but -229.8 ps placed, so it was not kept.

2 Fix
-----

Commits cace0f9, 54cd314 and 95ac6f1 split these paths at their registers
without changing any port's value in any cycle (``make retime-check``). The
syndromes are formed ahead of the SRAM read registers, the lookup, the
following slot's eligibility and the free finder are split by row, the scan
start and criteria are registered in every bank, the poster's space check
takes one sum for each index order, and the doorbell queues of the poster
and the fetch are registered one-hot. Commit cace0f9 also doubles the key
write queue below 8 banks, for the key write queue run.

3 Figures
---------

Placed setup at SS, worst and total negative slack (ps).

==============================  =================  =================  =================
Netlist                         Density 0.60       Density 0.62       Density 0.64
==============================  =================  =================  =================
4843746 (layout_012's RTL)      -251.4 / -12,339   -210.7 / -8,243    -233.6 / -17,796
cace0f9 (queue only)            not placed         -192.3 / -14,565   not placed
54cd314 (split)                 -97.8 / -3,751     -181.4 / -11,429   -94.3 / -1,902
95ac6f1 (split, fetch)          not placed         -123.4 / -6,349    not placed
==============================  =================  =================  =================

Layout_011 (same RTL as 4843746, another clock setting) placed at -132.7 ps.
At 0.62 the worst groups of 95ac6f1 are the poster's space check from
``post_consumer`` (-123.4), the poster's start stage from the crossbar's
``cpl_body_data`` (-110.6), the coalescing vector (-114.1) and the fetch's CI
select from ``grant_valid`` (-98.3). No bank group misses by more than
about 80 ps in any draw. The aim of about -42 ps is still missed, and the
groups that remain are the poster's and the fetch's per-queue selects.
