R20 to R22 release 1.0
======================

These runs sign off both revisions for release 1.0. No RTL, constraint or layout script changed
since R18 and R19. The base runs on the layout that R16 built and R18 signed. The final layout
was rebuilt by make from a clean build folder, and its routed DEF has the same SHA-256 as R17's.
The pictures of R12 (base, the same layout as R16) and R17 (final) therefore show the layouts
that these runs signed.

.. image:: images/r12-routed.png
   :width: 400

.. image:: images/r17-final-routed.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Run
     - Revision and commit
     - Command
     - Verdict
   * - R20
     - base, e7401cc
     - whole run, ``--release``
     - SIGNOFF PASS, 29 passed, 44 minutes
   * - R21
     - final, bench patch of 5ee61e3
     - ``--only bench,coverage,mutants --record``
     - mutants 28 of 30, then FAIL on the stale pending row alone
   * - R22
     - final, cdabee6
     - whole run, ``--release``
     - SIGNOFF PASS, 30 passed, 71 minutes

Base revision
-------------

R20 repeats R18 with the release bars on the same layout. Every recorded figure equals R18's
(setup +22.6 ps at SS, hold +10.3 ps at FF, 59,813 cells, 91.1 mW), the mutant check catches
28 of 30 and 20 of 20, and coverage is 99.7% of lines and 98.4% of branches. The two
survivors are those that the record of R18 explains. ``make own-checks`` passed on the same
layout. Between e7401cc and the release commit cdabee6 no input of the base's sign-off changed
but the specification's text on the final revision and the final revision's pending row, so R20
stands for the release. The lock and
design checks, which read the specification, passed again at cdabee6.

Final bench and mutants
-----------------------

R19 left three survivors that were weaknesses of the final bench. Each now has a directed case,
which fails on an RTL copy with that fault and passes on the final RTL:

- the stride run walks a bank-1 stride PC from an odd offset (bits 4 and 5 of the base set) at
  a stride of 0x130 bytes while its distance rises to 7, so the second stride generator's
  load-time adder carries through bits 4 and 5;
- the blocked run promotes a stream and a spatial PC of bank 1 on in-flight hits and then
  loads them cold, so that the evaluation blocks an engine with lines issued and none
  confirmed, and the next cold epoch must bring no request;
- the accuracy run sends confirmations for a bank-1 index whose accuracy index differs from the
  one read in S1 only in bit 5, and checks that both PCs are evaluated on their own counts.

The same change added the cases of DR-29, DR-34, DR-39, DR-41, DR-42 and DR-43 (the design
review gives the run and the injected fault of each). Two of them corrected the specification:
a slot sees the written-back flag of a slot three cycles ahead, not two, and the L2 far end
passes over two lines where a raise comes with a promotion.

R21 ran the function checks on the new bench:

::

  PASS  bench        16 of 16 items passed
  FAIL  mutants      2 of 3 items passed
          fail pending/*: nothing fails under the pending row l1pf_final:mutants: remove the row
          note: survivor 5 (all): l1pf_cfg_regs.sv:214: u_init.init_active stuck at 0 in '!init_active', in the logic of u_cfg_regs.counter_clear
          note: survivor 30 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of g_bank[0].u_train_bank.age
  PASS  coverage     3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - R19
     - R21
   * - mutants, all modules
     - 25 of 30 (83.3%)
     - 28 of 30 (93.3%)
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
   * - coverage, lines
     - 99.5%
     - 99.5% (1,292 of 1,298)
   * - coverage, branches
     - 98.1%
     - 98.1% (412 of 420)

The two survivors are the base's. The pending row was removed (commit cdabee6), and no row
remains for either revision.

Final revision sign-off
-----------------------

R22 is one whole run on ``signoff/l1pf_final.toml`` with the release bars, at commit cdabee6 on
8 cores, with nothing pending. It ends:

::

  PASS  frozen        3 of 3       pins, pin_order and outline: 0 changes against the base
  PASS  bench        16 of 16      PASS  coverage      3 of 3       PASS  gatesim      24 of 24
  PASS  slack        48 of 48      PASS  drc           3 of 3       PASS  lvs           7 of 7
  PASS  ir            2 of 2       PASS  mutants       2 of 2       PASS  record       17 of 17
  SIGNOFF PASS l1pf_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure equals R19's within its tolerance, so ``runs/signoff.csv`` was not
rewritten.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, R20
     - Final, R22
   * - setup slack, SS
     - +22.6 ps
     - +26.3 ps
   * - hold slack, FF
     - +10.3 ps
     - +11.5 ps
   * - cells at synthesis (the command's count)
     - 59,813
     - 67,414
   * - cell area
     - 10,311 um2
     - 11,234 um2
   * - power, workload at TT
     - 91.1 mW
     - 92.0 mW
   * - static drop, worst rail, 16 um pads
     - 1.04%
     - 1.09% (VSS), 0.82% (VDD)
   * - coverage, lines and branches
     - 99.7%, 98.4%
     - 99.5%, 98.1%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - latency and rate
     - 7 cycles, 2.0 loads a cycle
     - 7 cycles, 2.0 loads a cycle

``make own-checks-final`` passed on the same layout: the floorplan check (53.8% at the
floorplan, every macro, pin and supply shape as in the base), the four-state reset run, the scan
shift through all eight chains of 1,512 flops, the clock report (register skew 38.8 ps at SS and
27.9 ps at FF) and the SLVT share (5.67%).

The verdict lines of the three runs are in ``runs/excerpts`` (``r20-base-release-verdicts.txt``,
``r21-final-function-verdicts.txt`` and ``r22-final-release-verdicts.txt``).

Weaknesses and what was not checked
-----------------------------------

- The DR-29 case catches a written-back flag set at every write-back only when the PC returns
  three or four cycles after the boundary. At two cycles the slot reads the flag before the
  write-back, so no fault of the flag can show there.
- The DR-42 case was seen to fail with the buffer's valid bits kept through the core reset. A
  missing reset of the registered increments alone cannot show at the ports, and the queues and
  generators are covered only by the check that no request appears, which was not tried with a
  fault.
- The DR-41 case was seen to fail with a generator that drops its window at a ``DISTANCE``
  write. A generator that takes the new distance part-way through a window was not tried.
- The mutant draw is 30 mutants of the whole design. The three new cases were each checked
  against their own mutant, and the other drawn mutants of the final RTL are judged only by the
  draw.
