..  ==========================================================================
..  layout_015.rst : revision A with the synthesis aim and the bank registers
..  ==========================================================================

layout_015: revision A with the synthesis aim and the bank registers
=====================================================================

layout_015 is the final layout of revision A. Synthesis aims at 85% of the
period (commit 4d3f124), the poster's start registers, pin register and
time-out scan and the banks' key write queue head are taken off their late
selects (commits 84ca612 and 2e99f1e), the layout constraints bound the
scan enable's tree from its pin (commits ff26a31 and ce7f907), and each
SRAM's clock leaf buffer is the largest (commit 3f86b30), input ports
whose buffer the repair after the tree removed get one again and every
input port buffer is held against later repair (commits 4b96b6a and
710d0c6), and registers far from their leaf buffer move to a nearer leaf
(commit 9d34df6). It was built by ``make final`` from a clean checkout of
commit 710d0c6.

1 Cause
-------

layout_014 placed at -123.4 ps at SS against the aim of about -42 ps, and
its sums on the poster's per-queue selects were ripple chains
(``placed_draws.rst``). Six layouts on the way here were not kept:

- On 84ca612 with the scan bounds of ff26a31, the hand-off's slow view
  missed setup by 17.15 ps from ``scan_in[10]`` to a scan flop's SI input,
  which sign-off's functional constraints time at the functional period.
  Its whole sign-off was stopped after 3 minutes, and ce7f907 took the scan
  input and output bounds out again.
- On ce7f907 the port registers' clock spread reached 35.4 ps at the slow
  corner (the plan allows 30), from the pass-through's second stage behind
  its clock gate. Balancing gated port registers on their own gate's leaves
  (13a97b5) gave 37.8 ps and was taken back (89f8493).
- On 2e99f1e the spread reached 41.1 ps from the OQ context SRAM, whose
  clock pin (25 fF) hung on a BUFx4 leaf with six sinks. Choosing a leaf
  up to 15 ps ahead of the mean (34356d4) gave 42.2 ps::

      clk   25588   436.2   446.6   493.6   57.4   3411   42.2 FAIL
        farthest port register from the mean (451.4 ps): u_resp_poster.u_oq_ctx.u_macro

- On 3f86b30 the whole sign-off failed one electrical item, two input
  ports without a buffer (``signoff_full017.rst``).
- On 4b96b6a the whole sign-off failed the clock slew at TT, 68.2 ps on
  two completion pin registers 22 um from their leaf buffer
  (``signoff_full018.rst``).
- On 9d34df6 the repair at global routing took ``pt_in_control[0]``'s
  buffer out again, which 710d0c6 holds dont_touch.

2 Fix
-----

Commit 3f86b30 swaps an SRAM's leaf buffer to BUFx12 where it is smaller,
after the SRAM's clock pin joins the leaf::

    cts: clkbuf_leaf_313_clk from BUFx4_ASAP7_75t_R to BUFx12_ASAP7_75t_R for u_resp_poster.u_oq_ctx.u_macro

The port spread fell to 14.2 ps at the slow corner and 11.8 ps at the
fast one on 3f86b30's layout, and is 14.8 and 12.6 ps on layout_015.
Commit 4b96b6a puts a BUFx4 back on each input port that meets logic after
the repair of the clock tree stage::

    cts: pt_in_control[0] meets logic, a BUFx4_ASAP7_75t_R put back
    cts: sb_irq_ready meets logic, a BUFx4_ASAP7_75t_R put back

Commit 9d34df6 moves a register more than 15 um from its leaf buffer to
the nearest leaf of its clock within 15 um (128 on layout_015), and commit
710d0c6 holds every input port's buffer dont_touch from the clock tree
stage on.

3 Figures
---------

The figures of each stage are given below, by the flow's own timer with the
sign-off aim. Placement slacks use ideal clocks and come before the repair
of the clock tree stage.

==================  =======  ========  =======  ========  ========  =====
Stage               WNS ps   TNS ps    Hold ps  Cells     Area um2  SLVT
==================  =======  ========  =======  ========  ========  =====
layout_014 place    -123.4   -6349     -5.4     123,269   18,362    5.0%
layout_014 cts      -1.5     -2.4      13.9     127,587   18,902    4.4%
layout_014 final    11.7     0         12.0     129,710   19,095    5.6%
layout_015 place    -49.4    -465      -5.5     125,041   18,632    5.9%
layout_015 cts      4.2      0         13.7     130,283   19,242    4.0%
layout_015 final    11.9     0         13.0     132,057   19,409    4.5%
==================  =======  ========  =======  ========  ========  =====

Synthesis gave 106,034 cells, 25,150 of them registers (layout_014:
103,143 and 24,838). The aim adds about 930 cells, the bank registers
1,656 and 312 registers. Detailed routing left +12.3 ps, and the repair
after routing kept one round for hold::

    [INFO RCX-0910] Routed: setup slack 12.317, total 0.000, hold slack 11.686, pins at or over limits 30.
    [INFO RCX-0911] Round 1 kept: setup slack 12.325, total 0.000, hold slack 13.027, pins at or over limits 0.

Global routing ended with no edge short of tracks, and detailed routing
with no violation.

4 Checks run
------------

The project's own checks on layout_015 are listed below.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Floorplan check, placed and final   all passed (80 spare clusters, farthest
                                    flop 20.3 um)
Layout targets                      all met (SLVT 5.9% placed, 4.5% final,
                                    65.2% after the first placement, spares
                                    3.47% placed and 3.32% final)
Clock tree, routed                  port spread 14.8 ps (slow) and 12.6 ps
                                    (fast) of 30, passed
Clock tree, negative                a limit of 0 ps failed, as it must
Flow gate                           passed (setup +11.9 ps, hold +13.0 ps)
Scan shift, final netlist           passed, 16 chains, 25,150 scan flops
Four-state reset check              passed on the synthesized and final
                                    netlists
Equivalence with the RTL            synthesized and routed netlists proved
                                    equal (21 s and 23 s)
Drop at the bumps, flow's activity  3.38% VDD, 3.22% VSS (3%)
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner, 4,560 spare and tie
                                    cells in the map; slow view +11.92 ps
                                    setup, +6.78 ps hold
Key write queue run                 passed, 7.73 cycles a command in both
                                    orders
Retime check and its negative       passed, and every planted fault failed
Room reset proof                    proved
==================================  ==========================================

The flow's own drop analysis uses its default activity and reads over 3%,
as on layout_014. Sign-off's drop check uses the workload's activity and
judges the drop. The whole sign-off of this layout is ``full019``
(``signoff_full019.rst``). The key write queue run, the retime check and
the room proof ran on the RTL of commit 2e99f1e, which layout_015 keeps.
