set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins go on the tracks of their layer, cycling through the layers given, at an even pitch
# from start to end along one edge (coordinates in um along that edge).
proc place_edge {pins edge start end layers} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set count [llength $pins]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1.0) : 0.0}]
  for {set i 0} {$i < $count} {incr i} {
    set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set along [expr {$start + $i * $step}]
    switch $edge {
      west  { set location [list 0 $along]; set size [list [expr {4 * $width}] $width] }
      east  { set location [list $die_width $along]; set size [list [expr {4 * $width}] $width] }
      north { set location [list $along $die_height]; set size [list $width [expr {4 * $width}]] }
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

# LOAD OBSERVATION (WEST)
# Bit i of ld0 and ld1 sit side by side, ld0 on M4 and ld1 on M6, so every steering
# multiplexer of the input stage sees both loads from one spot.
set load_pins {}
foreach field {valid vaddr pc status} {
  set bits0 [port_bits "ld0_${field}*"]
  set bits1 [port_bits "ld1_${field}*"]
  foreach bit0 $bits0 bit1 $bits1 {
    lappend load_pins $bit0 $bit1
  }
}
place_edge $load_pins west 3.0 [expr {$die_height - 3.0}] {M4 M6}

# PREFETCH REQUESTS (EAST)
set middle [expr {$die_height / 2.0}]
set request_pins [concat [port_bits pf_l1_*] [port_bits pf_l2_*]]
set half_span [expr {[llength $request_pins] * 0.25}]
place_edge $request_pins east [expr {$middle - $half_span}] [expr {$middle + $half_span}] {M4 M6}

# CLOCKS, RESETS AND SCAN (NORTH)
set centre [expr {$die_width / 2.0}]
place_edge {core_rst_n core_clk scan_en} north [expr {$centre - 1.0}] [expr {$centre + 1.0}] {M5}

# Each chain is stitched in a strip of the die from west to east, so its two pins
# stand over the middle of that strip. They use M7, clear of the bus pins on M5.
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {$die_width * ($chain + 0.5) / 8.0}]
  place_edge [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north [expr {$x - 2.0}] [expr {$x - 1.0}] {M7}
}

# AHB-LITE AND FABRIC CLOCK (NORTH, EAST END)
set bus_pins [concat fabric_rst_n fabric_clk [port_bits ahb_h*]]
place_edge $bus_pins north [expr {$die_width * 0.70}] [expr {$die_width - 3.0}] {M5}
