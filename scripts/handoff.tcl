set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(L1PF_CORNER)
set out $::env(L1PF_OUT)
file mkdir $out

# LIBRARIES
# One corner a session. With several corners loaded, every timing model takes the slow
# corner's clock-to-output, which would hide hold misses at the parent. The files are the
# ones that the flow and sign-off read, because the folder also holds a later fast RVT file
# of the simple gates whose delays a wildcard would take instead.
set tag [dict get {slow SS typical TT fast FF} $corner]
set endings {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {L R SL} {
  dict for {family ending} $endings {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_$ending
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# DESIGN
read_db $::env(L1PF_DB)

# LAYOUT VIEWS
# Written ahead of extraction, which drops the router's patches from the database.
if {$corner eq "slow"} {
  write_abstract_lef $out/l1pf.lef
  write_def $out/l1pf.def
}

# PARASITICS
# The kit's extraction rules hold a single model, which sign-off also uses at every
# corner, so each corner's SPEF is extracted from that model in this corner's session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/l1pf_$corner.spef
read_spef $out/l1pf_$corner.spef

# CONSTRAINTS
# Read after the parasitics, so that the port budgets count from the routed tree's mean
# arrival, as in sign-off. L1PF_VIEW drops the port drivers, because a timing model
# can count the clock port's driver into every arc and the parent times its own.
set ::env(SIGNOFF_MODE) func
set ::env(L1PF_VIEW) 1
set ::clock_tree_built 1
read_sdc $root/constraints/l1pf.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name l1pf_$::env(L1PF_REVISION)_$corner $out/l1pf_$corner.lib
