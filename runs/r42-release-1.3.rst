R42 to R49 release 1.3, the pair rules and the in-flight share
==============================================================

Release 1.3 mends two faults that directed cases at the ports showed after release 1.2, and
lays out and signs off again every revision they reach. The first is in the base RTL, so all
three revisions changed; the second is in the final revision and its ECO.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Commit
   * - a load whose PC may not train the stream or spatial engine still took part in the pair
       rules of its cycle, which S2 resolved before the enables arrive in S3 (DR-54)
     - both loads go on to S3, which drops the older load only when the younger one writes;
       a younger allocation whose older load does not write takes the older load's victim
     - e9ea717
   * - final revision: the 3-bit in-flight and demand hit counts, halved together with
       truncation, lost the share (DR-55)
     - one signed 6-bit in-flight excess for each engine, with steps set by RT[7:5], and the
       raise takes its sign
     - d75c227

Each fault has directed cases in the testbench that failed on the RTL before the mend and pass
after it: the pair cases end the base bench's stream and spatial runs, and the share cases
are in the final bench (commits named in the releases table of the README).

Layouts
-------

Every stage was run again from synthesis: the base, then the final revision in the base's
outline and floorplan, then the ECO stage on the final revision's routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
     - ECO
   * - cells at synthesis
     - 60,299 (59,832 before)
     - 70,531 (69,846 before)
     - logic patch of 51 cells (63 before)
   * - setup and hold after the timing ECO stage, flow's own STA
     - +23.2 ps (SS), +12.0 ps (FF)
     - +9.5 ps (SS), +10.5 ps (FF)
     - +9.5 ps (SS), +10.6 ps (FF)
   * - setup and hold, sign-off (R42 to R44)
     - +30.1 ps (SS), +11.0 ps (FF)
     - +17.0 ps (SS), +11.9 ps (FF)
     - +17.0 ps (SS), +12.1 ps (FF)

The base grows by 467 cells and the final revision by 685, so the excess adds 218 cells
beside the pair rules. The final revision has 17.0% more cells than the base.

The ECO on the new start
------------------------

The ECO's logic patch, derived on the final revision's new routed database, adds 51 cells,
removes 4 and reroutes 124 nets. Its paths run from the stream engine's S3 target and a
configuration register through six new gates and about 120 um of wire, from the stream engine
at the east of the core to the stream generators west of the spatial zone, and with every start
cell held they missed setup by 89 ps after global routing:

::

  eco1: 51 cells added, 4 removed, 124 nets rerouted
  eco1 global_route slow through the new cells: setup -88.95 ps, hold 160.14 ps
  eco1: after repair 93 cells added, 197 nets rerouted
  eco1 after slow through the new cells: setup 11.10 ps, hold 61.08 ps

Sizing and threshold swaps of the new cells alone left three position registers of the stream
generators at -23 ps, and the stage's second repair closed them with 42 buffers. A trial that
gave the final revision's repair 25 ps of setup margin (+39.2 ps at the flow's STA) did not
help: the patched paths still missed by 70 ps after global routing, and the ECO took 138
cells. It was not kept. Sign-off (R44) counts 93 cells added and 211 nets rerouted against the
ECO's goals of 60 and 150, which are restored to their values from before any layout run of
the ECO. Both misses stand in the pending list with this cause. Everything that ``[frozen]``
keeps is unchanged but for the four cells that the patch takes out, listed under ``except``.

.. image:: images/r44-eco1-cells.png
   :width: 500

The ECO's new cells in black on its layout (R44): the cluster at the stream engine (east), the
line across the spatial zone, and the cluster at the stream generators (west).

Bench
-----

The pair cases end the base bench's stream and spatial runs. PC A (bank 1, index 21) is first
blocked for the engine under test, and PC X (bank 0, index 40) then fills the regions or
trackers. Each part is compared with the model and with the lines its page must request:

- a blocked older load beside X's allocation in a new page, for regions and for trackers;
- a blocked younger load in X's new page, and on the region that X's allocation evicts;
- a blocked younger load beside X's update of its tracker.

On the RTL before the mend each part fails with the lines that the old rule predicts (for
example ``Q2 requested lines 21, expected 20`` and ``P1 ... P15 requested lines none, expected
13 14 15``), and all twelve runs pass after it, in 21 s together. The instance has 16 trackers,
so 16 pages bring the pointer back to the first. A variant with the other load disabled in
``CTRL`` alone cannot be built: both loads of a cycle read the one ``CTRL`` in the same S3
cycle. The reference model now evaluates both slots of a cycle before either load trains, as
the RTL does in S3.

The share cases join the final bench's credit run (six epochs of one PC at RT = 128, its demand
hits in flight, in flight and timely in turn, and then in flight at random with probability
0.7) and its scale run (the excess steps of every r at and just above r/8, two merged buffer
entries, and the saturation at 31 and -32). The model keeps the excess as the specification
states. The random case's epochs hold 42 to 46 in-flight hits of 58 to 63 demand hits. On the
final RTL before the mend (the RTL patch of e9ea717 with the bench of 744c0da):

::

  CHECK FAILED at 23191.3 ns: in-flight share in turn: the window of the fourth load on fresh
  lines starts at offset 1, expected 7 at distance 6
  CHECK FAILED at 27674.9 ns: excess steps, owner 0 at RT 31: line 0001e00004c at offset 6 of
  the last trigger never appeared on pf_l2

The random case ends at distance 2 there, read from the trace because the bench prints only
its first 30 failures. For the same reason it is not known whether the saturation owners fail
on that RTL, and the two merged-entry owners pass on it, so they do not tell the rules apart.
On the mended RTL the final bench passes 16 of 16 items and the ECO bench 16 of 16.

The final model's allowance for increments that land just before an evaluation does not act
under the simulator: a ``ref`` to one element of an array of queues reads back empty there.
Cases whose excess sits at 0 or 1 at an evaluation (the credit run's short stalls) therefore
rest on the model and the RTL taking those increments on the same side of the evaluation. They
passed.

Record runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Revision and commit
     - Command
     - Verdict
   * - R42
     - base, layout of e9ea717
     - ``--record --only`` size, placement, routing, power, slack, constrained, exceptions
     - 7 passed, figures written
   * - R43
     - final, layout of d75c227
     - the same
     - 7 passed, figures written
   * - R44
     - ECO, layout of d75c227
     - the same with frozen and goals
     - 8 passed, figures written; goals failed (93 cells added against 60, 211 nets rerouted
       against 150, and the bench figures, which an ``--only`` run does not measure)

A partial run of the base's function checks at 744c0da's base sources (lock, design, bench,
coverage, mutants, gate-level) passed all six. One drawn mutant of the control logic survives
that did not exist before: ``occupied[0]`` held at 1 in the spatial engine. It differs only for
a region still invalid after reset, whose bitmap and PC fields hold their power-up values, and
the RTL testbench starts every flop at 0, so no port shows it there. It stays listed in the
README.

The clean ``make signoff``
--------------------------

R45 (base), R46 (final) and R47 (ECO) are the three sign-off runs of one ``make signoff`` in a
fresh clone of 744c0da, with an empty build folder and an empty HOME, and with the release bars
(``--release``, new in ``make signoff`` at 97cdf19). The three layouts were built in turn and
then signed off side by side with 5 cores each, the ECO's run 20 minutes after the others.

The netlists, the ECO's logic patch and the routed DEFs are byte for byte those of the record
runs:

.. list-table::
   :header-rows: 1

   * - Result
     - SHA-256
   * - base netlist
     - ``e3ccd9a108feb151813ad61551837dbd8d372aacecc09fdf00f23865ecda31f2``
   * - base routed DEF
     - ``62ce0bfd0fe037bdbe9e608870b29bf019e299c66c389dbb6f0513e2c43d2b2b``
   * - final netlist
     - ``adad3ae2b42937456210d3df75c36cf4d00fe7d0c1bffb65da835e33f3d8b680``
   * - final routed DEF
     - ``f84a4345cbabf959ddad3aa51e4f2b134489fb12f8b59ba4df8ca670aa9c6f0e``
   * - ECO logic patch
     - ``5e939ae52d2093bb7b6e2d7ac6dd85a72c9322714ab4f05bb51f295fa1ef2087``
   * - ECO routed DEF
     - ``23a0f1455a6e04281d037a944ee0ce32e166fc79e3fffe96f9398fa14bf450f5``

The make run ended with 4 steps passed and 5 failed:

::

  === flow passed in 157 s
  === flow-final passed in 136 s
  === flow-eco1 passed in 332 s
  === signoff-run failed in 2492 s
  === own-checks passed in 189 s
  === signoff-run-final failed in 2046 s
  === own-checks-final failed in 223 s
  === signoff-run-eco1 failed in 3177 s
  === own-checks-eco1 failed in 255 s

- R45, base: SIGNOFF FAIL, 27 checks passed. Mutants and gate-level failed because the machine
  killed the compiler of their bench builds (``c++: fatal error: Killed signal terminated
  program cc1plus``) while three sign-off runs shared its 47 GB. Setup +30.1 ps, hold
  +11.0 ps and the other figures equal R42's.
- R46, final revision: the compiler of its activity build was killed in the same way, and
  then the whole run. Its own checks passed but for the floorplan check, which reads 59.7% of
  the core on the routed layout against its band of 54% +/- 5 (55.3% at the floorplan, 57.1%
  placed).
- R47, ECO: SIGNOFF FAIL, 29 checks passed, goals failed on 93 cells added and 211 nets
  rerouted, which stand in the pending list. Coverage 99.6% and 97.9%, mutants 27 of 30 and
  20 of 20, static drop 1.10% (VSS). The own floorplan check reads 59.8% placed and routed.
  A drawn mutant survives that release 1.2's draw did not hold: bit 4 of the clearing index held
  at 0 where table clearing clears each entry's distance flag.

The side-by-side sign-off was new in this release (commit 97cdf19). ``make signoff`` runs the
levels one after another again (commit e65f438), as in release 1.1's clean run. The sign-off
runs of the base and the final revision were started again in the same clone with make's own
targets, the base with the machine's out-of-memory killer pointed at it first:

- R48, final revision, ``make signoff-run-final``: started at 21:32 beside the ECO's run. When
  this record was written it had passed 19 checks (lock, placement, grid, size, structure,
  design, frozen, LVS, crossings, equivalence, macros, power, IR, parasitics, electrical,
  slack, corners, bench and coverage) and had not ended; mutants, gate-level, routing, DRC and
  the rest had no verdict yet.
- R49, base, ``make signoff-run``: the first restart, beside R48, was killed when memory ran
  out; so was the second. The third, started when R48's simulator builds had eased, had passed
  14 checks when this record was written and had not ended.

A partial run of the base's function checks at cd9ca64 (same base sources as 744c0da) passed
bench, coverage (99.7% and 98.5%), mutants (28 of 30 and 19 of 20) and gate-level, so the
base's function is checked, but not in the clean clone.

Our own checks on the base passed (four-state reset, scan shift through 8 chains, clock
report, SLVT share 7.47%, floorplan with 50.5%, 52.1% and 54.1% utilization). On the final
revision and the ECO every own check passed but the routed utilization.

.. image:: images/r43-final-routed.png
   :width: 500

The routed final revision (R43). The base (R42) is in ``images/r42-base-routed.png``.

The verdict lines of each run are in ``runs/excerpts``.
