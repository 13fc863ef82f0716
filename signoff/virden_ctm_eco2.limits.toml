kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 0.8

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# PORTS
[[timing.port]]
name = "bf_*"
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["gs_*", "ev_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS
# 2 x ceil(192 / 64) x (64 + 64) at the 64 lanes set after trial synthesis
[[goal]]
figure = "bench_beam_cycles"
max = 768

[[goal]]
figure = "bench_event_latency_cycles"
max = 6

# Outline and pins of release 1.0, kept by release 1.3 and by the metal-only ECO on it: 2882.56 x 1441.28 um, 2:1
[[goal]]
figure = "die_area_um2"
max = 4154600

# Power at the sustained workload (the bench's workload run, typical corner) at 150 MHz: no more
# than release 1.0 drew at 130 MHz (118.4 mW)
[[goal]]
figure = "power_mw"
max = 118.4
