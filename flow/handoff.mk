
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

.PHONY: handoff handoff-check handoff-check-negative handoff-soc-negative pin-table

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
$(eval $(call backend_stamp,$(HANDOFF)/lef.sha,$(BUILD)/final/$(DESIGN).odb flow/handoff_lef.tcl flow/handoff_outline.tcl flow/config.tcl,$(call pnr_run,flow/handoff_lef.tcl,LOG)))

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
# the obstructions must close the L and leave the notch and the pins free, and the port arcs must fit
# the port budgets at both corners.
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

# The trial chip places the block and the FFT's abstract in the notch and routes every signal pin
SOC_FFT_LEF = tests/cases/soc/fft_abstract.lef

# soc_run LEF, FOLDER, FFT SHIFT IN SITES
soc_run = SOC_BLOCK_LEF=$(1) SOC_FFT_LEF=$(SOC_FFT_LEF) SOC_WORK=$(2) SOC_FFT_SHIFT=$(3) \
	$(call pnr_run,flow/handoff_soc.tcl,$(2)/soc.log)

# The pin table of the integration notes is generated from the LEF and committed
PIN_TABLE = doc/pin_table.rst

pin_table_run = python3 scripts/pin_table.py $(1) > $(2)

pin-table: $(HANDOFF)/$(DESIGN).lef scripts/pin_table.py
	$(call pin_table_run,$<,$(PIN_TABLE))
	git diff --quiet -- $(PIN_TABLE) || echo "$(PIN_TABLE) changed: commit it"

handoff-check: handoff $(HANDOFF_CHECK)/rtl_ports.txt
	@status=0; \
	$(call check_views_run,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF_CHECK)/views.log) || status=1; \
	$(call check_timing_run,$(HANDOFF_CHECK)/timing.log) || status=1; \
	mkdir -p $(HANDOFF_CHECK)/soc; \
	$(call soc_run,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF_CHECK)/soc,0) || status=1; \
	grep -h "^FAIL\|^Error\|^Warning\|^handoff_check\|^handoff_soc\|^FIGURE" $(HANDOFF_CHECK)/views.log \
		$(HANDOFF_CHECK)/timing.log $(HANDOFF_CHECK)/soc/soc.log; \
	{ $(call pin_table_run,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF_CHECK)/pin_table.rst) && \
		cmp -s $(HANDOFF_CHECK)/pin_table.rst $(PIN_TABLE); } || \
		{ echo "FAIL $(PIN_TABLE) is not the table of the hand-off LEF: make pin-table"; status=1; }; \
	exit $$status

# RECTANGULAR ABSTRACT
# The negative runs take a copy of the LEF with the outline dropped and every obstruction layer closed
# over the bounding box, as abstracts were written before the L
$(HANDOFF_CHECK)/rectangular.lef: $(HANDOFF)/$(DESIGN).lef
	@mkdir -p $(@D)
	awk '$$1 == "SIZE" { size = $$2 " " $$4 } \
		$$1 == "OBS" { obstructions = 1; print; next } \
		obstructions && $$1 == "END" { obstructions = 0 } \
		obstructions && $$1 == "LAYER" && $$2 != "OVERLAP" { print; print "      RECT 0 0 " size " ;" } \
		!obstructions { print }' $< > $@
	! grep -q OVERLAP $@

# A third copy keeps the L but gives the bounding box as its outline, opens Metal4 and closes TopMetal2
$(HANDOFF_CHECK)/mangled.lef: $(HANDOFF)/$(DESIGN).lef
	@mkdir -p $(@D)
	awk '$$1 == "SIZE" { size = $$2 " " $$4; split(size, box, " ") } \
		$$1 == "OBS" { obstructions = 1 } \
		obstructions && $$1 == "LAYER" { layer = $$2 } \
		obstructions && $$1 == "POLYGON" { $$0 = "      POLYGON 0 0 0 " box[2] " " size " " box[1] " 0 ;" } \
		obstructions && layer == "Metal4" && $$1 == "RECT" { next } \
		obstructions && $$1 == "END" { print "    LAYER TopMetal2 ;"; print "      RECT 0 0 " size " ;"; obstructions = 0 } \
		{ print }' $< > $@

# The first negative run drops spec_ready from a copy of the LEF and expects the check and the pin
# table to name it. The second expects the rectangular abstract to fail on its outline, on the notch
# and on its covered pins, the third the mangled copy on its outline and on Metal4 and TopMetal2.
handoff-check-negative: handoff $(HANDOFF_CHECK)/rtl_ports.txt $(HANDOFF_CHECK)/rectangular.lef \
		$(HANDOFF_CHECK)/mangled.lef handoff-soc-negative
	awk '$$1 == "PIN" && $$2 == "spec_ready" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "spec_ready" { skip = 0 }' \
		$(HANDOFF)/$(DESIGN).lef > $(HANDOFF_CHECK)/broken.lef
	! $(call check_views_run,$(HANDOFF_CHECK)/broken.lef,$(HANDOFF_CHECK)/broken.log)
	grep -h "FAIL.*spec_ready" $(HANDOFF_CHECK)/broken.log
	$(call pin_table_run,$(HANDOFF_CHECK)/broken.lef,$(HANDOFF_CHECK)/broken_pin_table.rst)
	! cmp -s $(HANDOFF_CHECK)/broken_pin_table.rst $(PIN_TABLE)
	! $(call check_views_run,$(HANDOFF_CHECK)/rectangular.lef,$(HANDOFF_CHECK)/rectangular.log)
	grep -h "^FAIL no outline on the OVERLAP layer" $(HANDOFF_CHECK)/rectangular.log
	grep -h -m 1 "^FAIL obstruction on Metal3 enters the notch" $(HANDOFF_CHECK)/rectangular.log
	grep -h -m 1 "^FAIL pin spec_ready on Metal3 .* lies under an obstruction" $(HANDOFF_CHECK)/rectangular.log
	@grep -c "^FAIL" $(HANDOFF_CHECK)/rectangular.log | sed 's/$$/ failures on the rectangular abstract/'
	! $(call check_views_run,$(HANDOFF_CHECK)/mangled.lef,$(HANDOFF_CHECK)/mangled.log)
	grep -h "^FAIL the OVERLAP outline differs" $(HANDOFF_CHECK)/mangled.log
	grep -h "^FAIL Metal4 is open" $(HANDOFF_CHECK)/mangled.log
	grep -h "^FAIL obstruction on TopMetal2, above" $(HANDOFF_CHECK)/mangled.log

# The trial chip fails with the rectangular abstract, on placement and on routing, and with the FFT one
# site into the L, on placement
handoff-soc-negative: $(HANDOFF)/$(DESIGN).lef $(HANDOFF_CHECK)/rectangular.lef
	@mkdir -p $(HANDOFF_CHECK)/soc_rectangular $(HANDOFF_CHECK)/soc_shifted
	! $(call soc_run,$(HANDOFF_CHECK)/rectangular.lef,$(HANDOFF_CHECK)/soc_rectangular,0)
	grep -h "^FAIL placement check" $(HANDOFF_CHECK)/soc_rectangular/soc.log
	grep -h "^FAIL router reports" $(HANDOFF_CHECK)/soc_rectangular/soc.log
	! $(call soc_run,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF_CHECK)/soc_shifted,1)
	grep -h "^FAIL placement check" $(HANDOFF_CHECK)/soc_shifted/soc.log
