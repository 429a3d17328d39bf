
BACKEND_COMMON = flow/config.tcl flow/corners.tcl flow/measure.tcl $(FUNC_SDC) $(PNR_SETTINGS)
SCAN_CHAIN_REPORT = $(BUILD)/place/scan_chains.rpt
CUT_CHAIN = 3

.PHONY: cts global-route route finish final-check gds clock-report scan-shift scan-shift-negative backend

# The final checks come last, so that the GDS, the clock figures and the scan runs exist to look at
backend: gds clock-report scan-shift scan-shift-negative final-check

# backend_stamp TARGET, INPUTS, COMMAND
define backend_stamp
$(1): $(2) FORCE
	$$(call stamp,$(2),$(3))
endef

# CLOCK TREES
$(eval $(call backend_stamp,$(BUILD)/cts/inputs.sha,$(BUILD)/place/$(DESIGN).odb flow/cts.tcl $(BACKEND_COMMON),$(call backend_run,flow/cts.tcl,LOG)))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	@mkdir -p $(@D)
	$(call backend_run,flow/cts.tcl,$(@D)/cts.log) || { tail -20 $(@D)/cts.log; exit 1; }
	@touch $@

cts: $(BUILD)/cts/$(DESIGN).odb

# GLOBAL ROUTE
# The picture of the global-route DEF is drawn whether or not the route overflows
# Any overflow over the adjusted capacity stops the flow, unless a trial allows some tracks of it
# The router itself fails on any overflow of its own. The limit here is on tracks over the adjusted
# capacity, which keeps half of Metal2 free: two edges beside the matrix's pin corner end one track
# over it, and detailed routing closes them with no violation.
ROUTE_OVERFLOW_LIMIT ?= 2
GLOBAL_ROUTE = ROUTE_STEP=global ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT)

$(eval $(call backend_stamp,$(BUILD)/route/global.sha,$(BUILD)/cts/$(DESIGN).odb flow/route.tcl flow/route_image.py $(BACKEND_COMMON),$(GLOBAL_ROUTE) $(call backend_run,flow/route.tcl,LOG)))

$(BUILD)/route/global.odb: $(BUILD)/route/global.sha
	@mkdir -p $(@D)
	$(GLOBAL_ROUTE) $(call backend_run,flow/route.tcl,$(@D)/global.log); status=$$?; \
	$(PYTHON_EXE) flow/route_image.py $(@D)/global.def $(@D)/congestion.rpt $(@D)/global.png || status=1; \
	grep -h "^Global routing overflow" $(@D)/global.log; \
	[ $$status -eq 0 ] || { tail -3 $(@D)/global.log; exit 1; }
	@touch $@

global-route: $(BUILD)/route/global.odb

# DETAILED ROUTE
$(eval $(call backend_stamp,$(BUILD)/route/inputs.sha,$(BUILD)/route/global.odb flow/route.tcl $(BACKEND_COMMON),ROUTE_STEP=detailed $(call backend_run,flow/route.tcl,LOG)))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	ROUTE_STEP=detailed $(call backend_run,flow/route.tcl,$(@D)/route.log) || { tail -20 $(@D)/route.log; exit 1; }
	@touch $@

route: $(BUILD)/route/$(DESIGN).odb

# FILL, CHECKS, NETLIST AND TIMING
$(eval $(call backend_stamp,$(BUILD)/final/inputs.sha,$(BUILD)/route/$(DESIGN).odb flow/finish.tcl $(BACKEND_COMMON),$(call backend_run,flow/finish.tcl,LOG)))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	@mkdir -p $(@D)
	$(call backend_run,flow/finish.tcl,$(@D)/finish.log) || { tail -20 $(@D)/finish.log; exit 1; }
	@cat $(@D)/summary.rpt
	@touch $@

finish: $(BUILD)/final/$(DESIGN).odb

# Every count must be 0 and every worst slack at least 0; a figure missing from the summary fails too
FINAL_COUNTS = placement_failed antenna_violations router_violations electrical_violations_slow \
	electrical_violations_fast
FINAL_SLACKS = setup_wns_slow setup_wns_fast hold_wns_slow hold_wns_fast

final-check: $(BUILD)/final/$(DESIGN).odb
	@awk -v counts="$(FINAL_COUNTS)" -v slacks="$(FINAL_SLACKS)" ' \
		BEGIN { split(counts, c); split(slacks, s); for (i in c) want[c[i]] = "count"; for (i in s) want[s[i]] = "slack" } \
		$$1 in want { seen[$$1] = 1; if ((want[$$1] == "count" && $$2 != 0) || (want[$$1] == "slack" && $$2 < 0)) { print "FAIL " $$1 " " $$2; bad = 1 } } \
		END { for (name in want) if (!(name in seen)) { print "FAIL " name " missing"; bad = 1 }; if (!bad) print "final-check: passed"; exit bad }' \
		$(BUILD)/final/summary.rpt

# GDS
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final/$(DESIGN).def $@ > $(BUILD)/final/gds.log 2>&1 \
		|| { grep -h "FAIL\|Error" $(BUILD)/final/gds.log; exit 1; }
	@tail -1 $(BUILD)/final/gds.log

gds: $(BUILD)/final/$(DESIGN).gds

# CLOCK FIGURES
$(BUILD)/final/clocks.rpt: $(BUILD)/final/$(DESIGN).odb scripts/clock_report.tcl
	$(call backend_run,scripts/clock_report.tcl,$(BUILD)/final/clock_report.log) \
		|| { tail -5 $(BUILD)/final/clock_report.log; exit 1; }
	grep -h "^FIGURE" $(BUILD)/final/clock_report.log > $@

clock-report: $(BUILD)/final/clocks.rpt
	@cat $<

# SCAN SHIFT
# The negative run cuts chain $(CUT_CHAIN) and must fail on that chain alone
scan-shift: $(BUILD)/final/$(DESIGN).odb scripts/scan_shift
	@mkdir -p $(BUILD)/scan
	$(call scan_sim_run,$(BUILD)/final/$(DESIGN).v,$(SCAN_CHAIN_REPORT),$(BUILD)/scan,$(BUILD)/scan/shift.log,) \
		|| { tail -12 $(BUILD)/scan/shift.log; exit 1; }
	@grep -h "^chain\|^scan_shift" $(BUILD)/scan/shift.log

scan-shift-negative: $(BUILD)/final/$(DESIGN).odb scripts/scan_shift
	@mkdir -p $(BUILD)/scan_cut
	! $(call scan_sim_run,$(BUILD)/final/$(DESIGN).v,$(SCAN_CHAIN_REPORT),$(BUILD)/scan_cut,$(BUILD)/scan_cut/shift.log,$(CUT_CHAIN))
	grep -q "^chain $(CUT_CHAIN): .* [1-9][0-9]* of [0-9]* bits wrong" $(BUILD)/scan_cut/shift.log
	! grep "^chain [^$(CUT_CHAIN)]: .* [1-9][0-9]* of [0-9]* bits wrong" $(BUILD)/scan_cut/shift.log
	@grep -h "^cut\|^chain $(CUT_CHAIN):\|^scan_shift" $(BUILD)/scan_cut/shift.log
