# RELEASE 1.7 PROOFS
# Release 1.6's lane pair proof on release 1.7's RTL, and the two conditions that it assumes of the
# units around the pair: the front end's clamp and the broadcast's equal taps. Every proof reads its
# own copy of release 1.7's RTL in a folder of build/proofs/area150, with release 1.4's lane beside
# it as lane_release14.
AREA150_PROOFS_DIR := $(PROOFS_DIR)/area150

.PHONY: area150-proofs area150-proofs-fails

area150_proof_copy = rm -rf $(AREA150_PROOFS_DIR)/$(1); mkdir -p $(AREA150_PROOFS_DIR)/$(1); \
  cp -r $(AREA150_SRC)/rtl $(AREA150_PROOFS_DIR)/$(1)/ || exit 1; \
  sed 's/^module lane$$/module lane_release14/' $(ECO2_SRC)/rtl/lane.sv > $(AREA150_PROOFS_DIR)/$(1)/rtl/lane_release14.sv; \
  grep -q '^module lane_release14$$' $(AREA150_PROOFS_DIR)/$(1)/rtl/lane_release14.sv \
    || { echo "$(ECO2_SRC)/rtl/lane.sv: no module lane to rename"; exit 1; }; \
  $(if $(2),patch -p1 -s --no-backup-if-mismatch -d $(AREA150_PROOFS_DIR)/$(1) < $(2) || exit 1;)

# Unit, folder, expected verdict and patch
area150_proof = $(call area150_proof_copy,$(2),$(4)) \
  $(call proof_expect,area150/$(2),$(PROOF_PROPERTY) $(1) $(AREA150_PROOFS_DIR)/$(2),$(3))

# PROOFS
# The product identity first, because the pair proof takes it as an assumption.
area150-proofs: area150-source eco2-source
	@start=$$SECONDS; \
	$(call area150_proof,lane_pair_product,product,holds) \
	$(call area150_proof,lane_pair,pair,holds) \
	$(call area150_proof,area150_clamp,clamp,holds) \
	$(call area150_proof,area150_taps,taps,holds) \
	echo "area150-proofs: 4 of 4 proofs hold, $$((SECONDS - start)) s"

# MUTANTS
# A mutant counts as refuted only if the named claim fails on a trace from reset. An assertion
# that fails in the induction step alone is left out.
area150_refute = $(call area150_proof,$(1),$(2),fails,$(3)) \
  awk '/counterexample trace/ { basecase = !/induction/ } basecase && /failed assertion/' \
    $(AREA150_PROOFS_DIR)/$(2)/prove.log | grep -m1 -oE 'failed assertion [^ ]*$(4) .*' \
    || { echo "$(1), $(2): $(4) holds on every trace from reset, see $(AREA150_PROOFS_DIR)/$(2)/prove.log"; exit 1; };

# The pair proof on the first-term select inverted, on the sum without its product and on survivor 97
# of release 1.6 (sum_valid stuck at 1), each up to an accumulator; the clamp proof on the clamp
# removed and on each bound off by one, up to the echo memory data; the taps proof on lane 3 fed
# from lane 4's group and on lane 3's accumulate flag taken one level early.
area150-proofs-fails: area150-source eco2-source
	@start=$$SECONDS; \
	$(call area150_refute,lane_pair,pair_inverted,tests/proofs/lane_pair150_inverted.patch,lane_pair_props\.(upper|lower)_accumulator) \
	$(call area150_refute,lane_pair,pair_dropped,tests/proofs/lane_pair150_dropped.patch,lane_pair_props\.(upper|lower)_accumulator) \
	$(call area150_refute,lane_pair,pair_survivor,tests/proofs/lane_pair_survivor.patch,lane_pair_props\.(upper|lower)_accumulator) \
	$(call area150_refute,area150_clamp,clamp_removed,tests/proofs/area150_clamp_removed.patch,u_clamp\.capture_range) \
	$(call area150_refute,area150_clamp,clamp_lower,tests/proofs/area150_clamp_lower.patch,u_clamp\.capture_range) \
	$(call area150_refute,area150_clamp,clamp_upper,tests/proofs/area150_clamp_upper.patch,u_clamp\.capture_range) \
	$(call area150_refute,area150_taps,taps_neighbour,tests/proofs/area150_taps_neighbour.patch,g_pair\[1\]\.template_taps) \
	$(call area150_refute,area150_taps,taps_skew,tests/proofs/area150_taps_skew.patch,g_pair\[1\]\.accumulate_taps) \
	echo "area150-proofs-fails: 8 of 8 mutants refuted, $$((SECONDS - start)) s"
