include = "signoff/virden_ctm_eco1.limits.toml"
# The patched copy that make builds from eco/eco1
design = "build/eco1/src/design.json"
# pclk is clk's source divided by two and edge-aligned, and both are timed together.
related_clocks = [["clk", "pclk"]]

# The resynthesized patched RTL, against which equiv proves the ECO layout
[files]
synth = "build/eco1/synth/virden_ctm.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# FROZEN
# The ECO starts from release 1.0's routed database and may change only the cones of the changed
# registers, their placement in free sites and the repairs after them.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The cells of the old cones that no longer drive anything, as the patch stage lists them
except = [
  "rebuffer9130", "u_converter._3337_", "u_converter._3338_", "u_converter._3339_",
  "u_converter._3340_", "u_converter._3341_", "u_converter._3342_", "u_converter._3343_",
  "u_converter._4438_", "u_converter._4439_", "u_converter._4440_", "u_converter._4441_",
  "u_converter._4442_", "u_converter._4443_", "u_converter._4444_", "u_converter._4445_",
  "u_converter._4446_", "u_converter._4447_", "u_converter._4448_", "u_converter._4449_",
  "u_converter._4450_", "u_converter._4451_", "u_converter._4452_", "u_converter._4453_",
  "u_converter._4454_", "u_converter._4455_", "u_converter._4456_", "u_converter._4457_",
  "u_converter._4458_", "u_register_block._1237_", "u_register_block._1594_",
  "u_register_block._1617_", "u_register_block._1742_", "u_register_block._1743_",
  "u_register_block._1744_", "u_register_block._1745_", "u_register_block._1746_",
  "u_register_block._1747_", "u_register_block._1748_", "u_register_block._1749_",
  "u_register_block._1750_", "u_register_block._1751_", "u_register_block._1752_",
  "u_register_block._1753_", "u_register_block._1754_", "u_register_block._1755_",
  "u_register_block._1756_", "u_register_block._1757_", "u_register_block._1758_",
  "u_register_block._1759_", "u_register_block._1760_", "u_register_block._1761_",
  "u_register_block._1762_", "u_register_block._1763_", "u_register_block._1764_",
  "u_register_block._1765_", "u_register_block._1766_", "u_register_block._1767_"
]
reason = "the ECO replaces the fan-in cones of the changed registers, and the cells of the old cones that nothing reads any more are removed"

# ECO GOALS
# Bounds a little above the ECO's own figures, so that a later change of the patch shows
[[goal]]
figure = "cells_added"
max = 220

[[goal]]
figure = "cells_removed"
max = 61

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 520

# DECKS
# The kit's extra rules take over an hour on a die of this size, and a release leaves them out
# above 10,000 cells.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/virden_ctm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/virden_ctm_shift.sdc"]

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
