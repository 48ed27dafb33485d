# Study of the STA-1122 warning: the fast-corner register data pins' hold slack on a routed
# layout, timed either with both corners in one session, as the flow's steps time it, or with
# the fast corner alone, as sign-off's FF session does. It writes one line a pin to
# slacks_$MODE.txt in the working folder. Run from the project root, once for each mode:
#   MODE=both L1PF_DB=build/final/flow/l1pf/eco/6_final.odb \
#     L1PF_SPEF=build/final/flow/l1pf/eco/6_final.spef L1PF_SDC=SDC \
#     laypnr -no_init -no_splash -exit tools/probes/xor_arcs.tcl
#   MODE=fast ... (the same)
# SDC is the flow's 6_final.sdc without its set_driving_cell lines, which name the slow
# library and so cannot be read in a fast-only session.
set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
proc corner_libs {dir corner} {
  set libs {}
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      lappend libs $dir/asap7sc7p5t_$name
    }
  }
  lappend libs $dir/fakeregfile_128x64.lib
  return $libs
}
if {$::env(MODE) == "both"} {
  define_corners slow fast
  foreach lib [corner_libs $dir SS] { read_liberty -corner slow $lib }
  foreach lib [corner_libs $dir FF] { read_liberty -corner fast $lib }
} else {
  define_corners fast
  foreach lib [corner_libs $dir FF] { read_liberty -corner fast $lib }
}
read_db $::env(L1PF_DB)
read_sdc $::env(L1PF_SDC)
read_spef $::env(L1PF_SPEF)
set_propagated_clock [all_clocks]
set out [open slacks_$::env(MODE).txt w]
foreach pin [all_registers -data_pins] {
  puts $out "[get_full_name $pin] [get_property $pin slack_min]"
}
close $out
