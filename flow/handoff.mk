
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CHECK = $(HANDOFF)/check
HANDOFF_CORNERS = slow_1p08V_125C fast_1p32V_m40C
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_COPIES = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
	$(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc \
	$(HANDOFF)/$(DESIGN)_func_resolved.sdc $(HANDOFF)/$(DESIGN)_shift_resolved.sdc

# The finishing step extracts with the platform's single, nominal RC model. As sign-off does, the slow
# corner takes its capacitance times 1.12 (maximum RC) and the fast corner times 0.88 (minimum RC).
HANDOFF_SPEF = $(BUILD)/final/$(DESIGN).spef
HANDOFF_CAP_FACTOR_slow_1p08V_125C = 1.12
HANDOFF_CAP_FACTOR_fast_1p32V_m40C = 0.88

.PHONY: handoff handoff-check handoff-check-negative

handoff: $(HANDOFF)/$(DESIGN).lef $(HANDOFF_LIBS) $(HANDOFF_COPIES)
	@ls -l $^

# COPIES
$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(BUILD)/final/$(DESIGN).v $@

$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_SPEF) scripts/scale_spef.awk
	@mkdir -p $(@D)
	awk -v factor=$(HANDOFF_CAP_FACTOR_$*) -f scripts/scale_spef.awk $< > $@

$(HANDOFF)/$(DESIGN)_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# The resolved SDCs name the reference pin of every port budget, taken at the slow corner
$(HANDOFF)/$(DESIGN)_%_resolved.sdc: constraints/%.sdc $(BUILD)/final/$(DESIGN).odb \
		$(HANDOFF)/$(DESIGN)_slow_1p08V_125C.spef flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_MODE_SDC=$< HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_slow_1p08V_125C.spef HANDOFF_RESOLVED_SDC=$@ \
		$(call pnr_run,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$*_resolved.log) || { tail -5 $(HANDOFF_WORK)/$*_resolved.log; exit 1; }
	! grep -q "at_mean_arrival\|^source" $@

# ABSTRACT
$(eval $(call backend_stamp,$(HANDOFF)/lef.sha,$(BUILD)/final/$(DESIGN).odb flow/handoff_lef.tcl flow/config.tcl,$(call pnr_run,flow/handoff_lef.tcl,LOG)))

$(HANDOFF)/$(DESIGN).lef: $(HANDOFF)/lef.sha
	@mkdir -p $(HANDOFF_WORK)
	$(call pnr_run,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log) || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	@grep -h "^handoff_lef" $(HANDOFF_WORK)/lef.log
	@touch $@

# TIMING VIEWS
# The views are written without a driving cell on the clock ports. Any other form of the driving-cell
# line stops here, so that a changed SDC can't bring the clock driver back into the views.
$(HANDOFF_WORK)/views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	awk '/^set_driving_cell/ { if (!sub(/\[all_inputs\]$$/, "[all_inputs -no_clocks]")) { print "unexpected: " $$0 > "/dev/stderr"; bad = 1 } } \
		{ print } END { exit bad }' $< > $@

HANDOFF_TIMING_INPUTS = $(BUILD)/final/$(DESIGN).odb $(HANDOFF_WORK)/views.sdc flow/handoff_timing.tcl \
	flow/config.tcl

# view_run CORNER, LOG
view_run = HANDOFF_CORNER=$(1) HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(1).spef \
	$(call pnr_run,flow/handoff_timing.tcl,$(2))

# handoff_view CORNER
define handoff_view
$(HANDOFF)/$(1).sha: $(HANDOFF_TIMING_INPUTS) $(HANDOFF)/$(DESIGN)_$(1).spef FORCE
	$$(call stamp,$(HANDOFF_TIMING_INPUTS) $(HANDOFF)/$(DESIGN)_$(1).spef,$(call view_run,$(1),LOG))

$(HANDOFF)/$(DESIGN)_$(1).lib: $(HANDOFF)/$(1).sha
	$$(call view_run,$(1),$(HANDOFF_WORK)/$(1).log) || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
	@grep -h "^handoff_timing" $(HANDOFF_WORK)/$(1).log
	@touch $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner))))

# CHECKS
# The LEF and the views are read back by the router and by sta. Their pins must equal the RTL's ports,
# the notch must be closed, and the port arcs must fit the port budgets at both corners.
$(HANDOFF_CHECK)/rtl_ports.txt: $(RTL)
	@mkdir -p $(@D)
	$(call port_list_run,$(SLOW_LIBS),$(RTL),$@) > $(@D)/rtl_ports.log 2>&1 || { tail -5 $(@D)/rtl_ports.log; exit 1; }

# check_views_run LEF, LOG
check_views_run = CHECK_LEF=$(1) CHECK_PORTS=$(HANDOFF_CHECK)/rtl_ports.txt CHECK_LIBS="$(HANDOFF_LIBS)" \
	$(call pnr_run,flow/handoff_check.tcl,$(2))

check_timing_run = CHECK_DESIGN=$(DESIGN) CHECK_PORTS=$(HANDOFF_CHECK)/rtl_ports.txt CHECK_LIBS="$(HANDOFF_LIBS)" \
	CHECK_NETLIST=$(HANDOFF)/$(DESIGN).v \
	CHECK_CORNERS="$(HANDOFF_CORNERS)" CHECK_WORK=$(HANDOFF_CHECK) CHECK_ARRIVALS=$(HANDOFF_WORK) \
	$(call sta_run,flow/handoff_check_timing.tcl,$(1))

handoff-check: handoff $(HANDOFF_CHECK)/rtl_ports.txt
	@status=0; \
	$(call check_views_run,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF_CHECK)/views.log) || status=1; \
	$(call check_timing_run,$(HANDOFF_CHECK)/timing.log) || status=1; \
	grep -h "^FAIL\|^Error\|^Warning\|^handoff_check\|^FIGURE" $(HANDOFF_CHECK)/views.log $(HANDOFF_CHECK)/timing.log; \
	exit $$status

# The negative run drops spec_ready from a copy of the LEF and expects the check to name it
handoff-check-negative: handoff $(HANDOFF_CHECK)/rtl_ports.txt
	awk '$$1 == "PIN" && $$2 == "spec_ready" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "spec_ready" { skip = 0 }' \
		$(HANDOFF)/$(DESIGN).lef > $(HANDOFF_CHECK)/broken.lef
	! $(call check_views_run,$(HANDOFF_CHECK)/broken.lef,$(HANDOFF_CHECK)/broken.log)
	grep -h "FAIL.*spec_ready" $(HANDOFF_CHECK)/broken.log
