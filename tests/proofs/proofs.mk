# RELEASE 1.3 SURVIVOR PROOFS
# The proofs read copies of release 1.3's RTL under build/proofs, patched for the mutants.
PROOFS_DIR := build/proofs
PROOF_EQUIVALENCE ?= tools/proofs.sh
PROOF_PROPERTY := tests/proofs/prove.sh
BACKWALL_FILES := rtl/virden_ctm_pkg.sv rtl/clock_gate.sv rtl/backwall_gates.sv rtl/buffer_sets.sv

.PHONY: s150-proofs s150-proofs-fails

proof_copy = rm -rf $(PROOFS_DIR)/$(1)/$(2); mkdir -p $(PROOFS_DIR)/$(1)/$(2); cp -r $(S150_SRC)/rtl $(PROOFS_DIR)/$(1)/$(2)/; \
  $(if $(filter-out original,$(2)),patch -p1 -s --no-backup-if-mismatch -d $(PROOFS_DIR)/$(1)/$(2) < tests/proofs/$(1)_$(2).patch;)

# The last line of a runner is its verdict: holds (exit 0), fails with a trace from reset (exit 1)
# or undecided (exit 2). A proof passes only with the expected verdict and exit status, so a crash
# or a time-out fails it.
proof_expect = begin=$$SECONDS; status=0; $(2) > $(PROOFS_DIR)/$(1).log 2>&1 || status=$$?; \
  verdict=$$(tail -1 $(PROOFS_DIR)/$(1).log); echo "$$verdict ($$((SECONDS - begin)) s)"; \
  case "$$status $$verdict" in \
    "$(if $(filter holds,$(3)),0 holds:,1 fails:)"*) ;; \
    *) echo "$(1): expected $(3), see $(PROOFS_DIR)/$(1).log"; exit 1 ;; \
  esac;

# Survivor 110: the backwall gates and buffer sets equal release 1.3's own from reset.
backwall = $(call proof_copy,backwall,$(1)) \
  $(call proof_expect,backwall_$(1),TOP=backwall_sets FILES="$(BACKWALL_FILES)" COMMON_FILES=tests/proofs/backwall_sets.sv \
    LIBS="$(CELL_LIB_SLOW)" THREADS=4 $(PROOF_EQUIVALENCE) $(S150_SRC) $(PROOFS_DIR)/backwall/$(1),$(2))

# Survivors 94 and 91: the claims of correlator_props.sv and converter_props.sv
property = $(call proof_copy,$(1),$(2)) $(call proof_expect,$(1)_$(2),$(PROOF_PROPERTY) $(1) $(PROOFS_DIR)/$(1)/$(2),$(3))

s150-proofs: s150-source
	@mkdir -p $(PROOFS_DIR)
	@start=$$SECONDS; \
	$(call backwall,original,holds) \
	$(call backwall,survivor,holds) \
	$(call property,correlator,original,holds) \
	$(call property,correlator,survivor,holds) \
	$(call property,converter,original,holds) \
	$(call property,converter,survivor,holds) \
	echo "s150-proofs: 6 of 6 proofs hold, $$((SECONDS - start)) s"

# Each proof on a visible mutant of its unit, which it must refute
s150-proofs-fails: s150-source
	@mkdir -p $(PROOFS_DIR)
	@start=$$SECONDS; \
	$(call backwall,visible,fails) \
	$(call property,correlator,visible,fails) \
	$(call property,converter,visible,fails) \
	echo "s150-proofs-fails: 3 of 3 visible mutants refuted, $$((SECONDS - start)) s"
