kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x34 = 2.0
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "thru_in_*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "thru_out_*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[goal]]
figure = "bench_bits_per_cycle"
min = 2.0

# Compact outline: sixteen 79.92 x 65.88 um tiles at 58% starting
# utilization, channels under 12 um, strips for the SRAMs and width to
# height 1.25 give a 406.35 x 325.08 um die (132,096 um2).
[[goal]]
figure = "die_area_um2"
max = 132100
