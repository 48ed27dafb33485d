set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT comes first, so the time unit is ps. The register file's Liberty is in ns and comes last.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and the layout flow swaps every flop for its scan version.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN RULES
# Registers keep their names, polarity and duplicates, so that checks can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n fabric_rst_n}

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# REPORTS
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cells.rpt
