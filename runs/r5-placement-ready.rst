R5 placement with the ready inputs off the queue pop
====================================================

R2 missed by 86 ps on paths from ``pf_l1_ready`` and ``pf_l2_ready`` into the queue head
pointers. The filter now ends each channel with an output register and a one-entry skid
register, and S6 advances on a registered room flag. The netlist (16 stream trackers) has
58,753 standard cells, 12.2% LVT, 74.7% RVT and 13.1% SLVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R5
   * - Setup WNS (ideal clocks)
     - -86.3 ps
     - +40.6 ps
   * - Setup TNS
     - -442.7 ps
     - 0
   * - Hold WNS (ideal clocks)
     - +3.2 ps
     - +2.8 ps
   * - Utilization
     - 52.6%
     - 51.1%
   * - Worst S4 path (generator to queue entry)
     - not measured
     - +47.1 ps

The worst paths now end in the training banks' evaluation flags (``block_s3``, ``promote_s3``)
and the accuracy write data, all at about +41 ps.

::

  g_bank[0].u_train_bank.block_s3[0]   1043.85  1003.27   40.58 (MET)
  g_bank[1].u_train_bank.acc_wdata_s3[27]  1034.66  993.90   40.76 (MET)
  u_l2_queue.g_entry[1].data[54]       1042.61   995.48   47.13 (MET)

Open: the S4 path keeps 47 ps, short of the 100 ps that the base must hold for the final
revision's wider multiply (DR-7). It runs from the stride generator's base register through a
ripple of about 15 gates that forms the upper address bits plus or minus one, then the queue
write multiplexer. Those upper bits are to be formed when the generator is loaded, in S3.
