# Registers whose next state the ECO changes
u_converter.result_thickness[*]  # rounding and its clamp
u_register_block.s_axi_rdata[8]  # ID version 1 to 2
u_register_block.s_axi_rdata[9]
