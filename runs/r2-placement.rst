R2 placement after the spatial walk
===================================

The RTL with the rewritten spatial walk gave 61,270 standard cells at 24 stream trackers
(11,908 um2 before the scan swap, 12.0% LVT, 76.3% RVT, 11.7% SLVT). The flow ran to
detailed placement in about one minute on 8 threads.

.. image:: images/r2-placed.png
   :width: 600

Registers are coloured by unit, gates are grey and the twelve register files are dark.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - Setup WNS
     - -297.4 ps
     - -86.3 ps
   * - Setup TNS
     - -187.9 ns
     - -0.44 ns
   * - Hold WNS (ideal clocks)
     - not timed
     - +3.2 ps
   * - Utilization
     - 52.2%
     - 52.6%

Every zone stays under 50% density, and the floorplan check passes all its items.

Failing paths
-------------

::

  u_l1_queue.head_pointer[3]  (SDFHx1)  1046.94  1133.28  -86.34 (VIOLATED)
  u_l1_queue.head_pointer[2]  (SDFHx1)  1047.36  1129.73  -82.37 (VIOLATED)
  u_l2_queue.head_pointer[3]  (SDFHx1)  1043.00  1083.74  -40.74 (VIOLATED)
  g_bank[0].u_train_bank.block_s3[2]    1052.40  1075.43  -23.03 (VIOLATED)

The queue paths start at ``pf_l1_ready`` and ``pf_l2_ready``, which arrive 500 ps after the
clock, and run through the filter's S5 and S6 stall logic into the queue pop. A ready input
must reach only a register's enable, so the output stage is being reworked with a registered
advance. The training bank path is the epoch evaluation's block flag.

Synthesis at 16 trackers gives 58,190 standard cells, the size nearest the estimate of 48,000
that the specification allows, and the RTL now uses 16.
