# RELEASE 1.3
# Release 1.3 is release 1.2 at 150 MHz. It is built from release 1.2's sources with its own RTL
# and bench patches, in a copy under build/s150/src, and laid out by the stage scripts of flow/
# with the files of lp/flow/ and then s150/flow/ in their place, against the constraints of
# s150/constraints/. Nothing of releases 1.0 to 1.2 is read from here.
ifeq ($(S150_STEP)$(LP_STEP)$(ECO1_STEP),)
S150_DIR := build/s150
S150_SRC := $(S150_DIR)/src
S150_RTL_PATCH := s150/rtl.patch
S150_BENCH_PATCH := $(wildcard s150/bench.patch)
S150_RUNS := $(wildcard s150/runs.txt)
S150_ORIGINALS := $(LP_ORIGINALS) $(S150_RTL_PATCH) $(S150_BENCH_PATCH) $(S150_RUNS)
S150_RTL := $(addprefix $(S150_SRC)/,$(RTL_FILES))
S150_SYNTH := $(S150_DIR)/synth
S150_NETLIST := $(S150_SYNTH)/$(TOP).v
S150_FLOW := $(S150_DIR)/flow
S150_FINAL := $(S150_FLOW)/final
S150_SCRIPTS := $(S150_DIR)/scripts
S150_SIGNOFF_OUT := build/signoff/s150
S150_SDC_DIR := s150/constraints
S150_SDC_FUNC := $(S150_SDC_DIR)/$(TOP)_func.sdc
S150_SDC_SHIFT := $(S150_SDC_DIR)/$(TOP)_shift.sdc
S150_SDC_FLOW := $(S150_SDC_DIR)/$(TOP)_flow.sdc
S150_PERIOD := 6.666

.PHONY: s150-source s150-rtl-diff s150-scripts s150-synth s150-place s150-cts s150-route s150-layout s150-timing \
  s150-gds s150-equivalence s150-check-route s150-function s150-mutants s150-pictures s150-paths s150-spares \
  s150-own-checks s150-power s150-lef-pins signoff-150 handoff-150 s150-judge s150-paths-fails

# SOURCE COPY
# Release 1.2's copy, then release 1.3's RTL and the bench lines that it adds. The clocks of the
# design description follow the new period, which sign-off gives every bench run.
s150-source: $(S150_SRC)/design.json
$(S150_SRC)/design.json: $(call sum,$(S150_ORIGINALS))
	rm -rf $(S150_SRC)
	mkdir -p $(S150_SRC)
	cp -r design.json rtl tb model tests $(S150_SRC)/
	for file in $(ECO1_PATCHES) $(LP_RTL_PATCH) $(S150_RTL_PATCH) $(S150_BENCH_PATCH); do \
	  if [ -s $$file ]; then patch -p1 --no-backup-if-mismatch -d $(S150_SRC) < $$file; fi; done
	python3 $(S150_SRC)/model/make_cases.py > $(S150_DIR)/cases.log
	python3 lp/make_cases.py $(S150_SRC)/model $(S150_SRC)/tests/cases >> $(S150_DIR)/cases.log
	python3 -c 'import json, sys; \
	  src, period = sys.argv[1], float(sys.argv[2]); design = json.load(open(src + "/design.json")); \
	  extra = [line.strip() for name in sys.argv[3:] for line in open(name) if line.strip() and not line.startswith("#")]; \
	  design["files"] = [src + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [src + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [src + "/" + name for name in design["bench"]["data"]]; \
	  design["bench"]["plusargs"] = [args + " +case_dir=" + src + "/tests/cases" for args in design["bench"]["plusargs"] + extra]; \
	  design["model"] = src + "/" + design["model"]; \
	  clocks = {"clk": period, "pclk": 2 * period}; \
	  design["clocks"] = [dict(clock, period_ns=clocks[clock["port"]], target_ns=clocks[clock["port"]]) for clock in design["clocks"]]; \
	  design["flow"]["sdc"] = ["$(S150_SDC_FUNC)"]; \
	  json.dump(design, open(src + "/design.json.part", "w"), indent=2)' $(S150_SRC) $(S150_PERIOD) lp/runs.txt $(S150_RUNS)
	mv $(S150_SRC)/design.json.part $@

# A readable diff of release 1.3's RTL against release 1.2's
s150-rtl-diff: $(S150_SRC)/design.json $(LP_SRC)/design.json
	cd $(S150_DIR) && rm -rf base && mkdir base && cp -r ../lp/src/rtl base/ && { diff -ru base/rtl src/rtl > rtl.diff || [ $$? -eq 1 ]; }
	@grep -c '^[-+][^-+]' $(S150_DIR)/rtl.diff

# STAGE SCRIPTS
s150-scripts:
	mkdir -p $(S150_SCRIPTS)
	cp flow/*.tcl flow/*.py $(S150_SCRIPTS)/
	cp lp/flow/*.tcl $(S150_SCRIPTS)/
	$(if $(wildcard s150/flow/*.tcl),cp s150/flow/*.tcl $(S150_SCRIPTS)/)

# SYNTHESIS AND LAYOUT
# Release 1.0's rules, called on release 1.3's copy, folders, scripts and constraints
s150_make = $(MAKE) --no-print-directory $(1) S150_STEP=$(1) LP_STEP=s150 ECO1_STEP=s150 SYNTH_DIR=$(S150_SYNTH) \
  FLOW_DIR=$(S150_FLOW) FLOW_SCRIPTS=$(S150_SCRIPTS) RTL_FILES="$(S150_RTL)" SYNTH_SCRIPT=$(S150_SYNTH_SCRIPT) \
  SDC_FUNC=$(S150_SDC_FUNC) SDC_SHIFT=$(S150_SDC_SHIFT) SDC_FLOW=$(S150_SDC_FLOW) $(2)
s150-synth: s150-source
	$(call s150_make,synth)

s150-place: s150-source s150-scripts
	$(call s150_make,place)
	$(call s150_make,reports)

s150-cts: s150-source s150-scripts
	$(call s150_make,cts)

s150-route: s150-source s150-scripts
	$(call s150_make,route)

s150-layout: s150-source s150-scripts
	$(call s150_make,$(S150_FINAL).odb)

s150-timing: s150-layout
	$(call s150_make,final-timing)

s150-gds: s150-layout
	$(call s150_make,gds)

# The SRAM clock leads in one colour and the port registers' clock buffers in the other
s150-pictures: s150-layout
	$(call s150_make,pictures)
	$(call s150_make,pictures-routed)
	mkdir -p $(S150_FLOW)/pictures/clock
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 ~ /^(sram_clock|port_clock|port_eco|clock_split)/ { print ($$2 ~ /^sram/ ? "register" : "cell"), $$2 }' \
	  $(S150_FINAL).def > $(S150_FLOW)/pictures/clock/cells.txt
	$(call draw,$(S150_FINAL).def,$(S150_FLOW)/pictures/clock,PICTURE_CHANGED=$(S150_FLOW)/pictures/clock/cells.txt)

# JUDGING THE RTL
# Placement and the clock tree without setup repair, in a folder of their own, with the worst path
# of each class of s150/path_classes.txt at slow and fast. The final layout's classes are read
# with the flow's extraction.
S150_JUDGE := $(S150_DIR)/judge
path_classes_run = SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(3) LIBS="$(4)" DESIGN_DB=$(5) \
  SDC=$(S150_SDC_DIR)/$(TOP)_$(1).sdc RC_SETTINGS=$(RC_SETTINGS) CLASSES=s150/path_classes$(if $(filter shift,$(1)),_shift).txt \
  OUT=$(6) $(7) $(PNR_RUN) scripts/path_classes.tcl > $(6).log
path_classes = $(path_classes_run) || { tail -5 $(6).log; exit 1; }
s150-judge: s150-source s150-scripts
	mkdir -p $(S150_JUDGE)/scripts $(S150_JUDGE)/paths
	cp $(S150_SCRIPTS)/* $(S150_JUDGE)/scripts/
	echo 'set setup_repair 0' >> $(S150_JUDGE)/scripts/settings.tcl
	$(call s150_make,place,FLOW_DIR=$(S150_JUDGE)/flow FLOW_SCRIPTS=$(S150_JUDGE)/scripts)
	$(call s150_make,cts,FLOW_DIR=$(S150_JUDGE)/flow FLOW_SCRIPTS=$(S150_JUDGE)/scripts)
	$(call path_classes,func,$(SLOW_CORNER),slow,$(SLOW_LIBS),$(S150_JUDGE)/flow/6_cts.odb,$(S150_JUDGE)/paths/func_slow.txt)
	$(call path_classes,func,$(FAST_CORNER),fast,$(FAST_LIBS),$(S150_JUDGE)/flow/6_cts.odb,$(S150_JUDGE)/paths/func_fast.txt)
	$(call path_classes,shift,$(SLOW_CORNER),slow,$(SLOW_LIBS),$(S150_JUDGE)/flow/6_cts.odb,$(S150_JUDGE)/paths/shift_slow.txt)
	@cat $(S150_JUDGE)/paths/func_slow.txt

s150-paths: s150-timing
	mkdir -p $(S150_FLOW)/paths
	$(call path_classes,func,$(SLOW_CORNER),slow,$(SLOW_LIBS),$(S150_FINAL).odb,$(S150_FLOW)/paths/func_slow.txt,SPEF=$(S150_FLOW)/reports/func_$(SLOW_CORNER).spef)
	$(call path_classes,func,$(FAST_CORNER),fast,$(FAST_LIBS),$(S150_FINAL).odb,$(S150_FLOW)/paths/func_fast.txt,SPEF=$(S150_FLOW)/reports/func_$(FAST_CORNER).spef)
	$(call path_classes,shift,$(SLOW_CORNER),slow,$(SLOW_LIBS),$(S150_FINAL).odb,$(S150_FLOW)/paths/shift_slow.txt,SPEF=$(S150_FLOW)/reports/shift_$(SLOW_CORNER).spef)
	$(call path_classes,shift,$(FAST_CORNER),fast,$(FAST_LIBS),$(S150_FINAL).odb,$(S150_FLOW)/paths/shift_fast.txt,SPEF=$(S150_FLOW)/reports/shift_$(FAST_CORNER).spef)
	@cat $(S150_FLOW)/paths/func_slow.txt

# The class report fails on a class that matches nothing and on an unparsed line.
s150-paths-fails: s150-layout
	mkdir -p $(S150_DIR)/faults
	for fault in unmatched unparsed; do \
	  if $(call path_classes_run,func,$(SLOW_CORNER),slow,$(SLOW_LIBS),$(S150_FINAL).odb,$(S150_DIR)/faults/$$fault.txt,CLASSES=tests/own/path_classes/$$fault.txt); then \
	    echo "class report passed on $$fault"; exit 1; fi; \
	  grep "^FAIL" $(S150_DIR)/faults/$$fault.txt.log || { echo "no FAIL line for $$fault"; exit 1; }; \
	done

s150-check-route: s150-timing
	tclsh flow/check_route.tcl $(TOP)_150 $(S150_FLOW)/reports/route_summary.txt $(S150_FLOW)/reports/final_timing.txt signoff/pending

# The routed netlist against release 1.3's RTL
s150-equivalence: s150-layout
	$(call s150_make,equivalence)

# CHECKS
s150-function: s150-source
	signoff run signoff/$(TOP)_150.toml --only lock,design,bench --out build/signoff/s150_function -j $(CHECK_JOBS)

s150-mutants: s150-source
	signoff run signoff/$(TOP)_150.toml --only coverage,mutants --out build/signoff/s150_mutants -j $(CHECK_JOBS)

s150-spares: s150-layout
	python3 scripts/check_spares.py $(S150_FINAL).def $(S150_FLOW)/reports/spares.txt --lef $(CELL_LEF) --minimum $(LP_SPARES_MINIMUM)

# SIGN-OFF
# Release 1.0's final layout is built first, since [frozen] reads it, and the hand-off builds
# release 1.0's LEF for its pin comparison. The own scripts judge release 1.3's layout and RTL in
# folders of their own.
signoff-150: $(FINAL).def s150-gds s150-timing s150-equivalence
	signoff run signoff/$(TOP)_150.toml --out $(S150_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory s150-own-checks
	$(MAKE) --no-print-directory handoff-150

s150-own-checks:
	$(MAKE) --no-print-directory -k own-checks S150_STEP=own LP_STEP=own ECO1_STEP=own OWN_FINAL=$(S150_FINAL) \
	  OWN_RTL="$(S150_RTL)" OWN_DIR=$(S150_DIR)/own SIGNOFF_OUT=$(S150_SIGNOFF_OUT) TRUNK_RECORD=runs/clock_trunks_150.txt \
	  OWN_CHAINS=$(S150_FLOW)/scan_chains.txt SDC_FUNC=$(S150_SDC_FUNC) SDC_SHIFT=$(S150_SDC_SHIFT) OWN_SDC_DIR=$(S150_SDC_DIR)
	$(MAKE) --no-print-directory s150-spares
	$(MAKE) --no-print-directory s150-port-window

# PORT REGISTER WINDOW
# On sign-off's extraction: every port register within the window at both corners
S150_PORT_ROW :=
S150_PORT_ALLOW :=
.PHONY: s150-port-window
s150-port-window: s150-timing
	$(call port_window,$(S150_FINAL),$(S150_SDC_FUNC),$(S150_SIGNOFF_OUT)/parasitics,$(S150_DIR)/port_window,$(S150_PORT_ROW),$(S150_PORT_ALLOW))

# POWER
s150-power: $(S150_FINAL).v
	mkdir -p $(S150_DIR)/power
	$(call power_split,$(S150_SIGNOFF_OUT),$(S150_FINAL).v,$(S150_DIR)/power/breakdown.txt)
	$(call power_idle,$(S150_SRC)/model,signoff/$(TOP)_150.toml,$(S150_DIR)/power/idle,$(S150_FINAL).v)

# HAND-OFF
# The views at the new clocks, written from release 1.3's layout and read back, and the LEF's pins
# held to release 1.0's, since the chip takes release 1.3 in the same place
handoff-150: s150-layout s150-gds
	$(MAKE) --no-print-directory handoff S150_STEP=handoff LP_STEP=handoff ECO1_STEP=handoff HANDOFF_FROM=$(S150_FINAL) \
	  HANDOFF_DIR=$(S150_DIR)/handoff SDC_FUNC=$(S150_SDC_FUNC) SDC_SHIFT=$(S150_SDC_SHIFT)
	$(MAKE) --no-print-directory s150-lef-pins

s150-lef-pins:
	$(MAKE) --no-print-directory handoff S150_STEP=handoff LP_STEP=handoff
	python3 scripts/compare_lef_pins.py build/handoff/$(TOP).lef $(S150_DIR)/handoff/$(TOP).lef

endif
