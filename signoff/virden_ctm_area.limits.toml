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
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 15.384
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

# Outline ceiling of the area-recovered block: at least 9.7 % below the 4.155 mm2 of releases 1.0 to
# 1.4. Its largest 2:1 core (5,621 sites by 350 rows) holds at 62 % utilization about 1.345 mm2 of
# scan-mapped cells and spares with the 0.868 mm2 of macros (four 512x64, six 256x16, two 256x32).
# The outline itself is fixed at the job's RTL freeze, and the floorplan's own check holds 62 % and
# 2:1.
[[goal]]
figure = "die_area_um2"
max = 3750000

# Power at the sustained workload (the bench's workload run, typical corner): release 1.2's bar at
# 130 MHz, so that recovered area is not paid for in switching
[[goal]]
figure = "power_mw"
max = 100.0
