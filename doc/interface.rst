============================
Luzhou-L1PF interface
============================

The block has three kinds of functional port. Two load-observation channels
arrive from the load-store unit on the west edge, two prefetch request channels
leave on the east edge for the L1 data miss queue and the L2 request port, and
an AHB-Lite slave on the north edge carries configuration and counters. The
load and request ports are in the ``core_clk`` domain and the bus is in the
``fabric_clk`` domain. The rules behind the ports (hash, states, engines,
filter) are in the specification, and pin positions and port drivers are in
the integration notes.

Ports
=====

Budgets are the functional-mode input and output delays against the port's
clock. Every budget has a minimum of 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 11 37 20

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``ld0_valid``
     - in
     - 1
     - core_clk
     - observation 0 present this cycle
     - input 450 ps
   * - ``ld0_vaddr``
     - in
     - 48
     - core_clk
     - virtual address of the load
     - input 450 ps
   * - ``ld0_pc``
     - in
     - 36
     - core_clk
     - PC of the load
     - input 450 ps
   * - ``ld0_status``
     - in
     - 6
     - core_clk
     - status bits, see `Load observations`_. Bit 3 (store) of both
       channels is not read, because stores train and credit as loads.
     - input 450 ps
   * - ``ld1_valid``, ``ld1_vaddr``, ``ld1_pc``, ``ld1_status``
     - in
     - 1, 48, 36, 6
     - core_clk
     - observation 1, the younger load of the cycle
     - input 450 ps
   * - ``pf_l1_valid``
     - out
     - 1
     - core_clk
     - L1 request present
     - output 500 ps
   * - ``pf_l1_req``
     - out
     - 48
     - core_clk
     - L1 request, see `Prefetch requests`_
     - output 500 ps
   * - ``pf_l1_ready``
     - in
     - 1
     - core_clk
     - the miss queue takes the L1 request
     - input 500 ps
   * - ``pf_l2_valid``, ``pf_l2_req``, ``pf_l2_ready``
     - out, out, in
     - 1, 48, 1
     - core_clk
     - L2 request channel, as L1
     - as L1
   * - ``ahb_hsel``
     - in
     - 1
     - fabric_clk
     - slave select
     - input 1,220 ps
   * - ``ahb_haddr``
     - in
     - 12
     - fabric_clk
     - byte offset from the block base
     - input 1,220 ps
   * - ``ahb_htrans``
     - in
     - 2
     - fabric_clk
     - transfer type. Only bit 1 is read, because it tells a transfer from
       IDLE and BUSY, and BUSY is taken as IDLE.
     - input 1,220 ps
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric_clk
     - write when high
     - input 1,220 ps
   * - ``ahb_hsize``
     - in
     - 3
     - fabric_clk
     - transfer size, word only
     - input 1,220 ps
   * - ``ahb_hready``
     - in
     - 1
     - fabric_clk
     - previous transfer complete on the bus
     - input 1,220 ps
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric_clk
     - write data, in the data phase. Bits 31:16 are not read, because no
       writable field lies above bit 15.
     - input 1,220 ps
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric_clk
     - read data, in the data phase
     - output 1,220 ps
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric_clk
     - low for a wait state
     - output 1,220 ps
   * - ``ahb_hresp``
     - out
     - 1
     - fabric_clk
     - high for ERROR
     - output 1,220 ps
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
     -
   * - ``fabric_clk``
     - in
     - 1
     -
     - bus clock, asynchronous to ``core_clk``
     -
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
     -
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - bus slave reset, active low
     -
   * - ``scan_en``
     - in
     - 1
     - both
     - shift enable, 0 in functional mode
     - shift mode only
   * - ``scan_in``
     - in
     - 8
     - both
     - chain inputs
     - shift mode only
   * - ``scan_out``
     - out
     - 8
     - both
     - chain outputs
     - shift mode only

Clock periods are given in *Clocks and resets* of the specification, and the
shift-mode budgets in *Port budgets by mode* of the integration notes. Every
output is driven by logic and none is tied. Every input is read by logic
except the three fields that the table marks as not read (DR-23 in *Findings*
of the design review).

Load observations
=================

An observation is valid-only. It is taken at every rising ``core_clk`` edge at
which its ``valid`` is high, and the block never stalls it. ``ld0`` is the older
load when both channels are valid in one cycle.

.. list-table:: ``ldN_status``
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - miss
     - demand miss in the L1
   * - 1
     - pf_hit
     - first demand hit on a prefetched line
   * - 2
     - inflight_hit
     - hit on an in-flight prefetch
   * - 3
     - store
     - the access is a store
   * - 4
     - replay
     - replayed access, neither trains nor credits
   * - 5
     - uncacheable
     - uncacheable access, neither trains nor credits

``ldN_vaddr`` and ``ldN_pc`` are used only in a cycle whose ``valid`` is high.

Prefetch requests
=================

.. list-table:: ``pf_l1_req`` and ``pf_l2_req``
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [47:6]
     - line
     - line address, VA[47:6]
   * - [5:4]
     - engine
     - 0 stream, 1 stride, 2 spatial (3 is not used)
   * - [3:1]
     - level
     - 0 unidentified, 1 + m for aggressive level m (6 and 7 are not used)
   * - [0]
     - first
     - emitted in the first generator cycle of its trigger

A request transfers at a rising ``core_clk`` edge at which both ``valid`` and
``ready`` are high. The rules are those of a registered valid/ready channel:

- Once ``valid`` is high, ``valid`` stays high and ``req`` is held unchanged
  until the request transfers.
- ``valid`` and ``req`` come from the output register and never depend on
  ``ready`` in the same cycle.
- ``ready`` may change in any cycle, and a high ``ready`` without ``valid`` has
  no effect.
- A new request can follow in the cycle after a transfer, so each channel
  carries up to one request a cycle.
- Requests of one channel leave in the order in which their candidates left
  the queue. The two channels have no order between them.

``ready`` reaches only the output register and the skid register behind it.
While ``ready`` is low the output register holds, and one more winner can
still leave the queue into the skid register, because the queue's pop does not
see ``ready``. One more head then leaves the queue into the filter's S6 stage,
where it waits for the skid register. After that the queue head stays, and the
queue keeps filling and drops its oldest candidates when full. A stalled
channel therefore holds 19 candidates: the output register, the skid register,
the S6 stage and the 16 queue entries.

Reset at the ports
==================

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Core reset
     - Table clearing
     - Fabric reset
   * - ``ld0_``, ``ld1_``
     - ignored
     - ignored
     - taken as usual
   * - ``pf_l1_valid``, ``pf_l2_valid``
     - low from the first ``core_clk`` edge after ``core_rst_n`` falls
     - low
     - as usual
   * - ``pf_l1_req``, ``pf_l2_req``
     - no defined value while ``valid`` is low
     - as in core reset
     - as usual
   * - ``pf_l1_ready``, ``pf_l2_ready``
     - ignored
     - ignored
     - as usual
   * - AHB-Lite outputs
     - every access ends with ERROR
     - every access ends with ERROR
     - ``ahb_hreadyout`` low and ``ahb_hresp`` OKAY from the first
       ``fabric_clk`` edge after ``fabric_rst_n`` falls. ``ahb_hreadyout``
       rises at the third ``fabric_clk`` edge after ``fabric_rst_n`` rises, or
       the fourth when the release falls too close to an edge. If the bus
       completed an address phase to the slave before then, or the reset cut
       a data phase that the bus still holds, the slave answers it with ERROR
       instead, starting at that edge.

``ahb_hrdata`` has a defined value only in the data phase of a read that ends
OKAY and that no fabric reset has cut. No port accepts a transfer while the
logic behind it is in reset. An address phase with ``ahb_hsel``,
``ahb_hready`` and NONSEQ or SEQ that falls while the slave is in reset, which
the bus allows once ``fabric_rst_n`` is high, has no effect and ends with the
two-cycle ERROR response after release.

Bus slave
=========

The slave implements the AHB-Lite subset below.

- A transfer starts at a ``fabric_clk`` edge with ``ahb_hsel``,
  ``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY get a
  zero-wait OKAY and have no effect.
- Only word transfers are accepted (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0).
  Any other size, an unaligned address or an offset that the register map does
  not list ends with the two-cycle ERROR response.
- Every register access crosses to the core domain, and the slave holds
  ``ahb_hreadyout`` low meanwhile. The number of wait states depends on the
  phase of the two clocks and is not fixed. A transfer ends, OKAY or ERROR,
  within 16 wait states.
- While the core domain is in reset or clearing its tables, an access to any
  offset, ``ID`` included, ends with ERROR. The slave learns that the core is
  ready through a synchronizer, so the first access that succeeds after
  clearing comes up to three fabric cycles after clearing ends.
- Writes to read-only registers and to the reserved offsets are ignored with
  OKAY. Register bits that the map does not list read 0 and ignore writes.
- Reads have no side effects.

Register map
============

Offsets are byte offsets from the block base.

.. list-table::
   :header-rows: 1
   :widths: 11 18 8 43 20

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 0x4C315046 ("L1PF")
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - [2:0] engine enable, bit 0 stream, bit 1 stride, bit 2 spatial
     - 3'b111
   * - 0x008
     - ``DEGREE``
     - RW
     - [3:0] degree c. A write below 1 stores 1, and above 10 stores 10.
     - 3
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - [7:0] PB, [15:8] DB, both in units of 1/256
     - PB 192, DB 13
   * - 0x010
     - ``EPOCH``
     - RW
     - [10:0] epoch length in loads. The value in [10:0] is clamped to 64 to
       1024.
     - 256
   * - 0x014
     - ``DEAD``
     - RW
     - [7:0] dead threshold, [11:8] blocked epochs N clamped to 1 to 8
     - 150, 8
   * - 0x018, 0x01C
     - reserved
     - RO
     - read 0, writes ignored with OKAY in the base revision. The final
       revision places ``LOOKAHEAD`` and ``DISTANCE`` here (see `Final
       revision registers`_).
     -
   * - 0x020
     - ``STATUS``
     - RO
     - [0] clearing, [4:1] current epoch number
     -
   * - 0x040 to 0x06C
     - counters
     - RO
     - see `Performance counters`_
     - 0
   * - 0x07C
     - ``COUNTER_CLEAR``
     - WO
     - a write of any value sets every counter to 0. Reads return 0.
     -

The defaults follow the Alecto notes (PB 192 is 0.75 and DB 13 is about
0.05). Because every access during clearing ends with ERROR,
``STATUS[0]`` always reads 0 on the bus, and software waits for clearing by
retrying an access until it ends OKAY.

Final revision registers
========================

The final revision adds two registers in the core domain. They behave like
``THRESHOLD``: a core reset sets their reset values, a fabric reset leaves
them unchanged, and an access during core reset or clearing ends with ERROR.

.. list-table::
   :header-rows: 1
   :widths: 11 18 8 43 20

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x018
     - ``LOOKAHEAD``
     - RW
     - [7:0] RT, the share of demand hits that were in flight above which an
       evaluation raises the distance, in units of 1/256. The raise takes
       RT[7:5] in eighths (specification, *Counts*).
     - 128
   * - 0x01C
     - ``DISTANCE``
     - RW
     - [2:0] distance control enable, bit 0 stream, bit 1 stride, bit 2
       spatial. [6:4] DMAX, the largest distance, 0 to 7 with no clamp.
     - 3'b111, 7

A write takes effect as *Configuration changes* describes. A disabled engine
applies distance 0 and has its stored distance cleared at its next
evaluation. A lower DMAX limits the applied distance at once, and the next
raise or lower of the stored one starts from it. The rules are in *Final
revision* of the specification.

Performance counters
====================

Every counter is 32 bits, wraps, and is 0 after a core reset. The last column
is the largest increment in one core cycle. Events are registered on their way
to the counters, so a counter changes one or two cycles after its event.

.. list-table::
   :header-rows: 1
   :widths: 10 22 56 12

   * - Offset
     - Name
     - Counts
     - Max a cycle
   * - 0x040
     - ``LOADS``
     - observations counted toward the epoch
     - 2
   * - 0x044
     - ``CONFLICT_DROPS``
     - training events dropped by a bank conflict
     - 1
   * - 0x048
     - ``BUSY_DROPS``
     - triggers dropped at a busy generator, and older spatial triggers
       dropped because their bank already sends one (*Spatial engine* in the
       specification)
     - 7
   * - 0x04C
     - ``QUEUE_DROPS_L1``
     - candidates dropped from the full L1 queue
     - 3
   * - 0x050
     - ``QUEUE_DROPS_L2``
     - candidates dropped from the full L2 queue
     - 3
   * - 0x054
     - ``BUFFER_DROPS``
     - cycles with a coalescing buffer loss, once for each bank
     - 2
   * - 0x058
     - ``CREDIT_DROPS``
     - credits dropped at a full credit queue, repeated credits of one line
       included
     - 2
   * - 0x05C
     - ``PATTERN_DROPS``
     - patterns dropped at a full pattern write queue
     - 2
   * - 0x060
     - ``DUPLICATES``
     - candidates dropped as duplicates by the filter
     - 2
   * - 0x064
     - ``ISSUED_L1``
     - requests transferred on ``pf_l1``
     - 1
   * - 0x068
     - ``ISSUED_L2``
     - requests transferred on ``pf_l2``
     - 1
   * - 0x06C
     - ``CONFIRMED``
     - confirmed increments sent to the training banks
     - 4

The two queue counters count candidates, so three can be added in one cycle.
Loads of 8 bytes at two a cycle through a missing stream credit each line up to
eight times, and the credit queues then drop about three of those credits a
line. Only the first credit of a line can find its entry, so these drops lose
no confirmation, but they show in ``CREDIT_DROPS``.
``BUFFER_DROPS`` counts cycles, because one cycle can lose several increments in
one bank.

The coalescing buffer loses counts only when increments for new indexes meet
a full buffer, and a bank then evicts at most one entry a cycle. After an
epoch boundary no slot of a bank can give its read until its PC has trained
once in the new epoch, so a bank with no idle slot drains only by merges until
then. With 24 PCs a bank at two loads a cycle, the scale run loses counts in
about 17 cycles of each bank after every boundary and in none later in the
epoch, and no evaluation of that run changes. This is the outcome of the scale
run's loads. At that rate other loads can lose counts at any point of an
epoch. Every such cycle is counted.
After the final revision's first ECO, whole windows at promotions can add
losses later in the epoch at that load, because they fill the L2 queue. The
scale run therefore promotes its PCs at one load a cycle before it measures
(*Full window after a raise or a promotion* in the specification).

A read returns the counter's value in one core cycle between the request and
the acknowledge of its transfer, and the testbench accepts any value in that
window. ``COUNTER_CLEAR`` takes effect in one core cycle for every counter, so
events of one cycle, such as transfers on both channels, are all counted or
all cleared. An event that has not reached its counter when ``COUNTER_CLEAR``
takes effect is not counted.

Shared resources
================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, the testbench must accept either
order.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Resource
     - Case
     - Outcome
   * - training bank
     - both loads of a cycle, one PC, one bank
     - one training event with both addresses, nothing dropped
   * - training bank
     - both loads of a cycle, two PCs, one bank
     - conflict, decided by the last-winner rule of *Observations and
       conflicts* in the specification. The loser is counted in
       ``CONFLICT_DROPS``, and still counts toward the epoch and looks up its
       credit.
   * - stream tracker
     - both loads of a cycle on one tracker, or both new in one page, in one
       bank or in two
     - one update or one allocation, with the younger load
   * - stream tracker or region accumulator
     - both loads of a cycle, one of which may not train that engine
       (disabled in ``CTRL`` or by its PC's state)
     - the other load updates or allocates as if it were alone, and an
       allocation takes the victim pointer's tracker or region
   * - region accumulator
     - both loads of a cycle in one region
     - both lines set, and a new region is allocated once, with the younger
       load
   * - spatial trigger
     - both loads of a bank open new regions in one cycle
     - if the younger load's pattern triggers, the older load's trigger is
       dropped, and counted in ``BUSY_DROPS`` only if its pattern would have
       triggered. Otherwise the older load's trigger is sent.
   * - any generator
     - trigger while the generator is busy
     - trigger dropped, counted in ``BUSY_DROPS``
   * - any generator
     - after the final revision's first ECO, a trigger whose slot raised
       the distance or promoted the engine, while the generator is busy
     - trigger and its whole window dropped, counted once in
       ``BUSY_DROPS``. The next trigger emits far ends only.
   * - stride or stream generator
     - triggers that arrive while it is busy with a whole window
     - each dropped and counted in ``BUSY_DROPS``. Their far-end lines are
       not requested later (*Full window after a raise or a promotion* in
       the specification).
   * - filter bank
     - an L2 candidate and a later L1 candidate of the same line or filter
       slot, waiting in their queues
     - the L1 head is served first, so the L2 candidate can find the line
       already held at L1 and be dropped as a duplicate, or find its slot
       taken by the other line
   * - filter entry
     - a line of a whole window that the filter still holds
     - dropped and counted in ``DUPLICATES``. An L1 candidate for a line
       held as L2-only is issued as an upgrade.
   * - queue write port
     - two generators of one engine hold a candidate in one cycle
     - they take turns in every such cycle, and the loser holds its candidate
       for the next cycle. Which goes first is free.
   * - candidate queue
     - more candidates than free entries
     - oldest entries dropped, each counted. Candidates of one cycle enter in
       port order (stream, stride, spatial).
   * - filter bank
     - credit lookup and candidate lookups in one bank
     - credit queue first, then the L1 head, then the L2 head, except in the
       cycle after a credit took the bank from a waiting head, when the heads
       go first. A head waits at most one cycle for credits, and a credit that
       then finds its queue full is dropped and counted in ``CREDIT_DROPS``.
       A head that loses waits, and an L1 head held behind its output
       register leaves the bank to the L2 head.
   * - filter entry
     - credit and a winner's insert on one line, winner held behind its
       output register
     - the insert has already been made, so the credit finds the entry
   * - filter credit queue
     - credit arrives at a full queue
     - new credit dropped, counted in ``CREDIT_DROPS``
   * - pattern write queue
     - pattern arrives at a full queue
     - new pattern dropped, counted in ``PATTERN_DROPS``
   * - coalescing buffer
     - increments for new indexes arrive at a full buffer
     - the oldest entry that no slot is merging is evicted, at most one a
       bank a cycle, and further new indexes of that cycle are lost. The
       cycle counts once in ``BUFFER_DROPS``.
   * - coalescing buffer
     - training slot of a PC that has a buffered entry
     - the entry merges into the slot's write-back
   * - coalescing buffer
     - buffer holds six entries
     - the next training slot of a PC without a buffered entry gives its
       accuracy access to the oldest entry, if its allocation entry was
       written back with the current epoch number and no epoch ends in its S1
       cycle. Its engines still train.
   * - any table macro
     - read and write of one address in one cycle
     - the macro returns the old data, and the table bypasses its own pending
       write, so the logic sees the new value
   * - allocation age
     - epoch boundary between a slot's S2 and its write-back
     - the age is left at 1 (*Epochs and lazy evaluation* in the
       specification)
   * - output register
     - ``ready`` low
     - register holds and the skid register can take one more winner. The
       queue behind them keeps filling and drops its oldest.
   * - L1 and L2 channels
     - requests on both in one cycle
     - independent, the order between channels is free
   * - counters
     - ``COUNTER_CLEAR`` and an event in one cycle
     - the clear wins
   * - counters
     - read while the counter advances
     - any value within the transfer's window
   * - configuration
     - write while loads train
     - see `Configuration changes`_

Transfers cut by a reset
========================

The bus crossing is a four-phase handshake whose address, data and error
registers have no reset. A reset of one side therefore ends a transfer without
changing data that the other side still captures.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Reset
     - When
     - Read
     - Write
   * - core
     - before the core has seen the request
     - ERROR
     - ERROR, not performed
   * - core
     - after the core answered, before the slave has seen the answer
     - its value with OKAY, or ERROR
     - OKAY or ERROR. The register then takes its reset value with the rest
       of the core domain.
   * - core
     - during table clearing
     - ERROR
     - ERROR, not performed
   * - fabric
     - at any point of a transfer
     - wait states until the slave is out of reset, then ERROR, with no effect
       in the core
     - wait states, then ERROR. The write may or may not take effect, and no
       other register changes.
   * - core, released
     - first access after the reset ends
     - ERROR until clearing has ended and the slave has seen it
     - as for a read
   * - core
     - request still held from before the reset
     - ERROR during clearing, never performed
     - ERROR during clearing, nothing written
   * - fabric, asserted
     - address phase during the reset
     - not taken. The data phase waits until the slave is out of reset and
       ends with ERROR, without effect.
     - as for a read
   * - fabric, released
     - first access after the reset ends
     - wait states until the cut handshake has returned to idle, then normal
     - as for a read

No register other than the target of a cut write changes in any of these
cases.

Configuration changes
=====================

A register write takes effect in the core cycle after the core performs it.
Training slots from then on use the new value. Candidates already in a
generator or a queue keep the degree, level and, in the final revision,
distance and spatial skip with which they were made, and
queued candidates of an engine that has just been disabled are still issued.
An ``EPOCH`` write acts on the running count as *Epochs and lazy evaluation* in
the specification describes.
