..  ==========================================================================
..  placed_draws.rst : placed setup over densities, synthesis aim and RTL
..  ==========================================================================

placed_draws: placed setup over densities, synthesis aim and RTL
=================================================================

The trial netlist aims at a placed WNS at SS of about -42 ps, with ideal
clocks and before the clock tree's repair. One netlist at one setting
places the same way every time, but a small change of either gives a new
placement, and on layout_014's RTL the worst group moved between the
poster, the fetch and the banks from one density to the next
(``placed_paths.rst``). Each candidate below was therefore placed at
several densities (``PLACE_DENSITY`` 0.59 to 0.66, the flow's own being
0.62), and its failing endpoints were grouped by start and end register.

1 Cause
-------

On the release of commit 6c98b42 the worst paths at 0.62 ran from
``post_consumer`` through a 12-bit sum to ``space_short``. The sum was a
ripple chain of eleven full adders of the LVT library, 570 ps of the path,
and ``post_consumer`` sat 50 um from the logic::

    138.6  u_resp_poster.post_consumer[0]$_DFFE_PP_/QN  SDFHx1_ASAP7_75t_L
    254.2  _137183_/CON   FAx1_ASAP7_75t_L
    ...
    709.7  _147764_/CON   FAx1_ASAP7_75t_L
    887.6  u_resp_poster.space_short$_DFFE_PP_/D         slack -123.4

Synthesis builds a sum as a ripple chain where its estimate shows time to
spare, and the estimate does not see the 50 to 100 um that the poster's
and the fetch's per-queue selects span once placed. The other groups that
recurred were the poster's start registers behind the 64-way selects,
whose load enable was the late ``start`` (up to -394 ps in one draw), the
coalescing time-out scan's 64-way select of the armed bit and deadline
(-39 to -149 ps), the completion pin register's enable from the valid
input, and scan paths at the functional period: a chain's last flop to its
``scan_out`` pin in the far corner (-325 ps) and the scan enable's tree
(-92 ps).

2 Fix
-----

Four changes were kept:

- Synthesis aims at 85% of the period (commit 4d3f124), which builds the
  sums and selects for speed, for 926 more cells (0.9%).
- The poster's start registers load in every idle cycle from a queue select
  without the context access, the pin register loads with ``ftl_cpl_ready``,
  and the time-out scan reads the next queue a cycle ahead (commit
  84ca612).
- The layout constraints bound the scan enable's tree from its pin (commit
  ff26a31). That commit also bounded the chains' scan inputs and outputs,
  but sign-off's functional constraints time a scan flop's SI input at the
  functional period, and the hand-off's slow view of that layout missed
  setup by 17.15 ps from ``scan_in[10]``. Commit ce7f907 took that part out
  again.
- With those three, the worst group at four densities of seven, and at the
  flow's own density (-114.9 ps), was the banks' key write queue head
  through its 8-way select to the key SRAM. Commit 2e99f1e registers the
  head entry from the entry that the head will point to, or from the
  allocation that fills it in the same cycle, and registers the index of
  the following slot's column select, for 1,656 more cells. Placed on
  84ca612 with the scan bounds of ff26a31, the same change had given
  -192.2, -111.2 and -167.6 ps at 0.60, 0.62 and 0.64.

The RTL changes keep every port's value in every cycle (``make
retime-check``).

Tried and not kept, each placed at the densities named (WNS in ps):

- With the aim of 0.85, synthesis that reads the placed pins and macros of
  an earlier layout (-164.3 at 0.60, -202.0 at 0.62), the macros alone
  (-178.8, -81.2 and -114.7 at 0.60, 0.62 and 0.64) or the LEF alone
  (-134.1 and -93.8 at 0.60 and 0.62).
- An aim of 0.90 (-149.2 at 0.62).
- At the full period, a rebuild of hand-written chains, choices and adders
  (-147.4 and -152.4 at 0.62), and a 5% derate with a margin for wires
  across the die (-244.0 at 0.62).
- A lowest-bit search (x & -x) in the coalescing round robin, which cost
  2,490 cells.

3 Figures
---------

Placed setup at SS, WNS and TNS in ps, by density. The means and medians
are over the seven densities from 0.59 to 0.65. Commit 2e99f1e holds every
kept change of the RTL and the constraints, and its draw at 0.62 is
layout_015's placement.

===========  ==================  ==================  ==================  ==================
Density      6c98b42 (release)   Aim alone           ce7f907             2e99f1e (kept)
===========  ==================  ==================  ==================  ==================
0.59         -105.6 / -3,465     -114.5 / -1,213     -112.7 / -1,022     -91.8 / -1,001
0.60         -152.5 / -3,689     -82.9 / -1,143      -167.0 / -1,206     -210.3 / -2,130
0.61         -155.0 / -5,771     -141.9 / -2,619     -102.7 / -716       -107.3 / -935
0.62         -123.4 / -6,349     -98.6 / -1,217      -114.9 / -1,367     -49.4 / -465
0.63         -169.9 / -6,177     -91.3 / -518        -82.5 / -589        -86.1 / -1,455
0.64         -122.6 / -4,492     -72.6 / -687        -88.3 / -1,833      -120.8 / -7,383
0.65         -94.7 / -3,597      -130.5 / -5,158     -51.3 / -360        -64.1 / -258
Mean WNS     -132.0              -104.6              -102.8              -104.3
Median TNS   -4,492              -1,213              -1,022              -1,001
===========  ==================  ==================  ==================  ==================

The aim moved the mean WNS by 27 ps and cut the median TNS by about four
times. The RTL changes each took their group out of the worst place (the
poster's start registers, then the banks' key write queue), but other
groups then set the WNS, and over seven densities the mean stays within
the spread of the aim alone. With the scan inputs and outputs bounded as
well (84ca612 on ff26a31) the mean was -117.5 ps. The worst groups of the
kept state are, by draw, the completion lookup from the poster's pin
register into the banks (-210.3 ps at 0.60), the doorbell index selects
(``db_select`` to ``delta_last``) and the fetch's burst queue (-120.8 and
-113.4 at 0.64), the poster's start and space check (-72.8 to -107.3), and
a bank's scan start into its key SRAM (-91.8 at 0.59).

The aim of about -42 ps is not met in the mean. The flow's own density
gives -49.4 ps, within about 6% of the period, and one other draw of seven
comes within 10% (-64.1 ps). The groups that remain cross the die or fan
out to a per-queue array, and which of them is worst changes with each
draw.

Layout_016 keeps this RTL and adds clock gates from synthesis and a placed
``reserve_room``. Its seven draws, with and without that register's path,
are in ``layout_016.rst``: a mean of -126.9 ps, and -97.3 ps without it.
