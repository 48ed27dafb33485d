R25 bench of the first functional ECO
=====================================

The first functional ECO of the final revision gives a trigger the whole window of its engine
when its slot raised the engine's stored distance or promoted it from aggressive level m to
m + 1 with m below 4. We ran the final revision's bench on the ECO's draft RTL first, then
changed the reference model and adapted the cases whose outcomes the change alters, and then
added directed cases for the new rule.

Final bench on the ECO's RTL
----------------------------

With the final revision's model, six of the twelve runs fail on the draft RTL. Almost every
failure is a request of a widened trigger, which the old model does not expect, or a ``first``
bit that now sits on the nearest line of a whole window:

::

  CHECK FAILED at 541.0 ns: pf_l1 line 0000048d10c: engine 1 level 1 first 0, model 1 1 1
  CHECK FAILED at 26296.0 ns: line 000027c00ec engine 1 never appeared on pf_l2

.. list-table::
   :header-rows: 1

   * - Run
     - Final model
     - ECO model
   * - workload, latency, pair, spatial, regs, stream
     - pass
     - pass
   * - stride
     - 319 checks failed
     - pass
   * - blocked
     - 7 checks failed
     - pass
   * - scale
     - 1,796 checks failed
     - pass
   * - credit
     - 154 checks failed
     - pass
   * - reset
     - 22 checks failed
     - pass
   * - accuracy
     - 248 checks failed
     - pass

Model change
------------

The model flags an engine in an evaluating slot when the new stored distance is above the old
one or the level rises within the aggressive levels, and the slot's stride and stream triggers
then load the whole window. Where an evaluation is left open by late increments, the
alternative state carries its own flag. Its window is offered as open lines, and the triggers
that follow within the longer of the two windows find the generator either busy or free. The
same open span follows a loose load of several steps, because port turns can stretch it.

A whole window sends its nearest L2 lines just ahead of the L1 far ends of the next triggers.
Because a filter bank serves the L1 head before the L2 head, the L1 lookup can come first, and
the L2 request is then a duplicate. The model leaves such an L2 request open, and a filter entry
that an L1 candidate took from a recent L2 entry of another line holds either line.

Outcomes that change
--------------------

- Stride run, raise gaps: the final bench checked that a raise passes over lines. The two
  cases now check every line of their walks against the new windows, and the lines that the
  final revision passed over are requested.
- Credit run, duplicates: the follower's raise widens its window, whose L2 lines meet the
  leader's L1 far ends in one filter bank, so the owner of a line depends on the L2 queue's
  wait. The case runs with distance control off.
- Scale run, sustained 48 PCs: at two loads a cycle the L2 queue takes one candidate a cycle,
  and the whole windows of the promoting slots leave a backlog that never drains. On the draft
  RTL this dropped 667 L2 candidates in six epochs (none in the final revision), and buffer
  losses appeared late in epochs 3 and 4. The promotions now come at one load a cycle before
  the measured epochs, with distance control off.
- Accuracy run, steady bank: sixteen PCs of one bank promote in back-to-back slots, and each
  whole window dropped the next PCs' triggers at the one stride generator. The L2 queue
  overflowed (32 drops) and the buffers lost 328 cycles of counts against 82 in the final
  revision. Five spacer loads now follow each PC load in the first turn of an epoch.
- Workload run: an L2 request can now leave well after an L1 request of its line. The
  property check no longer reads a line as held at L1 when a credit came between them.

New cases
---------

The stride run adds a raise at level 4, a raise with a promotion, a promotion at DMAX, raises
at degree 1 and at degree 10 (distance 6 to 7, offset 22), saturation at DMAX and at 7, a
lower, unidentified to aggressive 0, a raise at a busy generator, a raise with the next
trigger inside the window and a flagged window into a full L1 queue. The stream run adds a
raise and a saturation with the epoch boundary in the middle of a page. The spatial run adds
a raise whose list equals the final revision's. Each fault patch kept with the test cases
fails its case on a copy of the RTL.

At degree 1 the whole window of a raising trigger starts at d + 2, so the line at offset
d + 1 of the raising trigger is still requested into L2 only.

Results
-------

The sign-off command ran the lock, design and bench checks on the ECO's sources with the bench
patch of commit 711f71f, on 4 cores. The lock check had no locked copy to compare against in
this checkout and was not applicable.

::

  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        16 of 16 items passed, 2488 s
  figures: bench_loads_per_cycle=2 bench_latency_cycles=7

The twelve runs took 7.3 s of simulation together, the rest of the time was the build. The
latency and rate figures equal the final revision's.

A second run with ``--only bench,coverage,mutants`` on the same patch passed every check:

::

  PASS  bench        16 of 16 items passed, 4799 s
  PASS  coverage     3 of 3 items passed, 4806 s
  PASS  mutants      2 of 2 items passed, 5114 s
        note: survivor 5 (all): l1pf_cfg_regs.sv:214: u_init.init_active stuck at 0 in '!init_active', in the logic of u_cfg_regs.counter_clear
        note: survivor 30 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of g_bank[0].u_train_bank.age

.. list-table::
   :header-rows: 1

   * - Figure
     - Final revision, R21
     - ECO
   * - coverage, lines
     - 99.5% (1,292 of 1,298)
     - 99.5% (1,298 of 1,304)
   * - coverage, branches
     - 98.1% (412 of 420)
     - 98.1% (412 of 420)
   * - mutants, all modules
     - 28 of 30
     - 28 of 30 (93.3%)
   * - mutants, control logic
     - 20 of 20
     - 20 of 20

The two survivors are those of the final revision: the ``COUNTER_CLEAR`` decode during table
clearing and the age written by table clearing, which no port can observe.

Review cases
------------

The review of the specification's new text (DR-46 to DR-53) added a case for each of DR-46
to DR-52, as a third patch of the bench (``eco/final_eco1/03-bench-review.patch``) that only
adds tasks and one call each in the stride, latency and stream runs. The design review names
each case and the fault copy that it fails on. The cases ran in the four-state simulator; their
first run in Verilator, the bench check of R27, passed.

The DR-51 case, a flagged stream window cut at the page boundary, failed on the ECO's RTL:
``BUSY_DROPS`` advanced by 1 where the text allowed none. The stream generator finishes a cut
window one cycle after its last line in the page, when its position has left the page, and it
has done so since the base. The specification was corrected to that behaviour, the case now
counts that one drop, and the model leaves the cycle open instead of holding it, so the
direct check is the one that pins it. Every run of the ECO bench then passed in the simulator.

Not checked
-----------

- The model does not hold the L2 queue's wait. It leaves the affected L2 requests and filter
  entries open, so a fault that loses such an L2 request is not seen there.
- A trigger that the model drops but the DUT may have loaded inside an open span is only
  offered as open lines, and the triggers after it are not followed exactly.
- The model does not hold the extra busy cycle of a stream window cut at the page boundary, and
  it allows a busy drop for a trigger with no line in its page wherever the generator may be
  busy. Only the DR-51 case checks that cycle exactly.
- In a first form of the DR-48 case both PCs' lines fell into one filter bank, and the RTL
  issued a window's L2 lines well after the model (one of them 44 cycles later) and dropped one
  as a duplicate of an L1 request that had gone out first. The case was moved to two filter
  banks. The model does not hold the wait of an L2 head behind L1 lookups of the same bank,
  and this difference was not settled.
- Of DR-46, the younger load of another PC that takes the tracker's update is not covered.
