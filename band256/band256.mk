# RELEASE 1.5
# Release 1.5 is the deep-band derivative: release 1.4's function with a band of 256 rows in four
# 1024x64 grid memories, at 130 MHz, laid out anew in its own outline. It is built from release
# 1.4's source copy with the patches of band256/, in build/band256/src, and laid out from synthesis
# by the stage scripts of flow/ with the files of lp/flow/ and then band256/flow/ in their place,
# against the constraints of band256/constraints/. Nothing of releases 1.0 to 1.4 is read from here.
ifeq ($(BAND_STEP)$(ECO2_STEP)$(S150_STEP)$(LP_STEP)$(ECO1_STEP),)
BAND_DIR := build/band256
BAND_SRC := $(BAND_DIR)/src
BAND_PATCHES := band256/rtl.patch band256/model.patch $(wildcard band256/bench.patch)
BAND_CASES := $(wildcard band256/make_cases.py band256/runs.txt)
BAND_ORIGINALS := $(ECO2_ORIGINALS) $(BAND_PATCHES) $(BAND_CASES)
BAND_RTL := $(addprefix $(BAND_SRC)/,$(RTL_FILES))
BAND_SYNTH := $(BAND_DIR)/synth
BAND_NETLIST := $(BAND_SYNTH)/$(TOP).v
BAND_FLOW := $(BAND_DIR)/flow
BAND_FINAL := $(BAND_FLOW)/final
BAND_PLACED := $(BAND_FLOW)/5_place
BAND_SCRIPTS := $(BAND_DIR)/scripts
BAND_SIGNOFF_OUT := build/signoff/band256
BAND_SDC_DIR := band256/constraints
BAND_SDC_FUNC := $(BAND_SDC_DIR)/$(TOP)_func.sdc
BAND_SDC_SHIFT := $(BAND_SDC_DIR)/$(TOP)_shift.sdc
BAND_SDC_FLOW := $(BAND_SDC_DIR)/$(TOP)_flow.sdc
BAND_MEMORIES := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
BAND_CONFIG := signoff/$(TOP)_band256.toml

.PHONY: band256-source band256-rtl-diff band256-scripts band256-synth band256-place band256-cts band256-route \
  band256-layout band256-timing band256-gds band256-equivalence band256-check-route band256-function band256-mutants \
  band256-pictures band256-place-pictures band256-spares band256-check-floorplan band256-early

# SOURCE COPY
# Release 1.4's copy, then the band's RTL, model and bench patches. The cases are generated again by
# the patched model. The design description moves to the new folder, takes the block's 130 MHz
# clocks and the band's constraints, and names the 1024x64 grid memory.
band256-source: $(BAND_SRC)/design.json
$(BAND_SRC)/design.json: $(ECO2_SRC)/design.json $(call sum,$(BAND_ORIGINALS))
	rm -rf $(BAND_SRC)
	mkdir -p $(BAND_DIR)
	cp -r $(ECO2_SRC) $(BAND_SRC)
	for file in $(BAND_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(BAND_SRC) < $$file; done
	python3 $(BAND_SRC)/model/make_cases.py > $(BAND_DIR)/cases.log
	python3 lp/make_cases.py $(BAND_SRC)/model $(BAND_SRC)/tests/cases >> $(BAND_DIR)/cases.log
	if [ -f band256/make_cases.py ]; then python3 band256/make_cases.py $(BAND_SRC)/model $(BAND_SRC)/tests/cases >> $(BAND_DIR)/cases.log; fi
	python3 -c 'import json, os, sys; \
	  old, new, sdc = sys.argv[1:4]; design = json.loads(open(new + "/design.json").read().replace(old + "/", new + "/")); \
	  extra = [line.strip() for line in open("band256/runs.txt") if line.strip() and not line.startswith("#")] \
	    if os.path.exists("band256/runs.txt") else []; \
	  design["bench"]["plusargs"] += [args + " +case_dir=" + new + "/tests/cases" for args in extra]; \
	  clocks = {"clk": 7.692, "pclk": 15.384}; \
	  design["clocks"] = [dict(clock, period_ns=clocks[clock["port"]], target_ns=clocks[clock["port"]]) for clock in design["clocks"]]; \
	  design["flow"]["sdc"] = [sdc]; \
	  design["macros"] = [name.replace("512x64", "1024x64") for name in design["macros"]]; \
	  json.dump(design, open(new + "/design.json.part", "w"), indent=2)' $(ECO2_SRC) $(BAND_SRC) $(BAND_SDC_FUNC)
	mv $(BAND_SRC)/design.json.part $@

# A readable diff of release 1.5's RTL against release 1.4's
band256-rtl-diff: $(BAND_SRC)/design.json
	cd $(BAND_DIR) && rm -rf base && mkdir base && cp -r ../eco2/src/rtl base/ && { diff -ru base/rtl src/rtl > rtl.diff || [ $$? -eq 1 ]; }
	@grep -c '^[-+][^-+]' $(BAND_DIR)/rtl.diff

# STAGE SCRIPTS
band256-scripts:
	mkdir -p $(BAND_SCRIPTS)
	cp flow/*.tcl flow/*.py $(BAND_SCRIPTS)/
	cp lp/flow/*.tcl $(BAND_SCRIPTS)/
	cp band256/flow/*.tcl $(BAND_SCRIPTS)/

# SYNTHESIS AND LAYOUT
# Release 1.0's rules, called on release 1.5's copy, memories, folders, scripts and constraints.
# Release 1.2's synthesis script serves, since the grade is release 1.2's.
band_make = $(MAKE) --no-print-directory $(1) BAND_STEP=$(1) ECO2_STEP=band S150_STEP=band LP_STEP=band ECO1_STEP=band \
  MEMORIES="$(BAND_MEMORIES)" SYNTH_DIR=$(BAND_SYNTH) FLOW_DIR=$(BAND_FLOW) FLOW_SCRIPTS=$(BAND_SCRIPTS) \
  RTL_FILES="$(BAND_RTL)" SYNTH_SCRIPT=$(LP_SYNTH_SCRIPT) SDC_FUNC=$(BAND_SDC_FUNC) SDC_SHIFT=$(BAND_SDC_SHIFT) \
  SDC_FLOW=$(BAND_SDC_FLOW) $(2)
band256-synth: band256-source
	$(call band_make,synth)

band256-floorplan: band256-source band256-scripts
	$(call band_make,floorplan)

band256-place: band256-source band256-scripts
	$(call band_make,place)
	$(call band_make,reports)

band256-cts: band256-source band256-scripts
	$(call band_make,cts)

band256-route: band256-source band256-scripts
	$(call band_make,route)

band256-layout: band256-source band256-scripts
	$(call band_make,$(BAND_FINAL).odb)

band256-timing: band256-layout
	$(call band_make,final-timing)

band256-gds: band256-layout
	$(call band_make,gds)

# The placed design's density and congestion, and the routed layout
band256-place-pictures: band256-place
	$(call band_make,pictures)

band256-pictures: band256-layout
	$(call band_make,pictures)
	$(call band_make,pictures-routed)

band256-check-route: band256-timing
	tclsh flow/check_route.tcl $(TOP)_band256 $(BAND_FLOW)/reports/route_summary.txt $(BAND_FLOW)/reports/final_timing.txt signoff/pending

# The routed netlist against release 1.5's RTL
band256-equivalence: band256-layout
	$(call band_make,equivalence)

# FLOORPLAN CHECK
# The check of release 1.0 with the band's plan: the 1024x64 grid strips, and utilization held to
# 62 % on the scan-mapped netlist with the spares once the outline is fixed.
band256-check-floorplan: band256-place
	$(call band_make,check-floorplan,PLAN_GRID_MEMORY=RM_IHPSG13_1P_1024x64_c2_bm_bist PLAN_UTILIZATION=62 \
	  PLAN_SPARES=$(BAND_FLOW)/reports/spares.txt)

# EARLY SIGN-OFF
# The placed design's constraints and taps
band256-early: band256-place
	mkdir -p $(BAND_FLOW)/checks
	signoff run $(BAND_CONFIG) --early $(BAND_PLACED).def --out build/signoff/band256_early | tee $(BAND_FLOW)/checks/early.txt.part
	mv $(BAND_FLOW)/checks/early.txt.part $(BAND_FLOW)/checks/early.txt

# CHECKS
band256-function: band256-source
	signoff run $(BAND_CONFIG) --only lock,design,bench --out build/signoff/band256_function -j $(CHECK_JOBS)

band256-mutants: band256-source
	signoff run $(BAND_CONFIG) --only coverage,mutants --out build/signoff/band256_mutants -j $(CHECK_JOBS)

band256-spares: band256-layout
	python3 scripts/check_spares.py $(BAND_FINAL).def $(BAND_FLOW)/reports/spares.txt --lef $(CELL_LEF) --minimum $(LP_SPARES_MINIMUM)

endif
