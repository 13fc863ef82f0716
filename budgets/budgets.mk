# CORNER BUDGETS TRIAL
# Release 1.7's sources laid out with the port budgets and derates of each corner in the sessions
# that repair hold with both corners loaded: the constraints read again on the parasitics in hand
# at the tree, global route and ECO stages, and the fast libraries' cells on the fast corner's late
# derate. The stage scripts are release 1.7's with budgets/stages.patch, in a build folder of the
# trial's own. Variant budgets keeps release 1.7's gs_ready cone out of hold repair at the tree and
# ECO stages, and variant budgets_ready lets repair pad it everywhere.
ifeq ($(AREA150_STEP)$(AREA_STEP)$(BAND_STEP)$(ECO2_STEP)$(S150_STEP)$(LP_STEP)$(ECO1_STEP),)
BUDGETS_DIR := build/budgets_trial
BUDGETS_TRIALS := budgets budgets_ready
BUDGETS_PATCHED := flow/global_route.tcl area150/flow/cts.tcl area150/flow/eco.tcl
BUDGETS_STAGES := $(BUDGETS_DIR)/stages
BUDGETS_FLOW_FILES := $(filter-out $(BUDGETS_PATCHED),$(wildcard area150/flow/*.tcl)) \
  $(addprefix $(BUDGETS_STAGES)/,$(BUDGETS_PATCHED)) budgets/corner_budgets.tcl
budgets_settings_budgets :=
budgets_settings_budgets_ready := set ready_cone_repair 1

.PHONY: budgets-stages budgets-trial budgets-trial-%
budgets-stages:
	rm -rf $(BUDGETS_STAGES)
	mkdir -p $(BUDGETS_STAGES)
	cp --parents $(BUDGETS_PATCHED) $(BUDGETS_STAGES)/
	patch -p1 --no-backup-if-mismatch -d $(BUDGETS_STAGES) < budgets/stages.patch

# Each variant through release 1.7's path classes on the flow's extraction, then sign-off's slack,
# electrical, clock and power checks on it
budgets-trial-%: budgets-stages
	mkdir -p $(BUDGETS_DIR)
	$(MAKE) --no-print-directory area150-paths AREA150_DIR=$(BUDGETS_DIR)/$* AREA150_FLOW_FILES="$(BUDGETS_FLOW_FILES)" \
	  AREA150_SETTINGS='$(budgets_settings_$*)' > $(BUDGETS_DIR)/$*.log 2>&1 || { tail -20 $(BUDGETS_DIR)/$*.log; exit 1; }
	grep -q '^corner_budgets' $(BUDGETS_DIR)/$*/scripts/global_route.tcl
	$(MAKE) --no-print-directory area150-port-clocks AREA150_DIR=$(BUDGETS_DIR)/$* AREA150_FLOW_FILES="$(BUDGETS_FLOW_FILES)" \
	  AREA150_SETTINGS='$(budgets_settings_$*)' > $(BUDGETS_DIR)/$*.port_clocks.txt 2>&1 || true
	sed 's|build/area150/|$(BUDGETS_DIR)/$*/|g' $(AREA150_CONFIG) > $(BUDGETS_DIR)/$*/$(TOP)_area150.toml
	grep -q '^design = "$(BUDGETS_DIR)/$*/src/design.json"' $(BUDGETS_DIR)/$*/$(TOP)_area150.toml
	signoff run $(BUDGETS_DIR)/$*/$(TOP)_area150.toml --only slack,electrical,clocks,power --out $(BUDGETS_DIR)/$*/signoff -j $(THREADS) \
	  > $(BUDGETS_DIR)/$*.signoff.txt 2>&1 || true
	grep -q 'checks' $(BUDGETS_DIR)/$*/signoff/report.json

# GLOBAL ROUTE READING
# The global route stage's hold repair as the flow reads it, with the constraints read again on the
# routes, and with the fast corner's derate, on the tree stage's database of each release that is
# laid out from synthesis
budgets_read = SIGNOFF_CORNER=$(SLOW_CORNER) SIGNOFF_ROLE=slow SIGNOFF_MODE=func DESIGN_DB=$(1)/6_cts.odb FLOW_SCRIPTS=$(2) \
  SDC=$(3)/$(TOP)_flow.sdc RC_SETTINGS=$(RC_SETTINGS) OUT=$(BUDGETS_DIR)/reading/$(4).txt \
  $(PNR_RUN) budgets/read_global_route.tcl > $(BUDGETS_DIR)/reading/$(4).log 2>&1 || { tail -5 $(BUDGETS_DIR)/reading/$(4).log; exit 1; }

# Release 1.7's final database in the ECO stage's session, in it with the parasitics first, and at
# the fast corner alone with the slow corner's derates and with its own, on the flow's extraction
budgets_session = SIGNOFF_CORNER=$(if $(filter fast_alone,$(1)),$(FAST_CORNER),$(SLOW_CORNER)) \
  SIGNOFF_ROLE=$(if $(filter fast_alone,$(1)),fast,slow) SIGNOFF_MODE=func SESSION=$(1) DESIGN_DB=$(AREA150_FINAL).odb \
  FLOW_SCRIPTS=$(AREA150_SCRIPTS) SDC=area150/constraints/$(TOP)_func.sdc LIBS="$(FAST_LIBS)" RC_SETTINGS=$(RC_SETTINGS) \
  SPEF=$(AREA150_FLOW)/reports/func_$(FAST_CORNER).spef OUT=$(BUDGETS_DIR)/reading/sessions_$(1).txt \
  $(PNR_RUN) budgets/read_sessions.tcl > $(BUDGETS_DIR)/reading/sessions_$(1).log 2>&1 || { tail -5 $(BUDGETS_DIR)/reading/sessions_$(1).log; exit 1; }
.PHONY: budgets-reading
budgets-reading: cts lp-cts s150-cts band256-cts area-cts area150-cts area150-timing
	mkdir -p $(BUDGETS_DIR)/reading
	$(call budgets_read,$(FLOW_DIR),flow,constraints,release_1v0)
	$(call budgets_read,build/lp/flow,build/lp/scripts,constraints,release_1v2)
	$(call budgets_read,build/s150/flow,build/s150/scripts,s150/constraints,release_1v3)
	$(call budgets_read,build/band256/flow,build/band256/scripts,band256/constraints,release_1v5)
	$(call budgets_read,build/area/flow,build/area/scripts,area/constraints,release_1v6)
	$(call budgets_read,$(AREA150_FLOW),$(AREA150_SCRIPTS),area150/constraints,release_1v7)
	grep -A8 '^== ' $(BUDGETS_DIR)/reading/release_1v7.txt
	$(call budgets_session,flow)
	$(call budgets_session,parasitics_first)
	$(call budgets_session,fast_alone_slow_derates)
	$(call budgets_session,fast_alone)
	head -6 $(BUDGETS_DIR)/reading/sessions_*.txt

# Release 1.7's own layout is the reference column.
budgets-trial: area150-paths $(addprefix budgets-trial-,$(BUDGETS_TRIALS))
	python3 budgets/trial_table.py build/area150 $(addprefix $(BUDGETS_DIR)/,$(BUDGETS_TRIALS)) \
	  --signoff $(AREA150_SIGNOFF_OUT)/report.json | tee $(BUDGETS_DIR)/table.txt
endif
