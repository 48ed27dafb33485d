===========================
Luzhou-L1PF specification
===========================

Luzhou-L1PF is the L1 data prefetch unit of one server core. It observes up to
two loads a core cycle from the load-store unit, decides for each load PC which
of three prefetch engines (stream, stride, spatial) may train on it, and sends
prefetch requests to the L1 data miss queue and to the L2 request port. The
selection follows the per-PC allocation table described in the notes on Alecto
(HPCA 2025), in their section on the Allocation Table and its state machine,
with the defaults given there. One instance sits in each core, with the
load-store unit to the west and the miss queue and L2 port to the east.

The block is one hardened level in ASAP7, closed at 900 MHz at the slow
corner. It is closed twice, on the base RTL and on the final RTL drop, which
adds lookahead distance control inside the same outline and pinout. The ports
and registers are specified in the interface specification, and the
integration notes cover pins, budgets, power feed, reset sequencing and scan.

Function
========

Every cycle each valid observation is hashed by PC into one of two training
banks. A training event reads the PC's allocation entry, accuracy counters,
stride entry and spatial pattern, evaluates the PC's epochs if any have passed,
and lets each engine that is enabled and not blocked for this PC train. An
engine that triggers loads its address generator, which writes candidates into
the L1 and L2 candidate queues. The head of each queue is looked up in the
recent-prefetch filter, duplicates are dropped, and the winner is driven on its
request channel.

The filter also credits demand hits back to the PC and engine that requested
the line. Issued and confirmed counts per PC and engine decide, once an epoch,
whether an engine is promoted, left alone or blocked for that PC. Loads are
never stalled. When a resource is oversubscribed, work is dropped and counted
in a performance counter.

Pipeline
========

A load at the west pins in cycle 0 produces its first request at the east pins
in cycle 7, without contention. The required bound is 8 cycles, so one cycle
is spare. The final revision keeps exactly these stages.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - S0
     - Input registers at the west pins.
   * - S1
     - PC hash, bank steering and conflict resolution. ``ld1_vaddr - ld0_vaddr``
       for a pair. Read addresses to the allocation, accuracy, stride and
       pattern macros of each bank. Stream tracker and region compares against
       both loads. Filter credit lookup addresses into the credit queues.
   * - S2
     - Macro data. Tag compare, lazy epoch evaluation, stride subtract, compare
       and select with the back-to-back bypass, and the pair's second stride
       check. Tracker and region hit select.
   * - S3
     - Engine enables from the per-engine state. Tracker, accumulator and table
       write-back with merged credits. A trigger loads its generator.
   * - S4
     - Address generation, ``base + m * step`` for stream and stride, or the
       next marked line for spatial. Candidates are written to the L1 and L2
       queues.
   * - S5
     - Queue head to the filter read address.
   * - S6
     - Filter tag compare. A duplicate is dropped, and the winner goes to the
       output register.
   * - S7
     - The output register drives the east pins.

An empty candidate queue passes a candidate written in S4 to its head in S5,
so the queue adds no cycle when it is empty.

PC hash
=======

The 36-bit PC is folded to 24 bits, and the fold gives the bank, the 7-bit
table index and the 16-bit tag::

   fold[23:0] = pc[23:0] ^ {12'b0, pc[35:24]}
   bank       = fold[0]
   index      = fold[7:1]
   tag        = fold[23:8]

Two loads belong to one PC when their fold values are equal. Different PCs with
equal folds are treated as one PC.

Observations and conflicts
==========================

The rules below apply in S1 to the two observations of a cycle. ``ld0`` is the
older load of the cycle.

- Every valid observation counts toward the epoch, so 0, 1 or 2 loads are
  counted a cycle.
- An observation with the uncacheable or replay status bit neither trains nor
  credits. Every other observation is trainable, stores included.
- A trainable load goes to the bank given by its hash.
- Two trainable loads in one bank with equal folds form one training event (a
  pair), with ``addr0`` from ``ld0`` and ``addr1`` from ``ld1``.
- Two trainable loads in one bank with different folds conflict. Each bank
  keeps the fold of its last conflict winner (0 after reset). If ``ld0``'s
  fold equals it, ``ld1`` wins, and otherwise ``ld0`` wins. The winner's fold
  is stored. The loser's training event is dropped and counted
  (``CONFLICT_DROPS``), but the loser still counts toward the epoch and still
  has its credit lookup.
- Two trainable loads in different banks give one event in each bank.
- While the core domain is in reset or clearing its tables, observations are
  ignored. They are not counted, do not train and do not credit.

The last-winner rule is fair between two PCs that share a bank. Note that three
PCs can defeat it. With the pairs (X, Y) and (Z, Y) repeating, X and Z win in
turn and every training event of Y is dropped. The reason the rule is kept is
given for DR-14 in *Findings* of the design review.

Allocation table
================

Each bank has one allocation macro of 128 entries, indexed by the PC index. An
entry holds the tag, the epoch number of its last evaluation, and a state and
dead counter for each engine.

.. list-table:: Allocation entry
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - tag
     - ``fold[23:8]`` of the PC
   * - [19:16]
     - epoch
     - epoch number of the last evaluation
   * - [23:20]
     - stream state
     - state encoding below
   * - [31:24]
     - stream dead
     - dead counter
   * - [35:32]
     - stride state
     -
   * - [43:36]
     - stride dead
     -
   * - [47:44]
     - spatial state
     -
   * - [55:48]
     - spatial dead
     -
   * - [56]
     - valid
     -
   * - [63:57]
     - zero
     -

.. list-table:: Engine state encoding
   :header-rows: 1
   :widths: 20 80

   * - Value
     - State
   * - 0
     - unidentified, trains at degree c into L1
   * - 1 to 5
     - aggressive level 0 to 4, c lines into L1 and level + 1 lines into L2
   * - 8 to 15
     - blocked for 1 to 8 more epochs (value 7 + n for n epochs)
   * - 6, 7
     - not used

A training slot whose tag misses, or whose entry is invalid, replaces the entry.
The new entry has every state unidentified, dead counters 0, the current epoch
number and valid set, and the PC's accuracy counters are cleared in the same
write-back.

An engine trains for a PC only when it is enabled in ``CTRL`` and its state is
not blocked. The allocation result of a slot (enable and request level of each
engine) is available in S3.

Epochs and lazy evaluation
==========================

An epoch is a count of observed loads, set by the ``EPOCH`` register. The epoch
counter adds the loads of each cycle. When the count plus the cycle's loads
reaches the epoch length, the epoch ends, the 4-bit epoch number advances
(modulo 16), and the count restarts at the excess (0 or 1). If an ``EPOCH``
write leaves the count at or above the new length, the next observed load ends
the epoch and the count restarts at 0.

Epochs are evaluated lazily, in the next training slot of each PC, so that no
sweep competes with training for the read ports. Loads are counted in S1, and
the slot of the load that ends an epoch sees the new epoch number in S2, so it
evaluates. Every allocation entry has a 2-bit age in flops (2 banks x 128
entries x 2 bits, 512 flops). The age advances, saturating at 3, at every
epoch boundary where the new epoch number is a multiple of 8, and is cleared
when the entry is written back.

In S2 the slot computes the elapsed epochs:

- ``many`` if the age is 2 or more, which means that more than eight epochs
  have passed
- otherwise ``(current epoch - entry epoch) mod 16``, which is then exact

The slot evaluates when the elapsed count is not 0. For each engine, with
issued count I and confirmed count C as the slot read them (pending writes
bypassed into the read included), the transitions are tried in this order:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - New state
   * - blocked with n left
     - ``n - elapsed``, and unidentified when that is 0 or less or elapsed is
       ``many``
   * - I = 0
     - unchanged
   * - C x 256 >= PB x I
     - unidentified to aggressive 0, aggressive m to min(m + 1, 4)
   * - C x 256 < DB x I
     - blocked for N epochs
   * - otherwise
     - unchanged

PB, DB and N come from the ``THRESHOLD`` and ``DEAD`` registers. After the
evaluation both counters of every engine are cleared, the entry takes the
current epoch number, and both entries are written back in S3. Increments that
merge into the same slot are not part of the evaluation and become the first
counts of the new epoch.

A boundary at which the age advances (into an epoch number that is a multiple
of 8) can fall between a slot's S2 and its write-back, or in the write-back
cycle itself. In that case the write-back leaves the age at 1, not 0, because
the entry's stored epoch number is already on the far side of that boundary.
Any other write-back clears the age, since the 4-bit difference then stays
exact.

A slot gives its accuracy read to the coalescing buffer (see `Accuracy
counters`_) only when its entry is not due. The engines still train on the
allocation state. Such a slot does not replace the entry when its tag misses,
because it has no accuracy write with which to clear the new PC's counters.
Its engines then train in the unidentified state, and the new PC takes the
entry in its first slot that keeps the read, at the latest its first slot of
the next epoch.

Accuracy counters
=================

Each bank has one accuracy macro, indexed like the allocation table.

.. list-table:: Accuracy entry
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [7:0]
     - stream issued
   * - [15:8]
     - stream confirmed
   * - [23:16]
     - stride issued
   * - [31:24]
     - stride confirmed
   * - [39:32]
     - spatial issued
   * - [47:40]
     - spatial confirmed
   * - [63:48]
     - spare, zero in the base revision

An issued increment comes from the filter for each inserted candidate, and a
confirmed increment for each credited entry (see `Recent-prefetch filter`_).
When the increments of a write-back would take an issued count past 255, the
issued and confirmed counts of that engine are both halved (shifted right by
one) before the add, which keeps their ratio. A confirmed count saturates at
255 and is not otherwise limited, so it can exceed the issued count after an
evaluation has cleared the counters. Because it never wraps, an engine whose
confirmed count reaches 255 before its issued count still reads as fully
accurate.

Issued and confirmed increments are registered on their way from the filter to
the training banks. Increments for the index of the accuracy write-back in S3
merge into that write-back. A slot that gave its read writes back the buffered
entry's index, so increments for the slot's own PC then go to the buffer. Other increments go to an 8-entry coalescing buffer in the
PC's bank, whose entries hold a 6-bit saturating count for each counter. A
buffered entry is used in one of three ways:

- A training slot whose PC has a buffered entry merges that entry into its own
  write-back.
- A slot with no training event writes the oldest entry through.
- When the buffer holds six entries, a training slot whose PC has no buffered
  entry gives its accuracy read and write to the oldest entry, but only when
  the slot's allocation entry has already been written back in the current
  epoch and no epoch ends in the slot's S1 cycle.

The last rule keeps every evaluation. A slot that gives its read is never due,
because its entry already holds the current epoch number, so each PC is
evaluated in its first slot of an epoch however busy its bank is. One flop for
each allocation entry (2 banks x 128) records that the entry was written back
with the current epoch number. A write-back that stores an older number, as
one does when a boundary falls after its S2, leaves the flop clear, and an
epoch end in the same cycle clears it. Every epoch end clears them all, and table clearing
clears each one with its entry.

An increment for an index that the buffer does not hold needs a free entry.
When none is free, the oldest entry that is neither merging into a slot nor
offered to the slot in S1 is evicted, and its counts are lost. The oldest
entry is offered to the slot when the bank has no training event, or when the
buffer holds six entries and the slot's PC has no entry, whether or not the
slot then takes it. At most one entry is evicted in a bank a cycle, and any
further new index of that cycle is lost as well. ``BUFFER_DROPS`` counts each
cycle with a loss in a bank once, however many increments it lost.

Every increment is applied once unless it is lost in this way or meets a
saturated buffer count. The cycle in which a buffered increment lands,
relative to an evaluation of its PC, is not fixed, so a reference model must
accept an increment in either the epoch in which it arose or the next
evaluated one.

Dead counter
============

At each training slot, for each engine in an aggressive state, the dead counter
clears if that engine fired a trigger for this slot's PC in this slot.
Otherwise it increments, saturating at 255, and when the new value is at least
the dead threshold the state returns to unidentified and the counter clears. A
threshold of 0 therefore acts as 1. An engine that is not aggressive keeps its
dead counter at 0. In a slot that both evaluates epochs and updates a dead
counter, the evaluation is applied first and the dead counter rule acts on the
state it leaves. A return to unidentified is written back in S3 and takes
effect from the PC's next slot, so the engines of the slot itself still see
the aggressive state.

Degree and window
=================

The degree c is the ``DEGREE`` register. A trigger of an engine in state
unidentified requests c lines into L1 and none into L2. At aggressive level m
it requests c lines into L1 and m + 1 lines into L2. Offsets k = 1 to c go to
L1, and k = c + 1 to c + m + 1 go to L2. At the largest degree and level
c + m + 1 is 15, so k fits in 4 bits.

A trigger on an established entry emits only the new lines at the far end of
its window, offset c to L1 and offset c + m + 1 to L2. A newly identified entry
(the trigger carries ``full_window``) emits its whole window, offsets 1 to c to
L1 and c + 1 to c + m + 1 to L2, nearest first, at the rate of its generator
(see `Generators`_).

A promotion from level m to m + 1 moves the far L2 offset out by one. The line
between the old and new far ends is then requested into L1 only, when it comes
within offset c.

Stream engine
=============

The stream engine has ``STREAM_TRACKERS`` trackers in flops. The parameter is
16, the value that the first synthesis set (see `Sizes and margins`_). The
count changes coverage, not the two-loads-a-cycle rate.

.. list-table:: Stream tracker
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - valid
     -
   * - page
     - VA[47:12]
   * - last
     - line offset in the page of the last matching load, [5:0]
   * - descending
     - direction
   * - confidence
     - 2 bits, saturating at 3

A tracker holds no PC. Its trigger carries the PC of the load that caused it,
and that PC's state sets the request level.

A load hits the tracker of its page when its line offset is within 4 lines of
``last`` and not equal to it. The direction of the hit is the sign of
``offset - last``. A tracker at confidence 0 has no direction yet, so it takes
the direction of the hit and goes to confidence 1. Otherwise a hit in the
stored direction increments the confidence, and a hit in the other direction
sets the new direction and clears the confidence. The tracker triggers when
the updated confidence is 2 or more, and the trigger carries ``full_window``
when the confidence has just become 2.

Only a load in a page with no tracker allocates one (round-robin victim), at
its own offset with confidence 0. A load on the tracker's last line leaves it
unchanged. A load more than 4 lines away restarts it at its own offset with
confidence 0, and the next hit again gives the direction. A page therefore
never holds two trackers.

Within one cycle the younger load wins a tracker that both loads reach. A load
reaches the tracker of its page, and the victim when it allocates. The older
load's update or allocation is then lost. Two
loads that hit one tracker update it once, with the younger load, and two
loads that find no tracker in one page allocate a single tracker with the
younger load. Both rules hold whether the loads are in one bank or in two.
They decide only between two loads that each update or allocate (see below).

Trackers are compared in S1 and written in S3, so each load in S1 is also
compared with the loads now in S2 and S3, as the tracker state that their
write-backs will leave. A load that a load ahead of it will have allocated or
updated hits that tracker. Loads to lines 0, 1, 2 and 3 of a new page in four
consecutive cycles therefore allocate one tracker and then update it three
times.

A tracker is updated or allocated only by a load that trains and whose PC has
the stream engine enabled in S3, in ``CTRL`` and in its allocation state. A
load that does not takes no part in the rules of its cycle, and the other
load's update or allocation takes effect as if it were alone. The victim
pointer moves only for an allocation that takes effect, and then points at
the tracker after the one allocated. When both loads of a cycle allocate in
two pages, the older load takes the pointer's tracker and the younger the
next one. When only one of them may allocate, it takes the pointer's tracker.
The step is one line (64 B) in the tracker's direction, and generated lines
stop at the page boundary.

Stride engine
=============

Each bank has one stride macro, indexed by the PC index.

.. list-table:: Stride entry
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - tag
     - ``fold[23:8]``
   * - [35:16]
     - last
     - VA[19:0] of the last training address
   * - [55:36]
     - stride
     - signed, in bytes
   * - [57:56]
     - confidence
     - saturating at 3
   * - [58]
     - valid
     -
   * - [63:59]
     - zero
     -

For each training event the entry is updated with address ``a``, and for a pair
first with ``addr0`` and then with ``addr1``:

- A tag miss or an invalid entry gives a new entry with ``last = a``, stride 0
  and confidence 0.
- Otherwise ``delta = a[19:0] - last`` in 20 bits. If ``delta`` equals the
  stride and the stride is not 0, the confidence increments. Otherwise the
  stride becomes ``delta`` and the confidence clears. Then ``last = a``.
- For a pair both ``addr0 - last`` and ``addr1 - addr0`` are checked in the
  same cycle.

The engine triggers when the updated confidence is 2 or more, and the trigger
carries ``full_window`` when the event took the confidence from below 2 to 2
or more. A pair can take it from 0 to 2 in one event. The
base is the youngest address of the event, and the line of offset k is
``(base + k * stride) >> 6``. The sum wraps modulo 2^48.

Back-to-back events of one index see the entry written back the cycle before,
through a bypass from the S3 write-back into the S2 subtract, compare and
select. The entry is written back only when the stride engine is enabled for
the PC.

Spatial engine
==============

The spatial engine has 16 region accumulators in flops and one pattern macro
per bank. A region is a 4 KB page of 64 lines.

.. list-table:: Region accumulator
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - valid
     -
   * - page
     - VA[47:12]
   * - bitmap
     - 64 bits, bit i for line i of the region
   * - pc_bank, pc_index
     - PC of the access that allocated the accumulator

The pattern entry is the 64-bit bitmap, bit i for line i of the region, indexed
by the PC index in the PC's bank.

A load whose page matches an accumulator sets the bit of its line. A load with
no matching accumulator allocates one (round-robin victim). The victim's bitmap,
if valid and not zero, is queued for the pattern macro of its ``pc_bank`` at its
``pc_index``. Each pattern bank has a 2-entry write queue. A pattern that finds
its queue full is dropped and counted (``PATTERN_DROPS``). An entry that
arrives in the cycle in which the head leaves finds room. A pattern read sees
the patterns that evictions of earlier cycles left in the queue or wrote, and
not an eviction of its own cycle.

The allocating load reads the pattern at its own PC index, with the address in
S1 and the data in S2. The demanded lines are cleared from the pattern, both
of them when the two loads of a cycle open the region together. A pattern that
is not zero after that triggers the spatial generator. It emits the marked
lines in order of distance from the trigger line, the lower line first at
equal distance. The first c go to L1 and the next m + 1 to L2, or only the
first c to L1 when the state is unidentified.

Accumulators are updated and allocated only by loads that train and whose PC
has the spatial engine enabled, in ``CTRL`` and in its allocation state. They are compared with the loads in S2 and S3
as trackers are, so loads to one new page in consecutive cycles allocate one
accumulator, and its bitmap collects all their lines. Two loads of one cycle that hit one region both
set their lines. Two loads that miss in one page allocate one accumulator with
the younger load, which also sets the older load's line. When one load's
allocation would evict the region that the other load hits, only the younger
load takes effect. These rules decide only between two loads that each
update or allocate. A load that may not train the spatial engine takes no
part in them, so the other load's update or allocation takes effect as if it
were alone. The victim pointer moves as the stream engine's does: only for an
allocation that takes effect, to the region after the one allocated. Two
loads that allocate in two pages take the pointer's region and the next one,
and a load that allocates alone takes the pointer's region.

Each bank sends at most one spatial trigger a cycle, the younger load's first.
When both loads of a bank open new regions and the younger load's pattern
triggers, the older load's trigger is dropped, and it is counted in
``BUSY_DROPS`` only if its pattern would have triggered. Otherwise the older
load's trigger is sent.

Generators
==========

There are six generators: stride for bank 0 and 1, spatial for bank 0 and 1,
and stream for channel 0 and 1. The stride and stream generators compute
``base + m * step`` with m up to 15. The spatial generator walks the pattern's
remaining bit mask outward from the trigger line, so it can produce any set of
marked lines.

The stride and stream generators emit one L1 and one L2 candidate a cycle. The
L1 and L2 sides of a stride or stream generator step on their own. A side that
loses the write port holds only its own candidate, and the generator is busy
until both sides are done. Each side takes a cycle for each of its lines and
one for each cycle in which its candidate lost the port. Each side of a stream
window (its L1 or its L2 lines) that the page boundary cuts keeps the generator
busy for one more cycle after that side's last line in the page, or for one
cycle when none of its lines lies in the page.

The spatial generator emits one candidate a cycle in total, its L1 lines first
and then its L2 lines, so a spatial trigger keeps it busy for up to c + m + 1
cycles, and for each cycle in which its candidate lost the port. A trigger
that arrives at a busy generator is dropped and counted (``BUSY_DROPS``). One
that arrives in the last cycle of a busy time is taken.

Each candidate queue has three write ports, port 0 for the stream generators,
port 1 for stride and port 2 for spatial. Two generators that share a port take
turns in every cycle in which both hold a candidate, and the one that loses
holds its candidate to the next cycle. Which of them goes first is free.

Each candidate carries the line, the engine, the request level field and a
``first`` bit, encoded as in *Prefetch requests* of the interface
specification. ``first`` is set on the candidates a generator emits in the
first cycle of a trigger.

Candidate queues
================

The L1 and L2 candidate queues have 16 entries each and take up to three writes
and one read a cycle. Writes of one cycle enter in port order, port 0 first. A
head granted in a cycle leaves room for that cycle's writes. A queue that is
full drops its oldest entries to make room, and every dropped candidate is
counted (``QUEUE_DROPS_L1``, ``QUEUE_DROPS_L2``).

The head is read in S5 and leaves the queue when its filter lookup is granted,
into the filter's S6 stage, which holds it until the skid register behind the
output register is free. A duplicate in S6 is dropped in its lookup cycle, and
while the output and skid registers are both full no head is granted in that
cycle. Under a stall the channel holds 19 candidates (*Prefetch requests* in
the interface specification).

Recent-prefetch filter
======================

The filter holds 512 lines in four direct-mapped banks of 128 entries, one
macro per bank. It drops duplicates and credits demand hits back to the PC and
engine that requested the line. The line address is ``line = vaddr[47:6]``.

::

   fbank  = line[1:0]
   findex = line[8:2]
   ftag   = line[41:9]

.. list-table:: Filter entry
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [32:0]
     - tag
     - ``line[41:9]``
   * - [33]
     - valid
     -
   * - [34]
     - level
     - 0 requested into L1, 1 requested into L2 only
   * - [36:35]
     - engine
     - encoded as in the request
   * - [37]
     - pc_bank
     -
   * - [44:38]
     - pc_index
     -
   * - [63:45]
     - zero
     -

Each filter bank takes one lookup (read port) and one write (write port) a
cycle, and every lookup makes at most one write, so writes never wait.

Candidate lookups in S5 and S6 have these outcomes:

- An L2 candidate that finds any valid matching entry is dropped as a
  duplicate.
- An L1 candidate that finds a matching L1 entry is dropped as a duplicate.
- An L1 candidate that finds a matching L2 entry is issued, and the entry is
  upgraded to L1 without an issued increment.
- Any other candidate is issued and inserted (valid, level, engine and PC),
  overwriting the slot, with one issued increment to its PC and engine.

Every observation that is neither uncacheable nor replay looks up its line
for a credit when it carries ``pf_hit``, ``inflight_hit`` or demand miss, the
loser of a conflict included. ``pf_hit`` or ``inflight_hit`` asks for an L1
entry, and a demand miss asks for an L2 entry. A load with both kinds of bits
makes one lookup that accepts an entry of either level. A matching valid entry
of an accepted level is cleared, and one confirmed increment goes to its PC and
engine.

Credit lookups wait in a 2-entry queue per filter bank. An entry that arrives
in the cycle in which the head leaves finds room. A credit that finds its
queue full is dropped and counted (``CREDIT_DROPS``). A credit enters its queue
at the end of S1 and is looked up from the queue head one cycle later at the
earliest. Lookups are served in this order in each bank: the credit queue,
then the L1 queue head, then the L2 queue head. A head that loses waits for
the next cycle. In the cycle after a credit took the bank while a head that
could move waited for it, the heads go before the credit queue, so a head
waits at most one cycle for credits. Under a credit in every cycle the bank
then serves credits and heads in turn, the credit queue fills, and a credit
that finds it full is dropped and counted in ``CREDIT_DROPS``. The L1 head
takes precedence only when it is granted, so an L1 head that cannot move,
because its output register is held, does not block the L2 head. Writes still pending in the filter are bypassed into later lookups.

A winner updates the filter and sends its issued increment in S6. When it then
waits behind a held output register, the insert or upgrade and the issued count
have already happened.

Memories
========

All twelve macros are the kit's two-port 128x64 register file
``fakeregfile_128x64`` (one read port, one write port, bit write mask). Each sits
behind ``l1pf_sram_128x64``. Read data appears in the cycle after the address
and holds while the read enable is low.

.. list-table::
   :header-rows: 1
   :widths: 25 10 20 45

   * - Table
     - Macros
     - Banked by
     - Read and write
   * - allocation
     - 2
     - PC hash
     - read by the training slot, written in S3
   * - accuracy counters
     - 2
     - PC hash
     - read by the training slot or the buffer, written in S3
   * - stride
     - 2
     - PC hash
     - read by the training slot, written in S3
   * - spatial pattern
     - 2
     - PC hash
     - read by a new region's trigger, written from the write queue
   * - filter
     - 4
     - line address
     - lookups, inserts, upgrades and credit clears

A read and a write of one address in one cycle return the old data from the
macro. Every table bypasses its own pending writes, so the logic always sees
the newest value.

The macro has a typical view only, with a 218 ps read access. Its timing is an
estimate, and we derate it by 10% (240 ps) in every stage budget.

Table clearing
==============

After the core reset is released, ``l1pf_init`` writes zero to every address of
all twelve macros in 128 cycles, one address a cycle in every macro at once.
While it runs, ``STATUS`` shows clearing, observations are ignored and bus
accesses end with ERROR. Training starts in the cycle after the last write.
The first load counted is the one sampled at the 130th ``core_clk`` edge after
``core_rst_n`` rises, or the 131st when the release falls too close to an edge.

Clocks and resets
=================

``core_clk`` (1.111 ns) clocks everything but the bus slave, which runs on
``fabric_clk`` (2.222 ns). The two clocks are asynchronous.

``core_rst_n`` and ``fabric_rst_n`` are active low and asserted asynchronously.
Each passes through its own ``l1pf_reset_sync``, two flops with asynchronous
assertion and synchronous release. Both flops of each clock-domain
synchronizer (``l1pf_sync``) take the synchronized reset as an asynchronous
reset, and every other flop takes it as a synchronous reset. Both flops of
each reset synchronizer and of each clock-domain synchronizer therefore have an
asynchronous reset and are not scan flops (the kit has no scan flop with
asynchronous reset), and every other flop can be one. Datapath flops that need
no reset have none.

A core reset alone does this:

- Both request channels are idle from the first ``core_clk`` edge after
  ``core_rst_n`` falls, and ``pf_l1_ready`` and ``pf_l2_ready`` are ignored.
- Observations are ignored.
- Configuration registers return to their defaults, counters to 0, and the
  trackers, accumulators, generators, candidate queues, credit queues,
  pattern write queues, coalescing buffers, registered increments, ages,
  written-back flags, epoch counter and conflict winners are cleared.
- On release the tables are cleared (see `Table clearing`_) before training
  starts.
- A bus access to the core domain during the reset or the clearing ends with
  ERROR and never waits indefinitely. The bus slave itself is unaffected.

A fabric reset alone resets the bus slave, its request flop and its
synchronizers. The core keeps its configuration and keeps prefetching. The
slave holds ``ahb_hreadyout`` low while it is in reset, so the bus port accepts
no transfer while the logic behind it is in reset. The bus can still complete
an address phase to the slave in the two ``fabric_clk`` cycles after
``fabric_rst_n`` rises, while the reset synchronizer holds the slave, and a
reset can cut a data phase that the bus keeps waiting on. One flop without
reset records either, and the slave answers it with the two-cycle ERROR
response after release. Such a transfer is never reported OKAY. The values at the pins are in *Reset at the ports* of the
interface specification.

Each register access crosses with a four-phase request and acknowledge
handshake through ``l1pf_sync``, and the data is captured while the request is
held. Either side starts only with both request and acknowledge low, so a reset
of one side alone cannot start a spurious transfer. The registers that hold a
transfer's address, write data, read data and error flag have no reset, so a
reset of one side cannot change data that the other side is still capturing.

Each side must also see the other idle before it acts after its own reset:

- The slave's acknowledge synchronizer comes out of reset high. After a fabric
  reset no transfer starts until the slave has seen the acknowledge low.
- The core never performs a request left over from before a core reset or
  from the clearing. During the clearing it answers such a request with ERROR
  and writes nothing, and after the clearing it answers a request only once it
  has seen the request low.

A read cut by a core reset returns its value or ERROR, and one cut by a fabric
reset ends with ERROR. A write in flight at a fabric reset may or may not take
effect. The interface specification gives every case in *Transfers cut by a
reset*.

Scan and clock gating
=====================

Every flop is a scan flop except both flops of each reset synchronizer and of
each clock-domain synchronizer, which have an asynchronous reset. The chains
are stitched by location after the first global placement and balanced to
within one flop. A chain that crosses between the
clock domains does so through a lockup latch. In shift mode both clocks come
from the tester. The chain count and shift rate are in *Scan* of the
integration notes.

Clock gates are ``ICGx1`` cells behind ``l1pf_clock_gate``, with the test
enable on ``scan_en``. There is one gate for each stream tracker, each region
accumulator, each group of queue entries and each group of pipeline stage
registers. The macros are gated by their own read and write enables.

Floorplan
=========

The outline is a 2:1 rectangle, long side east-west, at 50% utilization, and
is fixed at base RTL freeze. The first synthesis set it from its own area:

- 9,389 um2 of cells after the scan swap, and 3,371 um2 of macros,
  12,760 um2 in all
- 25,520 um2 of core at 50%, which at 2:1 is 225.9 x 113.0 um
- the width rounded up to the 0.432 um grid of the placement sites and M5
  tracks (523 steps), and the height to the 0.27 um row pitch (419 rows)

The layout flow uses these figures:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Value
     - Note
   * - die
     - 230.256 x 117.45 um
     - origin 0, 0
   * - core
     - 225.936 x 113.13 um
     - origin 2.16, 2.16
   * - ring
     - 2.16 um (8 rows)
     - pins and the edge of the grid

The outline stays fixed when the netlist changes, and `RTL freeze`_ gives its
utilization with the frozen netlist. The floorplan step recomputes the outline
from the netlist and reports the drift.

The macros stand in six columns, ordered from west to east by pipeline stage:
allocation, accuracy, stride, pattern, filter banks 0 and 1, filter banks 2 and
3. Each column has bank 0 (or filter bank 0 or 2) at the south edge and bank 1
(or filter bank 1 or 3) at the north edge. The macro's signal pins lie on its
long edge, which faces west in R0. South macros are placed R0 and north macros
MX, so every pin edge faces west into a channel of its own and no two pin edges
face one channel.

The channels, west to east, are these (cells at the unit estimates):

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - Zone
     - Holds
     - Cells
     - Width
   * - west
     - input stage, stream trackers, region accumulators, allocation side of the
       training banks
     - 21,500
     - 62.2 um
   * - accuracy channel
     - accuracy side of the training banks
     - 4,500
     - 15.0 um
   * - stride channel
     - stride banks and their bypass
     - 4,000
     - 15.0 um
   * - pattern channel
     - pattern access and write queues, epoch counter, table clearing
     - 1,800
     - 15.0 um
   * - generator zone
     - generators, candidate queues, filter banks 0 and 1
     - 13,100
     - 40.0 um
   * - filter channel
     - filter banks 2 and 3, bus slave, registers, counters
     - 6,100
     - 18.9 um
   * - east
     - output registers and east pin buffers
     - 300
     - 9.8 um

Pins by edge:

- West: ``ld0_`` and ``ld1_`` interleaved bit by bit on M4 and M6, so each
  steering multiplexer sees both inputs side by side.
- East: both request channels at the middle of the edge, facing the middle
  band.
- North: AHB-Lite and ``fabric_clk`` at the east end, above the bus slave.
  ``core_clk`` at the middle. Resets and scan between them.

Signals route on M1 to M7. The grid uses the M1 and M2 rails, straps on M5 to
M7 (M5 over the macros, whose supply stripes are on M4), and M8 and M9 for power
only. The M9 straps are the block's supply pins.

Sizes and margins
=================

Cell count. The base estimate was 48,000 cells, about 6,700 um2 at the
0.14 um2 that an ASAP7 cell averages at a flop share near 20%, and the unit
estimates add up to 51,300 cells (7,200 um2). The first synthesis gave
61,270 cells with 24 stream trackers and 58,190 cells with 16.
``STREAM_TRACKERS`` is therefore 16, the accepted value nearest the estimate.
The remaining excess of about 10,000 cells is recorded here and is not cut
from the function.

Macro area. Twelve macros of 8.36 x 33.6 um give 12 x 8.36 x 33.6 um =
3,371 um2.

Outline. The derivation is in `Floorplan`_, and the utilization at freeze in
`RTL freeze`_. The final revision adds about 8% of logic. On the base's
9,354 um2 of cells after the scan swap that is about 750 um2, or 52.7% of the
core at the floorplan, and on the 54.1% routed in R12 about 57.4% routed,
against the 54% that the requirements expect. The added logic sits in the
accuracy channel (distance rule, in-flight counts in the buffers), the
generator zone (offsets and skip) and the filter channel (in-flight bit), and
the floorplan check reports each zone's density after global placement of
the final netlist.

Middle band. Two macros of 33.6 um in the 113.13 um core height leave 45.9 um,
and with the macro halos about 43.8 um for the west-to-east flow and the east
pins.

Channels. The six macro columns take 50.2 um of the 225.936 um core width and
leave 175.8 um. The zones share it in the proportions of the first sketch
(west 50, accuracy, stride and pattern 12 each, generators 32, filter 15 and
east 8), with every macro on the 0.432 um grid. Each zone should stay at or
below 60% local density over the full core height.

.. list-table:: Zone densities
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Zone
     - Cells, estimate
     - Density
     - Cells, scaled
     - Density
   * - west
     - 3,010 um2
     - 43%
     - 3,935 um2
     - 56%
   * - accuracy channel
     - 630 um2
     - 37%
     - 824 um2
     - 49%
   * - stride channel
     - 560 um2
     - 33%
     - 732 um2
     - 43%
   * - pattern channel
     - 252 um2
     - 15%
     - 329 um2
     - 20%
   * - generator zone
     - 1,834 um2
     - 41%
     - 2,398 um2
     - 53%
   * - filter channel
     - 854 um2
     - 40%
     - 1,116 um2
     - 52%

The scaled columns take each zone at the synthesized cell area, 1.31 times the
unit estimates, on the assumption that every zone grows alike. The floorplan
check reports the measured density of each zone after global placement.

Stage timing. The cycle is 1,111 ps, and 1,076 ps remain after the setup
uncertainty. S2 is the tightest stage, with the derated macro access (240 ps),
the tag compare, the threshold multiply of the evaluation and the stride
bypass, and is estimated at 1,000 to 1,060 ps at the slow corner. These figures
rest on the typical-only macro model and are estimates.

S4 reserve. In the final revision m grows from 4 to 5 bits, which adds one
partial-product row of the 20-bit stride to the ``base + m * step`` multiply
and one carry-save level. We estimate that level at 40 to 60 ps at the slow
corner with its wiring, so the plan asked the base to keep at least 100 ps of
setup slack in S4 at placement. The distance itself is added to the offset in
S3.

Run R16 measured the reserve again on the RTL of commit 470c5a7, the current
base, with the flow of commit d0291f8. The figures are the worst setup slack at
the slow corner of the paths that start at each generator's registers, at
placement (estimated parasitics, ideal clocks) and after routing and the ECO
stage (the flow's extraction). R9 measured the same paths on the RTL at freeze
and the flow before the grid of R10.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Paths
     - R9, placement
     - R16, placement
     - R16, routed
   * - stream generator
     - +180.3 ps
     - +186.2 ps
     - +123.3 ps
   * - stride generator
     - +131.0 ps
     - +41.5 ps
     - +31.8 ps
   * - spatial walk
     - +79.4 ps
     - +52.9 ps
     - +45.2 ps
   * - S2 evaluation into the S3 accuracy write data
     - not measured
     - +52.9 ps
     - +21.3 ps
   * - accuracy read into the promotion flags
     - not measured
     - +55.8 ps
     - +17.9 ps

The stride generator's worst path runs from its registered multiplier digits
through the ``base + m * step`` sum into an L2 queue entry, and the spatial
walk's from the order register back into itself. Neither keeps the 100 ps that
the final revision's wider multiply was planned on, so the final revision
cannot simply add a partial-product row in S4. Its plan starts from these
figures (*Pipeline and timing* in `Final revision`_). The placement WNS of R16
is +38.9 ps, and the routed layout meets setup at the slow corner in the
flow's own extraction.

Port stages. With the budgets of *Ports* in the interface specification, the
load inputs leave 626 ps to the S0 registers. The request outputs leave 576 ps
from the S7 register, and the ready inputs 576 ps to the output and skid
registers, which are the only logic they reach. The AHB-Lite budgets leave
967 ps of the fabric cycle. Every port path ends or starts at a register.

IR share. The specification allows 3% static drop on each rail for the whole
path from the die bumps to the cells, and the parent's drop and ours add. We
take 1.5% of the supply for the block, from its M9 pins to the cell rails, and
leave 1.5% to the parent grid. The macros draw 12 x 1.5 mW = 18 mW, and the
logic's power comes from the workload run. The feed assumption is in the
integration notes.

RTL freeze
----------

The base RTL was frozen at commit e379836. Any later RTL change must name its
reason in its commit, which is a report, a review finding or a failing test.
Two changes came after the freeze, each from a failing directed test of the
second review. Commit 80bad93 keeps every evaluation under a full coalescing
buffer and answers bus transfers taken during the reset window (DR-27, DR-28).
Commit 147358d matches stream trackers by page alone (DR-26), and commit
470c5a7 adds the page assertions of DR-26, which synthesis drops.

The layout uses the outline of `Floorplan`_, a die of 230.256 x 117.45 um
(27,043.6 um2) and a core of 225.936 x 113.13 um (25,560.1 um2) at origin
(2.16, 2.16). The core is sized for 50% utilization. The netlist at freeze had
9,304 um2 of cells after the scan swap, and with the 3,371 um2 of macros it
filled 49.6% of the core at the floorplan. The netlist of commit 147358d has
59,825 standard cells with 16 stream trackers and 9,354 um2 of cells after the
scan swap, 49.8% of the core at the floorplan and 54.1% after placement,
repair and routing in run R12.

Final revision
==============

The final drop adds a 3-bit lookahead distance per PC and engine, held in the
accuracy entry. The lazy epoch evaluation raises it when the epoch's share
of demand hits on in-flight prefetches exceeds a programmable threshold and
lowers it when the confirmations fall below PB. The offsets of a window move out by the
distance, up to 22. The stride and stream generators take the distance when
they are loaded in S3, so S4 keeps the base's multiply by an offset of at most
15. The spatial walk starts the distance further out. Two registers are added at
the reserved offsets of the register map. The outline, pins, macros and grid
are those of the base, and the ``inflight_hit`` status bit it needs is already
in the base pinout.

The 16 spare bits of the base cannot hold the raise rule's counts. Three
distances take 9 bits, and the 7 left give each engine a 2-bit in-flight count,
which saturates at 3 and hides the share of an engine with tens of in-flight
hits an epoch. One count shared by the engines would let a late engine raise
the distance of a timely one. The final revision therefore lays out each
engine's 21 bits as below, 63 bits in all. Issued and confirmed counts are 6
bits and are halved together when either would pass 63, which keeps the
accuracy. Six bits cannot hold two counts that give an epoch's share of
in-flight hits, so the raise rule keeps one signed 6-bit excess E for each
engine instead. Each demand hit moves E up when it was in flight and down when
it was timely, by steps that the raise threshold sets, and the raise takes
the sign of E. The accuracy thresholds keep their 1/256 units, so the
promotion and blocking compares are those of the base.

.. list-table:: Accuracy entry in the final revision
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [5:0], [26:21], [47:42]
     - issued count of stream, stride and spatial
   * - [11:6], [32:27], [53:48]
     - confirmed count
   * - [17:12], [38:33], [59:54]
     - in-flight excess E, two's complement, -32 to 31
   * - [20:18], [41:39], [62:60]
     - distance
   * - [63]
     - zero

Counts
------

Issued and confirmed increments come from the filter as in the base. A
confirmed increment also carries two bits of the load that made the credit. A
demand hit (``pf_hit`` or ``inflight_hit``) is a demand hit increment of the
engine, and an ``inflight_hit`` is an in-flight increment as well. A credit of
a demand miss, which finds an L2 entry, is confirmed but is no demand hit.
Credit queue entries, the registered increments and the coalescing buffer
carry both bits beside the confirmed increments, and every coalescing buffer
entry holds 6-bit saturating in-flight and demand hit counts f and h for each
engine. Every in-flight increment comes with a demand hit increment, and every
demand hit with a confirmed one, so f never exceeds h.

A write-back first adds the increments to the issued and confirmed counts of
each engine in 8 bits. When the issued or the confirmed sum passes 63, both
are shifted right by one, or by two when either passes 127. After the shift a
sum that was not zero stays at least 1. This replaces the base's halving of
the issued count, and the confirmed count no longer saturates alone.

The same write-back adds u x f and subtracts w x (h - f) to E, and the result
saturates at -32 and 31. The steps u and w come from the three high bits of
RT at the write-back, r = RT[7:5], reduced to the smallest whole steps of the
same ratio:

.. list-table:: Excess steps
   :header-rows: 1
   :widths: 20 20 20 40

   * - r
     - u (in flight)
     - w (timely)
     - raise when the share of in-flight hits is above
   * - 0
     - 1
     - 0
     - 0
   * - 1
     - 7
     - 1
     - 1/8
   * - 2
     - 3
     - 1
     - 1/4
   * - 3
     - 5
     - 3
     - 3/8
   * - 4
     - 1
     - 1
     - 1/2
   * - 5
     - 3
     - 5
     - 5/8
   * - 6
     - 1
     - 3
     - 3/4
   * - 7
     - 1
     - 7
     - 7/8

An evaluation clears the issued and confirmed counts and E, keeps the
distance, and then adds its own slot's increments as any write-back does.

E equals u x F - w x (H - F) over the epoch's in-flight hits F and demand hits
H for as long as it stays within -32 and 31, and then the raise compares the
epoch's whole share with r/8 exactly, every hit with the same weight. At
r = 4 (RT of 128 to 159) that holds while the in-flight and timely hits since
the evaluation differ by at most 31, and at r = 1 or 7 while they stay within
about 4 hits of the threshold's ratio. A share far from the threshold
saturates E on its own side, which decides the same way. A share that
changes within the epoch can saturate E first and cross back later, and then
the hits before the saturation count only up to the bound. For example, at
RT = 128, 61 in-flight hits and then 31 timely ones in one epoch leave E = 0
and do not raise, and the reverse order leaves E = 30 and raises.

Distance rule
-------------

Each slot that evaluates (see `Epochs and lazy evaluation`_) also sets each
engine's distance d from the counts it read, issued I, confirmed C and the
excess E, after its own state transition and in this order:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - New distance
   * - distance control of the engine disabled in ``DISTANCE``
     - 0
   * - I = 0, or C x 256 < PB x I
     - max(min(d, DMAX) - 1, 0)
   * - E > 0
     - min(d + 1, DMAX)
   * - otherwise
     - d

PB is the aggressive threshold of ``THRESHOLD``, and RT and DMAX come from
the ``LOOKAHEAD`` and ``DISTANCE`` registers of the interface specification.
The rules do not depend on the engine's state, and a slot moves a distance by
at most one step however many epochs have elapsed. A lower takes precedence,
because a late but inaccurate engine should not reach further ahead. An engine
that issued nothing since the last evaluation also lowers, so a distance
whose window no longer reaches any line (a short spatial pattern, a blocked
engine) comes back in. A lower starts from the applied distance, so a lowered
DMAX takes effect at once. The raise needs at least one in-flight hit. At RT
below 32 any counted in-flight hit raises, and at RT of 224 or more a raise
needs more than seven in-flight hits for each timely one. A new entry (tag miss) starts with every
distance at 0, since its accuracy entry is cleared.

The share is taken over the engine's demand hits alone, so the L2-entry
credits of demand misses do not dilute it. At level 2, degree 3 and every L1
line hit in flight, a spatial engine whose L2 lines are all used reads a share
of 1 and raises at RT = 128.

An evaluation reads the counts that have reached the table. A PC whose first
slot of an epoch follows closely on a boundary can therefore evaluate on a
short sample, as in the base.

The slot's own triggers use the distance it has just set, as they use the
state it has just set. A slot that gives its accuracy read to the coalescing
buffer has no distance for its PC, so a slot keeps its read whenever its
entry holds a distance other than 0. One flop for each allocation entry
(2 banks x 128) records that the entry's last accuracy write-back left some
distance above 0, and table clearing clears it. Only entries at distance 0 then
give their read, and their triggers use distance 0 as they would anyway. The
buffer drains more slowly when many PCs of a bank have raised distances, and
what it loses is counted in ``BUFFER_DROPS`` as in the base.

Window with a distance
----------------------

The distance applied to a trigger is ``min(d, DMAX)`` when distance control
of the engine is enabled, and 0 otherwise. With applied distance d, degree c
and aggressive level m, offsets k = d + 1 to d + c go to L1 and
k = d + c + 1 to d + c + m + 1 to L2. An unidentified engine requests only the
L1 offsets. A trigger on an established entry emits offset d + c to L1 and
d + c + m + 1 to L2, and a trigger with ``full_window`` emits the whole
window, nearest first. The largest offset is 7 + 10 + 4 + 1 = 22. The
stride generator adds d x stride to its base when it is loaded, and the
stream generator starts its line positions d lines further out, so S4
multiplies by k - d, at most 15, as in the base. The stream generator still
stops at the page boundary.

The spatial generator skips every marked line within d lines of the trigger
line and walks the rest outward as in the base, the first c to L1 and the
next m + 1 to L2. The skip is set when the generator is loaded in S3. A
trigger whose skip leaves no marked line is still a trigger for the dead
counter and for ``BUSY_DROPS``, and the generator emits nothing for it and is
free again in the next cycle. The lower on an epoch with no issue then brings
the distance back within the pattern.

A raise moves both far ends of an established window out by one step. The
L1 far end passes over offset d + c + 1 of the trigger before, which is not
requested into L1 by any trigger. At aggressive level m it was requested into
L2 by the trigger m + 1 steps earlier, and an unidentified engine does not
request it at all. The L2 far end passes over one line too, and two where
the raise comes with a promotion, as it always does below level 4 because
both need the confirmations at or above PB. No trigger requests these lines
into L2. Each is requested into L1 alone, by the later trigger whose L1 far
end reaches it: at level 4 the fourth trigger after the raise, and at level 1
the first and second. A lower moves the far ends in,
so the next trigger asks for lines that have been requested already, which
the filter drops when it still holds them. Each change has these effects once,
like the promotion gap of DR-17. The first ECO of the final revision sends
the whole window at the stride or stream trigger of the slot that raises or
promotes (`Full window after a raise or a promotion`_).

Pipeline and timing
-------------------

The stages are those of the base. The base's two worst paths end exactly
where the distance rule acts (the S2 evaluation into the S3 accuracy write
data, and the accuracy read into the promotion flags, with +21.3 ps and
+17.9 ps routed in R16), so the rule adds no logic level to them:

- S2 computes the raise and lower conditions beside the promotion compares,
  from the same bypassed counts, with narrower compares than the base's 8-bit
  ones, and registers them beside the promotion flags. It also registers
  ``max(min(d, DMAX) - 1, 0)`` and ``min(d + 1, DMAX)`` from the bypassed
  distance, off the critical compare.
- S3 picks the new distance with a select on registered values, writes it back
  and loads the generators. The stride generator's base takes d x stride at
  load, and the stream generator's start positions take d.
- S4 keeps the base's recoded multiply by at most 15, because the stride
  generator kept only +41.5 ps at placement in R16 and could not take another
  partial-product row.

A slot samples ``LOOKAHEAD``, ``DISTANCE`` and ``THRESHOLD`` in S2, where the
candidate distances and the compares are formed, and ``DEAD`` in S3, as in the
base. A write that lands between a slot's S2 and S3 therefore acts from the
next slot. The keep-read flag of an entry is read in S1 and written at the end
of S3, like the written-back flag, so a slot sees the write-backs of slots at
least three cycles ahead of it.

The latency stays 7 cycles and the rate 2.0 loads a cycle. The placed timing
of the final netlist is reported for these groups separately, as in *Sizes
and margins*.

Outcome changes against the base
--------------------------------

The final bench runs every base run against the final model. The accuracy
entry is re-laid rather than filled into the base's spare bits, because those
16 bits cannot hold the counts that the raise rule needs (DR-24). The outcomes
that differ are these:

- An engine whose loads carry ``inflight_hit`` raises its distance at the
  default RT of 128 once more than half of its demand hits in an epoch were
  in flight, and its requests then start further ahead. The base runs that
  report in-flight hits are the workload, stride, blocked, scale, credit,
  reset and accuracy runs.
- Counts are halved at 63 instead of 255. The confirmed-ceiling case of the
  scale run (DR-25) reaches the ceiling of 63 and then halves the issued and
  confirmed counts together,
  keeping a nonzero issued count at 1 or more, so its PC is still promoted at
  each evaluation. A promotion near PB can come out differently in any run
  where counts pass 63, because the counts are weighted toward the end of the
  epoch.
- In the DR-11 credit case owner A issues 65 lines, which the 6-bit counts
  halve to 33, and its 33 confirmations then reach PB, so A is promoted where
  the base leaves it unidentified. Owner B stays between PB and DB.
- The steady-bank case of the accuracy run keeps distance control off, since
  an entry with a distance keeps its read and would never drain the buffer
  there.
- The registers at 0x018 and 0x01C are no longer reserved.

The latency and rate figures of the latency and workload runs are unchanged.

Full window after a raise or a promotion
----------------------------------------

The final revision's first functional ECO closes the gaps of `Window with a
distance`_ at the triggers of the slot that moves the far ends out. A trigger
whose slot raised its engine's distance, or promoted the engine from one
aggressive level to the next, carries ``full_window`` and emits its whole
window, nearest first, as the trigger of a newly identified entry does.
Everything else stays as in the final revision. The change is made on the
final revision's routed layout and adds no register.

A slot widens an engine when its own evaluation does one of these:

- raises the distance. The raise row of `Distance rule`_ applies and the
  stored distance d is below DMAX, so the new distance d + 1 is above the old.
- promotes the engine from aggressive level m to m + 1, with m below 4.

A slot that does not evaluate widens nothing, whether its entry is not due,
it gave its accuracy read to the coalescing buffer or its tag missed. These
outcomes leave the flag clear, because no far end moves out:

- a distance at DMAX or at 7, which the raise row keeps
- a stored distance above a lowered DMAX, which the raise row sets to DMAX.
  That lowers the stored value and leaves the applied distance alone.
- an engine at aggressive level 4
- a move from unidentified to aggressive level 0. Its L2 window is new, and
  its one line is the far end that the trigger requests anyway.
- a lower, a block, a return from blocked, and a return to unidentified by
  the dead counter

A raise and a promotion in one slot give one flag, and the window is the one
at the new level and distance. The rule reads the evaluation only, so a
blocked engine can be widened, but it fires no trigger. An engine that
returns from blocked to unidentified in a slot that also raises its distance
emits its whole L1 window if the slot's own load fires a trigger for it.

The flag belongs to the triggers that the slot's own loads fire for that
engine, the stride trigger of the slot and the stream triggers that carry its
PC. The next slot of the PC emits far ends again, so a flag that finds no
trigger is lost. A stride slot that fires no trigger had a confidence below 2,
and its next trigger carries ``full_window`` anyway. A stream PC keeps the
gaps of `Window with a distance`_ on every tracker that the widening slot does
not trigger: where the slot's load falls on a tracker's last line, where the
PC trains trackers in more than one page, and where a younger load of another
PC takes the tracker's update in the same cycle, so that the trigger carries
the other PC.

Far ends also move out without an evaluation, and then no trigger is flagged.
A ``DISTANCE`` write that raises DMAX above the applied distance, or enables
distance control of an engine whose stored distance is above 0, moves them out
at the next trigger, as a ``DEGREE`` write that raises c does in the base. The
lines passed over then stay as in the final revision.

A stride or stream trigger with the flag emits offsets d + 1 to d + c into L1
and d + c + 1 to d + c + m + 1 into L2, or only the L1 offsets when the engine
is unidentified, nearest first, one L1 and one L2 candidate a cycle. Its L1
side takes c cycles and its L2 side m + 1, each with one more for each cycle
in which its candidate lost the shared write port, and the generator is busy
until both sides are done (`Generators`_). It sets ``first`` on the candidates
of its first cycle. The stream window still stops at the page boundary, and a
side that the boundary cuts keeps the generator busy as `Generators`_ gives, as
in the base and the final revision (DR-51). The largest window (c = 10, m = 4,
d = 7) takes 10 cycles and reaches offset 22.

The spatial engine is unchanged and takes no flag. Its walk already emits the
whole list at every trigger, the first c marked lines beyond the skip into L1
and the next m + 1 into L2, so a raise or a promotion gives it no gap to
close.

The window then meets the final revision's rules:

- Its nearer lines were requested by earlier triggers. Those that the filter
  still holds are dropped and counted in ``DUPLICATES``, and an L1 line held
  as L2-only is upgraded. The lines that the raise or promotion passed over
  are requested, into L1 and L2 as the new window places them.
- A flagged trigger that finds its generator busy is dropped and counted in
  ``BUSY_DROPS``, like any trigger. The flag is not passed on, so the gaps
  stay as in the final revision.
- While the generator is busy with the window, triggers that arrive at it are
  dropped and counted in ``BUSY_DROPS``, as after a newly identified entry.
  These include the triggers of other PCs that share the generator. No later
  trigger requests a dropped trigger's far-end lines at the level that it
  would have given them, so an engine that triggers every cycle trades the
  raise gap for max(c, m + 1) - 1 lines at each far end, fewer where the page
  boundary cuts a stream window and more where the window loses write-port
  turns. Triggers that find the generator free leave no gap.
- The window's first-cycle candidates, which carry ``first``, are its nearest
  lines and have mostly been requested already, so the filter often drops
  them. The first request that the window issues then leaves in the cycle of
  its first new line, up to cycle 6 + max(c, m + 1) after the load, and
  carries no ``first``. The latency of 7 cycles is that of a trigger's first
  candidate, as in the latency run, and is unchanged.
- A full candidate queue drops its oldest entries to make room, each
  counted in ``QUEUE_DROPS_L1`` or ``QUEUE_DROPS_L2``. A window writes up to
  max(c, m + 1) cycles of candidates and can push older ones out.
- A lower moves the far ends in as in the final revision, and gives no
  window.

The flag is formed in S3 from registered values and the evaluation's outcome,
a promotion taken from a level below 4 or the raise row taken with a raised
distance above the stored one, and is ORed into the trigger's
``full_window`` ahead of the generator load. We
estimated about 15 cells a bank and 4 at the triggers, and no register.

At degree 1 a raise still leaves one line in L2 only. The whole window of the
raising trigger starts at offset d + 2 of its base, so the line at offset
d + 1, which the L1 far end passes over, was requested into L2 by an earlier
trigger and is not requested into L1. At degree 2 and above every line that
the far ends pass over is requested.

Outcome changes against the final revision
------------------------------------------

The ECO's bench runs every run of the final bench against the model with the
new rule. These outcomes differ:

- The raise-gap cases of the stride run (DR-43) found lines passed over at a
  raise. After the ECO those lines are requested, and the cases check every
  line of their walks against the new windows.
- Whole windows at promotions can overload the L2 queue, which takes one
  candidate a cycle. In the scale run's sustained case (48 PCs at two loads a
  cycle) the windows of the promoting slots left a backlog that did not
  drain, with 667 L2 candidates dropped in six epochs against none in the
  final revision, and buffer losses late in two epochs. The case now promotes
  its PCs at one load a cycle before the measured epochs, with distance
  control off, so that the claim on its buffer losses in the interface
  specification (*Performance counters*) holds for it.
- In the accuracy run's steady-bank case sixteen PCs of one bank promote in
  back-to-back slots. Each whole window dropped the next PCs' triggers at the
  bank's one stride generator, the L2 queue dropped 32 candidates and the
  buffers lost counts in 328 cycles against 82. Five spacer loads now follow
  each PC load in the first turn of an epoch.
- In the credit run's duplicates case the follower's widened L2 lines meet
  the leader's L1 far ends in one filter bank, and which PC owns a line then
  depends on how long the L2 queue waits. The case runs with distance
  control off.
- A line's L2 request can now leave well after its L1 request, and a credit
  between them makes it a new insert. The workload run's check of repeated
  requests allows it.

The latency of 7 cycles and the rate of 2.0 loads a cycle are unchanged.

Bench cases
-----------

The final bench adds these cases to every base run:

- DR-7 at c = 4 and c = 10, aggressive level 4, distance 0 to 7 in each
  engine, against the model
- one PC and engine with more than 60 in-flight hits in one epoch at RT = 128,
  every confirmation in flight and the accuracy at or above PB, which raises
  its distance, and a late engine beside a timely one of the same PC, whose
  distance stays (DR-24)
- 61 in-flight and then 31 timely confirmations in one epoch (no raise), and
  the reverse order (a raise)
- one PC whose demand hits come in flight, in flight and timely in turn, 64
  to an epoch at RT = 128, which raises its distance at each of six
  evaluations, and the same with each hit in flight at random with
  probability 0.7
- the excess steps of every r, the saturation of E at 31 and at -32, and a
  merged buffer entry
- confirmations below PB and an epoch with no issue, which lower the distance,
  saturation at 7 and at 0, and a lowered DMAX, which lowers from the applied
  distance
- the halving of the issued and confirmed counts when either would pass 63,
  with a merged buffer entry, and a confirmed ceiling with an issued count of 1
- a bank held at six buffered entries with a PC at distance 7, whose every
  L1 request stays d + c lines ahead
- a spatial trigger whose skip leaves no marked line
- a spatial PC at level 4 whose every demand hit is in flight while demand
  misses credit its L2 lines, which raises its distance at RT = 128 in every
  evaluation up to 7 (spatial run)
- the reset values, reads and writes of ``LOOKAHEAD`` and ``DISTANCE``, and an
  access to each in the first cycle after each reset ends

The ECO's bench adds these cases, each against the model and, for stride and
stream, line by line against the windows of the rule:

- a raise in each engine, the spatial one with a list equal to the final
  revision's
- a raise with a promotion, and a promotion alone at DMAX
- raises at degree 1 and at degree 10 (distance 6 to 7, offset 22)
- saturation at DMAX and at 7, a lower, and unidentified to aggressive 0,
  none of which is flagged
- a flagged trigger at a busy generator, a trigger inside a flagged window,
  and a flagged window into a full L1 queue
- duplicates and the upgrade of an L2-only line inside a whole window
