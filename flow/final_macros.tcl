set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# REGISTER FILES
# Every register file must have come placed from the base floorplan under its base name. One
# that did not would be placed afresh by the macro placer, so it stops the flow instead.
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 772 "register file [$inst getName] has no place in the base floorplan"
  }
  lassign [$inst getLocation] x y
  utl::info FLW 773 [format "register file %s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  incr macros
}
if {$macros != 12} {
  utl::error FLW 774 "expected twelve register files, found $macros"
}

# KEEP-OUTS
set keepouts [llength [$block getBlockages]]
if {$keepouts < $macros} {
  utl::error FLW 775 "the base floorplan brought $keepouts keep-outs for $macros register files"
}

# UTILIZATION
# The base outline was sized for 50% on the base netlist. The final netlist is expected to
# fill about 54% of it.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
utl::info FLW 776 [format "outline: cells %.0f um2, macros %.0f um2, base core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
