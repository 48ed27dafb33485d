set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# MACROS BY ROLE
# A macro's table and bank come from the hierarchy above it: the unit it sits in and the
# last index on its path (bank of the training unit, pattern bank or filter bank).
proc macro_role {path} {
  set lower [string tolower $path]
  if {[regexp {train} $lower]} {
    set role [expr {[regexp {acc} $lower] ? "accuracy" : "allocation"}]
  } elseif {[regexp {stride} $lower]} {
    set role stride
  } elseif {[regexp {spatial|pattern} $lower]} {
    set role pattern
  } elseif {[regexp {filter} $lower]} {
    set role filter
  } else {
    utl::error FLW 710 "macro $path belongs to no known unit"
  }
  set indexes [regexp -all -inline {\d+} [regsub {fakeregfile_\d+x\d+|_\d+x\d+} $path ""]]
  if {[llength $indexes] == 0} {
    utl::error FLW 711 "macro $path has no bank index on its path"
  }
  return [list $role [lindex $indexes end]]
}

set macro_width 0
set macro_height 0
set macro_area 0.0
array set column_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set macro_width [expr {[$master getWidth] / double($dbu)}]
  set macro_height [expr {[$master getHeight] / double($dbu)}]
  set macro_area [expr {$macro_area + $macro_width * $macro_height}]
  lassign [macro_role [$inst getName]] role bank
  switch $role {
    allocation { set column 0; set side $bank }
    accuracy   { set column 1; set side $bank }
    stride     { set column 2; set side $bank }
    pattern    { set column 3; set side $bank }
    filter     { set column [expr {4 + $bank / 2}]; set side [expr {$bank % 2}] }
  }
  set key $column,$side
  if {[info exists column_of($key)]} {
    utl::error FLW 712 "macros [$column_of($key) getName] and [$inst getName] claim one place"
  }
  set column_of($key) $inst
}
if {[array size column_of] != 12} {
  utl::error FLW 713 "expected twelve macros in six columns, found [array size column_of]"
}

# OUTLINE CHECK
# The outline is fixed in the flow settings. This recomputes it from the netlist as it
# stands after the scan swap, so that a drift of the netlist shows at once.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set needed_area [expr {($cell_area + $macro_area) / 0.50}]
set needed_width [expr {sqrt(2.0 * $needed_area)}]
utl::info FLW 714 [format "outline: cells %.0f um2, macros %.0f um2, 2:1 core at 50%% is %.1f x %.1f um" \
  $cell_area $macro_area $needed_width [expr {$needed_width / 2.0}]]
utl::info FLW 715 [format "outline: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# CHANNELS
# Zones from west to east: input stage with stream trackers, region accumulators and the
# allocation logic; accuracy; stride; pattern; generators and candidate queues; filter;
# output registers. Widths keep the first sketch's proportions and share out whatever
# the outline leaves beside the six macro columns. Every macro's pins are on its west edge,
# so each column faces the zone to its west and the east zone faces none.
set zone_names {west accuracy stride pattern generators filter east}
set zone_sketch {50 12 12 12 32 15 8}
set sketch_total [tcl::mathop::+ {*}$zone_sketch]
set free_width [expr {$core_width - 6 * $macro_width}]

# Macros keep the 0.432 um grid in x (placement sites and M5 tracks) and the 0.048 um M4
# track grid in y.
set x_grid 0.432
set y_grid 0.048
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set x $core_lx
set column_x {}
for {set column 0} {$column < 6} {incr column} {
  set zone_width [expr {$free_width * [lindex $zone_sketch $column] / $sketch_total}]
  set x [expr {$x + $zone_width}]
  lappend column_x [snap $x $x_grid]
  set x [expr {[lindex $column_x end] + $macro_width}]
}

# PLACEMENT
# Bank 0 sits on the south edge of the core, bank 1 on the north edge, mirrored so that
# both banks see the same pin order from the middle band.
# The pins sit a whole number of M4 pitches above the macro's origin plus half a pitch, so a
# mirrored macro needs its origin half a pitch off the grid to keep them on tracks.
set south_y $core_ly
set north_y [expr {floor(($core_uy - $macro_height - $y_grid / 2) / $y_grid) * $y_grid + $y_grid / 2}]
for {set column 0} {$column < 6} {incr column} {
  foreach side {0 1} {
    set inst $column_of($column,$side)
    set x [lindex $column_x $column]
    if {$side == 0} {
      $inst setOrient R0
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($south_y * $dbu)}]
    } else {
      $inst setOrient MX
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($north_y * $dbu)}]
    }
    $inst setPlacementStatus FIRM
  }
}

# ZONE REPORT
set zone_lx $core_lx
for {set zone 0} {$zone < 7} {incr zone} {
  set zone_ux [expr {$zone < 6 ? [lindex $column_x $zone] : $core_ux}]
  utl::info FLW 716 [format "zone %-10s x %7.3f to %7.3f, width %6.2f um" \
    [lindex $zone_names $zone] $zone_lx $zone_ux [expr {$zone_ux - $zone_lx}]]
  set zone_lx [expr {$zone_ux + $macro_width}]
}

# KEEP-OUTS
# A strip in front of each pin edge is kept clear for the 208 signal pins of every macro
# to be reached on M4 without detours. The strip is soft, since the row ends there carry
# the endcap cells.
set pin_keepout 3.0
for {set column 0} {$column < 6} {incr column} {
  set x [lindex $column_x $column]
  set lx [expr {round(($x - $pin_keepout) * $dbu)}]
  set ux [expr {round($x * $dbu)}]
  set south [odb::dbBlockage_create $block $lx [expr {round($south_y * $dbu)}] $ux \
    [expr {round(($south_y + $macro_height) * $dbu)}]]
  set north [odb::dbBlockage_create $block $lx [expr {round($north_y * $dbu)}] $ux [$core yMax]]
  $south setSoft
  $north setSoft
}
