BUILD ?= build
THREADS ?= 4
ATPG_OUT = $(BUILD)/atpg
ATPG_TESTS = $(BUILD)/atpg_tests
ATPG_CASES = tests/cases/atpg
ATPG_NETLIST ?= $(BUILD)/final/marsabit_shb.v
ATPG_SETTINGS = atpg/marsabit_shb.toml
ATPG_SOURCES = $(wildcard atpg/*.py) atpg/faultsim.c $(ATPG_SETTINGS)

ifneq ($(filter $(THREADS),1 2 3 4),$(THREADS))
$(error THREADS must be 1 to 4, not $(THREADS))
endif

# The hash seed is pinned so that set and dictionary order, and with it every output, repeat exactly
ATPG = PYTHONHASHSEED=0 python3 -m atpg

.PHONY: atpg atpg-selftest atpg-selftest-negative

$(ATPG_OUT)/faultsim.so: atpg/faultsim.c
	@mkdir -p $(@D)
	cc -O2 -Wall -shared -fPIC -pthread -o $@ $<

$(ATPG_TESTS)/faultsim.so: atpg/faultsim.c
	@mkdir -p $(@D)
	cc -O2 -Wall -shared -fPIC -pthread -o $@ $<

# The run is redone when the content of its inputs changes, not their dates
$(ATPG_OUT)/inputs.sha: $(ATPG_NETLIST) $(ATPG_SOURCES) atpg/atpg.mk atpg-inputs-changed
	@mkdir -p $(@D)
	@{ sha256sum $(ATPG_NETLIST) $(ATPG_SOURCES) atpg/atpg.mk; echo 'THREADS=$(THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PHONY: atpg-inputs-changed

$(ATPG_OUT)/patterns.json: $(ATPG_OUT)/inputs.sha $(ATPG_OUT)/faultsim.so
	$(ATPG) run --netlist $(ATPG_NETLIST) --settings $(ATPG_SETTINGS) --out $(ATPG_OUT) \
		--simulator $(ATPG_OUT)/faultsim.so --threads $(THREADS)
	@grep -A3 '^Coverage' $(ATPG_OUT)/coverage.rpt

atpg: $(ATPG_OUT)/patterns.json

# The cases whose names start with negative_ hold wrong expectations or broken netlists, so each must fail
atpg-selftest: $(ATPG_TESTS)/faultsim.so
	$(ATPG) selftest --cases $(ATPG_CASES) --out $(ATPG_TESTS) --simulator $< --threads $(THREADS) \
		--only $(filter-out negative_%,$(notdir $(wildcard $(ATPG_CASES)/*)))
	$(MAKE) --no-print-directory -f atpg/atpg.mk atpg-selftest-negative

# A negative case counts only when the harness reports its mismatch, so a crash does not pass for one
atpg-selftest-negative: $(ATPG_TESTS)/faultsim.so
	@for case in $(filter negative_%,$(notdir $(wildcard $(ATPG_CASES)/*))); do \
		if $(ATPG) selftest --cases $(ATPG_CASES) --out $(ATPG_TESTS) --simulator $< --threads $(THREADS) \
			--only $$case > $(ATPG_TESTS)/$$case.log 2>&1; then \
			cat $(ATPG_TESTS)/$$case.log; echo "FAIL: negative case $$case passed"; exit 1; fi; \
		cat $(ATPG_TESTS)/$$case.log; \
		grep -q "^FAIL $$case " $(ATPG_TESTS)/$$case.log || { echo "FAIL: negative case $$case did not run"; exit 1; }; \
		echo "negative case $$case failed as it must"; \
	done
