# PIN ACCESS
# The register file's M4 supply stripes start 48 nm behind its signal pins. A via dropped
# onto a pin from M5 needs a patch of M4 for minimum area, and the patch reaches those
# stripes. M5 is therefore blocked over every pin edge, so that each pin is entered on M4
# from its channel.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set m5_pitch [$m5 getPitch]
set blocked_edges 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_boxes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $pin_boxes] == 0} {
    continue
  }
  set lx [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 0}]]
  set ly [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 1}]]
  set ux [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 2}]]
  set uy [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 3}]]
  odb::dbObstruction_create $block $m5 [expr {$lx - $m5_pitch}] [expr {$ly - $m5_pitch}] \
    [expr {$ux + $m5_pitch}] [expr {$uy + $m5_pitch}]
  incr blocked_edges
}
utl::info FLW 740 "pin access: M5 blocked over $blocked_edges macro pin edges"

# LAYER ADJUSTMENTS
# M2 to M4 carry the cell pins, the strap vias down to the rails and the macro pin
# escapes, so M2 keeps the platform's 25% and M3 and M4 keep 20%. M5 to M7 carry no pins
# and their straps already count as blockages, so 10% is enough there.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10
