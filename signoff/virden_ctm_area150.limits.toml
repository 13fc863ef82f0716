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

# Release 1.6's footprint, kept by its 150 MHz grade: 2738.40 x 1369.20 um (3,749,417 um2), 2:1,
# with release 1.6's pins. The floorplan's own check holds the outline and 62.5 % at most.
[[goal]]
figure = "die_area_um2"
max = 3749500

# Power at the sustained workload (the bench's workload run, typical corner) at 150 MHz: release
# 1.6's 69.00 mW scaled to 150 MHz (79.6 mW) and 10 % for the cells that timing adds
[[goal]]
figure = "power_mw"
max = 88.0
