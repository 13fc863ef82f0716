include = "signoff/virden_ctm_area150.limits.toml"
# The copy that make builds from release 1.6's sources and area150/rtl.patch, with release 1.4's
# testbench, model and cases, every run at 6.666 ns
design = "build/area150/src/design.json"
# pclk is clk's source divided by two and edge-aligned, and both are timed together.
related_clocks = [["clk", "pclk"]]

[files]
synth = "build/area150/synth/virden_ctm.v"
def = "build/area150/flow/final.def"
gds = "build/area150/flow/final.gds"

# DECKS
# The kit's extra rules take over an hour on a die of this size, and a release leaves them out
# above 10,000 cells.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["area150/constraints/virden_ctm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["area150/constraints/virden_ctm_shift.sdc"]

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
