R8 register-file clock leaves and the ECO stage
===============================================

R7 showed two layout faults: clock slew of 134 ps on 52 clock pins and register skew of
139.5 ps at SS, and hold at FF short by 2.9 ps on three scan inputs. R8 is the R7 netlist
(commit e379836) through the flow with both fixes, on 4 threads in 3 minutes 38 seconds.

Clock tree
----------

The register files were taken off the clock before the tree and hung afterwards on the
register leaf nearest their pins. That leaf then carried two macro clock pins besides its
flops, which made them up to 115 ps late (the late tail sat in filter bank 3) and slowed
their clock edges. Each register file now gets a sibling of that leaf buffer, fed from the
buffer's input net, so no register leaf carries a macro pin.

.. list-table::
   :header-rows: 1

   * - core_clk, our clock report
     - R7
     - R8
   * - register skew at SS
     - 139.5 ps
     - 35.0 ps
   * - register skew at FF
     - 94.1 ps (all sinks)
     - 21.8 ps
   * - worst register from the mean, SS
     - 114.4 ps
     - 18.4 ps (bar 55.6 ps)
   * - register file arrivals, SS
     - 215.7 to 402.2 ps
     - 182.7 to 365.2 ps

The register files still spread by 182 ps; they are timed through their own arcs by the slack
checks, and the report lists them beside the registers.

ECO stage
---------

The constraints are in ps, so the flow's hold margin of 0.010 was 0.01 ps. Sign-off's
extraction read hold up to 20.7 ps worse than the flow at global route on the endpoints under
10 ps, so the margin is now 15 ps. The ECO stage then reads the finished database, extracts the
routed wires for both corners, repairs hold with a 5 ps margin with every unchanged cell
locked, reroutes only the touched nets and refills.

.. list-table::
   :header-rows: 1

   * - Layout (timed with sign-off's extraction settings)
     - Hold FF
     - Setup SS
   * - R7, before the ECO
     - -2.9 ps
     - +32.6 ps
   * - R7, after the ECO (12 buffers, 28 nets rerouted, 0 router violations)
     - +3.7 ps
     - +32.6 ps
   * - 15 ps flow margin, no ECO
     - +4.2 ps
     - +23.0 ps
   * - 15 ps flow margin, after the ECO (2 buffers)
     - +7.1 ps
     - +23.0 ps

The 15 ps margin costs 1,405 more hold buffers (5,236 against 3,831), most on scan inputs.
