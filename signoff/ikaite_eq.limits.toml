kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_eq"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "sym_tready"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 4.75]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "dwell_*"
modes = ["func"]
input_ns = [0.0, 3.65]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

[[goal]]
figure = "bench_lanes"
min = 3
max = 5

[[goal]]
figure = "symbol_cycles_excess"
value = "bench_symbol_cycles - 4 - 2 * max(0, 4 - bench_lanes)"
max = 0.0

[[goal]]
figure = "bench_update_loop_cycles"
max = 20

[[goal]]
figure = "bench_switch_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
min = 2458000
max = 2460000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.485
max = 1.515
