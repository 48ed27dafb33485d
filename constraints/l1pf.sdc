# ps and fF

# Sign-off names the mode. The layout flow reads the file with no mode, which times the
# functional clocks with scan_en left free, so that repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "l1pf.sdc: unknown mode $mode"
}

# CLOCKS
# Both clocks run at the tester's 10 ns in shift mode.
if {$mode ne "shift"} {
  set core_period 1111
  set fabric_period 2222
} else {
  set core_period 10000
  set fabric_period 10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 35 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# TEST MODE
if {$mode eq "func"} {
  # Scan enable low keeps every flop on its functional input and every clock gate on its enable.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan enable high selects the scan inputs and holds every clock gate open for shifting.
  set_case_analysis 1 [get_ports scan_en]
}

# PORT ELECTRICAL
# Timing views for the parent leave the driver out, because the view would count it into
# every arc and the parent times its own driver.
if {![info exists ::env(L1PF_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# LOAD OBSERVATION (WEST, CORE_CLK)
set load_inputs [get_ports {ld0_* ld1_*}]
set_input_delay {*}$core_outside -max 450 $load_inputs
set_input_delay {*}$core_outside -min 0 $load_inputs

# PREFETCH REQUESTS (EAST, CORE_CLK)
set ready_inputs [get_ports {pf_l1_ready pf_l2_ready}]
set_input_delay {*}$core_outside -max 500 $ready_inputs
set_input_delay {*}$core_outside -min 0 $ready_inputs

set request_outputs [get_ports {pf_l1_valid pf_l1_req* pf_l2_valid pf_l2_req*}]
set_output_delay {*}$core_outside -max 500 $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs

# AHB-LITE (NORTH, FABRIC_CLK)
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set_input_delay {*}$fabric_outside -max 1220 $bus_inputs
set_input_delay {*}$fabric_outside -min 0 $bus_inputs

set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_outside -max 1220 $bus_outputs
set_output_delay {*}$fabric_outside -min 0 $bus_outputs

# SCAN (NORTH)
# In shift mode the tester drives and samples the chains on core_clk, and a fifth of the 10 ns
# period is left outside on each side for the pad and wire delay to its own flops. In the
# functional clocks the scan ports get the load and request budgets, which the one-cell paths
# behind them meet.
if {$mode eq "shift"} {
  set scan_input_budget 2000
  set scan_output_budget 2000
} else {
  set scan_input_budget 450
  set scan_output_budget 500
}
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_outside -max $scan_input_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$core_outside -max $scan_output_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# RESETS
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]

# Both resets are asserted asynchronously and reach only the clear pins of the reset
# synchronizers. Their delay is bounded to one core period so that an assertion lands within a cycle.
set_max_delay 1111 -ignore_clock_latency -from $reset_inputs

# Removal is not checked at the synchronizers because their second flop retimes the release.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# The bus handshake crosses through two-flop synchronizers on request, acknowledge and core
# ready. Address, write data, read data and error are held while the request or acknowledge
# is up, so they are only sampled after the synchronizer.

# Fabric to core is bounded to one core period, so held address and data settle before the
# synchronized request can sample them.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Core to fabric gets the same bound, which is tighter than needed by the fabric's own period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Hold is not checked between the asynchronous domains, since no phase relation exists. In shift
# mode the only paths between them are chains through lockup latches, which give half a shift
# cycle of hold against the skew between the two trees.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Same reason as above, other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
