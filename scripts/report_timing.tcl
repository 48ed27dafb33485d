# Setup and hold at one corner on a placed or routed database, with estimated or extracted parasitics.
# Environment: L1PF_DB (odb), L1PF_CORNER (slow or fast), L1PF_SPEF (optional), L1PF_OUT (folder).
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(L1PF_CORNER)] ? $::env(L1PF_CORNER) : "slow"}]
set out $::env(L1PF_OUT)
file mkdir $out

# LIBRARIES
set corner_tag [expr {$corner eq "slow" ? "SS" : "FF"}]
foreach vt {L R SL} {
  foreach pattern [list "*_AO_${vt}VT_${corner_tag}_nldm*.lib*" "*_INVBUF_${vt}VT_${corner_tag}_nldm*.lib*" \
                       "*_OA_${vt}VT_${corner_tag}_nldm*.lib*" "*_SEQ_${vt}VT_${corner_tag}_nldm*.lib" \
                       "*_SIMPLE_${vt}VT_${corner_tag}_nldm*.lib*"] {
    foreach library [glob -nocomplain $platform/lib/NLDM/$pattern] {
      if {![string match *FAKE* $library]} { read_liberty $library }
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# DESIGN
read_db $::env(L1PF_DB)
set ::env(SIGNOFF_MODE) func
set routed [expr {[info exists ::env(L1PF_SPEF)] && $::env(L1PF_SPEF) ne ""}]

# A routed database has its clock tree, so the constraints take the tree's arrivals.
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $root/constraints/l1pf.sdc
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(L1PF_SPEF)
} else {
  estimate_parasitics -placement
}

# SUMMARY
set summary [open $out/summary.txt w]
puts $summary "corner $corner"
puts $summary "setup_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
puts $summary "setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
puts $summary "hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
puts $summary "hold_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]"
close $summary

# PATHS
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $out/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out/hold_ends.rpt

# STAGE GROUPS
# Worst setup slack of the paths that the final revision lengthens: the S4 generators and the
# S2 evaluation into the S3 accuracy write data (counts_s3 in the final revision), the
# promotion and block flags, and the final revision's distance registers.
proc group_slack {from_pattern to_pattern} {
  set options {}
  if {$from_pattern ne ""} {
    set cells [get_cells -quiet $from_pattern]
    if {[llength $cells] == 0} { return "no cells match $from_pattern" }
    lappend options -from $cells
  }
  if {$to_pattern ne ""} {
    set cells [get_cells -quiet $to_pattern]
    if {[llength $cells] == 0} { return "no cells match $to_pattern" }
    lappend options -to [get_pins -of_objects $cells -filter "direction == input"]
  }
  set paths [find_timing_paths -path_delay max {*}$options -group_path_count 1]
  if {[llength $paths] == 0} { return "no path" }
  set path [lindex $paths 0]
  return [format "%.1f ps, %s to %s" [expr {1e12 * [$path slack]}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

set stages [open $out/stage_slack.txt w]
foreach {name from to} {
  s4_stream      {u_addr_gen.g_stream*}  {}
  s4_stride      {u_addr_gen.g_stride*}  {}
  s4_spatial     {u_addr_gen.g_spatial*} {}
  s3_acc_wdata   {}                      {g_bank*.u_train_bank.acc_wdata_s3* g_bank*.u_train_bank.counts_s3*}
  s3_promote     {}                      {g_bank*.u_train_bank.promote_s3*}
  s3_block       {}                      {g_bank*.u_train_bank.block_s3*}
  s3_raise       {}                      {g_bank*.u_train_bank.raise_s3* g_bank*.u_train_bank.raised_s3* g_bank*.u_train_bank.lowered_s3*}
} {
  puts $stages "$name [group_slack $from $to]"
}
close $stages
