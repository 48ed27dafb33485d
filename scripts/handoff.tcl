# Hand-off views of the routed block for one corner: abstract LEF (slow corner only) and Liberty.
# Environment: L1PF_DB (routed odb), L1PF_SPEF, L1PF_CORNER (slow, typical or fast), L1PF_OUT.
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(L1PF_CORNER)
set out $::env(L1PF_OUT)
file mkdir $out
set tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm*.lib*] {
      if {![string match *FAKE* $library]} {
        read_liberty $library
      }
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# DESIGN
read_db $::env(L1PF_DB)
set ::env(SIGNOFF_MODE) func
set ::env(L1PF_VIEW) 1
set ::clock_tree_built 1
read_sdc $root/constraints/l1pf.sdc
set_propagated_clock [all_clocks]
read_spef $::env(L1PF_SPEF)

# VIEWS
if {$corner eq "slow"} {
  write_abstract_lef $out/l1pf.lef
}
write_timing_model -library_name l1pf_$tag $out/l1pf_$tag.lib
