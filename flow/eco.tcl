# LIBRARIES
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN
read_db $::env(L1PF_ECO_INPUT)
set block [ord::get_db_block]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PARASITICS
# The kit's rules hold one model, which sign-off also extracts for every corner, so one
# extraction is read into each corner by name.
proc extract_routed {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_0_eco_$tag.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_slack {tag} {
  set file $::env(REPORTS_DIR)/6_0_eco_$tag.rpt
  foreach corner {slow fast} {
    puts [format "eco %s %s: setup %.2f ps (total %.2f), hold %.2f ps (total %.2f)" $tag $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
      -format end >> $file
    report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 \
      -format end >> $file
  }
  puts "eco $tag: [sta::endpoint_violation_count min] hold and [sta::endpoint_violation_count max] setup endpoints fail"
  report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap} >> $file
}

extract_routed before

# CONSTRAINTS WITH THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are read once the
# routed clock nets carry their parasitics, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(L1PF_SDC_FILE)
set_propagated_clock [all_clocks]
report_slack before

# NETLIST SNAPSHOT
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

set masters_before [dict create]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set placed_before [$inst getName] [$inst getLocation]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# REPAIR
remove_fillers
global_route -start_incremental

if {[worst_slack -max -corner slow] < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_cell_moves -verbose
}
repair_timing -hold -hold_margin $::env(L1PF_ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -verbose

# PLACEMENT OF NEW CELLS
# Every cell that kept its master is locked, so that the legalizer moves only the
# added and resized cells.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] \
        || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Repair must not have moved any cell either.
set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [dict get $placed_before [$inst getName]]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 761 "eco: $moved cells that were not changed have moved"
}

# WIRES TO REDO
# A net is rerouted where its pins changed or one of its cells was added, resized or
# placed anew. Its old wire is removed, or the router keeps the stale branches.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells added or resized, [dict size $rerouted] nets rerouted"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
extract_routed after
report_slack after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
