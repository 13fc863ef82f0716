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

# PATH CLASSES
# The worst setup and hold path of each class of band256/path_classes.txt: on the placed design with
# its clock tree, on estimates, which judges the floorplan, and on the final layout with the flow's
# extraction. The reset trees' recovery is a class of its own.
band_classes = SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(3) LIBS="$(4)" DESIGN_DB=$(5) \
  SDC=$(BAND_SDC_DIR)/$(TOP)_$(1).sdc RC_SETTINGS=$(RC_SETTINGS) CLASSES=band256/path_classes$(if $(filter shift,$(1)),_shift).txt \
  OUT=$(6) $(7) $(PNR_RUN) scripts/path_classes.tcl > $(6).log || { tail -5 $(6).log; exit 1; }
BAND_SLOW_LIBS = $(CELL_LIB_SLOW) $(foreach memory,$(BAND_MEMORIES),$(call kit_view,lib/$(memory)_$(SLOW_CORNER).lib))
BAND_FAST_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_$(FAST_CORNER).lib \
  $(foreach memory,$(BAND_MEMORIES),$(call kit_view,lib/$(memory)_fast_1p32V_m55C.lib))
.PHONY: band256-placed-paths band256-paths
band256-placed-paths: band256-cts
	mkdir -p $(BAND_FLOW)/paths_placed
	$(call band_classes,func,$(SLOW_CORNER),slow,$(BAND_SLOW_LIBS),$(BAND_FLOW)/6_cts.odb,$(BAND_FLOW)/paths_placed/func_slow.txt)
	$(call band_classes,func,$(FAST_CORNER),fast,$(BAND_FAST_LIBS),$(BAND_FLOW)/6_cts.odb,$(BAND_FLOW)/paths_placed/func_fast.txt)
	@cat $(BAND_FLOW)/paths_placed/func_slow.txt

band256-paths: band256-timing
	mkdir -p $(BAND_FLOW)/paths
	$(call band_classes,func,$(SLOW_CORNER),slow,$(BAND_SLOW_LIBS),$(BAND_FINAL).odb,$(BAND_FLOW)/paths/func_slow.txt,SPEF=$(BAND_FLOW)/reports/func_$(SLOW_CORNER).spef)
	$(call band_classes,func,$(FAST_CORNER),fast,$(BAND_FAST_LIBS),$(BAND_FINAL).odb,$(BAND_FLOW)/paths/func_fast.txt,SPEF=$(BAND_FLOW)/reports/func_$(FAST_CORNER).spef)
	$(call band_classes,shift,$(SLOW_CORNER),slow,$(BAND_SLOW_LIBS),$(BAND_FINAL).odb,$(BAND_FLOW)/paths/shift_slow.txt,SPEF=$(BAND_FLOW)/reports/shift_$(SLOW_CORNER).spef)
	$(call band_classes,shift,$(FAST_CORNER),fast,$(BAND_FAST_LIBS),$(BAND_FINAL).odb,$(BAND_FLOW)/paths/shift_fast.txt,SPEF=$(BAND_FLOW)/reports/shift_$(FAST_CORNER).spef)
	@cat $(BAND_FLOW)/paths/func_slow.txt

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

# HAND-MADE MUTANTS
# Each patch in tests/own/band256/ leaves one width of the band at release 1.4's depth in the patched
# grid. It is applied to a copy of the patched sources whose design description and configuration
# name the copy, and only the bench runs on it. The sign-off command's own exit is not read, since it
# fails on a caught mutant; the bench's runs in its report are. The target fails unless a bench run
# fails on every mutant. A mutant whose copy still names the patched sources, or whose report can't
# be read, counts as not caught.
BAND_HAND_PATCHES := $(sort $(wildcard tests/own/band256/*.patch))
BAND_HAND_DIR := $(BAND_DIR)/hand_mutants

.PHONY: band256-hand-mutants

band256-hand-mutants: $(BAND_SRC)/design.json $(BAND_HAND_PATCHES)
	test -n "$(BAND_HAND_PATCHES)"
	rm -rf $(BAND_HAND_DIR)
	missed=0; \
	for file in $(BAND_HAND_PATCHES); do \
	  name=$$(basename $$file .patch); copy=$(BAND_HAND_DIR)/$$name; \
	  mkdir -p $$copy; \
	  cp -r $(BAND_SRC) $$copy/src; \
	  patch -p1 --no-backup-if-mismatch -d $$copy/src < $$file || exit 1; \
	  sed 's|$(BAND_SRC)/|'$$copy'/src/|g' $(BAND_SRC)/design.json > $$copy/src/design.json; \
	  sed 's|^design = .*|design = "'$$copy'/src/design.json"|' $(BAND_CONFIG) > $$copy/$(TOP)_band256.toml; \
	  if grep -q '$(BAND_SRC)/' $$copy/src/design.json || ! grep -q "^design = \"$$copy/src/" $$copy/$(TOP)_band256.toml; then \
	    echo "$$name: the copy still names $(BAND_SRC)"; exit 1; fi; \
	  signoff run $$copy/$(TOP)_band256.toml --only bench --out $$copy/signoff -j $(CHECK_JOBS) > $$copy/signoff.log 2>&1 || true; \
	  python3 -c 'import json, sys; \
	    bench = json.load(open(sys.argv[1] + "/signoff/report.json"))["checks"]["bench"]; \
	    failed = [item["name"] for item in bench["items"] if item["name"].startswith("run/") and item["status"] == "fail"]; \
	    print(sys.argv[2] + ":", f"caught in {len(failed)} runs, first {failed[0]}" if failed else "NOT CAUGHT"); \
	    sys.exit(0 if failed else 1)' $$copy $$name || missed=$$((missed + 1)); \
	  grep -h -m 2 '^ERROR' $$copy/signoff/bench/run.*.log | head -4 || true; \
	done; \
	test $$missed -eq 0

band256-spares: band256-layout
	python3 scripts/check_spares.py $(BAND_FINAL).def $(BAND_FLOW)/reports/spares.txt --lef $(CELL_LEF) --minimum $(LP_SPARES_MINIMUM)

# SIGN-OFF
# The whole run on release 1.5's layout, then the own scripts in folders of their own, the floorplan
# check, the spare check, the hand-off, and the workload power split with the idle run beside it.
# The hand-off builds release 1.0's layout and LEF for its pin comparison.
.PHONY: signoff-band256 band256-own-checks handoff-band256 band256-lef-pins band256-lef-pins-fails band256-power
signoff-band256: band256-gds band256-timing band256-equivalence
	signoff run $(BAND_CONFIG) --out $(BAND_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory band256-own-checks
	$(MAKE) --no-print-directory handoff-band256
	$(MAKE) --no-print-directory band256-power

band256-own-checks:
	$(MAKE) --no-print-directory -k own-checks BAND_STEP=own ECO2_STEP=own S150_STEP=own LP_STEP=own ECO1_STEP=own \
	  MEMORIES="$(BAND_MEMORIES)" OWN_FINAL=$(BAND_FINAL) OWN_RTL="$(BAND_RTL)" OWN_DIR=$(BAND_DIR)/own \
	  SIGNOFF_OUT=$(BAND_SIGNOFF_OUT) TRUNK_RECORD=runs/clock_trunks_band256.txt OWN_CHAINS=$(BAND_FLOW)/scan_chains.txt \
	  SDC_FUNC=$(BAND_SDC_FUNC) SDC_SHIFT=$(BAND_SDC_SHIFT) OWN_SDC_DIR=$(BAND_SDC_DIR)
	$(MAKE) --no-print-directory band256-check-floorplan
	$(MAKE) --no-print-directory band256-spares

# POWER
# Sign-off's workload power split by unit, category and clock gate, and the idle run beside it
band256-power: $(BAND_FINAL).v
	mkdir -p $(BAND_DIR)/power
	$(call power_split,$(BAND_SIGNOFF_OUT),$(BAND_FINAL).v,$(BAND_DIR)/power/breakdown.txt)
	$(call power_idle,$(BAND_SRC)/model,$(BAND_CONFIG),$(BAND_DIR)/power/idle,$(BAND_FINAL).v)

# HAND-OFF
# The views of the new part, written from release 1.5's layout and read back. Its outline and pin
# places are its own, and its pins keep release 1.0's names, edges, layers and order. Its memories
# differ from release 1.0's, so the settings' checksums are kept apart from release 1.0's.
handoff-band256: band256-layout band256-gds
	$(MAKE) --no-print-directory handoff BAND_STEP=handoff ECO2_STEP=handoff S150_STEP=handoff LP_STEP=handoff ECO1_STEP=handoff \
	  MEMORIES="$(BAND_MEMORIES)" HANDOFF_FROM=$(BAND_FINAL) HANDOFF_DIR=$(BAND_DIR)/handoff SDC_FUNC=$(BAND_SDC_FUNC) \
	  SDC_SHIFT=$(BAND_SDC_SHIFT) SUMS=$(BAND_DIR)/handoff/sums
	$(MAKE) --no-print-directory band256-lef-pins

band256-lef-pins:
	$(MAKE) --no-print-directory handoff BAND_STEP=handoff ECO2_STEP=handoff S150_STEP=handoff LP_STEP=handoff
	python3 scripts/compare_lef_pins.py build/handoff/$(TOP).lef $(BAND_DIR)/handoff/$(TOP).lef --order

# Two pins of one edge swapped in release 1.0's LEF must fail the comparison of order.
band256-lef-pins-fails:
	mkdir -p $(BAND_DIR)/faults
	sed 's/PIN gs_data\[0\]$$/PIN SWAPPED/; s/END gs_data\[0\]$$/END SWAPPED/; s/PIN gs_data\[1\]$$/PIN gs_data[0]/; s/END gs_data\[1\]$$/END gs_data[0]/; s/PIN SWAPPED/PIN gs_data[1]/; s/END SWAPPED/END gs_data[1]/' \
	  build/handoff/$(TOP).lef > $(BAND_DIR)/faults/swapped_pins.lef
	! cmp -s build/handoff/$(TOP).lef $(BAND_DIR)/faults/swapped_pins.lef
	if python3 scripts/compare_lef_pins.py build/handoff/$(TOP).lef $(BAND_DIR)/faults/swapped_pins.lef --order; then \
	  echo "pin check passed on two swapped pins"; exit 1; fi

endif
