R28 first functional ECO with the remapped patch, and its release run
======================================================================

R28 lays the first functional ECO of the final revision again from a better logic patch, and
runs the ECO's sign-off configuration whole with the release bars on that layout. It replaces
the layout of R26, whose repair buffers missed the ECO's own size goals. The start is the same:
the final revision's routed database after its timing ECO (the layout of R17 and R22), which
nothing here builds again.

.. image:: images/r28-eco1-cells.png
   :width: 500

The 53 new cells are drawn in black: the stride window flags beside the two stride banks
between the first two macro columns, the shared stream flag logic beside them, and the two
stream window gates beside the stream generators near the top edge.

Cause of the missed goals in R26
--------------------------------

The patch of R26 copied the resynthesized gates as they were, reusing start nets by signature.
The start layout drives the stream window net ``_043762_`` of channel 0 with one gate,
``_099373_ = OR2x2(_043540_, _043760_)``. The resynthesized netlist computes the new window net
positive, from the complements of those two nets, and the start layout drives the sinks with its
complement, so the copy became an AO21 on ``_043541_`` and ``_043761_`` followed by an inverter
that drives the nine sinks. ``_043761_`` is the output of the inverter ``_099372_``, which is why
the path in R26 ran through ``_099372_`` at 950 ps: three stages (the start inverter, the AO21,
the new inverter) stood where the start layout has one, and they added 131 ps in front of the
position adders. Sizing could not make that up, and the repair's 9 buffers broke both goals.

The same copy left other gates larger than their function: an AO221 with one net on A1 and A2,
an AO32 with one net on A2 and A3, and two OA211 gates whose only sink was a new inverter.

The patch script
----------------

``scripts/functional_patch.py`` now maps each copied gate again from the library by its truth
table, after the substitutions and before the sweep (commit 6accd9f):

- a gate that carries one net on two pins, or does not depend on a pin, is mapped on its
  distinct inputs (5 gates);
- a new gate whose only sink is a new inverter is replaced, together with that inverter, by the
  dual gate of the complemented inputs, where each complement is at hand: a start net whose
  driver is an inverter gives its input, a start net with the complementary signature gives
  that net, a new inverter gives its input, and a new gate with no other sink is itself mapped
  inverted (3 gates);
- otherwise by the inverting gate of the same inputs, and an input inverter with no other sink
  is taken into the gate that reads it (none applied here).

Masters come only from those the layout may use (``DONT_USE_CELLS`` of the flow), preferring
the threshold voltage and drive of the copied gate. The stream window net of channel 0 is now
``eco1_cell_55 = OA21x2(_043540_, _043760_, eco1_net_58)`` on the same two start nets as the
removed OR2, with the flag's AO32 (which carried one net on two pins) mapped as an AOI22 to give
the complement. The patch holds 53 cells, 15 of them inverters on reused start nets (R26: 56 and
16), and removes the same three start cells.

::

  remap: 5 gates on fewer pins, 0 output inverters taken into an inverting gate, 3 into the dual
         gate of complemented inputs, 0 input inverters taken in
  patch: 53 cells added (15 inverters on reused nets), 3 removed, 68 start nets reused, 53 nets
         added, 3 nets deleted
  check: all 26548 endpoints agree under a second stimulus of 262144 patterns

The script's closing check simulates the patched start netlist against the resynthesized one at
every register input and output port. It was seen to fail on a bad remapping: with the dual
gate's table left uninverted in a copy of the script, the same inputs gave

::

  error: 124 endpoints still differ after the patch, such as
         [('u_addr_gen.g_stream\\[1\\].l1_multiple\\[0\\]$_DFF_P_', 'D'), ...]

and exit 1 (``runs/excerpts/r28-remap-fault.txt``). The simulation only screens the patch; the
proof is sign-off's equivalence of the routed netlist to the ECO's synthesized netlist and RTL.

Layout stage
------------

``make flow-eco1`` ran the unchanged stage of R26 (``flow/eco1.tcl``) on the new patch in 5
minutes 20 seconds, the patch derivation included. With every start cell locked it placed the
53 cells at the mean of the cells they connect, routed incrementally and filled again. At global
route every path through the new cells met timing, so the repair step had nothing to mend and
added no cell:

::

  eco1 before slow: setup 14.46 ps (total 0.00), hold 31.39 ps (total 0.00)
  eco1: 53 cells added, 3 removed, 124 nets rerouted
  eco1 global_route slow through the new cells: setup 21.70 ps, hold 141.32 ps
  eco1 global_route fast through the new cells: setup 498.79 ps, hold 58.19 ps
  eco1 after slow: setup 14.46 ps (total 0.00), hold 31.43 ps (total 0.00)
  eco1 after fast: setup 353.47 ps (total 0.00), hold 12.06 ps (total 0.00)
  eco1 after slow through the new cells: setup 27.85 ps, hold 149.36 ps

The stage repeats exactly: with the ECO's flow folder emptied, ``make flow-eco1`` at commit
5039ea9 derived the same patch and wrote the same routed DEF in 3 minutes 49 seconds (SHA-256
of ``final.def`` 19d864fe..., of ``patch.tcl`` 813acfe5..., both equal to those of the layout
that R28 to R30 signed off).

The worst path through the new cells is the one that failed in R26, now through the OA21:

::

   46.70  930.17 ^ _099371_/Y (AO32x1_ASAP7_75t_SL)
   42.76  972.92 ^ eco1_cell_55/Y (OA21x2_ASAP7_75t_SL)
   15.00  987.92 v _099374_/Y (INVx2_ASAP7_75t_SL)
   ...
  1290.10   data arrival time, u_addr_gen.g_stream[1].l1_position[4]
    27.85   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - R26 (kept layout)
     - R28
   * - cells in the patch
     - 56
     - 53
   * - repair buffers
     - 9
     - 0
   * - worst setup through the new cells, SS, router extraction
     - +20.5 ps
     - +27.85 ps
   * - cells added, removed, resized, moved (sign-off's frozen check)
     - 65, 3, 0, 0
     - 53, 3, 0, 0
   * - nets rerouted (sign-off's frozen check)
     - 153
     - 134
   * - goals: at most 60 cells added and 150 nets rerouted
     - missed
     - met
   * - router violations
     - 0
     - 0

The goals are those of R26, set from the estimate before the layout run, and are unchanged. A
run with ``--only frozen,goals`` on this layout counted 53 cells added and 134 nets rerouted,
and the two pending rows were removed (commit 367119f).

The ECO bench in separate processes
-----------------------------------

Each build of the ECO bench in Verilator took about 37 minutes in its one-thread conversion
(R27), and a whole run builds it six times. With sign-off's own command line and ``--stats``,
Verilator spent 2,411 of the ECO bench's 2,500 s of conversion, and 959 of the final bench's
1,001 s, in one pass, the gate optimization, on the one initial block that starts every run and
into which every run's tasks are inlined. A copy of the ECO bench with each run in an initial
block of its own converted in 64 s, 0.85 s of it in that pass.

The ECO bench patch ``eco/final_eco1/04-bench-processes.patch`` (commit 7e9ed0b) makes that
change: each run is its own process, entered only where ``+test`` names it (workload where none
does), with the same steps in the same order, and an unknown name still fails. The final
revision's released bench keeps its form. On the new patch the bench check passed 16 of 16 in
315 s on 8 threads (R25: 2,488 s on 4), with 7 cycles of latency and 2.0 loads a cycle, and the
twelve runs passed in the four-state simulator.

Own checks and hand-off
-----------------------

``make own-checks-eco1`` passed on this layout at commit 367119f (the bench patch that
followed touches no own check): the four-state reset run, the scan shift through all eight
chains of 1,512 flops, the clock report (register skew 38.8 ps at SS and 27.9 ps at FF, as the
final revision's), the SLVT share (5.67%) and the floorplan check (57.7% routed utilization,
macros, pins, grid, zone densities and chains).

``make handoff-final_eco1`` wrote the ECO's views in 42 s on four threads (commit ae633e8), and
``handoff-pins`` found its 391 LEF pins equal to the base's:

::

  ECO against base
  build/handoff/base/l1pf.lef: 391 pins
  build/handoff/final_eco1/l1pf.lef: 391 pins
  pins: 0 differences
  LEF PINS PASS

Release run
-----------

A whole run of ``signoff/l1pf_final_eco1.toml`` with ``--release`` on 8 threads at commit
7e9ed0b (the later commits 678be29 and ae633e8 change only CI and the hand-off rules) took 43
minutes 34 seconds, against more than 100 minutes for the part of R27 that ended, and passed
every check but one:

::

  PASS  frozen       9 of 9 items passed, 289 s
  PASS  slack        48 of 48 items passed, 384 s
  PASS  equiv        6 of 6 items passed, 564 s
  PASS  coverage     3 of 3 items passed, 867 s
  PASS  bench        16 of 16 items passed, 1527 s
  PASS  mutants      2 of 2 items passed, 2200 s
  PASS  ir           2 of 2 items passed, 2201 s
  PASS  goals        5 of 5 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for l1pf_final_eco1: run once with --record, and commit it
  SIGNOFF FAIL l1pf_final_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The release bars compare the main figures with the configuration's rows in
``runs/signoff.csv``, which only a run with ``--record`` writes, and the two options cannot be
combined. The record run and the release run that followed it are R29 and R30. The verdict
lines of this run are in ``runs/excerpts/r28-eco1-release-verdicts.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final revision, R24 (as R22)
     - ECO, R28
   * - setup slack, SS, sign-off
     - +26.3 ps, ``u_obs_stage.ld0_pc_s0[24]`` to
       ``g_bank[0].u_train_bank.buffer_confirmed[6][1][4]``
     - +26.3 ps, the same path
   * - hold slack, FF, sign-off
     - +11.5 ps, ``u_filter.g_channel[1].request[0]`` to
       ``u_filter.g_channel[1].skid_request[6]`` (scan input)
     - +11.5 ps, the same path
   * - worst setup through the new cells, SS, router extraction
     - 
     - +27.85 ps to ``u_addr_gen.g_stream[1].l1_position[4]``
   * - frozen: pins, pin order, outline, placement, clock tree, M8, V8 and M9
     - against the base: pins, pin order, outline
     - 0 changes but the 3 swept cells under ``except``
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 53, 3, 0, 0; 134 (goals 60 and 150, met)
   * - coverage, lines and branches
     - 99.5% and 98.1%
     - 99.5% and 98.1%
   * - mutants, all and control logic
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (the same two survivors as the final revision's)
   * - power on the workload, TT
     - 91.99 mW
     - 92.12 mW
   * - static drop, VDD and VSS, 16 um pads
     - 1.09% (VSS)
     - 0.82% and 1.09%
   * - cell area (standard cells)
     - 11,233.9 um2
     - 11,239.1 um2
   * - routed wire length
     - 580,490 um
     - 581,117 um

The worst paths of the block are those of the final revision: the new cells sit on the stream and
stride generators' load paths, which keep more slack at the sign-off extraction.

Not checked
-----------

- The DRC deck ran on a sample of the die's windows, and nothing makes it cover the new cells.
- The patch script's closing simulation only screens the patch; the proof is sign-off's
  equivalence checks (``equiv`` and ``rtl``), which passed.
- The remapping chooses masters by function, threshold voltage and drive, not by timing; it
  met timing here without repair, and the stage's repair of the new cells stays in place for a
  patch where it does not.
