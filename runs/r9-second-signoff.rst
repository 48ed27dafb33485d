R9 second whole sign-off run
============================

R9 is the frozen RTL (commit e379836, 59,683 standard cells) through the whole flow at commit
0561e28: the register files on their own leaf buffers, a 15 ps hold margin in the flow and
the ECO stage on the routed database. The flow took 3 minutes 15 seconds on 8 threads and the
whole sign-off run 37 minutes on 8 cores.

.. image:: images/r9-routed.png
   :width: 600

Result
------

Every check passed except two. The other failures of the run were pending rows that had gone
stale ("nothing fails under the pending row"), and they were removed.

::

  PASS  placement    4 of 4      PASS  lvs          7 of 7      PASS  drc          3 of 3
  PASS  structure    7 of 7      PASS  crossings    6 of 6      PASS  routing      6 of 6
  PASS  power        4 of 4      PASS  sdc         21 of 21     PASS  electrical  13 of 13
  OPEN  mutants      1 of 2      fail all: 56.667 % (at least 85), 17 of 30 caught
  OPEN  ir           0 of 2      fail drop/VDD: 13.743 % (at most 3), 96.2 mV at
                                   u_spatial.g_pattern[0].u_table.u_macro (138.532, 19.104)

Slack, clocks, equivalence with the synthesized netlist, the RTL match (12 of 35,284 points
rest on 20,000 random cycles rather than a proof), gate-level simulation of both netlists
from random starts, coverage and goals passed their items.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R9
   * - setup slack, SS
     - +34.0 ps
     - +31.7 ps
   * - hold slack, FF
     - -2.9 ps
     - +9.7 ps
   * - cell area
     - 10,009 um2
     - 10,345 um2
   * - wire length
     - 528,895 um
     - 559,326 um
   * - power on the workload (TT)
     - 91.1 mW
     - 91.3 mW
   * - static drop, VDD
     - not computed
     - 13.7%

The figures of this run stand in the record file of this folder.

Open
----

- Static drop: 13.7% on VDD and 13.2% on VSS against 3%, worst at the register files. The run
  counts each register file at its Liberty's clock-pin energy (1.345 a clock edge on each of
  two clock pins, about 4.8 mW at 900 MHz) plus the locked 1.5 mW, 77.7 mW for the twelve,
  and feeds each parent bump at one point of its strap.
- Mutants: 17 of 30 at this commit; the bench has since reached 19 of 30 and 15 of 20.
