foreach lef $::env(L1PF_LEFS) {
  read_lef $lef
}
read_def $::env(L1PF_BASE_DEF)
set block [ord::get_db_block]

# CELLS
# Only the register files stay. The final flow places its own standard cells, taps and fill.
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } else {
    odb::dbInst_destroy $inst
  }
}

# SIGNAL NETS
# A port keeps its net, without wires or cell pins, so that the floorplan reader finds the pin
# by name in the final netlist. Every other signal net goes.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setNonDefaultRule NULL
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
}

# TRACKS
# The floorplan step makes them again from the platform, as it did for the base.
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}

# REPORT
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr pins
  }
}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    incr shapes [llength [$swire getWires]]
  }
}
utl::info FLW 770 "base floorplan: $macros register files, $pins signal pins,\
  [llength [$block getRows]] rows, [llength [$block getBlockages]] keep-outs, $shapes supply shapes"
if {$macros != 12 || $shapes == 0} {
  utl::error FLW 771 "base floorplan: the base layout lacks its register files or its grid"
}

# CLOCK RULE
# The rule that the base clock tree made is cut from the file, which the database cannot do,
# so that the final tree makes its own under the same name.
set floorplan_def $::env(L1PF_FLOORPLAN_DEF)
write_def $floorplan_def
set handle [open $floorplan_def]
set text [read $handle]
close $handle
regsub {\nNONDEFAULTRULES .*?\nEND NONDEFAULTRULES\n} $text "\n" text
set handle [open $floorplan_def w]
puts -nonewline $handle $text
close $handle
