
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CHECK = $(HANDOFF)/check
HANDOFF_CORNERS = slow_1p08V_125C fast_1p32V_m40C
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_COPIES = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) $(HANDOFF)/$(DESIGN)_spares.csv

# SPEED GRADES
# One layout is signed off at both grades, which differ only in the functional core_clk period. Each
# grade takes its period from its sign-off configuration. Shift and capture run at 40 ns in both
# grades, so each has one SDC.
HANDOFF_GRADES = 118mhz 130mhz
HANDOFF_GRADE_CONFIG_118mhz = signoff/$(DESIGN).toml
HANDOFF_GRADE_CONFIG_130mhz = signoff/$(DESIGN)_130mhz.toml
HANDOFF_MODES = $(addprefix func_,$(HANDOFF_GRADES)) shift capture
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc $(HANDOFF)/$(DESIGN)_$(mode)_resolved.sdc)

# grade_period GRADE
grade_period = $(shell sed -n 's/^core_period_ns = "\([0-9.]*\)"$$/\1/p' $(HANDOFF_GRADE_CONFIG_$(1)))

# The timing views are written once, at the first grade. Their arcs do not depend on the core_clk
# period, and handoff-check writes them again at the other grade to hold them to that.
HANDOFF_VIEW_GRADE = 118mhz
HANDOFF_OTHER_GRADE = 130mhz

# The finishing step extracts with the platform's single, nominal RC model. As sign-off does, the slow
# corner takes its capacitance times 1.12 (maximum RC) and the fast corner times 0.88 (minimum RC).
HANDOFF_SPEF = $(BUILD)/final/$(DESIGN).spef
HANDOFF_CAP_FACTOR_slow_1p08V_125C = 1.12
HANDOFF_CAP_FACTOR_fast_1p32V_m40C = 0.88

.PHONY: handoff handoff-check handoff-check-negative handoff-soc-negative pin-table

# The grade-less functional SDCs of earlier hand-offs are removed, so that none is mistaken for a grade's
handoff: $(HANDOFF)/$(DESIGN).lef $(HANDOFF_LIBS) $(HANDOFF_COPIES) $(HANDOFF_SDCS)
	@rm -f $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_func_resolved.sdc
	@ls -l $(filter-out test-handoff,$^)

# COPIES
$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(BUILD)/final/$(DESIGN).v $@

# The spare table, from the spare check of the final layout, for later metal-only changes
$(HANDOFF)/$(DESIGN)_spares.csv: $(SPARES)/spares.csv
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_SPEF) scripts/scale_spef.awk
	@mkdir -p $(@D)
	awk -v factor=$(HANDOFF_CAP_FACTOR_$*) -f scripts/scale_spef.awk $< > $@

$(HANDOFF)/$(DESIGN)_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_capture.sdc: $(CAPTURE_SDC)
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS BY GRADE
# The functional SDC of a grade sets the grade's period in place of reading it from the environment,
# so that it reads the same in any tool session
define handoff_grade
$(HANDOFF)/$(DESIGN)_func_$(1).sdc: $(FUNC_SDC) $(HANDOFF_GRADE_CONFIG_$(1)) scripts/grade_sdc.awk
	@mkdir -p $$(@D)
	awk -v period=$$(call grade_period,$(1)) -f scripts/grade_sdc.awk $(FUNC_SDC) > $$@
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_grade,$(grade))))

# The resolved SDCs name the reference pin of every port budget, taken at the slow corner. Each is read
# from the delivered SDC of its mode with CORE_PERIOD_NS taken out of the environment.
$(HANDOFF)/$(DESIGN)_%_resolved.sdc: $(HANDOFF)/$(DESIGN)_%.sdc $(BUILD)/final/$(DESIGN).odb \
		$(HANDOFF)/$(DESIGN)_slow_1p08V_125C.spef flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	env -u CORE_PERIOD_NS HANDOFF_MODE_SDC=$< HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_slow_1p08V_125C.spef HANDOFF_RESOLVED_SDC=$@ \
		$(call pnr_run,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$*_resolved.log) || { tail -5 $(HANDOFF_WORK)/$*_resolved.log; exit 1; }
	! grep -q "at_mean_arrival\|^source\|CORE_PERIOD_NS" $@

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
$(HANDOFF_WORK)/views_%.sdc: $(HANDOFF)/$(DESIGN)_func_%.sdc
	@mkdir -p $(@D)
	awk '/^set_driving_cell/ { if (!sub(/\[all_inputs\]$$/, "[all_inputs -no_clocks]")) { print "unexpected: " $$0 > "/dev/stderr"; bad = 1 } } \
		{ print } END { exit bad }' $< > $@

HANDOFF_VIEWS_SDC = $(HANDOFF_WORK)/views_$(HANDOFF_VIEW_GRADE).sdc
HANDOFF_TIMING_INPUTS = $(BUILD)/final/$(DESIGN).odb $(HANDOFF_VIEWS_SDC) flow/handoff_timing.tcl \
	flow/config.tcl

# view_run CORNER, SDC, LIB, ARRIVALS, LOG
view_run = HANDOFF_CORNER=$(1) HANDOFF_SDC=$(2) HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(1).spef \
	HANDOFF_LIB=$(3) HANDOFF_ARRIVALS=$(4) $(call pnr_run,flow/handoff_timing.tcl,$(5))

# handoff_view CORNER
define handoff_view
$(HANDOFF)/$(1).sha: $(HANDOFF_TIMING_INPUTS) $(HANDOFF)/$(DESIGN)_$(1).spef FORCE
	$$(call stamp,$(HANDOFF_TIMING_INPUTS) $(HANDOFF)/$(DESIGN)_$(1).spef,$(call view_run,$(1),SDC,LIB,ARRIVALS,LOG))

$(HANDOFF)/$(DESIGN)_$(1).lib: $(HANDOFF)/$(1).sha
	@mkdir -p $(HANDOFF_WORK)
	$$(call view_run,$(1),$(HANDOFF_VIEWS_SDC),$$@,$(HANDOFF_WORK)/arrivals_$(1).tcl,$(HANDOFF_WORK)/$(1).log) \
		|| { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
	@grep -h "^handoff_timing" $(HANDOFF_WORK)/$(1).log
	@touch $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner))))

# CHECKS
# The LEF and the views are read back by the router and by sta. Their pins must equal the RTL's ports,
# the obstructions must close the L and leave the notch and the pins free, and the port arcs must fit
# the port budgets at both corners and at both grades.
$(HANDOFF_CHECK)/rtl_ports.txt: $(RTL)
	@mkdir -p $(@D)
	$(call port_list_run,$(SLOW_LIBS),$(RTL),$@) > $(@D)/rtl_ports.log 2>&1 || { tail -5 $(@D)/rtl_ports.log; exit 1; }

# check_views_run LEF, LOG
check_views_run = CHECK_LEF=$(1) CHECK_PORTS=$(HANDOFF_CHECK)/rtl_ports.txt CHECK_LIBS="$(HANDOFF_LIBS)" \
	$(call pnr_run,flow/handoff_check.tcl,$(2))

# check_timing_run GRADE, LIBS, LOG
check_timing_run = CHECK_DESIGN=$(DESIGN) CHECK_PORTS=$(HANDOFF_CHECK)/rtl_ports.txt CHECK_LIBS="$(2)" \
	CHECK_NETLIST=$(HANDOFF)/$(DESIGN).v CHECK_CORE_PERIOD=$(call grade_period,$(1)) \
	CHECK_CORNERS="$(HANDOFF_CORNERS)" CHECK_WORK=$(HANDOFF_CHECK) CHECK_ARRIVALS=$(HANDOFF_WORK) \
	$(call sta_run,flow/handoff_check_timing.tcl,$(3))

# sdc_period_check RESOLVED SDC, GRADE
sdc_period_check = awk -v period=$(call grade_period,$(2)) -v file=$(notdir $(1)) \
	'$$1 == "create_clock" && $$2 == "-name" && $$3 == "core_clk" && $$4 == "-period" { found++; value = $$5 } \
	END { if (found == 1 && period != "" && value + 0 == period + 0) print "handoff_check sdc: " file " has core_clk at " value " ns"; \
		else { print "FAIL " file " has core_clk at " (found ? value : "no") " ns, not the $(2) period " period " ns"; exit 1 } }' $(1)

# Each view is written again from the other grade's SDC, and it and its mean arrivals must equal the
# delivered ones
# other_view CORNER
other_view = $(HANDOFF_CHECK)/$(DESIGN)_$(1)_$(HANDOFF_OTHER_GRADE).lib
other_arrivals = $(HANDOFF_CHECK)/arrivals_$(1)_$(HANDOFF_OTHER_GRADE).tcl
HANDOFF_OTHER_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(call other_view,$(corner)))

define handoff_other_view
$(call other_view,$(1)): $(HANDOFF_WORK)/views_$(HANDOFF_OTHER_GRADE).sdc $(HANDOFF_TIMING_INPUTS) $(HANDOFF)/$(DESIGN)_$(1).spef
	@mkdir -p $$(@D)
	$$(call view_run,$(1),$$<,$$@,$(call other_arrivals,$(1)),$(HANDOFF_CHECK)/$(1)_$(HANDOFF_OTHER_GRADE).log) \
		|| { tail -20 $(HANDOFF_CHECK)/$(1)_$(HANDOFF_OTHER_GRADE).log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_other_view,$(corner))))

# view_grade_check VIEW AND ARRIVALS PAIRS
view_grade_check = python3 scripts/compare_views.py "at $(HANDOFF_OTHER_GRADE)" $(1)

HANDOFF_VIEW_PAIRS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(call other_view,$(corner)) \
	$(HANDOFF_WORK)/arrivals_$(corner).tcl $(call other_arrivals,$(corner)))

# The trial chip places the block and the FFT's abstract in the notch and routes every signal pin
SOC_FFT_LEF = tests/cases/soc/fft_abstract.lef

# soc_run LEF, FOLDER, FFT SHIFT IN SITES
soc_run = SOC_BLOCK_LEF=$(1) SOC_FFT_LEF=$(SOC_FFT_LEF) SOC_WORK=$(2) SOC_FFT_SHIFT=$(3) \
	$(call pnr_run,flow/handoff_soc.tcl,$(2)/soc.log)

# The pin table of the integration notes is generated from the LEF and committed
PIN_TABLE = doc/pin_table.rst

pin_table_run = python3 scripts/pin_table.py $(1) > $(2)

# pin_table_check LEF, TABLE
pin_table_check = if ! $(call pin_table_run,$(1),$(2)); then echo "FAIL no pin table from $(1)"; false; \
	elif diff $(PIN_TABLE) $(2) > $(2).diff; then echo "handoff_check pin table: $(notdir $(1)) gives $(PIN_TABLE)"; \
	else echo "FAIL $(PIN_TABLE) is not the table of $(notdir $(1)) (make pin-table), committed lines < and the LEF's >:"; \
		grep "^[<>]" $(2).diff; false; fi

pin-table: $(HANDOFF)/$(DESIGN).lef scripts/pin_table.py
	$(call pin_table_run,$<,$(PIN_TABLE))
	git diff --quiet -- $(PIN_TABLE) || echo "$(PIN_TABLE) changed: commit it"

HANDOFF_TIMING_LOGS = $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_CHECK)/timing_$(grade).log)

handoff-check: handoff $(HANDOFF_CHECK)/rtl_ports.txt $(HANDOFF_OTHER_VIEWS)
	@status=0; \
	$(call check_views_run,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF_CHECK)/views.log) || status=1; \
	$(foreach grade,$(HANDOFF_GRADES),$(call check_timing_run,$(grade),$(HANDOFF_LIBS),$(HANDOFF_CHECK)/timing_$(grade).log) || status=1;) \
	mkdir -p $(HANDOFF_CHECK)/soc; \
	$(call soc_run,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF_CHECK)/soc,0) || status=1; \
	grep -h "^FAIL\|^Error\|^Warning\|^handoff_check\|^handoff_soc\|^FIGURE" $(HANDOFF_CHECK)/views.log \
		$(HANDOFF_TIMING_LOGS) $(HANDOFF_CHECK)/soc/soc.log; \
	$(foreach grade,$(HANDOFF_GRADES),$(call sdc_period_check,$(HANDOFF)/$(DESIGN)_func_$(grade)_resolved.sdc,$(grade)) || status=1;) \
	$(call view_grade_check,$(HANDOFF_VIEW_PAIRS)) || status=1; \
	$(call pin_table_check,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF_CHECK)/pin_table.rst) || status=1; \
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

# A copy of the LEF with spec_ready one Metal3 track (0.42 um) up the notch edge
$(HANDOFF_CHECK)/moved_pin.lef: $(HANDOFF)/$(DESIGN).lef
	@mkdir -p $(@D)
	awk '$$1 == "PIN" && $$2 == "spec_ready" { inside = 1 } \
		inside && $$1 == "RECT" { $$3 += 0.42; $$5 += 0.42; moved++ } \
		$$1 == "END" && $$2 == "spec_ready" { inside = 0 } \
		{ print } END { exit moved != 1 }' $< > $@

# A copy of the slow view whose setup arcs on spec_valid are longer by an amount inside that port's
# slack at 118 MHz and beyond it at 130 MHz, so that only the faster grade fails. The amount must
# follow the layout's slack on spec_valid, which is about 1.47 ns at 118 MHz and 0.69 ns at 130 MHz
# in release 2.1's views (2.36 and 1.58 ns in release 2.0's).
LONGER_ARC_NS = 1.1

$(HANDOFF_CHECK)/longer_arc.lib: $(HANDOFF)/$(DESIGN)_slow_1p08V_125C.lib scripts/lengthen_arc.awk
	@mkdir -p $(@D)
	awk -v pin=spec_valid -v add=$(LONGER_ARC_NS) -f scripts/lengthen_arc.awk $< > $@

# The first negative run drops spec_ready from a copy of the LEF and expects the check and the pin
# table to name it. The second expects the rectangular abstract to fail on its outline, on the notch
# and on its covered pins, the third the mangled copy on its outline and on Metal4 and TopMetal2.
# The runs after them expect the pin table to fail on a moved pin, the port budgets at 130 MHz and the
# grade comparison of the views to fail on a longer arc, and the period check on the other grade's SDC.
# The port budgets at 130 MHz must name spec_valid with the longer arc only, and 118 MHz must pass it.
handoff-check-negative: handoff $(HANDOFF_CHECK)/rtl_ports.txt $(HANDOFF_CHECK)/rectangular.lef \
		$(HANDOFF_CHECK)/mangled.lef $(HANDOFF_CHECK)/moved_pin.lef $(HANDOFF_CHECK)/longer_arc.lib \
		$(HANDOFF_OTHER_VIEWS) handoff-soc-negative
	awk '$$1 == "PIN" && $$2 == "spec_ready" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "spec_ready" { skip = 0 }' \
		$(HANDOFF)/$(DESIGN).lef > $(HANDOFF_CHECK)/broken.lef
	! $(call check_views_run,$(HANDOFF_CHECK)/broken.lef,$(HANDOFF_CHECK)/broken.log)
	grep -h "FAIL.*spec_ready" $(HANDOFF_CHECK)/broken.log
	! $(call pin_table_check,$(HANDOFF_CHECK)/broken.lef,$(HANDOFF_CHECK)/broken_pin_table.rst) > $(HANDOFF_CHECK)/broken_pin_table.log
	grep -h "^< spec_ready " $(HANDOFF_CHECK)/broken_pin_table.log
	! $(call check_views_run,$(HANDOFF_CHECK)/rectangular.lef,$(HANDOFF_CHECK)/rectangular.log)
	grep -h "^FAIL no outline on the OVERLAP layer" $(HANDOFF_CHECK)/rectangular.log
	grep -h -m 1 "^FAIL obstruction on Metal3 enters the notch" $(HANDOFF_CHECK)/rectangular.log
	grep -h -m 1 "^FAIL pin spec_ready on Metal3 .* lies under an obstruction" $(HANDOFF_CHECK)/rectangular.log
	@grep -c "^FAIL" $(HANDOFF_CHECK)/rectangular.log | sed 's/$$/ failures on the rectangular abstract/'
	! $(call check_views_run,$(HANDOFF_CHECK)/mangled.lef,$(HANDOFF_CHECK)/mangled.log)
	grep -h "^FAIL the OVERLAP outline differs" $(HANDOFF_CHECK)/mangled.log
	grep -h "^FAIL Metal4 is open" $(HANDOFF_CHECK)/mangled.log
	grep -h "^FAIL obstruction on TopMetal2, above" $(HANDOFF_CHECK)/mangled.log
	! $(call pin_table_check,$(HANDOFF_CHECK)/moved_pin.lef,$(HANDOFF_CHECK)/moved_pin_table.rst) > $(HANDOFF_CHECK)/moved_pin_table.log
	grep -h "^FAIL\|^[<>] spec_ready " $(HANDOFF_CHECK)/moved_pin_table.log
	[ $$(grep -c "^[<>]" $(HANDOFF_CHECK)/moved_pin_table.log) -eq 2 ]
	-$(call check_timing_run,130mhz,$(HANDOFF_LIBS),$(HANDOFF_CHECK)/timing_reference_130mhz.log)
	grep -q "^handoff_check timing: core_clk at $(call grade_period,130mhz) ns" $(HANDOFF_CHECK)/timing_reference_130mhz.log
	! grep "^FAIL .* spec_valid " $(HANDOFF_CHECK)/timing_reference_130mhz.log
	$(call check_timing_run,118mhz,$(HANDOFF_CHECK)/longer_arc.lib $(word 2,$(HANDOFF_LIBS)),$(HANDOFF_CHECK)/timing_longer_arc_118mhz.log) \
		|| { grep -h "^FAIL" $(HANDOFF_CHECK)/timing_longer_arc_118mhz.log; exit 1; }
	! $(call check_timing_run,130mhz,$(HANDOFF_CHECK)/longer_arc.lib $(word 2,$(HANDOFF_LIBS)),$(HANDOFF_CHECK)/timing_longer_arc_130mhz.log)
	grep -h "^FAIL slow_1p08V_125C spec_valid max slack" $(HANDOFF_CHECK)/timing_longer_arc_130mhz.log
	! $(call view_grade_check,$(HANDOFF_CHECK)/longer_arc.lib $(call other_view,slow_1p08V_125C)) > $(HANDOFF_CHECK)/longer_arc_grade.log
	grep -h "^FAIL" $(HANDOFF_CHECK)/longer_arc_grade.log
	! $(call sdc_period_check,$(HANDOFF)/$(DESIGN)_func_130mhz_resolved.sdc,118mhz) > $(HANDOFF_CHECK)/sdc_period.log
	grep -h "^FAIL" $(HANDOFF_CHECK)/sdc_period.log

# The trial chip fails with the rectangular abstract, on placement and on routing, and with the FFT one
# site into the L, on placement
handoff-soc-negative: $(HANDOFF)/$(DESIGN).lef $(HANDOFF_CHECK)/rectangular.lef
	@mkdir -p $(HANDOFF_CHECK)/soc_rectangular $(HANDOFF_CHECK)/soc_shifted
	! $(call soc_run,$(HANDOFF_CHECK)/rectangular.lef,$(HANDOFF_CHECK)/soc_rectangular,0)
	grep -h "^FAIL placement check" $(HANDOFF_CHECK)/soc_rectangular/soc.log
	grep -h "^FAIL router reports" $(HANDOFF_CHECK)/soc_rectangular/soc.log
	! $(call soc_run,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF_CHECK)/soc_shifted,1)
	grep -h "^FAIL placement check" $(HANDOFF_CHECK)/soc_shifted/soc.log
