R3 and R4 first routes
======================

A copy of the R2 placement was taken through the clock tree and routing to try the hooks.

Clock tree
----------

::

  [INFO CTS-0901]  Latency 251.0 - 277.3 ps, skew 26.3 ps, largest slew at a register 37.5 ps
  [INFO CTS-0901]  Latency 81.6 - 85.1 ps, skew 3.5 ps (fabric_clk)

R3: no access point on the north macros
---------------------------------------

::

  [ERROR DRT-0073] No access point for g_bank\[1\].u_train_bank.u_alloc_table.u_macro/rdata_out[0]
  (fakeregfile_128x64). 1194 pins have none (... FS: 6 ...)

The pins of every register file lie a whole number of M4 pitches plus half a pitch above its
origin. Mirrored about x, the north macros put them half a pitch off the tracks. The floorplan
now places the north row half a pitch off the 0.048 um grid.

R4: detailed routing does not close
-----------------------------------

Global route left 121 overflowing edges, 66 after rerouting, and detailed routing stopped at
4,052 violations that no longer fell:

::

  34 at ( 87.64 13.01 ) - ( 87.80 14.23 ): more nets than tracks
  28 at ( 64.31 17.52 ) - ( 64.47 18.71 ): pins or wires hemmed in by obstructions or supply wires
  [WARNING DRT-9910] 4052 violations are left after 6 rounds; this layout does not close.

The markers sit at the west pin edges of the register files (corner spacing on M4, cut shorts
on V5). The 208 pins of each macro are reached through a 3 um keep-out under M5 straps at a
5.4 um pitch. The pin-edge channels, the straps over them and the global-route layer
adjustments are being reworked, judged at global route before detailed routing runs again.
