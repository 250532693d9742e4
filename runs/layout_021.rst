..  ==========================================================================
..  layout_021.rst : the write-tracking repair laid out
..  ==========================================================================

layout_021: the write-tracking repair laid out
==============================================

layout_021 is the flow's layout of commit 2dc4f0e. Its RTL changes only the
AXI master: 32 tracked PI write-backs in place of 4, at most 63 open writes
in place of 32, and a turn for the fetch's CI write-back once it has waited
16 cycles behind the poster. The workload run failed on the RTL before it
at 27.21 cycles a response with write responses 100 cycles late, and at
8.25 cycles a command with IQ rings of 25 elements. It was built by ``make
final`` from a clean checkout of that commit with the scripts of
layout_020, and is the final layout of revision A.

1 Figures
---------

The figures of each stage are given below, by the flow's own timer with the
sign-off aim.

==================  =======  ========  =======  ========  ========  =====
Stage               WNS ps   TNS ps    Hold ps  Cells     Area um2  SLVT
==================  =======  ========  =======  ========  ========  =====
layout_020 place    -82.6    -500      -6.1     111,116   18,123    4.4%
layout_020 final    11.4     0         13.9     119,929   19,042    5.3%
layout_021 place    -76.7    -498      -6.3     113,765   18,668    5.0%
layout_021 cts      -2.0     -23       12.9     122,008   19,595    4.5%
layout_021 final    14.6     0         14.0     124,188   19,782    4.9%
==================  =======  ========  =======  ========  ========  =====

Synthesis gave 94,226 cells with 28,029 registers (layout_020: 92,018 and
27,007) and 1,342 clock gates over 14,586 bits. The 1,022 new register
bits are the 28 added tracking entries of 36 bits (a write number and the
poster's queue, time-out and count), two wider pointers and count, and the
write-back wait counter. The final layout has 6,680 hold buffers
(layout_020: 5,599).

The placed miss moved to the room accounting: the OQ slack's write value
(``u_room.we_value``, -76.7 ps from ``drop_front``), then bank 5's match
and bank 1's body parity (-37.9 and -37.3 ps), pass-through outputs
(-37.7 ps) and the poster's pin data (-28.3 ps); 27 endpoints miss. The
AXI master's address register no longer appears among them. The repair
after routing kept two rounds::

    [INFO RCX-0910] Routed: setup slack -13.767, total -55.119, hold slack 13.378, pins at or over limits 181.
    [INFO RCX-0911] Round 1 kept: setup slack 7.070, total 0.000, hold slack 14.055, pins at or over limits 5.
    [INFO RCX-0911] Round 2 kept: setup slack 14.632, total 0.000, hold slack 14.055, pins at or over limits 0.

Detailed routing ended with no violation.

2 Checks run
------------

The project's own checks on layout_021 are listed below, all from the same
clean checkout.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Floorplan check, placed and final   all passed (80 spare clusters, farthest
                                    flop 20.5 um placed, 20.2 um final)
Layout targets                      all met (SLVT 5.0% placed, 4.9% final,
                                    65.3% after the first placement, spares
                                    3.46% placed and 3.26% final); impossible
                                    limits failed, as they must
Clock tree, routed                  port spread 26.4 ps (slow) and 11.4 ps
                                    (fast) of 30, passed; skew 57.0 ps slow
Clock tree, negative                a limit of 0 ps failed, as it must
Flow gate                           passed (setup +14.6 ps, hold +14.0 ps)
Scan shift, final netlist           passed, 16 chains, 28,029 scan flops;
                                    221 flops on pcie_clk, 1,848 to 1,862 on
                                    clk
Scan shift, negative                failed as it must on a copy with one scan
                                    input tied low, and on one with a clock
                                    gate's test enable tied low
Four-state reset check              passed on the synthesized and final
                                    netlists
Equivalence with the RTL            synthesized and routed netlists proved
                                    equal (23 s and 22 s), with the gates'
                                    hints
Drop at the bumps, flow's activity  2.84% VDD, 2.03% VSS (3%)
Hand-off views                      all written and checked, 2,360 pins,
                                    4,632 arcs a corner; slow view +15.35 ps
                                    setup, -11.39 ps hold
Early sign-off on the placed DEF    4 checks passed (placement, exceptions,
                                    constrained, sdc); the lock was not
                                    compared, since the checkout had no lock
                                    files beside it
Floorplan check and flow gate,      failed as they must
negatives
==================================  ==========================================

The port spread at the slow corner rose from 14.5 to 26.4 ps, with
``u_resp_poster.u_wdata.fifo_count[1]`` farthest from the mean; it stays
inside the project's 30 ps. The hand-off's slow view session, which times
the inputs without their driving cell, reads -11.39 ps of hold from
``pt_in_enable[4]`` into the pass-through's first stage, then -7.34 ps at
``pt_in_data[233]`` (layout_020: -4.53 ps at ``pt_in_data[142]``). Sign-off
times the same ports with their driving cell.
