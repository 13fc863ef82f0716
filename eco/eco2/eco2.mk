# RELEASE 1.4
# Release 1.4 is a metal-only ECO on release 1.3's routed database: a thickness of 0 is no reading,
# and ID reads version 3. The patches in eco/eco2/ are applied to a copy of release 1.3's sources
# in build/eco2/src, whose cases are generated again by the patched model, and the copy is
# synthesized with release 1.3's script. Nothing of releases 1.0 to 1.3 is read from here.
ifeq ($(ECO2_STEP)$(S150_STEP)$(LP_STEP)$(ECO1_STEP),)
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_ORIGINALS := $(S150_ORIGINALS) $(ECO2_PATCHES) $(wildcard eco/eco2/make_cases.py)
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_SYNTH := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/$(TOP).v
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_FINAL := $(ECO2_FLOW)/final
ECO2_SIGNOFF_OUT := build/signoff/eco2

.PHONY: eco2-source eco2-synth eco2-function eco2-mutants eco2-hand-mutants

# SOURCE COPY
# Release 1.3's copy, then the patches of the RTL, model and bench. The cases are generated again
# by the patched model, and the design description is moved to the new folder.
eco2-source: $(ECO2_SRC)/design.json
$(ECO2_SRC)/design.json: $(S150_SRC)/design.json $(call sum,$(ECO2_ORIGINALS))
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_DIR)
	cp -r $(S150_SRC) $(ECO2_SRC)
	for file in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$file; done
	python3 $(ECO2_SRC)/model/make_cases.py > $(ECO2_DIR)/cases.log
	python3 lp/make_cases.py $(ECO2_SRC)/model $(ECO2_SRC)/tests/cases >> $(ECO2_DIR)/cases.log
	if [ -f eco/eco2/make_cases.py ]; then python3 eco/eco2/make_cases.py $(ECO2_SRC)/model $(ECO2_SRC)/tests/cases >> $(ECO2_DIR)/cases.log; fi
	python3 -c 'import json, sys; \
	  old, new = sys.argv[1], sys.argv[2]; text = open(new + "/design.json").read(); \
	  json.loads(text); open(new + "/design.json.part", "w").write(text.replace(old + "/", new + "/"))' $(S150_SRC) $(ECO2_SRC)
	mv $(ECO2_SRC)/design.json.part $@

# SYNTHESIS
# Release 1.3's script and constraints on the patched copy. Its netlist is what the ECO's final
# netlist is proved equal to.
eco2-synth: $(ECO2_NETLIST)
$(ECO2_NETLIST): $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory synth ECO2_STEP=synth S150_STEP=synth LP_STEP=s150 ECO1_STEP=s150 SYNTH_DIR=$(ECO2_SYNTH) \
	  FLOW_DIR=$(ECO2_FLOW) RTL_FILES="$(ECO2_RTL)" SYNTH_SCRIPT=$(S150_SYNTH_SCRIPT) SDC_FUNC=$(S150_SDC_FUNC) \
	  SDC_SHIFT=$(S150_SDC_SHIFT) SDC_FLOW=$(S150_SDC_FLOW)

# ECO STAGE
# The stage runs on release 1.3's final DEF. The plan finds the change in the netlist by
# simulation, maps it onto spare cells away from release 1.3's critical paths and lists the
# changed nets that reach Via3 or above; the scratch design holds every other net's wiring as
# blockages so that only the new branches are routed, on Metal2 and Metal3; the final step cuts the
# stubs of moved pins, splices the branches in and writes the database, DEF and netlist.
ECO2_SCRIPTS := eco/eco2/eco2_patch.py eco/eco2/layout_db.py
ECO2_LAYERS := Metal2-Metal3
eco2_python = python3 eco/eco2/eco2_patch.py $(1) --def $(S150_FINAL).def $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF)) \
  --plan $(ECO2_FLOW)/eco2_plan.json $(2)
eco2_stage = mkdir -p $(ECO2_FLOW)/logs; start=$$SECONDS; \
  FLOW_DIR=$(ECO2_FLOW) FLOW_SCRIPTS=$(S150_SCRIPTS) $(2) \
  $(PNR_RUN) -log $(ECO2_FLOW)/logs/$(1).log eco/eco2/$(1).tcl > /dev/null || { tail -30 $(ECO2_FLOW)/logs/$(1).log; exit 1; }; \
  echo "$(1) $$((SECONDS - start)) s" >> $(ECO2_FLOW)/logs/times.txt

.PHONY: eco2-plan eco2-layout eco2-timing eco2-gds eco2-equivalence eco2-check-route eco2-nets eco2-xor eco2-xor-fails

eco2-plan: $(ECO2_FLOW)/eco2_plan.json
ECO2_CRITICAL := $(S150_FLOW)/reports/setup_func_$(SLOW_CORNER).txt
$(ECO2_FLOW)/eco2_plan.json: $(call sum,$(S150_FINAL).def $(S150_FLOW)/reports/spares.txt $(ECO2_CRITICAL) $(S150_SDC_FUNC) \
  $(ECO2_SCRIPTS) $(CELL_LIB_SLOW))
	mkdir -p $(ECO2_FLOW)/reports $(ECO2_FLOW)/logs
	$(call eco2_python,plan,--spares $(S150_FLOW)/reports/spares.txt --liberty $(CELL_LIB_SLOW) --timing $(ECO2_CRITICAL) \
	  --constraints $(S150_SDC_FUNC) --report $(ECO2_FLOW)/reports/eco2_plan.txt) \
	  > $(ECO2_FLOW)/logs/plan.txt || { tail -3 $(ECO2_FLOW)/logs/plan.txt; exit 1; }
	@sed -n '1,/^# STUBS/p' $(ECO2_FLOW)/reports/eco2_plan.txt

$(ECO2_FLOW)/branches.json: $(call sum,$(S150_FINAL).def $(ECO2_FLOW)/eco2_plan.json $(ECO2_SCRIPTS) eco/eco2/eco2_route.tcl $(LEFS))
	$(call eco2_python,route,--out $(ECO2_FLOW)/route --branches $@.part --router "$(PNR_RUN)" \
	  --script eco/eco2/eco2_route.tcl --layers $(ECO2_LAYERS)) | tee $(ECO2_FLOW)/logs/route.txt
	mv $@.part $@

$(ECO2_FLOW)/patched.def: $(call sum,$(S150_FINAL).def $(ECO2_FLOW)/branches.json $(ECO2_SCRIPTS))
	$(call eco2_python,final,--branches $(ECO2_FLOW)/branches.json --out $@.part)
	mv $@.part $@

eco2-layout: s150-layout s150-timing $(ECO2_FINAL).odb
$(ECO2_FINAL).odb: $(call sum,$(ECO2_FLOW)/patched.def eco/eco2/eco2_final.tcl $(S150_SCRIPTS)/settings.tcl $(S150_SCRIPTS)/clock_nets.tcl)
	$(call eco2_stage,eco2_final,PATCHED_DEF=$(ECO2_FLOW)/patched.def)
	@cat $(ECO2_FLOW)/reports/route_summary.txt
$(ECO2_FINAL).def $(ECO2_FINAL).v: $(ECO2_FINAL).odb ;

# TIMING
# The flow's final timing stage on the ECO's database, against release 1.3's constraints
eco2_timing = SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(3) SDC=$(4) LIBS="$(5)" DESIGN_DB=$(ECO2_FINAL).odb \
  FLOW_DIR=$(ECO2_FLOW) RC_SETTINGS=$(RC_SETTINGS) RC_RULES=$(RC_RULES) \
  $(PNR_RUN) -log $(ECO2_FLOW)/logs/timing_$(1)_$(2).log flow/timing.tcl > /dev/null || { tail -30 $(ECO2_FLOW)/logs/timing_$(1)_$(2).log; exit 1; }
eco2-timing: $(ECO2_FLOW)/reports/final_timing.txt
$(ECO2_FLOW)/reports/final_timing.txt: $(call sum,$(ECO2_FINAL).odb flow/timing.tcl flow/extraction.tcl $(S150_SDC_FUNC) $(S150_SDC_SHIFT) $(RC_SETTINGS) $(RC_RULES) $(FAST_LIBS) $(TYPICAL_LIBS))
	$(call eco2_timing,func,$(SLOW_CORNER),slow,$(S150_SDC_FUNC),$(SLOW_LIBS))
	$(call eco2_timing,func,$(FAST_CORNER),fast,$(S150_SDC_FUNC),$(FAST_LIBS))
	$(call eco2_timing,func,$(TYPICAL_CORNER),typical,$(S150_SDC_FUNC),$(TYPICAL_LIBS))
	$(call eco2_timing,shift,$(SLOW_CORNER),slow,$(S150_SDC_SHIFT),$(SLOW_LIBS))
	$(call eco2_timing,shift,$(FAST_CORNER),fast,$(S150_SDC_SHIFT),$(FAST_LIBS))
	for run in func_$(SLOW_CORNER) func_$(FAST_CORNER) func_$(TYPICAL_CORNER) shift_$(SLOW_CORNER) shift_$(FAST_CORNER); do \
	  sed "s/^/$$run /" $(ECO2_FLOW)/reports/timing_$$run.txt; \
	done > $@.part
	mv $@.part $@
	@cat $@ $(ECO2_FLOW)/reports/route_summary.txt

eco2-check-route: $(ECO2_FLOW)/reports/final_timing.txt
	tclsh flow/check_route.tcl $(TOP)_eco2 $(ECO2_FLOW)/reports/route_summary.txt $< signoff/pending

# ECO NETS
# Load and transition of each added or rewired net, and the worst setup and hold into the two
# changed registers, on the flow's extraction, for release 1.3 and for release 1.4
ECO2_ENDPOINTS := u_converter.result_update$$_DFFE_PN0P_/D u_register_block.s_axi_rdata\\[8\\]$$_DFFE_PN0P_/D
eco2_nets = SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(3) SDC=$(4) LIBS="$(5)" DESIGN_DB=$(6).odb \
  SPEF=$(7)/reports/$(1)_$(2).spef RC_SETTINGS=$(RC_SETTINGS) NETS=$(ECO2_FLOW)/eco2_nets.txt \
  ENDPOINTS='$(ECO2_ENDPOINTS)' OUT=$(ECO2_FLOW)/reports/nets_$(8)_$(1)_$(3).txt \
  $(PNR_RUN) -log $(ECO2_FLOW)/logs/nets_$(8)_$(1)_$(3).log eco/eco2/eco2_nets.tcl > /dev/null \
  || { tail -20 $(ECO2_FLOW)/logs/nets_$(8)_$(1)_$(3).log; exit 1; }
# The four reports are written again only when a layout, its parasitics or the net list changes.
ECO2_NETS_REPORTS := $(foreach run,after_func_slow after_func_fast before_func_slow before_func_fast,$(ECO2_FLOW)/reports/nets_$(run).txt)
ECO2_NETS_INPUTS := $(ECO2_FINAL).odb $(S150_FINAL).odb $(ECO2_FLOW)/eco2_nets.txt eco/eco2/eco2_nets.tcl $(S150_SDC_FUNC) \
  $(foreach flow,$(ECO2_FLOW) $(S150_FLOW),$(foreach corner,$(SLOW_CORNER) $(FAST_CORNER),$(flow)/reports/func_$(corner).spef))
eco2-nets: s150-timing $(ECO2_NETS_REPORTS)
	@grep path $(ECO2_NETS_REPORTS)

$(ECO2_NETS_REPORTS) &: $(ECO2_FLOW)/reports/final_timing.txt $(call sum,$(ECO2_NETS_INPUTS) $(SLOW_LIBS) $(FAST_LIBS))
	$(call eco2_nets,func,$(SLOW_CORNER),slow,$(S150_SDC_FUNC),$(SLOW_LIBS),$(ECO2_FINAL),$(ECO2_FLOW),after)
	$(call eco2_nets,func,$(FAST_CORNER),fast,$(S150_SDC_FUNC),$(FAST_LIBS),$(ECO2_FINAL),$(ECO2_FLOW),after)
	$(call eco2_nets,func,$(SLOW_CORNER),slow,$(S150_SDC_FUNC),$(SLOW_LIBS),$(S150_FINAL),$(S150_FLOW),before)
	$(call eco2_nets,func,$(FAST_CORNER),fast,$(S150_SDC_FUNC),$(FAST_LIBS),$(S150_FINAL),$(S150_FLOW),before)

# REPORT, SPARES AND PICTURE
# The ECO's own figures: spares used with their places, each new or rewired net's load and
# transition at slow against release 1.3's, the spares left free, the counts of cells and nets
# changed, and the changed paths. It fails on a new or branched net over 0.5 ns, on any cell
# change or on a changed net whose shapes from Via3 up differ, and is seen to fail on a net report
# with one transition raised.
eco2_report = python3 eco/eco2/eco2_report.py --plan $(ECO2_FLOW)/eco2_plan.json --plan-report $(ECO2_FLOW)/reports/eco2_plan.txt \
  --before $(S150_FINAL).def --after $(ECO2_FINAL).def --spares $(S150_FLOW)/reports/spares.txt --nets $(1) --out $(2) --used $(3) \
  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF))

.PHONY: eco2-report eco2-report-fails eco2-spares eco2-pictures
eco2-report: eco2-nets
	$(call eco2_report,$(ECO2_NETS_REPORTS),$(ECO2_FLOW)/reports/eco2.txt,$(ECO2_FLOW)/reports/spares_used.txt)

eco2-report-fails: eco2-nets
	mkdir -p $(ECO2_DIR)/faults
	awk '$$1 == "net" && !done && $$2 ~ /^eco2_/ { $$5 = "0.600"; done = 1 } { print }' $(ECO2_FLOW)/reports/nets_after_func_slow.txt \
	  > $(ECO2_DIR)/faults/nets_slow_transition.txt
	if $(call eco2_report,$(ECO2_DIR)/faults/nets_slow_transition.txt $(wordlist 2,4,$(ECO2_NETS_REPORTS)),$(ECO2_DIR)/faults/eco2.txt,$(ECO2_DIR)/faults/used.txt); then \
	  echo "report passed a net at 0.600 ns"; exit 1; fi
	if python3 scripts/check_spares.py tests/own/spares/input_open.def tests/own/spares/spares.txt --lef $(CELL_LEF) --minimum 6 \
	  --used tests/own/spares/used_mux.txt; then echo "spare check passed a used spare with an open input"; exit 1; fi
	python3 -c 'import json, sys; \
	  data = json.load(open(sys.argv[1])); plan = json.load(open(sys.argv[3])); \
	  name = next(item[3] for item in plan["moved"] if item[3].startswith("eco2_update_")); \
	  data["branches"][name] = [text for text in data["branches"][name] if "Via" not in text] ; \
	  json.dump(data, open(sys.argv[2], "w"))' $(ECO2_FLOW)/branches.json $(ECO2_DIR)/faults/branches_open.json \
	  $(ECO2_FLOW)/eco2_plan.json
	if $(call eco2_python,final,--branches $(ECO2_DIR)/faults/branches_open.json --out $(ECO2_DIR)/faults/patched.def); then \
	  echo "the splice passed a branch without its vias"; exit 1; fi

# The spare check with the used list: a used spare drives a net from its output and has a net on
# every input, and every other spare stays as release 1.3 left it
eco2-spares: eco2-report
	python3 scripts/check_spares.py $(ECO2_FINAL).def $(S150_FLOW)/reports/spares.txt --lef $(CELL_LEF) \
	  --minimum $(LP_SPARES_MINIMUM) --used $(ECO2_FLOW)/reports/spares_used.txt

# The used spares in one colour and the two changed registers in the other
eco2-pictures: eco2-report
	mkdir -p $(ECO2_FLOW)/pictures/spares
	{ sed 's/^/cell /' $(ECO2_FLOW)/reports/spares_used.txt; \
	  printf 'register %s\n' 'u_converter.result_update$$_DFFE_PN0P_' 'u_register_block.s_axi_rdata\[8\]$$_DFFE_PN0P_'; } \
	  > $(ECO2_FLOW)/pictures/spares/cells.txt
	$(call draw,$(ECO2_FINAL).def,$(ECO2_FLOW)/pictures/spares,PICTURE_CHANGED=$(ECO2_FLOW)/pictures/spares/cells.txt)
	$(call draw,$(ECO2_FINAL).def,$(ECO2_FLOW)/pictures/routed,PICTURE_WIRES=1)

# GDS
eco2-gds: $(ECO2_FINAL).gds
$(ECO2_FINAL).gds: $(call sum,$(ECO2_FINAL).def flow/gds.py $(LEFS) $(CELL_GDS) $(MACRO_GDS) $(LAYOUT_TECH) $(LAYER_MAP))
	klayout -zz -rd def_file=$(ECO2_FINAL).def -rd out_file=$@.part -rd tech_file=$(LAYOUT_TECH) -rd layer_map=$(LAYER_MAP) \
	  -rd lef_files="$(LEFS)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" -r flow/gds.py > $(ECO2_FLOW)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO2_FLOW)/logs/gds.log; exit 1; }
	mv $@.part $@
	@tail -1 $(ECO2_FLOW)/logs/gds.log

# MASK COMPARISON
# Release 1.4 may differ from release 1.3 on Metal1, Via1, Metal2, Via2 and Metal3 alone, each with
# every datatype. A failed comparison leaves its report beside the target, ending in .part.
ECO2_XOR_MASKS := Metal1 Via1 Metal2 Via2 Metal3
ECO2_XOR_REPORT := $(ECO2_FLOW)/reports/gds_xor.txt
ECO2_FAULTS := $(ECO2_DIR)/faults
gds_xor = klayout -zz -rd old=$(1) -rd new=$(2) -rd report=$(3) -rd allowed="$(ECO2_XOR_MASKS)" -rd threads=4 \
  -r scripts/gds_xor.py

eco2-xor: s150-gds $(ECO2_XOR_REPORT)
$(ECO2_XOR_REPORT): $(call sum,$(S150_FLOW)/final.gds $(ECO2_FINAL).gds scripts/gds_xor.py)
	rm -f $@ $@.part
	mkdir -p $(@D)
	$(call gds_xor,$(S150_FLOW)/final.gds,$(ECO2_FINAL).gds,$@.part)
	mv $@.part $@

# FAULTS
# Release 1.3 with one Metal2 square added must pass with Metal2 as its only changed mask. With one
# Metal4 square added, or one Activ shape taken out, it must fail on that layer and nothing else.
eco2-xor-fails: s150-gds $(call sum,$(S150_FLOW)/final.gds scripts/gds_xor.py tests/own/gds_xor/damage.py)
	rm -rf $(ECO2_FAULTS)
	mkdir -p $(ECO2_FAULTS)
	python3 tests/own/gds_xor/damage.py metal2_extra $(S150_FLOW)/final.gds $(ECO2_FAULTS)/metal2_extra.gds
	$(call gds_xor,$(S150_FLOW)/final.gds,$(ECO2_FAULTS)/metal2_extra.gds,$(ECO2_FAULTS)/metal2_extra.txt)
	grep -qx 'changed masks: Metal2' $(ECO2_FAULTS)/metal2_extra.txt
	for fault in metal4_extra:Metal4 activ_removed:Activ; do \
	  name=$${fault%:*}; mask=$${fault#*:}; report=$(ECO2_FAULTS)/$$name.txt; \
	  python3 tests/own/gds_xor/damage.py $$name $(S150_FLOW)/final.gds $(ECO2_FAULTS)/$$name.gds; \
	  if $(call gds_xor,$(S150_FLOW)/final.gds,$(ECO2_FAULTS)/$$name.gds,$$report); then \
	    echo "FAIL the comparison passed $$name"; exit 1; fi; \
	  if [ "$$(tail -1 $$report)" != FAIL ] || ! grep -qx "changed masks: $$mask" $$report \
	    || [ "$$(grep -c '^problem' $$report)" != 1 ] \
	    || ! grep -qx "problem  layer [0-9]*/0 $$mask.drawing differs outside the allowed masks" $$report; then \
	    echo "FAIL the comparison of $$name failed for another reason"; exit 1; fi; \
	done
	@echo "eco2-xor-fails: PASS, Metal4 and Activ faults failed and the Metal2 change passed"

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL
eco2-equivalence: $(ECO2_FLOW)/checks/equivalence.txt
$(ECO2_FLOW)/checks/equivalence.txt: $(ECO2_NETLIST) $(call sum,$(ECO2_FINAL).v $(EQUIV_SCRIPT) $(SLOW_LIBS))
	mkdir -p $(@D)
	EQUIV_DIR=$(ECO2_FLOW)/equivalence NETLIST=$(ECO2_FINAL).v HINTS=$(ECO2_SYNTH)/hints RTL_FILES="$(ECO2_RTL)" \
	  $(EQUIV_RUN) | tee $@.part
	mv $@.part $@

# SIGN-OFF
# Release 1.3 is built from the same checkout first, since the ECO starts from its final layout,
# [frozen] and the GDS comparison read it, and the own scripts read its chains and spare list. The
# own scripts then judge release 1.4's layout, with release 1.3's trunk record, which the ECO must
# leave as it was. The hand-off builds release 1.0's LEF for its pin comparison.
.PHONY: signoff-eco2 eco2-own-checks handoff-eco2 eco2-lef-pins
signoff-eco2: s150-layout s150-gds s150-timing eco2-layout eco2-timing eco2-gds eco2-equivalence eco2-xor eco2-report
	signoff run signoff/$(TOP)_eco2.toml --out $(ECO2_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco2-own-checks
	$(MAKE) --no-print-directory handoff-eco2

eco2-own-checks:
	$(MAKE) --no-print-directory -k own-checks ECO2_STEP=own S150_STEP=own LP_STEP=own ECO1_STEP=own OWN_FINAL=$(ECO2_FINAL) \
	  OWN_RTL="$(ECO2_RTL)" OWN_DIR=$(ECO2_DIR)/own SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) TRUNK_RECORD=runs/clock_trunks_eco2.txt \
	  OWN_CHAINS=$(S150_FLOW)/scan_chains.txt SDC_FUNC=$(S150_SDC_FUNC) SDC_SHIFT=$(S150_SDC_SHIFT) OWN_SDC_DIR=$(S150_SDC_DIR)
	$(MAKE) --no-print-directory eco2-trunks
	$(MAKE) --no-print-directory eco2-spares
	$(MAKE) --no-print-directory eco2-port-window

# PORT REGISTER WINDOW
# On sign-off's extraction, with release 1.3's settings: every port register within the window at both
# corners
.PHONY: eco2-port-window
eco2-port-window: eco2-timing
	$(call port_window,$(ECO2_FINAL),$(S150_SDC_FUNC),$(ECO2_SIGNOFF_OUT)/parasitics,$(ECO2_DIR)/port_window,$(S150_PORT_ROW),$(S150_PORT_ALLOW))

# The trunk record of release 1.4 must equal release 1.3's but for the line that names its DEF.
.PHONY: eco2-trunks
eco2-trunks:
	if cmp -s <(tail -n +2 runs/clock_trunks_150.txt) <(tail -n +2 runs/clock_trunks_eco2.txt); then \
	  echo "PASS the trunk record of release 1.4 equals release 1.3's"; \
	else diff <(tail -n +2 runs/clock_trunks_150.txt) <(tail -n +2 runs/clock_trunks_eco2.txt) | head -5; \
	  echo "FAIL the trunk record of release 1.4 differs from release 1.3's"; exit 1; fi

# HAND-OFF
# The views written from release 1.4's layout and read back, the LEF's pins held to release 1.0's,
# and the list of masks that differ from release 1.3's
handoff-eco2: eco2-layout eco2-gds eco2-xor
	$(MAKE) --no-print-directory handoff ECO2_STEP=handoff S150_STEP=handoff LP_STEP=handoff ECO1_STEP=handoff \
	  HANDOFF_FROM=$(ECO2_FINAL) HANDOFF_DIR=$(ECO2_DIR)/handoff SDC_FUNC=$(S150_SDC_FUNC) SDC_SHIFT=$(S150_SDC_SHIFT)
	$(MAKE) --no-print-directory eco2-lef-pins
	grep -x 'changed masks: .*' $(ECO2_XOR_REPORT) | sed 's/^changed masks: //' | tr ' ' '\n' > $(ECO2_DIR)/handoff/changed_masks.txt.part
	test -s $(ECO2_DIR)/handoff/changed_masks.txt.part
	mv $(ECO2_DIR)/handoff/changed_masks.txt.part $(ECO2_DIR)/handoff/changed_masks.txt
	@echo "masks changed from release 1.3: $$(tr '\n' ' ' < $(ECO2_DIR)/handoff/changed_masks.txt)"

eco2-lef-pins:
	$(MAKE) --no-print-directory handoff ECO2_STEP=handoff S150_STEP=handoff LP_STEP=handoff
	python3 scripts/compare_lef_pins.py build/handoff/$(TOP).lef $(ECO2_DIR)/handoff/$(TOP).lef

# CHECKS
eco2-function: $(ECO2_SRC)/design.json
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench --out build/signoff/eco2_function -j $(CHECK_JOBS)

eco2-mutants: $(ECO2_SRC)/design.json
	signoff run signoff/$(TOP)_eco2.toml --only coverage,mutants --out build/signoff/eco2_mutants -j $(CHECK_JOBS)

# HAND-MADE MUTANTS
# Each patch in tests/own/eco2/ breaks the zero test of the patched converter. It is applied to a
# copy of the patched sources whose design description and configuration name the copy, and only
# the bench runs on it. The sign-off command's own exit is not read, since it fails on a caught
# mutant; the bench's runs in its report are. The target fails unless a bench run fails on every
# mutant. A mutant whose copy still names the patched sources, or whose report can't be read,
# counts as not caught.
ECO2_HAND_PATCHES := $(sort $(wildcard tests/own/eco2/*.patch))
ECO2_HAND_DIR := $(ECO2_DIR)/hand_mutants

eco2-hand-mutants: $(ECO2_SRC)/design.json $(ECO2_HAND_PATCHES)
	test -n "$(ECO2_HAND_PATCHES)"
	rm -rf $(ECO2_HAND_DIR)
	missed=0; \
	for file in $(ECO2_HAND_PATCHES); do \
	  name=$$(basename $$file .patch); copy=$(ECO2_HAND_DIR)/$$name; \
	  mkdir -p $$copy; \
	  cp -r $(ECO2_SRC) $$copy/src; \
	  patch -p1 --no-backup-if-mismatch -d $$copy/src < $$file || exit 1; \
	  sed 's|$(ECO2_SRC)/|'$$copy'/src/|g' $(ECO2_SRC)/design.json > $$copy/src/design.json; \
	  sed 's|^design = .*|design = "'$$copy'/src/design.json"|' signoff/$(TOP)_eco2.toml > $$copy/$(TOP)_eco2.toml; \
	  if grep -q '$(ECO2_SRC)/' $$copy/src/design.json || ! grep -q "^design = \"$$copy/src/" $$copy/$(TOP)_eco2.toml; then \
	    echo "$$name: the copy still names $(ECO2_SRC)"; exit 1; fi; \
	  signoff run $$copy/$(TOP)_eco2.toml --only bench --out $$copy/signoff -j $(CHECK_JOBS) > $$copy/signoff.log 2>&1 || true; \
	  python3 -c 'import json, sys; \
	    bench = json.load(open(sys.argv[1] + "/signoff/report.json"))["checks"]["bench"]; \
	    failed = [item["name"] for item in bench["items"] if item["name"].startswith("run/") and item["status"] == "fail"]; \
	    print(sys.argv[2] + ":", f"caught in {len(failed)} runs, first {failed[0]}" if failed else "NOT CAUGHT"); \
	    sys.exit(0 if failed else 1)' $$copy $$name || missed=$$((missed + 1)); \
	  grep -h -m 2 '^ERROR' $$copy/signoff/bench/run.*.log | head -4 || true; \
	done; \
	test $$missed -eq 0

endif
