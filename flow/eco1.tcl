# LIBRARIES
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# DESIGN
read_db $::env(L1PF_ECO_INPUT)
set block [ord::get_db_block]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PARASITICS
# One extraction serves both corners, as in the timing ECO.
proc extract_routed {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_0_eco1_$tag.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_slack {tag} {
  set file $::env(REPORTS_DIR)/6_0_eco1_$tag.rpt
  foreach corner {slow fast} {
    puts [format "eco1 %s %s: setup %.2f ps (total %.2f), hold %.2f ps (total %.2f)" $tag $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 \
      -format end >> $file
    report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 \
      -format end >> $file
  }
  puts "eco1 $tag: [sta::endpoint_violation_count min] hold and [sta::endpoint_violation_count max] setup endpoints fail"
}

# Worst paths through the new cells, at both corners.
proc report_patch_paths {tag cells} {
  set file $::env(REPORTS_DIR)/6_0_eco1_${tag}_patch.rpt
  set worst_setup 1e9
  set worst_hold 1e9
  set pins [get_pins -of_objects [get_cells $cells] -filter "direction == output"]
  foreach corner {slow fast} {
    report_checks -through $pins -path_delay max -corner $corner -group_path_count 3 \
      -endpoint_path_count 1 >> $file
    report_checks -through $pins -path_delay min -corner $corner -group_path_count 3 \
      -endpoint_path_count 1 >> $file
    set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through $pins -path_delay min -corner $corner] 0] slack]
    puts [format "eco1 %s %s through the new cells: setup %.2f ps, hold %.2f ps" $tag $corner $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  return [list $worst_setup $worst_hold]
}

# Reports of an earlier run would be appended to.
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/6_0_eco1_*]

extract_routed before
set ::clock_tree_built 1
read_sdc $::env(L1PF_SDC_FILE)
set_propagated_clock [all_clocks]
report_slack before

# START SNAPSHOT
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

set masters_before [dict create]
set placed_before [dict create]
set fill_before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters_before $name [[$inst getMaster] getName]
  dict set placed_before $name [$inst getLocation]
  if {[[$inst getMaster] isFiller]} {
    dict set fill_before $name [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# LOGIC PATCH
# Fill is taken out everywhere and put back after routing. Fill in a gap that the patch leaves
# as it was comes back with the same name, master and place.
remove_fillers
global_route -start_incremental
source $::env(L1PF_ECO_PATCH)

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]]} {
    lappend added $inst
  }
}
set removed [lmap name [dict keys $masters_before] {
  if {[$block findInst $name] ne "NULL" || [dict exists $fill_before $name]} {
    continue
  }
  set name
}]
puts "eco1: patch adds [llength $added] cells and removes [llength $removed]"

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean of the drivers of its inputs and of the sink centre of its
# output, counting placed cells only. The other sinks of an input net are left out, because a
# new inverter on a start net of high fanout was pulled far from its own path by them. A cell
# with no placed end waits for the new cells it connects to, so the loop runs until every one
# has a place.
proc cell_centre {cell} {
  set box [$cell getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set unplaced $added
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set ends {}
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} {
          lappend ends $cell
        }
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach cell $ends {
        if {[$cell getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [cell_centre $cell] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      if {$count > 0} {
        lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    if {[llength $points] == 0} {
      lappend waiting $inst
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / [llength $points] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $points] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    utl::error FLW 771 "eco1: [llength $waiting] new cells connect to no placed cell"
  }
  set unplaced $waiting
}

# Every start cell is locked, so that the legalizer moves only the new ones.
proc place_new_cells {} {
  global block masters_before placed_before
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moved 0
  foreach inst $locked {
    if {[$inst getLocation] ne [dict get $placed_before [$inst getName]]} {
      incr moved
    }
  }
  if {$moved > 0} {
    utl::error FLW 772 "eco1: $moved start cells have moved"
  }
}

place_new_cells
foreach inst $added {
  set box [$inst getBBox]
  puts "eco1 placed [$inst getName] [[$inst getMaster] getName] at [$box xMin] [$box yMin]"
}

# WIRES TO REDO
# A net is rerouted where its pins changed or it reaches a new cell. Its old wire is
# removed, or the router keeps the stale branches.
proc redo_wires {} {
  global block masters_before pins_before
  set rerouted [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    set redo [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {![dict exists $masters_before [[$iterm getInst] getName]]} {
        set redo 1
      }
    }
    if {$redo} {
      dict set rerouted $name $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $rerouted
}

set rerouted [redo_wires]
puts "eco1: [llength $added] cells added, [llength $removed] removed, [dict size $rerouted] nets rerouted"

# GLOBAL ROUTE
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco1_congestion.rpt
estimate_parasitics -global_routing
report_slack global_route
set patch_slack [report_patch_paths global_route [lmap inst $added {$inst getName}]]

# REPAIR OF THE CHANGED PATHS
# Buffers add to the cells and nets that the ECO's goals count, so the repair goes in three
# steps, each only where the one before left a miss. The new cells are sized with every start
# cell held. Start cells on the failing paths then only change threshold voltage, which keeps
# their footprint, place and wires. Buffers come last, on the new nets alone.
proc start_cell_names {} {
  global block masters_before
  lmap inst [$block getInsts] {
    if {![dict exists $masters_before [$inst getName]]} {
      continue
    }
    $inst getName
  }
}

proc start_net_names {} {
  global block pins_before
  lmap net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      continue
    }
    set name
  }
}

# The repair's own threshold swaps reach thousands of cells, so the start cells of the worst
# failing path are swapped to SLVT here, one path a round, until setup is met.
proc swap_failing_paths {rounds} {
  global block masters_before
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack \
      -slack_max 0]
    if {[llength $paths] == 0} {
      return
    }
    set changed 0
    foreach point [get_property [lindex $paths 0] points] {
      set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $masters_before $name] || [[$inst getMaster] isSequential]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> family]} {
        continue
      }
      set faster [get_lib_cells -quiet */${family}_ASAP7_75t_SL]
      if {[llength $faster] == 0} {
        continue
      }
      replace_cell [get_cells $name] [lindex $faster 0]
      incr changed
    }
    puts [format "eco1 swap round %d: %d cells to SLVT, setup %.2f ps" $round $changed [worst_slack -max]]
    if {$changed == 0} {
      return
    }
  }
}

proc close_session {tag} {
  global block masters_before rerouted added
  place_new_cells
  set rerouted [redo_wires]
  global_route -end_incremental
  estimate_parasitics -global_routing
  set added [lmap inst [$block getInsts] {
    if {[dict exists $masters_before [$inst getName]]} {
      continue
    }
    set inst
  }]
  puts "eco1: after $tag [llength $added] cells added, [dict size $rerouted] nets rerouted"
  report_slack $tag
  report_patch_paths $tag [lmap inst $added {$inst getName}]
}

if {[lindex $patch_slack 0] < 0 || [lindex $patch_slack 1] < 0} {
  set start_cells [get_cells [start_cell_names]]
  set_dont_touch $start_cells
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -verbose
  close_session sizing
  unset_dont_touch $start_cells

  # A threshold swap keeps the cell's pins, so it is made with no incremental route open,
  # which would take the wires off every net of a changed cell.
  if {[worst_slack -max] < 0} {
    swap_failing_paths 40
    report_slack threshold_swaps
  }

  if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    set start_nets [get_nets [start_net_names]]
    set_dont_touch $start_cells
    set_dont_touch $start_nets
    global_route -start_incremental
    if {[worst_slack -max] < 0} {
      repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_pin_swap -verbose
    }
    if {[worst_slack -min] < 0} {
      repair_timing -hold -hold_margin $::env(L1PF_ECO_HOLD_MARGIN) -verbose
    }
    unset_dont_touch $start_nets
    close_session buffers
    unset_dont_touch $start_cells
  }
}

# A start cell may change only its threshold voltage: same size, same place.
proc vt_family {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}

set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    continue
  }
  set before [dict get $masters_before $name]
  set now [[$inst getMaster] getName]
  if {$before eq $now} {
    continue
  }
  if {[vt_family $before] eq [vt_family $now]} {
    incr swapped
    puts "eco1 threshold swap $name $before -> $now"
  } else {
    incr resized
  }
}
puts "eco1: $swapped start cells changed threshold voltage"
if {$resized > 0} {
  utl::error FLW 773 "eco1: $resized start cells were resized"
}

# DETAILED ROUTE
# The router moves sound wires to make way for new ones unless they are dont_touch. Every net
# that the ECO does not reroute is held, so that only the patch's own nets change.
set held_nets [lmap net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $rerouted [$net getName]]} {
    continue
  }
  $net getName
}]
set_dont_touch [get_nets $held_nets]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco1_drc.rpt -droute_end_iter 64 -verbose 1
unset_dont_touch [get_nets $held_nets]
check_antennas

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Fill that differs from the start's is a removed start cell for the frozen comparison.
set fill_changed {}
dict for {name before} $fill_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $before} {
    lappend fill_changed $name
  }
}
set list_file [open $::env(REPORTS_DIR)/6_0_eco1_removed.txt w]
foreach name [concat $removed $fill_changed] {
  puts $list_file $name
}
close $list_file
set list_file [open $::env(REPORTS_DIR)/6_0_eco1_added.txt w]
foreach inst $added {
  puts $list_file [$inst getName]
}
close $list_file
puts "eco1: [llength $fill_changed] fill cells differ from the start"

# RESULT
extract_routed after
report_slack after
report_patch_paths after [lmap inst $added {$inst getName}]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
