R60 to R62 release 1.4, one make signoff from a clean checkout
==============================================================

Sign-off is one ``make signoff`` from a clean checkout that gives SIGNOFF PASS at every level,
the ECO included, with every own check passing. Release 1.4's levels had passed their own make
targets in clean clones of two commits (R52, R57, R59, record of R50 to R59), which is not that
run. R60 to R62 are that run, on the release commit 11e6086, whose sources are those of
c423235 and whose later changes are to documents alone.

The run
-------

- A fresh clone of 11e6086, with the lock beside it, an empty HOME and an empty build folder.
- One command, ``make signoff``, with the Makefile's settings: the release bars
  (``--release``), 8 threads for each sign-off run, the levels one after another.
- Started 06:04, ended 08:34 UTC (2 hours 30 minutes). No other build or sign-off ran on the
  machine meanwhile.

The run's own log, its step lines:

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Result
     - Time
   * - ``flow``
     -
     - passed
     - 167 s
   * - ``signoff-run``
     - R60 (base)
     - passed, SIGNOFF PASS, 29 checks
     - 2,463 s
   * - ``own-checks``
     - R60
     - passed
     - 194 s
   * - ``flow-final``
     -
     - passed
     - 151 s
   * - ``signoff-run-final``
     - R61 (final revision)
     - passed, SIGNOFF PASS, 30 checks
     - 3,780 s
   * - ``own-checks-final``
     - R61
     - passed
     - 199 s
   * - ``flow-eco1``
     -
     - passed
     - 266 s
   * - ``signoff-run-eco1``
     - R62 (ECO)
     - passed, SIGNOFF PASS, 30 checks
     - 1,578 s
   * - ``own-checks-eco1``
     - R62
     - passed
     - 214 s

The last line of the log: ``9 passed, 0 failed``.

The layouts
-----------

The flow rebuilt every layout from the checkout. The netlists and routed DEFs are byte for byte
those of the working checkout, which R55 and R56 recorded (SHA-256, first 12 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Base
     - Final revision
     - ECO
   * - synthesized netlist
     - e3ccd9a108fe...
     - adad3ae2b429...
     - 05a927e4d68e...
   * - routed DEF
     - 62ce0bfd0fe0...
     - 2d40e5c6cf05...
     - cd99b9263f11...

The GDS files differ from the working checkout's in their date stamps only: KLayout's layout
comparison finds their content identical, for all three.

The ECO stage printed the same lines as in R56: the patch adds 52 cells and removes 2, global
route left the new cells' paths at -8.15 ps, sizing the new cells closed them (+13.77 ps at
SS), no start cell changed its threshold voltage, and the stage ended at +19.44 ps at SS and
+7.38 ps hold at FF in its own timing.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, R60
     - Final revision, R61
     - ECO, R62
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS
     - +30.1 ps
     - +27.0 ps
     - +27.0 ps
   * - hold at FF
     - +11.0 ps
     - +8.2 ps
     - +8.2 ps
   * - cells at synthesis
     - 60,299
     - 70,531
     - 69,676
   * - cell area
     - 10,320 um2
     - 11,436 um2
     - 11,440 um2
   * - power at TT
     - 91.96 mW
     - 93.10 mW
     - 93.18 mW
   * - static drop
     - 1.05%
     - 1.10%
     - 1.10%
   * - coverage, lines and branches
     - 99.7% and 98.5%
     - 99.6% and 97.9%
     - 99.6% and 97.9%
   * - mutants, all and control
     - 28 of 30 and 19 of 20
     - 28 of 30 and 20 of 20
     - 27 of 30 and 20 of 20
   * - ECO size (own goals 60 cells, 150 nets)
     -
     -
     - 52 added, 2 removed, 0 resized or moved; 130 nets rerouted; frozen 9 of 9

Each figure equals that of the level's earlier release run (R52, R57, R59). The survivors are
those listed in the README: in every level the ``COUNTER_CLEAR`` decode during table clearing
and the age written by table clearing; in the base the region occupancy of the older load's
victim held at 1; and in the ECO bit 4 of the clearing index held at 0 in the distance-flag clear.

The own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final revision
     - ECO
   * - reset-x, scan shift (8 chains), clock report
     - pass
     - pass
     - pass
   * - register skew at SS and FF
     - 35.3 and 28.3 ps
     - 39.5 and 23.3 ps
     - 39.5 and 23.3 ps
   * - SLVT share (at most 28%)
     - 7.47%
     - 10.10%
     - 10.09%
   * - utilization at the floorplan, placed, routed
     - 50.5%, 52.1%, 54.1%
     - 55.3%, 57.2%, 58.5%
     - 55.3% (the final revision's floorplan), 58.5%, 58.5%
   * - floorplan check
     - 0 failed
     - 0 failed
     - 0 failed

The run gave SIGNOFF PASS at every level, the ECO's goals and frozen check included, and
every own check passed: release 1.4 is signed off on commit 11e6086. The pending list stays
empty.

The ECO's routed layout as R62 rebuilt it, with the new cells in black, and the final
revision's routed layout. The layout script draws R62's and R61's DEFs into pictures byte for
byte equal to those of R56 and R55, which are therefore not committed again:

.. image:: images/r56-eco1-cells.png
   :width: 600

.. image:: images/r55-final-routed.png
   :width: 600

Excerpts: the run's step lines, and each level's verdict lines, notes and own-check results,
in ``runs/excerpts`` under r60 to r62.
