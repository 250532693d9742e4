..  ==========================================================================
..  placed_sums.rst : late sums rebuilt as choices, placed at seven densities
..  ==========================================================================

placed_sums: late sums rebuilt as choices, placed at seven densities
====================================================================

This record covers the RTL change of commit e074420 and the placements
that decided it. Each placement is the flow's placed stage (``make place``,
synthesis included) at the SS corner with ideal clocks, scan flops, clock
gates, the 5% derate and 25 ps of uncertainty, before the repair of the
clock tree stage. The draws at densities other than the flow's 0.62 start
from the same synthesized netlist and floorplan. They ran at 4 threads,
those at 0.62 at 8; placements repeat exactly at either count.

1 Cause
-------

On layout_018 (commit e904faf) the worst placed path at 0.62 ran from
``post_consumer[0]`` through ten full adders of a ripple chain to
``reserve_room`` (-59.9 ps) and ``space_short`` (-40.4 ps): the 12-bit free
count, kept as a word of its own, was built as a ripple and compared after
it. Its delay was gate delay, not wire::

      0.0  u_resp_poster.post_consumer[0]$_DFFE_PP_/CLK
    180.4  _122222_/Y   AND2x2_ASAP7_75t_SL
    220.2  _122223_/CON FAx1_ASAP7_75t_L     (ten FAx1 CON outputs in a row)
    619.2  _122237_/CON FAx1_ASAP7_75t_L
    824.8  u_resp_poster.reserve_room$_DFF_P_/D    slack -59.9

The next groups had the same form: a count or sum with a late select or
operand, built as one adder behind it (``u_wdata.job_count`` behind
``ftl_cpl_valid``, -51.3 ps). Trial draws of the partly changed RTL showed
more of that form: the allocator's ``task_count`` behind the bank choice
(-97.3 ps), the AXI master's ``order_count`` behind ``axi_wready``
(-30.0 ps), the poster's consumed count behind its compare (-46.2 ps), the
coalescing lap ``event_lap`` (-57.0 ps), the poster's next free slot, found
by a search written as a chain of 32 links (-44.2 ps), the room's read
stage behind the drop queue's head select (-101.6 ps) and the next producer
index behind the elements to the end of the ring (-95.8 ps).

2 Change
--------

Commit e074420 rebuilds each of these with every port's value kept in
every cycle:

- The free count's tests, free < n and free >= n + 2, come from the package
  function ``space_flags``: the sum is taken as two rows, the low three
  bits from a 3-bit sum, and "bits 11 to 3 are zero" from a test of each
  bit pair against the one below, with no carry chain. The elements to the
  end of the ring use the same function.
- The job, task and order counts choose between counts made ahead; the
  consumed count, the coalescing lap and the next producer index choose
  between sums made ahead, each kept as a word so that synthesis builds it
  from registers, not behind the choice.
- The lowest free slot comes from a prefix OR tree.
- The room registers its drop queue's head entry.

``make retime-check`` proves ``ctx_alloc``, ``resp_poster_wdata``,
``resp_poster_coalesce``, ``axi_master`` and ``resp_poster`` equal, register
by register, to their copies from commit e309f4e, compares the room with
its earlier copy on random inputs (4 x 300,000 cycles, 0 mismatches), and
proves the space and end-of-ring forms by SAT; its negative run sees a
planted fault in each fail. The room reset proof holds with one invariant
more. The testbench's figures did not change (7.95, 7.74, 6 and 262
cycles).

3 Figures
---------

Placed WNS / TNS in ps. Steps 1 to 4 are the RTL on the way to the commit,
in this order: the space test, the job, task, order and consumed counts
(step 1); the coalescing lap (step 2); the lowest free slot (step 3); the
room's head entry and the end of the ring (step 4, commit e074420). The
last column is step 4 with synthesis aimed at 80% of the period.

=======  ==================  ================  ================  ================  ================  ================
Density  e904faf             Step 1            Step 2            Step 3            e074420 (kept)    Aim 0.80
=======  ==================  ================  ================  ================  ================  ================
0.59     -159.8 / -1,557     -49.2 / -184      -71.0 / -239      -75.2 / -746      -116.1 / -1,507   -177.7 / -1,888
0.60     -144.7 / -2,028     -100.7 / -613     -94.4 / -589      -102.3 / -915     -122.2 / -1,769   -73.4 / -568
0.61     -188.8 / -1,861     -121.6 / -4,097   -44.3 / -229      -43.0 / -136      -61.0 / -413      -66.2 / -384
0.62     -59.9 / -848        -142.5 / -1,203   -44.2 / -164      -101.6 / -951     -53.4 / -349      -62.4 / -350
0.63     -191.0 / -2,725     -86.5 / -1,169    -63.4 / -467      -101.8 / -2,053   -50.7 / -184      -67.1 / -519
0.64     -139.8 / -1,893     -118.8 / -1,192   -45.8 / -172      -119.0 / -1,551   -89.3 / -234      -110.2 / -439
0.65     -188.5 / -3,750     -90.5 / -1,172    -36.6 / -199      -107.4 / -4,748   -39.7 / -52       -69.5 / -416
Mean     -153.2              -101.4            -57.1             -92.9             -76.1             -89.5
Median   -1,893              -1,172            -229              -951              -349              -439
=======  ==================  ================  ================  ================  ================  ================

The e904faf column is layout_018's netlist (``layout_017.rst``, section 3).
The mean WNS of the kept RTL is 77 ps better and its median TNS five times
smaller. The steps' means move by up to 45 ps from one step to the next,
where a step changes a few hundred cells: one draw scatters by about 50 ps
and the mean of seven by about 20. The aim of 0.80 made 659 more cells
(89,821 against 89,162) and gave no better mean; it was not kept.

At the flow's density the kept RTL gives -53.4 ps (TNS -349 ps), the
fetch's ``s3_offset`` behind its 12 x 4 product. The worst groups of the
other draws are the poster's ``free_count`` (a count of three late bits,
-122.2 ps), the synchronous reset's tree to ``axi_master.write_error``
(-116.1 ps), a bank's ``match_valid`` and ``body_syndrome`` (bank 5 and
bank 3, -89.3 and -96.8 ps), the configuration state (-61.0 ps) and the
consumed count (-50.7 ps), whose kept 3-row sum is still a ripple. The
aim of about -42 ps is met by one draw of seven (-39.7 ps at 0.65), not at
the flow's density and not in the mean.

4 Bank placement
----------------

In the placements examined, layout_018's and step 1's at 0.62, the state
flops of banks 3 to 5 lie in the west half (mean x of each bank's flops 78
to 118 um on layout_018, 95 um on step 1; the 768 slot flags of bank 4 at a
mean x of 59 um), while their body and key SRAMs stand at x = 251 to 339 um;
banks 0 to 2 lie at their own macros. The poster (7,606 flops) and the fetch
(4,283 flops) fill the east half, and the slot arrays, which meet their
SRAMs only through the lookup registers, take the room that is left. The
paths of banks 3 to 5 to their SRAMs then cross 150 to 200 um, and they are
among the worst groups of several draws. The plan puts each bank's state
flops at the x of its slice. Four ways to get there were placed at 0.62 and
not kept:

- On step 1's netlist, each bank's flops and the logic cells that only its
  cells read, held by a placement region to a strip beside its SRAMs: global
  placement ended at an overflow of 0.09, and the placed WNS was -1,529 ps,
  with 127,051 cells. The tool closes a region to every cell that is not in
  it.
- On step 1's netlist, the same cells moved to their SRAMs after global
  placement and placed again incrementally: the slot arrays went back to the
  west (bank 4 at a mean x of 76 um), -117.6 ps.
- On step 3's netlist, only the banks' flops held by regions above their
  bodies (the SRAMs' x plus 8 um each side): the banks stood at their
  slices, but the fetch moved to the south-west, away from the AXI pins, and
  the placed WNS was -227.3 ps, TNS -100,928 ps, with 114,477 cells.
- Only the flops of banks 3 to 5 held so, on e074420's netlist: banks 0 to 2
  then went east (mean x 207 to 217 um) and the poster west, and the placed
  WNS was -354.9 ps, bank 1's lookup far from its SRAMs.

The slot arrays follow free room rather than their SRAMs, so holding the
banks alone moves the poster and the fetch instead. A floorplan that places
the poster and the fetch as well, or per-queue arrays in SRAM (README, open
items), is left open.
