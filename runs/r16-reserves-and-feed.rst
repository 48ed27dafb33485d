R16 reserves and supply feed on the base
========================================

R16 rebuilt the base layout from a clean build folder at commit d0291f8 (the RTL of commit
470c5a7, unchanged since R12), with ``make flow`` on 8 threads in 10 minutes, and measured what
the final revision starts from: the S4 reserve of the generators, the slack of the evaluation
paths, and the block's static drop under each supply feed.

Generator and evaluation paths
------------------------------

``make timing-place`` and ``make timing-route`` report the worst setup path of each group at
the slow corner, at placement (estimated parasitics, ideal clocks, before timing repair) and on
the routed database after the ECO stage (the flow's extraction).

::

  placement  setup_wns_ps 38.9
  s4_stream 186.2 ps, u_addr_gen.g_stream[0].l1_position[6] to u_l1_queue.head_pointer[3]
  s4_stride 41.5 ps, u_addr_gen.g_stride[1].l2_digits[2] to u_l2_queue.g_entry[13].data[27]
  s4_spatial 52.9 ps, u_addr_gen.g_spatial[1].order[10] to u_addr_gen.g_spatial[1].order[3]
  s3_acc_wdata 52.9 ps, g_bank[1].u_train_bank.acc_index_s2[4] to ...acc_wdata_s3[44]
  s3_promote 55.8 ps, g_bank[1].u_train_bank.u_accuracy_table.u_macro/rdata_out[39] to ...promote_s3[2]

  routed     setup_wns_ps 17.9
  s4_stream 123.3 ps   s4_stride 31.8 ps   s4_spatial 45.2 ps
  s3_acc_wdata 21.3 ps   s3_promote 17.9 ps

.. list-table::
   :header-rows: 1

   * - Paths
     - R9, placement
     - R16, placement
     - R16, routed
   * - stream generator
     - +180.3 ps
     - +186.2 ps
     - +123.3 ps
   * - stride generator
     - +131.0 ps
     - +41.5 ps
     - +31.8 ps
   * - spatial walk
     - +79.4 ps
     - +52.9 ps
     - +45.2 ps
   * - S2 evaluation into the S3 accuracy write data
     - not measured
     - +52.9 ps
     - +21.3 ps
   * - accuracy read into the promotion flags
     - not measured
     - +55.8 ps
     - +17.9 ps

The stride and spatial generators no longer keep the 100 ps that the plan set aside for the
final revision's wider multiply. R9 measured on the RTL at freeze and on the flow before the
grid of R10; which of the two moved the stride path by 90 ps was not isolated. The final
revision's specification now forms the offsets in S3 and keeps S4's recoded multiply, and its
placement is judged on these groups (*Final revision* in the specification).

The routed figures are the flow's own. The sign-off extraction of the same layout gave
+22.6 ps in R12.

Supply feed
-----------

The sign-off command's IR check ran twice on the R16 layout, 21 minutes each on 2 threads: with
the configuration's 16 um pads, and with the variant that ``make ir-single-feed`` writes, one
point a bump on the strap nearest its centre.

::

  pads    drop/VDD 0.81843 % (at most 3), 5.73 mV at u_spatial.g_pattern[0].u_table.u_macro
          drop/VSS 1.0429 % (at most 3), 7.3 mV at u_filter.g_bank[3].u_table.u_macro
  points  drop/VDD 1.9649 % (at most 3), 13.8 mV at u_spatial.g_pattern[1].u_table.u_macro
          drop/VSS 2.1276 % (at most 3), 14.9 mV at u_filter.g_bank[2].u_table.u_macro

Both pass the 3% limit. With single points the block takes 2.13% of the 3% and leaves 0.87% to
the parent, against the 1.5% that the specification leaves it. The integration notes state both
feeds and what the parent must hold with each. The figures equal those of R10 (2.14%) and R12
(1.04%) within 0.01 points.

Not checked here: the final revision, whose placement is judged on the same groups.
