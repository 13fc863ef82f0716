# CYCLE COMPARISON
# Every port of the top, at every clk edge of every testbench run, from release 1.6's RTL and from
# release 1.7's. Both releases run release 1.7's testbench, runs and clocks (6.666 ns and 13.332 ns),
# four simulations at a time with one thread each.
CYCLES_DIR ?= build/cycles
CYCLES_JOBS ?= 4
CYCLES_SCRIPT := tests/cycles/compare_cycles.py
CYCLES_RECORDER := tests/cycles/port_recorder.sv
cycles_compare = SIM=$(SIM) python3 $(CYCLES_SCRIPT) --recorder $(CYCLES_RECORDER) --simulate tools/simulate_bench.sh \
  --models $(SIM_MODELS) --jobs $(CYCLES_JOBS)

.PHONY: area150-cycles area150-cycles-fails
area150-cycles: area-source area150-source
	mkdir -p $(CYCLES_DIR)/area150
	$(cycles_compare) --name area150-cycles --reference $(AREA_SRC)/design.json --candidate $(AREA150_SRC)/design.json \
	  --bench $(AREA150_SRC)/design.json --labels "release 1.6" "release 1.7" --out $(CYCLES_DIR)/area150 \
	  | tee $(CYCLES_DIR)/area150/summary.txt

# The comparison on the shortest run, against a copy of release 1.7's RTL with a register stage on
# every output of the top, must fail at a port.
CYCLES_DELAYED := $(CYCLES_DIR)/delayed
CYCLES_SHORT_RUN := test=overlap,retire,backpressure=1,seed=3
area150-cycles-fails: area150-source
	rm -rf $(CYCLES_DELAYED)
	mkdir -p $(CYCLES_DELAYED)
	cp -r $(AREA150_SRC) $(CYCLES_DELAYED)/src
	patch -p1 --no-backup-if-mismatch -d $(CYCLES_DELAYED)/src < tests/cycles/delay_outputs.patch
	sed 's|$(AREA150_SRC)/|$(CYCLES_DELAYED)/src/|g' $(AREA150_SRC)/design.json > $(CYCLES_DELAYED)/src/design.json
	if $(cycles_compare) --name area150-cycles-fails --reference $(AREA150_SRC)/design.json \
	  --candidate $(CYCLES_DELAYED)/src/design.json --bench $(AREA150_SRC)/design.json \
	  --labels "release 1.7" "delayed outputs" --out $(CYCLES_DELAYED)/run --run $(CYCLES_SHORT_RUN) --keep \
	  > $(CYCLES_DELAYED)/comparison.txt; then \
	  cat $(CYCLES_DELAYED)/comparison.txt; echo "the comparison passed outputs delayed by one clk cycle"; exit 1; fi
	@grep '^FAIL $(CYCLES_SHORT_RUN): first differs at cycle ' $(CYCLES_DELAYED)/comparison.txt \
	  || { cat $(CYCLES_DELAYED)/comparison.txt; echo "the comparison failed without a port difference"; exit 1; }
	@grep '^FAIL $(CYCLES_SHORT_RUN): first differs in 0 and 1 values at cycle ' $(CYCLES_DELAYED)/comparison.txt \
	  || { echo "the delayed outputs differ in x alone"; exit 1; }
