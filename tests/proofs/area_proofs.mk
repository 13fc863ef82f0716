# RELEASE 1.6 LANE PAIR PROOFS
# The proofs read release 1.6's RTL from its source copy and release 1.4's lane, renamed
# lane_release14, from its own, each in a folder of build/proofs/area.
AREA_PROOFS_DIR := $(PROOFS_DIR)/area

.PHONY: area-proofs area-proofs-fails

area_proof_copy = rm -rf $(AREA_PROOFS_DIR)/$(1); mkdir -p $(AREA_PROOFS_DIR)/$(1); \
  cp -r $(AREA_SRC)/rtl $(AREA_PROOFS_DIR)/$(1)/ || exit 1; \
  sed 's/^module lane$$/module lane_release14/' $(ECO2_SRC)/rtl/lane.sv > $(AREA_PROOFS_DIR)/$(1)/rtl/lane_release14.sv; \
  grep -q '^module lane_release14$$' $(AREA_PROOFS_DIR)/$(1)/rtl/lane_release14.sv \
    || { echo "$(ECO2_SRC)/rtl/lane.sv: no module lane to rename"; exit 1; }; \
  $(if $(2),patch -p1 -s --no-backup-if-mismatch -d $(AREA_PROOFS_DIR)/$(1) < $(2) || exit 1;)

# The product identity first, because the pair proof takes it as an assumption.
area-proofs: area-source eco2-source
	@start=$$SECONDS; \
	$(call area_proof_copy,product) \
	$(call proof_expect,area/lane_pair_product,$(PROOF_PROPERTY) lane_pair_product $(AREA_PROOFS_DIR)/product,holds) \
	$(call area_proof_copy,original) \
	$(call proof_expect,area/lane_pair_original,$(PROOF_PROPERTY) lane_pair $(AREA_PROOFS_DIR)/original,holds) \
	echo "area-proofs: 2 of 2 proofs hold, $$((SECONDS - start)) s"

# The pair proof on a visible mutant of release 1.6's lane, and on mutant survivor 97 of sign-off's
# draw (sum_valid stuck at 1), which it must each refute with a trace from reset that reaches an
# accumulator.
area_refute = $(call area_proof_copy,$(1),tests/proofs/lane_pair_$(1).patch) \
  $(call proof_expect,area/lane_pair_$(1),$(PROOF_PROPERTY) lane_pair $(AREA_PROOFS_DIR)/$(1),fails) \
  grep -m1 -oE 'failed assertion lane_pair_props\.(upper|lower)_accumulator .* step [0-9]+' $(AREA_PROOFS_DIR)/$(1)/prove.log \
    || { echo "lane_pair, $(1): no accumulator differs, see $(AREA_PROOFS_DIR)/$(1)/prove.log"; exit 1; };

area-proofs-fails: area-source eco2-source
	@start=$$SECONDS; \
	$(call area_refute,visible) \
	$(call area_refute,survivor) \
	echo "area-proofs-fails: 2 of 2 mutants refuted, $$((SECONDS - start)) s"
