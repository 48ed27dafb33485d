==============================
Luzhou-L1PF integration notes
==============================

Luzhou-L1PF is a hardened block, one instance in each core and 128 on the die.
Its outline is 230.256 x 117.45 um, placed with the long side east-west, between the load-store unit on its
west side and the L1 data miss queue and L2 request port on its east side. The
parent receives the layout abstract, timing models, netlist, parasitics,
constraints and GDS of each revision and of the final revision's first
functional ECO. The final revision and the ECO keep the outline and every pin
of the base.

Views
=====

Each revision is handed over as one set of views in a folder of its own,
``build/handoff/base`` and ``build/handoff/final``, and the ECO, which release
1.1 delivers, in ``build/handoff/final_eco1``. The base and final sets are
taken from the routed database after the timing ECO, and the ECO's set from
the database after its own ECO stage. Each is the layout that sign-off reads,
and all three read the same constraints. Every file is named ``l1pf``, with
its corner or mode added where it has one.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Make target
     - Builds
     - Rests on
   * - ``handoff-base``
     - every view of the base revision
     - the base layout in ``build/flow/l1pf``, which ``make flow`` builds
       first where needed
   * - ``handoff-final``
     - every view of the final revision
     - the final layout in ``build/final/flow/l1pf``. The target fails while
       that folder has no routed database.
   * - ``handoff-final_eco1``
     - every view of the ECO
     - the ECO's layout in ``build/final_eco1/flow/l1pf``, which ``make
       flow-eco1`` builds. The target fails while that folder has no routed
       database.
   * - ``handoff-pins``
     - the pin comparison below
     - the abstract LEF of the base, the final revision and the ECO
   * - ``handoff``
     - all four
     -

``HANDOFF_RESULTS_base``, ``HANDOFF_RESULTS_final`` and
``HANDOFF_RESULTS_final_eco1`` point a set at another layout folder, such as a
build in another checkout.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 36

   * - View
     - Files
     - Corners or modes
     - Rests on
   * - routed database
     - ``l1pf.odb``, ``l1pf.def``
     -
     - the router's own database after the ECO stage (the timing ECO of the
       base and final revisions, or the ECO's own stage), and a DEF written
       from it for other tools
   * - GDS
     - ``l1pf.gds``
     -
     - the merged layout of the flow. The twelve register file cells in it
       are empty, because the kit has no layout for them.
   * - abstract LEF
     - ``l1pf.lef``
     -
     - pins, supply straps and obstructions of the routed block
   * - netlist
     - ``l1pf.v``
     -
     - the routed netlist of that database, without fill and tap cells
   * - Liberty
     - ``l1pf_slow.lib``, ``l1pf_typical.lib``, ``l1pf_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, functional mode
     - a timing model of the block at each corner, written with that corner's
       extraction and the register file's typical view
   * - SPEF
     - ``l1pf_slow.spef``, ``l1pf_typical.spef``, ``l1pf_fast.spef``
     - slow, typical, fast
     - the kit's extraction rules, which hold a single model
   * - SDC
     - ``l1pf_func.sdc``, ``l1pf_shift.sdc``
     - ``func``, ``shift``
     - the constraints that sign-off reads in each mode, with the routed tree
       at the slow corner

The register files have a typical Liberty view only, which stands for every
corner with a 10% derate either way. Every path through a register file, and
with it the timing of the block at every corner, is therefore an estimate.

Each timing model is written in a session that holds only its own corner's
libraries, because a model written with several corners loaded takes the slow
corner's clock-to-output, which would hide hold misses at the parent. The port
drivers of the constraints are left out of the models, since a model can count
the clock port's driver into every arc and the parent times its own drivers.
The models are of the functional mode, so ``scan_en`` has no arcs in them.
They also leave out the bounds on the paths between the two clocks, which all
lie inside the block, so no port path of the models needs them. The library of
each model is named after its set and corner (``l1pf_base_slow``,
``l1pf_final_eco1_slow``), and the cell is ``l1pf`` in every set.

Each corner's SPEF is extracted in that corner's session. The kit has one set of
extraction rules, which sign-off also uses at every corner, so the three files
differ only in rounding.

The SDC files are written from the constraints with the drivers and loads that
sign-off uses, and name no library, so they can be read at any corner. The port
budgets in them count from one register whose clock arrival at the slow corner
is nearest the mean of its tree. That register's clock pin is named as the
reference pin, so a parent that reads the file on its own netlist must add the
instance path.

``make handoff`` also compares the abstract LEF of the final revision and of the
ECO with the base's. Each must have the same outline and the same pins, each
with the same direction, use, layers and shapes. Any difference fails the
target, and the pins that differ are listed in ``build/handoff/lef_pins.txt``.
Each run also moves one pin of a copy of the base LEF by 1 um along its edge
and fails if the comparison does not report it.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 42

   * - Edge
     - Ports
     - Layers
     - Position
   * - west
     - ``ld0_*`` and ``ld1_*`` (182 pins)
     - M4 (``ld0``), M6 (``ld1``)
     - along the edge from 3 um to 3 um short of its end, bit n of ``ld0``
       next to bit n of ``ld1``
   * - east
     - ``pf_l1_*`` and ``pf_l2_*`` (100 pins)
     - M4, M6
     - 50 um at the middle of the edge, facing the band between the macro
       rows
   * - north
     - ``ahb_*`` (86 pins), ``fabric_clk`` and ``fabric_rst_n``
     - M5
     - east 30% of the edge, above the bus slave
   * - north
     - ``core_clk``, ``core_rst_n`` and ``scan_en``
     - M5
     - middle of the edge
   * - north
     - ``scan_in[i]`` and ``scan_out[i]`` (16 pins)
     - M7
     - one pair over the middle of each eighth of the edge, above the strip
       that chain i is stitched in
   * - south
     - none
     -
     -

The block has 389 pins besides the supplies. The west pins sit about 1.2 um
apart on each of their two layers, and the east pins 1 um apart on each layer,
both far above the track pitch.

M8 and M9 carry only the power grid and signals use M1 to M7, so the parent
must not route signals over the block above M7.

The ``inflight_hit`` status bit that the final revision needs is already in the
base pinout, so the pin list, order and positions of the two revisions are the
same. The ECO keeps them.

Port budgets by mode
====================

The block is timed in two modes.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mode
     - Setting
     - Port budgets
   * - ``func``
     - ``scan_en`` = 0
     - as in *Ports* of the interface specification, against ``core_clk`` or
       ``fabric_clk``, which are asynchronous to each other
   * - ``shift``
     - ``scan_en`` = 1, both clocks from the tester at the shift rate
     - ``scan_in`` input and ``scan_out`` output 2.0 ns, minimum 0 ns. Every
       other port keeps its functional delay against the shift clock.

In both modes every input is driven by a ``BUFx2`` and every port carries a
4 fF load. These stand for the neighbour's flop and a short wire, so the
neighbour must launch the load observations and ``pf_lX_ready`` from a flop and
capture the requests in a flop, within the budgets. Every block port starts or
ends at a register inside the block, with no logic between the pin and the
register beyond buffering.

Clocks
======

``core_clk`` enters at the middle of the north edge and ``fabric_clk`` at its
east end. Both are built into trees inside the block from those pins, and the
timing models carry the insertion delay. The block assumes no phase relation
between the two clocks. If the parent derives ``fabric_clk`` from the core
clock, the block still treats it as asynchronous, and every crossing is
synchronized inside.

Power feed
==========

The M9 straps are the block's supply pins. They run north to south, 1.6 um wide,
every 5.4 um on each rail, with VDD straps from x 5.86 um and VSS straps from
x 3.16 um. We assume that the parent feeds them from bumps at a 50 um pitch for
each rail, in two rows at y 33.7 um and 83.7 um. The VDD columns stand at x 15,
65, 115, 165 and 215 um, and each VSS column 25 um east of a VDD column, which
leaves four VSS columns inside the outline.

Each bump is taken to land on a pad of at least 16 x 16 um that is joined to
every M9 strap of its rail beneath it. Such a pad covers two or three straps of
its rail. The block's IR run therefore holds each of those straps at the supply
over the 16 um under the pad, as squares of strap width listed in the power
sources of the sign-off configuration. A 16 um pad is at the small end for a
50 um bump pitch.

The block's own static drop depends on that feed, because M9 is thin and the
current crowds into a single strap when a bump feeds only one. Run R16
measured both feeds on the same layout with the sign-off command's IR check,
the single points taken by ``make ir-single-feed`` from the pad feed as the
strap nearest each bump's centre:

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
     - Left to the parent of the 3%
   * - 16 um pads, every strap beneath (the sign-off configuration)
     - 0.82%
     - 1.04%
     - 1.96%
   * - one point a bump on the nearest strap
     - 1.96%
     - 2.13%
     - 0.87%

The parent must therefore either land each bump on a pad of at least
16 x 16 um joined to every M9 strap of its rail beneath it, which keeps the
block within its 1.5% share, or hold its own drop to the bumps under 0.87%. A
parent with another feed reruns the block's IR analysis with its own feed
points.

The block's share of the 3% static drop, and the part left to the parent, are
derived in *Sizes and margins* of the specification.

Reset sequencing
================

Both resets are asserted asynchronously and released synchronously inside the
block, each through its own reset synchronizer. They can be asserted and
released in either order, and each can be asserted alone at any time.

- The clock of the domain must run while its reset is asserted, because every
  flop but the synchronizers takes a synchronous reset. A reset held for two
  cycles of its clock resets the whole domain.
- The request channels go idle at the first ``core_clk`` edge after
  ``core_rst_n`` falls.
- After ``core_rst_n`` is released, the block clears its tables (*Table
  clearing* in the specification) before it trains. Loads can be sent at any
  time and are ignored until then.
- During the core reset and the clearing every bus access ends with ERROR, so
  boot software retries an access until it ends OKAY before it writes the
  configuration.
- During a fabric reset the block holds ``ahb_hreadyout`` low, from the first
  ``fabric_clk`` edge after ``fabric_rst_n`` falls until its reset
  synchronizer releases the slave, so that the port accepts no transfer while
  its logic is in reset. Note that this departs from the usual AHB-Lite
  practice of ``HREADYOUT`` high in reset. The bus must tolerate a slave that
  stalls its data phase for the whole reset and up to four ``fabric_clk``
  cycles after it.
- A transfer whose address phase falls in a fabric reset, or that a fabric
  reset cuts, ends with the two-cycle ERROR response after release, without
  effect in the core, except that a cut write may or may not take effect.
  Assert ``fabric_rst_n`` with the reset of the bus master where possible, and
  otherwise have software repeat any access that was in flight across the
  reset.
- A fabric reset alone leaves the core prefetching with its configuration. The
  outcome of a transfer that either reset cuts is given in *Transfers cut by a
  reset* of the interface specification.

Scan
====

The block has eight chains, from ``scan_in[i]`` to ``scan_out[i]``, built as
*Scan and clock gating* in the specification describes. ``scan_en`` selects the
scan inputs of every scan flop and drives the test enable of every clock gate,
and it must be held at 0 in functional mode. Shift runs at 100 MHz, with both
clocks driven by the tester.

Both resets must be held inactive during shift, because the flops of the reset
synchronizers and of the clock-domain synchronizers have an asynchronous reset
and are not on the chains. After a scan test the parent asserts both resets
before functional use.
