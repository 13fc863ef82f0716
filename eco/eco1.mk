# ECO 1.1
# Release 1.1 is release 1.0's routed database with the rounded thickness and ID version 2. The
# sources of 1.0 stay as they are. The patches in eco/eco1/ are applied to a copy in build/eco1/src,
# whose cases are generated again by the patched model, and the copy is synthesized on its own.
# A make called from here for a step of release 1.0's flow reads none of this file.
ifeq ($(ECO1_STEP),)
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_ORIGINALS := design.json $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*))
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/$(TOP).v

.PHONY: eco1-source eco1-synth

# SOURCE COPY
# The copy's design description names the copied files and points the testbench at the copied
# cases, so that sign-off runs the patched bench on the patched RTL.
eco1-source: $(ECO1_SRC)/design.json
$(ECO1_SRC)/design.json: $(call sum,$(ECO1_ORIGINALS) $(ECO1_PATCHES))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r design.json rtl tb model tests $(ECO1_SRC)/
	for file in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$file; done
	python3 $(ECO1_SRC)/model/make_cases.py > $(ECO1_DIR)/cases.log
	python3 -c 'import json, sys; \
	  src = sys.argv[1]; design = json.load(open(src + "/design.json")); \
	  design["files"] = [src + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [src + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [src + "/" + name for name in design["bench"]["data"]]; \
	  design["bench"]["plusargs"] = [args + " +case_dir=" + src + "/tests/cases" for args in design["bench"]["plusargs"]]; \
	  design["model"] = src + "/" + design["model"]; \
	  json.dump(design, open(src + "/design.json.part", "w"), indent=2)' $(ECO1_SRC)
	mv $(ECO1_SRC)/design.json.part $@

# SYNTHESIS
# The same script and settings as release 1.0, on the patched copy
eco1-synth: $(ECO1_NETLIST)
$(ECO1_NETLIST): $(ECO1_SRC)/design.json
	$(MAKE) --no-print-directory synth ECO1_STEP=synth SYNTH_DIR=$(ECO1_SYNTH) FLOW_DIR=$(ECO1_DIR)/flow RTL_FILES="$(ECO1_RTL)"

# LAYOUT
# The ECO starts from release 1.0's final database. The patch stage copies the changed registers'
# cones into it, sweeps what they no longer read, places the new cells in free sites and routes the
# touched nets; its result is this folder's 8_route. The repair stage of release 1.0 then runs on it
# unchanged, and so do the final views and timing.
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_FINAL := $(ECO1_FLOW)/final
ECO1_CONES := $(ECO1_FLOW)/cones.tcl
eco1_stage = mkdir -p $(ECO1_FLOW)/logs; start=$$SECONDS; \
  $(SIGNOFF_ENV) SIGNOFF_MODE=func FLOW_DIR=$(ECO1_FLOW) SDC=$(SDC_FLOW) RC_SETTINGS=$(RC_SETTINGS) RC_RULES=$(RC_RULES) $(2) \
  $(PNR_RUN) -log $(ECO1_FLOW)/logs/$(1).log flow/$(1).tcl > /dev/null || { tail -30 $(ECO1_FLOW)/logs/$(1).log; exit 1; }; \
  echo "$(1) $$((SECONDS - start)) s" >> $(ECO1_FLOW)/logs/times.txt

.PHONY: eco1-layout eco1-timing eco1-gds eco1-equivalence eco1-report eco1-pictures

$(ECO1_CONES): $(ECO1_NETLIST) $(call sum,eco/eco1/registers.txt flow/eco_cones.py)
	mkdir -p $(@D)
	python3 flow/eco_cones.py $(ECO1_NETLIST) eco/eco1/registers.txt $@.part $(addprefix --lib ,$(SLOW_LIBS)) --prefix eco1
	mv $@.part $@

$(ECO1_FLOW)/8_route.odb: $(call sum,$(FINAL).odb $(ECO1_CONES) flow/eco1_patch.tcl flow/extraction.tcl flow/corners.tcl \
  flow/settings.tcl $(PNR_HOOKS) $(FLOW_SDCS) $(RC_SETTINGS) $(RC_RULES) $(FAST_LIBS))
	$(call eco1_stage,eco1_patch,RELEASE_DB=$(FINAL).odb ECO_CONES=$(ECO1_CONES))
	@sed -n '1,/^nets_rerouted/p' $(ECO1_FLOW)/reports/eco1_patch.txt

$(ECO1_FLOW)/9_eco.odb: $(call sum,$(ECO1_FLOW)/8_route.odb flow/eco.tcl flow/extraction.tcl flow/clock_nets.tcl flow/corners.tcl \
  flow/settings.tcl $(PNR_HOOKS) $(FLOW_SDCS) $(RC_SETTINGS) $(RC_RULES) $(FAST_LIBS))
	$(call eco1_stage,eco)
	@sed -n '1,/^nets_rerouted/p' $(ECO1_FLOW)/reports/eco.txt

eco1-layout: $(ECO1_FINAL).odb
$(ECO1_FINAL).odb: $(call sum,$(ECO1_FLOW)/9_eco.odb flow/final.tcl flow/clock_nets.tcl flow/settings.tcl $(PNR_HOOKS))
	$(call eco1_stage,final)
$(ECO1_FINAL).def $(ECO1_FINAL).v: $(ECO1_FINAL).odb ;

# REPORT AND PICTURE
# The ECO's figures and counts from its stage reports, and its new cells and changed registers
# drawn on the layout
eco1-report: $(ECO1_FLOW)/reports/eco1.txt
$(ECO1_FLOW)/reports/eco1.txt: $(ECO1_FINAL).def $(call sum,flow/eco_report.py)
	python3 flow/eco_report.py $(ECO1_FLOW)/reports/eco1_release.txt $(ECO1_FLOW)/reports/eco1_patch.txt \
	  $(ECO1_FLOW)/reports/eco.txt $(ECO1_FINAL).def $(ECO1_CONES) $@.part $(ECO1_FLOW)/reports/eco1_changed.txt
	mv $@.part $@
	@cat $@

eco1-pictures: $(ECO1_FLOW)/pictures/changed.png
$(ECO1_FLOW)/pictures/changed.png: $(ECO1_FLOW)/reports/eco1.txt $(call sum,flow/pictures.tcl)
	$(call draw,$(ECO1_FINAL).def,$(ECO1_FLOW)/pictures,PICTURE_CHANGED=$(ECO1_FLOW)/reports/eco1_changed.txt)
	@test -s $@

# TIMING
eco1_timing = SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(3) SDC=$(4) LIBS="$(5)" DESIGN_DB=$(ECO1_FINAL).odb \
  FLOW_DIR=$(ECO1_FLOW) RC_SETTINGS=$(RC_SETTINGS) RC_RULES=$(RC_RULES) \
  $(PNR_RUN) -log $(ECO1_FLOW)/logs/timing_$(1)_$(2).log flow/timing.tcl > /dev/null || { tail -30 $(ECO1_FLOW)/logs/timing_$(1)_$(2).log; exit 1; }
eco1-timing: $(ECO1_FLOW)/reports/final_timing.txt
$(ECO1_FLOW)/reports/final_timing.txt: $(call sum,$(ECO1_FINAL).odb flow/timing.tcl flow/extraction.tcl $(SDC_FUNC) $(SDC_SHIFT) $(RC_SETTINGS) $(RC_RULES) $(FAST_LIBS) $(TYPICAL_LIBS))
	$(call eco1_timing,func,$(SLOW_CORNER),slow,$(SDC_FUNC),$(SLOW_LIBS))
	$(call eco1_timing,func,$(FAST_CORNER),fast,$(SDC_FUNC),$(FAST_LIBS))
	$(call eco1_timing,func,$(TYPICAL_CORNER),typical,$(SDC_FUNC),$(TYPICAL_LIBS))
	$(call eco1_timing,shift,$(SLOW_CORNER),slow,$(SDC_SHIFT),$(SLOW_LIBS))
	$(call eco1_timing,shift,$(FAST_CORNER),fast,$(SDC_SHIFT),$(FAST_LIBS))
	for run in func_$(SLOW_CORNER) func_$(FAST_CORNER) func_$(TYPICAL_CORNER) shift_$(SLOW_CORNER) shift_$(FAST_CORNER); do \
	  sed "s/^/$$run /" $(ECO1_FLOW)/reports/timing_$$run.txt; \
	done > $@.part
	mv $@.part $@
	@cat $@ $(ECO1_FLOW)/reports/route_summary.txt

# GDS
eco1-gds: $(ECO1_FINAL).gds
$(ECO1_FINAL).gds: $(call sum,$(ECO1_FINAL).def flow/gds.py $(LEFS) $(CELL_GDS) $(MACRO_GDS) $(LAYOUT_TECH) $(LAYER_MAP))
	klayout -zz -rd def_file=$(ECO1_FINAL).def -rd out_file=$@.part -rd tech_file=$(LAYOUT_TECH) -rd layer_map=$(LAYER_MAP) \
	  -rd lef_files="$(LEFS)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" -r flow/gds.py > $(ECO1_FLOW)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO1_FLOW)/logs/gds.log; exit 1; }
	mv $@.part $@
	@tail -1 $(ECO1_FLOW)/logs/gds.log

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL
eco1-equivalence: $(ECO1_FLOW)/checks/equivalence.txt
$(ECO1_FLOW)/checks/equivalence.txt: $(ECO1_NETLIST) $(call sum,$(ECO1_FINAL).v $(EQUIV_SCRIPT) $(SLOW_LIBS))
	mkdir -p $(@D)
	EQUIV_DIR=$(ECO1_FLOW)/equivalence NETLIST=$(ECO1_FINAL).v HINTS=$(ECO1_SYNTH)/hints RTL_FILES="$(ECO1_RTL)" \
	  $(EQUIV_RUN) | tee $@.part
	mv $@.part $@

# CHECKS
# The function checks of the patched copy, and the route check of the ECO's layout against the
# pending list, as release 1.0's are run
.PHONY: eco1-function eco1-mutants eco1-check-route
eco1-function: $(ECO1_SRC)/design.json
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench --out build/signoff/eco1_function -j $(CHECK_JOBS)

eco1-mutants: $(ECO1_SRC)/design.json
	signoff run signoff/$(TOP)_eco1.toml --only coverage,mutants --out build/signoff/eco1_mutants -j $(CHECK_JOBS)

eco1-check-route: $(ECO1_FLOW)/reports/final_timing.txt
	tclsh flow/check_route.tcl $(TOP)_eco1 $(ECO1_FLOW)/reports/route_summary.txt $< signoff/pending

# SIGN-OFF
# Release 1.0 is rebuilt first, because the ECO starts from its final database, [frozen] reads its
# final layout and the scan check reads its chains. The own scripts then judge the ECO's layout
# and patched RTL, in folders of their own.
ECO1_SIGNOFF_OUT := build/signoff/eco1
.PHONY: signoff-eco1 eco1-own-checks handoff-eco1

signoff-eco1: synth gds final-timing eco1-layout eco1-report eco1-timing eco1-gds eco1-equivalence
	signoff run signoff/$(TOP)_eco1.toml --out $(ECO1_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco1-own-checks
	$(MAKE) --no-print-directory handoff-eco1

eco1-own-checks:
	$(MAKE) --no-print-directory -k own-checks ECO1_STEP=own OWN_FINAL=$(ECO1_FINAL) OWN_RTL="$(ECO1_RTL)" \
	  OWN_DIR=$(ECO1_DIR)/own SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) TRUNK_RECORD=runs/clock_trunks_eco1.txt

# HAND-OFF
# The same views as release 1.0's, written from the ECO's final layout
handoff-eco1: $(ECO1_FINAL).odb $(ECO1_FINAL).gds
	$(MAKE) --no-print-directory handoff ECO1_STEP=handoff HANDOFF_FROM=$(ECO1_FINAL) HANDOFF_DIR=$(ECO1_DIR)/handoff

endif
