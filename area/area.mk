# RELEASE 1.6
# Release 1.6 is the area-recovered block: release 1.4's function and testbench at 130 MHz in a
# smaller die. It is built from release 1.4's source copy with area/rtl.patch alone, in
# build/area/src, and laid out from synthesis by the stage scripts of flow/ with the files of
# lp/flow/ and then area/flow/ in their place, against the constraints of area/constraints/.
# Nothing of releases 1.0 to 1.5 is read from here.
ifeq ($(AREA_STEP)$(BAND_STEP)$(ECO2_STEP)$(S150_STEP)$(LP_STEP)$(ECO1_STEP),)
AREA_DIR ?= build/area
AREA_PATCHES ?= area/rtl.patch
AREA_FLOW_FILES ?= $(wildcard area/flow/*.tcl)
AREA_SRC := $(AREA_DIR)/src
AREA_ORIGINALS := $(ECO2_ORIGINALS) $(AREA_PATCHES)
AREA_RTL := $(addprefix $(AREA_SRC)/,$(RTL_FILES))
AREA_SYNTH := $(AREA_DIR)/synth
AREA_NETLIST := $(AREA_SYNTH)/$(TOP).v
AREA_FLOW := $(AREA_DIR)/flow
AREA_FINAL := $(AREA_FLOW)/final
AREA_PLACED := $(AREA_FLOW)/5_place
AREA_SCRIPTS := $(AREA_DIR)/scripts
AREA_SIGNOFF_OUT := build/signoff/area
AREA_SDC_DIR := area/constraints
AREA_SDC_FUNC := $(AREA_SDC_DIR)/$(TOP)_func.sdc
AREA_SDC_SHIFT := $(AREA_SDC_DIR)/$(TOP)_shift.sdc
AREA_SDC_FLOW := $(AREA_SDC_DIR)/$(TOP)_flow.sdc
AREA_CONFIG := signoff/$(TOP)_area.toml
AREA_CLASSES ?= area/path_classes

.PHONY: area-source area-rtl-diff area-scripts area-synth area-floorplan area-place area-cts area-route \
  area-layout area-timing area-gds area-equivalence area-check-route area-function area-mutants \
  area-pictures area-place-pictures area-spares area-check-floorplan area-early area-split

# SOURCE COPY
# Release 1.4's copy with the area patch. The model, cases and bench stay release 1.4's. The design
# description moves to the new folder and takes the block's 130 MHz clocks and the tree's
# constraints.
area-source: $(AREA_SRC)/design.json
$(AREA_SRC)/design.json: $(ECO2_SRC)/design.json $(call sum,$(AREA_ORIGINALS))
	rm -rf $(AREA_SRC)
	mkdir -p $(AREA_DIR)
	cp -r $(ECO2_SRC) $(AREA_SRC)
	for file in $(AREA_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(AREA_SRC) < $$file; done
	python3 -c 'import json, sys; \
	  old, new, sdc = sys.argv[1:4]; design = json.loads(open(new + "/design.json").read().replace(old + "/", new + "/")); \
	  clocks = {"clk": 7.692, "pclk": 15.384}; \
	  design["clocks"] = [dict(clock, period_ns=clocks[clock["port"]], target_ns=clocks[clock["port"]]) for clock in design["clocks"]]; \
	  design["flow"]["sdc"] = [sdc]; \
	  json.dump(design, open(new + "/design.json.part", "w"), indent=2)' $(ECO2_SRC) $(AREA_SRC) $(AREA_SDC_FUNC)
	mv $(AREA_SRC)/design.json.part $@

# A readable diff of release 1.6's RTL against release 1.4's
area-rtl-diff: $(AREA_SRC)/design.json
	cd $(AREA_DIR) && rm -rf base && mkdir base && cp -r $(CURDIR)/$(ECO2_SRC)/rtl base/ && { diff -ru base/rtl src/rtl > rtl.diff || [ $$? -eq 1 ]; }
	@grep -c '^[-+][^-+]' $(AREA_DIR)/rtl.diff

# STAGE SCRIPTS
area-scripts:
	mkdir -p $(AREA_SCRIPTS)
	cp flow/*.tcl flow/*.py $(AREA_SCRIPTS)/
	cp lp/flow/*.tcl $(AREA_SCRIPTS)/
	cp $(AREA_FLOW_FILES) $(AREA_SCRIPTS)/

# SYNTHESIS AND LAYOUT
# Release 1.0's rules, called on release 1.6's copy, folders, scripts and constraints
area_make = $(MAKE) --no-print-directory $(1) AREA_STEP=$(1) BAND_STEP=area ECO2_STEP=area S150_STEP=area LP_STEP=area \
  ECO1_STEP=area SYNTH_DIR=$(AREA_SYNTH) FLOW_DIR=$(AREA_FLOW) FLOW_SCRIPTS=$(AREA_SCRIPTS) RTL_FILES="$(AREA_RTL)" \
  SYNTH_SCRIPT=$(AREA_SYNTH_SCRIPT) SDC_FUNC=$(AREA_SDC_FUNC) SDC_SHIFT=$(AREA_SDC_SHIFT) SDC_FLOW=$(AREA_SDC_FLOW) $(2)
area-synth: area-source
	$(call area_make,synth)

area-floorplan: area-source area-scripts
	$(call area_make,floorplan)

area-place: area-source area-scripts
	$(call area_make,place)
	$(call area_make,reports)

area-cts: area-source area-scripts
	$(call area_make,cts)

area-route: area-source area-scripts
	$(call area_make,route)

area-layout: area-source area-scripts
	$(call area_make,$(AREA_FINAL).odb)

area-timing: area-layout
	$(call area_make,final-timing)

area-gds: area-layout
	$(call area_make,gds)

# The placed design's density and congestion, and the routed layout
area-place-pictures: area-place
	$(call area_make,pictures)

area-pictures: area-layout
	$(call area_make,pictures)
	$(call area_make,pictures-routed)

area-check-route: area-timing
	tclsh flow/check_route.tcl $(TOP)_area $(AREA_FLOW)/reports/route_summary.txt $(AREA_FLOW)/reports/final_timing.txt signoff/pending

# The routed netlist against release 1.6's RTL
area-equivalence: area-layout
	$(call area_make,equivalence)

# AREA SPLIT
# The scan-mapped cells on the floorplan by unit and by cell class
area-split: area-floorplan
	mkdir -p $(AREA_FLOW)/reports
	python3 scripts/area_split.py $(AREA_FLOW)/3_scan.def --lef $(CELL_LEF) -o $(AREA_FLOW)/reports/area_split.txt
	@cat $(AREA_FLOW)/reports/area_split.txt

# TRIAL
# Each lever on its own before the outline was fixed: release 1.4's RTL in release 1.0's outline,
# then the RTL variants of area/trial/ and the release's patch in release 1.6's outline, each with
# its placement, clock tree, floorplan check, area split and placed path classes. The floorplan
# check's utilization item fails on every variant but the release's, which is the figure read.
AREA_TRIALS := base accumulate product_sum product select final_lp select_q final goal
trial_base := AREA_PATCHES= "AREA_FLOW_FILES=area/flow/scan.tcl area/flow/settings.tcl" AREA_SYNTH_SCRIPT=$(LP_SYNTH_SCRIPT)
trial_accumulate := AREA_PATCHES=area/trial/accumulate.patch AREA_SYNTH_SCRIPT=$(LP_SYNTH_SCRIPT)
trial_product_sum := AREA_PATCHES=area/trial/product_sum.patch AREA_SYNTH_SCRIPT=$(LP_SYNTH_SCRIPT)
trial_product := AREA_PATCHES=area/trial/product.patch AREA_SYNTH_SCRIPT=$(LP_SYNTH_SCRIPT)
trial_select := AREA_PATCHES=area/trial/select.patch AREA_SYNTH_SCRIPT=$(LP_SYNTH_SCRIPT)
trial_final_lp := AREA_SYNTH_SCRIPT=$(LP_SYNTH_SCRIPT)
trial_select_q := AREA_PATCHES=area/trial/select.patch
trial_final :=
trial_goal := AREA_SYNTH_SCRIPT=$(AREA_GOAL_SYNTH_SCRIPT)
.PHONY: area-trial
area-trial:
	mkdir -p build/area_trial
	for trial in $(AREA_TRIALS); do \
	  folder=build/area_trial/$$trial; \
	  case $$trial in \
	    base) options='$(trial_base)' ;; accumulate) options='$(trial_accumulate)' ;; \
	    product_sum) options='$(trial_product_sum)' ;; product) options='$(trial_product)' ;; \
	    select) options='$(trial_select)' ;; final_lp) options='$(trial_final_lp)' ;; select_q) options='$(trial_select_q)' ;; \
	    final) options='$(trial_final)' ;; goal) options='$(trial_goal)' ;; \
	  esac; \
	  eval $(MAKE) --no-print-directory area-placed-paths AREA_DIR=$$folder $$options > $$folder.log 2>&1 \
	    || { tail -20 $$folder.log; exit 1; }; \
	  eval $(MAKE) --no-print-directory area-check-floorplan AREA_DIR=$$folder $$options > $$folder.floorplan.txt 2>&1 || true; \
	  grep -q '^PASS every one of' $$folder.floorplan.txt || { echo "$$trial: no floorplan check"; exit 1; }; \
	  python3 scripts/area_split.py $$folder/flow/3_scan.def --lef $(LEFS) -o $$folder.split.txt; \
	done
	python3 area/trial/trial_table.py build/area_trial $(AREA_TRIALS) | tee build/area_trial/table.txt

# Sign-off's workload power on the base trial's final layout, split by unit and category
.PHONY: area-trial-power
area-trial-power:
	eval $(MAKE) --no-print-directory area-layout AREA_DIR=build/area_trial/base $(trial_base) > build/area_trial/base.layout.log 2>&1 \
	  || { tail -20 build/area_trial/base.layout.log; exit 1; }
	mkdir -p build/area_trial/base/power
	sed 's|build/area/|build/area_trial/base/|g' $(AREA_CONFIG) > build/area_trial/base/$(TOP)_area.toml
	grep -q '^design = "build/area_trial/base/src/design.json"' build/area_trial/base/$(TOP)_area.toml
	signoff run build/area_trial/base/$(TOP)_area.toml --only power --out build/area_trial/base/power/run -j $(THREADS)
	$(call power_split,build/area_trial/base/power/run,build/area_trial/base/flow/final.v,build/area_trial/base/power/breakdown.txt)

# PATH CLASSES
# The worst setup and hold path of each class of area/path_classes.txt: on the placed design with its
# clock tree, on estimates, and on the final layout with the flow's extraction
area_classes = SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(3) LIBS="$(4)" DESIGN_DB=$(5) \
  SDC=$(AREA_SDC_DIR)/$(TOP)_$(1).sdc RC_SETTINGS=$(RC_SETTINGS) CLASSES=$(AREA_CLASSES)$(if $(filter shift,$(1)),_shift).txt \
  OUT=$(6) $(7) $(PNR_RUN) scripts/path_classes.tcl > $(6).log || { tail -5 $(6).log; exit 1; }
.PHONY: area-placed-paths area-paths
area-placed-paths: area-cts
	mkdir -p $(AREA_FLOW)/paths_placed
	$(call area_classes,func,$(SLOW_CORNER),slow,$(SLOW_LIBS),$(AREA_FLOW)/6_cts.odb,$(AREA_FLOW)/paths_placed/func_slow.txt)
	$(call area_classes,func,$(FAST_CORNER),fast,$(FAST_LIBS),$(AREA_FLOW)/6_cts.odb,$(AREA_FLOW)/paths_placed/func_fast.txt)
	@cat $(AREA_FLOW)/paths_placed/func_slow.txt

area-paths: area-timing
	mkdir -p $(AREA_FLOW)/paths
	$(call area_classes,func,$(SLOW_CORNER),slow,$(SLOW_LIBS),$(AREA_FINAL).odb,$(AREA_FLOW)/paths/func_slow.txt,SPEF=$(AREA_FLOW)/reports/func_$(SLOW_CORNER).spef)
	$(call area_classes,func,$(FAST_CORNER),fast,$(FAST_LIBS),$(AREA_FINAL).odb,$(AREA_FLOW)/paths/func_fast.txt,SPEF=$(AREA_FLOW)/reports/func_$(FAST_CORNER).spef)
	$(call area_classes,shift,$(SLOW_CORNER),slow,$(SLOW_LIBS),$(AREA_FINAL).odb,$(AREA_FLOW)/paths/shift_slow.txt,SPEF=$(AREA_FLOW)/reports/shift_$(SLOW_CORNER).spef)
	$(call area_classes,shift,$(FAST_CORNER),fast,$(FAST_LIBS),$(AREA_FINAL).odb,$(AREA_FLOW)/paths/shift_fast.txt,SPEF=$(AREA_FLOW)/reports/shift_$(FAST_CORNER).spef)
	@cat $(AREA_FLOW)/paths/func_slow.txt

# FLOORPLAN CHECK
# The check of release 1.0 with utilization held to 62 % on the scan-mapped netlist with the spares
area-check-floorplan: area-place
	$(call area_make,check-floorplan,PLAN_UTILIZATION=62 PLAN_SPARES=$(AREA_FLOW)/reports/spares.txt)

# EARLY SIGN-OFF
# The placed design's constraints and taps
area-early: area-place
	mkdir -p $(AREA_FLOW)/checks
	signoff run $(AREA_CONFIG) --early $(AREA_PLACED).def --out build/signoff/area_early | tee $(AREA_FLOW)/checks/early.txt.part
	mv $(AREA_FLOW)/checks/early.txt.part $(AREA_FLOW)/checks/early.txt

# CHECKS
area-function: area-source
	signoff run $(AREA_CONFIG) --only lock,design,bench --out build/signoff/area_function -j $(CHECK_JOBS)

area-mutants: area-source
	signoff run $(AREA_CONFIG) --only coverage,mutants --out build/signoff/area_mutants -j $(CHECK_JOBS)

area-spares: area-layout
	python3 scripts/check_spares.py $(AREA_FINAL).def $(AREA_FLOW)/reports/spares.txt --lef $(CELL_LEF) --minimum $(LP_SPARES_MINIMUM)

# SIGN-OFF
# The whole run on release 1.6's layout, then the own scripts in folders of their own, the floorplan
# check, the spare check, the hand-off, and the workload power split with the idle run beside it.
# The hand-off builds release 1.0's layout and LEF for its pin comparison.
.PHONY: signoff-area area-own-checks handoff-area area-lef-pins area-power
signoff-area: area-gds area-timing area-equivalence
	signoff run $(AREA_CONFIG) --out $(AREA_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory area-own-checks
	$(MAKE) --no-print-directory handoff-area
	$(MAKE) --no-print-directory area-power

area-own-checks:
	$(MAKE) --no-print-directory -k own-checks AREA_STEP=own BAND_STEP=own ECO2_STEP=own S150_STEP=own LP_STEP=own ECO1_STEP=own \
	  OWN_FINAL=$(AREA_FINAL) OWN_RTL="$(AREA_RTL)" OWN_DIR=$(AREA_DIR)/own \
	  SIGNOFF_OUT=$(AREA_SIGNOFF_OUT) TRUNK_RECORD=runs/clock_trunks_area.txt OWN_CHAINS=$(AREA_FLOW)/scan_chains.txt \
	  SDC_FUNC=$(AREA_SDC_FUNC) SDC_SHIFT=$(AREA_SDC_SHIFT) OWN_SDC_DIR=$(AREA_SDC_DIR)
	$(MAKE) --no-print-directory area-check-floorplan
	$(MAKE) --no-print-directory area-spares
	$(MAKE) --no-print-directory area-placed-paths
	$(MAKE) --no-print-directory area-paths

# POWER
# Sign-off's workload power split by unit, category and clock gate, and the idle run beside it
area-power: $(AREA_FINAL).v
	mkdir -p $(AREA_DIR)/power
	$(call power_split,$(AREA_SIGNOFF_OUT),$(AREA_FINAL).v,$(AREA_DIR)/power/breakdown.txt)
	$(call power_idle,$(AREA_SRC)/model,$(AREA_CONFIG),$(AREA_DIR)/power/idle,$(AREA_FINAL).v)

# HAND-OFF
# The views of the new part, written from release 1.6's layout and read back. Its outline and pin
# places are its own, and its pins keep release 1.0's names, edges, layers and order.
handoff-area: area-layout area-gds
	$(MAKE) --no-print-directory handoff AREA_STEP=handoff BAND_STEP=handoff ECO2_STEP=handoff S150_STEP=handoff LP_STEP=handoff \
	  ECO1_STEP=handoff HANDOFF_FROM=$(AREA_FINAL) HANDOFF_DIR=$(AREA_DIR)/handoff SDC_FUNC=$(AREA_SDC_FUNC) \
	  SDC_SHIFT=$(AREA_SDC_SHIFT) SUMS=$(AREA_DIR)/handoff/sums
	$(MAKE) --no-print-directory area-lef-pins

area-lef-pins:
	$(MAKE) --no-print-directory handoff AREA_STEP=handoff BAND_STEP=handoff ECO2_STEP=handoff S150_STEP=handoff LP_STEP=handoff
	python3 scripts/compare_lef_pins.py build/handoff/$(TOP).lef $(AREA_DIR)/handoff/$(TOP).lef --order

endif
