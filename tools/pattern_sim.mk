# The pattern checks run poppy from X with the cells' timing off. A run with --threads 1 still keeps
# two cores busy, and --repeat holds it near one.
PATTERN_SIM = poppy sim -nospecify --seed 1 --threads 1 --build-threads 1 --repeat

# A chain-test fault that shows only X from X runs again with every register and latch starting at 0,
# then at 1
PATTERN_SIM_ZEROS = $(PATTERN_SIM) -initreg 0
PATTERN_SIM_ONES = $(PATTERN_SIM) -initreg 1

# pattern_sim_run ARGUMENTS, LOG
pattern_sim_run = PATTERN_SIM="$(PATTERN_SIM)" PATTERN_SIM_ZEROS="$(PATTERN_SIM_ZEROS)" \
	PATTERN_SIM_ONES="$(PATTERN_SIM_ONES)" python3 scripts/pattern_check.py $(1) > $(2) 2>&1
