..  ==========================================================================
..  layout_006.rst : timing closed by RTL and by aiming at sign-off
..  ==========================================================================

layout_006 and layout_007: setup met at the final stage
=======================================================

In layout_004 the flow read +2.2 ps after the clock tree and -174.6 ps at
the final stage, and sign-off read -144.8 ps. The estimates of placement
and the tree did not foresee the routed wires, so repair stopped where the
routed design still missed. Two kinds of change followed, and together they
closed setup and the slew limits.

1 Changes
---------

The RTL was changed in three places, each for a path of the placed
reports.

=========  =======================================  ============================
Commit     Path before                              Change
=========  =======================================  ============================
1f7f457    East bank body word, 128 bits, into one  Syndrome and parity formed
           syndrome tree at the crossbar (-145 ps   beside each bank; only they
           at sign-off in full004)                  and the request ID and queue
                                                    cross the die
b2a503a    Poster pending choice: pick decode,      Choice no longer waits for
           round-robin find and queue mux in one    the start of its cycle;
           cycle (-193.9 ps at placement)           one-hot find, mask register
b2a503a    Fetch available elements: a 13-bit       Sum with a carry in, in two
           ripple after the ring-size increment     halves, the upper one for
           (-136.3 ps at placement)                 both carries
=========  =======================================  ============================

The flow was changed as follows. The scan enable's bound no longer counts
the clock latency, and the outputs get the cells' slew limit of 320 ps, which
the library leaves off the ports. The stock tree options for sink clustering
and clock net repair are named again, since CTS_ARGS replaces them. The
layout tool aims every step at sign-off's timing, its estimates follow the
extraction rules, and a repair runs on the extracted wires after detailed
routing (settings in the tools folder).

On the netlist of 1f7f457 the placement read -193.9 ps without the aim and
-136.3 ps with it. The worst path was then the fetch's sum, which b2a503a
shortened.

2 Figures by stage
------------------

layout_006 is the flow on the RTL of b2a503a, and layout_007 the same flow
on the RTL of b949959, which changed one read-back bit of the poster. The
figures of each stage are given below. Slacks are the flow's own timer,
with sign-off's aim. Placement slacks use ideal clocks.

==================  =======  ========  =======  ========  ========  =====
Stage               WNS ps   TNS ps    Hold ps  Cells     Area um2  SLVT
==================  =======  ========  =======  ========  ========  =====
layout_004 final    -174.6   -5692     8.3      126,974   18,346    9.2%
006 placement       -158.2   -2234     -6.0     119,350   17,642    10.3%
006 clock tree      -1.8     -1.8      13.9     123,448   18,087    5.8%
006 final           0.4      0         11.9     125,205   18,273    6.0%
007 placement       -105.4   -9208     -5.9     119,808   17,585    4.1%
007 clock tree      -0.9     -2.4      13.8     124,864   18,168    5.3%
007 final           0.9      0         13.9     127,011   18,400    7.9%
==================  =======  ========  =======  ========  ========  =====

Synthesis gave 101,169 cells with 23,317 registers for both. The tree of
layout_007 has a latency of 387 to 409 ps and a skew of 21.7 ps at SS
(470 to 547 ps and 76.6 ps before its port moves in layout_004). Global
routing left 3,866 tracks over the adjusted capacity on 3,817 edges, none
short of real tracks, and detailed routing ended with no violation. The
repair after routing kept its first round (setup +0.93 ps, hold +13.9 ps,
one pin at a limit) and a second round that cleared that pin. The whole
flow from synthesis to GDS took 4 minutes 36 seconds on 8 threads.

3 Checks run
------------

The checks run on each layout are listed below. Sign-off's quick run on
layout_006 (``--only lock,design,slack,electrical,clocks,structure``) was
stopped after 25 minutes in the constraint audit, before its clock figures.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Sign-off slack, layout_006          passed in func and shift at every corner
Sign-off electrical, layout_006     passed (slew, capacitance)
Sign-off structure, layout_006      passed, with the AXI ports listed
Floorplan check, final DEF, 006     all passed (spares 3.22%, farthest flop
                                    22.1 um, 16 chains, 23,317 scan flops)
Layout targets, placed and final    all met (SLVT 10.3% and 6.0%,
                                    utilisation 63.4% at first placement)
Clock tree, 006                     passed, port spread 26.9 ps of 30 (slow)
Scan shift, final netlist, 006      passed, 16 chains
Four-state reset check, 006         passed on the synthesized and final
                                    netlists
==================================  ==========================================

The whole sign-off of layout_007 is recorded in ``signoff_full007.rst``.

4 Open
------

Placement still reads about 100 to 160 ps short, with ideal clocks and the
aim's margins, and the flow recovers it at the tree. The placed count is
127,011 against the target of about 85,000.
