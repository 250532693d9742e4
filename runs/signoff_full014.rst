..  ==========================================================================
..  signoff_full014.rst : whole sign-off run of layout_014
..  ==========================================================================

full014: whole sign-off of layout_014
=====================================

The sign-off command was run on every check, in both modes and at every
corner, on layout_014, the final layout of revision A, from a clean checkout
of commit 7873e46 with ``-j 4 --record``. It took 68 minutes, and
``runs/signoff.csv`` holds its recorded figures.

::

    signoff run signoff/pqi_engine.toml --record -j 4 --out build/signoff/full014
    SIGNOFF PASS pqi_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

1 Figures
---------

The main figures of the run are given in the table below, with those of
full012 on layout_012.

==============================  ======================  ======================
Figure                          full012                 full014
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 28 pass   SIGNOFF PASS, 28 pass
Setup, func, SS                 +21.1 ps                +7.7 ps
Output setup, func, SS          +59.1 ps                +72.8 ps
Hold, over all corners          +11.7 ps (FF)           +11.9 ps (FF)
Slew at SS                      0 over, worst 297 ps    0 over, worst 313 ps
Clock slew at TT                49.8 ps (limit 60)      50.2 ps
Port skew, clk, SS              24.9 ps (limit 41.7)    13.1 ps
Port skew, clk, TT / FF         17.5 / 13.8 ps          8.8 / 10.2 ps
IR drop VDD / VSS               2.35% / 1.79%           2.34% / 1.78%
Power, workload, TT             155.8 mW                158.7 mW
DRC violations                  0                       0
Mutants caught                  29 of 30 (96.7%)        29 of 30 (96.7%)
Control mutants caught          not recorded            20 of 20
Coverage, lines / branches      99.7% / 98.5%           99.7% / 98.5%
Synthesized cells (sign-off)    101,138                 103,124
Placed cells                    127,079                 129,710
==============================  ======================  ======================

The slack of each mode and corner is given below in ps.

==========  ========  ========  ========  ========  ========  ========
Mode        Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
==========  ========  ========  ========  ========  ========  ========
func        +7.7      +24.2     +101.7    +17.9     +147.6    +11.9
shift       +279.6    +24.2     +354.2    +17.9     +394.4    +11.9
==========  ========  ========  ========  ========  ========  ========

The worst setup path at SS runs from the input ``ftl_cpl_valid`` to the
completion pin register ``u_resp_poster.pin_data[2]``, and the worst hold
path is a scan link in the poster's room unit at FF. The farthest port
register of ``clk`` at SS is ``u_desc_mux.ftl_desc_data[127]`` at 418.3 ps
against a mean of 405.2 ps. The drop peaks at the TMF table (16.4 mV VDD,
12.5 mV VSS).

2 Notes from the run
--------------------

The run's notes are facts of the method rather than misses:

- Paths that touch the SRAM macros are estimates, since their views are
  typical only, and their power is what the configuration states.
- The DRC deck ran on 126 of the die's 630 windows, and 150,671 markers of
  14 rules that stock blocks break too are not judged.
- The GDS's metal and vias were traced to the cells' pins, since the kit has
  no LVS deck, and no device was extracted.
- The ``rtl`` check rests 68 of 77,934 compare points on 20,000 random
  cycles, among them the bank syndromes that are now formed ahead of their
  registers. The project's own check proved the synthesized and the routed
  netlists equal to the RTL.
- The surviving mutant is ``resp_poster_room.sv:185``, the reset of the OQ
  space bookkeeping held off. The room reset proof (``make prove-room``)
  shows that its room flags equal those of the design for every queue.
  Sign-off does not read that proof and still counts the mutant as
  surviving. Control mutant 90, which survived on commit 54cd314, is caught
  by the ``oqfull`` step of commit 7873e46.

3 Misses against the plan
-------------------------

The sign-off limits pass. Placed instances are 129,710 against about
85,000, and placed setup before the tree is -123.4 ps against about -42 ps
(see the README).
