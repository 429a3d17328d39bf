BUILD ?= build
THREADS = 4
DESIGN = marsabit_shb

RTL ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
TOP_RTL = rtl/$(DESIGN).sv
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
CAPTURE_SDC = constraints/capture.sdc
FLOW_COMMON = flow/config.tcl flow/read.tcl flow/measure.tcl flow/scan.tcl $(FUNC_SDC)

# SPEED GRADES
# One layout serves both grades. It is synthesized, placed and routed at the faster grade's period,
# and each grade's sign-off configuration sets its own period for the functional SDC.
BUILD_PERIOD_NS = 7.692
export CORE_PERIOD_NS = $(BUILD_PERIOD_NS)

include tools/tools.mk

.PHONY: all synth synth-lanes2 floorplan pdn place picture check-floorplan check-floorplan-negative \
        ci-place early-def signoff-early release-boundary-check equivalence-place xcheck xcheck-data xcheck-data-negative rules-negative ci \
        framing-seeds clean FORCE
.DELETE_ON_ERROR:

all: place check-floorplan

# A stage runs again only when the content of its inputs or its command line changes. Each stamp
# is rewritten only when its hash differs, so make's timestamps follow content.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; echo 'CORE_PERIOD_NS=$(CORE_PERIOD_NS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BUILD)/synth/inputs.sha: $(RTL) tools/synth.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(RTL) tools/synth.tcl $(FUNC_SDC),$(call synth_run,OUT,SDC,$(RTL)))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(call synth_run,$(@D),$(FUNC_SDC),$(RTL)) > $(@D)/synth.log 2>&1
	grep -h "FLOW-040" $(@D)/synth.log

synth: $(BUILD)/synth/$(DESIGN).v

# The two-lane trial builds a copy of the top with the other default
$(BUILD)/synth_lanes2/src/$(DESIGN).sv: $(TOP_RTL)
	@mkdir -p $(@D)
	sed 's/parameter int LANES = 4/parameter int LANES = 2/' $< > $@
	grep -q 'parameter int LANES = 2' $@

LANES2_RTL = $(filter-out $(TOP_RTL),$(RTL)) $(BUILD)/synth_lanes2/src/$(DESIGN).sv

$(BUILD)/synth_lanes2/inputs.sha: $(LANES2_RTL) tools/synth.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(LANES2_RTL) tools/synth.tcl $(FUNC_SDC),$(call synth_run,OUT,SDC,$(LANES2_RTL)))

$(BUILD)/synth_lanes2/$(DESIGN).v: $(BUILD)/synth_lanes2/inputs.sha
	$(call synth_run,$(@D),$(FUNC_SDC),$(LANES2_RTL)) > $(@D)/synth.log 2>&1
	grep -h "FLOW-040" $(@D)/synth.log

synth-lanes2: $(BUILD)/synth_lanes2/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v
	@printf 'LANES = 4: '; grep -h '^cells' $(BUILD)/synth/results.rpt
	@printf 'LANES = 2: '; grep -h '^cells' $(BUILD)/synth_lanes2/results.rpt

# FLOORPLAN, POWER GRID, PLACEMENT
# stage_rule NAME, INPUTS
define stage_rule
$(BUILD)/$(1)/inputs.sha: $(2) flow/$(1).tcl $(FLOW_COMMON) FORCE
	$$(call stamp,$(2) flow/$(1).tcl $(FLOW_COMMON),$$(call pnr_run,flow/$(1).tcl,LOG))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	@mkdir -p $$(@D)
	$$(call pnr_run,flow/$(1).tcl,$$(@D)/$(1).log) || { tail -20 $$(@D)/$(1).log; exit 1; }
	@touch $$@

$(1): $(BUILD)/$(1)/$(DESIGN).odb
endef

$(eval $(call stage_rule,floorplan,$(BUILD)/synth/$(DESIGN).v))
$(eval $(call stage_rule,pdn,$(BUILD)/floorplan/$(DESIGN).odb))
$(eval $(call stage_rule,place,$(BUILD)/pdn/$(DESIGN).odb flow/spares.tcl))

# PICTURE
doc/layout.png: $(BUILD)/final/$(DESIGN).odb flow/image.tcl
	$(call picture_run,$(BUILD)/final/$(DESIGN).def,$@,$(BUILD)/final/image.log)

picture: doc/layout.png

# CHECKS
# check_run STAGE, DEF, LOG
check_run = CHECK_STAGE=$(1) CHECK_DEF=$(2) $(call pnr_run,scripts/check_floorplan.tcl,$(3))

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	$(call check_run,floorplan,$(BUILD)/floorplan/$(DESIGN).def,$(BUILD)/place/check_floorplan.log) \
		|| { grep -h "FAIL" $(BUILD)/place/check_floorplan.log; exit 1; }
	$(call check_run,placed,$(BUILD)/place/placed.def,$(BUILD)/place/check_placed.log) \
		|| { grep -h "FAIL" $(BUILD)/place/check_placed.log; exit 1; }
	@grep -h "^check" $(BUILD)/place/check_floorplan.log $(BUILD)/place/check_placed.log

# The negative tests move spec_ready to the bottom edge, and the notch corner by one site, and expect
# the check to name each
check-floorplan-negative: $(BUILD)/place/$(DESIGN).odb
	awk -f scripts/move_pin.awk -v pin=spec_ready $(BUILD)/place/placed.def > $(BUILD)/place/broken.def
	! $(call check_run,placed,$(BUILD)/place/broken.def,$(BUILD)/place/check_broken.log)
	grep -h "FAIL.*spec_ready" $(BUILD)/place/check_broken.log
	awk -f scripts/move_notch.awk -v dx=480 -v dy=0 $(BUILD)/place/placed.def > $(BUILD)/place/moved_notch.def
	! $(call check_run,placed,$(BUILD)/place/moved_notch.def,$(BUILD)/place/check_moved_notch.log)
	grep -h "FAIL die polygon" $(BUILD)/place/check_moved_notch.log

# ci_run SDC, LOG
ci_run = CI_DB=$(BUILD)/place/$(DESIGN).odb CI_SDC=$(1) $(call pnr_run,scripts/ci_checks.tcl,$(2))

ci-place: $(BUILD)/place/$(DESIGN).odb
	$(call ci_run,$(FUNC_SDC),$(BUILD)/place/ci_func.log) || { grep -h "FAIL" $(BUILD)/place/ci_func.log; exit 1; }
	$(call ci_run,$(SHIFT_SDC),$(BUILD)/place/ci_shift.log) || { grep -h "FAIL" $(BUILD)/place/ci_shift.log; exit 1; }
	$(call ci_run,$(CAPTURE_SDC),$(BUILD)/place/ci_capture.log) || { grep -h "FAIL" $(BUILD)/place/ci_capture.log; exit 1; }
	@grep -h "^ci_checks" $(BUILD)/place/ci_func.log $(BUILD)/place/ci_shift.log $(BUILD)/place/ci_capture.log

early-def: $(BUILD)/place/$(DESIGN).odb
	@ls -l $(BUILD)/place/placed.def

signoff-early: early-def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/placed.def

# EQUIVALENCE
# The placed netlist is proved against the RTL in functional mode (scan_en and test_mode low). The
# scan outputs come off both sides, since the RTL ties them low and the layout stitches the chains.
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
         RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIVALENCE = $(BUILD)/equivalence_place

$(BUILD)/place/$(DESIGN).v: $(BUILD)/place/$(DESIGN).odb flow/write_netlist.tcl
	$(call pnr_run,flow/write_netlist.tcl,$(BUILD)/place/write_netlist.log) \
		|| { tail -20 $(BUILD)/place/write_netlist.log; exit 1; }

$(EQUIVALENCE)/in/reference.v: $(RTL) $(EQUIVALENCE_COMMANDS)
	@mkdir -p $(@D)
	$(call reference_run,$@,$(SLOW_LIBS),scan_out,$(RTL)) > $(@D)/reference.log 2>&1 \
		|| { tail -20 $(@D)/reference.log; exit 1; }

$(EQUIVALENCE)/in/netlist.v: $(BUILD)/place/$(DESIGN).v scripts/drop_output.awk
	@mkdir -p $(@D)
	awk -v port=scan_out -f scripts/drop_output.awk $< > $@

# The checker runs in the folder above its inputs, and the stages of synthesis guide it. It takes no
# hint path that leaves its folder, so the stages are copied below it.
equivalence-place: $(EQUIVALENCE)/in/reference.v $(EQUIVALENCE)/in/netlist.v $(EQUIVALENCE_JOB)
	rm -rf $(EQUIVALENCE)/in/stages
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE)/in/stages
	$(call equivalence_job,$(EQUIVALENCE)/job.yaml,$(SLOW_LIBS),in/stages)
	$(call equivalence_run,$(EQUIVALENCE),run.log)

# FOUR-STATE CHECK
# The xcheck run of the bench in the four-state simulator, on the kit's SRAM and clock-gate models.
# It passes only when the simulator exits 0 and the last line of its log is BENCH PASS.
XCHECK = $(BUILD)/xcheck
XCHECK_PERIOD_NS ?= 8.474
XCHECK_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
XCHECK_CELLS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH = tb/$(DESIGN)_tb.sv tb/$(DESIGN)_rules.sv tb/$(DESIGN)_power_rules.sv

xcheck:
	@mkdir -p $(XCHECK)
	@printf '%s\n' +define+FUNCTIONAL $(XCHECK_MODELS) $(addprefix -v ,$(XCHECK_CELLS)) $(RTL) $(BENCH) \
		> $(XCHECK)/files.f
	@$(call four_state_run,$(XCHECK)/files.f,$(DESIGN)_tb,+test=xcheck +period_ns=$(XCHECK_PERIOD_NS),$(XCHECK)/xcheck.log); \
		status=$$?; verdict=$$(tail -1 $(XCHECK)/xcheck.log); \
		echo "four-state xcheck: $$verdict (exit $$status)"; \
		[ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]

# The xcheck_data run streams three workload frames from power-up and samples the ports for
# unknowns at every clock edge from the reset release on. It passes on the same terms.
XCHECK_DATA = $(BUILD)/xcheck_data
XCHECK_DATA_FILES = +define+FUNCTIONAL $(XCHECK_MODELS) $(addprefix -v ,$(XCHECK_CELLS)) $(RTL) $(BENCH)

$(XCHECK_DATA):
	@mkdir -p $@

xcheck-data: | $(XCHECK_DATA)
	@printf '%s\n' $(XCHECK_DATA_FILES) > $(XCHECK_DATA)/files.f
	@$(call four_state_run,$(XCHECK_DATA)/files.f,$(DESIGN)_tb,+test=xcheck_data +period_ns=$(XCHECK_PERIOD_NS),$(XCHECK_DATA)/xcheck_data.log); \
		status=$$?; verdict=$$(tail -1 $(XCHECK_DATA)/xcheck_data.log); \
		grep -h "CHECK FAILED\|unknown" $(XCHECK_DATA)/xcheck_data.log | head -20; \
		echo "four-state xcheck_data: $$verdict (exit $$status)"; \
		[ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]

# The negative runs bind a module into the bench that forces an unknown into the design, so that the
# bench itself still drives the design at its ports only. The unknown goes into the post unit's
# product register in the third frame's steering, or into map word 137 after that frame. Each run must
# end in BENCH FAIL with the unknown named at ahb_rdata in a map read and in the map comparison.

# inject_expect TARGET, READ ADDRESS, MAP WORD
inject_expect = grep -q "unknown forced into" $(XCHECK_DATA)/inject_$(1).log \
	&& grep -m1 -h "ahb_rdata unknown (.*) in the data phase of a read of $(2)" $(XCHECK_DATA)/inject_$(1).log \
	&& grep -h "third frame: map word $(3) expected 0x[0-9a-f]*, got 0x[0-9a-fA-F]*[xXzZ]" $(XCHECK_DATA)/inject_$(1).log

xcheck-data-negative: | $(XCHECK_DATA)
	@printf '%s\n' $(XCHECK_DATA_FILES) tb/$(DESIGN)_x_inject.sv > $(XCHECK_DATA)/inject.f
	@for target in product map_word; do \
		$(call four_state_run,$(XCHECK_DATA)/inject.f,$(DESIGN)_tb,+test=xcheck_data +period_ns=$(XCHECK_PERIOD_NS) +inject_x=$$target,$(XCHECK_DATA)/inject_$$target.log); \
		status=$$?; verdict=$$(tail -1 $(XCHECK_DATA)/inject_$$target.log); \
		echo "four-state xcheck_data with an unknown in $$target: $$verdict (exit $$status)"; \
		case "$$verdict" in "BENCH FAIL"*) ;; *) exit 1 ;; esac; \
		[ $$status -eq 0 ] || exit 1; \
	done
	@$(call inject_expect,product,0x0[89ab][0-9a-f][0-9a-f],[0-9]*)
	@$(call inject_expect,map_word,0x0a24,137)

# The clock-gating rules must fail on the two mutants that no port shows: lane 3's product_valid
# reset to 1, and the map sum gate enabled in every cycle. Each is made on a copy of the RTL.
RULES_NEGATIVE = $(BUILD)/rules_negative
RULES_MUTANTS = lane map

$(RULES_NEGATIVE)/lane/shb_lane.sv: rtl/shb_lane.sv
	@mkdir -p $(@D)
	sed '/if (rst) begin/,/product_valid/ s/product_valid <= 1.b0;/product_valid <= INDEX == 3;/' $< > $@
	! cmp -s $< $@

$(RULES_NEGATIVE)/map/shb_map_port.sv: rtl/shb_map_port.sv
	@mkdir -p $(@D)
	sed 's/\.enable    ((add \& ~stall_q) | rst)/.enable    (1'"'"'b1 | rst)/' $< > $@
	! cmp -s $< $@

rules-negative: $(RULES_NEGATIVE)/lane/shb_lane.sv $(RULES_NEGATIVE)/map/shb_map_port.sv
	@for mutant in $(RULES_MUTANTS); do \
		copy=$$(ls $(RULES_NEGATIVE)/$$mutant/*.sv); \
		rtl="$$(for file in $(RTL); do [ $$(basename $$file) = $$(basename $$copy) ] && echo $$copy || echo $$file; done | tr '\n' ' ')"; \
		! $(MAKE) --no-print-directory xcheck-data RTL="$$rtl" XCHECK_DATA=$(RULES_NEGATIVE)/$$mutant > $(RULES_NEGATIVE)/$$mutant.log 2>&1 \
			|| { echo "rules-negative: $$mutant passed"; exit 1; }; \
		grep -m1 -h "clock-gate rule" $(RULES_NEGATIVE)/$$mutant/xcheck_data.log || exit 1; \
	done

# The power rules must fail on copies of the RTL that break the coefficient file's enables or read
# the coefficient banks in the wrong cycles
power-rules-negative:
	NEGATIVE_BUILD=$(BUILD)/power_rules_negative tests/power_rules_negative.sh

.PHONY: power-rules-negative

# EVENT CROSSING
# The event bench sends framing errors in pairs and bursts at random clock phase and times core
# accesses. Its negative run puts back release 2.1's error crossing, which must lose events.
event-bench:
	EVENT_BUILD=$(BUILD)/event_bench tests/run_event_bench.sh

event-bench-negative:
	EVENT_NEGATIVE_BUILD=$(BUILD)/event_negative tests/event_negative.sh

.PHONY: event-bench event-bench-negative

# CONTINUOUS INTEGRATION
# Every step runs even after another fails, and each counts as one test
CI_SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage
CI_SIGNOFF = signoff run signoff/$(DESIGN).toml -j $(THREADS)

ci:
	@bash scripts/ci_steps.sh \
		"model tests" "python3 model/test_model.py" \
		"table check" "python3 model/gen_tables.py --check" \
		"grade files" "python3 scripts/grade.py --check" \
		"signoff lock" "signoff lock" \
		"signoff $(CI_SIGNOFF_ONLY)" "$(CI_SIGNOFF) --only $(CI_SIGNOFF_ONLY) --out $(BUILD)/signoff/ci_rtl" \
		"signoff design,bench at 130 MHz" "signoff run signoff/$(DESIGN)_130mhz.toml -j $(THREADS) --only design,bench --out $(BUILD)/signoff/ci_rtl_130mhz" \
		"four-state check" "$(MAKE) --no-print-directory xcheck" \
		"four-state check with frames" "$(MAKE) --no-print-directory xcheck-data xcheck-data-negative rules-negative" \
		"bench with the clock-gating rules" "BENCH_BUILD=$(BUILD)/bench tests/run_bench.sh" \
		"power rules on broken copies of the RTL" "$(MAKE) --no-print-directory power-rules-negative" \
		"event bench and its run on release 2.1's crossing" "$(MAKE) --no-print-directory event-bench event-bench-negative" \
		"pattern generator self-tests" "$(MAKE) --no-print-directory atpg-selftest" \
		"flow through placement" "$(MAKE) --no-print-directory -k ci-place check-floorplan check-floorplan-negative spare-check-placed" \
		"equivalence after placement" "$(MAKE) --no-print-directory equivalence-place" \
		"signoff early" "$(CI_SIGNOFF) --early $(BUILD)/place/placed.def --out $(BUILD)/signoff/ci_early"

# CLOCK TREE, ROUTING, FINISHING AND GDS
include flow/backend.mk

# HAND-OFF VIEWS
include flow/handoff.mk

# CORE ACCESS TIMES
# Each crossing's offset from the final layout at both corners, and the host access times and core
# reset arrival that the handshake gives with them over every clock phase
CROSSING = $(BUILD)/crossing
CROSSING_CORNERS = slow_1p08V_125C fast_1p32V_m40C

access-edges: $(BUILD)/final/$(DESIGN).odb $(foreach corner,$(CROSSING_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
	@mkdir -p $(CROSSING)
	@for corner in $(CROSSING_CORNERS); do \
		CROSSING_CORNER=$$corner CROSSING_SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef CROSSING_OFFSETS=$(CROSSING)/offsets_$$corner.txt \
			$(call pnr_run,flow/crossing_delays.tcl,$(CROSSING)/$$corner.log) || { tail -20 $(CROSSING)/$$corner.log; exit 1; }; \
	done
	python3 scripts/access_edges.py $(foreach corner,$(CROSSING_CORNERS),$(corner)=$(CROSSING)/offsets_$(corner).txt) \
		> $(CROSSING)/access_edges.txt
	@cat $(CROSSING)/access_edges.txt

.PHONY: access-edges

# TEST PATTERNS
# The project's own pattern generator runs on the final netlist, and the gate-level simulation checks
# its patterns and a sample of its detections
include atpg/atpg.mk
include atpg/pattern_check.mk

# TEST HAND-OFF
# The patterns, the chain description and the coverage report join the hand-off, and their read-back
# joins its check
include flow/test_handoff.mk

handoff: test-handoff
handoff-check: test-handoff-check
handoff-check-negative: test-handoff-check-negative

# RELEASE 1.0 BOUNDARY
# The frozen start view of sign-off holds release 1.0's die, rows and pins. It is generated from that
# release's final DEF, which this target rebuilds from its commit in a work tree of its own, and the
# committed view must equal a fresh copy.
RELEASE_1_0 = 925477a
RELEASE_1_0_TREE = $(BUILD)/release_1.0
BOUNDARY_DEF = signoff/release_1.0_boundary.def

release-boundary-check:
	rm -rf $(RELEASE_1_0_TREE)
	git worktree prune
	git worktree add --detach $(RELEASE_1_0_TREE) $(RELEASE_1_0)
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_TREE) build/final/$(DESIGN).odb > $(RELEASE_1_0_TREE).log 2>&1 \
		|| { tail -20 $(RELEASE_1_0_TREE).log; exit 1; }
	python3 scripts/boundary_def.py --check $(RELEASE_1_0_TREE)/build/final/$(DESIGN).def $(BOUNDARY_DEF)

# POWER FEED POINTS
# The feed points follow the routed grid; the generated include is committed with its generator
power-sources: $(BUILD)/final/$(DESIGN).odb scripts/power_sources.tcl
	SOURCES_DB=$< SOURCES_TOML=signoff/power_sources.toml $(call pnr_run,scripts/power_sources.tcl,$(BUILD)/final/power_sources.log) \
		|| { tail -5 $(BUILD)/final/power_sources.log; exit 1; }
	git diff --quiet -- signoff/power_sources.toml || echo "signoff/power_sources.toml changed: commit it"

# SIGN-OFF
# Every result from the sources, then the sign-off command for each grade on the one layout, and the
# project's own checks. The own checks run even when the command fails, and each failure is printed.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_FLAGS ?=

signoff: backend power-sources
	@bash scripts/ci_steps.sh \
		"signoff at 118 MHz" "signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT)/$(DESIGN) $(SIGNOFF_FLAGS)" \
		"signoff at 130 MHz" "signoff run signoff/$(DESIGN)_130mhz.toml -j $(THREADS) --out $(SIGNOFF_OUT)/$(DESIGN)_130mhz $(SIGNOFF_FLAGS)" \
		"power and IR drop during the memory test at 118 MHz" "signoff run signoff/$(DESIGN)_memtest.toml -j $(THREADS) --only power,ir --out $(SIGNOFF_OUT)/$(DESIGN)_memtest" \
		"power and IR drop during the memory test at 130 MHz" "signoff run signoff/$(DESIGN)_130mhz_memtest.toml -j $(THREADS) --only power,ir --out $(SIGNOFF_OUT)/$(DESIGN)_130mhz_memtest" \
		"grade files" "python3 scripts/grade.py --check" \
		"floorplan and scan targets of the full flow" "$(MAKE) --no-print-directory check-floorplan check-floorplan-negative" \
		"clock figures" "$(MAKE) --no-print-directory clock-report && cat $(BUILD)/final/clocks.rpt" \
		"spare cells" "$(MAKE) --no-print-directory spare-check spare-check-negative" \
		"spare power at 130 MHz" "$(MAKE) --no-print-directory spare-power" \
		"power breakdown" "$(MAKE) --no-print-directory power-breakdown power-breakdown-negative" \
		"scan shift" "$(MAKE) --no-print-directory scan-shift scan-shift-negative" \
		"scan enable timing" "$(MAKE) --no-print-directory scan-en-timing scan-en-timing-negative" \
		"test patterns and their self-tests" "$(MAKE) --no-print-directory atpg atpg-selftest" \
		"pattern checks in gate-level simulation" "$(MAKE) --no-print-directory pattern-check" \
		"equivalence after placement" "$(MAKE) --no-print-directory equivalence-place" \
		"four-state check" "$(MAKE) --no-print-directory xcheck" \
		"four-state check with frames" "$(MAKE) --no-print-directory xcheck-data xcheck-data-negative rules-negative" \
		"bench with the clock-gating rules" "BENCH_BUILD=$(BUILD)/bench tests/run_bench.sh" \
		"power rules on broken copies of the RTL" "$(MAKE) --no-print-directory power-rules-negative" \
		"event bench and its run on release 2.1's crossing" "$(MAKE) --no-print-directory event-bench event-bench-negative" \
		"core access times from the crossings' delays" "$(MAKE) --no-print-directory access-edges" \
		"event bench at two lanes and at 130 MHz" "LANES=2 EVENT_BUILD=$(BUILD)/event_bench tests/run_event_bench.sh \
			&& PERIOD_NS=7.692 EVENT_BUILD=$(BUILD)/event_bench_130mhz tests/run_event_bench.sh \
			&& LANES=2 PERIOD_NS=7.692 EVENT_BUILD=$(BUILD)/event_bench_130mhz tests/run_event_bench.sh \
			&& PERIOD_NS=7.692 EVENT_NEGATIVE_BUILD=$(BUILD)/event_negative_130mhz tests/event_negative.sh" \
		"bench at two lanes" "LANES=2 BENCH_BUILD=$(BUILD)/bench_lanes2 tests/run_bench.sh" \
		"bench at 130 MHz" "PERIOD_NS=7.692 BENCH_BUILD=$(BUILD)/bench_130mhz tests/run_bench.sh" \
		"bench at two lanes at 130 MHz" "LANES=2 PERIOD_NS=7.692 BENCH_BUILD=$(BUILD)/bench_lanes2_130mhz tests/run_bench.sh" \
		"four-state check with frames at 130 MHz" "$(MAKE) --no-print-directory xcheck-data XCHECK_PERIOD_NS=7.692 XCHECK_DATA=$(BUILD)/xcheck_data_130mhz" \
		"hand-off views" "$(MAKE) --no-print-directory handoff handoff-check handoff-check-negative"

# FRAMING RUN ACROSS SEEDS
# The framing run aims framing errors at the cycles around a stall that a host matrix read causes,
# from the stall latency it measured last, and fails unless two errors land in each of the two
# cycles that matter. This probe runs it at twelve seeds, at both lane counts and both grades, and
# fails if any seed falls short.
FRAMING_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12

framing-seeds:
	@status=0; for lanes in 4 2; do for period in 8.474 7.692; do \
		echo "framing at LANES=$$lanes, PERIOD_NS=$$period, seeds $(FRAMING_SEEDS)"; \
		LANES=$$lanes PERIOD_NS=$$period BENCH_RUNS=framing BENCH_SEEDS="$(FRAMING_SEEDS)" \
			BENCH_BUILD=$(BUILD)/bench_seeds_lanes$$lanes tests/run_bench.sh || status=1; \
	done; done; exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth_lanes2 $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(EQUIVALENCE)
