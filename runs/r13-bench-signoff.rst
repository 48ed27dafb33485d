R13 to R15 whole sign-off runs with the stronger bench
======================================================

R13, R14 and R15 are whole runs of the sign-off command on 8 cores, on the layout of R12, which
did not change (the RTL changed only in its assertions, and synthesis gave the same netlist).
They differ from R12 in the bench and in the record of figures.

R13, at commit b17440a, ran with ``--record`` in 51 minutes and wrote the new figures to the
record file, so its record check is not applicable. Its bench checks the cut bus phases
strictly and adds one forced-drain case a bank.

::

  PASS  bench        16 of 16      PASS  coverage      3 of 3       PASS  gatesim      24 of 24
  OPEN  mutants       1 of 2       fail all: 83.333 % (at least 85), 25 of 30 caught
  SIGNOFF OPEN l1pf (not signed off): 27 passed; open: mutants

The mutant check draws its faults in the synthesized netlist, where the loop over the 128
allocation entries is unrolled, so each of the two new survivors broke the "written this
epoch" flag of one entry (bank 1, entries 47 and 48). The forced-drain case used one draining
PC a bank and could not see them. The bench now sweeps the forced drain over every entry of
both banks (commit 62b8d1a). A run of the bench, coverage and mutant checks alone then caught
27 of 30 and reported the pending row as stale, so the row was removed (commit 75d8360).

R14, at commit 62b8d1a, ran in 52 minutes and compared its figures with those of R13. The
command reads the pending list when a run starts, and R14 started before the row was removed,
so its only failure is that stale row.

::

  PASS  bench        16 of 16      PASS  coverage      3 of 3       PASS  record       17 of 17
  FAIL  mutants       2 of 3       fail pending/*: nothing fails under the pending row
                                   l1pf:mutants: remove the row
                                   (all: 90 %, 27 of 30 caught; control: 75 %, 15 of 20)
  SIGNOFF FAIL l1pf (not signed off): 28 passed; failed: mutants

R15 repeats R14 at commit 75d8360, with no pending row, in 51 minutes. It is the first run
that signs the base revision off.

::

  PASS  slack        48 of 48      PASS  drc           3 of 3       PASS  lvs           7 of 7
  PASS  bench        16 of 16      PASS  coverage      3 of 3       PASS  gatesim      24 of 24
  PASS  mutants       2 of 2       (all: 90 %, 27 of 30 caught; control: 75 %, 15 of 20)
  PASS  ir            2 of 2       PASS  power         4 of 4       PASS  record       17 of 17
  SIGNOFF PASS l1pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of R15 equals that of R14. Our own checks ran on the same layout after R13 and
passed (floorplan, four-state reset, scan shift, clock report, SLVT share).

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R13
     - R14 and R15
   * - mutants, all modules
     - 24 of 30
     - 25 of 30
     - 27 of 30
   * - mutants, control logic
     - 15 of 20
     - 15 of 20
     - 15 of 20
   * - coverage, lines and branches
     - 99.7% and 98.4%
     - 99.7% and 98.4%
     - 99.7% and 98.4%
   * - setup and hold slack
     - +22.6 ps, +10.3 ps
     - +22.6 ps, +10.3 ps
     - +22.6 ps, +10.3 ps

The three survivors over all modules change nothing that the specification lets the ports
show: COUNTER_CLEAR during table clearing, the age value that table clearing writes, and the
reset of the acknowledge synchronizer's first stage. The five in control logic are the
eviction order of the coalescing buffer (three), the merge of two increments of one index in
one cycle, and the clear of a pending counter increment. The control-logic bar is met, and
they are listed here as weaknesses of the bench.

Not checked here: the drop with parent bumps fed at single points, the S4 reserve on the new
RTL, and the final revision.
