SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS := 8

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
LP_SYNTH_SCRIPT := tools/synth_lp.tcl
S150_SYNTH_SCRIPT := tools/synth_150.tcl
AREA_SYNTH_SCRIPT ?= tools/synth_area.tcl
AREA_GOAL_SYNTH_SCRIPT := tools/synth_area_goal.tcl
AREA150_SYNTH_SCRIPT ?= tools/synth_area150.tcl
AREA150_ACCUMULATE_SYNTH_SCRIPT := tools/synth_area150_accumulate.tcl
AREA150_PRODUCT_SYNTH_SCRIPT := tools/synth_area150_product.tcl
AREA150_BOTH_SYNTH_SCRIPT := tools/synth_area150_both.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# LAYOUT
# Each stage script runs alone, reads its inputs from the environment and exits.
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# EQUIVALENCE
# The reference drops the scan outputs, which the chains drive in the netlist alone, and the job
# holds scan_en at 0. The checker refuses paths through links, so it runs in the real folder.
EQUIV_SCRIPT := tools/equivalence.sh
EQUIV_RUN = $(EQUIV_SCRIPT)
