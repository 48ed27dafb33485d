==============================
Luzhou-L1PF integration notes
==============================

Luzhou-L1PF is a hardened block, one instance in each core and 128 on the die.
Its outline is 230.256 x 117.45 um, placed with the long side east-west, between the load-store unit on its
west side and the L1 data miss queue and L2 request port on its east side. The
parent receives the layout abstract, timing models, netlist, parasitics,
constraints and GDS of each revision. The final revision keeps the outline and
every pin of the base.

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
same.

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
50 um bump pitch. A parent that feeds the block through smaller pads, or at one
point on one strap per bump, must rerun the block's IR analysis with its own
feed points, because the current then crowds into a single strap.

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
  reset cuts, ends OKAY without a defined effect. Assert ``fabric_rst_n`` with
  the reset of the bus master where possible, and otherwise have software
  repeat any access that was in flight across the reset.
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

Both resets must be held inactive during shift, because the reset synchronizer
flops are not on the chains. After a scan test the parent asserts both resets
before functional use.
