# spmm_lane: one of four identical lanes, hardened as a partition
kind = "block"
kit = "asap7"

# planned 20,000 cells at four PE rows; ceiling at twice that
cells = 40000

[limits]
# 3% a rail shared out: 0.5% inside a partition, 2.5% in the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro powers stated for IR analysis
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeram_32x46 = 1.0 }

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
