R27 whole sign-off run of the first functional ECO
===================================================

R27 is one whole run of ``signoff/l1pf_final_eco1.toml`` at commit 3bef56b on 8 cores,
with ``--record``, on the ECO layout of R26 (the final revision's routed database with the
logic patch, 65 cells added and 3 removed). The command writes the record only in a run of its
own, so this run could not also take the release bars.

.. image:: images/r26-eco1-cells.png
   :width: 500

The new cells are drawn in black: the stride window flags beside the two stride banks, between
the first two macro columns, and the stream window flags beside the stream generators near the
top edge.

::

  PASS  lock         2 of 2      PASS  placement    4 of 4      PASS  size         2 of 2
  PASS  grid         7 of 7      PASS  structure    7 of 7      PASS  design      14 of 14
  PASS  frozen       9 of 9      PASS  lvs          7 of 7      PASS  electrical  13 of 13
  PASS  parasitics   3 of 3      PASS  slack       48 of 48     PASS  corners     11 of 11
  PASS  macros       7 of 7      PASS  equiv        6 of 6      PASS  crossings    6 of 6
  PASS  routing      6 of 6      PASS  exceptions   3 of 3      PASS  rtl          6 of 6
  PASS  constrained 19 of 19     PASS  clocks      16 of 16     PASS  sdc         21 of 21
  PASS  drc          3 of 3      PASS  coverage     3 of 3      PASS  bench       16 of 16
  PASS  gatesim     24 of 24
          note: frozen placement: frozen.except allows 3 changes

The run had not ended when the session closed, more than 100 minutes in, and was stopped with it.
It had passed the 25 checks above, with antenna and rebuilt not applicable. Each build of the
ECO's bench in Verilator spends about 37 minutes in its one-thread conversion and 10 in its
compile, and the run makes six of them (bench, coverage, mutants, activity and the two
gate-level runs). The bench passed every run, the review cases of DR-46 to DR-52 among them,
with 7 cycles of latency and 2.0 loads a cycle, the gate-level runs passed on the synthesized
and the routed netlists, and coverage passed its items with the release bars of 90%. Mutants,
power, drop, goals and record have no verdict from R27, and ``runs/signoff.csv`` holds no
figures of the ECO. The goals would have failed on the two rows in ``signoff/pending``.

Against the final revision
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Final revision, R24 (as R22)
     - After ECO 1, R27
   * - setup slack, SS, sign-off
     - +26.3 ps
     - +26.3 ps
   * - hold slack, FF, sign-off
     - +11.5 ps
     - +11.5 ps
   * - frozen: pins, pin order, outline, placement, clock tree, M8 and M9
     - against the base: pins, pin order, outline
     - 0 changes but the 3 swept cells under ``except``
   * - equivalence of the routed netlist to the ECO's synthesized netlist and RTL
     - pass
     - pass
   * - DRC, LVS, routing
     - pass
     - pass

The worst paths are those of the final revision. The ECO's new cells sit on the stream and
stride generators' load paths, which keep more slack at the sign-off extraction than the
paths that set the block's worst figures:

.. list-table::
   :header-rows: 1

   * - Path
     - R24
     - R27
   * - worst setup, SS: ``u_obs_stage.ld0_pc_s0[24]`` to
       ``g_bank[0].u_train_bank.buffer_confirmed[6][1][4]``
     - +26.3 ps
     - +26.3 ps
   * - worst hold, FF: ``u_filter.g_channel[1].request[0]`` to
       ``u_filter.g_channel[1].skid_request[6]``
     - +11.5 ps
     - +11.5 ps
   * - worst path through the new cells, SS (router's extraction, record of R26)
     - 
     - +20.5 ps to ``u_addr_gen.g_stream[1].l1_position[4]``

Own checks
----------

``make own-checks-eco1`` passed on the same layout at commit 0b54b88: the floorplan check,
the four-state reset run, the scan shift through all eight chains, the clock report and the
SLVT share (record of R26).

Open
----

- The two goals of the ECO's size, 60 cells added and 150 nets rerouted, are missed at 65 and
  153 and stand in ``signoff/pending`` (record of R26).
- R27 did not end, so the ECO's mutants, power, drop and record were not judged at its
  commit, and no run with the release bars was made on the ECO. The ECO bench's twelve runs
  pass in the four-state simulator at 3bef56b, and its first version passed bench, coverage
  (99.5% and 98.1%) and mutants (28 of 30, 20 of 20) in R25.
