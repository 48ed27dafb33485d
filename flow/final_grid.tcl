read_db $::env(RESULTS_DIR)/2_3_floorplan_tapcell.odb
set block [ord::get_db_block]

# SUPPLY CONNECTIONS
# The grid came with the floorplan. The cells added since (scan flops, taps) are connected here.
global_connect

# UPPER LAYER RESISTANCE
# As in the base grid, M8 and M9 get the extraction rules' values, which the kit's LEF lacks.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

# GRID CHECK
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set shapes 0
  foreach swire [$net getSWires] {
    incr shapes [llength [$swire getWires]]
  }
  set pin_shapes 0
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    foreach pin [$port getBPins] {
      incr pin_shapes [llength [$pin getBoxes]]
    }
  }
  if {$shapes == 0 || $pin_shapes == 0} {
    utl::error FLW 777 "$name has no grid or no pins from the base floorplan"
  }
  utl::info FLW 778 "grid: $name has $shapes shapes, $pin_shapes pin shapes and [llength [$net getITerms]] cell pins"
}

write_db $::env(RESULTS_DIR)/2_4_floorplan_pdn.odb
