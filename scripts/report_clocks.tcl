proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "clock report: $message"
  puts "CLOCK_REPORT FAIL"
  exit 1
}

set corner [setting CLOCK_CORNER slow]
set results [setting CLOCK_RESULTS build/flow/l1pf]
set def_file [setting CLOCK_DEF $results/6_final.def]
set spef_file [setting CLOCK_SPEF $results/6_final.spef]
set sdc_file [setting CLOCK_SDC $results/6_final.sdc]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

# LIBRARIES
set process [dict get {slow SS fast FF} $corner]
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set lib_files {}
foreach {vt lef_vt} {LVT L RVT R SLVT SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${lef_vt}_1x_220121a.lef
  lappend lib_files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  lappend lib_files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  lappend lib_files $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  lappend lib_files $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  lappend lib_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
lappend lef_files $platform/lef/fakeregfile_128x64.lef
lappend lib_files $platform/lib/NLDM/fakeregfile_128x64.lib

foreach file [concat $lef_files $lib_files [list $def_file $spef_file $sdc_file]] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# DESIGN
foreach file $lef_files {
  read_lef $file
}
foreach file $lib_files {
  read_liberty $file
}
read_def $def_file

# The flow writes its constraints at the slow corner, and its driving cells name the slow
# libraries, so a copy for the corner at hand is read instead.
set work [setting CLOCK_WORK build/clocks]
file mkdir $work
set source [open $sdc_file]
set text [read $source]
close $source
set corner_sdc $work/constraints_$corner.sdc
set copy [open $corner_sdc w]
puts -nonewline $copy [regsub -all {(asap7sc7p5t_\w+?)_SS_nldm} $text "\\1_${process}_nldm"]
close $copy
read_sdc $corner_sdc
read_spef $spef_file
set_propagated_clock [all_clocks]

# LIMITS
# The specification gives no number for clock skew. Every register clock pin is held to the
# allowance that the sign-off command gives registers on port paths on this kit, 5% of the
# period or 30 ps from the clock's mean arrival, whichever is larger. The settings can only
# tighten it. Register files hang on the tree one buffer from a register leaf and are timed
# through their own arcs, so their arrivals are reported beside the registers, not held to it.
set deviation_percent [expr {min(5.0, [setting CLOCK_DEVIATION_PERCENT 5.0])}]
set deviation_floor_ps [expr {min(30.0, [setting CLOCK_DEVIATION_PS 30.0])}]

# MACROS
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set macro_cells {}
foreach master $macro_masters {
  lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $master" *]
}

# STATISTICS
proc spread {arrivals} {
  set sorted [lsort -real -index 1 $arrivals]
  set low [lindex $sorted 0 1]
  set high [lindex $sorted end 1]
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  if {$high - $mean >= $mean - $low} {
    set furthest [lindex $sorted end]
  } else {
    set furthest [lindex $sorted 0]
  }
  return [list [llength $arrivals] $low $mean $high [expr {$high - $low}] \
    [expr {max($high - $mean, $mean - $low)}] [lindex $furthest 0]]
}

# CLOCK SINKS
# Arrivals are the late rising edge at each clock pin, with the constraints' derates.
set failures 0
puts [format "%-10s %-6s %-9s %6s %8s %8s %8s %8s %9s %8s" \
  clock corner sinks count min mean max skew deviation allowed]
foreach clock {core_clk fabric_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "clock $clock is not defined"
  }
  set period [get_property [get_clocks $clock] period]
  set allowed [expr {max($deviation_percent / 100.0 * $period, $deviation_floor_ps)}]

  set register_pins {}
  set macro_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lsearch -exact $macro_masters [get_property [get_cells -of_objects $pin] ref_name]] < 0} {
      lappend register_pins $pin
    }
  }
  foreach cell $macro_cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      foreach domain [get_property $pin clock_domains] {
        if {[get_name $domain] eq $clock} {
          lappend macro_pins $pin
        }
      }
    }
  }
  if {[llength $register_pins] == 0} {
    stop "$clock reaches no register"
  }

  set groups [list registers $register_pins macros [lsort -unique $macro_pins]]
  foreach {group pins} $groups {
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        stop "[get_full_name $pin] of $clock has no arrival"
      }
      lappend arrivals [list [get_full_name $pin] $arrival]
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    lassign [spread $arrivals] count low mean high skew deviation furthest
    if {$group eq "registers"} {
      puts [format "%-10s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f %9.1f %8.1f" \
        $clock $corner $group $count $low $mean $high $skew $deviation $allowed]
      if {$deviation > $allowed} {
        puts "  $furthest is [format %.1f $deviation] ps from the mean, above [format %.1f $allowed] ps"
        incr failures
      }
    } else {
      puts [format "%-10s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" \
        $clock $corner $group $count $low $mean $high $skew $deviation]
    }
  }
}

if {$failures > 0} {
  puts "CLOCK_REPORT FAIL"
  exit 1
}
puts "CLOCK_REPORT PASS"
exit 0
