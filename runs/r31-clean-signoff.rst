R31 to R33 release 1.1 from a clean checkout
============================================

R31, R32 and R33 are the three whole sign-off runs of one ``make signoff``, run at commit 4545d1a
in a fresh clone with an empty build folder and an empty HOME, on this machine with nothing else
running beside it. ``make signoff`` synthesizes and lays out the base, runs the sign-off command
and our own checks on it, then does the same for the final revision and for the final revision's
first functional ECO, in that order. Each sign-off run used 8 threads and the bars of the
configuration without ``--release`` (the release runs are R23, R24 and R30).

The make run ended with every step passed:

::

  === flow passed in 287 s
  === signoff-run passed in 3144 s
  === own-checks passed in 430 s
  === flow-final passed in 384 s
  === signoff-run-final passed in 5477 s
  === own-checks-final passed in 481 s
  === flow-eco1 passed in 729 s
  === signoff-run-eco1 passed in 3796 s
  === own-checks-eco1 passed in 525 s
  9 passed, 0 failed

It took 4 hours 14 minutes (15,255 s) in all. The final revision's sign-off run is the longest,
since its released bench starts all its runs from one process, which took the simulator 17 to
29 minutes to convert in earlier runs. Each sign-off run took longer than the same
configuration's run in this checkout (R33 63 minutes, R30 35); here every simulator build
started from an empty HOME and an empty build folder.

The same layouts
----------------

make rebuilt every result from the committed files. The netlists, the ECO's logic patch and
the ECO's routed DEF are byte for byte those of the release runs, by the SHA-256 in earlier
records:

.. list-table::
   :header-rows: 1

   * - Result
     - SHA-256
     - Same as
   * - base netlist (``build/synth/l1pf.v``)
     - ``23ff5d483ca78defb4b787707462b3f0e8c74f851b9dae784d993fb5178024ca``
     - R23 (record of R23 and R24)
   * - final netlist (``build/final/synth/l1pf.v``)
     - ``31e3cef531502defcff589ab90c36a2705b9ec3dbb84ad3cdfdbb37df882335e``
     - R24 (record of R23 and R24)
   * - ECO logic patch (``build/final_eco1/flow/l1pf/patch.tcl``)
     - ``813acfe51a6d1d6f1de58bafe48abb75e2fce2333926ac64755811831490139f``
     - R28 (record of R28)
   * - ECO routed DEF (``build/final_eco1/flow/l1pf/final.def``)
     - ``19d864fe704e7e8af36c37745370eb8b0f25957735a417a5df4cb281f42a0edb``
     - R28, signed off in R30 (record of R28)

No earlier record gives the SHA-256 of the base's or the final revision's routed DEF. Their
sign-off figures equal their configurations' rows in ``runs/signoff.csv``, with which the
release runs R23 and R24 compared their own (base: cell area 10,310.9 um2 and wire length 544,560 um; final: 11,233.9 um2
and 580,490 um), and the ECO stage, which starts from the final revision's routed database,
wrote the same patch and DEF as R28. For a later comparison: base ``final.def``
``264f3f04252c54c61225...``, final ``final.def`` ``1ab491738ea8dc51a186...``.

The pictures of those layouts therefore show what these runs signed:

.. image:: images/r12-routed.png
   :width: 400

.. image:: images/r17-final-routed.png
   :width: 400

.. image:: images/r28-eco1-cells.png
   :width: 400

The base (R12, the layout of R16), the final revision (R17) and the ECO's new cells in black
(R28).

Sign-off
--------

::

  SIGNOFF PASS l1pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS l1pf_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS l1pf_final_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, R31
     - Final revision, R32
     - ECO, R33
   * - setup at SS, hold at FF
     - +22.6 ps, +10.3 ps
     - +26.3 ps, +11.5 ps
     - +26.3 ps, +11.5 ps
   * - cells at synthesis
     - 59,813
     - 67,414
     - 66,876 (the ECO's RTL)
   * - cell area, utilization routed
     - 10,310.9 um2, 54.1%
     - 11,233.9 um2, 57.7%
     - 11,239.1 um2, 57.7%
   * - power on the workload at TT, static drop
     - 91.07 mW, 1.04%
     - 91.99 mW, 1.09%
     - 92.12 mW, 1.09%
   * - coverage, lines and branches
     - 99.7%, 98.4%
     - 99.5%, 98.1%
     - 99.5%, 98.1%
   * - mutants, all and control logic
     - 93.3%, 100%
     - 93.3%, 100%
     - 93.3%, 100%
   * - latency, loads a cycle
     - 7 cycles, 2.0
     - 7 cycles, 2.0
     - 7 cycles, 2.0

Every figure equals the README's, which comes from R23, R24 and R30. In R33 the frozen check
passed 9 of 9 (pins, pin order, outline, placement with the three swept cells under ``except``,
clock tree, M8, V8 and M9), and the goals check 5 of 5 with 53 cells added (at most 60) and 134
nets rerouted (at most 150). The record check of each run found its 17 figures equal to the
configuration's rows in ``runs/signoff.csv``. The verdict lines and notes
of the three runs are in ``runs/excerpts/r31-clean-signoff-verdicts.txt``.

Own checks
----------

Each revision's own checks passed on the layout that its sign-off run read: the four-state reset
run, the scan shift through all eight chains, the clock report at SS and FF, the SLVT share and
the floorplan check.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final revision
     - ECO
   * - scan flops on the chains
     - 11,380, 2 lockup latches
     - 12,096, 2 lockup latches
     - 12,096, 2 lockup latches
   * - register skew, core_clk, SS and FF
     - 39.4 ps, 22.8 ps
     - 38.8 ps, 27.9 ps
     - 38.8 ps, 27.9 ps
   * - SLVT share
     - 4.43%
     - 5.67%
     - 5.67%
   * - utilization at the floorplan, placed, routed
     - 50.4%, 52.0%, 54.1%
     - 53.8%, 55.7%, 57.7%
     - 53.8% (the final revision's floorplan), 57.7%, 57.7%
