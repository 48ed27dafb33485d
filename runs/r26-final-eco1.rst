R26 first functional ECO of the final revision
==============================================

The ECO gives each training bank a ``widened`` flag per engine in S3, set when the slot raises
an engine's distance or promotes it, and ORs it into the ``full_window`` of the stream and
stride triggers. The RTL change is the patch in ``eco/final_eco1``. ``make flow-eco1`` applies it
to the final revision's routed database after its timing ECO (R22's layout), places only new
cells and routes only the changed nets. Nothing of the final layout is built again.

.. image:: images/r26-eco1-cells.png
   :width: 500

The new cells are drawn in black. They sit beside the stride banks between the first two macro
columns and beside the stream generators of the address generator near the top edge.

Deriving the patch
------------------

Synthesis of the patched RTL is not structurally stable. It gives 66,876 standard cells against
the final revision's 67,414, and most gates differ, so the patch cannot be a difference of the
two netlists. ``scripts/functional_patch.py`` derives it by function instead, with registers
matched by name (both netlists take ``QN`` from their flops, so the polarity agrees):

- Both netlists are simulated for one cycle with the same values on every register, macro
  output and input port, and ``scan_en`` at 0. Each source takes a bias of 1/8 to 7/8 per
  block of 32 words, so wide AND and OR terms are set as well. Four rounds of 65,536 patterns
  give each net a signature.
- Endpoints whose signatures differ are the changed cones: 78 register inputs, 40 in the two
  stride generators and 38 in the two stream generators of ``u_addr_gen``, and nothing else.
- A start net whose function the change only widens takes the new function at its sinks. The
  stream endpoints differ under random stimulus in only a few patterns out of 262,144, so the
  search runs on random patterns followed by as many built from those few with a sixteenth of
  their source bits flipped. A candidate must be close to a new net on the random half and mend
  changed endpoints on the second half without breaking another endpoint.
- The new function is built by walking the resynthesized cone back from the new net. Every
  start net with the same signature is reused, one with the complementary signature gets an
  inverter, and any other gate is copied. Nets that are constant under the stimulus are never
  matched.
- Only sinks that reach a compared endpoint move to the new net. A sink that feeds only a scan
  input, directly or through a hold buffer, keeps the start net.
- Cells that drive nothing afterwards are swept, and the patched netlist is simulated again
  under fresh stimulus against the resynthesized one at every endpoint.

A first derivation copied every changed cone from its endpoint. It added 241 cells and removed
143, and after routing the stream positions failed setup by 67 ps through ten levels of copied
adders hung on a late start net (``_099372_``, 961 ps). Sizing the new cells alone mended 47 ps
of it. The substitutions replace that with five new nets:

.. list-table::
   :header-rows: 1

   * - Start net
     - Cone
     - Endpoints mended
   * - ``_011512_``, ``_011511_``
     - stride window flag of bank 0 and bank 1
     - 20 and 20
   * - ``_043762_`` (complement), ``_043768_``, ``_043779_``
     - stream window of channels 0 and 1
     - 18, 13 and 7

The patch then holds 56 new cells (16 of them inverters on reused nets), 56 new nets and 67
reused start nets, and removes three cells, the old drivers of the three stream nets.

Layout stage
------------

``flow/eco1.tcl`` reads ``build/final/flow/l1pf/eco/6_final.odb``, takes out all fill, applies the
patch inside an incremental global route and places each new cell at the mean of the cells it
connects to. Every start cell is locked around the legalizer, and the stage stops if a start cell
has moved or changed its master. Fill is put back after detailed routing. Where a gap kept its
width the same fill returns under the same name and place. The 122 fill cells that differ lie in
gaps that new or swept cells changed, and the stage lists them in ``6_0_eco1_removed.txt``. The
frozen comparison of placement does not count fill. M8 and M9 are not touched.

At global route the worst path through the new cells failed setup by 90 ps, from
``u_stream.s3_target[1][1]`` to ``u_addr_gen.g_stream[1].l1_position[4]``. The new window flag
(an AO21x2 and an INVx1 that drives the old net's sinks) follows the start logic up to
``_099372_`` at 950 ps and adds 131 ps before the position adder:

::

   41.05  949.60 v _099372_/Y (INVx3_ASAP7_75t_R)
   58.52 1008.12 v eco1_cell_55/Y (AO21x2_ASAP7_75t_SL)
   72.80 1080.91 ^ eco1_inv_106/Y (INVx1_ASAP7_75t_R)
   ...
  -90.09   slack (VIOLATED)

The failing paths are the ten stream positions and run through the patch alone, so the start
cells were held with ``set_dont_touch`` and the repair worked on the new cells and their nets.
Detailed routing reached 0 violations, and the antenna check found none. The goals of 60 cells
added and 150 nets rerouted, the estimate made from the derived patch before the layout run,
were missed, so the repair was tried three ways:

.. list-table::
   :header-rows: 1

   * - Repair of the new cells
     - Cells added
     - Nets rerouted
     - Setup through the new cells, SS, router extraction
   * - sizing and buffering (first layout)
     - 66
     - 158
     - +22.5 ps
   * - sizing, swaps and remapping only
     - 56
     - not signed
     - -17.8 ps, six endpoints
   * - sizing, swaps and remapping, then buffers for what is left (kept)
     - 65
     - 153
     - +20.5 ps

The kept stage sizes first and buffers only what is left, 9 buffers. The late start net
``_099372_`` sets the floor: the flag that follows it must reach ten position adders, and no
size of the two new gates makes up the 131 ps they add. Both goals are missed by that margin and
stand in ``signoff/pending`` with their cause. The specification's own estimate, made before
the RTL, was about 34 cells (15 a bank and 4 at the triggers), without the inverters that the
reused nets need and without repair.

.. list-table::
   :header-rows: 1

   * - Figure (kept stage)
     - Start (R22 layout)
     - After the ECO
   * - setup, SS, router extraction
     - +14.5 ps
     - +14.5 ps
   * - hold, FF, router extraction
     - +12.1 ps
     - +12.1 ps
   * - worst path through the new cells, SS and FF
     - 
     - setup +20.5 ps, hold +31.8 ps
   * - cells added, removed, resized, moved (sign-off's frozen check)
     - 
     - 65, 3, 0, 0
   * - nets rerouted (sign-off's frozen check)
     - 
     - 153
   * - router violations
     - 0
     - 0

The sign-off figures of the kept layout are those of R27.

Scan chains
-----------

The first layout of the substitution patch moved every sink of the two stride nets, and these
nets are the ``QN`` outputs of the stride window registers, which also drive the next flop of
scan chain 2, once directly and once through a hold buffer. The chain then ran through the new
logic. The equivalence checks hold ``scan_en`` at 0 and passed, but the scan shift test failed:

::

  scan shift: chain 2 splits or ends after 193 flops at _011511_: nothing
  SCAN_SHIFT FAIL

After the fix above the same test shifts all eight chains (``SCAN_SHIFT PASS``). The figures
below are those of the fixed layout, apart from the first sign-off run, which read the layout
before the fix.

Sign-off
--------

The first partial run read the layout before the scan fix. Its only failure was the frozen
placement, which counted the three swept drivers as removed:

::

  FAIL  frozen       7 of 8 items passed
          fail placement: 3 changes: _099373_ (removed), _099390_ (removed), remap10392 (removed)

They are now listed under ``except`` with their reason. On the fixed layout (``final.def``
SHA-256 a6bcc520...) ``signoff run signoff/l1pf_final_eco1.toml --only
frozen,equiv,rtl,slack,routing,placement,drc,electrical,clocks -j 4`` gave:

::

  PASS  placement    4 of 4 items passed, 57 s
  PASS  frozen       9 of 9 items passed, 291 s
          note: placement: frozen.except allows 3 changes
  PASS  equiv        6 of 6 items passed, 516 s
  PASS  rtl          6 of 6 items passed, 777 s
  PASS  electrical   13 of 13 items passed, 804 s
  PASS  slack        48 of 48 items passed, 806 s
  PASS  routing      6 of 6 items passed, 1179 s
  PASS  clocks       16 of 16 items passed, 1973 s
  PASS  drc          3 of 3 items passed, 1999 s
          note: the deck ran on 58 of the die's 288 windows; --seed draws others
  SIGNOFF PARTIAL l1pf_final_eco1 (not signed off): 9 passed

equiv proves the routed netlist equal to the ECO's synthesized netlist, and rtl to the patched
RTL, both with ``scan_en`` at 0. A run with ``--only frozen,goals`` on the first layout showed
the two goals failing against their pending rows, as expected. The scan shift test passes on the
fixed layout.

Own checks
----------

``make own-checks-eco1`` passes on the kept layout at commit 0b54b88: the four-state reset
simulation, the scan shift through all eight chains of 1,512 flops, the clock report (register
skew 38.8 ps at SS and 27.9 ps at FF, as in the final revision) and the SLVT share (5.67%). The
floorplan check reads the ECO's routed DEF with the final revision's global placement, because
the ECO places cells but runs no placement of its own. It passes utilization (57.7% routed),
the base macros, pins and grid, the macro columns, the zone densities and the scan chains.
Its chain tracing first stopped on every routed layout, the final revision's too, where repair
had put an inverter pair on a scan path, and it now follows inverters as it follows buffers
(commit c22b162).

Not checked
-----------

- The DRC deck ran on a sample of 58 windows, and nothing makes it cover the new cells.
- The patch is proven by the equivalence checks, not by the simulation inside the script, which
  only screens it. A change that random and witness stimulus both miss would be copied as a
  cone of its own or left out, and only the equivalence checks would show it.
