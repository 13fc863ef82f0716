# HAND-OFF
# The chip's views of the block, written from a final layout and read back. HANDOFF_FROM names the
# layout's .odb, .def and .gds without their suffix, release 1.0's by default.
HANDOFF_FROM ?= $(FINAL)
HANDOFF_DIR ?= $(patsubst %/,%,$(dir $(FLOW_DIR)))/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
HANDOFF_GDS := $(HANDOFF_DIR)/$(TOP).gds
HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_shift_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_NETLISTS := $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_lvs.v
HANDOFF_SDCS := $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SHIFT_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_NETLISTS) \
  $(HANDOFF_SDCS)

# Sign-off extracts in OpenROAD, and the hand-off does the same.
EXTRACT_RUN := openroad -exit -no_init -no_splash -threads $(THREADS)
SETTINGS_handoff := $(PNR_RUN) $(EXTRACT_RUN) $(TOP) $(HANDOFF_CORNERS) $(LEFS) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)

.PHONY: handoff handoff-fails
handoff: $(HANDOFF_DIR)/check.txt

# Each view is written in a session of its own, whose log stays in work/logs.
handoff_run = mkdir -p $(HANDOFF_WORK)/logs; \
  $(2) $(or $(4),$(PNR_RUN)) -log $(HANDOFF_WORK)/logs/$(1).log flow/handoff_$(3).tcl > /dev/null \
  || { tail -30 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }

# LAYOUT
$(HANDOFF_GDS): $(call sum,$(HANDOFF_FROM).gds)
	mkdir -p $(@D)
	cp $(HANDOFF_FROM).gds $@.part
	mv $@.part $@

$(HANDOFF_LEF): $(call sum,$(HANDOFF_FROM).odb flow/handoff_lef.tcl) $(SUMS)/settings/handoff.txt
	$(call handoff_run,lef,DESIGN_DB=$(HANDOFF_FROM).odb LEF_OUT=$@,lef)

# PARASITICS
# Sign-off's extraction of the final DEF, with the kit's rules and the technology LEF's cut
# resistances, written at each corner. The router's own extractor gave 3 % more wire capacitance on
# the same layout, which cost 70 ps of setup slack at the slow corner.
$(HANDOFF_SPEFS) &: $(call sum,$(HANDOFF_FROM).def flow/handoff_parasitics.tcl flow/extraction.tcl $(LEFS) $(RC_RULES)) \
  $(SUMS)/settings/handoff.txt
	$(call handoff_run,parasitics,DESIGN_DEF=$(HANDOFF_FROM).def RC_RULES=$(RC_RULES) TOP=$(TOP) \
	  WORK_DIR=$(HANDOFF_WORK) SPEF_DIR=$(HANDOFF_DIR) \
	  CORNERS="$(SLOW_CORNER) slow $(TYPICAL_CORNER) typical $(FAST_CORNER) fast",parasitics,$(EXTRACT_RUN))

# TIMING MODELS
# The models of each mode are written from a copy of its constraints without the input driving
# cell, which write_timing_model can count into every arc from a port, the clock's included. The
# copy must lose that line and keep the rest.
model_sdc = mkdir -p $(@D); \
  sed '/^set_driving_cell /d' $(1) > $@.part; \
  if cmp -s $(1) $@.part || grep -q set_driving_cell $@.part; then \
    echo "$(1) no longer sets the driving cell on one line of its own"; exit 1; fi; \
  mv $@.part $@

$(HANDOFF_WORK)/$(TOP)_func_model.sdc: $(call sum,$(SDC_FUNC))
	$(call model_sdc,$(SDC_FUNC))

$(HANDOFF_WORK)/$(TOP)_shift_model.sdc: $(call sum,$(SDC_SHIFT))
	$(call model_sdc,$(SDC_SHIFT))

# One corner a session. With several corners loaded, a model takes the slow corner's
# clock-to-output at the fast one. The functional models keep the names of release 1.0.
handoff_liberty = $(call handoff_run,liberty_$(1)_$(2),SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(3) \
  TOP=$(TOP) DESIGN_DB=$(HANDOFF_FROM).odb LIBS="$(4)" SDC=$(HANDOFF_WORK)/$(TOP)_$(1)_model.sdc \
  SPEF=$(HANDOFF_DIR)/$(TOP)_$(2).spef LIBERTY_OUT=$@,liberty)
model_inputs = $(HANDOFF_DIR)/$(TOP)_$(2).spef $(HANDOFF_WORK)/$(TOP)_$(1)_model.sdc \
  $(call sum,$(HANDOFF_FROM).odb flow/handoff_liberty.tcl $(3)) $(SUMS)/settings/handoff.txt

$(HANDOFF_DIR)/$(TOP)_$(SLOW_CORNER).lib: $(call model_inputs,func,$(SLOW_CORNER),$(SLOW_LIBS))
	$(call handoff_liberty,func,$(SLOW_CORNER),slow,$(SLOW_LIBS))

$(HANDOFF_DIR)/$(TOP)_$(TYPICAL_CORNER).lib: $(call model_inputs,func,$(TYPICAL_CORNER),$(TYPICAL_LIBS))
	$(call handoff_liberty,func,$(TYPICAL_CORNER),typical,$(TYPICAL_LIBS))

$(HANDOFF_DIR)/$(TOP)_$(FAST_CORNER).lib: $(call model_inputs,func,$(FAST_CORNER),$(FAST_LIBS))
	$(call handoff_liberty,func,$(FAST_CORNER),fast,$(FAST_LIBS))

$(HANDOFF_DIR)/$(TOP)_shift_$(SLOW_CORNER).lib: $(call model_inputs,shift,$(SLOW_CORNER),$(SLOW_LIBS))
	$(call handoff_liberty,shift,$(SLOW_CORNER),slow,$(SLOW_LIBS))

$(HANDOFF_DIR)/$(TOP)_shift_$(TYPICAL_CORNER).lib: $(call model_inputs,shift,$(TYPICAL_CORNER),$(TYPICAL_LIBS))
	$(call handoff_liberty,shift,$(TYPICAL_CORNER),typical,$(TYPICAL_LIBS))

$(HANDOFF_DIR)/$(TOP)_shift_$(FAST_CORNER).lib: $(call model_inputs,shift,$(FAST_CORNER),$(FAST_LIBS))
	$(call handoff_liberty,shift,$(FAST_CORNER),fast,$(FAST_LIBS))

# NETLISTS
$(HANDOFF_NETLISTS) &: $(call sum,$(HANDOFF_FROM).odb flow/handoff_netlist.tcl flow/settings.tcl $(PNR_HOOKS)) $(SUMS)/settings/handoff.txt
	$(call handoff_run,netlist,DESIGN_DB=$(HANDOFF_FROM).odb NETLIST_OUT=$(HANDOFF_DIR)/$(TOP).v \
	  LVS_NETLIST_OUT=$(HANDOFF_DIR)/$(TOP)_lvs.v,netlist)

# CONSTRAINTS
# Each mode's constraints are written as the timer reads them at the slow corner. The file needs
# neither the sign-off SDC procedures nor the environment, names its objects as the routed
# netlist does and carries the slow corner's derates.
handoff_sdc = $(call handoff_run,sdc_$(1),SIGNOFF_MODE=$(1) SIGNOFF_CORNER=$(SLOW_CORNER) SIGNOFF_ROLE=slow \
  DESIGN_DB=$(HANDOFF_FROM).odb LIBS="$(SLOW_LIBS)" SDC=$(2) SPEF=$(HANDOFF_DIR)/$(TOP)_$(SLOW_CORNER).spef \
  SDC_OUT=$(HANDOFF_DIR)/$(TOP)_$(1).sdc,sdc)

$(HANDOFF_DIR)/$(TOP)_func.sdc: $(HANDOFF_DIR)/$(TOP)_$(SLOW_CORNER).spef $(call sum,$(HANDOFF_FROM).odb flow/handoff_sdc.tcl $(SDC_FUNC)) \
  $(SUMS)/settings/handoff.txt
	$(call handoff_sdc,func,$(SDC_FUNC))

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(HANDOFF_DIR)/$(TOP)_$(SLOW_CORNER).spef $(call sum,$(HANDOFF_FROM).odb flow/handoff_sdc.tcl $(SDC_SHIFT)) \
  $(SUMS)/settings/handoff.txt
	$(call handoff_sdc,shift,$(SDC_SHIFT))

# READ-BACK
# One session a part. A session that fails without saying what failed is reported by its status.
handoff_part = log=$(6)/check_$(1)$(if $(2),_$(2))$(if $(4),_$(4)).log; mkdir -p $(6); \
  CHECK=$(1) CORNER=$(2) LIBS="$(3)" MODE=$(4) VIEWS=$(5) WORK_DIR=$(6) TOP=$(TOP) \
  REFERENCE_DEF=$(HANDOFF_FROM).def FINAL_GDS=$(HANDOFF_FROM).gds TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_LIB=$(firstword $(3)) \
  $(PNR_RUN) -log $$log scripts/check_handoff.tcl > /dev/null && code=0 || code=$$?; \
  grep -E "^(PASS|FAIL|NOTE) " $$log || true; \
  if [ $$code -ne 0 ]; then status=1; grep -q "^FAIL " $$log || echo "FAIL $(1) $(2) session ended with status $$code"; fi

check_handoff = ( status=0; \
  $(call handoff_part,layout,,,,$(1),$(2)); \
  $(call handoff_part,block,$(SLOW_CORNER),$(SLOW_LIBS),func,$(1),$(2)); \
  $(call handoff_part,block,$(TYPICAL_CORNER),$(TYPICAL_LIBS),func,$(1),$(2)); \
  $(call handoff_part,block,$(FAST_CORNER),$(FAST_LIBS),func,$(1),$(2)); \
  $(call handoff_part,block,$(SLOW_CORNER),$(SLOW_LIBS),shift,$(1),$(2)); \
  $(call handoff_part,block,$(TYPICAL_CORNER),$(TYPICAL_LIBS),shift,$(1),$(2)); \
  $(call handoff_part,block,$(FAST_CORNER),$(FAST_LIBS),shift,$(1),$(2)); \
  $(call handoff_part,netlist,$(SLOW_CORNER),$(SLOW_LIBS),,$(1),$(2)); \
  $(call handoff_part,netlist,$(TYPICAL_CORNER),$(TYPICAL_LIBS),,$(1),$(2)); \
  $(call handoff_part,netlist,$(FAST_CORNER),$(FAST_LIBS),,$(1),$(2)); \
  $(call handoff_part,sdc,$(SLOW_CORNER),$(SLOW_LIBS),func,$(1),$(2)); \
  $(call handoff_part,sdc,$(SLOW_CORNER),$(SLOW_LIBS),shift,$(1),$(2)); \
  $(call handoff_part,supply,,,,$(1),$(2)); \
  if [ $$status -ne 0 ]; then echo "FAIL hand-off views in $(1)"; exit 1; fi; \
  echo "PASS hand-off views in $(1): GDS, LEF, SPEF and both modes' Liberty at $(words $(HANDOFF_CORNERS)) corners, two netlists and two modes' SDC read back" )

$(HANDOFF_DIR)/check.txt: $(HANDOFF_VIEWS) $(call sum,scripts/check_handoff.tcl flow/settings.tcl $(HANDOFF_FROM).def)
	$(call check_handoff,$(HANDOFF_DIR),$(HANDOFF_WORK)/check) | tee $@.part
	mv $@.part $@

# FAULTS
# Each fault folder links every view and replaces one with a damaged copy, which must differ from
# the original.
HANDOFF_FAULTS := $(HANDOFF_DIR)/faults
comma := ,
plant_view = rm -rf $(HANDOFF_FAULTS)/$(1); mkdir -p $(HANDOFF_FAULTS)/$(1); \
  ln -s $(abspath $(HANDOFF_VIEWS)) $(HANDOFF_FAULTS)/$(1)/; rm $(HANDOFF_FAULTS)/$(1)/$(2); \
  $(3) $(HANDOFF_DIR)/$(2) > $(HANDOFF_FAULTS)/$(1)/$(2); \
  if cmp -s $(HANDOFF_DIR)/$(2) $(HANDOFF_FAULTS)/$(1)/$(2); then echo "the $(1) fault left $(2) as it was"; exit 1; fi
check_fault = $(call check_handoff,$(HANDOFF_FAULTS)/$(1),$(HANDOFF_FAULTS)/$(1)/work)

handoff-fails: private FAULTS := $(HANDOFF_FAULTS)
handoff-fails: $(HANDOFF_DIR)/check.txt
	mkdir -p $(FAULTS)
	$(call plant_view,spef,$(TOP)_$(SLOW_CORNER).spef,awk '/^\*D_NET/ && !done { skip = 1 } !skip; skip && /^\*END/ { skip = 0; done = 1 }')
	$(call plant_view,liberty,$(TOP)_$(TYPICAL_CORNER).lib,sed 's/pin("bf_first")/pin("bf_first_renamed")/')
	$(call plant_view,shift_liberty,$(TOP)_shift_$(SLOW_CORNER).lib,sed '/pin("scan_out\[7\]")/$(comma)/^    }$$/s/rising_edge/falling_edge/')
	$(call plant_view,lef_pin,$(TOP).lef,sed '/^  PIN ev_flag$$/$(comma)/^  END ev_flag$$/d')
	$(call plant_view,lef_supply,$(TOP).lef,sed '/^  PIN VDD$$/$(comma)/^  END VDD$$/s/LAYER TopMetal2/LAYER TopMetal1/')
	$(call plant_view,gds,$(TOP).gds,head -c 1000000)
	@$(call expect_failure,$(call check_fault,spef),handoff_spef,every loaded net annotated by $(TOP)_$(SLOW_CORNER).spef)
	@$(call expect_failure,$(call check_fault,liberty),handoff_liberty,Liberty pin for every port)
	@$(call expect_failure,$(call check_fault,shift_liberty),handoff_shift_liberty,every scan_out pin has a clock-to-output arc)
	@$(call expect_failure,$(call check_fault,lef_pin),handoff_lef_pin,LEF pin for every port)
	@$(call expect_failure,$(call check_fault,lef_supply),handoff_lef_supply,VDD pin of use POWER with TopMetal2 straps)
	@$(call expect_failure,$(call check_fault,gds),handoff_gds,the GDS ends with ENDLIB)
