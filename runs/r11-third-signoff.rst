R11 third whole sign-off run
============================

R11 is the R10 layout with the new power grid (commit d8cd96a, frozen RTL of e379836), through
one whole run of the sign-off command on 8 cores in 45 minutes, with the figures recorded.

::

  PASS  slack        48 of 48      PASS  clocks       16 of 16      PASS  ir            2 of 2
  PASS  drc           3 of 3       PASS  lvs           7 of 7       PASS  routing       6 of 6
  PASS  gatesim      24 of 24      PASS  rtl           7 of 7       PASS  equiv         6 of 6
  OPEN  mutants       1 of 2       fail all: 83.333 % (at least 85), 25 of 30 caught
  SIGNOFF OPEN l1pf (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R11
   * - setup slack, SS
     - +31.7 ps
     - +38.2 ps
   * - hold slack, FF
     - +9.7 ps
     - +10.3 ps
   * - static drop, VDD and VSS
     - 13.74% and 13.24%
     - 0.84% and 1.06%
   * - clock skew, core_clk (sign-off)
     - 33.8 ps
     - 29.4 ps
   * - clock slew at TT
     - 32.2 ps
     - 27.1 ps
   * - cell area
     - 10,345 um2
     - 10,223 um2
   * - wire length
     - 559,326 um
     - 551,451 um
   * - power on the workload (TT)
     - 91.3 mW
     - 91.3 mW

The only open item is the mutant bar over all modules: 25 of 30 caught against 26. Four of the
five survivors change nothing that the specification lets the ports show (the direction stored
when a stream tracker is allocated, COUNTER_CLEAR while the tables clear, the age value written
by table clearing, the reset of the acknowledge synchronizer's first stage). The fifth, an
engine compare for L2 issued increments in one entry of the coalescing buffer, is observable
and still needs its test. The control-logic bar is met at 15 of 20.

Not checked here: the drop with parent bumps fed at single points (1.99% and 2.14% in R10),
and the final revision.
