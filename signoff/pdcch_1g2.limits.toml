# The 1.2 GHz speed grade of the block: the limits of the 1.0625 GHz block, with core_clk at 833 ps
kind = "block"
kit = "asap7"
cells = 104000                 # ceiling: twice the estimate of 52,000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.4
macro_mw.fakeram7_64x256 = 1.1
macro_mw.fakeram_256x64 = 0.7

[timing]
max_delay_ns = 0.833           # one core_clk period of the 1.2 GHz grade on every crossing and reset input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833             # 1.2 GHz grade
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cce_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# full 64-RB, 3-symbol CORESET: 1,728 cycles at two lanes, plus fill
[[goal]]
figure = "coreset_lane_cycles"
value = "bench_equalize_cycles * bench_eq_lanes"
max = 3600

# bundles of six, first to last beat inclusive, ready high, no LLR write
[[goal]]
figure = "cce_cycles_per_beat"
value = "bench_cce_burst_cycles / bench_cce_burst_beats"
max = 1.0

# the 1.0625 GHz grade's outline, fixed at RTL freeze: die 281.07 x 144.72 um (core 276.75 x 140.40 um at 46%)
[[goal]]
figure = "die_area_um2"
max = 40676.5
