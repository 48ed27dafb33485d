# MACRO CLOCK PINS
# Each macro clock pin joins the leaf net, among those now feeding its former neighbours on
# the same clock, whose driver is nearest to the pin.
foreach entry $::macro_clock_pins {
  lassign $entry iterm neighbours
  set pin_box [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach neighbour $neighbours {
    set clock_pin [$neighbour findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$neighbour findITerm GCLK]
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set leaf [$clock_pin getNet]
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set box [[$driver getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 731 "no register leaf found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
}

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
