set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 701 "scan_en port not found"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# SWAP
# DFFHQN and SDFH both drive QN as the inverse of the captured bit, so they swap pin for pin.
# DFFHQx4 drives Q, so its scan twin gets an inverter on QN to keep the net's polarity.
# Flops with an asynchronous set or reset have no scan twin and stay as they are, which
# covers the reset synchronizers and the clock-domain synchronizers.
set swapped 0
set inverted 0
array set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge negated drive vt]} {
    if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master_name]} {
      incr kept($master_name)
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 702 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_pin [expr {$negated eq "N" ? "QN" : "Q"}]
  set output_net [[$inst findITerm $output_pin] getNet]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm SE] connect $scan_en_net
  if {$dont_touch} {
    $scan_flop setDoNotTouch 1
  }

  if {$output_net ne "NULL"} {
    if {$negated eq "N"} {
      [$scan_flop findITerm QN] connect $output_net
    } else {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inv]
      set inverted_net [odb::dbNet_create $block ${name}_qn]
      [$scan_flop findITerm QN] connect $inverted_net
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect $output_net
      incr inverted
    }
  }
  incr swapped
}

utl::info FLW 703 "scan swap: $swapped flops to scan flops, $inverted with an output inverter"
foreach master_name [lsort [array names kept]] {
  utl::info FLW 704 "scan swap: kept $kept($master_name) $master_name"
}
