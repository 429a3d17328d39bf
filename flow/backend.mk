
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
$(eval $(call backend_stamp,$(BUILD)/final/inputs.sha,$(BUILD)/route/$(DESIGN).odb flow/finish.tcl flow/final_report.tcl $(BACKEND_COMMON),$(call backend_run,flow/finish.tcl,LOG)))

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

# SCAN ENABLE TIMING
# scan_en changes 20 ns after an edge and must reach every SCE pin before the next pulse. The
# negative run lets it change 35 ns after the edge, which leaves 5 ns for an 8 ns tree, and must fail.
# scan_en_run INPUT DELAY, LOG
scan_en_run = SCAN_EN_NETLIST=$(BUILD)/final/$(DESIGN).v SCAN_EN_SPEF=$(BUILD)/final/$(DESIGN)_slow.spef \
	SCAN_EN_INPUT_DELAY=$(1) $(call sta_run,scripts/scan_en_timing.tcl,$(2))

.PHONY: scan-en-timing scan-en-timing-negative

scan-en-timing: $(BUILD)/final/$(DESIGN).odb scripts/scan_en_timing.tcl
	@mkdir -p $(BUILD)/scan_en
	$(call scan_en_run,20.0,$(BUILD)/scan_en/scan_en.log) || { grep -h "^FAIL\|Error" $(BUILD)/scan_en/scan_en.log; exit 1; }
	@grep -h "^scan_en_timing" $(BUILD)/scan_en/scan_en.log

scan-en-timing-negative: $(BUILD)/final/$(DESIGN).odb scripts/scan_en_timing.tcl
	@mkdir -p $(BUILD)/scan_en
	! $(call scan_en_run,35.0,$(BUILD)/scan_en/late.log)
	grep -h "^FAIL scan_en misses" $(BUILD)/scan_en/late.log

# SPARE CELLS
# The spare check reads a DEF and writes the spare table. On the final layout it requires the revision
# of the RTL. Its negative run removes the group that most registers rely on alone, and must fail on
# reach.
SPARES = $(BUILD)/spares
REVISION = $(shell sed -n "s/.*ID_VALUE = 32'h[0-9A-Fa-f]\{6\}\([0-9A-Fa-f]\{2\}\);.*/0x\1/p" rtl/shb_regs.sv)

# spare_run DEF, LOG, SETTINGS
spare_run = SPARE_DEF=$(1) SPARE_GROUPS=$(BUILD)/place/spare_groups.txt $(3) $(call pnr_run,scripts/spare_report.tcl,$(2))

$(SPARES)/spares.csv: $(BUILD)/final/$(DESIGN).odb scripts/spare_report.tcl flow/config.tcl
	@mkdir -p $(@D)
	$(call spare_run,$(BUILD)/final/$(DESIGN).def,$(SPARES)/report.log,SPARE_TABLE=$@ SPARE_SOLE=$(SPARES)/sole.txt) \
		|| { grep -h "^FAIL\|^Error" $(SPARES)/report.log | head -20; rm -f $@; exit 1; }
	@grep -q "^FIGURE revision $(REVISION)$$" $(SPARES)/report.log \
		|| { grep -h "^FIGURE revision" $(SPARES)/report.log; echo "FAIL the layout does not read revision $(REVISION)"; rm -f $@; exit 1; }

.PHONY: spare-check spare-check-negative spare-check-placed spare-power

spare-check: $(SPARES)/spares.csv
	@grep -h "^FIGURE\|^spare_report" $(SPARES)/report.log

# The first run removes the group that most registers rely on alone and must fail on reach too. The
# second removes the group that the fewest rely on, and must fail on the missing group alone.
spare-check-negative: $(SPARES)/spares.csv
	@most=$$(head -1 $(SPARES)/sole.txt | cut -d' ' -f1); \
	least=$$(awk 'NR == FNR { relied[$$1] = 1; next } !($$1 in relied) { print $$1; exit }' $(SPARES)/sole.txt $(BUILD)/place/spare_groups.txt); \
	[ -n "$$least" ] || least=$$(tail -1 $(SPARES)/sole.txt | cut -d' ' -f1); \
	for group in $$most $$least; do \
		if $(call spare_run,$(BUILD)/final/$(DESIGN).def,$(SPARES)/negative_$$group.log,SPARE_REMOVE_GROUP=$$group); then \
			echo "FAIL the spare check passed with $$group removed"; exit 1; fi; \
		grep -h "^removed\|registers lie beyond\|missing from the layout\|^spare_report" $(SPARES)/negative_$$group.log; \
		grep -q "$$group, placed with .* is missing from the layout" $(SPARES)/negative_$$group.log || exit 1; \
	done; \
	grep -q "registers lie beyond" $(SPARES)/negative_$$most.log
	@for group in $$(grep -m1 " core_clk " $(BUILD)/place/spare_groups.txt | cut -d' ' -f1) \
		$$(grep -m1 " fabric_clk " $(BUILD)/place/spare_groups.txt | cut -d' ' -f1); do \
		if $(call spare_run,$(BUILD)/final/$(DESIGN).def,$(SPARES)/negative_gate_$$group.log,SPARE_CLOSE_GATE=$$group); then \
			echo "FAIL the spare check passed with the clock gate of $$group held closed"; exit 1; fi; \
		grep -h "^closed\|pin GATE\|^spare_report" $(SPARES)/negative_gate_$$group.log; \
		grep -q "$$group gate_0 pin GATE is not" $(SPARES)/negative_gate_$$group.log || exit 1; \
	done

spare-check-placed: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(SPARES)
	$(call spare_run,$(BUILD)/place/placed.def,$(SPARES)/placed.log,) \
		|| { grep -h "^FAIL\|^Error" $(SPARES)/placed.log | head -20; exit 1; }
	@grep -h "^spare_report\|reach_worst" $(SPARES)/placed.log

# POWER BREAKDOWN
# By group, unit, tree level and clock gate, from sign-off's per-instance power and the activity that
# it was annotated with. The negative runs cut the activity file in a line and drop an instance from
# the power table, and each must fail.
POWER = $(BUILD)/power

power-breakdown:
	@mkdir -p $(POWER)
	for grade in $(DESIGN) $(DESIGN)_130mhz; do \
		python3 scripts/power_breakdown.py --netlist $(BUILD)/final/$(DESIGN).v --signoff $(SIGNOFF_OUT)/$$grade \
			--label $$grade --csv $(POWER)/$$grade.csv || exit 1; \
		grep "^group\|^total" $(POWER)/$$grade.csv; \
	done

power-breakdown-negative:
	@mkdir -p $(POWER)/negative/power $(POWER)/negative/activity
	cp $(SIGNOFF_OUT)/$(DESIGN)/power/clocks.log $(POWER)/negative/power/
	head -c 200000 $(SIGNOFF_OUT)/$(DESIGN)/activity/activity.tcl > $(POWER)/negative/activity/activity.tcl
	cp $(SIGNOFF_OUT)/$(DESIGN)/power/instances.tsv $(POWER)/negative/power/
	@if python3 scripts/power_breakdown.py --netlist $(BUILD)/final/$(DESIGN).v --signoff $(POWER)/negative \
		> $(POWER)/negative/cut.log 2>&1; then echo "FAIL the breakdown passed a cut activity file"; exit 1; fi
	@cat $(POWER)/negative/cut.log
	cp $(SIGNOFF_OUT)/$(DESIGN)/activity/activity.tcl $(POWER)/negative/activity/
	sed -i '/^u_sequencer\.u_control_gate\.u_cell\t/d' $(POWER)/negative/power/instances.tsv
	@if python3 scripts/power_breakdown.py --netlist $(BUILD)/final/$(DESIGN).v --signoff $(POWER)/negative \
		> $(POWER)/negative/missing.log 2>&1; then echo "FAIL the breakdown passed a table without an instance"; exit 1; fi
	@cat $(POWER)/negative/missing.log

.PHONY: power-breakdown power-breakdown-negative

# The spares' share of the power that sign-off reports for each instance at the sustained workload
SPARE_POWER_RUN ?= $(SIGNOFF_OUT)/$(DESIGN)_130mhz

spare-power:
	awk -F'\t' -f scripts/spare_power.awk $(SPARE_POWER_RUN)/power/instances.tsv
