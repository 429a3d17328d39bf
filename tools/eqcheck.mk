REFERENCE = gatesyn ref
EQCHECK = eqcheck
EQUIVALENCE_JOB = tools/eqcheck_job.yaml.in
EQUIVALENCE_COMMANDS = tools/eqcheck.mk
EQCHECK_BUDGET = 600

# reference_run OUT, LIBS, REMOVED_PORTS, SOURCES
reference_run = $(REFERENCE) --top $(DESIGN) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
	--findings $(1).findings -o $(1) $(4)

# equivalence_job JOB, LIBS, HINTS
equivalence_job = libs="$(foreach lib,$(2),'$(lib)',)"; \
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$${libs%,}|" -e 's|@HINTS@|$(3)|' \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET)|' $(EQUIVALENCE_JOB) > $(1)

# equivalence_run FOLDER, LOG
# The checker refuses a path through a symbolic link, so it starts in the physical folder. The outer
# time limit only catches a run that ignores its own budget. Only exit 0 passes.
equivalence_run = (cd -P $(1) && timeout $$(( $(EQCHECK_BUDGET) + 300 )) $(EQCHECK) --config job.yaml > $(2) 2>&1); \
	status=$$?; grep -h "Verdict" $(1)/$(2); exit $$status
