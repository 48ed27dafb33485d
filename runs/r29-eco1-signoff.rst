R29 and R30 sign-off of the first functional ECO
=================================================

R29 and R30 are whole runs of ``signoff/l1pf_final_eco1.toml`` on 8 threads, on the ECO layout
of R28 (the final revision's routed database with the remapped logic patch: 53 cells added, 3
removed, 134 nets rerouted). The command writes the configuration's figures into
``runs/signoff.csv`` only in a run with ``--record``, and a run with ``--release`` compares its
main figures with them, so the two could not be one run.

.. image:: images/r28-eco1-cells.png
   :width: 500

The new cells of R28 are drawn in black, beside the stride banks between the first two macro
columns and beside the stream generators near the top edge.

R29, with ``--record``
----------------------

R29 ran at commit ae633e8 and took 38 minutes. It ended SIGNOFF PASS with 29 checks passed, and
wrote the configuration's 15 figures into ``runs/signoff.csv`` (commit 0168ad1):

::

  PASS  lock         2 of 2      PASS  placement    4 of 4      PASS  grid         7 of 7
  PASS  size         2 of 2      PASS  structure    7 of 7      PASS  design      14 of 14
  PASS  frozen       9 of 9      PASS  lvs          7 of 7      PASS  parasitics   3 of 3
  PASS  electrical  13 of 13     PASS  slack       48 of 48     PASS  corners     11 of 11
  PASS  macros       7 of 7      PASS  crossings    6 of 6      PASS  equiv        6 of 6
  PASS  coverage     3 of 3      PASS  power        4 of 4      PASS  bench       16 of 16
  PASS  ir           2 of 2      PASS  routing      6 of 6      PASS  rtl          6 of 6
  PASS  drc          3 of 3      PASS  exceptions   3 of 3      PASS  constrained 19 of 19
  PASS  clocks      16 of 16     PASS  sdc         21 of 21     PASS  gatesim     24 of 24
  PASS  mutants      2 of 2      PASS  goals        5 of 5
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS l1pf_final_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +26.3 ps at SS and hold +11.5 ps at FF, 66,876 cells at synthesis, cell area
11,239.1 um2, wire length 581,117 um, 92.12 mW on the workload at TT, 7 cycles of latency and
2.0 loads a cycle. The goals passed at 53 cells added (at most 60) and 134 nets rerouted (at
most 150). The verdict lines and notes are in ``runs/excerpts/r29-eco1-record-verdicts.txt``.

R30, with ``--release``
-----------------------

R30 ran at commit 0168ad1, which holds R29's figures, and took 35 minutes. With the release
bars it ended SIGNOFF PASS with 30 checks passed; nothing is pending:

::

  PASS  frozen       9 of 9 items passed
          note: placement: frozen.except allows 3 changes
  PASS  slack        48 of 48 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS l1pf_final_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

- frozen: pins, pin order, outline, placement, clock tree, M8, V8 and M9 with 0 changes beyond
  the three swept cells under ``except`` (``_099373_``, ``_099390_``, ``remap10392``, the old
  drivers of the three stream window nets);
- goals: 53 cells added (at most 60), 134 nets rerouted (at most 150), latency 7 cycles, 2.0
  loads a cycle, die 27,044 um2;
- coverage: 99.54% of lines (1,298 of 1,304) and 98.10% of branches (412 of 420), at least 90%;
- mutants: 28 of 30 over all modules (93.3%, at least 85%) and 20 of 20 in control logic; the
  two survivors are the final revision's and the base's (the ``COUNTER_CLEAR`` decode during
  table clearing and the age written by table clearing, record of R18);
- drop: 0.82% on VDD and 1.09% on VSS with 16 um pads (at most 3%);
- record: each of the 15 main figures equal to R29's row.

The verdict lines and notes are in ``runs/excerpts/r30-eco1-release-verdicts.txt``.

Against the final revision
--------------------------

The worst paths are those of the final revision, and the figures that the ECO changes are
small:

.. list-table::
   :header-rows: 1

   * - Figure
     - Final revision, R24 (as R22)
     - ECO, R30
   * - worst setup, SS: ``u_obs_stage.ld0_pc_s0[24]`` to
       ``g_bank[0].u_train_bank.buffer_confirmed[6][1][4]``
     - +26.3 ps
     - +26.3 ps
   * - worst hold, FF: ``u_filter.g_channel[1].request[0]`` to
       ``u_filter.g_channel[1].skid_request[6]`` (scan input)
     - +11.5 ps
     - +11.5 ps
   * - worst setup through the new cells, SS, router extraction (record of R28)
     - 
     - +27.85 ps to ``u_addr_gen.g_stream[1].l1_position[4]``
   * - cells at synthesis
     - 67,414
     - 66,876 (the ECO's RTL; the layout keeps the final's cells and adds 53)
   * - cell area, wire length
     - 11,233.9 um2, 580,490 um
     - 11,239.1 um2, 581,117 um
   * - power on the workload, TT
     - 91.99 mW
     - 92.12 mW

Own checks
----------

``make own-checks-eco1`` passed on this layout (record of R28, commit 367119f): the floorplan
check, the four-state reset run, the scan shift through all eight chains, the clock report and
the SLVT share.
