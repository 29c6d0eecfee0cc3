THREADS ?= 8
ANTENNAS ?= 4
TOP := dssm
BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
RTL ?= rtl/dssm_pkg.sv $(filter-out rtl/dssm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF ?= signoff

include tools/tools.mk

.PHONY: ci ci-flow synth floorplan place checks units bench check-faults image clean-flow FORCE
.DELETE_ON_ERROR:

# Each stage keeps a digest of its inputs beside its output. The digest file is rewritten only
# when the content changes, so a stage is redone for a changed input and not for a new date.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_SCRIPTS := flow/settings.tcl flow/open.tcl flow/save.tcl constraints/func.sdc constraints/dssm.sdc

# run a layout stage from its script, step and input stage (none for the first)
define layout_stage
	@mkdir -p $(@D)
	FLOW_STEP=$(2) FLOW_IN=$(if $(3),$(FLOW_DIR)/$(3).odb) FLOW_OUT=$(basename $@) NETLIST=$(SYNTH_DIR)/$(TOP).v \
		$(PNR) flow/$(1) > $(basename $@).log 2>&1 || { tail -30 $(basename $@).log; exit 1; }
endef

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).sum: $(RTL) constraints/func.sdc constraints/dssm.sdc tools/synth.tcl FORCE
	$(call digest,$(TOP) $(ANTENNAS) $(TOOL_VERSIONS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/$(TOP).sum
	THREADS=$(THREADS) TOP=$(TOP) ANTENNAS=$(ANTENNAS) SYNTH_DIR=$(SYNTH_DIR) SDC=constraints/func.sdc RTL_FILES="$(RTL)" \
		$(synthesize) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log

# floorplan, scan flops, power grid
floorplan: $(FLOW_DIR)/2_3_pdn.odb

$(FLOW_DIR)/2_1_floorplan.sum: $(SYNTH_DIR)/$(TOP).sum $(FLOW_SCRIPTS) flow/floorplan.tcl FORCE
	$(call digest,$(TOOL_VERSIONS))
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.sum | $(SYNTH_DIR)/$(TOP).v
	$(call layout_stage,floorplan.tcl,floorplan,)

$(FLOW_DIR)/2_2_scan.sum: $(FLOW_DIR)/2_1_floorplan.sum $(FLOW_SCRIPTS) flow/scan.tcl FORCE
	$(call digest,swap)
$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/2_2_scan.sum | $(FLOW_DIR)/2_1_floorplan.odb
	$(call layout_stage,scan.tcl,swap,2_1_floorplan)

$(FLOW_DIR)/2_3_pdn.sum: $(FLOW_DIR)/2_2_scan.sum $(FLOW_SCRIPTS) flow/pdn.tcl FORCE
	$(call digest,pdn)
$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/2_3_pdn.sum | $(FLOW_DIR)/2_2_scan.odb
	$(call layout_stage,pdn.tcl,pdn,2_2_scan)

# placement, with the scan chains stitched after global placement
$(FLOW_DIR)/3_1_global.sum: $(FLOW_DIR)/2_3_pdn.sum $(FLOW_SCRIPTS) flow/place.tcl FORCE
	$(call digest,global)
$(FLOW_DIR)/3_1_global.odb: $(FLOW_DIR)/3_1_global.sum | $(FLOW_DIR)/2_3_pdn.odb
	$(call layout_stage,place.tcl,global,2_3_pdn)

$(FLOW_DIR)/3_2_stitch.sum: $(FLOW_DIR)/3_1_global.sum $(FLOW_SCRIPTS) flow/scan.tcl FORCE
	$(call digest,stitch)
$(FLOW_DIR)/3_2_stitch.odb: $(FLOW_DIR)/3_2_stitch.sum | $(FLOW_DIR)/3_1_global.odb
	$(call layout_stage,scan.tcl,stitch,3_1_global)

$(FLOW_DIR)/3_3_place.sum: $(FLOW_DIR)/3_2_stitch.sum $(FLOW_SCRIPTS) flow/place.tcl FORCE
	$(call digest,detail)
$(FLOW_DIR)/3_3_place.odb: $(FLOW_DIR)/3_3_place.sum | $(FLOW_DIR)/3_2_stitch.odb
	$(call layout_stage,place.tcl,detail,3_2_stitch)

place: $(FLOW_DIR)/3_3_place.odb checks

# the project's own checks, in OpenROAD on the saved DEF
OPENROAD := openroad -no_splash -exit -threads $(THREADS)
check = DEF=$(2) $(3) $(OPENROAD) scripts/$(1).tcl

checks: $(FLOW_DIR)/3_3_place.odb
	$(call check,utilization,$(FLOW_DIR)/2_1_floorplan.def,)
	$(call check,slvt_share,$(FLOW_DIR)/3_3_place.def,)
	$(call check,clock_gate_share,$(FLOW_DIR)/3_3_place.def,)
	$(call check,fanout_check,$(FLOW_DIR)/3_3_place.def,)
	$(call check,floorplan_check,$(FLOW_DIR)/3_3_place.def,START_DEF=$(FLOW_DIR)/2_1_floorplan.def)

# CI runs the flow through global placement and stitching, then its checks, equivalence and early sign-off
ci-flow: $(FLOW_DIR)/3_2_stitch.odb
	$(call check,flow_check,$(FLOW_DIR)/3_2_stitch.def,SDC=constraints/func.sdc)
	$(call check,slvt_share,$(FLOW_DIR)/3_2_stitch.def,)
	$(call check,clock_gate_share,$(FLOW_DIR)/3_2_stitch.def,)
	$(call equivalence,$(FLOW_DIR)/3_2_stitch.v)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --early $(FLOW_DIR)/3_2_stitch.def
	$(call check,floorplan_check,$(FLOW_DIR)/3_2_stitch.def,START_DEF=$(FLOW_DIR)/2_1_floorplan.def)

bench:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-bench

ci: bench ci-flow

# each check must fail on a deliberately wrong input or bar
expect_failure = if $(1) > $(BUILD)/check-faults.log 2>&1; then echo "$(2) passed a bad input"; exit 1; else echo "$(2) failed as expected: $$(grep FAIL: $(BUILD)/check-faults.log | head -1)"; fi

check-faults: $(FLOW_DIR)/3_3_place.odb
	@$(call expect_failure,$(call check,utilization,$(FLOW_DIR)/2_1_floorplan.def,UTILIZATION_PCT=60),utilization)
	@$(call expect_failure,$(call check,slvt_share,$(FLOW_DIR)/3_3_place.def,SLVT_MAX_PCT=0),slvt_share)
	@$(call expect_failure,$(call check,clock_gate_share,$(FLOW_DIR)/3_3_place.def,CLOCK_GATE_MIN_PCT=100),clock_gate_share)
	@$(call expect_failure,$(call check,fanout_check,$(FLOW_DIR)/3_3_place.def,FANOUT_MAX=1),fanout_check)
	@$(call expect_failure,$(call check,flow_check,$(FLOW_DIR)/3_2_stitch.def,SDC=tests/cases/flow_check_unmatched.sdc),flow_check)
	@$(call expect_failure,$(call check,flow_check,$(FLOW_DIR)/3_2_stitch.def,SDC=tests/cases/flow_check_unclocked.sdc),flow_check)
	@$(call expect_failure,$(call check,floorplan_check,$(FLOW_DIR)/3_3_place.def,START_DEF=$(FLOW_DIR)/2_1_floorplan.def SCAN_CHAINS=7),floorplan_check)

# worst placed slack under each unit of the top
units: $(FLOW_DIR)/3_3_place.odb
	FLOW_IN=$(FLOW_DIR)/3_3_place.odb $(PNR) scripts/unit_slack.tcl | sed -n '/^unit/,$$p'

image: $(FLOW_DIR)/3_3_place.odb
	DEF=$(FLOW_DIR)/3_3_place.def IMAGE=$(realpath $(FLOW_DIR))/3_3_place.png $(OPENROAD) scripts/layout_image.tcl

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD)/equiv
