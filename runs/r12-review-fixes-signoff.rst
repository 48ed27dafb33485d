R12 whole sign-off after the review fixes
=========================================

R12 is one whole run of the sign-off command on 8 cores in 53 minutes at commit a81c94e. It is
the first layout of the RTL after the three post-freeze changes (commits 80bad93 and 147358d,
with the assertions of 470c5a7), with the outline, pins, grid and flow settings of R11. The
flow ran in 7 minutes and routed with no violation.

::

  PASS  slack        48 of 48      PASS  drc           3 of 3       PASS  lvs           7 of 7
  PASS  bench        16 of 16      PASS  coverage      3 of 3       PASS  gatesim      24 of 24
  PASS  ir            2 of 2       PASS  power         4 of 4       PASS  equiv         6 of 6
  FAIL  record       16 of 17      fail timed_endpoints: 47718, recorded as 46686 (within 934)
  OPEN  mutants       1 of 2       fail all: 80 % (at least 85), 24 of 30 caught
  SIGNOFF FAIL l1pf (not signed off): 27 passed; failed: record; open: mutants

The record check compares the run's figures with those of R11. The new per-entry flops of the
accuracy rule (1,032 timed endpoints more) move the endpoint count by 2.2%, past its 2% band,
and every other figure stays inside. The next whole run writes the new figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - cells at synthesis
     - 59,683
     - 59,825
   * - utilization, routed
     - 52.9%
     - 54.1%
   * - setup slack, SS
     - +38.2 ps
     - +22.6 ps
   * - hold slack, FF
     - +10.3 ps
     - +10.3 ps
   * - static drop (worst rail)
     - 1.06%
     - 1.04%
   * - clock skew, core_clk (sign-off)
     - 29.4 ps
     - 34.5 ps
   * - wire length
     - 551,451 um
     - 544,560 um
   * - power on the workload (TT)
     - 91.3 mW
     - 91.1 mW
   * - coverage, lines and branches
     - 99.6% and 97.5%
     - 99.7% and 98.4%

The worst setup path now runs from the bank 1 stride macro's read data to the S3 write data
register (``wdata_s3[52]``), with the accuracy read into ``promote_s3`` 2 ps behind it. Both are
met at the slow corner with 35 ps of uncertainty. Our own checks on the same layout pass: the
four-state reset run, the scan shift of all eight chains, the clock report (39.4 ps register
skew at SS, 22.8 ps at FF) and the SLVT share (4.4%).

The mutant draw changed with the RTL. Of the six survivors, three are the ones that change
nothing the specification lets the ports show (COUNTER_CLEAR during table clearing, the age
value written by table clearing, the reset of the acknowledge synchronizer's first stage). The
other three are in the new logic and are observable: the ERROR_FIRST term of the cut-phase flop
of the bus slave, and two faults that leave the per-entry "written this epoch" flop of bank 1
at 0. The bench needs cases for them.

Not checked here: the drop with parent bumps fed at single points, and the final revision.
