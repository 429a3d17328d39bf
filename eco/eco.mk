# RELEASE 1.2 BASE
# Release 1.3 changes metal and via layers of release 1.2 alone. Its layout is rebuilt from its commit
# in a work tree of its own, at the release's thread count and with none of this make's settings, and
# its final DEF must hash as release run R16's did.
BASE_HASH = eco/release_1.2.sha256

# check_base DEF
check_base = test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$$(cut -d' ' -f1 $(BASE_HASH))" \
	|| { echo "FAIL $(1) is not release 1.2's final DEF"; exit 1; }

$(RELEASE_1_2_TREE).done: $(BASE_HASH)
	rm -rf $(RELEASE_1_2_TREE) $@
	git worktree prune
	git worktree add --detach $(RELEASE_1_2_TREE) $(RELEASE_1_2)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD -u THREADS \
		make -C $(RELEASE_1_2_TREE) build/final/$(DESIGN).gds > $(RELEASE_1_2_TREE).log 2>&1 \
		|| { tail -20 $(RELEASE_1_2_TREE).log; exit 1; }
	$(call check_base,$(BASE)/final/$(DESIGN).def)
	@echo "release 1.2 rebuilt from $(RELEASE_1_2): final DEF $$(cut -d' ' -f1 $(BASE_HASH))"
	@touch $@

$(addprefix $(BASE)/final/$(DESIGN).,def odb gds): $(RELEASE_1_2_TREE).done ;

base: $(RELEASE_1_2_TREE).done

# METAL-ONLY CHANGE
# The change starts from the base database, whose DEF as read must hash as the release's, and writes
# the final database, DEF, netlist and parasitics of release 1.3. The revision comes from the RTL.
REVISION = $(shell sed -n "s/.*ID_VALUE = 32'h[0-9A-Fa-f]\{6\}\([0-9A-Fa-f]\{2\}\);.*/0x\1/p" rtl/shb_regs.sv)
ECO = ECO_BASE_DB=$(BASE)/final/$(DESIGN).odb SPARE_GROUPS=$(BASE)/place/spare_groups.txt ECO_REVISION=$(REVISION)
ECO_INPUTS = $(BASE)/final/$(DESIGN).def eco/missed_map.tcl flow/final_report.tcl $(BACKEND_COMMON)

$(eval $(call backend_stamp,$(BUILD)/final/inputs.sha,$(RELEASE_1_2_TREE).done $(ECO_INPUTS),$(ECO) $(call backend_run,eco/missed_map.tcl,LOG)))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	@mkdir -p $(@D)
	@test -n "$(REVISION)" || { echo "FAIL no revision value in rtl/shb_regs.sv"; exit 1; }
	$(ECO) $(call backend_run,eco/missed_map.tcl,$(@D)/eco.log) || { tail -20 $(@D)/eco.log; exit 1; }
	$(call check_base,$(@D)/start.def)
	@grep -h "^eco:" $(@D)/eco.log
	@cat $(@D)/summary.rpt
	@touch $@

eco: $(BUILD)/final/$(DESIGN).odb

.PHONY: base eco
