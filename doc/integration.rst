================================
PQI Engine Integration Notes
================================

1. Block
========

``pqi_engine`` is delivered as one hard block with its GDS, LEF, Liberty views
at the slow and fast corners, netlist, SPEF and SDC. It is signed off flat in
ASAP7 with signals on M1 to M7 and power on M8 and M9. The outline is a 2:1
rectangle, long west to east, fixed at RTL freeze.

2. Pins
=======

Pins are placed by interface, following the data flow. The edges are given
below.

====================== ==========================================================
Edge                   Pins
====================== ==========================================================
North                  AXI4 master (``axi_*``), sideband (``sb_*``), ``pcie_clk``,
                       ``pcie_rst_n``
South                  Descriptor link (``ftl_desc_*``), completion link
                       (``ftl_cpl_*``), ``clk`` at the centre, ``rst_n``, scan
                       ports in the corners
West, middle third     Pass-through in (``pt_in_*``)
East, middle third     Pass-through out (``pt_out_*``)
====================== ==========================================================

The pass-through enters at the west edge and leaves at the east edge, so the
buffer manager's two neighbours sit on those sides. Its two register stages
are placed at about one third and two thirds of the width and are part of
the scan chains.

3. Clocks and timing budgets
============================

Both clocks are driven from their own ports. In functional mode ``clk`` runs
at 1.2 GHz and ``pcie_clk`` at 1.0 GHz, asynchronous to each other. In scan
shift mode the tester drives both at 100 MHz with ``scan_en`` high.

Port budgets count from the mean clock arrival at the block's port
registers, which are balanced to within 30 ps of that mean. The budgets that
the block leaves to the outside are listed below.

====================== ============ ==========================================
Interface              Clock        Outside the block, input and output
====================== ============ ==========================================
AXI4 (``axi_*``)       clk          330 ps
Sideband (``sb_*``)    pcie_clk     400 ps
FTL links (``ftl_*``)  clk          450 ps
Pass-through in        clk          375 ps
Pass-through out       clk          375 ps
Scan                   both         4 ns of the 10 ns shift period
====================== ============ ==========================================

Every timed input and output is registered at the pin, and each port path
inside the block is one wire and one flop, except for the inputs below. The
resets are asynchronous inputs and are synchronised inside the block.

The inputs that also drive logic ahead of their registers are listed below.

======================================= ======================================
Input                                   Also drives
======================================= ======================================
``axi_arready``, ``axi_awready``,       Request and data handshakes of the
``axi_wready``                          fetch and the poster
``ftl_desc_ready``                      Descriptor link and holding registers
``sb_irq_ready``                        Read side of the interrupt FIFO
``ftl_cpl_valid``                       ``ftl_cpl_ready`` and the poster's
                                        staging read port
``ftl_cpl_data[3:0]``                   ``ftl_cpl_ready``, by packet type
``axi_rvalid``, ``axi_bvalid``          Load enables of the read data and
                                        write response registers
``pt_in_control[0]``                    Clock gate of the first pass-through
                                        stage
======================================= ======================================

4. Power
========

The block's grid has M1 and M2 followpin rails, straps on M5 to M7, and an
M8 and M9 mesh. The chip must feed VDD and VSS through its bump array, with
one VDD and one VSS bump on a pitch of at most 50 um over the block, landing
on the M9 straps. Sign-off feeds each rail at exactly those points.

The static drop within the block is held to 3% of the supply per rail, with
the SRAM powers of 2 mW for each 256x128 and 64x256 macro and 1 mW for each
smaller macro. The chip's own drop from the bumps down to M9 adds to the
block's, so the chip's IR budget must keep that share apart from the 3%.

5. Reset and bring-up
=====================

Each reset must be held low for at least 16 cycles of ``clk`` and 16 cycles
of ``pcie_clk``, with both clocks running. The behaviour of each reset alone
is given in the interface specification, section 8.

6. Revisions
============

Revision A is the base. Revision B changes two things by metal only: a
completion with the data-committed flag keeps its own status, and normal
responses keep two outbound elements in reserve. Under revision B every OQ
must hold at least n + 3 elements, where n is the number of elements of one
response.

Revision B keeps every instance, placement, orientation and the clock tree
of revision A. Its RTL is revision A's with the patch ``eco/revb.patch``,
and its layout is built from revision A's routed database by
``flow/eco_revb.tcl``, which connects spare cells and repins cells and then
routes the touched nets again. The cells of each change are given below.

========  ===================================================  ===========
Change    Cells                                                Gates
========  ===================================================  ===========
Status    Spare OA21 before the completion's abort register    2
Reserve   Spare NOR2 and inverter before the space check       4
========  ===================================================  ===========

The make targets of revision B are given below. Each starts from the
routed database of revision A in ``build/flow``.

=====================  ==================================================
Target                 Result
=====================  ==================================================
``revb-bench``         The testbench with the revision flag set, on the
                       patched RTL
``revb``               Respun database, DEF, netlist and GDS in
                       ``build/revb``
``revb-check``         GDS layers against revision A, the frozen check
                       and equivalence with the patched RTL
``revb-signoff``       Whole sign-off of revision B
``revb-handoff``       Hand-off files of revision B (section 7)
=====================  ==================================================

7. Hand-off files
=================

``make handoff`` takes the views of the final layout from the routed
database and writes them to ``build/handoff``. The views of each revision are
kept apart by giving ``FLOW_RESULTS`` and ``HANDOFF`` on the command line. The
files are listed below.

========================== =====================================================
File                       Contents
========================== =====================================================
``pqi_engine.gds``         Final layout of the flow
``pqi_engine.def``         Placed and routed design, DEF 5.8
``pqi_engine.lef``         Abstract of the block (section 7.1)
``pqi_engine.v``           Final netlist without power pins. Taps, fillers and
                           decaps appear in the DEF and GDS only.
``pqi_engine.spef``        Parasitics extracted with the PDK's rules
``pqi_engine_slow.lib``    Timing view at SS, 0.63 V, 100 C
``pqi_engine_typical.lib`` Timing view at TT, 0.70 V, 25 C
``pqi_engine_fast.lib``    Timing view at FF, 0.77 V, 0 C
``pqi_engine_func.sdc``    Functional mode constraints, resolved on the layout
``pqi_engine_shift.sdc``   Scan shift mode constraints, resolved on the layout
``spare_cells.csv``        Spare-cell map (section 7.3)
``MANIFEST.txt``           Size in bytes and SHA-256 of every file above
========================== =====================================================

The PDK's extraction rules have a single process corner, so the one SPEF
serves all three timing corners. The project's SDC files measure the port
budgets from the built clock tree through a helper of the sign-off command.
The hand-off files are those constraints read on the final layout and
written out again, so they name the reference pins that were found and
need no helper.

7.1 Abstract
------------

The abstract has the full die as its outline. Signal pins lie on the edges on
M4 to M7, and VDD and VSS are pins on the M9 straps of the grid. M1 to M7 are
blocked over the whole die. On M8 only the grid's straps are blocked, which
leaves the chip room to route between the straps on M8 and M9.

7.2 Timing views
----------------

Each timing view models the block as one cell, ``pqi_engine``, with setup and
hold checks on the inputs, clock-to-output arcs on the outputs and the
insertion delay of each clock tree. A view is written with only its own
corner's libraries loaded, because with several corners loaded the fast view
takes the slow clock-to-output and hides hold misses at the top.

The views model functional mode, with ``scan_en`` held low. The constraints
used for them have no driving cell on the inputs, to avoid counting the
chip's drivers twice. The arcs carry none of the block's derates, and the chip
applies its own. The following ports have no arcs: ``scan_en`` and
``scan_out``, the constant AXI address and ID bits, and the AXI response
inputs that the block does not read. Scan shift has no timing view. The chip
times shift paths through the block from the netlist and SPEF.

Without the driving cell, the session that writes the slow view reads hold
slacks that depend on the layout, since an ideal input edge comes sooner than
the driving cell's. The worst is -11.4 ps on layout_021, at the pass-through
input ``pt_in_enable[4]``. Sign-off passes them with its driving cell. The
chip must give the block's inputs the driver and wire delay that the hold
checks of the views assume.

7.3 Spare-cell map
------------------

The spare cells stand in clusters near the flops, as the specification
describes in section 7. Each cluster has its own tie-low cell, and every
input of a spare gate or flop is tied to it, except the flops' clock pins,
which hang on a leaf of the clock tree. The map has one row for
each spare cell and tie cell, with the columns given below.

================ ============================================================
Column           Contents
================ ============================================================
instance         Instance name, ``spare_<cluster>_<index>`` or
                 ``spare_<cluster>_tie``
cell             Library cell
x_um, y_um       Lower left corner of the cell, in um
orientation      Orientation as in the DEF
cluster          Cluster number
tied_low         Input pins driven by a tie-low cell
tied_high        Input pins driven by a tie-high cell
other_inputs     Other input pins, as pin=net
output_net       Net that the output drives, empty while the cell is free
================ ============================================================

The area share of the spares is taken over all standard cells, spares
included, with taps, fillers and decaps left out.
