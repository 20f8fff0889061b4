# spmm_tile: the top level, with four lanes and the merger hardened
kind = "block"
kit = "asap7"

# planned 10,000 cells of the top's own; ceiling at twice that
cells = 20000

[limits]
# 3% a rail shared out: 0.5% inside a partition, 2.5% in the top
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# reset inputs into their synchronizers
max_delay_ns = 0.943

# AXI4-Lite clock, core clock divided by 2
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.887
uncertainty_ns = [0.008, 0.028]

# core clock, 1.06 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# input stream: inputs 400 ps, tready out 450 ps
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# output stream: outputs 450 ps, tready in 400 ps
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# AXI4-Lite: 940 ps each way, against axil_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# any other functional port on the core clock, axil_phase included
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# scan shift at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# sustained throughput: share of the 16 x P multiply-accumulates a cycle
# that the workload run uses over its compute windows
[[goal]]
figure = "mac_utilization"
value = "bench_macs / (16 * bench_pe_rows * bench_compute_cycles)"
min = 0.85

# outline at RTL freeze: four lanes at 54% in a row over the merger at 53%,
# channels of 12 um, about 2:1 (440.1 x 216.0 um); the bound leaves 2% to
# size the partitions' cores to their final utilization
[[goal]]
figure = "die_area_um2"
max = 97000

# outline about 2:1
[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
