=========================
Luzhou-L1PF design review
=========================

The plan was reviewed against the requirements before design work started. The
review worked concrete cases through the plan by hand, recomputed its budgets,
and kept only faults that it could show with a failing case. No flow or
simulation was run for it. DR-1 to DR-11 changed the plan. DR-12 onwards were
found later, while the specification was written, by working cases through the
pipeline rules in the same way. The specification carries the fixes of DR-12,
DR-13, DR-15, DR-21 and DR-22. For DR-14 the plan's rule is kept and the
specification states the limitation. DR-20 is a proposal that it does not
carry. DR-23 came from the structure check of the first whole sign-off run.
DR-24 to DR-28 came from a second reading of the plan after the RTL freeze.
DR-24 concerns the final revision. DR-25 to DR-28 each have a directed test
or assertion, which was run on the frozen RTL first. DR-26, DR-27 and DR-28
failed there and were fixed in the RTL. DR-29 to DR-44 came from the review
of the final revision's specification, which worked its cases by hand from
the requirements and the specification alone. DR-45 came from a directed case
of the bench. DR-46 to DR-53 came from the review of the specification's text
on the final revision's first functional ECO, by the same method, before its
RTL. DR-54 and DR-55 came from directed cases at the ports after release 1.2,
and each was fixed in the RTL.

An entry is closed when the named test or run exists, passes and checks what
the entry names. Where a run checks less, the entry stays open and its status
says what is missing.

Every run of the base testbench passes in Verilator and in the simulator at commit
768bb69. The workload run prints ``loads_per_cycle 2.000`` and the latency run
``latency_cycles 7``. In sign-off run R18 at that commit, the coverage check
measured 99.7% of lines and 98.4% of branches over all runs, and the mutant
check caught 28 of 30 mutants over all modules and 20 of 20 in control logic.
The final revision's bench, which the patch of ``eco/final`` makes from the
base's, passes every run in sign-off run R22 at commit cdabee6, where the
coverage check measured 99.5% of lines and 98.1% of branches and the mutant
check caught 28 of 30 mutants over all modules and 20 of 20 in control logic.
The ECO's bench, which the patches of ``eco/final_eco1`` make from the final
revision's, passed every run with coverage of 99.5% of lines and 98.1% of
branches and 28 of 30 mutants over all modules and 20 of 20 in control logic in
R25, before the review cases were added. With them, every run passes in the
four-state simulator at commit 3bef56b, and in Verilator in the bench check of
R27. With each run in a process of its own (``04-bench-processes.patch``), the
whole sign-off run R28 at commit 7e9ed0b passes every run of the ECO's bench,
with coverage of 99.5% of lines and 98.1% of branches and 28 of 30 mutants over
all modules and 20 of 20 in control logic.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 20 8

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
     - Status
   * - DR-1
     - high
     - A 256 B stride at aggressive level 0 and c = 3. The trigger at A sends
       A + 4s to L2 and the filter records it. The next trigger's L1
       candidate for A + 4s is then dropped as a duplicate, so the line only
       reaches L2, its demand misses L1 without crediting anything, nothing is
       confirmed and the engine ends blocked.
     - The filter entry records L1 or L2. An L1 candidate that finds an L2
       entry is issued and upgrades it without a second issued count. Demand
       misses credit L2 entries.
     - Directed strided loop at the default thresholds. Every A_k + 3s appears
       on ``pf_l1``, and the PC reaches aggressive level 4 within five epochs.
     - closed by the stride run (strided loop, every request against the model)
   * - DR-2
     - high
     - With one generator per engine, two strided PCs in bank 0 and bank 1
       trigger in one cycle and one trigger is lost. A PC at level 4 that
       loads every three cycles reloads the generator before offsets 4 to 8
       are emitted, so ``pf_l2`` stays idle.
     - One generator per engine and bank, and the stream engine one per
       channel. An established entry emits only its far-end lines. A newly
       identified entry emits its window at one L1 and one L2 candidate a
       cycle. A trigger at a busy generator is dropped and counted.
     - Both cases in the testbench, with the level held fixed. Every new line
       of both PCs appears exactly once on the right channel.
     - closed by the stride run (two banks). The level is not held fixed but
       trained to 4, and every request of both PCs is matched once against the
       model.
   * - DR-3
     - high
     - With "the channel that won last loses", one PC on both channels every
       cycle trains on a0, a3, a4, a7, so the deltas alternate 3s and s and the
       stride confidence never builds. With PCs X and Y alternating channels,
       X always wins and Y never trains.
     - ``ld0`` is the older load. Two loads of one PC form one training event
       with a second stride check (``ld1 - ld0`` against ``ld0 - last``). For
       two PCs, the PC that did not win the bank's last conflict wins.
     - One PC at two loads a cycle with strides of +256 B and -192 B, in both
       channel orders, gets stride requests. X and Y alternating split the
       conflict drops evenly.
     - closed by the pair run. In the alternating case both PCs train and every
       request matches the model's winner of its cycle, which alternates.
   * - DR-4
     - high
     - A spatial pattern with lines 2, 9, 33 and 50 cannot be produced by
       ``base + m * step`` with m up to 15.
     - The spatial generator walks the pattern's remaining bit mask outward
       from the trigger line, up to the degree.
     - Region revisit with that pattern requests exactly lines 2, 9, 33 and
       50 of the new region. The run needs at least four lines in the window,
       so it uses degree 4 or an aggressive state (the default degree sends
       only three lines while unidentified).
     - closed by the spatial run
   * - DR-5
     - high
     - With a 4-bit epoch number alone, a PC blocked in epoch 3 that returns
       in epoch 19 (800 cycles at 100-load epochs) sees 19 mod 16 = 3, is not
       evaluated, and stays blocked for 24 epochs.
     - A 2-bit saturating age per allocation entry in flops, advanced at every
       eighth epoch boundary and cleared at write-back. An age of 2 or more
       ends every blocked count.
     - Block a PC and keep it away for 7, 8, 16, 17 and 24 epochs, at the
       default and the shortest epoch. It trains on its first load back
       whenever eight epochs have passed.
     - closed by the blocked run. Its case of a return 0 to 3 cycles after a
       boundary numbered 0 mod 8 fails on the RTL before commit 5572fe8, which
       fixed an age read one cycle late there, and passes after it.
   * - DR-6
     - high
     - 48 PCs, 24 in each bank, at two loads a cycle leave no idle training
       slot. The 8-entry increment buffer then drains only by index merge,
       drops almost every count, and no PC is ever promoted.
     - Credits for the slot's own PC merge into its write-back. At six
       buffered entries the next slot gives its accuracy access to the oldest
       entry, still trains, and its evaluation waits for the PC's next slot.
     - That workload at 2.0 loads a cycle. The counters equal the reference
       model and ``BUFFER_DROPS`` stays 0.
     - closed with the loss specified. In the scale run 48 PCs (24 a bank)
       load two a cycle across six epoch boundaries with no quiet gap, and
       twelve PCs of each bank stride and use their prefetches. Every request
       matches the model, each striding PC reaches each level in the epoch
       that its promotion opens, and the counters and ``STATUS`` equal the
       model. ``BUFFER_DROPS`` is not 0: about 17 cycles of each bank lose
       counts after every boundary, before the PCs' first slots of the epoch
       can give their reads, and none later. The interface specification
       states that loss and its cause (*Performance counters*). The case fails
       with the forced drain removed.
   * - DR-7
     - high
     - Final revision with c = 4, level 4 and distance 7. m = 9 + 7 = 16 wraps
       to 0 in 4 bits, so the trigger's own line is requested.
     - The base clamps the degree so that m fits in 4 bits. The final
       revision widens m to 5 bits (up to 22), and the base keeps 100 ps of
       setup slack in S4 at placement for the wider multiply.
     - Final-revision bench at c = 4 and c = 10, level 4, distance 0 to 7 in
       each engine, against the model. The base placement timing report shows
       the S4 slack.
     - closed by the final bench. The stride, stream and spatial runs promote
       each engine to level 4 at c = 4 and c = 10 and raise its distance one
       step an epoch from 0 to 7 and once more at 7, against the model and the
       far end of the last trigger. The case fails with m wrapping at 16. The
       base keeps the clamp at degree 10, and R16 and R17 give the S4 slack.
   * - DR-8
     - medium
     - The core acknowledges a read, and a core reset clears the read data
       before the bus side samples the acknowledge, which returns 0 with OKAY.
       A fabric reset in mid-write lets the core capture a cleared address and
       data.
     - The transfer's address, write data and read data registers have no
       reset. Only the request, acknowledge and synchronizers are reset. The
       interface specification states the outcome of a cut transfer.
     - Each reset asserted 0 to 3 cycles after the request and after the
       acknowledge. The stated outcome holds and no other register changes.
     - closed by the reset run, which cuts reads and writes with either reset
       at each of the first 12 fabric cycles of the transfer
   * - DR-9
     - medium
     - At an epoch of 1,024 loads, 8-bit counters saturate at 255 and 255 for
       a 50% accurate stream, which is then promoted.
     - When an issued count would pass 255, both counts of that engine and PC
       are halved together.
     - Model and bench at the longest epoch with a 50% accurate stream. The
       engine is not promoted.
     - closed by the scale run (half-accurate stream)
   * - DR-10
     - medium
     - The first floorplan's 20 um per column left 30 um for the west zone and
       the generator zone, 130% full at the estimated cell area.
     - Channel widths follow each zone's cells at no more than 60% local
       density.
     - The floorplan check in CI reports each zone's density after global
       placement, at most 65%.
     - closed by the floorplan check, which passes on every placement since R2
       with zone densities of 9% to 50%
   * - DR-11
     - medium
     - Two credit lookups in one filter bank, about one cycle in four, lose one
       credit, so an 85% accurate PC reads 74% and never passes PB. Two
       accumulator replacements in one cycle can need one pattern bank's write
       port twice.
     - A 2-entry credit queue per filter bank, served before candidate
       lookups, and a 2-entry write queue per pattern bank. Overflows are
       counted.
     - Directed cases that force each collision every cycle for 64 cycles.
       Confirmed counts and pattern read-back match the model.
     - closed by the credit and spatial runs. Two credits a cycle into one
       filter bank for 64 cycles give two owners 33 and 32 confirmations in
       the model, with PB and DB set so that one confirmation more or fewer
       changes their next level, and both owners' requests show the model's
       level. ``CONFIRMED`` and ``CREDIT_DROPS`` equal the model. Two pattern
       replacements a cycle into one pattern bank for 64 cycles: every owner's
       revisit requests exactly the pattern that the model keeps, and
       ``PATTERN_DROPS`` equals the model. Both parts fail with a one-entry
       queue.
   * - DR-12
     - medium
     - The L1 queue is full and ``pf_l1_ready`` is low. The stream, stride and
       spatial generators each write a candidate in one cycle, so the three
       oldest entries are dropped, but the queue's overflow event is one bit
       and ``QUEUE_DROPS_L1`` advances by 1. Credit drops (two credits into
       full queues), pattern drops (two patterns into one full queue) and
       buffer drops lose counts the same way.
     - Every drop source that can drop several items in a cycle reports a
       count, and the counter adds it. The coalescing buffer is the exception,
       and ``BUFFER_DROPS`` counts the cycles with a loss in each bank. The
       largest increment a cycle is listed in *Performance counters* of the
       interface specification.
     - L1 queue full with ready low and three writes in each cycle of a
       directed run. ``QUEUE_DROPS_L1`` advances by exactly three a cycle. The
       same for each other drop counter at its largest rate.
     - closed by the credit run. It writes three L1 candidates a cycle into
       a full queue for ten cycles and three L2 candidates a cycle for five,
       and ``QUEUE_DROPS_L1`` and ``QUEUE_DROPS_L2`` advance by exactly the
       number written (30 and 15), checked over the whole stretch rather
       than cycle by cycle. ``BUSY_DROPS`` is driven at four a cycle and ``BUFFER_DROPS`` at
       two, and ``CONFLICT_DROPS``, ``CREDIT_DROPS`` and ``PATTERN_DROPS`` at
       one a cycle. Every advance equals the model, and each case fails with
       a one-bit count. A stall of 20 candidates drops exactly one and lets
       the three held and the sixteen newest through in order (DR-45). The
       largest increments in the counter table for ``CREDIT_DROPS``,
       ``PATTERN_DROPS`` (2) and ``BUSY_DROPS`` (7) cannot be reached by the
       specification's own rules, which allow 1, 1 and 6.
   * - DR-13
     - medium
     - A slot evaluates in S2 in the last cycle of epoch 7, blocks its stride
       engine, and writes back in the first cycle of epoch 8, when the age
       advances. If the clear wins, the entry holds epoch 7 with age 0. The
       boundaries into 16 and 24 give age 1 and 2, so a load of the PC in
       epoch 23 finds elapsed = (23 - 7) mod 16 = 0 with age 1. Nothing is
       evaluated after 16 epochs away, and the engine stays blocked.
     - The write-back leaves the age at 1 when an epoch boundary fell between
       its S2 and the write-back, or in the write-back cycle (*Epochs and lazy
       evaluation* in the specification).
     - Directed case that puts the write-back on the boundary cycle and on the
       cycle after it, with the PC back 16 epochs later. The PC trains on its
       first load back.
     - closed by the blocked run (age at write-back)
   * - DR-14
     - medium
     - Three PCs X, Y and Z in one bank, with the load pairs (X, Y) and (Z, Y)
       repeating. Cycle 1 has no last winner that matches, so X (``ld0``)
       wins. In cycle 2 ``ld0`` is Z, not X, so Z wins, and in cycle 3 X wins
       again. Y carries half the loads and never trains, and
       ``CONFLICT_DROPS`` counts every one of them.
     - None. The plan's last-winner rule is kept. With two loads a cycle in
       one bank from three PCs some PC must lose, and the rule is fair for the
       two-PC case that the plan names (DR-3). The specification states the
       limitation in *Observations and conflicts*.
     - The three-PC sequence for 64 cycles against the reference model, with
       every drop of Y counted in ``CONFLICT_DROPS``.
     - closed by the pair run. (X, Y) and (Z, Y) run for 64 cycles in bank 0.
       Every request of X and Z matches the model, no line of Y is
       requested, the model and ``CONFLICT_DROPS`` both count 64, and Y's
       credits still confirm the lines of X and Z. The case fails against a
       model with the winner rule reversed.
   * - DR-15
     - medium
     - The plan's channel widths (west 50 um, accuracy, stride and pattern
       12 um each, generators 32 um, 15 um for each of two filter channels,
       east 8 um) add up to 156 um, and with 50.2 um of macros to 206 um, over
       the 200 um outline. The plan's total of 189 um holds only with one
       filter channel and a 10 um pattern channel.
     - Every macro faces its pins west (R0 in the south row, MX in the north
       row). The pins of the filter 0 and 1 column face the generator zone,
       which holds the queue heads that drive its lookups, so one filter
       channel remains. The seven zones share what the six macro columns leave
       of the core width (*Floorplan* and *Sizes and margins* in the
       specification).
     - The floorplan check in CI: macro orientation, keep-outs and each
       zone's density after global placement.
     - closed by the floorplan check, which checks macro orientation, keep-outs
       and zone densities and passes on every placement since R2
   * - DR-16
     - low
     - The unit estimates add up to 51,300 cells, not the specification's
       base estimate of 48,000, so the 200 x 100 um outline would be 53% full at the
       estimates rather than 50%.
     - None in the plan. The first synthesis set the outline at 50% from its
       own area (*Floorplan* in the specification).
     - First synthesis area and the utilization check after global
       placement.
     - closed by the floorplan check. The outline holds the frozen netlist at
       49.6% at the floorplan.
   * - DR-17
     - low
     - c = 3 and a promotion from level 0 to 1 between the triggers at A and
       A + s. The trigger at A sends A + 4s to L2. The trigger at A + s sends
       A + 4s to L1 and A + 6s to L2. A + 5s first goes out at the trigger at
       A + 2s, to L1, without having been in L2.
     - None. The line still gets its L1 request c lines ahead, and it happens
       once for each promotion. The reference model follows the same rule.
     - Covered by the DR-1 and DR-2 runs against the model.
     - closed by the stride run against the model
   * - DR-18
     - medium
     - Final revision. Three 3-bit distances use 9 of the 16 spare accuracy
       bits and leave 7. The raise rule needs each engine's share of in-flight
       hits in an epoch, and at a 1,024-load epoch one engine can see over 200
       in-flight hits, so counts at the 8-bit resolution of the confirmed
       counters need 24 bits.
     - None in the base. The final revision's accuracy entry is laid out in
       DR-24 and goes through this review again before its RTL.
     - Review of the final drop, then the DR-7 bench.
     - closed. The final revision's specification was reviewed (DR-29 to
       DR-44), and the in-flight counts are those of DR-24.
   * - DR-19
     - low
     - After a core reset, software reads ``STATUS`` to wait for clearing.
       Every access during clearing ends with ERROR, so ``STATUS[0]`` never
       reads 1.
     - None. The ERROR itself tells software that the core is not ready, and
       the integration notes tell boot software to retry. The bit costs one
       flop and shows clearing in simulation.
     - Reset tests: every access during clearing ends with ERROR, and
       ``STATUS[0]`` reads 0 afterwards.
     - closed by the reset and regs runs
   * - DR-20
     - low
     - 8-byte loads at two a cycle through memory that misses. Both loads of a
       cycle share a line, so one filter bank gets two credit lookups a cycle
       for four cycles. Its credit queue overflows (about three
       ``CREDIT_DROPS`` a line) and the queue heads that need that bank wait
       for the credits, at most one cycle at a time. No useful credit is
       lost, because each line's first lookup enters an empty queue.
     - Proposed: merge the two credits of one cycle that share a line into
       one lookup that carries both kinds. Not adopted, because the run below
       loses no confirmation and delays requests by at most one cycle.
       The interface specification states that ``CREDIT_DROPS`` counts such
       repeated credits.
     - Directed 8-byte streaming loop. ``CREDIT_DROPS`` stays 0 and the
       confirmed counts match the model.
     - closed by the credit run. Four passes of 960 loads, at degree 3 and 4
       and at level 4, are compared with the model. ``CONFIRMED`` equals the
       model (110) in every pass, and ``CREDIT_DROPS`` is 360 for 120 lines,
       or 362 at level 4, where L2 heads take turns with the credits,
       exactly what the credit queues give under the lookup order of the
       specification. L1 requests wait 0 (degree 3) or 1 (degree 4) cycle
       more than with one credit a line, and L2 requests at level 4 wait 1
       more, with no queue drop or duplicate. Two triggers at level 4 find
       their generator busy (``BUSY_DROPS`` 2). The case fails with a
       one-entry credit queue (480 drops).

   * - DR-21
     - medium
     - The core has answered a write (acknowledge high) when a short fabric
       reset arrives. The slave's acknowledge synchronizer is held at 0 during
       the reset, so in the first cycle after release the slave sees request
       and acknowledge both low and starts the next transfer at once. Its
       synchronizer then samples the old acknowledge, still high, and the
       slave ends the new transfer OKAY with the previous read data, before the
       core has performed it.
     - The slave's acknowledge synchronizer comes out of reset high, so no
       transfer starts until the slave has seen the acknowledge low. The core
       drops the old acknowledge once it sees the request low, which it does
       during the reset.
     - Fabric reset of one to three cycles while the acknowledge is high,
       followed by a read of another register in the first cycle after the
       reset ends. The read returns that register's value.
     - closed by the reset run. Reads and writes of ``DEGREE`` are cut by
       fabric resets of one to three cycles at every fabric edge and up to
       three cycles after they end, including resets while the acknowledge
       is still high. The first read of ``THRESHOLD``, at the third edge after
       the release or as soon as ``ahb_hreadyout`` rises, returns its value
       with OKAY. With the acknowledge synchronizer reset low the case fails.

   * - DR-22
     - medium
     - One stream of 8-byte loads, with "a load that matches no tracker
       allocates one" read literally. The second to eighth loads of a line
       sit on the tracker's last line, match nothing, and allocate more
       trackers for the same page. Those match the following loads, so every
       load triggers, eight triggers a line instead of one, and seven of them
       take generator time, queue slots and filter lookups only to be dropped
       as duplicates. With four such streams the duplicates outnumber the
       trackers and the streams evict each other.
     - Only a load in a page without a tracker allocates. A load on the
       tracker's last line leaves it unchanged, and a load more than 4 lines
       away restarts it (*Stream engine* in the specification).
     - Directed 8-byte streams, one and four at a time. One stream trigger
       for each new line of each stream, and the requests match the model.
     - closed by the stream run. One 8-byte stream on each channel and four at
       once, 30 lines each, match the model request by request, with
       ``DUPLICATES`` and ``BUSY_DROPS`` at 0 and one L1 request for each new
       line after a stream's first window. With a trigger allowed on the
       tracker's last line the run reads 193 duplicates and 6 busy drops.

   * - DR-23
     - low
     - The plan asks that every port is read by logic. Three inputs are read
       by none in this revision: ``ahb_htrans[0]``, ``ahb_hwdata[31:16]`` and
       the store bit ``ld0_status[3]`` and ``ld1_status[3]``.
     - None. A transfer is told by ``ahb_htrans[1]`` alone, so BUSY is taken
       as IDLE. No writable register field lies above bit 15. Stores train and
       credit as loads, so the store bit selects nothing. *Ports* in the
       interface specification lists the three inputs.
     - Structure check of sign-off, with the three inputs allowed by name and
       reason in the sign-off configuration.
     - accepted

   * - DR-24
     - medium
     - Final revision. The three distances leave 7 of the 16 spare bits, so
       each engine gets a 2-bit in-flight count. A stride engine with 60
       in-flight hits among 100 confirmations saturates it at 3, reads 3%
       against a 50% raise threshold, and its distance never rises. A single
       7-bit count for the PC would let a late stream engine raise the
       distance of a timely stride engine.
     - The final revision lays out each engine's issued, confirmed and
       in-flight counts in 6 bits beside its distance, 63 bits in all, and
       halves all three when any would pass 63 (*Final revision* in the
       specification). The base keeps its 8-bit counts, since the tables are
       cleared at reset and no entry passes from one revision to the other.
     - Final-revision bench: one engine with more than 60 in-flight hits in an
       epoch at a 50% threshold raises its distance, and a late engine beside a
       timely one of the same PC leaves the timely one's distance alone.
     - closed by the final bench. In the credit run one engine with more
       than 60 in-flight hits in an epoch at RT = 128 raises its distance, and
       a timely stride engine stays at distance 0 beside a late stream engine
       of the same PC. The cases fail with one in-flight count shared by the
       engines and with the in-flight count not halved.

   * - DR-25
     - medium
     - An evaluation clears the counters while prefetches are still out, and
       their confirmations count in the new epoch, so confirmed can lead
       issued. One PC walks an array with every prefetch used, in epochs of
       more than 256 loads, and reaches issued 254 and confirmed 255. If the
       next confirmation wrapped the confirmed count to 0, the evaluation would
       read 0/254, below DB, and block an accurate engine for eight epochs.
     - None needed. The confirmed count saturates at 255 and never wraps
       (*Accuracy counters* in the specification), and a saturated count reads
       as fully accurate.
     - One PC with every prefetch used, in epochs long enough for the
       confirmed count to reach 255 before issued does, is promoted at each
       evaluation and never blocked.
     - closed by the scale run. One stride PC uses every prefetch over five
       epochs of 270 loads, and a drop of the degree leaves confirmations of
       the old window in an epoch that issues fewer. The confirmed count
       reaches 255 while issued is below it, and every evaluation promotes.
       The case fails with a wrapping confirmed count.

   * - DR-26
     - medium
     - Trackers and regions are compared in S1 and written in S3. Loads to
       lines 0, 1 and 2 of a new page in three consecutive cycles would each
       miss and allocate, and line 3 would hit three trackers. The three
       accumulators would later overwrite the PC's pattern one by one, the
       last with one line, and the learned pattern would be lost.
     - Each load in S1 is also compared with the loads in S2 and S3, as their
       write-backs will leave the trackers and regions, so this case holds on
       the frozen RTL. The page assertion still failed there, in the workload
       and stream runs. A tracker hit also required the load to be within 4
       lines of the tracker's last line, so a load on that line or further
       away allocated a second tracker in the page. Trackers now hit by page
       alone, and the update leaves or restarts the tracker as the
       specification says (*Stream engine*, *Spatial engine*).
     - An assertion in the stream and spatial RTL, checked in every bench run,
       that no two valid trackers and no two valid regions hold one page, and
       a directed case with lines 0 to 3 in
       consecutive cycles on one and on both channels and from two PCs,
       followed by the region's replacement and a revisit that requests the
       whole learned pattern.
     - closed by the page assertions, which fail on the frozen RTL in the
       workload and stream runs, and the stream run's three close-load cases.
       Their revisit requests lines 1 to 3, and fails with the S2 and S3
       forwarding removed.

   * - DR-27
     - high
     - DR-6's fix fails under steady traffic. Sixteen PCs of bank 0 load in
       turn, one a cycle, and each trigger issues one new L1 line. The buffer
       sits at six entries, every slot gives its accuracy read to the oldest
       entry, and an entry leaves before its PC returns. No PC is evaluated
       while this lasts.
     - A slot gives its read only when its allocation entry has already been
       written back in the current epoch and no epoch ends in its S1 cycle.
       One flop an entry records this, and every epoch end clears them. Such a
       slot is never due, so each PC is evaluated in its first slot of an
       epoch. A slot that gives its read and misses the tag still does not
       replace the entry, so no new PC takes the old PC's counts.
     - The sixteen-PC case across five epoch boundaries with no quiet gap.
       Every PC is evaluated and promoted, and a PC that takes another's index
       keeps none of its counts.
     - closed by the accuracy run. Every PC reaches each level in the epoch
       that its promotion opens, and the case fails on the frozen RTL. The PC
       order moves on by four every round. In a fixed order the buffer evicts
       one PC's entry in every round, as its rules allow, so that PC reads no
       counts and keeps its state. The loss is counted in ``BUFFER_DROPS`` and
       is the one that DR-6 leaves open.

   * - DR-28
     - medium
     - ``fabric_rst_n`` rises and the reset synchronizer holds the bus slave
       for two more cycles. A write with ``ahb_hsel`` and ``ahb_hready`` high
       in that time completes its address phase on the bus, the slave does not
       record it, and the data phase ends OKAY after release. The write is
       lost without an error. A data phase that the reset cuts while the bus
       still waits ends the same way.
     - A flop without reset records an address phase completed during the
       reset, or a data phase cut by it, and the slave answers it with the
       two-cycle ERROR after release (*Clocks and resets* in the
       specification, *Reset at the ports* in the interface specification).
     - Reset run: a write and a read in the first and second fabric cycle
       after ``fabric_rst_n`` rises end with ERROR, and the register keeps its
       value.
     - closed by the reset run. The case fails on the frozen RTL, whose data
       phase ends OKAY.

   * - DR-29
     - high
     - A slot's S2 falls in the last cycle of an epoch and its write-back in the next. If the write-back set the written-back flag, the PC's next slot would give its accuracy read while it is due.
     - None in the RTL, which sets the flag only when the write-back stores the current epoch number. The specification now says so (*Accuracy counters*).
     - A bank at six buffered entries, an epoch end in a slot's S2 and the PC back two cycles later: that slot evaluates.
     - closed by the accuracy run of the final bench. With six entries
       buffered, an epoch end in the S2 cycle of a PC's last slot and the PC
       back two to four cycles later, the returning slot evaluates and
       promotes the PC as the model does. The case fails, at three and four
       cycles, on an RTL copy that sets the written-back flag at every
       write-back. At two cycles no fault of the flag can show, because that
       slot reads the flag before the write-back. The case showed that a slot
       sees the flag of a slot three cycles ahead, not two, and *Pipeline and
       timing* of the final revision now says three.

   * - DR-30
     - high
     - Final revision. A slot that gives its read triggers with distance 0. At distance 7, degree 3 and slots that alternate between keeping and giving, every other line of a raised stride stream is never requested.
     - An entry whose distance is not 0 keeps its read, recorded by one flop an entry (*Final revision*, distance rule).
     - A bank held at six buffered entries with a PC at distance 7: every L1 request stays d + c lines ahead.
     - closed by the accuracy run of the final bench. A PC at distance 7 in
       a bank held at six buffered entries requests every L1 line d + c ahead.
       The case fails on an RTL copy whose forced drain ignores the keep-read
       flag.

   * - DR-31
     - high
     - Final revision. Halving the stored counts before adding a merged buffer entry weighs the entry double, saturation after the halving flips promotions, and a halving can take the issued count to 0, so DR-25's PC would no longer be promoted.
     - The increments are added first, all three sums are shifted together, and a count that was not zero stays at least 1.
     - Halving with a merged buffer entry, and a confirmed ceiling with an issued count of 1.
     - closed by the scale run of the final bench, with a merged buffer
       entry and a confirmed ceiling at an issued count of 1. The cases fail
       with the stored counts halved before the add and with a halving that
       can reach 0.

   * - DR-32
     - medium
     - Final revision. The halvings weigh the counts toward the end of the epoch: 61 in-flight and then 31 timely confirmations read F = 30, C = 60 and do not raise at RT = 128, although 66% were in flight.
     - The raise now keeps the in-flight excess E of *Counts*, which weighs every demand hit of the epoch alike while E stays within -32 and 31. This order still saturates E at 31 and reads E = 0 (no raise), and the specification states it.
     - Both orders of the 61 and 31 confirmations.
     - closed by the scale run of the final bench, which takes 61 in-flight
       and 31 timely confirmations in both orders against the model.

   * - DR-33
     - medium
     - Final revision. With the stored distance at 7 and DMAX lowered to 3, four lowers (6, 5, 4, 3) leave the applied distance at 3.
     - A lower starts from the applied distance, min(d, DMAX).
     - Lowered DMAX, then one epoch below PB: the offsets move in by one line.
     - closed by the stride run of the final bench, which lowers DMAX in the
       middle of an epoch and then lowers from the applied distance. The case
       fails with a lower from the stored distance.

   * - DR-34
     - medium
     - The specification set the age to 1 after any boundary between a slot's S2 and its write-back, which would end a block up to six epochs early.
     - None in the RTL, which sets age 1 only for a boundary into a multiple of 8. The specification now says so.
     - A slot's write-back after a boundary that is not into a multiple of 8,
       the PC blocked and back two epochs later: two epochs are counted down.
     - closed by the blocked run of the final bench. A block whose
       write-back follows a boundary into an epoch numbered 7 mod 8 counts
       two epochs down across the next multiple of 8 and ends only at the
       eighth epoch, as the model does. The case fails on an RTL copy that
       sets age 1 after any boundary.

   * - DR-35
     - medium
     - Final revision. The share of in-flight hits counts the L2-entry credits of demand misses among the confirmations. A spatial engine at level 2 with every L1 line in flight and every L2 line used reads 3 in 6 and never raises at RT = 128.
     - The share is taken over each engine's demand hits alone, through the in-flight excess E of *Counts*, which moves only on demand hits. The issued and confirmed counts keep their 6 bits, so the accuracy rules are unchanged.
     - A directed case with every demand hit in flight and the L2 lines of the walk credited by demand misses, whose distance rises at RT = 128.
     - closed by the spatial run of the final bench.

   * - DR-36
     - medium
     - Final revision. The distance rule acts on the base's two worst paths (+21.3 ps and +17.9 ps routed in R16). One more logic level there fails at the slow corner.
     - Raise and lower flags and both candidate distances are registered in S2, and S3 only selects (*Pipeline and timing*).
     - Placed timing of the final netlist, reported by path group.
     - closed by R17. The final netlist places at +4.1 ps at the slow corner,
       with the evaluation groups at +4.1 ps (counts), +54.4 ps (promotion),
       +29.0 ps (block) and +39.5 ps (raise), and signs off at +26.3 ps.

   * - DR-37
     - medium
     - Final revision. The stated 56% did not follow from the figures. 8% more logic is about 52.7% at the floorplan and 57.4% routed, and the zones that take the new logic had little headroom.
     - The specification derives the figures and names the zones. The floorplan check reports each zone after global placement.
     - Floorplan check on the final netlist.
     - closed by the floorplan check of R17: 53.8% at the floorplan, 57.7%
       routed, and every zone at or below 52.3% after placement.

   * - DR-38
     - medium
     - Final revision. A spatial skip can remove every marked line. A raised distance with short patterns then requests nothing, issues nothing and could never be lowered.
     - A trigger with an empty skip emits nothing and frees its generator, and an epoch with no issue lowers the distance.
     - A spatial trigger with an empty skip, and the lower that follows.
     - closed by the spatial run of the final bench. The case fails when the
       generator stays busy after an empty skip.

   * - DR-39
     - low
     - A slot that gave its read writes another index back. Read literally, increments for the slot's own PC would merge into that index.
     - None in the RTL. Increments merge into the write-back of their own index, as the specification now says.
     - A credit for a PC timed to the S3 cycle of its slot that gave its read.
       The PC's next evaluation matches the model.
     - closed by the credit run of the final bench. A confirmation timed
       from three cycles before to one cycle after the load of a slot that
       gave its read reaches its own PC, whose next evaluation promotes it as
       the model does. The case fails on an RTL copy that merges such a
       confirmation into the written-back index.

   * - DR-40
     - low
     - An evaluation early in an epoch reads the few counts that have reached the table, and can raise or block on one or two events.
     - None. As in the base, the specification states it.
     - None beyond the accuracy runs.
     - accepted

   * - DR-41
     - low
     - *Configuration changes* named the degree and level of queued candidates, not the final revision's distance and skip.
     - The interface specification now names them.
     - A DISTANCE write in the middle of a window in the final bench.
     - closed by the stride run of the final bench. A ``DISTANCE`` write
       (DMAX to 0) that lands in the middle of a whole window leaves every
       line of the window at its trigger's distance, as the model does. The
       case fails on an RTL copy whose generator drops its window at a
       ``DISTANCE`` write. A generator that took the new distance part-way
       through a window was not tried as a fault.

   * - DR-42
     - low
     - The list of what a core reset clears left out the buffers, queues, generators and registered increments.
     - The specification lists them.
     - Core reset in mid-traffic with a full buffer (reset run).
     - closed by the reset run of the final bench. A core reset in
       mid-traffic with eight buffered entries lets no request through and no
       increment from before the reset land, and the PC is then promoted from
       clear counts as in the model. The case fails on an RTL copy whose
       buffer valid bits survive the reset. A missing reset of the registered
       increments alone cannot show, because the filter, itself in reset,
       rewrites them in the next cycle. Queues and generators are covered by
       the check that no request appears, which was not tried with a fault.

   * - DR-43
     - low
     - Final revision. The text on the raise gap named the wrong earlier trigger for levels above 0 and left out the line that the L2 far end passes over.
     - Corrected (*Window with a distance*).
     - Window checks across a raise at levels 1 and 4 in the final bench.
     - closed by the stride run of the final bench, which checks every line
       near both far ends across a raise at levels 1 and 4 against the window
       rule and the model. The case fails on an RTL copy that sends the whole
       window at a raise. It showed that the L2 far end passes over two lines
       where the raise comes with a promotion, which it always does below
       level 4, and that a later trigger than the next requests them into
       L1. *Window with a distance* was corrected.

   * - DR-44
     - low
     - The requirements place the distance in spare accuracy bits. The final revision re-lays the entry and narrows the counts to 6 bits.
     - None. The spare bits cannot hold the counts (DR-24). The specification states the departure for the approval of the final revision.
     - None, a document matter.
     - accepted

   * - DR-45
     - low
     - The DR-12 case holds ``pf_l1_ready`` low while 20 candidates arrive.
       The RTL keeps 19 of them (output register, skid register, the
       filter's S6 stage and 16 queue entries), where the interface
       specification allowed 18, and ``QUEUE_DROPS_L1`` counts one fewer.
     - None in the RTL. The S6 hold costs nothing and leaves the queue's drop
       rule as it was. The specification and the interface specification
       now state a capacity of 19 under a stall.
     - The credit run's stall case with the capacity of 19.
     - closed by the credit run. The case fails with the capacity of 18 in
       the model, and on an RTL copy whose S6 stage waits for room.

   * - DR-46
     - medium
     - ECO 1. A stream PC widens in a slot whose load falls on its
       tracker's last line, so the slot fires no stream trigger. The next
       slot emits far ends only, and the lines passed over stay unrequested.
       The same holds on a second tracker of the PC and where another PC's
       younger load takes the tracker's update.
     - None in the design: the flag has no register. The specification no
       longer claims that every gap closes and lists these cases.
     - Stream run of the ECO bench: a raise on a tracker's last line.
     - closed by the stream run. The raising slot loads line 63 of page A and
       the next load falls on the PC's tracker of page B, whose passed-over
       lines never reach L1 or L2. It fails on an RTL copy that holds the flag
       into the next slot. A younger load of another PC that takes the
       tracker's update is not covered.
   * - DR-47
     - medium
     - ECO 1. With stored d = 3 and DMAX = 2, a write of DMAX = 3 moves the
       far ends out at the next trigger with no raise and so no flag.
     - None in the design. The specification states it, as for a
       ``DEGREE`` write in the base.
     - Stride run of the ECO bench: DMAX raised over a stored distance.
     - closed by the stride run. With a stored distance of 3, DMAX written 2
       and then 3 leaves the passed-over lines as in the final revision. It
       fails on an RTL copy that flags a trigger after a ``DISTANCE``
       write.
   * - DR-48
     - medium
     - ECO 1. A flagged stride window at c = 10 shares the write port with
       the other bank's stride generator and takes about 20 cycles, so more
       than max(c, m + 1) - 1 triggers are dropped.
     - The specification gives the busy time with the lost port turns and
       no longer bounds the loss by max(c, m + 1) - 1.
     - Stride run of the ECO bench: a flagged window beside a trigger every
       cycle.
     - closed by the stride run. At c = 10 every L1 line of the window
       appears and BUSY_DROPS advances by 13, more than 9. It fails on an RTL
       copy whose stride generator finishes without its port turn. The
       model's range of busy drops there is wide (2 to 34), so the direct
       check is the sharp one.
   * - DR-49
     - medium
     - ECO 1. After a raise at level 4 (c = 4, d = 0 to 1) the window's first
       two cycles are duplicates, so its first issued request leaves in cycle
       9 and no issued request carries ``first``.
     - None in the design, since the customer asked for the nearest line
       first. The specification states it. The 7-cycle latency of a
       trigger's first candidate, measured by the latency run, is unchanged.
     - Latency run of the ECO bench: its 7 cycles, and a flagged window of
       duplicates.
     - closed by the latency run. The latency stays 7 cycles. In the case the
       first request leaves in cycle 9, DUPLICATES advances by 5, and the
       model compares ``first`` on every request. It fails on an RTL copy
       that sets ``first`` on every candidate of a window. A fault that moves
       ``first`` to the first issued request cannot be written in the
       generator.
   * - DR-50
     - medium
     - ECO 1. An engine returns from blocked and raises in a slot with no
       trigger. "At its first trigger" could mean the next slot's trigger,
       which would need a stored flag.
     - The specification says the slot's own trigger.
     - Stream run of the ECO bench: a return from blocked with a raise and no
       trigger.
     - closed by the stream run. The next trigger emits far ends only. It
       fails on an RTL copy that holds the flag into the next slot. The case
       holds ``pf_l1_ready`` low so that the blocked epoch issues one line,
       which the raise needs.
   * - DR-51
     - medium
     - ECO 1. A flagged stream window at line 58 (d = 3, c = 4) emits two
       lines and meets the page boundary. The busy time was not given.
     - The specification gives the busy time of a cut window. It first said
       that the generator is busy only while it emits. The case showed that
       the stream generator, unchanged since the base, keeps each side that
       the boundary cuts busy one cycle after that side's last line in the
       page, and the specification now says so.
     - A flagged stream window cut at the page boundary, followed by loads
       two and three cycles later (stream run).
     - closed by the stream run of the ECO bench, whose direct check counts
       one busy drop. The model leaves that cycle open rather than holding
       it. The case fails on an RTL copy that keeps the cut window busy for
       max(c, m + 1) cycles.
   * - DR-52
     - low
     - ECO 1. With I = 0, C = 2 and F = 2 the raw raise and promote compares
       are both true while the engine lowers. The text formed the flag from
       those compares.
     - The specification forms the flag from the evaluation's outcome.
     - Stream run of the ECO bench: a lower after an epoch with no issue.
     - closed by the stream run. The next load finds the generator free. It
       fails on an RTL copy that forms the flag from the raw compares. The
       lowered window's lines are all duplicates, so the fault shows only in
       BUSY_DROPS.
   * - DR-53
     - low
     - ECO 1. "Promoted to the next aggressive level" could include
       unidentified to level 0, and the pointer in *Window with a distance*
       read as covering every later trigger.
     - Reworded.
     - None, a document matter.
     - closed
   * - DR-54
     - medium
     - Both revisions. A PC blocked for the stream or spatial engine still took
       part in the pair rules of its cycle, which were resolved in S2 before
       the enables arrive in S3. With the blocked load older and both loads
       allocating, the younger took the victim after the older's and the
       pointer moved past both. With it younger, the other load's allocation
       or update was dropped as if the blocked load had won.
     - Both loads go on to S3, which drops the older load only when the
       younger one writes, and a younger allocation whose older load does not
       write takes the older load's victim (*Stream engine*, *Spatial
       engine*).
     - Stream and spatial runs: a blocked older load beside an allocation, a
       blocked younger load in the other load's new page and on the region or
       tracker that the other load hits or evicts.
     - closed by the stream and spatial runs. Each case fails on the RTL
       before the fix, with the lines that the older rule predicts.
   * - DR-55
     - high
     - Final revision. The 3-bit in-flight and demand hit counts were halved
       together with truncation. At 64 demand hits an epoch, two in three in
       flight, the evaluation read F = 2 and H = 4 and never raised at
       RT = 128, and at a random share of 0.7 it did not raise either.
     - Each engine keeps a signed 6-bit in-flight excess with steps set by
       RT[7:5], and the raise takes its sign (*Counts*).
     - A run of the final bench: six epochs at a share of 2/3 and at a random
       share of 0.7, each of which raises the distance, and the steps and
       saturation of the excess.
     - closed by the credit and scale runs of the final bench, which pass on
       the mended RTL. On the RTL before the fix the share in turn ends at
       distance 0 and the random share at distance 2 instead of 6, and six of
       the sixteen threshold owners of the excess steps differ. The two
       merged-entry owners pass on that RTL too, so they do not tell the
       rules apart, and whether the saturation owners fail there was not
       seen, being past the bench's 30 printed failures.

Checked and found sound
=======================

The review also worked through these and found no fault:

- the 7-cycle pipeline against the 8-cycle latency bound, in both revisions
- the macro area of 3,371 um2 and the middle band left by the macro rows
- the allocation entry (57 of 64 bits), and the three distances in the 16
  spare accuracy bits (their in-flight counts are DR-18 and DR-24)
- the port budgets against the logic behind each port, and the pin pitch on
  every edge
- the stage timing estimates at the slow corner, with S2 the tightest
  (*Sizes and margins* in the specification)
- hold buffering at the macro pins and the size of the sign-off run

The stage timing figures rest on the typical-only macro model and are
estimates.
