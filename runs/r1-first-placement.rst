R1 first placement
==================

The first full netlist (60,512 standard cells, 24 stream trackers) was taken through the
floorplan, scan swap and stitch, global and detailed placement. The outline was derived from
this netlist and has not changed since.

Outline
-------

- Cells after the scan swap: 9,389 um2. Macros: 12 x 8.36 x 33.6 um = 3,371 um2.
- At 50% the core needs 25,520 um2, which as a 2:1 rectangle is 225.9 x 113.0 um.
- Rounded to the 0.432 um site and M5 grid and the 0.27 um row pitch: core 225.936 x 113.130 um,
  die 230.256 x 117.450 um with a 2.16 um ring.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization after placement
     - 52.2%
   * - Zone densities (limit 65%)
     - 17% (east) to 50% (generators)
   * - Scan chains
     - 8 chains of 1,398 and 1,399 flops, fabric flops between two lockup latches
   * - Setup WNS, functional paths
     - -297.4 ps
   * - Setup TNS, functional paths
     - -187.9 ns

The worst path ran from the spatial generator's ``order`` register back into itself through
about 45 stages, a chain of 20 OA331 gates that scanned the pattern mask for the next marked
line. All sixteen candidate queue entries failed by about 296 ps behind it.

The scan ports also failed by 1,076 ps because the constraints gave them their 2 ns shift
budgets against the 1,111 ps functional clock.

Fix
---

- The spatial walk was rewritten with a log-depth lowest-bit finder (R2).
- The scan port budgets now apply in shift mode only, and the flow reads the constraints with
  ``scan_en`` free.
