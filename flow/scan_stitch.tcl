set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# CLOCK DOMAIN OF A FLOP
# The clock pin is traced back through clock gates and single-input cells to a port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    set next ""
    if {[string match ICG* $master_name]} {
      set next [[$driver findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      if {[llength $inputs] == 1} {
        set next [lindex $inputs 0]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  utl::error FLW 720 "clock of [$inst getName] reaches no port"
}

proc location {inst} {
  return [[$inst getBBox] xMin],[[$inst getBBox] yMin]
}

proc sort_by {list axis order} {
  set index [expr {$axis eq "x" ? 1 : 2}]
  return [lsort -integer -$order -index $index $list]
}

# SCAN FLOPS BY DOMAIN
array set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend domain_flops([clock_root $inst]) [list $inst [$box xMin] [$box yMin]]
}
set domain_sizes {}
foreach domain [array names domain_flops] {
  lappend domain_sizes [list $domain [llength $domain_flops($domain)]]
}
set domains {}
foreach entry [lsort -integer -decreasing -index 1 $domain_sizes] {
  lappend domains [lindex $entry 0]
}
set home [lindex $domains 0]
set guests [lrange $domains 1 end]
set total 0
foreach domain $domains {
  incr total [llength $domain_flops($domain)]
  utl::info FLW 721 "scan stitch: [llength $domain_flops($domain)] flops on $domain"
}

# CHAIN LENGTHS
# Every chain gets the total divided by eight, and the first few one more.
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length($chain) [expr {$base + ($chain < $extra ? 1 : 0)}]
  set guest_part($chain) {}
}

# Flops of the other domains go into the easternmost chains, where the bus slave sits.
set guest_flops {}
foreach domain $guests {
  lappend guest_flops {*}[sort_by $domain_flops($domain) x increasing]
}
set chain [expr {$chain_count - 1}]
foreach flop [lreverse $guest_flops] {
  while {[llength $guest_part($chain)] >= $length($chain) - 2} {
    incr chain -1
  }
  set guest_part($chain) [linsert $guest_part($chain) 0 $flop]
}

# CHAIN ORDER
# The home domain's flops are cut into eight strips from west to east. Within a strip the
# chain runs south along its western half and back north along its eastern half, so both
# ends lie near the scan pins on the north edge. A guest segment goes in before the last
# home flop, entered and left through lockup latches, so that both ends of every chain
# stay on the home clock.
set home_flops [sort_by $domain_flops($home) x increasing]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [expr {$length($chain) - [llength $guest_part($chain)]}]
  set strip [lrange $home_flops $start [expr {$start + $count - 1}]]
  incr start $count
  set half [expr {$count / 2}]
  set west [sort_by [lrange $strip 0 [expr {$half - 1}]] y decreasing]
  set east [sort_by [lrange $strip $half end] y increasing]
  set order($chain) [concat $west $east]
}

# STITCHING
# Ports may sit behind the buffers that placement put on them, so an input's net is taken
# after its port buffer and an output's net before it.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 722 "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 1} {
    if {$net ne "NULL"} {
      $bterm disconnect
    }
    set net [odb::dbNet_create $block ${name}_port]
    $bterm connect $net
  }
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {[$iterm isInputSignal] && [llength [$net getITerms]] == 1 && [$bterm getIoType] eq "INPUT"} {
        set next [[$inst findITerm Y] getNet]
      }
      if {[$iterm isOutputSignal] && [$bterm getIoType] eq "OUTPUT"} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  return $net
}

# Whatever synthesis left driving a scan output (a tie cell, usually) is removed.
proc strip_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          strip_drivers $input
        }
      }
    }
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

proc place_between {inst from to} {
  set from_box [$from getBBox]
  set to_box [$to getBBox]
  $inst setLocation [expr {([$from_box xMin] + [$to_box xMin]) / 2}] \
    [expr {([$from_box yMin] + [$to_box yMin]) / 2}]
  $inst setPlacementStatus PLACED
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [lrange $order($chain) 0 end-1]
  if {[llength $guest_part($chain)] > 0} {
    lappend elements latch {*}$guest_part($chain) latch
  }
  lappend elements [lindex $order($chain) end]

  set previous ""
  set scan_net [port_net "scan_in\[$chain\]"]
  set pending_latch 0
  foreach element $elements {
    if {$element eq "latch"} {
      set pending_latch 1
      continue
    }
    set flop [lindex $element 0]
    if {$pending_latch} {
      # The latch is clocked by the flop that launches into it and is open while that
      # clock is low, so the next domain captures half a shift cycle later.
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
      [$latch findITerm D] connect $scan_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set scan_net [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
      [$latch findITerm Q] connect $scan_net
      place_between $latch $previous $flop
      $latch setDoNotTouch 1
      incr latches
      set pending_latch 0
    }
    [$flop findITerm SI] connect $scan_net
    set scan_net [output_net $flop]
    set previous $flop
  }

  # The chain's last flop keeps its own load, so scan_out gets a buffer of its own.
  set out_net [port_net "scan_out\[$chain\]"]
  strip_drivers $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $scan_net
  [$out_buffer findITerm Y] connect $out_net
  place_between $out_buffer $previous $previous
  $out_buffer setDoNotTouch 1

  utl::info FLW 723 "scan stitch: chain $chain has [llength [lsearch -all -not $elements latch]] flops"
}
utl::info FLW 724 "scan stitch: $total flops in $chain_count chains, $latches lockup latches"

# SCAN ENABLE TREE
# Whatever buffers and inverter pairs placement has put on scan_en are taken out. Its loads
# are then grouped by position into clusters of at most 32, each behind its own buffer, and
# those buffers behind one driver at the port.
set scan_en_net [port_net scan_en]
set loads {}
set old_buffers {}
set old_nets {}
set pending [list [list $scan_en_net 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master_name -> kind]} {
      set buffered [[$inst findITerm Y] getNet]
      lappend old_buffers $inst
      lappend old_nets $buffered
      lappend pending [list $buffered [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
    } elseif {$parity == 0} {
      set box [$inst getBBox]
      lappend loads [list $iterm [$box xMin] [$box yMin]]
    } else {
      utl::error FLW 726 "[$inst getName] takes scan_en inverted"
    }
  }
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
set loads [sort_by $loads x increasing]
set column_size [expr {int(ceil(sqrt([llength $loads] / 32.0))) * 32}]
set trunk_net [odb::dbNet_create $block scan_en_trunk]
set root [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] scan_en_root]
[$root findITerm A] connect $scan_en_net
[$root findITerm Y] connect $trunk_net
set port_box [[$block findBTerm scan_en] getBBox]
$root setLocation [$port_box xMin] [expr {[[$block getCoreArea] yMax] - 2 * [$block getDbUnitsPerMicron]}]
$root setPlacementStatus PLACED
set cluster 0
for {set first 0} {$first < [llength $loads]} {incr first $column_size} {
  set column [sort_by [lrange $loads $first [expr {$first + $column_size - 1}]] y increasing]
  for {set low 0} {$low < [llength $column]} {incr low 32} {
    set group [lrange $column $low [expr {$low + 31}]]
    set leaf_net [odb::dbNet_create $block scan_en_leaf_$cluster]
    set leaf [odb::dbInst_create $block $buffer_master scan_en_buffer_$cluster]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $leaf_net
      incr sum_x $x
      incr sum_y $y
    }
    $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $leaf setPlacementStatus PLACED
    incr cluster
  }
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 725 "scan stitch: scan_en drives $cluster buffers of at most 32 loads, [llength $loads] loads"
