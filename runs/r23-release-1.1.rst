R23 and R24 release 1.1, the two released revisions on the filter's coding fix
===============================================================================

Release 1.1 carries a coding fix of the filter into both released revisions and adds the final
revision's first functional ECO (record of R25 to R27). These two runs sign the released
revisions off again on the fixed RTL.

The fix
-------

The issued and confirmed increment records of ``l1pf_filter`` had their valid bits written by one
``always_ff`` process and their payload by another. IEEE 1800 lets only one process write a
variable that an ``always_ff`` writes, and the four-state reset simulation warned of it:

::

  rtl/l1pf_filter.sv:439: warning: issued has a second writer beside one that must stand alone [row 69]
  rtl/l1pf_filter.sv:444: warning: confirmed has a second writer beside one that must stand alone [row 69]

One process now writes each record, with the valid bits under the reset and the payload
without it (commit d1de2ab). The final revision's RTL patch, which adds the in-flight bit of the
confirmed record in the same process, was regenerated against the fixed base. Synthesis of
either revision then gives a netlist byte for byte equal to the released one, so the released
layouts stand and nothing was laid out again:

.. list-table::
   :header-rows: 1

   * - Revision
     - SHA-256 of the synthesized netlist, released and fixed RTL
   * - base
     - ``23ff5d483ca78defb4b787707462b3f0e8c74f851b9dae784d993fb5178024ca``
   * - final
     - ``31e3cef531502defcff589ab90c36a2705b9ec3dbb84ad3cdfdbb37df882335e``

The four-state reset runs of both revisions no longer warn of a second writer. We looked for
the same kind of warning in every simulation log of both revisions (the Verilator builds and
runs of the bench, coverage, mutants, gate-level and activity checks in R23 and R24, and the
four-state and scan runs of the own checks) and found none. Two other warnings remain, of other
kinds, and are left as they are:

- the four-state simulator notes that ``l1pf_pkg`` has no time unit while other elements have
  one. The benches set a ```timescale`` and the RTL sets none, and the RTL has no delay.
- Verilator reports INITIALDLY on non-blocking assignments in the bench's initial processes
  (31 in each revision's bench), which it runs as blocking assignments. They drive
  the bus and load ports from the bench, and every run passes in both Verilator and the
  four-state simulator.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Revision and commit
     - Command
     - Verdict
   * - R23
     - base, 946aaa5
     - whole run, ``--release``
     - SIGNOFF PASS, 29 passed, 32 minutes
   * - R24
     - final, 80a23ff
     - whole run, ``--release``
     - SIGNOFF PASS, 30 passed, 56 minutes

No input of the base's sign-off changed between 946aaa5 and 80a23ff but the specification's
new text on the ECO, which the design check read again in R24's run of the final revision.
Every recorded figure equals R20's and R22's, so ``runs/signoff.csv`` was not rewritten:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, R23
     - Final, R24
   * - setup slack, SS
     - +22.6 ps
     - +26.3 ps
   * - hold slack, FF
     - +10.3 ps
     - +11.5 ps
   * - cells at synthesis (the command's count)
     - 59,813
     - 67,414
   * - power, workload at TT
     - 91.1 mW
     - 92.0 mW
   * - coverage, lines and branches
     - 99.7% (1,156 of 1,160), 98.4% (379 of 385)
     - 99.5% (1,291 of 1,297), 98.1% (412 of 420)
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - latency and rate
     - 7 cycles, 2.0 loads a cycle
     - 7 cycles, 2.0 loads a cycle

The survivors are the two that the record of R18 explains, in each revision. The own checks
passed on both layouts at 80a23ff: the floorplan check, the four-state reset run, the scan
shift through all eight chains, the clock report and the SLVT share. Their figures are those of
release 1.0, and the floorplan check now also prints the routed utilization:

.. list-table::
   :header-rows: 1

   * - Utilization
     - Base (layout of R16)
     - Final (layout of R17)
   * - at the floorplan
     - 50.4%
     - 53.8%
   * - placed
     - 52.0%
     - 55.7%
   * - routed
     - 54.1%
     - 57.7%

Each figure is the area of the standard cells, tap cells included and fill and decap left out,
and of the twelve register files, over the core of 25,560.1 um2.

The verdict lines are in ``runs/excerpts`` (``r23-base-release-verdicts.txt`` and
``r24-final-release-verdicts.txt``). The layouts are those of R16 and R17, whose pictures the
record of R20 to R22 shows.
