# RELEASE 1.7
# Release 1.7 is release 1.6 at 150 MHz in release 1.6's footprint and pins. It is built from
# release 1.6's patched copy, with area150/rtl.patch where the tree has one, in build/area150/src,
# and laid out from synthesis by the stage scripts of flow/ with the files of lp/flow/, area/flow/
# and then area150/flow/ in their place, against the constraints of area150/constraints/. Nothing
# of releases 1.0 to 1.6 is read from here.
ifeq ($(AREA150_STEP)$(AREA_STEP)$(BAND_STEP)$(ECO2_STEP)$(S150_STEP)$(LP_STEP)$(ECO1_STEP),)
AREA150_DIR ?= build/area150
AREA150_PATCHES ?= $(wildcard area150/rtl.patch)
AREA150_FLOW_FILES ?= $(wildcard area150/flow/*.tcl)
AREA150_SETTINGS ?=
AREA150_SRC := $(AREA150_DIR)/src
AREA150_ORIGINALS := $(AREA_ORIGINALS) $(AREA150_PATCHES)
AREA150_RTL := $(addprefix $(AREA150_SRC)/,$(RTL_FILES))
AREA150_SYNTH := $(AREA150_DIR)/synth
AREA150_FLOW := $(AREA150_DIR)/flow
AREA150_FINAL := $(AREA150_FLOW)/final
AREA150_PLACED := $(AREA150_FLOW)/5_place
AREA150_SCRIPTS := $(AREA150_DIR)/scripts
AREA150_SIGNOFF_OUT := build/signoff/area150
AREA150_SDC_DIR := area150/constraints
AREA150_SDC_FUNC := $(AREA150_SDC_DIR)/$(TOP)_func.sdc
AREA150_SDC_SHIFT := $(AREA150_SDC_DIR)/$(TOP)_shift.sdc
AREA150_SDC_FLOW := $(AREA150_SDC_DIR)/$(TOP)_flow.sdc
AREA150_CONFIG := signoff/$(TOP)_area150.toml
AREA150_CLASSES ?= area150/path_classes
AREA150_PERIOD := 6.666

.PHONY: area150-source area150-rtl-diff area150-scripts area150-synth area150-floorplan area150-place area150-cts \
  area150-route area150-layout area150-timing area150-gds area150-equivalence area150-check-route area150-function \
  area150-mutants area150-pictures area150-place-pictures area150-spares area150-check-floorplan area150-early \
  area150-split

# SOURCE COPY
# Release 1.6's copy with the tree's patch. The model, cases and bench stay release 1.4's, and the
# design description takes the 150 MHz clocks, at which release 1.4's bench runs, and the tree's
# constraints.
# The copy is made again when the list of patches changes, a patch removed included.
$(AREA150_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(AREA150_PATCHES)' | cmp -s - $@ 2>/dev/null || echo '$(AREA150_PATCHES)' > $@

area150-source: $(AREA150_SRC)/design.json
$(AREA150_SRC)/design.json: $(AREA_SRC)/design.json $(call sum,$(AREA150_ORIGINALS)) $(AREA150_DIR)/patches.txt
	rm -rf $(AREA150_SRC)
	mkdir -p $(AREA150_DIR)
	cp -r $(AREA_SRC) $(AREA150_SRC)
	for file in $(AREA150_PATCHES); do if [ -s $$file ]; then patch -p1 --no-backup-if-mismatch -d $(AREA150_SRC) < $$file; fi; done
	python3 -c 'import json, sys; \
	  old, new, sdc, period = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]); \
	  design = json.loads(open(new + "/design.json").read().replace(old + "/", new + "/")); \
	  clocks = {"clk": period, "pclk": 2 * period}; \
	  design["clocks"] = [dict(clock, period_ns=clocks[clock["port"]], target_ns=clocks[clock["port"]]) for clock in design["clocks"]]; \
	  design["flow"]["sdc"] = [sdc]; \
	  json.dump(design, open(new + "/design.json.part", "w"), indent=2)' $(AREA_SRC) $(AREA150_SRC) $(AREA150_SDC_FUNC) $(AREA150_PERIOD)
	mv $(AREA150_SRC)/design.json.part $@

# A readable diff of release 1.7's RTL against release 1.6's
area150-rtl-diff: $(AREA150_SRC)/design.json
	cd $(AREA150_DIR) && rm -rf base && mkdir base && cp -r $(CURDIR)/$(AREA_SRC)/rtl base/ && { diff -ru base/rtl src/rtl > rtl.diff || [ $$? -eq 1 ]; }
	@grep -c '^[-+][^-+]' $(AREA150_DIR)/rtl.diff

# STAGE SCRIPTS
# A trial's own settings follow the tree's.
area150-scripts:
	mkdir -p $(AREA150_SCRIPTS)
	cp flow/*.tcl flow/*.py $(AREA150_SCRIPTS)/
	cp lp/flow/*.tcl $(AREA150_SCRIPTS)/
	cp area/flow/*.tcl $(AREA150_SCRIPTS)/
	cp $(AREA150_FLOW_FILES) $(AREA150_SCRIPTS)/
	$(if $(AREA150_SETTINGS),echo '$(AREA150_SETTINGS)' >> $(AREA150_SCRIPTS)/settings.tcl)

# SYNTHESIS AND LAYOUT
# Release 1.0's rules, called on release 1.7's copy, folders, scripts and constraints
area150_make = $(MAKE) --no-print-directory $(1) AREA150_STEP=$(1) AREA_STEP=area150 BAND_STEP=area150 ECO2_STEP=area150 \
  S150_STEP=area150 LP_STEP=area150 ECO1_STEP=area150 SYNTH_DIR=$(AREA150_SYNTH) FLOW_DIR=$(AREA150_FLOW) \
  FLOW_SCRIPTS=$(AREA150_SCRIPTS) RTL_FILES="$(AREA150_RTL)" SYNTH_SCRIPT=$(AREA150_SYNTH_SCRIPT) SDC_FUNC=$(AREA150_SDC_FUNC) \
  SDC_SHIFT=$(AREA150_SDC_SHIFT) SDC_FLOW=$(AREA150_SDC_FLOW) $(2)
area150-synth: area150-source
	$(call area150_make,synth)

area150-floorplan: area150-source area150-scripts
	$(call area150_make,floorplan)

area150-place: area150-source area150-scripts
	$(call area150_make,place)
	$(call area150_make,reports)

area150-cts: area150-source area150-scripts
	$(call area150_make,cts)

area150-route: area150-source area150-scripts
	$(call area150_make,route)

area150-layout: area150-source area150-scripts
	$(call area150_make,$(AREA150_FINAL).odb)

area150-timing: area150-layout
	$(call area150_make,final-timing)

area150-gds: area150-layout
	$(call area150_make,gds)

area150-place-pictures: area150-place
	$(call area150_make,pictures)

# The routed layout, and the lead buffers of the SRAM clocks and the operand stage in one colour
# with the port registers' and reset trees' buffers in the other
area150-pictures: area150-layout
	$(call area150_make,pictures)
	$(call area150_make,pictures-routed)
	mkdir -p $(AREA150_FLOW)/pictures/clock
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 ~ /^(sram_clock|operand_clock|port_clock|port_eco|clock_split|reset_tree)/ { \
	    print ($$2 ~ /^(sram|operand)/ ? "register" : "cell"), $$2 }' \
	  $(AREA150_FINAL).def > $(AREA150_FLOW)/pictures/clock/cells.txt
	$(call draw,$(AREA150_FINAL).def,$(AREA150_FLOW)/pictures/clock,PICTURE_CHANGED=$(AREA150_FLOW)/pictures/clock/cells.txt)

area150-check-route: area150-timing
	tclsh flow/check_route.tcl $(TOP)_area150 $(AREA150_FLOW)/reports/route_summary.txt $(AREA150_FLOW)/reports/final_timing.txt signoff/pending

# The routed netlist against release 1.7's RTL
area150-equivalence: area150-layout
	$(call area150_make,equivalence)

# AREA SPLIT
# The scan-mapped cells on the floorplan by unit and by cell class
area150-split: area150-floorplan
	mkdir -p $(AREA150_FLOW)/reports
	python3 scripts/area_split.py $(AREA150_FLOW)/3_scan.def --lef $(CELL_LEF) -o $(AREA150_FLOW)/reports/area_split.txt
	@cat $(AREA150_FLOW)/reports/area_split.txt

# PATH CLASSES
# The worst setup and hold path of each class of area150/path_classes.txt: on the placed design
# with its clock tree, on estimates, and on the final layout with the flow's extraction
area150_classes = SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(3) LIBS="$(4)" DESIGN_DB=$(5) \
  SDC=$(AREA150_SDC_DIR)/$(TOP)_$(1).sdc RC_SETTINGS=$(RC_SETTINGS) CLASSES=$(AREA150_CLASSES)$(if $(filter shift,$(1)),_shift).txt \
  OUT=$(6) $(7) $(PNR_RUN) scripts/path_classes.tcl > $(6).log || { tail -5 $(6).log; exit 1; }
.PHONY: area150-placed-paths area150-paths
area150-placed-paths: area150-cts
	mkdir -p $(AREA150_FLOW)/paths_placed
	$(call area150_classes,func,$(SLOW_CORNER),slow,$(SLOW_LIBS),$(AREA150_FLOW)/6_cts.odb,$(AREA150_FLOW)/paths_placed/func_slow.txt)
	$(call area150_classes,func,$(FAST_CORNER),fast,$(FAST_LIBS),$(AREA150_FLOW)/6_cts.odb,$(AREA150_FLOW)/paths_placed/func_fast.txt)
	$(call area150_classes,shift,$(SLOW_CORNER),slow,$(SLOW_LIBS),$(AREA150_FLOW)/6_cts.odb,$(AREA150_FLOW)/paths_placed/shift_slow.txt)
	@cat $(AREA150_FLOW)/paths_placed/func_slow.txt

area150-paths: area150-timing
	mkdir -p $(AREA150_FLOW)/paths
	$(call area150_classes,func,$(SLOW_CORNER),slow,$(SLOW_LIBS),$(AREA150_FINAL).odb,$(AREA150_FLOW)/paths/func_slow.txt,SPEF=$(AREA150_FLOW)/reports/func_$(SLOW_CORNER).spef)
	$(call area150_classes,func,$(FAST_CORNER),fast,$(FAST_LIBS),$(AREA150_FINAL).odb,$(AREA150_FLOW)/paths/func_fast.txt,SPEF=$(AREA150_FLOW)/reports/func_$(FAST_CORNER).spef)
	$(call area150_classes,shift,$(SLOW_CORNER),slow,$(SLOW_LIBS),$(AREA150_FINAL).odb,$(AREA150_FLOW)/paths/shift_slow.txt,SPEF=$(AREA150_FLOW)/reports/shift_$(SLOW_CORNER).spef)
	$(call area150_classes,shift,$(FAST_CORNER),fast,$(FAST_LIBS),$(AREA150_FINAL).odb,$(AREA150_FLOW)/paths/shift_fast.txt,SPEF=$(AREA150_FLOW)/reports/shift_$(FAST_CORNER).spef)
	@cat $(AREA150_FLOW)/paths/func_slow.txt

# TRIAL
# Release 1.6's RTL at 150 MHz with the tree's synthesis settings and SRAM clock lead, then each
# lever added in the plan's order, every variant judged at placement with its clock tree and no
# setup repair: path classes, floorplan check, area split and the tree stage's own lines.
AREA150_TRIALS := base nomargin select lead booth product_lead accumulate_lead final
area150_trial_plain := AREA150_PATCHES= AREA150_SYNTH_SCRIPT=$(AREA150_BOTH_SYNTH_SCRIPT)
area150_trial_base := $(area150_trial_plain) AREA150_SETTINGS='set setup_repair 0; set reset_tree_build 0; set operand_clock_lead 0'
area150_trial_nomargin := AREA150_PATCHES= AREA150_SETTINGS='set setup_repair 0; set reset_tree_build 0; set operand_clock_lead 0'
area150_trial_select := AREA150_PATCHES=area150/trial/select.patch AREA150_SYNTH_SCRIPT=$(AREA150_BOTH_SYNTH_SCRIPT) \
  AREA150_SETTINGS='set setup_repair 0; set reset_tree_build 0; set operand_clock_lead 0'
area150_trial_lead := $(area150_trial_plain) AREA150_SETTINGS='set setup_repair 0; set reset_tree_build 0'
area150_trial_booth := AREA150_PATCHES=area150/trial/booth.patch AREA150_SYNTH_SCRIPT=$(AREA150_BOTH_SYNTH_SCRIPT) \
  AREA150_SETTINGS='set setup_repair 0; set reset_tree_build 0'
area150_trial_product_lead := AREA150_PATCHES= AREA150_SYNTH_SCRIPT=$(AREA150_PRODUCT_SYNTH_SCRIPT) \
  AREA150_SETTINGS='set setup_repair 0; set reset_tree_build 0'
area150_trial_accumulate_lead := AREA150_PATCHES= AREA150_SYNTH_SCRIPT=$(AREA150_ACCUMULATE_SYNTH_SCRIPT) \
  AREA150_SETTINGS='set setup_repair 0; set reset_tree_build 0'
area150_trial_final := AREA150_SETTINGS='set setup_repair 0'
.PHONY: area150-trial area150-trial-%
area150-trial: $(addprefix area150-trial-,$(AREA150_TRIALS))
	python3 area150/trial_table.py build/area150_trial $(AREA150_TRIALS) | tee build/area150_trial/table.txt

area150-trial-%:
	mkdir -p build/area150_trial
	$(MAKE) --no-print-directory area150-placed-paths AREA150_DIR=build/area150_trial/$* $(area150_trial_$*) \
	  > build/area150_trial/$*.log 2>&1 || { tail -20 build/area150_trial/$*.log; exit 1; }
	$(MAKE) --no-print-directory area150-check-floorplan AREA150_DIR=build/area150_trial/$* $(area150_trial_$*) \
	  > build/area150_trial/$*.floorplan.txt 2>&1 || true
	grep -q '^PASS every one of' build/area150_trial/$*.floorplan.txt || { echo "$*: no floorplan check"; exit 1; }
	python3 scripts/area_split.py build/area150_trial/$*/flow/3_scan.def --lef $(LEFS) -o build/area150_trial/$*.split.txt

# PORT REGISTER CLOCKS
# The port registers' latencies against the mean arrival that the port budgets count from, at slow
# and fast, on the extraction named; the check is also run with a window of 0.01 ns, where it must
# fail. A miss of the window stops sign-off's own scripts unless signoff/pending lists it.
AREA150_PORT_REGISTERS := clk {u_front_end.input_* u_row_fifo.skid_* u_row_fifo.gs_* u_row_fifo.word_taken* \
  u_event_output.ev_*} pclk {u_register_block.s_axi_*}
AREA150_SPEF_DIR ?= $(AREA150_FLOW)/reports
AREA150_SPEF_PREFIX ?= func_
area150_port_clocks = SIGNOFF_MODE=func SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(2) LIBS="$(3)" DESIGN_DB=$(AREA150_FINAL).odb \
  SDC=$(AREA150_SDC_FUNC) RC_SETTINGS=$(RC_SETTINGS) SPEF=$(AREA150_SPEF_DIR)/$(AREA150_SPEF_PREFIX)$(1).spef PORT_WINDOW=$(4) \
  PORT_REGISTERS="$(AREA150_PORT_REGISTERS)" OUT=$(5) $(PNR_RUN) scripts/port_clocks.tcl
.PHONY: area150-port-clocks area150-port-clocks-fails
area150-port-clocks: area150-timing
	mkdir -p $(AREA150_FLOW)/checks
	status=0; \
	$(call area150_port_clocks,$(SLOW_CORNER),slow,$(SLOW_LIBS),0.1,$(AREA150_FLOW)/checks/port_clocks_slow.txt) || status=1; \
	$(call area150_port_clocks,$(FAST_CORNER),fast,$(FAST_LIBS),0.1,$(AREA150_FLOW)/checks/port_clocks_fast.txt) || status=1; \
	exit $$status

# The window on sign-off's extraction: every port register within it at both corners
AREA150_PORT_ROW :=
AREA150_PORT_ALLOW :=
.PHONY: area150-port-window
area150-port-window: area150-timing
	$(call port_window,$(AREA150_FINAL),$(AREA150_SDC_FUNC),$(AREA150_SIGNOFF_OUT)/parasitics,$(AREA150_DIR)/port_window,$(AREA150_PORT_ROW),$(AREA150_PORT_ALLOW))

area150-port-clocks-fails: area150-timing
	mkdir -p $(AREA150_FLOW)/checks
	if $(call area150_port_clocks,$(SLOW_CORNER),slow,$(SLOW_LIBS),0.01,$(AREA150_FLOW)/checks/port_clocks_tight.txt) \
	  > $(AREA150_FLOW)/checks/port_clocks_tight.log; then echo "port clock check passed a window of 0.01 ns"; exit 1; fi
	grep '^FAIL .* port registers more than 0.01 ns from the mean arrival' $(AREA150_FLOW)/checks/port_clocks_tight.log

# Sign-off's workload power on the base variant laid out to the end, with setup repair, split by
# unit and category
AREA150_TRIAL_POWER := build/area150_trial/base_power
.PHONY: area150-trial-power
area150-trial-power:
	mkdir -p build/area150_trial
	$(MAKE) --no-print-directory area150-layout AREA150_DIR=$(AREA150_TRIAL_POWER) $(area150_trial_plain) \
	  AREA150_SETTINGS='set reset_tree_build 0; set operand_clock_lead 0' > $(AREA150_TRIAL_POWER).log 2>&1 \
	  || { tail -20 $(AREA150_TRIAL_POWER).log; exit 1; }
	mkdir -p $(AREA150_TRIAL_POWER)/power
	sed 's|build/area150/|$(AREA150_TRIAL_POWER)/|g' $(AREA150_CONFIG) > $(AREA150_TRIAL_POWER)/$(TOP)_area150.toml
	grep -q '^design = "$(AREA150_TRIAL_POWER)/src/design.json"' $(AREA150_TRIAL_POWER)/$(TOP)_area150.toml
	signoff run $(AREA150_TRIAL_POWER)/$(TOP)_area150.toml --only power --out $(AREA150_TRIAL_POWER)/power/run -j $(THREADS)
	$(call power_split,$(AREA150_TRIAL_POWER)/power/run,$(AREA150_TRIAL_POWER)/flow/final.v,$(AREA150_TRIAL_POWER)/power/breakdown.txt)

# FLOORPLAN CHECK
# The check of release 1.0 with utilization held to 62 % within half a point on the scan-mapped
# netlist with the spares, whose upper bound is release 1.7's 62.5 %
area150-check-floorplan: area150-place
	$(call area150_make,check-floorplan,PLAN_UTILIZATION=62 PLAN_SPARES=$(AREA150_FLOW)/reports/spares.txt)

# EARLY SIGN-OFF
area150-early: area150-place
	mkdir -p $(AREA150_FLOW)/checks
	signoff run $(AREA150_CONFIG) --early $(AREA150_PLACED).def --out build/signoff/area150_early | tee $(AREA150_FLOW)/checks/early.txt.part
	mv $(AREA150_FLOW)/checks/early.txt.part $(AREA150_FLOW)/checks/early.txt

# CHECKS
area150-function: area150-source
	signoff run $(AREA150_CONFIG) --only lock,design,bench --out build/signoff/area150_function -j $(CHECK_JOBS)

area150-mutants: area150-source
	signoff run $(AREA150_CONFIG) --only coverage,mutants --out build/signoff/area150_mutants -j $(CHECK_JOBS)

area150-spares: area150-layout
	python3 scripts/check_spares.py $(AREA150_FINAL).def $(AREA150_FLOW)/reports/spares.txt --lef $(CELL_LEF) --minimum $(LP_SPARES_MINIMUM)

# SIGN-OFF
# The whole run on release 1.7's layout, then the own scripts in folders of their own, the floorplan
# check, the spare check, the hand-off, and the workload power split with the idle run beside it.
# The hand-off builds release 1.6's layout and views, and with them release 1.0's, for its LEF
# comparison.
.PHONY: signoff-area150 area150-own-checks handoff-area150 area150-lef-pins area150-power
signoff-area150: area150-gds area150-timing area150-equivalence
	signoff run $(AREA150_CONFIG) --out $(AREA150_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory area150-own-checks
	$(MAKE) --no-print-directory handoff-area150
	$(MAKE) --no-print-directory area150-power

area150-own-checks:
	$(MAKE) --no-print-directory -k own-checks AREA150_STEP=own AREA_STEP=own BAND_STEP=own ECO2_STEP=own S150_STEP=own \
	  LP_STEP=own ECO1_STEP=own OWN_FINAL=$(AREA150_FINAL) OWN_RTL="$(AREA150_RTL)" OWN_DIR=$(AREA150_DIR)/own \
	  SIGNOFF_OUT=$(AREA150_SIGNOFF_OUT) TRUNK_RECORD=runs/clock_trunks_area150.txt OWN_CHAINS=$(AREA150_FLOW)/scan_chains.txt \
	  SDC_FUNC=$(AREA150_SDC_FUNC) SDC_SHIFT=$(AREA150_SDC_SHIFT) OWN_SDC_DIR=$(AREA150_SDC_DIR)
	$(MAKE) --no-print-directory area150-check-floorplan
	$(MAKE) --no-print-directory area150-spares
	$(MAKE) --no-print-directory area150-placed-paths
	$(MAKE) --no-print-directory area150-paths
	$(MAKE) --no-print-directory area150-port-window

# POWER
# Sign-off's workload power split by unit, category and clock gate, and the idle run beside it
area150-power: $(AREA150_FINAL).v
	mkdir -p $(AREA150_DIR)/power
	$(call power_split,$(AREA150_SIGNOFF_OUT),$(AREA150_FINAL).v,$(AREA150_DIR)/power/breakdown.txt)
	$(call power_idle,$(AREA150_SRC)/model,$(AREA150_CONFIG),$(AREA150_DIR)/power/idle,$(AREA150_FINAL).v)

# HAND-OFF
# The views at 150 MHz, written from release 1.7's layout and read back. The LEF's size and every
# pin's name, layer, shapes and order equal release 1.6's, since a chip laid out for release 1.6
# takes release 1.7 unchanged.
handoff-area150: area150-layout area150-gds
	$(MAKE) --no-print-directory handoff AREA150_STEP=handoff AREA_STEP=handoff BAND_STEP=handoff ECO2_STEP=handoff \
	  S150_STEP=handoff LP_STEP=handoff ECO1_STEP=handoff HANDOFF_FROM=$(AREA150_FINAL) HANDOFF_DIR=$(AREA150_DIR)/handoff \
	  SDC_FUNC=$(AREA150_SDC_FUNC) SDC_SHIFT=$(AREA150_SDC_SHIFT) SUMS=$(AREA150_DIR)/handoff/sums
	$(MAKE) --no-print-directory area150-lef-pins

area150-lef-pins:
	$(MAKE) --no-print-directory handoff-area
	python3 scripts/compare_lef_pins.py $(AREA_DIR)/handoff/$(TOP).lef $(AREA150_DIR)/handoff/$(TOP).lef
	diff <(grep -m1 '^ *SIZE ' $(AREA_DIR)/handoff/$(TOP).lef) <(grep -m1 '^ *SIZE ' $(AREA150_DIR)/handoff/$(TOP).lef)
	@echo "PASS size $$(grep -m1 '^ *SIZE ' $(AREA150_DIR)/handoff/$(TOP).lef | tr -s ' ') equal to release 1.6's"

# The pin comparison on a copy of release 1.6's LEF with one pin moved by one track
.PHONY: area150-lef-pins-fails
area150-lef-pins-fails:
	mkdir -p $(AREA150_DIR)/faults
	awk 'BEGIN { moved = 0 } /^ *PIN / { inside = 1 } \
	  inside && !moved && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; moved = 1 } { print }' \
	  $(AREA_DIR)/handoff/$(TOP).lef > $(AREA150_DIR)/faults/moved_pin.lef
	! cmp -s $(AREA_DIR)/handoff/$(TOP).lef $(AREA150_DIR)/faults/moved_pin.lef
	if python3 scripts/compare_lef_pins.py $(AREA_DIR)/handoff/$(TOP).lef $(AREA150_DIR)/faults/moved_pin.lef \
	  > $(AREA150_DIR)/faults/moved_pin.txt; then echo "pin comparison passed a moved pin"; exit 1; fi
	grep '^FAIL .*shapes differs' $(AREA150_DIR)/faults/moved_pin.txt

endif
