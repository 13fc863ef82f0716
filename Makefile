include tools/tools.mk
include flow/config.mk

.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# The constraints pick their derates by the corner that sign-off names. The flow times the slow one.
SIGNOFF_ENV := SIGNOFF_CORNER=$(SLOW_CORNER) SIGNOFF_ROLE=slow
export TOP LEFS SLOW_LIBS FAST_LIBS SIGNOFF_SDC_DIR THREADS NETLIST

# Options that only the layout tool has
export PNR_HOOKS := tools/layout_hooks.tcl

# BUILD FOLDERS
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
# Stage scripts and the settings that they source
FLOW_SCRIPTS ?= flow
SUMS := $(FLOW_DIR)/sums
NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED := $(FLOW_DIR)/5_place

# Stages are redone when the content of an input or a setting changes, never for a date alone.
sum = $(foreach file,$(1),$(SUMS)/$(if $(filter /%,$(file)),kit$(file),$(file)).sum)
$(SUMS)/kit/%.sum: /% FORCE
	@mkdir -p $(@D)
	@sha256sum /$* | cmp -s - $@ 2>/dev/null || sha256sum /$* > $@
$(SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@
$(SUMS)/settings/%.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(SETTINGS_$*)' | cmp -s - $@ 2>/dev/null || echo '$(SETTINGS_$*)' > $@
FORCE:

.PHONY: all synth floorplan place cts route eco gds final-timing pictures reports early equivalence check-floorplan \
  check-floorplan-fails check-route check-route-fails clean function mutants ci signoff own-checks \
  derates clock-slew trunk-record tm2-spacing reset-outputs scan-shift \
  pictures-routed

all: synth place reports pictures check-floorplan early check-route equivalence

# SYNTHESIS
SETTINGS_synth := $(SYNTH_RUN) $(TOP) $(RTL_FILES) $(SLOW_LIBS) $(LEFS) $(THREADS)
synth: $(NETLIST)
$(NETLIST): $(call sum,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(LEFS)) $(SUMS)/settings/synth.txt
	@mkdir -p $(SYNTH_DIR)
	$(SIGNOFF_ENV) SIGNOFF_MODE=func SYNTH_OUT=$(SYNTH_DIR) SDC=$(SDC_FUNC) RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/units.txt

# LAYOUT
# Each stage reads the checkpoint before it and writes its own, as .odb and as DEF.
# Every stage's wall time goes to logs/times.txt.
stage = mkdir -p $(FLOW_DIR)/logs; start=$$SECONDS; \
  $(SIGNOFF_ENV) SIGNOFF_MODE=func FLOW_DIR=$(FLOW_DIR) SDC=$(SDC_FLOW) RC_SETTINGS=$(RC_SETTINGS) RC_RULES=$(RC_RULES) \
  $(PNR_RUN) -log $(FLOW_DIR)/logs/$(1).log $(FLOW_SCRIPTS)/$(1).tcl > /dev/null || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
  echo "$(1) $$((SECONDS - start)) s" >> $(FLOW_DIR)/logs/times.txt
SETTINGS_flow := $(PNR_RUN) $(LEFS) $(SLOW_LIBS) $(SIGNOFF_ENV) SIGNOFF_MODE=func

floorplan: $(FLOW_DIR)/4_pdn.odb

$(FLOW_DIR)/1_floorplan.odb: $(call sum,$(NETLIST) $(FLOW_SDCS) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/macros.tcl $(FLOW_SCRIPTS)/settings.tcl $(PNR_HOOKS) $(LEFS) $(SLOW_LIBS)) $(SUMS)/settings/flow.txt
	$(call stage,floorplan)

$(FLOW_DIR)/2_pins.odb: $(call sum,$(FLOW_DIR)/1_floorplan.odb $(FLOW_SCRIPTS)/pins.tcl $(FLOW_SCRIPTS)/settings.tcl $(PNR_HOOKS))
	$(call stage,pins)

$(FLOW_DIR)/3_scan.odb: $(call sum,$(FLOW_DIR)/2_pins.odb $(FLOW_SCRIPTS)/scan.tcl)
	$(call stage,scan)

$(FLOW_DIR)/4_pdn.odb: $(call sum,$(FLOW_DIR)/3_scan.odb $(FLOW_SCRIPTS)/pdn.tcl)
	$(call stage,pdn)

$(FLOW_DIR)/5_1_global.odb: $(call sum,$(FLOW_DIR)/4_pdn.odb $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/settings.tcl $(PNR_HOOKS) $(FLOW_SDCS) $(RC_SETTINGS))
	$(call stage,global_place)

# The chains are stitched by the places of the first global placement.
$(FLOW_DIR)/5_2_stitch.odb: $(call sum,$(FLOW_DIR)/5_1_global.odb $(FLOW_SCRIPTS)/stitch.tcl)
	$(call stage,stitch)

place: $(PLACED).odb
$(PLACED).odb: $(call sum,$(FLOW_DIR)/5_2_stitch.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/ties.tcl $(wildcard $(FLOW_SCRIPTS)/spares.tcl) $(FLOW_SCRIPTS)/settings.tcl $(PNR_HOOKS) $(FLOW_SDCS) $(RC_SETTINGS))
	$(call stage,place)

# CLOCK TREE
cts: $(FLOW_DIR)/6_cts.odb
$(FLOW_DIR)/6_cts.odb: $(call sum,$(PLACED).odb $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_nets.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/settings.tcl $(PNR_HOOKS) $(FLOW_SDCS) $(RC_SETTINGS) $(FAST_LIBS))
	$(call stage,cts)

# ROUTING
$(FLOW_DIR)/7_groute.odb: $(call sum,$(FLOW_DIR)/6_cts.odb $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/settings.tcl $(PNR_HOOKS) $(FLOW_SDCS))
	$(call stage,global_route)

route: $(FLOW_DIR)/8_route.odb
$(FLOW_DIR)/8_route.odb: $(call sum,$(FLOW_DIR)/7_groute.odb $(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/clock_nets.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/settings.tcl $(PNR_HOOKS) $(FLOW_SDCS))
	$(call stage,route)

# ECO
# Limits, setup and hold repaired on sign-off's extraction of the routed design, and only the
# touched nets routed again
eco: $(FLOW_DIR)/9_eco.odb
$(FLOW_DIR)/9_eco.odb: $(call sum,$(FLOW_DIR)/8_route.odb $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/extraction.tcl $(FLOW_SCRIPTS)/clock_nets.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/settings.tcl $(PNR_HOOKS) $(FLOW_SDCS) $(RC_SETTINGS) $(RC_RULES) $(FAST_LIBS))
	$(call stage,eco)
	@cat $(FLOW_DIR)/reports/eco.txt | sed -n '1,/^nets_rerouted/p'

# FINAL VIEWS
FINAL := $(FLOW_DIR)/final
$(FINAL).odb: $(call sum,$(FLOW_DIR)/9_eco.odb $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/clock_nets.tcl $(FLOW_SCRIPTS)/settings.tcl $(PNR_HOOKS))
	$(call stage,final)
$(FINAL).def $(FINAL).v: $(FINAL).odb ;

# Each mode at each corner in a session of its own, with extracted parasitics. The typical corner
# gives the register clock slew that sign-off holds to 150 ps.
timing = SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(3) SDC=$(4) LIBS="$(5)" DESIGN_DB=$(FINAL).odb \
  FLOW_DIR=$(FLOW_DIR) RC_SETTINGS=$(RC_SETTINGS) RC_RULES=$(RC_RULES) \
  $(PNR_RUN) -log $(FLOW_DIR)/logs/timing_$(1)_$(2).log $(FLOW_SCRIPTS)/timing.tcl > /dev/null || { tail -30 $(FLOW_DIR)/logs/timing_$(1)_$(2).log; exit 1; }
final-timing: $(FLOW_DIR)/reports/final_timing.txt
$(FLOW_DIR)/reports/final_timing.txt: $(call sum,$(FINAL).odb $(FLOW_SCRIPTS)/timing.tcl $(FLOW_SCRIPTS)/extraction.tcl $(SDC_FUNC) $(SDC_SHIFT) $(RC_SETTINGS) $(RC_RULES) $(FAST_LIBS) $(TYPICAL_LIBS))
	$(call timing,func,$(SLOW_CORNER),slow,$(SDC_FUNC),$(SLOW_LIBS))
	$(call timing,func,$(FAST_CORNER),fast,$(SDC_FUNC),$(FAST_LIBS))
	$(call timing,func,$(TYPICAL_CORNER),typical,$(SDC_FUNC),$(TYPICAL_LIBS))
	$(call timing,shift,$(SLOW_CORNER),slow,$(SDC_SHIFT),$(SLOW_LIBS))
	$(call timing,shift,$(FAST_CORNER),fast,$(SDC_SHIFT),$(FAST_LIBS))
	for run in func_$(SLOW_CORNER) func_$(FAST_CORNER) func_$(TYPICAL_CORNER) shift_$(SLOW_CORNER) shift_$(FAST_CORNER); do \
	  sed "s/^/$$run /" $(FLOW_DIR)/reports/timing_$$run.txt; \
	done > $@.part
	mv $@.part $@
	@cat $@ $(FLOW_DIR)/reports/route_summary.txt

gds: $(FINAL).gds
$(FINAL).gds: $(call sum,$(FINAL).def $(FLOW_SCRIPTS)/gds.py $(LEFS) $(CELL_GDS) $(MACRO_GDS) $(LAYOUT_TECH) $(LAYER_MAP))
	klayout -zz -rd def_file=$(FINAL).def -rd out_file=$@.part -rd tech_file=$(LAYOUT_TECH) -rd layer_map=$(LAYER_MAP) \
	  -rd lef_files="$(LEFS)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" -r $(FLOW_SCRIPTS)/gds.py > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	mv $@.part $@
	@tail -1 $(FLOW_DIR)/logs/gds.log

# REPORTS AND PICTURES
reports: $(FLOW_DIR)/reports/timing.txt
$(FLOW_DIR)/reports/timing.txt: $(call sum,$(PLACED).odb $(FLOW_SCRIPTS)/reports.tcl $(FLOW_SCRIPTS)/settings.tcl $(PNR_HOOKS) $(FLOW_SDCS) $(RC_SETTINGS))
	$(call stage,reports)
	@grep -h "^wns\|^tns\|^utilization" $(FLOW_DIR)/reports/summary.txt

draw = mkdir -p $(2); $(3) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_DIR=$(2) openroad -exit -no_init -no_splash -threads $(THREADS) \
  -log $(2)/pictures.log $(FLOW_SCRIPTS)/pictures.tcl > /dev/null || { tail -30 $(2)/pictures.log; exit 1; }
pictures: $(FLOW_DIR)/pictures/placed.png
$(FLOW_DIR)/pictures/placed.png: $(call sum,$(PLACED).def $(FLOW_SCRIPTS)/pictures.tcl)
	$(call draw,$(PLACED).def,$(FLOW_DIR)/pictures)
	@test -s $@

pictures-routed: $(FLOW_DIR)/pictures/routed/placed.png
$(FLOW_DIR)/pictures/routed/placed.png: $(call sum,$(FINAL).def $(FLOW_SCRIPTS)/pictures.tcl)
	$(call draw,$(FINAL).def,$(FLOW_DIR)/pictures/routed,PICTURE_WIRES=1)
	@test -s $@

# CHECKS
# The floorplan is checked as the power grid leaves it, and the placed design in both modes. A
# check's report stands only when it passed, so a failed check runs again.
check = $(SIGNOFF_ENV) SIGNOFF_MODE=$(2) SDC=$(3) MODES_BEFORE="$(4)" MODES_AFTER="$(5)" DESIGN_DB=$(1) $(PNR_RUN) -log $(FLOW_DIR)/logs/check_$(2)_$(notdir $(1)).log \
  scripts/check_floorplan.tcl | grep -v "^read \|^generated-by"
check-floorplan: $(FLOW_DIR)/checks/floorplan.txt
$(FLOW_DIR)/checks/floorplan.txt: $(call sum,$(FLOW_DIR)/4_pdn.odb $(PLACED).odb scripts/check_floorplan.tcl flow/settings.tcl $(PNR_HOOKS) $(SDC_FUNC) $(SDC_SHIFT))
	mkdir -p $(@D)
	$(call check,$(FLOW_DIR)/4_pdn.odb,func,$(SDC_FUNC)) | tee $@.part
	$(call check,$(PLACED).odb,func,$(SDC_FUNC),,shift) | tee -a $@.part
	$(call check,$(PLACED).odb,shift,$(SDC_SHIFT),func) | tee -a $@.part
	mv $@.part $@

SIGNOFF_CONFIG := signoff/$(TOP).toml signoff/$(TOP).limits.toml design.json
early: $(FLOW_DIR)/checks/early.txt
$(FLOW_DIR)/checks/early.txt: $(call sum,$(PLACED).def $(SDC_FUNC) $(SDC_SHIFT) $(SIGNOFF_CONFIG))
	mkdir -p $(@D)
	signoff run signoff/$(TOP).toml --early $(PLACED).def | tee $@.part
	mv $@.part $@

# The last netlist of the flow, the routed one, against the RTL
equivalence: $(FLOW_DIR)/checks/equivalence.txt
$(FLOW_DIR)/checks/equivalence.txt: $(call sum,$(FINAL).v $(RTL_FILES) $(EQUIV_SCRIPT) $(SLOW_LIBS))
	mkdir -p $(@D)
	EQUIV_DIR=$(FLOW_DIR)/equivalence NETLIST=$(FINAL).v HINTS=$(SYNTH_DIR)/hints RTL_FILES="$(RTL_FILES)" \
	  $(EQUIV_RUN) | tee $@.part
	mv $@.part $@

# The routed design may keep a router DRC violation or negative slack only where signoff/pending
# lists it.
check-route: $(FLOW_DIR)/checks/route.txt
$(FLOW_DIR)/checks/route.txt: $(FLOW_DIR)/reports/final_timing.txt $(call sum,$(FLOW_DIR)/reports/route_summary.txt flow/check_route.tcl signoff/pending)
	mkdir -p $(@D)
	tclsh flow/check_route.tcl $(TOP) $(FLOW_DIR)/reports/route_summary.txt $< signoff/pending | tee $@.part
	mv $@.part $@

# FUNCTION
# The lock, the design description and the testbench runs, then coverage, which counts from RTL
# freeze, and the mutants of the RTL. Each run of the sign-off command gets its own folder,
# because a run empties its folder first.
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff/function -j $(CHECK_JOBS)

mutants:
	signoff run signoff/$(TOP).toml --only coverage,mutants --out build/signoff/mutants -j $(CHECK_JOBS)

# CI
# The source copies are made first. Then two streams run side by side. The layout stream builds
# the layouts of release 1.0, ECO 1.1, releases 1.2 and 1.3, the ECO of release 1.4 on the layout
# just built and the layouts of releases 1.5, 1.6 and 1.7, with their checks. The check stream takes the
# function checks, coverage and mutants of every release with its proofs, the longest first, and the layout
# stream joins it from the other end of that list once its layouts are done. A step is claimed by
# making its folder under logs/ci_claims, so each runs once. The check stream takes seven jobs and
# the layout tool eight threads, the machine's cores. Each step's wall time goes to
# logs/ci_times_STREAM.txt, and a step that fails stops its stream and fails the run.
CHECK_JOBS ?= $(THREADS)
CI_SOURCES := eco1-source lp-source s150-source eco2-source band256-source area-source area150-source
CI_LAYOUT := synth place reports pictures check-floorplan early cts route check-route equivalence \
  eco1-layout eco1-timing eco1-check-route eco1-equivalence \
  lp-layout lp-timing lp-check-route lp-equivalence lp-spares \
  s150-layout s150-timing s150-check-route s150-equivalence s150-spares \
  eco2-layout eco2-timing eco2-check-route eco2-equivalence eco2-report eco2-report-fails eco2-spares \
  band256-layout band256-check-floorplan band256-early band256-timing band256-check-route band256-equivalence \
  band256-spares area-layout area-check-floorplan area-early area-timing area-check-route area-equivalence area-spares \
  area150-layout area150-check-floorplan area150-early area150-timing area150-check-route area150-equivalence area150-spares
CI_CHECKS := mutants eco1-mutants lp-mutants s150-mutants eco2-mutants band256-mutants area-mutants area150-mutants \
  ci-proofs function eco1-function lp-function s150-function eco2-function band256-function area-function \
  area150-function ci-cycles eco2-hand-mutants band256-hand-mutants ci-ports
CI_CLAIMS := $(FLOW_DIR)/logs/ci_claims
reverse = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))
ci_stream = for step in $(2); do \
    $(if $(4),mkdir $(CI_CLAIMS)/$$step 2>/dev/null || continue;) \
    start=$$SECONDS; \
    $(MAKE) --no-print-directory $$step $(3) > $(FLOW_DIR)/logs/ci_$$step.log 2>&1 \
      || { echo "$$step failed"; tail -40 $(FLOW_DIR)/logs/ci_$$step.log; exit 1; }; \
    echo "$$step $$((SECONDS - start)) s" >> $(FLOW_DIR)/logs/ci_times_$(1).txt; \
  done
ci:
	mkdir -p $(FLOW_DIR)/logs
	rm -rf $(FLOW_DIR)/logs/ci_times*.txt $(CI_CLAIMS)
	mkdir -p $(CI_CLAIMS)
	for step in $(CI_SOURCES); do $(MAKE) --no-print-directory $$step; done
	( $(call ci_stream,layout,$(CI_LAYOUT)) && $(call ci_stream,layout,$(call reverse,$(CI_CHECKS)),,claim) ) & layout=$$!; \
	( $(call ci_stream,checks,$(CI_CHECKS),CHECK_JOBS=7,claim) ) & checks=$$!; \
	status=0; wait $$layout || status=1; wait $$checks || status=1; \
	cat $(FLOW_DIR)/logs/ci_times_*.txt; \
	missing=$$(for step in $(CI_CHECKS); do [ -d $(CI_CLAIMS)/$$step ] || echo $$step; done); \
	if [ -n "$$missing" ]; then echo "not run: $$missing"; status=1; fi; exit $$status

# The proofs and their failing mutants share a folder, so CI runs them as one step.
.PHONY: ci-proofs
ci-proofs:
	$(MAKE) --no-print-directory s150-proofs
	$(MAKE) --no-print-directory s150-proofs-fails
	$(MAKE) --no-print-directory area-proofs
	$(MAKE) --no-print-directory area-proofs-fails
	$(MAKE) --no-print-directory area150-proofs
	$(MAKE) --no-print-directory area150-proofs-fails

# The port tests on every release's copy, and on release 1.0's RTL with the mends taken out, and the
# port window check on run r28's latencies
.PHONY: ci-ports
ci-ports:
	$(MAKE) --no-print-directory port-tests
	$(MAKE) --no-print-directory port-tests PORT_RTL="$(ECO1_RTL)" PORT_DIR=$(ECO1_DIR)/ports
	$(MAKE) --no-print-directory port-tests PORT_RTL="$(LP_RTL)" PORT_DIR=$(LP_DIR)/ports
	$(MAKE) --no-print-directory port-tests PORT_RTL="$(S150_RTL)" PORT_DIR=$(S150_DIR)/ports
	$(MAKE) --no-print-directory port-tests PORT_RTL="$(ECO2_RTL)" PORT_DIR=$(ECO2_DIR)/ports
	$(MAKE) --no-print-directory port-tests PORT_RTL="$(BAND_RTL)" PORT_DIR=$(BAND_DIR)/ports MEMORIES="$(BAND_MEMORIES)"
	$(MAKE) --no-print-directory port-tests PORT_RTL="$(AREA_RTL)" PORT_DIR=$(AREA_DIR)/ports
	$(MAKE) --no-print-directory port-tests PORT_RTL="$(AREA150_RTL)" PORT_DIR=$(AREA150_DIR)/ports
	$(MAKE) --no-print-directory port-tests-fails
	$(MAKE) --no-print-directory port-window-fails

# The cycle comparison and its failing copy share a folder, so CI runs them as one step.
.PHONY: ci-cycles
ci-cycles:
	$(MAKE) --no-print-directory area150-cycles
	$(MAKE) --no-print-directory area150-cycles-fails

# SIGN-OFF
# The whole run reads both modes from the configuration. The project's own sign-off scripts are
# the targets in OWN_CHECKS.
SIGNOFF_OUT ?= build/signoff/full
OWN_DIR ?= build/own
OWN_CHECKS := derates clock-slew trunk-record tm2-spacing reset-outputs scan-shift port-checks
own-checks: $(OWN_CHECKS)

# The scripts judge release 1.0's final layout unless a make call names another one.
OWN_FINAL ?= $(FINAL)
OWN_RTL ?= $(RTL_FILES)
TRUNK_RECORD ?= runs/clock_trunks.txt
OWN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
OWN_SDC_DIR ?= constraints

# The end-of-life derate in every constraint file
derates: $(OWN_FINAL).v
	NETLIST=$(OWN_FINAL).v SDC_DIR=$(OWN_SDC_DIR) $(PNR_RUN) scripts/check_derates.tcl

# Clock slew at every pin of the clock network, each mode at each corner, on sign-off's parasitics
slew = SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(3) LIBS="$(4)" DEF=$(OWN_FINAL).def SDC=$(5) \
  SPEF_DIR=$(SIGNOFF_OUT)/parasitics RC_SETTINGS=$(RC_SETTINGS) $(PNR_RUN) scripts/check_clock_slew.tcl
clock-slew: $(OWN_FINAL).def
	$(call slew,func,$(SLOW_CORNER),slow,$(SLOW_LIBS),$(SDC_FUNC))
	$(call slew,func,$(TYPICAL_CORNER),typical,$(TYPICAL_LIBS),$(SDC_FUNC))
	$(call slew,func,$(FAST_CORNER),fast,$(FAST_LIBS),$(SDC_FUNC))
	$(call slew,shift,$(SLOW_CORNER),slow,$(SLOW_LIBS),$(SDC_SHIFT))
	$(call slew,shift,$(TYPICAL_CORNER),typical,$(TYPICAL_LIBS),$(SDC_SHIFT))
	$(call slew,shift,$(FAST_CORNER),fast,$(FAST_LIBS),$(SDC_SHIFT))

# The record of clock trunk segments, a deliverable committed as generated
trunk-record: $(OWN_FINAL).def
	DEF=$(OWN_FINAL).def RECORD=$(TRUNK_RECORD) $(PNR_RUN) scripts/clock_trunks.tcl

# TopMetal2 spacing in the power straps and rings (TM2.bR)
tm2-spacing: $(OWN_FINAL).def
	python3 scripts/check_tm2_spacing.py $(OWN_FINAL).def

# Four-state simulation: no control output unknown after reset
SIM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach memory,$(MEMORIES),$(call kit_view,verilog/$(memory).v)) $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
reset-outputs:
	mkdir -p $(OWN_DIR)/reset
	printf '%s\n' $(SIM_MODELS) $(OWN_RTL) scripts/reset_outputs_tb.sv > $(OWN_DIR)/reset/files.f
	SIM=$(SIM) THREADS=4 tools/simulate.sh reset_outputs_tb $(OWN_DIR)/reset/files.f $(OWN_DIR)/reset/sim.log

# The FLUSH race and AXI order tests on the release's own RTL
.PHONY: port-checks
port-checks:
	$(MAKE) --no-print-directory port-tests PORT_RTL="$(OWN_RTL)" PORT_DIR=$(OWN_DIR)/ports

# Scan shift through every chain of the routed netlist
scan-shift: $(OWN_FINAL).v
	mkdir -p $(OWN_DIR)/scan
	python3 scripts/scan_shift_bench.py $(OWN_CHAINS) $(OWN_DIR)/scan/scan_shift_tb.sv
	printf '%s\n' $(SIM_MODELS) $(OWN_FINAL).v $(OWN_DIR)/scan/scan_shift_tb.sv > $(OWN_DIR)/scan/files.f
	SIM=$(SIM) THREADS=4 tools/simulate.sh scan_shift_tb $(OWN_DIR)/scan/files.f $(OWN_DIR)/scan/sim.log

# PORT REGISTER WINDOW
# The port registers' clock latencies against the mean arrival that the port budgets count from, at
# slow and fast on sign-off's extraction. The latency script runs with an open window and must pass,
# and the window is then judged on its lists. A register outside the window passes only when a
# pending row names it, at its corner, within the figure that the row gives.
PORT_REGISTERS := clk {u_front_end.input_* u_row_fifo.skid_* u_row_fifo.gs_* u_row_fifo.word_taken* \
  u_event_output.ev_*} pclk {u_register_block.s_axi_*}
PORT_FAULTS := one_more_outside beyond_bound listed_inside
port_latencies = SIGNOFF_MODE=func SIGNOFF_CORNER=$(3) SIGNOFF_ROLE=$(4) LIBS="$(5)" DESIGN_DB=$(1).odb SDC=$(2) \
  RC_SETTINGS=$(RC_SETTINGS) SPEF=$(6)/$(3).spef PORT_WINDOW=1000 PORT_REGISTERS="$(PORT_REGISTERS)" \
  OUT=$(7)/port_clocks_$(4).txt $(PNR_RUN) scripts/port_clocks.tcl > $(7)/port_clocks_$(4).log 2>&1 \
  || { tail -5 $(7)/port_clocks_$(4).log; exit 1; }
port_judge = python3 scripts/port_window.py --window 0.1 --pending signoff/pending $(if $(2),--row $(2)) \
  $(addprefix --allow ,$(3)) slow=$(1)/port_clocks_slow.txt fast=$(1)/port_clocks_fast.txt
# Arguments: final database, functional SDC, sign-off's parasitics, output folder, pending row, exceptions
port_window = mkdir -p $(4); \
  $(call port_latencies,$(1),$(2),$(SLOW_CORNER),slow,$(SLOW_LIBS),$(3),$(4)); \
  $(call port_latencies,$(1),$(2),$(FAST_CORNER),fast,$(FAST_LIBS),$(3),$(4)); \
  $(call port_judge,$(4),$(5),$(6)); \
  for fault in $(if $(6),$(PORT_FAULTS),one_more_outside); do \
    if $(call port_judge,$(4),$(5),$(6)) --plant $$fault > $(4)/fault_$$fault.log; then \
      echo "FAIL the window check passed with the fault $$fault"; exit 1; fi; \
    grep -q '^FAIL' $(4)/fault_$$fault.log || { echo "FAIL the window check stopped on $$fault without a verdict"; exit 1; }; \
    echo "window check fails on $$fault: $$(grep -m1 '^FAIL' $(4)/fault_$$fault.log)"; \
  done

# The window check fails on the latencies that run r28 read on releases 1.3.1, 1.4.1 and 1.7.1,
# with no register let outside the window.
PORT_WINDOW_R28 := 1v3 1v4 1v7
.PHONY: port-window-fails
port-window-fails:
	mkdir -p build/port_window_fails
	for release in $(PORT_WINDOW_R28); do \
	  if python3 scripts/port_window.py --window 0.1 --pending signoff/pending \
	    slow=tests/port_window/r28_$${release}_slow.txt fast=tests/port_window/r28_$${release}_fast.txt \
	    > build/port_window_fails/$$release.log; then echo "FAIL the window check passed on run r28's $$release"; exit 1; fi; \
	  grep -q '^FAIL' build/port_window_fails/$$release.log || { echo "FAIL no verdict on run r28's $$release"; exit 1; }; \
	  echo "window check fails on run r28's $$release: $$(grep -c '^FAIL' build/port_window_fails/$$release.log) misses, first $$(grep -m1 '^FAIL' build/port_window_fails/$$release.log)"; \
	done

# SIGNOFF_FLAGS takes --record or --release.
signoff: synth gds final-timing
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory -k own-checks
	$(MAKE) --no-print-directory handoff

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

$(PLACED).def $(PLACED).v: $(PLACED).odb ;

# Each planted fault must make the check fail with its own message.
FAULTS := $(FLOW_DIR)/faults
expect_failure = if $(1) > $(FAULTS)/$(2).log 2>&1; then echo "check passed on $(2)"; exit 1; fi; \
  grep -q "^FAIL $(3)" $(FAULTS)/$(2).log || { echo "check failed on $(2) without '$(3)'"; exit 1; }; \
  echo "check fails on $(2): $$(grep -m1 "^FAIL $(3)" $(FAULTS)/$(2).log)"
check-floorplan-fails: $(FLOW_DIR)/4_pdn.odb
	mkdir -p $(FAULTS)
	sed 's/^set_output_delay {\*}$$clk_edge -max 3.5 $$east_outputs$$//' $(SDC_FUNC) > $(FAULTS)/unconstrained.sdc
	{ cat $(SDC_FUNC); printf '# A port that the design lacks\nset_false_path -to [get_ports no_such_port]\n'; } > $(FAULTS)/unmatched.sdc
	for fault in macro supply grid; do \
	  FAULT=$$fault DESIGN_DB=$(FLOW_DIR)/4_pdn.odb FAULTY_DB=$(FAULTS)/$$fault.odb $(PNR_RUN) scripts/plant_fault.tcl > $(FAULTS)/plant_$$fault.log; \
	done
	@$(call expect_failure,$(call check,$(FLOW_DIR)/4_pdn.odb,func,$(FAULTS)/unconstrained.sdc),unconstrained,every endpoint is constrained)
	@$(call expect_failure,$(call check,$(FLOW_DIR)/4_pdn.odb,func,$(FAULTS)/unmatched.sdc),unmatched,every query)
	@$(call expect_failure,$(call check,$(FAULTS)/macro.odb,func,$(SDC_FUNC)),macro,every macro is fixed)
	@$(call expect_failure,$(call check,$(FAULTS)/supply.odb,func,$(SDC_FUNC)),supply,every supply pin)
	@$(call expect_failure,$(call check,$(FAULTS)/grid.odb,func,$(SDC_FUNC)),grid,the VDD grid)

# Each planted fault in the route summaries must make the route check fail.
check_route = tclsh flow/check_route.tcl $(TOP) $(1) $(2) signoff/pending
check-route-fails: $(FLOW_DIR)/reports/final_timing.txt
	mkdir -p $(FAULTS)
	sed 's/^\(func_$(SLOW_CORNER) setup_wns_ns\) .*/\1 -0.050/' $< > $(FAULTS)/setup.txt
	sed '/hold_wns_ns/d' $< > $(FAULTS)/no_hold.txt
	sed 's/^router_violations .*/router_violations 3/' $(FLOW_DIR)/reports/route_summary.txt > $(FAULTS)/drc.txt
	sed 's/^router_violations .*/router_violations/' $(FLOW_DIR)/reports/route_summary.txt > $(FAULTS)/no_count.txt
	@$(call expect_failure,$(call check_route,$(FLOW_DIR)/reports/route_summary.txt,$(FAULTS)/setup.txt),setup,setup slack -0.050)
	@$(call expect_failure,$(call check_route,$(FLOW_DIR)/reports/route_summary.txt,$(FAULTS)/no_hold.txt),no_hold,no hold slack)
	@$(call expect_failure,$(call check_route,$(FAULTS)/drc.txt,$<),drc,3 router DRC violations)
	@$(call expect_failure,$(call check_route,$(FAULTS)/no_count.txt,$<),no_count,unparsed line)

include flow/handoff.mk
include eco/eco1.mk
include lp/lp.mk
include s150/s150.mk
include eco/eco2/eco2.mk
include tests/proofs/proofs.mk
include band256/band256.mk
include area/area.mk
include tests/proofs/area_proofs.mk
include area150/area150.mk
include budgets/budgets.mk
include tests/proofs/area150_proofs.mk
include tests/cycles/cycles.mk
include tests/ports/ports.mk
