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
  "rebuffer8042", "rebuffer8043", "rebuffer8044", "rebuffer8045", "rebuffer14373",
  "u_converter._3465_", "u_converter._3466_", "u_converter._3467_", "u_converter._3468_",
  "u_converter._3469_", "u_converter._3470_", "u_converter._3471_", "u_converter._4492_",
  "u_converter._4592_", "u_converter._4593_", "u_converter._4594_", "u_converter._4595_",
  "u_converter._4596_", "u_converter._4597_", "u_converter._4598_", "u_converter._4599_",
  "u_converter._4600_", "u_converter._4601_", "u_converter._4602_", "u_converter._4603_",
  "u_converter._4604_", "u_converter._4605_", "u_converter._4606_", "u_converter._4607_",
  "u_converter._4608_", "u_converter._4609_", "u_converter._4610_", "u_converter._4802_",
  "u_register_block._1270_", "u_register_block._1626_", "u_register_block._1627_",
  "u_register_block._1628_", "u_register_block._1629_", "u_register_block._1630_",
  "u_register_block._1631_", "u_register_block._1632_", "u_register_block._1633_",
  "u_register_block._1634_", "u_register_block._1635_", "u_register_block._1636_",
  "u_register_block._1637_", "u_register_block._1638_", "u_register_block._1639_",
  "u_register_block._1640_", "u_register_block._1641_", "u_register_block._1642_",
  "u_register_block._1643_", "u_register_block._1644_", "u_register_block._1645_",
  "u_register_block._1646_", "u_register_block._1647_", "u_register_block._1648_",
  "u_register_block._1649_", "u_register_block._1650_", "u_register_block._1651_",
  "u_register_block._1652_"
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
