include = "signoff/virden_ctm_eco2.limits.toml"
# The copy that make builds from release 1.3's sources and the patches of eco/eco2/, with the cases
# of the patched model, every run at 6.666 ns
design = "build/eco2/src/design.json"
# pclk is clk's source divided by two and edge-aligned, and both are timed together.
related_clocks = [["clk", "pclk"]]

[files]
synth = "build/eco2/synth/virden_ctm.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

# FROZEN
# Release 1.4 is changed in metal alone: every cell of release 1.3 keeps its master, place and
# orientation, fill included, and Via3 and every layer above it keep their shapes.
[frozen]
start = "build/s150/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO on release 1.3, as on a product whose base masks are built"

# ECO GOALS
# A metal-only change adds, removes, resizes and moves no cell, and reroutes exactly the nets whose
# pins it changes: 71 in the ECO's plan (24 nets that gain a branch, one of which also loses a pin,
# 16 that only lose pins, 15 of them tie nets, and 31 new nets)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 71
max = 71

# DECKS
# The kit's extra rules take over an hour on a die of this size, and a release leaves them out
# above 10,000 cells.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["s150/constraints/virden_ctm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["s150/constraints/virden_ctm_shift.sdc"]

# MACROS
# The SRAM timing views come from the PDK. The flow platform's copy of the 512x64 view gives its
# outputs a maximum capacitance a thousand times too small.
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["enc_a", "enc_b", "enc_index"]
reason = "encoder channels and index are asynchronous outside pins"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "prst_n"]
modes = ["func"]
reason = "each reset is clocked into its own domain through two flip-flops"

# STRUCTURE
# The interface specification (AXI4-Lite slave) ignores address bits 1:0 and gives every response
# as OKAY.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "addresses are byte offsets of 32-bit registers, and bits 1:0 are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every write and read response is OKAY"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"
