R50 to R59 release 1.4, the final revision's hold repair and port buffers, and the ECO's size
==========================================================================================

Release 1.3 was not signed off for three reasons (record of R42 to R49): the ECO added 93
cells and rerouted 211 nets against its goals of 60 and 150, the own floorplan check read
59.7% routed utilization on the final revision and 59.8% on the ECO against the band of 54%
+/- 5, and the clean ``make signoff`` ran out of memory with the levels side by side. Release
1.4 keeps the RTL and the benches of release 1.3. It changes the ECO stage's repair and the
final revision's hold repair and holds its port buffers, lays out the final revision and the
ECO again, and signs off all three levels with the release bars.

The ECO's repair
----------------

Of the 42 buffers of R44, 41 came from one buffering step of the stage's second repair, and
36 of them sat in the stream engine's own logic around ``u_stream.s3_target`` (x from 204 to
215 um): with the start cells held, the repair could not size them, so it split their nets
instead. The patch only adds one gate to those paths (the OR of the widening flag into
``full_window``), and they missed by 23 ps after the new cells were sized.

The stage now repairs in three steps, each only where the step before left a miss:

1. the new cells are sized, with every start cell held (as before);
2. the start cells of the worst failing path are swapped to SLVT, one path a round. A swap
   keeps the cell's footprint, place and pins, so no wire changes. The repair's own
   threshold-swap step was tried first and swapped 5,870 cells in one round, so the stage
   swaps along the path itself;
3. buffers, on the new nets alone: every start net whose pins did not change is held.

A start cell may now change its threshold voltage, never its size, and the stage stops if one
does. The first trial made the swaps with the incremental global route open, and the router
then took the wires off every net of a swapped cell: 28 of the 35 nets that changed without a
change of pins were nets of the 18 swapped cells. The swaps are now made with the incremental
route closed. On the final layout of release 1.3 (the start of R44):

.. list-table::
   :header-rows: 1

   * - ECO stage on the final layout of 744c0da
     - Cells added
     - Nets changed (sign-off's count)
     - Setup after repair, global route
   * - release 1.3 (R44)
     - 93
     - 211
     - +11.4 ps
   * - swaps with the route open
     - 52
     - 164
     - +9.1 ps
   * - swaps with the route closed
     - 52
     - 136
     - +9.1 ps

One round of 18 swaps closed setup there. The remaining 7 changed nets without new pins are
short moves that the detailed router made beside new cells, although those nets were held
with dont_touch. The goals count a net that no longer exists too: the output nets of the cells
that the patch removes.

The final revision's utilization
--------------------------------

Hold repair put 5,057 cells (404 um2, 1.6% of the core) into the final revision's layout of
release 1.3. Following each chain of hold cells to its end:

.. list-table::
   :header-rows: 1

   * - Chains of hold cells ending at
     - Count
   * - scan inputs (SI) of flops, the shift paths
     - 3,650
   * - data inputs (D) of flops
     - 373
   * - register file inputs
     - 679 (3 of them also at logic)
   * - logic
     - 352

Most of the padding is on the scan chains, where a flop's output reaches the next flop's scan
input through almost no wire. The platform's ``*xp*`` pattern bars the delay cells HB1xp67 to
HB4xp67 along with the weak gates. Two trials of the final revision's layout freed them, one
with the hold margin of 15 ps and one with 10 ps:

.. list-table::
   :header-rows: 1

   * - Final revision
     - Hold cells (area)
     - Routed utilization
     - Timing ECO stage, setup (SS) and hold (FF)
   * - release 1.3 (R43)
     - 5,057 (404 um2)
     - 59.7%
     - +9.5 ps, +10.5 ps
   * - delay cells, 15 ps
     - 5,138 (312 um2)
     - 58.9%
     - +26.3 ps, +11.1 ps
   * - delay cells, 10 ps (kept)
     - 3,739 (227 um2)
     - 58.6%
     - +27.6 ps, +7.9 ps

The first leaves the ECO at about 59.0%, at the edge of the band, so the second was kept
(flow settings of the final revision). Sign-off reads +8.3 ps of hold at FF on it (R50),
3.6 ps less than release 1.3. The repair of that layout also uses a clock inverter
(CKINVDCx20) on data nets, one of them on scan chain 2, and the floorplan check's chain tracer
stopped there: it now follows CKINV cells as it follows buffers and inverters. The scan shift
simulation of the own checks shifts every chain through the routed netlist.

Port buffers
------------

The first release runs of the new layouts, R53 (final) and R54 (ECO) in a clean clone of
d7fcfff, failed one item of the electrical check:

::

  FAIL  electrical   12 of 13 items passed, 285 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: fabric_rst_n

Placement had put a buffer (``load_slew9498``) between ``fabric_rst_n`` and its two
synchronizer flops. It is in ``3_place`` and gone in ``4_cts``: the setup repair after the tree
removed it. The final revision's tree hook (``flow/final_post_cts.tcl``) now marks every
buffer, delay cell and inverter on a signal port's net dont_touch before that repair (360
cells), and the mark stays in the database for the later stages. The base's hook is
unchanged and its port buffers all stand (R52). R53's bench compiler was also killed when
memory ran out beside R54, so the final revision's release run now runs its bench alone and
the ECO's run starts after it. R53 and R54 passed every other check that they reached,
coverage, mutants, gate-level, DRC, LVS and IR drop among them.

The layouts of release 1.4
--------------------------

With the port buffers held, the final revision's routed layout holds 58.5% of the core and the
timing ECO reads +19.4 ps setup and +7.4 ps hold. On it the derived patch adds 52 cells and
removes 2 (``_098527_`` and ``_101618_``, the ``[frozen]`` exceptions). It missed setup after
global routing, and sizing the new cells closed it, so no start cell was swapped and no buffer
added:

::

  eco1: 52 cells added, 2 removed, 120 nets rerouted
  eco1 sizing slow: setup 13.77 ps (total 0.00), hold 23.94 ps (total 0.00)
  eco1: 0 start cells changed threshold voltage
  eco1 after slow: setup 19.44 ps (total 0.00), hold 22.16 ps (total 0.00)
  eco1 after fast: setup 334.35 ps (total 0.00), hold 7.38 ps (total 0.00)

Sign-off counts 52 cells added, 2 removed, 0 resized or moved, and 130 nets rerouted (R56),
within the goals of 60 and 150. The pending list is empty. The intermediate layout of
284465b (R50, R51) gave 51 cells and 126 nets.

.. image:: images/r56-eco1-cells.png
   :width: 600

The ECO's routed layout in R56 (the ECO's new cells in black), and the final revision's routed
layout in R55:

.. image:: images/r55-final-routed.png
   :width: 600

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Final revision, release 1.3 (R43)
     - Final revision, R55
     - ECO, release 1.3 (R44)
     - ECO, R56
   * - setup at SS
     - +17.0 ps
     - +27.0 ps
     - +17.0 ps
     - +27.0 ps
   * - hold at FF
     - +11.9 ps
     - +8.2 ps
     - +12.1 ps
     - +8.2 ps
   * - cell area
     - 11,751.5 um2
     - 11,435.8 um2
     - 11,759.4 um2
     - 11,440 um2
   * - power on the workload at TT
     - 93.41 mW
     - 93.10 mW
     - 93.50 mW
     - 93.18 mW
   * - routed utilization, own check
     - 59.7%
     - 58.5%
     - 59.8%
     - 58.5%
   * - ECO: cells added, nets rerouted
     -
     -
     - 93, 211
     - 52, 130

- R50 and R51, at 284465b: record runs (``--record --only`` size, placement, routing, power,
  slack, constrained, exceptions and frozen, with goals for the ECO) of the layout before the
  port buffers were held, which wrote its figures to ``runs/signoff.csv``: setup +36.8 ps,
  hold +8.3 and +8.2 ps, cell area 11,451 and 11,456 um2, power 93.18 and 93.25 mW. R51's goals check passed the three size goals and failed only
  on the bench figures, which a run without the bench does not measure. Excerpts in
  ``runs/excerpts/r50-final-record-verdicts.txt`` and ``r51-eco1-record-verdicts.txt``.
- R52, the base in a clean clone of 9b554cf with an empty HOME (``make signoff-run
  own-checks``, release bars, 6 threads, 40 minutes): SIGNOFF PASS, 29 checks, and every own
  check passed. Setup +30.1 ps, hold +11.0 ps, coverage 99.7% and 98.5%, mutants 28 of 30 and
  19 of 20, drop 1.05%, 60,299 cells, figures equal to R42. The three survivors are those
  listed in the README. The floorplan check's chain tracer changed after 9b554cf, and the new
  one passes on R52's layout.
- R53 and R54, the final revision and the ECO in a clean clone of d7fcfff, side by side with
  8 threads each (release bars): SIGNOFF FAIL. Both failed electrical on ``fabric_rst_n``
  (above); R53's bench compiler was killed when memory ran out, so its goals and record
  checks had no bench figures; R54 passed 29 checks, goals among them. Excerpts in
  ``runs/excerpts/r53-r54-release-verdicts.txt``.
- R55 and R56, at 6de163f: record runs of the layouts with the port buffers held, as R50 and
  R51. Excerpts in ``runs/excerpts/r55-final-record-verdicts.txt`` and
  ``r56-eco1-record-verdicts.txt``.
- R57, the final revision in a clean clone of c423235 with an empty HOME (``make
  signoff-run-final own-checks-final``, release bars, 8 threads, its bench alone): SIGNOFF
  PASS, 30 checks. Setup +27.0 ps, hold +8.2 ps, coverage 99.6% and 97.9%, mutants 28 of 30
  and 20 of 20 (the two survivors of every revision), drop 1.10%, figures equal to R55. The
  flow in that clone rebuilt the base's, the final revision's and the ECO's layouts and both
  netlists byte for byte the same as the working checkout's. Own checks: reset-x, scan shift
  through 8 chains, clock report (39.5 ps register skew at SS, 23.3 ps at FF), SLVT share
  10.10% and the floorplan check (55.3%, 57.2% and 58.5%) pass. Excerpt in
  ``runs/excerpts/r57-final-release-verdicts.txt``.
- R58, the ECO in the same clone, started once R57's bench had run: SIGNOFF FAIL when the disk
  filled with the build copies of this release's trials. Power, drop, coverage, gate-level,
  routing, mutants, rtl and bench could not write their files; the 14 checks before that
  passed. The copies were removed, and R57's own checks, cut by the same full disk after the
  chain tracing, were run again on the same build.
- R59, the ECO's whole run again in that clone: SIGNOFF PASS, 30 checks. Setup +27.0 ps, hold
  +8.2 ps, 52 cells added, 2 removed, 130 nets rerouted, coverage 99.6% and 97.9%, mutants 27
  of 30 and 20 of 20 (the third survivor is bit 4 of the clearing index in the distance-flag
  clear, which no port can show, see the README), drop 1.10%, figures equal to R56. Its own
  checks pass: reset-x, scan shift, clock report (39.5 and 23.3 ps), SLVT share 10.09% and the
  floorplan check (58.5%). Excerpt in ``runs/excerpts/r59-eco1-release-verdicts.txt``.

Unchecked and weak
------------------

- Global routing of the final layout ends with 4 overflowed gcell edges (1 in release 1.3);
  detailed routing is clean and sign-off's routing check passes.
- The final revision's hold at FF falls to +8.2 ps (R55). The flow's own extraction read
  7.4 ps.
- On release 1.3's start, 7 nets that the router moved beside new cells were held with
  dont_touch, which the router did not honour for short moves.
- The base's layout was signed off at 9b554cf (R52). Up to the release commit its sign-off
  inputs are unchanged; the flow's make include changed, which lays the base out again, and it
  came out byte for byte the same.
- The ECO stage's swap step did not run on the new start. It ran only on release 1.3's final
  layout, which make builds at 744c0da. Its stop on a resized start cell was seen to fail once:
  the first trial used the repair's own threshold-swap step, which also resized 32 start
  cells, and the stage stopped with FLW-0773.
