R17 first layout of the final revision
======================================

R17 is the first layout of the final revision: the RTL patch of ``eco/final`` (commit bf737ee
holds it unchanged) applied to a copy of the base sources, synthesized, and laid out in the
floorplan taken from the base's routed layout of R16, with the base's flow settings. ``make flow-final`` built the base and then the
final revision to GDS in 11 minutes on 6 threads, beside other jobs.

.. image:: images/r17-final-routed.png
   :width: 500

Netlist and floorplan
---------------------

Synthesis gave 67,414 standard cells against the base's 59,825, 12.7% more where the
requirements expect about 8%. The training banks take most of it (about 5,650 cells for the
two: the in-flight counts of the coalescing buffers, the keep-read flags, the third compare and
the wider count update), then the generators (930, the stride base that takes d x stride at
load), the spatial unit (590) and the filter (170). The cell ceiling is 104,000.

The floorplan check holds the final layout to the base's:

::

  PASS utilization at the floorplan: 53.8% of a 225.936 x 113.130 um core (target 54 +/- 5%)
  PASS base macros: 12 of 12 register files at their base place and orientation
  PASS base pins: 391 of 391 pins with the base's shape, layer and place
  PASS base grid: 76200 supply shapes of VDD, VSS as in the base
  PASS zone density (placed): generators  40.02 um wide,  52.3% (at most 65%)

The busiest zone is the generator zone at 52.3%, and the west zone is at 49.5%. Utilization is
55.7% after placement and 57.7% after routing, where DR-37 predicted 57.4%.

Timing
------

``make timing-place`` and ``timing-route`` with ``REVISION=final``, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Paths
     - Base R16, placement
     - R17, placement
     - R17, routed (flow)
   * - whole design
     - +38.9 ps
     - +4.1 ps
     - +14.5 ps
   * - stream generator
     - +186.2 ps
     - +116.9 ps
     - +136.1 ps
   * - stride generator
     - +41.5 ps
     - +132.8 ps
     - +93.1 ps
   * - spatial walk
     - +52.9 ps
     - +97.5 ps
     - +28.6 ps
   * - S2 evaluation into the S3 counts
     - +52.9 ps
     - +4.1 ps
     - +20.8 ps
   * - promotion flags
     - +55.8 ps
     - +54.4 ps
     - +30.3 ps
   * - block flags
     - +38.9 ps
     - +29.0 ps
     - +33.3 ps
   * - raise flags
     - none
     - +39.5 ps
     - +34.7 ps

Placed timing is within 5% of the period (the limit is -55.6 ps), with no negative endpoint. The
worst path at placement now runs from the registered increment index compare into the S3 count
update, where the final revision adds the in-flight count and the shift by one or two. The
stride generator gained slack because S4 keeps the base's multiply by at most 15 and the
distance enters the base at load. Placement timing moved between -46 and +6.5 ps for small
netlist changes while the RTL was written, so the margin at placement is thin.

The sign-off command's timing checks on this layout (``--only frozen,slack,electrical,clocks``):

::

  PASS  frozen       3 of 3 items passed        pins, pin_order, outline: 0 changes
  PASS  electrical   13 of 13 items passed
  PASS  slack        48 of 48 items passed
  setup/func/SS +26.3 ps, u_obs_stage.ld0_pc_s0[24] to g_bank[0].u_train_bank.buffer_confirmed[6][1][4]
  hold/func/FF +11.5 ps, clock skew 35.3 ps, port skew 13.2 ps

Global routing ended with one gcell edge one track over, as in the base, and the router with no
violation. The whole sign-off run of the final revision on this layout is R19. The picture shows the
routed layout, coloured as the README's.
