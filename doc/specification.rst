==============================
PQI Engine Specification
==============================

1. Design
=========

The PQI engine is the queueing interface of an enterprise SSD controller. It
sits between the PCIe controller's DMA bridge and the FTL command processor,
fetches command and task-management IUs from 64 host inbound queues, keeps up
to BANKS x 256 outstanding tasks in context banks, runs task-management scans
over all banks at once, and writes response IUs to 64 outbound queues. It is
one flat block, ``pqi_engine``, in ASAP7 at 1.2 GHz.

What is seen at the ports and registers is specified in the PQI Engine
Interface Specification. This document gives the structure, pipeline,
memories, clocks, floorplan and budgets behind it.

The size parameter is ``BANKS``, from 6 to 14, and is set to 6. A task tag
is ``{bank[3:0], slot[7:0]}``, and the engine holds 1,536 outstanding tasks.

1.1 Size
--------

Trial synthesis at 12 banks gave 149,212 cells (32,033 registers) against the
planned 89,000, and 182,251 placed instances after the layout flow. One bank
is about 4,700 cells as planned, but the queue fetch (22,000) and the
response poster (35,500) came out two to three times their estimates,
mostly in per-queue registers and their 64-way selects. Every bank adds
about 6,000 placed instances. BANKS = 6, the lowest value of its range, gives
the placed count nearest 85,000, and keeps the block well inside what one
sign-off run of ASAP7 fits.

At BANKS = 6 the RTL holds 28,029 register bits. The poster holds 7,611 of
them, the fetch 4,278, the crossbar's key write spill queue 1,577 and the
AXI master's write-response tracking 1,181, and the per-queue arrays of the
poster and the fetch (indices, room, coalescing counts and deadlines) alone
hold 5,888. Each register bit costs a flop and an inverter, because the
kit's scan flops have only an inverted output, and a hold multiplexer unless
its enable is clock-gated. With the clock gates of section 6, synthesis
gives 94,226 cells and the final layout 124,188 placed instances. The rest
of the gap to 85,000 lies in the per-queue state, the spill queue and the
write-response tracking, which only a move of those arrays into SRAM would
close.

2. Units
========

The first-level instances of ``pqi_engine`` are listed below.

================ ==============================================================
Unit             Function
================ ==============================================================
sideband_cdc     Doorbell FIFO (pcie_clk to clk) and interrupt FIFO (clk to
                 pcie_clk), depth 8, Gray pointers
queue_fetch      IQ PI and CI, round-robin arbiter, AXI reads split at ring
                 wrap and 4 KB, IU alignment into staging, CI write-back, TMF
                 hold, IQ context SRAM
iu_stage         Inbound IU staging, two 256x128 SRAMs side by side
iu_parser        Command and TMF IU decode, hand-off in fetch order
ctx_alloc        Bank choice, key and body encoding, command descriptors
bank_xbar        Distribution to the banks and gather of their results, key
                 write spill queue
ctx_bank         Key and body SRAMs, busy, abort_pending and scan_eligible
                 flops, scan pointer, key compare, key write queue
tmf_engine       Open-TMF table (32x46 SRAM), fence, scan control, count,
                 abort descriptors, TMF response request
resp_poster      Completion intake, staging SRAMs, OQ PI and CI, space check,
                 response writes, PI write-back, owed counts, coalescing, OQ
                 context SRAM
cfg_regs         Configuration packets, context access, read-back, ECC
                 injection and counters
axi_master       AXI channels, write arbitration, B tracking
desc_mux         Descriptor link arbitration
passthrough      Two 592-bit register stages of the DMA write path
================ ==============================================================

Wrappers hold every cell-specific instance: ``sram_256x34``, ``sram_256x128``,
``sram_64x256``, ``sram_256x64``, ``sram_32x46``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``.

3. Memories
===========

All SRAMs are the kit's fakeram macros. Their views are typical-only, so they
carry a 10% timing derate and every figure that rests on them is an estimate.
The fakeram7_64x256 macro has no model in the kit, and the project writes a
behavioural model of each macro.

================================ ======= ================= ========== =========
Use                              Count   Macro             Size (um)  IR power
================================ ======= ================= ========== =========
Context keys                     BANKS   fakeram7_256x34   8.93x42.0  1 mW
Context bodies                   BANKS   fakeram_256x128   16.72x84.0 2 mW
IQ and OQ contexts               2       fakeram7_64x256   33.25x46.8 2 mW
Inbound IU staging               2       fakeram_256x128   16.72x84.0 2 mW
Response and sense staging       2       fakeram_256x64    16.72x42.0 1 mW
Open TMFs                        1       fakeram_32x46     6.08x11.2  1 mW
================================ ======= ================= ========== =========

3.1 Key and body words
----------------------

The key word is read by the scan. The body word is read by completions and
holds copies of the request ID and queue, so that a completion never takes a
key port cycle.

======== ========= ============================================================
Word     Bits      Field
======== ========= ============================================================
Key      [5:0]     Queue
         [21:6]    Request ID
         [26:22]   LUN index
         [33:27]   SEC-DED check bits
Body     [31:0]    Data length
         [95:32]   SGL address
         [111:96]  Request ID
         [117:112] Queue
         [119:118] Data direction
         [127:120] SEC-DED check bits
======== ========= ============================================================

Both codes are extended Hamming codes: 27 data bits with 6 Hamming bits and
an overall parity bit, and 120 data bits with 7 Hamming bits and an overall
parity bit.

4. Pipeline
===========

4.1 Completion to response
--------------------------

The completion register at the pin drives the body SRAM address directly,
because the macro's own input register is the next stage. Each row below is
one clock edge, without contention.

====== ========================================================================
Edge   Completion to response write (limit 7)
====== ========================================================================
0      Completion handshake, registered at the pin
1      Body SRAM samples the slot; busy and abort_pending are committed and
       abort_pending is sampled
2      Read data and its syndrome registered beside the SRAM
3      The selected bank's request ID, queue and syndrome gathered and
       corrected at the poster
4      OQ context SRAM samples the queue number
5      Context registered
6      Element address and space check into the AW pin register;
       ``axi_awvalid`` is seen
7      Spare
====== ========================================================================

The body and key syndromes are formed from the SRAMs' read data ahead of the
read registers. That read path had about 480 ps of slack at placement, and
the gather at edge 3 then starts from registered syndromes.

4.2 TMF to scan end
-------------------

Each row below is one clock edge, with no TMF active and no command in flight.

========== ====================================================================
Edge       TMF parse to scan end (limit 262)
========== ====================================================================
0          TMF leaves the parser
1          Table write; criteria registered at the banks
2          ``scan_eligible`` loaded; slot 0 sampled in every bank
3          Slot 0 read data registered
4          Slot 0 decoded and compared
5          Slot 0 marked; one slot a cycle follows
257-262    Slot 255 sampled at 257, marked at 260; abort-end valid by 262
========== ====================================================================

4.3 Context bank ports
----------------------

The key SRAM serves the scan and the allocation writes only. During a scan
the scan owns the key port. An allocation's key write waits in the bank's key
write queue and is written in a cycle whose scan slot is not eligible, or in
any cycle when no scan runs. A full scan therefore takes exactly 256 cycles in
every bank, with or without traffic.

A slot that is free at the scan start, or that is allocated during the scan,
is not eligible, so the scan passes it without a read. While a scan runs, a
bank therefore offers the lowest free slot of the first row that lies two
rows or more ahead of the scan pointer, and its lowest free slot only when no
such row has one. The offered slot is at least 16 slots ahead of the pointer,
and its key reaches the key write queue 3 cycles after the allocator takes
it. A key allocated ahead of the pointer thus brings its own free key port
cycle later in the same scan and is written before the scan ends. Only keys
allocated behind the pointer, when no slot ahead is free, wait for the
fence, which writes them at one a cycle in each bank.

The key write queue holds 8 entries below 8 banks and 4 from 8 banks on, for
allocations that round-robin choice spreads over the banks. A key whose bank
queue is full, or any key while the crossbar's spill queue holds an entry,
goes to the spill queue. The spill queue holds ``KEY_SPILL`` (32) entries of
bank, slot and key word, and drains in order into the bank queues, so the key
writes of one slot stay in allocation order. A bank queue takes a key from
the spill queue when it will have room in the next cycle. The allocator takes
no command while the spill queue has fewer than 2 entries free, because two
allocations can be on their way to it.

The spill queue is sized for all allocations of one scan in one bank, which
occur when the FTL frees only slots of one bank that the scan has passed and
few slots ahead of the pointer are free. A scan holds the key port for 256
cycles, in which 32 commands arrive at one command every 8 cycles, and the
spill queue and the smaller bank queue hold 36. The spill queue costs 1,577
register bits, and the row mask and push flags 18 bits for each bank. The
testbench's key write queue run (``+test=keyqueue``) checks one command every
8 cycles with slots freed behind the scan, spread over the banks and in bank
0 alone.

The scan's start, its criteria and the following slot's eligibility are
registered in every bank, and the completion lookup and the free slot finder
are split at their registers, so that no path across the die meets a
256-way select.

The body SRAM serves completion reads before allocation writes.

``busy``, ``abort_pending`` and ``scan_eligible`` of a bank take up to three
updates in one cycle:

- allocation: set ``busy``, clear ``abort_pending`` and ``scan_eligible``
- completion commit: clear all three, sampling ``abort_pending`` first
- scan mark: set ``abort_pending`` where ``busy`` and ``scan_eligible`` are
  set and no commit of that slot occurs in the same cycle

At scan start ``scan_eligible`` is loaded from ``busy``.

4.4 Fence and TMF hold
----------------------

A TMF is a fence. Its scan starts only when the parser is stopped, every
command that the parser handed over before is allocated (``busy`` set, key
written or queued, body written, command descriptor accepted by the
descriptor mux) and every key write queue and the spill queue are empty. At
that cycle ``scan_eligible`` is loaded, the abort-start descriptor is queued,
the fence is released and the TMF's inbound queue is released.

The fetch holds the TMF's inbound queue from the moment it fetches the TMF
until the scan starts, and other queues keep flowing. This keeps one command
every 8 cycles while a TMF waits for an earlier one to drain, and it makes the
scan start the TMF's point of arrival for all other queues.

4.5 Count
---------

The active TMF keeps one count from its scan start: plus one for each mark,
minus one for each commit that samples ``abort_pending`` set. The abort-end
descriptor carries the count at the scan end. The TMF response is requested
when the scan has ended and the count is zero. The response carries the
abort-pending commits split by the completion's data-committed flag.

5. Unit interfaces
==================

Internal handshakes transfer on a rising edge of ``clk`` where valid and ready
are both high. A valid, once raised, holds with its data until the transfer.
The interfaces between units are listed below, by source.

5.1 Sideband crossing
---------------------

The crossing delivers doorbells as pulses, which are always taken.

========================== ========================================================
Signal                     Meaning
========================== ========================================================
iq_db_valid, queue, index  One-cycle pulse per IQ doorbell, with the new PI
oq_db_valid, queue, index  One-cycle pulse per OQ doorbell, with the new CI
irq_valid, ready, vector   Interrupt request from the poster
========================== ========================================================

5.2 Fetch, staging and parser
-----------------------------

The fetch owns the IQ context SRAM and the staging write port.

========================== ========================================================
Signal                     Meaning
========================== ========================================================
rd_req_*                   AXI read request: address and beats less one
rd_data_*                  Read beats, one cycle after the pin, never stalled, so
                           the fetch reserves staging before it reads
fetch_wr_*, fetch_wd_*     CI write-back: address and beats less one, then data
                           beats with strobes and last
stage_wr_*                 Staging row write, taken at the edge
stage_rd_*                 Staging row read. ``rd_valid`` with ``rd_ready`` (low
                           while a write takes the port) samples ``rd_row``, and
                           ``rd_data_valid`` with ``rd_data`` follow two edges
                           later
iu_valid, ready, row,      One IU in staging from row ``iu_row`` (row 0 holds
queue, error               bytes 0 to 31, row 1 bytes 32 to 63), its queue and a
                           read error flag. The parser raises ``iu_ready`` when
                           it has read the rows, which frees them
admit_valid, admit_queue   Pulse when the fetch commits to one IU of IQ q
tmf_release_*              From the TMF engine, a pulse at scan start that
                           releases the held IQ
========================== ========================================================

The fetch detects a TMF by its type byte while it aligns the IU, and holds
its queue from then on. It uses ``oq_room[q]`` to choose queues, and ignores
``oq_room[q]`` for two cycles after admitting q.

5.3 Parser hand-off
-------------------

The parser hands over IUs strictly in fetch order, one at a time.

========================== ========================================================
Signal                     Meaning
========================== ========================================================
cmd_*                      Command to the allocator: queue, request ID, LUN,
                           direction, length, SGL address and CDB
tmf_*                      TMF to the TMF engine: queue, request ID, LUN,
                           function and target request ID
fence                      From the TMF engine. While it is high, the parser
                           raises no new ``cmd_valid``
unknown_iu                 Pulse for an unknown IU type
iu_drop_valid, queue       Pulse with the queue of an IU that gets no response
                           (unknown type or read error)
========================== ========================================================

5.4 Banks, allocator and TMF engine
-----------------------------------

The bank section answers completion lookups at a fixed latency.

========================== ========================================================
Signal                     Meaning
========================== ========================================================
alloc_idle                 No command between parser and banks, every command
                           descriptor accepted by the descriptor mux, and every
                           key write queue and the spill queue empty
cpl_lookup_*               From the poster's pin register, combinational: tag and
                           data-committed flag of a task completion. The body
                           SRAM samples at the next edge
cpl_body_*                 Three cycles after ``cpl_lookup_valid``: corrected
                           body data, uncorrectable flag, sampled
                           ``abort_pending``, and whether the slot was busy
scan_start, scan_*         Pulse with the criteria: queue, request ID, LUN and
                           the use-queue and use-request flags
scan_done                  Pulse after the last mark of the scan
scan_marks                 Marks in the cycle, all banks
abort_commit_*             A commit that sampled ``abort_pending``, with its
                           data-committed flag
cmd_desc_*, abort_desc_*   Descriptors to the descriptor mux
tmf_resp_*                 TMF response request to the poster: queue, request ID,
                           function and the two counts
task_count                 Tasks allocated and not committed
========================== ========================================================

5.5 Poster and configuration
----------------------------

The poster owns the OQ context SRAM, the completion pin register and the
outbound indices.

========================== ========================================================
Signal                     Meaning
========================== ========================================================
oq_room                    Registered, bit q is set while OQ q has room for one
                           more owed response (interface specification, 5.4)
cfg_*                      Configuration packet to the registers: write flag,
                           address, read tag and data. ``cfg_valid`` is held
                           until 6 cycles after the pin cycle of the last task
                           completion, when that completion's counts have
                           reached the registers. ``cfg_ready`` low stalls the
                           completion link
iq_ctx_*, oq_ctx_*         Context access, with ``req_word`` = {queue, word}. A
                           write is a read-modify-write of one 64-bit word by the
                           SRAM's owner, which also resets the queue's indices on
                           a write to word 2. A read answers on ``rsp_valid``
rb_desc_*                  Read-back descriptor
ecc_*_arm, ecc_*_mask      Injection request. ``ecc_*_done`` pulses when applied
ecc_*_corrected,           Event counts of the cycle
ecc_*_uncorrectable
post_wr_*, post_wd_*       Response and PI write-back requests
post_wr_track,             Set with a PI write-back of an OQ with interrupts
post_wr_user               enabled, which the AXI master tracks. The user bits
                           carry the queue, time-out and coalescing count
post_b_valid, post_b_user  Registered write response of a tracked PI write-back,
                           with its user bits. The coalescing counts the
                           response here
========================== ========================================================

The AXI master gives the poster's write request priority, and its AW pin
register takes a request in the cycle after it is raised, so that
``axi_awvalid`` rises at edge 6 of the completion pipeline. A CI write-back
that has waited 16 cycles goes ahead of the poster's next write. Without
that turn the poster can hold the address slot for thousands of cycles, and
a host with small IQ rings runs out of elements.

The AXI master numbers each write as it takes the request and each write
response as it arrives. With one ID the two orders agree, so a tracked
write-back is known by its number. A response usually makes two writes (its
data and the PI write-back) and a command at most one CI write-back, so at
one of each every 8 cycles at most three writes start every 8 cycles. The
limit of 63 open writes then covers a write response round trip of 168
cycles, and the 32 tracked entries, a third of the writes, cover the same.
The interface specification (section 7) gives the rate for write responses
up to 160 cycles after a write's last data beat, inside that round trip.
Beyond it the rate depends on how many elements each CI write-back frees,
which is one or two with few commands outstanding on each IQ. The limit also
keeps the 6-bit numbers from aliasing.

6. Clocks, resets and modes
===========================

The design has two clock domains and two modes.

========== ========== ====================== ============= =====================
Clock      Port       Period, functional     Period, shift Registers
========== ========== ====================== ============= =====================
Fabric     clk        0.833 ns (1.2 GHz)     10 ns         All but the sideband
                                                           front end
PCIe       pcie_clk   1.0 ns, asynchronous   10 ns         Doorbell and
                                                           interrupt sideband
========== ========== ====================== ============= =====================

========== ===================== ==============================================
Mode       Constraints           Case analysis
========== ===================== ==============================================
func       constraints/func.sdc  ``scan_en`` = 0
shift      constraints/shift.sdc ``scan_en`` = 1, both clocks at 100 MHz
========== ===================== ==============================================

There is no on-chip clock mux. In shift mode the tester drives both clock
ports at 100 MHz, so chains never cross domains: chain 15 holds the
``pcie_clk`` registers and chains 0 to 14 the ``clk`` registers. Scan uses
mux-D flops, swapped in and stitched by location in the layout flow. The
registers behind one clock gate stay together in a chain, because a shift
path between two gates' branches needs hold buffers where one inside a
branch does not. A gate's registers go whole into one chain, so the
chains differ in length by up to a gate's register count.

The pass-through's two clock gates are ICG cells behind the ``clock_gate``
wrapper. Synthesis also gates the clock of every set of 12 or more register
bits that share an enable, in place of a hold multiplexer at each bit: at
BANKS = 6 that is 1,342 gates over 14,586 of the 28,029 register bits,
mostly the per-queue indices, counts and deadlines of the poster and the
fetch. Synthesis gates no register on a port path, so that the clock tree
stage of section 8 can move each of them to a leaf near the mean arrival of
the port registers. The test enable of every gate is
``scan_en``, so that every register shifts.

Each reset is synchronised into its own domain by a two-flop synchroniser
followed by one registered stage, and is used as a synchronous reset, because
ASAP7 scan flops have no asynchronous reset. Each reset is also synchronised
into the other domain and holds that side of both crossing FIFOs in reset.
The behaviour and minimum length of each reset are given in the interface
specification, section 8.

7. Floorplan
============

The outline is a 2:1 rectangle, long west to east, sized for 60% utilisation
of cells and macros over the core at the first placement. At BANKS = 6 the
synthesized cells (scan flops included) take about 14,200 um2 and the 19 SRAMs
17,700 um2, so the core is about 336 x 168 um and the die 340.38 x 172.19 um.

The regions of the floorplan are listed below.

================== ============================================================
Region             Contents
================== ============================================================
South row          Body SRAMs in mirrored pairs with their pins facing a shared
                   channel, banks 0 to 2 west and 3 to 5 east of the centre;
                   response staging and the TMF table at the centre beside the
                   FTL pins
Key row            Key SRAMs one channel above their bodies (19 um edge to
                   edge)
North row          IQ and OQ context SRAMs and the IU staging pair at the
                   centre under the AXI pins
Middle band        Bank state, read registers, crossbar, allocator, parser,
                   scan control, poster and the pass-through stages
Pass-through       Pins in the middle third of the west and east edges; stage 1
                   at about one third and stage 2 at about two thirds of the
                   width
================== ============================================================

Every channel leaves rows of at least 15 um after halos, so that taps land.
Spare-cell clusters of gates, AO and OA cells and scan flops are placed after
global placement so that every placed flop lies within 25 um of one. Two more
clusters stand at the registers of the two points that revision B changes:
the poster's ``seg_enable``, which the space check reads, and the crossbar's
``cpl_body_abort``. ``reserve_room``, which only revision B's space check
reads, is placed beside ``seg_enable`` for the same reason.

8. Power and clock
==================

Signals use M1 to M7. The grid has M1 and M2 followpin rails, M5 straps every
2.7 um, M6 and M7 straps, and an M8 and M9 mesh of 1.8 um straps on a 5.6 um
pitch. Via arrays between M6 and M7 and between M8 and M9 use the cut pitches
that the ASAP7 deck needs. Sign-off feeds each rail at one point per bump, on
a 50 um pitch centred on the die, as the integration notes state.

The SRAM powers are 2 mW for each 256x128 and 64x256 macro and 1 mW for each
smaller macro, 29 mW in all at BANKS = 6.

The ``clk`` tree is built with a skew bound of 30 ps and clock wires
estimated on M5, and balances the gated branches against the rest. After
the tree, each SRAM clock pin hangs on the nearest leaf
buffer of the register tree, and port registers whose arrival lies far from
the mean move to a nearby leaf, so that port budgets, which count from the
mean arrival, hold. ``pcie_clk`` has its own small tree in the north.

9. Budgets
==========

At SS, 0.63 V, 100 C one ``clk`` period of 833 ps, less 25 ps of uncertainty
and 5% OCV on the data path, leaves about 700 ps for clock-to-output, logic,
wire and setup. An SRAM read leaves about 460 ps after the macro's derated
clock-to-output of 240 ps (218 ps plus the 10% derate of the typical-only
view), so every read is registered beside its macro before any logic.

The port budgets leave the time below to the block's own port paths. Each
path is one wire and one flop, except for a few inputs. The ready inputs
``axi_arready``, ``axi_awready``, ``axi_wready``, ``ftl_desc_ready`` and
``sb_irq_ready``, and ``ftl_cpl_valid`` with the packet type
``ftl_cpl_data[3:0]``, also feed handshake logic. ``axi_rvalid`` and
``axi_bvalid`` also load their data registers, and ``pt_in_control[0]`` also
enables the clock gate of the first pass-through stage.

=================== ========= ============== ================================
Interface           Period    Outside budget Inside the block
=================== ========= ============== ================================
AXI4                833 ps    330 ps         503 ps
Sideband            1,000 ps  400 ps         600 ps
FTL links           833 ps    450 ps         383 ps
Pass-through        833 ps    375 ps         458 ps
Scan, shift mode    10 ns     4 ns           6 ns
=================== ========= ============== ================================

Hold is met at SS and FF with 8 ps of uncertainty. The fakeram inputs need
about 50 ps of hold, which the hold repair covers with delay cells at the
SRAM pins. SLVT cells are at most 32% of the cells.
