# Final revision after its first functional ECO (a full window after a distance raise or a promotion): the final revision's limits, unchanged.
kind = "block"
kit = "asap7"
cells = 104000                  # ceiling: twice the final estimate of 52,000 cells

[limits]
ir_drop_pct = 3                 # static drop, each rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry the power grid only

[power]
macro_mw.fakeregfile_128x64 = 1.5   # per macro, for IR analysis

# Clocks. SS 0.63 V 100 C for setup, FF for hold, 5% OCV (the default derate).
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets in functional mode.
[[timing.port]]
name = "ld0_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "ld1_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "pf_l1_ready"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "pf_l2_ready"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "pf_l1_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pf_l2_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.22]
output_ns = [0.0, 1.22]

# Latency: a load at the west pins to its first request at the east pins, uncontended.
[[goal]]
figure = "bench_latency_cycles"
max = 8

# Throughput: observed loads per core cycle in the sustained workload.
[[goal]]
figure = "bench_loads_per_cycle"
min = 2.0

# Outline, fixed at base RTL freeze: a 230.256 x 117.45 um die, 2:1, sized for 50% utilization.
# The final revision keeps it.
[[goal]]
figure = "die_area_um2"
max = 27044
