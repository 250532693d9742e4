=====================================
PQI Engine Interface Specification
=====================================

1. Overview
===========

The PQI engine connects the PCIe controller's DMA bridge (AXI4 master port
and doorbell sideband) to the FTL command processor (descriptor and completion
links). It fetches SCSI command and task-management IUs from 64 host inbound
queues (IQ), hands commands to the FTL as descriptors, and writes response IUs
to 64 host outbound queues (OQ). IQ n and OQ n form a queue pair: the response
to every IU fetched from IQ n is written to OQ n.

All ports except the sideband are synchronous to ``clk``. The sideband is
synchronous to ``pcie_clk``. Every timed input and output is registered at the
pin. Bytes are little-endian throughout: byte 0 of a 32-byte AXI beat is
``axi_rdata[7:0]``, and a field of a packet at bits [h:l] is taken from the
data bus bits of the same numbers.

2. Ports
========

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below.

============== ===== ====== ===================================================
Port           Dir   Width  Description
============== ===== ====== ===================================================
clk            in    1      Fabric clock, 1.2 GHz
rst_n          in    1      Fabric reset, asynchronous, active low
pcie_clk       in    1      PCIe application clock, 1.0 GHz, asynchronous
pcie_rst_n     in    1      PCIe application reset, asynchronous, active low
scan_en        in    1      Scan shift enable, 0 in functional mode
scan_in        in    16     Scan chain inputs
scan_out       out   16     Scan chain outputs
============== ===== ====== ===================================================

2.2 AXI4 master
---------------

The AXI4 master port reads and writes host memory through the DMA bridge.
Every burst has a size of 32 bytes (AxSIZE = 5) and type INCR; size, burst,
cache, protection and QoS are not ports. All reads use ``axi_arid`` = 0 and
all writes use ``axi_awid`` = 0, so the bridge returns read data and write
responses in order and keeps the order of the writes, as PCIe posted writes
are kept.

============== ===== ====== ===================================================
Port           Dir   Width  Description
============== ===== ====== ===================================================
axi_awvalid    out   1      Write address valid
axi_awready    in    1      Write address ready
axi_awid       out   4      Write ID, always 0
axi_awaddr     out   64     Write address, 32-byte aligned
axi_awlen      out   8      Beats less one, at most 2
axi_wvalid     out   1      Write data valid
axi_wready     in    1      Write data ready
axi_wdata      out   256    Write data
axi_wstrb      out   32     Byte strobes
axi_wlast      out   1      Last beat of the burst
axi_bvalid     in    1      Write response valid
axi_bready     out   1      Write response ready
axi_bid        in    4      Write response ID
axi_bresp      in    2      Write response, OKAY = 0
axi_arvalid    out   1      Read address valid
axi_arready    in    1      Read address ready
axi_arid       out   4      Read ID, always 0
axi_araddr     out   64     Read address, 32-byte aligned
axi_arlen      out   8      Beats less one, at most 2
axi_rvalid     in    1      Read data valid
axi_rready     out   1      Read data ready
axi_rid        in    4      Read data ID
axi_rdata      in    256    Read data
axi_rresp      in    2      Read response, OKAY = 0
axi_rlast      in    1      Last beat of the burst
============== ===== ====== ===================================================

No burst crosses a 4 KB boundary or the end of a ring. ``axi_rready`` and
``axi_bready`` are high whenever the engine is out of reset. Write data beats
follow the order of their write addresses and may be presented before the
address is accepted.

2.3 Sideband
------------

The sideband carries doorbells from the PCIe core and interrupts to it, in the
``pcie_clk`` domain. A transfer takes place on a rising edge of ``pcie_clk``
where valid and ready are both high.
A valid, once raised, holds with its data until the transfer.

============== ===== ====== ===================================================
Port           Dir   Width  Description
============== ===== ====== ===================================================
sb_db_valid    in    1      Doorbell valid
sb_db_ready    out   1      Doorbell ready
sb_db_outbound in    1      0: new IQ producer index, 1: new OQ consumer index
sb_db_queue    in    6      Queue number
sb_db_index    in    12     New index, absolute
sb_irq_valid   out   1      Interrupt valid
sb_irq_ready   in    1      Interrupt ready
sb_irq_vector  out   6      Interrupt vector, equal to the OQ number
============== ===== ====== ===================================================

A doorbell carries the absolute new index, so a later doorbell of a queue
supersedes an earlier one. The index must be below the ring size.

2.4 FTL links
-------------

Both FTL links are valid/ready links in the ``clk`` domain. A valid, once
raised, holds with its data until the transfer.

=============== ===== ====== ==================================================
Port            Dir   Width  Description
=============== ===== ====== ==================================================
ftl_desc_valid  out   1      Descriptor valid
ftl_desc_ready  in    1      Descriptor ready
ftl_desc_data   out   256    Descriptor, section 3.3
ftl_cpl_valid   in    1      Completion valid
ftl_cpl_ready   out   1      Completion ready
ftl_cpl_data    in    128    Completion or configuration packet, section 3.4
=============== ===== ====== ==================================================

2.5 Pass-through
----------------

The buffer manager's DMA write path passes from west to east through two
register stages. ``pt_in_control[0]`` is the valid bit; the other control bits
have no meaning to the engine.

=============== ===== ====== ==================================================
Port            Dir   Width  Description
=============== ===== ====== ==================================================
pt_in_data      in    512    Data
pt_in_enable    in    64     Byte enables
pt_in_control   in    16     Control, bit 0 valid
pt_out_data     out   512    Data, two cycles later
pt_out_enable   out   64     Byte enables, two cycles later
pt_out_control  out   16     Control, two cycles later
=============== ===== ====== ==================================================

``pt_out_control`` equals ``pt_in_control`` of two cycles before.
``pt_out_data`` and ``pt_out_enable`` equal the inputs of two cycles before
when that cycle's valid bit was set, and hold their value otherwise. The
control stages are cleared by the fabric reset.
``pt_out_data`` and ``pt_out_enable`` are undefined after a fabric reset until
the first cycle with ``pt_out_control[0]`` set.

3. Formats
==========

3.1 Inbound IUs
---------------

An IU starts with a 4-byte header: byte 0 is the IU type, byte 1 is zero and
bytes 2 to 3 give the length of the IU after the header. The engine decodes
the type only. The two inbound IU types are given below.

=============== ====== ======= ================================================
IU              Type   Bytes   Elements taken
=============== ====== ======= ================================================
Command         0x14   64      ceil(64 / element size)
TMF             0x13   32      ceil(32 / element size)
Other           any    any     one element, dropped and counted
=============== ====== ======= ================================================

The fields of the command IU are listed below.

======= ===== ==================================================================
Bytes   Bits  Field
======= ===== ==================================================================
0       8     IU type, 0x14
2-3     16    IU length, 60
4-5     16    Request ID
6       5     LUN index (bits 4:0; bits 7:5 are ignored)
7       2     Data direction (bits 1:0): 0 none, 1 to device, 2 from device
8-11    32    Data length in bytes
16-31   128   CDB
32-39   64    SGL descriptor address
40-43   32    SGL descriptor length
======= ===== ==================================================================

Bytes not listed are ignored.

The fields of the TMF IU are listed below. The function codes are those of
SAM: ABORT TASK 0x01, ABORT TASK SET 0x02, CLEAR TASK SET 0x04 and LUN RESET
0x08. Any other code is treated as CLEAR TASK SET and is reported as 0x04
in the descriptors and the TMF response.

======= ===== ==================================================================
Bytes   Bits  Field
======= ===== ==================================================================
0       8     IU type, 0x13
2-3     16    IU length, 28
4-5     16    Request ID of the TMF
6       5     LUN index (bits 4:0; bits 7:5 are ignored)
7       8     Function
8-9     16    Request ID of the task to abort (ABORT TASK only)
======= ===== ==================================================================

Bytes not listed are ignored.

3.2 Response IUs
----------------

Every response IU is 64 bytes long and takes ceil(64 / element size) elements
of its OQ, or one element when elements are 64 bytes or larger. Only the 64
bytes of the IU are written, and the rest of its elements (bytes 64 to 95 on
48-byte elements) is not written.

The command response is listed below. Bytes not listed, and flag bits 7:2,
are zero.

======= ===== ==================================================================
Bytes   Bits  Field
======= ===== ==================================================================
0       8     IU type, 0x60
2-3     16    IU length, 60
4-5     16    Request ID
6       8     Queue number
7       8     Flags: bit 0 sense data present, bit 1 aborted
8       8     SCSI status (TASK ABORTED 0x40 for an aborted task)
12-15   32    Residual count
16-47   256   Sense data, zero when absent
======= ===== ==================================================================

The TMF response is listed below. Bytes not listed are zero.

======= ===== ==================================================================
Bytes   Bits  Field
======= ===== ==================================================================
0       8     IU type, 0x61
2-3     16    IU length, 60
4-5     16    Request ID of the TMF
6       8     Queue number
7       8     Function
8       8     Response code, 0 (function complete)
12-13   16    Aborted tasks without committed data
14-15   16    Aborted tasks with committed data
======= ===== ==================================================================

3.3 Descriptors
---------------

Each descriptor is one 256-bit word. Bits [3:0] give the type. Fields not
listed are zero.

========== ====== ============ ================================================
Type       Code   Bits         Field
========== ====== ============ ================================================
Command    1      [15:4]       Task tag {bank[3:0], slot[7:0]}
                  [20:16]      LUN index
                  [22:21]      Data direction
                  [63:32]      Data length
                  [127:64]     SGL address
                  [255:128]    CDB
Abort      2      [8:4]        TMF table entry
start             [23:16]      Function
                  [28:24]      LUN index
                  [34:29]      Queue
                  [50:35]      Request ID to abort (ABORT TASK, zero otherwise)
Abort      3      [8:4]        TMF table entry
end               [23:16]      Function
                  [43:32]      Count of marked tasks not yet completed
Read-back  4      [19:4]       Configuration address
                  [35:20]      Read tag
                  [127:64]     Data
========== ====== ============ ================================================

3.4 Completion link packets
---------------------------

Each packet starts with one 128-bit beat whose bits [3:0] give the type. A
task completion with bit 25 set is followed by exactly two sense beats, which
carry sense bytes 0 to 15 and 16 to 31 and have no type field. Fields not
listed must be zero.

=============== ====== ======== ===============================================
Type            Code   Bits     Field
=============== ====== ======== ===============================================
Task            1      [15:4]   Task tag
completion             [23:16]  SCSI status
                       [24]     Data committed
                       [25]     Sense data follows
                       [63:32]  Residual count
Configuration   3      [19:4]   Configuration address
write                  [127:64] Data
Configuration   4      [19:4]   Configuration address
read                   [35:20]  Read tag
=============== ====== ======== ===============================================

4. Configuration registers
==========================

Configuration space is addressed in 64-bit words. Queue contexts are written
in four 64-bit words each; word 2 holds the enable bit, and a write to word 2
resets the queue's producer and consumer indices and its coalescing state to
zero. The address map is given below.

============ =============== ====== ===========================================
Address      Name            Access Description
============ =============== ====== ===========================================
0x000-0x0FF  IQ_CONTEXT      RW     IQ q word w at q * 4 + w
0x100-0x1FF  OQ_CONTEXT      RW     OQ q word w at 0x100 + q * 4 + w
0x200        STATUS          RO     Engine status
0x201        ECC_INJECT      RW     Error injection arm bits
0x202        ECC_KEY_MASK    RW     Key word flip mask, bits [33:0]
0x203        ECC_BODY_MASK_L RW     Body word flip mask, bits [63:0]
0x204        ECC_BODY_MASK_H RW     Body word flip mask, bits [127:64]
0x205        ECC_COUNTS      RC     ECC event counters
0x206        ERROR_COUNTS    RC     Error counters
0x207        TASK_COUNT      RO     Outstanding tasks
0x208        ID              RO     0x5051_4945_0000_0100
============ =============== ====== ===========================================

RO registers ignore writes. RC registers are read-only counters that a write
of any value clears. Reads of unmapped addresses return zero.
Bits not listed must be written as zero and read as zero.

4.1 Queue context
-----------------

The queue context word has the layout below (bits of the 256-bit word; word w
holds bits [64w+63:64w]).

============ ===== ========= ===================================================
Bits         Width Queues    Field
============ ===== ========= ===================================================
[63:0]       64    both      Ring base address, 16-byte aligned
[127:64]     64    both      Write-back address (IQ: CI, OQ: PI), 4-byte aligned
[139:128]    12    both      Last index (ring size less one), 1 to 4095
[147:144]    4     both      Element size in 16-byte units, 1 to 8
[148]        1     both      Enable
[159:152]    8     OQ        Coalescing count, interrupts after this many
                             responses (0 and 1 both mean every response)
[175:160]    16    OQ        Coalescing time-out in cycles of clk (0: none)
[176]        1     OQ        Interrupt enable
[251:192]    60    OQ        Element address at PI in 16-byte units, kept by
                             the engine and set from the base by each write
                             of word 2; writes are ignored
============ ===== ========= ===================================================

The write-back is a 4-byte write of the index, zero-extended to 32 bits.

4.2 Status, injection and counters
----------------------------------

The fields of the remaining registers are listed below.

=============== ========= =====================================================
Register        Bits      Field
=============== ========= =====================================================
STATUS          [0]       A TMF is active
                [6:1]     Entries in the open-TMF table
ECC_INJECT      [0]       Key injection armed; cleared when applied
                [1]       Body injection armed; cleared when applied
ECC_COUNTS      [15:0]    Key words corrected
                [31:16]   Key words uncorrectable
                [47:32]   Body words corrected
                [63:48]   Body words uncorrectable
ERROR_COUNTS    [15:0]    AXI write error responses
                [31:16]   Unknown IUs dropped
                [47:32]   IUs dropped on an AXI read error
                [63:48]   Completions for a free task tag
TASK_COUNT      [12:0]    Tasks allocated and not completed
=============== ========= =====================================================

Counters saturate at all ones. An armed injection XORs its mask into the next
key or body word that an allocation writes, after the check bits are computed.

5. Behaviour at the ports
=========================

5.1 Queue operation
-------------------

A ring holds last index + 1 elements. It is empty when PI equals CI and full
when PI + 1 equals CI modulo the size. The host owns the IQ producer index
(PI) and the OQ consumer index (CI) and passes them by doorbell. The engine
owns the IQ CI and the OQ PI and writes each to the queue's write-back
address after it moves. The host must write whole IUs before it rings.

The engine fetches one IU per grant, round-robin over the enabled IQs whose
PI differs from CI, that are not held for a TMF, and whose OQ has room (5.4).
A fetch reads the first 64 bytes of the available elements, at most
ceil(64 / element size) elements, and advances CI by the elements that the IU
takes. Bytes read beyond the IU are read again later. An IU may span elements
and may wrap from the ring's end to its base.

5.2 Commands
------------

A command IU is allocated a task tag and sent to the FTL as a command
descriptor. Descriptors leave in the order in which their IUs were fetched.
The FTL answers each command with one task completion carrying the tag. The
tag is free again from the handshake of the completion's first beat, so a
command descriptor with the same tag can follow while the completion's sense
beats are still being sent. The
engine then writes the command response to the OQ of the pair, writes the OQ
PI back, and raises the OQ's interrupt under coalescing (5.5).

Revision A reports a task that has an abort pending (5.3) with status TASK
ABORTED and the aborted flag set, whatever the completion carries. The
residual count and sense data of an aborted task are those that the FTL
gives. Every other completion keeps the status, residual count and sense
data given by the FTL.

Revision B reports a task with an abort pending as aborted only if its
completion has the data-committed flag clear. A completion with the flag set
keeps its own status, residual count and sense data, with the aborted flag
clear, as an unmarked task does.

5.3 Task management
-------------------

A TMF IU is queued in the open-TMF table of 32 entries and executed one at a
time, in fetch order. When the engine fetches a TMF from IQ q, IQ q is held
until that TMF's scan starts, and no IU of IQ q, command or TMF, is fetched
meanwhile. The scan start is the TMF's point of arrival for
every other queue: commands fetched from other queues before it are treated
as having arrived before the TMF, and commands behind the TMF in IQ q are
fetched after it.

At the scan start the engine sends an abort-start descriptor, behind every
earlier command descriptor and ahead of every later one. The scan then marks
every task that was outstanding at the scan start and matches the criteria
below. A marked task is said to have an abort pending.

===================== =========================================================
Function              Tasks matched
===================== =========================================================
ABORT TASK            Same queue, request ID equal to the target, same LUN
ABORT TASK SET        Same queue, same LUN
CLEAR TASK SET        Same LUN, any queue
LUN RESET             Same LUN, any queue
===================== =========================================================

With the descriptor link free, a matching task in slot s is marked if the
first beat of its completion is taken s + 2 or more cycles after the
abort-start descriptor is first valid, and completes unmarked if it is taken
earlier.

The scan ends with an abort-end descriptor that carries the number of marked
tasks not yet completed. The FTL must return the completions of the tasks
that it drops for an abort only after that TMF's abort-end descriptor. Other
completions may arrive at any time, also during the scan. A marked task that the FTL completes before it takes the abort-start is
still reported TASK ABORTED by revision A and counted, with its
data-committed flag, at its commit. When the scan has
ended and every marked task has completed, the TMF response is written with
two counts: marked tasks completed without and with the data-committed flag.
Under revision B the second count is of marked tasks that completed with
their own status because the flag was set.
A marked task whose body is uncorrectable is counted by its data-committed
flag.
The next TMF can then start, also before the response is written.
A task completes at the first beat of its
completion packet, so the TMF response may be written before the sense beats
of a marked task's completion have arrived. It may also be written before
the FTL has taken the abort-end descriptor.

Responses of aborted tasks may be written after the TMF response. The host
must consider a request ID in use until its own response has arrived.

5.4 Outbound space
------------------

The engine keeps for each queue pair the number of IUs fetched whose
responses are not yet written, owed(q). IQ q is fetched only while
(owed(q) + 1) x n(q) <= free(q), where n(q) is the number of elements of one
response on OQ q and free(q) the free elements of OQ q. Every response
therefore finds its elements, and a full OQ never stops completions or other
queues. A response is written when free(q) >= n(q). TMF responses have their
own request and space check. A response whose OQ lacks space waits in the
poster's staging without stopping the completion link or other OQs, and is
tried again at the next consumer doorbell of its OQ. A consumer doorbell
that arrives while the response's space is checked, up to and including the
cycle in which it is found short of space, retries it at once.

The host must move an OQ's consumer index forward only, over elements that
it has read. An index that steps back is taken as a step forward by the
difference modulo the ring size. The space check then sees the OQ fuller or
emptier than it is, and admission counts elements that are not free until
the queue pair is disabled and set up again. With the index moved forward
only, admission leaves every normal response of revision A its elements, so
such a response waits for space only after an index that stepped back.

Revision B writes a normal response only when at least two elements stay
free after it, free(q) >= n(q) + 2, and keeps the last two for TMF responses.
Under revision B every OQ must therefore hold at least n(q) + 3 elements, or
its responses can wait for ever. At most two responses of one OQ (one when
n(q) is 2 or more) can then wait for the reserve.

5.5 Interrupts
--------------

Each OQ with interrupts enabled counts its responses since its last
interrupt. A response is counted at the handshake of the write response
(B channel) of its PI write-back, so the bridge has completed the PI write
that an interrupt announces before the interrupt is raised. An interrupt with
the OQ number as vector is raised when that count reaches the coalescing
count, or when the count is non-zero and the time-out has passed since the
first of those handshakes. Time-outs are checked one queue a cycle, so
``sb_irq_valid`` of a time-out interrupt rises up to 73 cycles after the
time-out ends when the crossing is empty. The count and time restart when
the interrupt is accepted by the crossing. Responses counted while an
interrupt waits for the crossing are announced by that interrupt, so no
interrupt is raised without a response counted since the one before it.

A write of word 2 does not withdraw an interrupt of the queue that the
crossing has accepted. One that still waits in the poster may be dropped.

Without a time-out, the coalescing count must not exceed
floor((size - 1) / n(q)) under revision A, or floor((size - 3) / n(q)) under
revision B, where size is the ring size of the OQ. An OQ that the host
empties only on an interrupt otherwise never reaches the count, and its queue
pair stops.

5.6 Configuration
-----------------

Configuration writes and reads arrive as packets on the completion link and are
executed in order with the completions. A packet is executed only after the
completions ahead of it have been counted in ECC_COUNTS, ERROR_COUNTS and
TASK_COUNT, so a read includes those counts and a write to an RC register
clears them. A packet taken d cycles after the first beat of a task completion,
with d from 1 to 5, is therefore executed 6 - d cycles later than on an idle
link, and ``ftl_cpl_ready`` stays low meanwhile. A read returns one read-back
descriptor with the read tag. A configuration write to a queue context takes
effect for fetches and responses that start after it. Operations already
under way on that queue finish with the old context. The host must disable a
queue (word 2) before changing its base, write-back address, size or element
size. After a write of word 2, a doorbell of the queue must wait for the
read-back of a read of the queue's context sent after the write, because an
earlier doorbell can be lost.

5.7 Errors
----------

SEC-DED protects the key and body words. A single-bit error is corrected and
counted. A scan counts key errors only of slots that are eligible. The
stored key word is not rewritten, and every scan that reads an eligible slot
counts its error again. A double-bit error is counted as uncorrectable. An uncorrectable key
is treated as matching every scan, so its task is marked. An uncorrectable
body ends its task without a response.

A completion whose tag names no outstanding task, also one whose bank is
BANKS (6) or more, is a completion for a free tag. It is dropped and counted,
and its body word is not checked.

An AXI read error on any beat of a fetch, also on a beat that holds only
bytes past the IU, drops the IU being fetched, counts it and consumes its
elements. Such an IU counts as a read error only, whatever its type byte. An
AXI write error is counted.

6. Ordering where requests meet
===============================

The outcome of each case in which requests can meet on one resource is given
below.

============================================ ==================================
Case                                         Outcome
============================================ ==================================
Allocation, completion commit and scan mark  All three apply. A mark is lost
of one bank in one cycle                     to a commit of the same slot; an
                                             allocation never meets a commit
                                             of the same slot
Completion read and allocation write on one  The completion read goes first;
body SRAM in one cycle                       the write waits one cycle
Doorbell and fetch on one IQ                 The fetch uses the PI of the
                                             cycle in which it is granted; the
                                             doorbell's elements are fetched
                                             by a later grant
Doorbell on an OQ and a response write       The space check uses the CI
                                             registered before the cycle
Configuration write to a queue with traffic  Section 5.6
TMF and commands of other queues             The scan start orders them
                                             (section 5.3)
Abort-start and command descriptors          Abort-start follows every command
                                             fetched before the scan start
Completion of a marked task during the scan  Counted at its commit; the scan
                                             goes on
TMF response and the abort-end descriptor    The order is free: the response
                                             may be written before the FTL
                                             takes the descriptor
TMF response and a marked task's sense       The order is free: the task
beats                                        completes at its first beat
Two TMFs                                     Executed one at a time in fetch
                                             order
============================================ ==================================

7. Timing at the ports
======================

Without contention, the response write of a completion is presented on
``axi_awvalid`` 6 cycles after the completion's handshake on the completion
link (limit 7). A TMF leaves the parser TMF_PARSE_DELAY cycles after the
handshake of its IU's last AXI read beat, and its abort-end descriptor is
valid at most 262 cycles after it leaves the parser.

With 16 busy IQs, scans back to back and a read latency from 3 to 100
cycles, the engine sustains one command IU in and one response IU out every
8 cycles. This holds with interrupts off or one interrupt per response, for
write responses up to 160 cycles after a write's last data beat, and with 6
or more commands outstanding on each IQ, counting elements that the CI
write-back has not yet freed (rings of 7 elements kept full). The workload
run measures it with rings of 25 elements. Section 9 defines both latencies.
With write responses later than 160 cycles, the limit of 63 open writes
(section 9) can hold the response rate below one IU every 8 cycles.

At a read latency of 2 cycles the command rate falls short. In the workload
run (16 IQs of 7- or 25-element rings kept full, scans back to back on 3
more IQs, interrupts off or one per response) it is one command IU every
8.24 cycles; the figure belongs to that workload. The last read beat and the
commit of one IU then fall in the cycles where the next grant would go, so
the fetch grants one IU every 8 cycles and the TMF IUs take some of those
grants. Above 100 cycles the rate falls with the read latency, since each IQ
has one read in flight.

8. Resets
=========

``rst_n`` and ``pcie_rst_n`` are asynchronous active-low inputs. Each is
synchronised into both clock domains. The minimum assertion length of each is
16 cycles of ``clk`` and 16 cycles of ``pcie_clk``, which covers the
synchronisers and fan-out stages of both domains.

A fabric reset alone returns all state of the engine to its reset values,
drops every queue context enable, empties the task and TMF tables and both
crossing FIFOs, and holds ``sb_db_ready``, ``ftl_cpl_ready``,
``axi_rready`` and ``axi_bready`` low until the logic behind them is out of
reset. Every register other than ID and the queue contexts is zero after
it, and each queue context keeps its words apart from the enable bit.

A PCIe reset alone empties both crossing FIFOs and holds
``sb_db_ready`` low; doorbells not yet taken are lost and are recovered by
the next doorbell of the queue, and interrupts not yet accepted by the
crossing wait in the poster. The rest of the engine keeps running.

Every output valid and ready of a domain is low from the fourth rising edge
of its clock after its reset pin falls, for as long as the reset lasts. The
sideband outputs follow ``rst_n`` in the same way.

9. Operating rules and limits
=============================

The rules below bind the host and the FTL, and the limits below hold for the
engine.

============================================ ==================================
Rule or limit                                Value
============================================ ==================================
Read latency for one command IU every 8      3 to 100 cycles with 16 or more
cycles                                       busy IQs (not met at 2 cycles,
                                             section 7); one read is in flight
                                             per IQ, so one IQ alone gets one
                                             IU per read round trip. Read
                                             latency L: ``axi_rvalid`` of a
                                             read's first beat rises L cycles
                                             after its AR handshake, so the
                                             beat can be taken L + 1 cycles
                                             after it. Write response latency
                                             likewise counts from the last
                                             data beat's handshake to the
                                             rise of ``axi_bvalid``
Write response latency for one response      Up to 160 cycles after the last
IU every 8 cycles                            data beat, with interrupts on or
                                             off
Commands outstanding for one command IU      At least 6 on each of 16 busy
every 8 cycles                               IQs, at read latency 100
TMF parse delay (TMF_PARSE_DELAY)            6 cycles, with the parser idle,
                                             the TMF table not full and no
                                             other IU written to staging in
                                             the TMF's read cycle
Earliest completion of a command             8 cycles after the handshake of
                                             its command descriptor
Completion intake                            At most one task completion every
                                             2 cycles, one every 4 with sense
                                             data
Context writes to word 2 of a queue          Only when the queue is idle,
                                             which for an IQ means no IU in
                                             the IQ and for an OQ no response
                                             owed
IU shorter than its type needs               Consumed as read, dropped and
                                             counted as a read error
IU with a read error                         CI advances by the elements of
                                             the type byte as received, at
                                             most the elements available
Fabric reset                                 Must also reset the DMA bridge's
                                             AXI port and the FTL's link
                                             state
TMF with a read error                        Dropped, its queue is not held
Uncorrectable body word                      Its OQ keeps n elements of room
                                             reserved until the OQ's word 2
                                             is written
Disabled OQ                                  Has no room; its IQ is not
                                             fetched and waiting responses
                                             stay staged
Interrupt                                    Raised only after the write
                                             response of the PI write-back
                                             that it announces (5.5)
Writes awaiting their write response         At most 63, and at most 32 of
                                             them PI write-backs of OQs with
                                             interrupts enabled. A further
                                             write waits for a write response
Responses waiting in staging                 At most 32; in revision B more
                                             than 32 responses held at the
                                             reserve at once stop the
                                             completion link
============================================ ==================================
