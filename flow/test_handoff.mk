
# TEST PATTERNS AND SCAN CHAINS
# The tester takes the STIL patterns, the scan chain description and the ATPG's coverage report and
# fault list. The chains are traced from the hand-off netlist, and the patterns come from the ATPG run.
TEST_ATPG ?= $(BUILD)/atpg
TEST_CHECK = $(HANDOFF)/test_check
TEST_STIL = $(HANDOFF)/$(DESIGN)_patterns.stil
TEST_CHAINS = $(HANDOFF)/$(DESIGN)_scan_chains.rst
TEST_COVERAGE = $(HANDOFF)/$(DESIGN)_coverage.rpt
TEST_FAULTS = $(HANDOFF)/$(DESIGN)_faults.txt

.PHONY: test-handoff test-handoff-check test-handoff-check-negative

test-handoff: $(TEST_STIL) $(TEST_CHAINS) $(TEST_COVERAGE) $(TEST_FAULTS)
	@ls -l $^

$(TEST_STIL): $(TEST_ATPG)/patterns.json $(HANDOFF)/$(DESIGN).v scripts/stil_write.py scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/stil_write.py $< $@ --netlist $(HANDOFF)/$(DESIGN).v

$(TEST_CHAINS): $(HANDOFF)/$(DESIGN).v scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $< $@

$(TEST_COVERAGE): $(TEST_ATPG)/coverage.rpt
	@mkdir -p $(@D)
	cp $< $@

$(TEST_FAULTS): $(TEST_ATPG)/faults.txt
	@mkdir -p $(@D)
	cp $< $@

# CHECKS
# The STIL is read back and must hold the netlist's chains, the coverage report's pattern count and
# test time, and every load, capture clock, pulse count, input, expected output and unload of the ATPG
# patterns. The report's test time leaves out the one vector of test_setup. The STIL's vector count
# less that vector, at 40 ns each, must therefore give the report's test time to its last digit, and
# must equal the count of the patterns' loads and capture vectors exactly.

# stil_check_run STIL, LOG
stil_check_run = python3 scripts/stil_read.py $(1) --patterns $(TEST_ATPG)/patterns.json --netlist $(HANDOFF)/$(DESIGN).v \
	--coverage $(TEST_COVERAGE) --chains $(TEST_CHAINS) --faults $(TEST_FAULTS) > $(2) 2>&1

test-handoff-check: test-handoff scripts/stil_read.py
	@mkdir -p $(TEST_CHECK)
	@$(call stil_check_run,$(TEST_STIL),$(TEST_CHECK)/stil.log); status=$$?; cat $(TEST_CHECK)/stil.log; exit $$status

# Each negative run takes a copy of the STIL with one fault and must fail on it: the first cell of chain 3
# moved behind the second, pattern 2 removed with its capture, the semicolon after the first
# ScanLength dropped, the first compared bit flipped in an expected output and in an unload, and the
# first memory pattern's capture called with one pulse fewer. The last run needs a capture of 2 to 4
# pulses in the STIL. Without one the target stops with a FAIL line, because that check would
# otherwise go untried.
test-handoff-check-negative: test-handoff scripts/stil_read.py
	@mkdir -p $(TEST_CHECK)
	awk '$$1 == "ScanChain" && $$2 == "\"chain3\"" { chain = 1 } \
		chain && $$1 == "ScanCells" { cells = 1; print; next } \
		cells && held == "" { held = $$0; next } \
		cells { print; print held; cells = chain = 0; moved = 1; next } \
		{ print } END { exit !moved }' $(TEST_STIL) > $(TEST_CHECK)/moved_cell.stil
	! $(call stil_check_run,$(TEST_CHECK)/moved_cell.stil,$(TEST_CHECK)/moved_cell.log)
	grep -h "^FAIL STIL chain 3: cells differ from the netlist's from position 0" $(TEST_CHECK)/moved_cell.log
	awk '/^   "pattern 2": Call/ { skip = 1; removed = 1 } /^   "pattern 3": Call/ { skip = 0 } \
		!skip { print } END { exit !removed }' $(TEST_STIL) > $(TEST_CHECK)/removed_pattern.stil
	! $(call stil_check_run,$(TEST_CHECK)/removed_pattern.stil,$(TEST_CHECK)/removed_pattern.log)
	grep -h "^FAIL .* counts [0-9]* patterns, the STIL holds" $(TEST_CHECK)/removed_pattern.log
	sed '0,/ScanLength \([0-9]*\);/s//ScanLength \1/' $(TEST_STIL) > $(TEST_CHECK)/syntax.stil
	! cmp -s $(TEST_STIL) $(TEST_CHECK)/syntax.stil
	! $(call stil_check_run,$(TEST_CHECK)/syntax.stil,$(TEST_CHECK)/syntax.log)
	grep -h "^FAIL stil_read: .*:[0-9]*: expected ;" $(TEST_CHECK)/syntax.log
	awk '/^Pattern / { inside = 1 } \
		inside && !done && /"all_outputs" = X*[LH]/ { match($$0, /= X*[LH]/); at = RSTART + RLENGTH - 1; \
			$$0 = substr($$0, 1, at - 1) (substr($$0, at, 1) == "L" ? "H" : "L") substr($$0, at + 1); done = 1 } \
		{ print } END { exit !done }' $(TEST_STIL) > $(TEST_CHECK)/output_bit.stil
	! $(call stil_check_run,$(TEST_CHECK)/output_bit.stil,$(TEST_CHECK)/output_bit.log)
	grep -h "^FAIL pattern [0-9]*: outputs differ at" $(TEST_CHECK)/output_bit.log
	awk '/^Pattern / { inside = 1 } \
		inside && !done && /"scan_out\[[0-9]\]" = X*[LH]/ { match($$0, /= X*[LH]/); at = RSTART + RLENGTH - 1; \
			$$0 = substr($$0, 1, at - 1) (substr($$0, at, 1) == "L" ? "H" : "L") substr($$0, at + 1); done = 1 } \
		{ print } END { exit !done }' $(TEST_STIL) > $(TEST_CHECK)/unload_bit.stil
	! $(call stil_check_run,$(TEST_CHECK)/unload_bit.stil,$(TEST_CHECK)/unload_bit.log)
	grep -h "^FAIL pattern [0-9]*: unload of chain [0-9] differs" $(TEST_CHECK)/unload_bit.log
	awk '!done && /^   Call "capture_core_clk_[2-4]" \{$$/ { pulses = substr($$0, 27, 1); \
			sub(/_[2-4]" \{$$/, "_" (pulses - 1) "\" {"); done = 1 } \
		{ print } END { exit !done }' $(TEST_STIL) > $(TEST_CHECK)/short_capture.stil || { \
		echo "FAIL $(TEST_STIL) calls no capture with 2 to 4 pulses, so the negative run of a memory" \
			"pattern with one pulse fewer cannot be made"; exit 1; }
	! $(call stil_check_run,$(TEST_CHECK)/short_capture.stil,$(TEST_CHECK)/short_capture.log)
	grep -h "^FAIL pattern [0-9]*: the STIL captures with [1-3] pulses*, the patterns with [2-4] pulses" \
		$(TEST_CHECK)/short_capture.log
