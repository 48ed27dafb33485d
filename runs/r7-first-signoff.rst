R7 first whole sign-off run
===========================

The R5 netlist was taken through the clock tree, routing with the M5 pin blockages, the
finish stage and the GDS merge on 8 threads in 2 minutes 18 seconds, then through one whole
run of the sign-off command in both modes at every corner (45 minutes on 6 cores). Figures
that involve the register files rest on their typical-only view and are estimates.

Result
------

The run ended SIGNOFF FAIL. Most of the checks marked FAIL failed only because their rows in
the pending list had become stale ("nothing fails under the pending row"): placement, grid,
macros, routing, antenna, LVS, DRC, crossings, electrical, parasitics, corners and power all
passed their own items. The real misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - hold at FF -2.9 ps, 3 of 22,770 endpoints
     - scan inputs in the filter; the flow's hold margin was 0.01 ps because the constraints
       are in ps
   * - clocks
     - slew 134 ps at TT on 52 clock pins (limit 60); one port register 66.7 ps from the
       mean (limit 55.6)
     - macro clock pins hung directly on register leaves
   * - structure
     - two latches and 19 unread inputs not listed
     - the lockup latches, ``ahb_htrans[0]``, ``ahb_hwdata[31:16]``, the store status bit
   * - sdc
     - scan ports in functional mode had no port budget in the configuration
     - configuration
   * - ir
     - not computed
     - feed points off the M9 straps
   * - gatesim
     - every run failed at 0.6 ns
     - the bench judged outputs on the first power-up reset edge
   * - equiv, rtl
     - 2,108 and 2,979 registers differ
     - the synthesized netlist and the RTL had moved on past the layout
   * - bench, coverage, mutants, goals
     - five runs failing
     - the bench model, since corrected

Passed figures, for reference:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (SS, func)
     - +34.0 ps
   * - setup slack (FF, func)
     - +382.8 ps
   * - utilization
     - 52.9%
   * - router violations, DRC violations
     - 0, 0 (37,213 markers in rules that stock blocks also break)
   * - power (workload, TT)
     - 91.1 mW, of which 77.7 mW register files (estimate)
   * - wire length
     - 528,895 um
   * - clock latency (core_clk, SS)
     - 264.7 ps

The verdict lines and failing items are kept beside the run records as an excerpt of the report.

Fixes that followed
-------------------

- A scripted ECO stage on the routed database and a hold margin of 15 ps in the flow (R8).
- Each register file on its own leaf buffer (R8).
- ``[[allow]]`` entries with reasons for the lockup latches and unread inputs, functional
  budgets for the scan ports, feed points on the straps, and a bench that waits for reset to
  act before judging outputs.
