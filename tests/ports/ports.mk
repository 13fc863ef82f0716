# PORT TESTS
# The FLUSH race and the AXI request order, each driven at the ports of the top alone. Another
# release runs them on its own copy with PORT_RTL and PORT_DIR.
PORT_RTL ?= $(RTL_FILES)
PORT_DIR ?= build/ports
PORT_BENCHES := flush_race_tb axi_order_tb

port_bench = printf '%s\n' $(SIM_MODELS) $(2) tests/ports/$(1).sv > $(3)/$(1).f; \
  SIM=$(SIM) THREADS=4 tools/simulate.sh $(1) $(3)/$(1).f $(3)/$(1).log

.PHONY: port-tests port-tests-fails
port-tests:
	mkdir -p $(PORT_DIR)
	@status=0; \
	for bench in $(PORT_BENCHES); do \
	  start=$$SECONDS; \
	  $(call port_bench,$$bench,$(PORT_RTL),$(PORT_DIR)) > /dev/null || status=1; \
	  grep -E '^ERROR|: (pass|FAIL)' $(PORT_DIR)/$$bench.log || true; \
	  grep -E '^PASS ' $(PORT_DIR)/$$bench.log || echo "$$bench failed, see $(PORT_DIR)/$$bench.log"; \
	  echo "$$bench $$((SECONDS - start)) s"; \
	done; \
	exit $$status

# The same benches on a copy of release 1.0's RTL with the FLUSH wait and the AXI read turn taken
# back out. Each must fail there with the error of its own fault.
PORT_UNMENDED := $(PORT_DIR)/unmended
PORT_TEST_ERROR_flush_race_tb := the FLUSH row lacks the reading of beam 14
PORT_TEST_ERROR_axi_order_tb := the IF_START read was taken .* over the bound of 6
port_expect_failure = if $(call port_bench,$(1),$(addprefix $(PORT_UNMENDED)/,$(RTL_FILES)),$(PORT_UNMENDED)) > /dev/null; then \
    echo "$(1) passed on the unmended RTL"; exit 1; fi; \
  grep -q '^ERROR .*$(PORT_TEST_ERROR_$(1))' $(PORT_UNMENDED)/$(1).log \
    || { tail -20 $(PORT_UNMENDED)/$(1).log; echo "$(1) failed on the unmended RTL without '$(PORT_TEST_ERROR_$(1))'"; exit 1; }; \
  grep -E ': FAIL' $(PORT_UNMENDED)/$(1).log || true; \
  echo "$(1) fails on the unmended RTL: $$(grep -m1 '^ERROR .*$(PORT_TEST_ERROR_$(1))' $(PORT_UNMENDED)/$(1).log)"

# The FLUSH bench must also fail on release 1.0's RTL with the marking of the counted starts held
# off (tests/ports/start_counted_stuck.patch), a mutant that the locked testbench lets survive.
PORT_MUTANT := $(PORT_DIR)/start_counted_stuck
PORT_MUTANT_ERROR := FLUSH_BUSY still set 5000 clk cycles after the FLUSH was taken

port-tests-fails:
	rm -rf $(PORT_UNMENDED) $(PORT_MUTANT)
	mkdir -p $(PORT_UNMENDED) $(PORT_MUTANT)
	cp -r rtl $(PORT_UNMENDED)/
	cp -r rtl $(PORT_MUTANT)/
	patch -p1 -s --no-backup-if-mismatch -d $(PORT_UNMENDED) < tests/ports/unmended.patch
	patch -p1 -s --no-backup-if-mismatch -d $(PORT_MUTANT) < tests/ports/start_counted_stuck.patch
	@$(call port_expect_failure,flush_race_tb)
	@$(call port_expect_failure,axi_order_tb)
	@if $(call port_bench,flush_race_tb,$(addprefix $(PORT_MUTANT)/,$(RTL_FILES)),$(PORT_MUTANT)) > /dev/null; then \
	  echo "flush_race_tb passed on the start_counted mutant"; exit 1; fi; \
	grep -q '^ERROR .*$(PORT_MUTANT_ERROR)' $(PORT_MUTANT)/flush_race_tb.log \
	  || { tail -20 $(PORT_MUTANT)/flush_race_tb.log; echo "flush_race_tb failed on the mutant without '$(PORT_MUTANT_ERROR)'"; exit 1; }; \
	echo "flush_race_tb fails on the start_counted mutant: $$(grep -m1 '^ERROR .*$(PORT_MUTANT_ERROR)' $(PORT_MUTANT)/flush_race_tb.log)"
