# MACRO CLOCK PINS
# Each register file gets its own leaf buffer, a sibling of the leaf buffer nearest to its
# clock pins among those now feeding its former neighbours. Hanging the macro pins on that
# leaf directly loaded it by two macro pins and made its flops up to 115 ps late.
set block [ord::get_db_block]
set macro_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm neighbours
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}

dict for {macro_name entries} $macro_pins {
  set pin_box [[lindex $entries 0 0] getBBox]
  set best_driver ""
  set best_distance 0
  foreach entry $entries {
    foreach neighbour [lindex $entry 1] {
      set clock_pin [$neighbour findITerm CLK]
      if {$clock_pin eq "NULL"} {
        set clock_pin [$neighbour findITerm GCLK]
      }
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$clock_pin getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set box [[$driver getInst] getBBox]
        set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
        if {$best_driver eq "" || $distance < $best_distance} {
          set best_driver $driver
          set best_distance $distance
        }
      }
    }
  }
  if {$best_driver eq ""} {
    utl::error FLW 731 "no register leaf found for $macro_name"
  }

  set leaf_buffer [$best_driver getInst]
  set leaf_input ""
  foreach pin [$leaf_buffer getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      set leaf_input [$pin getNet]
    }
  }
  if {$leaf_input eq ""} {
    utl::error FLW 732 "leaf buffer [$leaf_buffer getName] for $macro_name has no input net"
  }

  set safe_name [string map {\\ "" . _ [ _ ] _ / _} $macro_name]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$safe_name"]
  set net [odb::dbNet_create $block "clknet_macro_$safe_name"]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $leaf_input
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  # West of the pin, in the channel the pin edge faces; detailed placement legalizes it.
  $buffer setLocation [expr {[$pin_box xMin] - 3000}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}
global_connect

# CONSTRAINTS WITH THE TREE
# Port budgets count from the tree's mean arrival, which the constraints compute only once
# the tree is built.
set ::clock_tree_built 1
read_sdc $::env(L1PF_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
