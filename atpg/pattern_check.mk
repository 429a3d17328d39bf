# The Makefile includes this file, and a command line can name it again with -f
ifndef PATCHECK_INCLUDED
PATCHECK_INCLUDED = 1

include tools/pattern_sim.mk

# PATTERN CHECKS
# The ATPG's patterns and fault list are checked in the gate-level simulation of the final netlist.
# Three simulator runs go side by side at most, since each takes somewhat more than one core.
PATCHECK = $(BUILD)/patcheck
PATCHECK_NETLIST = $(BUILD)/final/$(DESIGN).v
PATCHECK_PATTERNS ?= $(BUILD)/atpg/patterns.json
PATCHECK_FAULTS ?= $(BUILD)/atpg/faults.txt
PATCHECK_JOBS = 3
PATCHECK_SEED = 1

# The first 20 and the last 5 patterns and the first two memory patterns go through the chains
PATCHECK_SERIAL = --first 20 --last 5 --memory 2

# patcheck_run ARGUMENTS, NAME
patcheck_run = $(call pattern_sim_run,--netlist $(PATCHECK_NETLIST) $(1),$(PATCHECK)/$(2).log); \
	status=$$?; grep -h "^pattern_check" $(PATCHECK)/$(2).log; exit $$status

.NOTPARALLEL: pattern-check
.PHONY: pattern-check pattern-check-direct pattern-check-serial pattern-check-faults pattern-check-negative \
        pattern-check-dev pattern-check-dev-memory

pattern-check: pattern-check-direct pattern-check-serial pattern-check-faults pattern-check-negative

$(PATCHECK):
	@mkdir -p $@

pattern-check-direct: | $(PATCHECK)
	@$(call patcheck_run,direct --patterns $(PATCHECK_PATTERNS) --out $(PATCHECK)/direct --jobs $(PATCHECK_JOBS),direct)

pattern-check-serial: | $(PATCHECK)
	@$(call patcheck_run,serial --patterns $(PATCHECK_PATTERNS) --out $(PATCHECK)/serial $(PATCHECK_SERIAL) \
		--jobs $(PATCHECK_JOBS),serial)

# At least 10 of the DS faults are detected by memory patterns where the list has such faults, and four
# more DC faults sit on the clock network. With PATCHECK_BASELINE set to an earlier fault list, six more DC
# faults are drawn from those that list holds in another class.
PATCHECK_BASELINE =
PATCHECK_DC_NEW = $(if $(PATCHECK_BASELINE),--dc-new 6 --baseline $(PATCHECK_BASELINE))

pattern-check-faults: | $(PATCHECK)
	@$(call patcheck_run,faults --patterns $(PATCHECK_PATTERNS) --faults $(PATCHECK_FAULTS) --out $(PATCHECK)/faults \
		--ds 50 --memory-ds 10 --dc 4 --dc-clock 4 $(PATCHECK_DC_NEW) --untestable 3 --seed $(PATCHECK_SEED) \
		--jobs $(PATCHECK_JOBS),faults)

# NEGATIVE RUNS
# Copies of the patterns with one bit flipped must each fail the direct and the serial check at that bit
# alone: an unload bit, an output bit and an unload bit of a memory pattern. The memory copy fails the
# target when the patterns hold no memory pattern. A copy of the fault list that moves a DS fault's
# observation point into the clock domain that does not capture, claims an untestable fault as detected,
# two detected faults as tied and unused, a fault on a D pin as found by the chain test and a site that
# reaches a scan cell only through an SRAM as unused must fail the fault check at all six. The same copy
# claims chain-test faults of other classes as DC, and at least one of them must fail the constant-unload
# check. The log counts those that fail it with more than one value in their unload from X. Where the
# list names how each DC fault was found, a fault on a clock pin found by the constant unload is claimed
# as found by simulation and must fail as well.
PATCHECK_NEGATIVE = $(PATCHECK)/negative

# patcheck_flip COPIES
patcheck_flip = for copy in $(1); do for mode in direct serial; do \
	run=$(PATCHECK_NEGATIVE)/$$copy.$$mode; \
	selection=$$([ $$mode = serial ] && echo "$(PATCHECK_SERIAL)"); \
	! $(call pattern_sim_run,--netlist $(PATCHECK_NETLIST) $$mode --patterns $(PATCHECK_NEGATIVE)/$$copy.json \
		$$selection --out $$run --jobs $(PATCHECK_JOBS),$$run.log) \
		|| { echo "pattern_check negative: $$copy.json passed the $$mode check"; exit 1; }; \
	grep -qxF -f $$run.expect $$run.log \
		|| { echo "pattern_check negative: $$copy.json did not fail the $$mode check at the flipped bit"; exit 1; }; \
	grep -q "^pattern_check $$mode: .* 1 mismatches" $$run.log \
		|| { echo "pattern_check negative: $$copy.json failed the $$mode check at more than the flipped bit"; exit 1; }; \
	echo "pattern_check negative: $$copy.json failed the $$mode check as expected, $$(sed 's/.*mismatch: //' $$run.expect)"; \
	done; done

PATCHECK_CONSTANT = ^pattern_check faults: FAIL DC constant-unload argument does not hold:
PATCHECK_MIXED = $(PATCHECK_CONSTANT) .* unload of chain[0-9]+ from X: [^;]*,

pattern-check-negative: | $(PATCHECK)
	@mkdir -p $(PATCHECK_NEGATIVE)
	@$(call patcheck_run,negative-patterns --patterns $(PATCHECK_PATTERNS) --out $(PATCHECK_NEGATIVE) $(PATCHECK_SERIAL),negative/copies)
	@$(call patcheck_flip,unload_flip output_flip)
	@$(call patcheck_run,negative-faults --patterns $(PATCHECK_PATTERNS) --faults $(PATCHECK_FAULTS) \
		--out $(PATCHECK_NEGATIVE) --seed $(PATCHECK_SEED),negative/fault_copy)
	@! $(call pattern_sim_run,--netlist $(PATCHECK_NETLIST) faults --patterns $(PATCHECK_PATTERNS) \
		--faults $(PATCHECK_NEGATIVE)/faults_bad.txt --pick $(PATCHECK_NEGATIVE)/pick.txt --out $(PATCHECK_NEGATIVE)/faults \
		--jobs $(PATCHECK_JOBS),$(PATCHECK_NEGATIVE)/faults_bad.log) \
		|| { echo "pattern_check negative: faults_bad.txt passed the fault check"; exit 1; }
	@while IFS= read -r line; do \
		grep -qF "$$line" $(PATCHECK_NEGATIVE)/faults_bad.log \
			|| { echo "pattern_check negative: faults_bad.txt not failed at: $$line"; exit 1; }; \
	done < $(PATCHECK_NEGATIVE)/faults_bad.expect
	@echo "pattern_check negative: faults_bad.txt failed as expected at all $$(grep -c . $(PATCHECK_NEGATIVE)/faults_bad.expect) altered faults"
	@grep -qE "$(PATCHECK_CONSTANT)" $(PATCHECK_NEGATIVE)/faults_bad.log \
		|| { echo "pattern_check negative: no chain-test fault claimed as DC failed the constant-unload check"; exit 1; }
	@echo "pattern_check negative: faults_bad.txt failed the constant-unload check at" \
		"$$(grep -cE "$(PATCHECK_CONSTANT)" $(PATCHECK_NEGATIVE)/faults_bad.log) of its DC claims," \
		"$$(grep -cE "$(PATCHECK_MIXED)" $(PATCHECK_NEGATIVE)/faults_bad.log) of them with a mixed unload from X"
	@[ -f $(PATCHECK_NEGATIVE)/memory_flip.json ] \
		|| { echo "pattern_check negative: FAIL $(PATCHECK_PATTERNS) holds no memory pattern with a known unload bit, so the memory copy was not run"; exit 1; }
	@$(call patcheck_flip,memory_flip)

# DEVELOPMENT SETS
# The first has random loads and inputs, with expected values from one direct run. The second holds
# three-pulse patterns in which a macro reads back the word that it wrote at the first pulse, between
# single-pulse patterns, again with expected values from one direct run.
pattern-check-dev: | $(PATCHECK)
	@$(call patcheck_run,dev --out $(PATCHECK)/dev --captures 29 --jobs $(PATCHECK_JOBS),dev)

pattern-check-dev-memory: | $(PATCHECK)
	@$(call patcheck_run,dev-memory --out $(PATCHECK)/dev_memory --candidates 240 --memory 4 \
		--seed $(PATCHECK_SEED) --jobs $(PATCHECK_JOBS),dev_memory)

endif
