# Imbabura-SIC, flat block on IHP SG13G2: the specification's targets.
kind = "block"
kit = "ihp-sg13g2"
cells = 184000                    # ceiling: twice the planned size, 92,000 cells at two lanes from the frozen RTL's synthesis

[limits]
ir_drop_pct = 3                   # static drop on each of VDD and VSS

[routing]
top_layer = "TopMetal1"           # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# clocks: 140 MHz main, 50 MHz register port, 20 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# west edge: the acquisition block abuts
[[timing.port]]
name = ["snap_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

# east edge: the demodulator across a channel
[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 3.2]
load_ff = 20

# south edge: register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift: a fifth of the 50 ns period outside the block on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# latency and throughput, from the workload run of the testbench
[[goal]]
figure = "bench_window_cycles"    # last snapshot of a window to its last symbol
max = 20480

[[goal]]
figure = "bench_first_symbol_cycles"   # last snapshot of a window to its first symbol
max = 600

# windows of four users that follow one another without a pause at one snapshot per 80 cycles,
# every symbol as the model's: one window with four users per 20,480 cycles, sustained
[[goal]]
figure = "bench_sustained_windows"
min = 10

# longest inverse update loop with LANES = 2: the first read of one pass to the first read of the
# next pass on the same context, when that pass is ready; back-to-back passes start no further apart
[[goal]]
figure = "bench_update_cycles"
max = 72

# outline fixed at RTL freeze: 52% starting utilization, die 2451.84 x 1644.30 um
[[goal]]
figure = "die_area_um2"
max = 4031561
