set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(L1PF_MODE)
set out $::env(L1PF_OUT)

# LIBRARIES
# The files that the flow and sign-off read. The folder also holds a later fast RVT file of
# the simple gates, whose delays a wildcard would take instead.
set endings {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {L R SL} {
  dict for {family ending} $endings {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_$ending
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# DESIGN
read_db $::env(L1PF_DB)
read_spef $::env(L1PF_SPEF)

# CONSTRAINTS
# The mode's constraints as sign-off reads them, drivers included, with the port budgets
# taken from the routed tree at the slow corner.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $root/constraints/l1pf.sdc
set_propagated_clock [all_clocks]
write_sdc $out/l1pf_$mode.sdc

# The written drivers name the slow corner's library. That name is removed, so that a
# session at any corner finds the cell in its own library.
set file [open $out/l1pf_$mode.sdc]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $out/l1pf_$mode.sdc w]
puts -nonewline $file $text
close $file
