# Ouidah-CSI 1 GHz speed grade: sign-off limits, from the block specification.
# The same block, function, outline and pins as ouidah_csi, with the core clock at 1 GHz.
# One level, signed off flat. Modes: func (functional) and shift (scan shift at 100 MHz).

kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0                   # static drop per rail, 4 mW for each active SRAM

[timing]
max_delay_ns = 1.0                  # longest bound on a crossing or an asynchronous input: one core period,
                                    # since a word held across a handshake is sampled within two core cycles

# Core clock: 1 GHz at SS, 0.63 V, 100 C, with the same uncertainty as the 850 MHz grade.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# Fabric clock: 400 MHz, asynchronous to the core clock, AHB-Lite only.
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift: 100 MHz on both clock ports.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets outside the block stay as at 850 MHz: the neighbours' delays do not scale with the clock.
# Estimate stream from the adjacent estimator.
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Report stream to the encoder across the modem.
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# AHB-Lite on the fabric clock.
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Every other port, and every port in scan shift: 40% of its clock's period outside the block.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 for power

[power]
macro_mw = { fakeram_256x128 = 4.7 }   # 4 mW per active SRAM at 850 MHz, scaled to 1 GHz

# Latency: the report leaves at most 85,000 core cycles after the last estimate beat (85 us at 1 GHz).
[[goal]]
figure = "bench_max_latency_cycles"
max = 85000

# Intake throughput: one PRB every ceil(544 / LANES) core cycles, sustained.
[[goal]]
figure = "prb_lane_cycles"
value = "bench_max_prb_cycles * bench_lanes"
max = 546

# Outline: a drop-in for the 850 MHz grade, so the die is at most the released one,
# 247.968 x 154.980 um (38,430.1 um2). This bounds the area only; the pins and the outline
# are held to the released layout by the configuration's frozen check.
[[goal]]
figure = "die_area_um2"
max = 38431
