R19 whole sign-off of the final revision
========================================

R19 is one whole run of the sign-off command on ``signoff/l1pf_final.toml`` with ``--record``,
on 8 cores in 65 minutes beside a CI run, at commit bf737ee: the base sources with the RTL and
bench patches of ``eco/final``, on the layout of R17. It recorded the final revision's figures in
``runs/signoff.csv`` and ends:

::

  PASS  frozen        3 of 3       pins, pin_order and outline: 0 changes against the base
  PASS  bench        16 of 16      PASS  coverage      3 of 3       PASS  gatesim      24 of 24
  PASS  slack        48 of 48      PASS  drc           3 of 3       PASS  lvs           7 of 7
  PASS  ir            2 of 2       PASS  goals         3 of 3       PASS  rtl           7 of 7
  FAIL  mutants       1 of 2       fail all: 83.333 % (at least 85), 25 of 30 caught
  SIGNOFF FAIL l1pf_final (not signed off): 28 passed; failed: mutants

The final revision is therefore not signed off. Every check but the mutant check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, R18
     - Final, R19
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
     - 1.09%
   * - coverage, lines and branches
     - 99.7%, 98.4%
     - 99.5%, 98.1%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 25 of 30, 20 of 20
   * - latency and rate
     - 7 cycles, 2.0 loads a cycle
     - 7 cycles, 2.0 loads a cycle

Mutants
-------

Five drawn mutants survive the final bench. Two are the base's, which no port can show (R18):
the ``COUNTER_CLEAR`` decode during table clearing and the age written by table clearing. The
other three are weaknesses of the final bench, which the bar of 85% (26 of 30) needs at least one
more case to cover:

- a carry term of the stride generator's adder that adds d x stride to its base at load
  (``l1pf_addr_gen`` line 84, bit 4 of a propagate-generate pair stuck at 1);
- the sign term of the carry-save promotion compare (``l1pf_train_bank`` line 89);
- the S1 index compare of one registered increment against the accuracy read
  (``l1pf_train_bank`` line 269, bit 5 of 7 stuck at 1).

Each needs a directed case that drives its exact operands: strides whose d x stride sum carries
through that bit, counts whose compare difference changes sign at the promotion threshold, and
an increment whose index differs from the slot's read only in bit 5, arriving in the slot's S1
cycle. The item stands in ``signoff/pending`` under ``l1pf_final:mutants`` until they are killed
and a whole run passes.

Own checks
----------

``make own-checks-final`` passed on the same layout: the floorplan check (53.8% at the floorplan,
every macro, pin and supply shape as in the base), the four-state reset run, the scan shift
through all eight chains of 1,512 flops, the clock report (register skew 38.8 ps at SS and
27.9 ps at FF) and the SLVT share (5.67%). ``make handoff`` built the views of both revisions,
and their LEF pins are equal.

Not run: ``signoff run --release`` on the final revision, which needs the mutant bar first.
