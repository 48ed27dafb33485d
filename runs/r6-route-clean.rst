R6 clean route
==============

The R4 violations at the macro pin edges were read from the routed wires. Each of the twelve
register files had about 300 markers on M4, north and south alike, so congestion was not the
cause. About 60% of the macro pins were entered by a via from M5 onto the pin:

::

  - _011866_ ( ...u_accuracy_table.u_macro rdata_out[0] ) ...
    + ROUTED M4 ( 87708 2220 ) RECT ( 11 -12 61 12 )
    NEW M4 ( 87708 2220 ) VIA45

The via's M4 shape and the 24 nm pin are below the M4 minimum area, so the router adds a
patch, which can only grow east into the macro. The macro's own M4 supply stripes start 48 nm
inside the pins, so the patch shorts or crowds them (``Short net:_011866_ net:VSS``,
``Lef58EolKeepOut ... net:VDD``). With only an M5 blockage over each pin edge added, the same
global route detailed-routed to 0 violations in 20 s.

Fix: a blockage on M5 over each macro's pin column, found from the pins and widened by one M5
pitch, so every pin is entered on M4 from its channel. Global-route adjustments are 25% on M2,
20% on M3 and M4 and 10% on M5 to M7.

.. image:: images/r6-routed.png
   :width: 600

The runs below started from the R2 netlist on 6 threads. Routed figures use parasitics
extracted by the router with the platform's RC rules; they are estimates until sign-off
extracts its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS / TNS (ps)
     - Hold (ps)
     - GR overflow
     - DR violations
   * - R4
     - detailed route, stopped
     - +21.7 / 0 after the tree
     - +6.9 after the tree
     - 66 edges
     - 4,052
   * - R6a (blockage, M2 at 30%)
     - routed
     - +15.5 / 0 at global route
     - +5.4
     - 4 edges on M2
     - 0
   * - R6b (blockage, M2 at 25%)
     - routed
     - +25.7 / 0 routed, slow
     - +0.9 routed, fast
     - 0
     - 0

The clock tree has 249.6 to 281.2 ps of latency and 31.6 ps of skew on core_clk. The 24 macro
clock pins are taken off before the tree and hung on register-tree leaves after it.

Open:

- Fast hold keeps only +0.9 ps (``g_bank[0].u_train_bank.alloc_prev[17]/SI``).
- Six macros hang on leaves that also feed clock gates and see the clock 40 to 83 ps before
  the register mean. Timing meets, so they were left there.
- 686 ``INVxp33`` cells appear although ``*xp*`` is on the dont-use list.
