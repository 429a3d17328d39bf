FOUR_STATE_SIM = poppy sim

# four_state_run FILES, TOP, PLUSARGS, LOG
# poppy exits 0 on a bench that reports BENCH FAIL without $error, so the caller reads the verdict.
four_state_run = $(FOUR_STATE_SIM) -f $(1) --top $(2) --seed 1 -nospecify --threads 1 \
	--build-threads $(THREADS) $(3) > $(4) 2>&1
