R10 clean rebuild and the static drop
=====================================

Clean rebuild
-------------

``make signoff`` was run from a fresh clone of commit 43e4afc with an empty build folder: synthesis,
the whole flow with the ECO stage, the sign-off run and our own checks, in 57 minutes on 6
threads. It reproduced R9 to the last figure (setup +31.747 ps at SS, hold +9.725 ps at FF,
power 91.26 mW) and ended:

::

  SIGNOFF OPEN l1pf (not signed off): 27 passed; open: mutants, ir
  RESET_X PASS
  SCAN_SHIFT PASS
  CLOCK_REPORT PASS
  VT_SHARE PASS

Static drop
-----------

R9 dropped 13.7% on VDD and 13.2% on VSS against 3%, at the register files. The supply was
held ideal layer by layer on the R9 layout to find where the drop builds up (VDD, worst point):

.. list-table::
   :header-rows: 1

   * - Supply held ideal at
     - Worst drop
   * - all of M5
     - 3.5 mV
   * - all of M6
     - 5.6 mV
   * - all of M7
     - 9.8 mV
   * - every M9 strap
     - 17.9 mV (2.55%)
   * - 16 um pads at the bumps
     - 36.8 mV
   * - one point a bump (R9)
     - 96.2 mV

About 80% of the drop was current crowding at single feed points and its spreading through M8
and M9, which sign-off takes at 0.4 ohm a square. Most of the rest sat in the one or two
0.12 um M5 straps over each register file, which draws 6.5 mW in the run (4.98 mW from the kit
Liberty's clock-pin energy and leakage, plus the locked 1.5 mW).

Fix:

- M8 and M9 straps repeat every 5.4 um on each rail (21.6 um before), 1.6 um wide and 1.1 um
  apart, and M7 every 5.4 um (10.8 um before).
- Each register file gets its own M5 straps every 2.16 um, joined to its M4 stripes and to M6.
- Each parent bump is fed as a 16 um pad along the straps under it. The integration notes now
  ask the parent for pads of at least 16 x 16 um.

.. list-table::
   :header-rows: 1

   * - Layout and feed
     - VDD
     - VSS
   * - R9 grid, one point a bump
     - 13.74%
     - 13.24%
   * - new grid, one point a bump
     - 1.99%
     - 2.14%
   * - new grid, 16 um pads
     - 0.84%
     - 1.06%
   * - new grid, 16 um pads, 1.5 mW a register file (own analysis, for reference)
     - 0.46%
     - 0.43%

The new grid leaves one M2 gcell edge one track over its adjusted capacity at global route
("all have free tracks"), and the router closes with no violation. The flow's ECO report gives
setup +30.1 ps at SS and hold +11.6 ps at FF on the new layout. The whole sign-off run on it is
R11.
